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
	  flow/view_pins.tcl $(LAYOUT_SCRIPTS) constraints/psw_top.gen2.sdc $(TOP_BLOCK_VIEWS)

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

HANDOFF_MODES = gen2 gen1 shift
HANDOFF_SDC   = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level).$(mode).sdc))
PIN_DIR      ?= constraints

# The final stage writes a copy of the extraction for each corner, with the
# capacitance at 1.12 times nominal at slow and 0.88 at fast, as sign-off
# times them (flow/kit.tcl), and the hand-off carries both beside the
# nominal one
HANDOFF_CORNERS = slow fast

# GDS, abstract, timing views, netlist, parasitics by corner, standalone
# constraints by mode and pin order. The pin order written from the final
# database must equal the committed one, which CI holds the placed partition to.
handoff: $(BUILD_DIR)/psw_port/6_final.gds $(BUILD_DIR)/psw_top/6_final.gds $(TOP_BLOCK_VIEWS) $(TOP_OWN_VIEWS) \
         $(HANDOFF_SDC)
	@differs=""; \
	for level in psw_port psw_top; do \
	  mkdir -p $(HANDOFF_DIR)/$$level $(HANDOFF_DIR)/logs; \
	  cp $(BUILD_DIR)/$$level/6_final.gds  $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp $(BUILD_DIR)/$$level/6_final.v    $(HANDOFF_DIR)/$$level/$$level.v; \
	  cp $(BUILD_DIR)/$$level/6_final.spef $(HANDOFF_DIR)/$$level/$$level.spef; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD_DIR)/$$level/6_final.$$corner.spef $(HANDOFF_DIR)/$$level/$${level}_$$corner.spef; \
	  done; \
	  cp $(BUILD_DIR)/$$level/views/$$level.lef $(BUILD_DIR)/$$level/views/$${level}_*.lib $(HANDOFF_DIR)/$$level/; \
	  $(OPENROAD) -python scripts/pin_order.py --database $(BUILD_DIR)/$$level/6_final.odb \
	    --output $(HANDOFF_DIR)/$$level/$$level.pins > $(HANDOFF_DIR)/logs/pins_$$level.log 2>&1 || \
	    { tail -n 3 $(HANDOFF_DIR)/logs/pins_$$level.log; exit 1; }; \
	  cmp -s $(HANDOFF_DIR)/$$level/$$level.pins $(PIN_DIR)/$$level.pins || differs="$$differs $$level"; \
	done; \
	for level in $$differs; do \
	  echo "handoff: $(PIN_DIR)/$$level.pins differs from the final database; make pin-order writes it again"; \
	  diff $(PIN_DIR)/$$level.pins $(HANDOFF_DIR)/$$level/$$level.pins | head -n 8; \
	done; \
	test -z "$$differs"
	@ls -R $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------------

# One session for each level and mode, because a port delay with a reference
# pin can't be unset to read the next mode
define handoff_sdc_rules

$(HANDOFF_DIR)/stamps/$(1).$(2).sdc: $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.spef \
  $(if $(filter psw_top,$(1)),$$(TOP_BLOCK_VIEWS)) FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.spef constraints/$(1).$(2).sdc \
	  flow/handoff_sdc.tcl flow/kit.tcl mk/handoff.mk $(if $(filter psw_top,$(1)),$$(TOP_BLOCK_VIEWS))

$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(HANDOFF_DIR)/stamps/$(1).$(2).sdc
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	@$$(call FLOW_ENV,$(1)) MODE=$(2) SDC_FILE=constraints/$(1).$(2).sdc SDC_OUT=$$@ \
	  $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	  $$(OPENROAD) -log $(HANDOFF_DIR)/logs/sdc_$(1).$(2).log flow/handoff_sdc.tcl > /dev/null 2>&1 || \
	  { tail -n 3 $(HANDOFF_DIR)/logs/sdc_$(1).$(2).log; rm -f $$@; exit 1; }
	@grep "^handoff_sdc:" $(HANDOFF_DIR)/logs/sdc_$(1).$(2).log

endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Standalone constraints against sign-off
# ----------------------------------------------------------------------------

# Each written SDC is read by plain sta with the hand-off netlist and SPEF of
# the corner and the kit's Liberty as sign-off reads it, one corner a session
# as sign-off does. Its worst setup and hold slacks must be within 2% of the
# mode's period of sign-off's.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_SESSIONS   = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
                       handoff-session.$(level).$(mode).$(corner))))
HANDOFF_FIGURES    = $(patsubst handoff-session.%,$(HANDOFF_CHECK_DIR)/%.figures,$(HANDOFF_SESSIONS))

.PHONY: handoff-sdc-check handoff-sdc-check-fault pin-order $(HANDOFF_SESSIONS)

