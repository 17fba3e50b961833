# ============================================================================
# handoff.mk
# Views handed to chip integration, and the full sign-off
# ============================================================================

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
TOP_VIEWS    = $(BUILD_DIR)/psw_top/views
TOP_OWN_VIEWS = $(TOP_VIEWS)/psw_top.lef $(TOP_VIEWS)/psw_top_slow.lib $(TOP_VIEWS)/psw_top_fast.lib \
                $(TOP_VIEWS)/psw_top_typ.lib

.PHONY: abstract-psw_top handoff signoff signoff-psw_port signoff-psw_top

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

$(BUILD_DIR)/psw_top/stamps/abstract: $(BUILD_DIR)/psw_top/6_final.odb $(BUILD_DIR)/psw_top/6_final.spef FORCE
	@$(STAMP) $@ $(BUILD_DIR)/psw_top/6_final.odb $(BUILD_DIR)/psw_top/6_final.spef flow/abstract.tcl \
	  $(LAYOUT_SCRIPTS) constraints/psw_top.gen2.sdc $(TOP_BLOCK_VIEWS)

# One corner a session, as for the partition's views
$(TOP_OWN_VIEWS) &: $(BUILD_DIR)/psw_top/stamps/abstract
	@mkdir -p $(TOP_VIEWS)
	for corner in slow fast typ; do \
	  $(call FLOW_ENV,psw_top) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) SDC_FILE=$(psw_top_SDC) \
	    BLOCK_VIEWS=$(psw_top_VIEWS) \
	    $(OPENROAD) -log $(BUILD_DIR)/psw_top/logs/7_abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

abstract-psw_top: $(TOP_OWN_VIEWS)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# GDS, abstract, timing views, netlist, parasitics and constraints by mode
handoff: $(BUILD_DIR)/psw_port/6_final.gds $(BUILD_DIR)/psw_top/6_final.gds $(TOP_BLOCK_VIEWS) $(TOP_OWN_VIEWS)
	@for level in psw_port psw_top; do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp $(BUILD_DIR)/$$level/6_final.gds  $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp $(BUILD_DIR)/$$level/6_final.v    $(HANDOFF_DIR)/$$level/$$level.v; \
	  cp $(BUILD_DIR)/$$level/6_final.spef $(HANDOFF_DIR)/$$level/$$level.spef; \
	  cp $(BUILD_DIR)/$$level/views/$$level.lef $(BUILD_DIR)/$$level/views/$${level}_*.lib $(HANDOFF_DIR)/$$level/; \
	  cp constraints/$$level.*.sdc $(HANDOFF_DIR)/$$level/; \
	done
	@ls -R $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Every level from RTL to GDS, the sign-off command on each, then the
# project's own checks. Hours long, so it stays out of CI.
signoff-psw_port: $(BUILD_DIR)/psw_port/6_final.gds
	signoff run signoff/psw_port.toml -j $(FLOW_THREADS)

signoff-psw_top: $(BUILD_DIR)/psw_top/6_final.gds $(TOP_BLOCK_VIEWS) signoff-psw_port
	signoff run signoff/psw_top.toml -j $(FLOW_THREADS)

signoff: handoff signoff-psw_port signoff-psw_top
	$(MAKE) gate-checks grant-latency flat-timing clock-tree-check ir-sum check-outline check-floorplan