# One sta session: level $(1), mode $(2), corner $(3), output folder $(4)
# and more environment $(5)
define handoff_session
mkdir -p $(4)/logs; rm -f $(4)/$(1).$(2).$(3).figures; \
FLOW_DIR=flow LEVEL=$(1) MODE=$(2) CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) OUT_DIR=$(4) $(5) \
  timeout $(STA_TIMEOUT) sta -no_init -exit -threads $(STA_THREADS) scripts/sta/handoff_sdc.tcl \
  > $(4)/logs/$(1).$(2).$(3).log 2>&1 || { tail -n 3 $(4)/logs/$(1).$(2).$(3).log; rm -f $(4)/$(1).$(2).$(3).figures; }; \
grep -h "^handoff_sdc:" $(4)/logs/$(1).$(2).$(3).log
endef

$(HANDOFF_SESSIONS): handoff-session.%: handoff
	@$(call handoff_session,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)),$(HANDOFF_CHECK_DIR))

handoff-sdc-check: $(HANDOFF_SESSIONS)
	@$(PYTHON) scripts/handoff_slacks.py --partition $(PORT_REPORT) --top $(TOP_REPORT) $(HANDOFF_FIGURES)

# A copy of the partition's Gen2 constraints with CORE_PLL 10% short must
# fail, while the same session on the file as written passes
HANDOFF_FAULT_DIR = $(HANDOFF_CHECK_DIR)/fault
HANDOFF_FAULT_SDC = $(HANDOFF_FAULT_DIR)/psw_port.gen2.sdc

handoff-sdc-check-fault: handoff
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@sed -E 's/^(create_clock -name CORE_PLL -period) 7\.272000 /\1 6.545000 /' \
	  $(HANDOFF_DIR)/psw_port/psw_port.gen2.sdc > $(HANDOFF_FAULT_SDC)
	@grep -q "^create_clock -name CORE_PLL -period 6.545000 " $(HANDOFF_FAULT_SDC) || \
	  { echo "handoff-sdc-check-fault: the CORE_PLL period was not found in psw_port.gen2.sdc"; exit 1; }
	@$(call handoff_session,psw_port,gen2,slow,$(HANDOFF_FAULT_DIR)/plain)
	@$(call handoff_session,psw_port,gen2,slow,$(HANDOFF_FAULT_DIR)/short,SDC_FILE=$(HANDOFF_FAULT_SDC))
	@compare() { $(PYTHON) scripts/handoff_slacks.py --partition $(PORT_REPORT) --top $(TOP_REPORT) \
	    $(HANDOFF_FAULT_DIR)/$$1/psw_port.gen2.slow.figures > $(HANDOFF_FAULT_DIR)/$$1.txt; \
	  status=$$?; cat $(HANDOFF_FAULT_DIR)/$$1.txt; return $$status; }; \
	if compare plain && ! compare short && \
	   awk '$$1 == "psw_port" && $$4 == "setup" && $$NF == "FAIL" { found = 1 } END { exit !found }' \
	     $(HANDOFF_FAULT_DIR)/short.txt; then \
	  echo "handoff-sdc-check-fault: CORE_PLL at 6.545 ns was caught"; \
	else \
	  echo "handoff-sdc-check-fault: CORE_PLL at 6.545 ns was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# The committed pin order of each level, written again from its final database
pin-order: $(BUILD_DIR)/psw_port/6_final.odb $(BUILD_DIR)/psw_top/6_final.odb
	@for level in psw_port psw_top; do \
	  $(OPENROAD) -python scripts/pin_order.py --database $(BUILD_DIR)/$$level/6_final.odb \
	    --output $(PIN_DIR)/$$level.pins 2>&1 | grep "^pin_order:" || exit 1; \
	done

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Every level from RTL to GDS, then the hand-off, the sign-off command on
# each level and the project's own checks, each step in a make of its own.
# A step runs even when one before it failed, so that every miss is seen in
# one run; the last lines give each step's result, and make fails when any
# step failed. The top's sign-off reads the partition's report (its levels
# check), so signoff-psw_top needs signoff-psw_port's run first. Hours long,
# so it stays out of CI.
SIGNOFF_STEPS = handoff signoff-psw_port signoff-psw_top gate-checks grant-latency flat-timing \
                clock-tree-check ir-sum check-outline check-floorplan

signoff-psw_port: $(BUILD_DIR)/psw_port/6_final.gds
	signoff run signoff/psw_port.toml -j $(THREADS) --record

signoff-psw_top: $(BUILD_DIR)/psw_top/6_final.gds $(TOP_BLOCK_VIEWS)
	@test -f $(PORT_REPORT) || \
	  { echo "signoff-psw_top: $(PORT_REPORT) is missing; make signoff-psw_port writes it"; exit 1; }
	signoff run signoff/psw_top.toml -j $(THREADS) --record

signoff: $(BUILD_DIR)/psw_port/6_final.gds $(BUILD_DIR)/psw_top/6_final.gds
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "make signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	  case " $$failed " in *" $$step "*) result=FAIL ;; *) result=pass ;; esac; \
	  printf 'make signoff: %-18s %s\n' $$step $$result; \
	done; \
	test -z "$$failed"
