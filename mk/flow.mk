# ============================================================================
# flow.mk
# Both levels from RTL to GDS, and the partition's views
# ============================================================================

# The layouts are signed off as built with 13 threads, and the placer and
# router give other results at other counts, so THREADS never sets this
FLOW_THREADS := 13
OPENROAD     ?= openroad -exit -no_init -threads $(FLOW_THREADS)
YOSYS        ?= yosys -q
PYTHON       ?= python3
STAMP        := $(PYTHON) scripts/stamp.py
BUILD_DIR    ?= build
LEVELS       := psw_port psw_top
FLOW_ENV      = FLOW_DIR=flow OUT_DIR=$(BUILD_DIR)/$(1) LEVEL=$(1)

.PHONY: synth floorplan pdn place cts route final gds abstract reports
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) place-$(level) cts-$(level) grt-$(level) route-$(level) eco-$(level) final-$(level) gds-$(level) reports-$(level) early-$(level))
.PHONY: abstract-psw_port check-floorplan check-floorplan-fault check-place-fault
.PHONY: $(foreach level,$(LEVELS),check-place-$(level))
.PHONY: FORCE

synth:     $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
pdn:       $(foreach level,$(LEVELS),pdn-$(level))
place:     $(foreach level,$(LEVELS),place-$(level))
cts:       $(foreach level,$(LEVELS),cts-$(level))
route:     $(foreach level,$(LEVELS),route-$(level))
final:     $(foreach level,$(LEVELS),final-$(level))
gds:       $(foreach level,$(LEVELS),gds-$(level))
reports:   $(foreach level,$(LEVELS),reports-$(level))
abstract:  abstract-psw_port

FORCE:

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------

# Each stage reruns when the content of its inputs changes, never on a date:
# its stamp holds their hash and is rewritten only when that hash moves.
psw_port_RTL   ?= $(shell $(PYTHON) scripts/design_files.py designs/psw_port.json)
psw_top_RTL    ?= $(shell $(PYTHON) scripts/design_files.py design.json)
psw_port_SDC   := constraints/psw_port.gen2.sdc
psw_top_SDC    := constraints/psw_top.gen2.sdc
psw_port_SYNTH_SCRIPTS :=
psw_top_SYNTH_SCRIPTS  := flow/psw_top/register_gate.v
psw_port_TOP_SCRIPTS :=
psw_top_TOP_SCRIPTS  := flow/psw_top/antenna_cells.tcl flow/psw_top/groute_options.tcl
psw_port_PLACE_SCRIPTS :=
psw_top_PLACE_SCRIPTS  := flow/psw_top/place_options.tcl
psw_port_CTS_SCRIPTS := flow/psw_port/clock_balance.tcl
psw_top_CTS_SCRIPTS  := flow/psw_top/clock_balance.tcl flow/psw_top/useful_skew.tcl
# The partition repairs and routes its ECO incrementally; the top routes again
# from scratch after its repairs (flow/psw_top/eco.tcl)
psw_port_ECO_SCRIPTS := flow/eco.tcl
psw_top_ECO_SCRIPTS  := flow/psw_top/eco.tcl
# The top's first detailed route only feeds the ECO's extraction and stops
# after 5 iterations (flow/psw_top/droute.tcl)
psw_port_ROUTE_SCRIPT := flow/droute.tcl
psw_top_ROUTE_SCRIPT  := flow/psw_top/droute.tcl
psw_port_ECO_DEPS    :=
psw_top_ECO_DEPS     := flow/psw_top/groute_options.tcl flow/psw_top/weak_drivers.tcl
ECO_OUTPUT_psw_port  := 5_3_eco_first.odb
ECO_OUTPUT_psw_top   := 5_3_eco_placed.odb
psw_top_VIEWS  := $(BUILD_DIR)/psw_port/views
SYNTH_SCRIPTS  := flow/synth.tcl flow/abc.script
LAYOUT_SCRIPTS := flow/kit.tcl flow/settings.tcl
CTS_SCRIPTS    := flow/cts.tcl flow/hold.tcl flow/macro_clocks.tcl flow/repair.tcl
TOP_BLOCK_VIEWS = $(psw_top_VIEWS)/psw_port.lef $(psw_top_VIEWS)/psw_port_slow.lib $(psw_top_VIEWS)/psw_port_fast.lib \
                  $(psw_top_VIEWS)/psw_port_typ.lib

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

define level_rules

synth-$(1):     $(BUILD_DIR)/$(1)/1_synth.v
floorplan-$(1): $(BUILD_DIR)/$(1)/2_1_floorplan.odb
pdn-$(1):       $(BUILD_DIR)/$(1)/2_2_pdn.odb
place-$(1):     $(BUILD_DIR)/$(1)/3_place.odb

$(BUILD_DIR)/$(1)/stamps/synth: FORCE
	@$$(STAMP) $$@ $$($(1)_RTL) $$(SYNTH_SCRIPTS) $$($(1)_SYNTH_SCRIPTS)

$(BUILD_DIR)/$(1)/1_synth.v: $(BUILD_DIR)/$(1)/stamps/synth
	@mkdir -p $(BUILD_DIR)/$(1)/reports $(BUILD_DIR)/$(1)/logs
	$$(call FLOW_ENV,$(1)) ABC_PERIOD_PS=7272 RTL_FILES="$$($(1)_RTL)" \
	  $$(YOSYS) -l $(BUILD_DIR)/$(1)/logs/1_synth.log -c flow/synth.tcl
	@grep -A3 "Chip area" $(BUILD_DIR)/$(1)/reports/synth_stat_logic.txt || true

$(BUILD_DIR)/$(1)/stamps/floorplan: $(BUILD_DIR)/$(1)/1_synth.v $(if $(filter psw_top,$(1)),$$(TOP_BLOCK_VIEWS)) FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/$(1)/1_synth.v flow/$(1)/floorplan.tcl $$(LAYOUT_SCRIPTS) $$($(1)_SDC) \
	  $(if $(filter psw_top,$(1)),$$(TOP_BLOCK_VIEWS))

$(BUILD_DIR)/$(1)/2_1_floorplan.odb: $(BUILD_DIR)/$(1)/stamps/floorplan
	$$(call FLOW_ENV,$(1)) SDC_FILE=$$($(1)_SDC) $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/2_1_floorplan.log flow/$(1)/floorplan.tcl

$(BUILD_DIR)/$(1)/stamps/pdn: $(BUILD_DIR)/$(1)/2_1_floorplan.odb FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/$(1)/2_1_floorplan.odb flow/$(1)/pdn.tcl $$(LAYOUT_SCRIPTS)

$(BUILD_DIR)/$(1)/2_2_pdn.odb: $(BUILD_DIR)/$(1)/stamps/pdn
	$$(call FLOW_ENV,$(1)) $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/2_2_pdn.log flow/$(1)/pdn.tcl

$(BUILD_DIR)/$(1)/stamps/place: $(BUILD_DIR)/$(1)/2_2_pdn.odb FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/$(1)/2_2_pdn.odb flow/place.tcl flow/repair.tcl flow/scan_chains.tcl flow/register_gates.tcl $$($(1)_PLACE_SCRIPTS) \
	  $$(LAYOUT_SCRIPTS) $$($(1)_SDC)

$(BUILD_DIR)/$(1)/3_place.odb: $(BUILD_DIR)/$(1)/stamps/place
	$$(call FLOW_ENV,$(1)) SDC_FILE=$$($(1)_SDC) $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/3_place.log flow/place.tcl
	$$(call FLOW_ENV,$(1)) QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/3_place_image.log flow/image.tcl

cts-$(1):   $(BUILD_DIR)/$(1)/4_cts.odb
grt-$(1):   $(BUILD_DIR)/$(1)/5_1_grt.odb
route-$(1): $(BUILD_DIR)/$(1)/5_2_route.odb
eco-$(1):   $(BUILD_DIR)/$(1)/5_3_eco.odb
final-$(1): $(BUILD_DIR)/$(1)/6_final.odb
gds-$(1):   $(BUILD_DIR)/$(1)/6_final.gds

$(BUILD_DIR)/$(1)/stamps/cts: $(BUILD_DIR)/$(1)/3_place.odb FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/$(1)/3_place.odb $$(CTS_SCRIPTS) $$($(1)_CTS_SCRIPTS) $$(LAYOUT_SCRIPTS) $$($(1)_SDC) constraints/$(1).shift.sdc

$(BUILD_DIR)/$(1)/4_cts.odb: $(BUILD_DIR)/$(1)/stamps/cts
	$$(call FLOW_ENV,$(1)) SDC_FILE=$$($(1)_SDC) $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/4_1_cts.log flow/cts.tcl
	$$(call FLOW_ENV,$(1)) $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/4_2_hold.log flow/hold.tcl

$(BUILD_DIR)/$(1)/stamps/grt: $(BUILD_DIR)/$(1)/4_cts.odb FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/$(1)/4_cts.odb flow/groute.tcl $$($(1)_TOP_SCRIPTS) $$(LAYOUT_SCRIPTS) $$($(1)_SDC)

$(BUILD_DIR)/$(1)/5_1_grt.odb: $(BUILD_DIR)/$(1)/stamps/grt
	$$(call FLOW_ENV,$(1)) SDC_FILE=$$($(1)_SDC) $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/5_1_grt.log flow/groute.tcl

$(BUILD_DIR)/$(1)/stamps/route: $(BUILD_DIR)/$(1)/5_1_grt.odb FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/$(1)/5_1_grt.odb $$($(1)_ROUTE_SCRIPT) $$(LAYOUT_SCRIPTS)

$(BUILD_DIR)/$(1)/5_2_route.odb: $(BUILD_DIR)/$(1)/stamps/route
	$$(call FLOW_ENV,$(1)) $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/5_2_route.log $$($(1)_ROUTE_SCRIPT)

$(BUILD_DIR)/$(1)/stamps/eco: $(BUILD_DIR)/$(1)/5_2_route.odb FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/$(1)/5_2_route.odb flow/extract.tcl $$($(1)_ECO_SCRIPTS) $$($(1)_ECO_DEPS) $$(LAYOUT_SCRIPTS) $$($(1)_SDC)

$(BUILD_DIR)/$(1)/$(ECO_OUTPUT_$(1)): $(BUILD_DIR)/$(1)/stamps/eco
	$$(call FLOW_ENV,$(1)) STAGE=5_2_route $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/5_3_extract.log flow/extract.tcl
	$$(call FLOW_ENV,$(1)) SDC_FILE=$$($(1)_SDC) $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	  ECO_IN=5_2_route ECO_OUT=$(basename $(ECO_OUTPUT_$(1))) \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/5_3_eco.log $$($(1)_ECO_SCRIPTS)

$(BUILD_DIR)/$(1)/stamps/final: $(BUILD_DIR)/$(1)/5_3_eco.odb FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/$(1)/5_3_eco.odb flow/final.tcl $$(LAYOUT_SCRIPTS) $$($(1)_SDC)

$(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.def $(BUILD_DIR)/$(1)/6_final.v $(BUILD_DIR)/$(1)/6_final.spef &: \
  $(BUILD_DIR)/$(1)/stamps/final
	$$(call FLOW_ENV,$(1)) SDC_FILE=$$($(1)_SDC) $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/6_final.log flow/final.tcl
	$$(call FLOW_ENV,$(1)) QT_QPA_PLATFORM=offscreen STAGE=6_final \
	  $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/6_final_image.log flow/image.tcl

$(BUILD_DIR)/$(1)/stamps/gds: $(BUILD_DIR)/$(1)/6_final.def $(if $(filter psw_top,$(1)),$(BUILD_DIR)/psw_port/6_final.gds) FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/$(1)/6_final.def flow/gds.sh $(if $(filter psw_top,$(1)),$(BUILD_DIR)/psw_port/6_final.gds)

$(BUILD_DIR)/$(1)/6_final.gds: $(BUILD_DIR)/$(1)/stamps/gds
	flow/gds.sh $(1) $(BUILD_DIR)/$(1) $(if $(filter psw_top,$(1)),$$(psw_top_VIEWS)/psw_port.lef) \
	  > $(BUILD_DIR)/$(1)/logs/6_gds.log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/logs/6_gds.log; exit 1)

reports-$(1): $(BUILD_DIR)/$(1)/3_place.odb
	for mode in gen2 gen1 shift; do \
	  $$(call FLOW_ENV,$(1)) MODE=$$$$mode $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$$(psw_top_VIEWS)) \
	    $$(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/3_place_$$$$mode.log flow/report.tcl || exit 1; \
	done
	@cat $(BUILD_DIR)/$(1)/reports/3_place.*.figures

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Top routing after its ECO
# ----------------------------------------------------------------------------

.PHONY: reroute-psw_top

reroute-psw_top: $(BUILD_DIR)/psw_top/5_3_eco_routed.odb

$(BUILD_DIR)/psw_top/stamps/reroute: $(BUILD_DIR)/psw_top/5_3_eco_placed.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/psw_top/5_3_eco_placed.odb flow/psw_top/reroute.tcl flow/psw_top/groute_options.tcl $(LAYOUT_SCRIPTS)

$(BUILD_DIR)/psw_top/5_3_eco_routed.odb: $(BUILD_DIR)/psw_top/stamps/reroute
	$(call FLOW_ENV,psw_top) BLOCK_VIEWS=$(psw_top_VIEWS) \
	  $(OPENROAD) -log $(BUILD_DIR)/psw_top/logs/5_3_reroute.log flow/psw_top/reroute.tcl

$(BUILD_DIR)/psw_top/stamps/antenna: $(BUILD_DIR)/psw_top/5_3_eco_routed.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/psw_top/5_3_eco_routed.odb flow/psw_top/antennas.tcl flow/psw_top/groute_options.tcl $(LAYOUT_SCRIPTS)

$(BUILD_DIR)/psw_top/5_3_antennas.odb: $(BUILD_DIR)/psw_top/stamps/antenna
	$(call FLOW_ENV,psw_top) BLOCK_VIEWS=$(psw_top_VIEWS) \
	  $(OPENROAD) -log $(BUILD_DIR)/psw_top/logs/5_3_antennas.log flow/psw_top/antennas.tcl

# Core clock balance across both levels on the routed top
# (psw_top/eco_clock.tcl), on its input's extraction: 5_3_antennas ->
# 5_3_clocked, log and reports clock1. It reads the partition's slow view for
# its clock latency. With nothing to add it writes its input unchanged, and
# its output is touched as in fix_round.
define clock_round
$$(BUILD_DIR)/psw_top/stamps/$(3): $$(BUILD_DIR)/psw_top/$(1).odb $$(psw_top_VIEWS)/psw_port_slow.lib FORCE
	@$$(STAMP) $$@ $$(BUILD_DIR)/psw_top/$(1).odb $$(psw_top_VIEWS)/psw_port_slow.lib flow/extract.tcl \
	  flow/psw_top/eco_clock.tcl flow/psw_top/groute_options.tcl $$(LAYOUT_SCRIPTS) $$(psw_top_SDC)

$$(BUILD_DIR)/psw_top/$(2).odb: $$(BUILD_DIR)/psw_top/stamps/$(3)
	$$(call FLOW_ENV,psw_top) STAGE=$(1) BLOCK_VIEWS=$$(psw_top_VIEWS) \
	  $$(OPENROAD) -log $$(BUILD_DIR)/psw_top/logs/$(3)_extract.log flow/extract.tcl
	$$(call FLOW_ENV,psw_top) SDC_FILE=$$(psw_top_SDC) SIZE_IN=$(1) SIZE_OUT=$(2) SIZE_LABEL=$(3) \
	  BLOCK_VIEWS=$$(psw_top_VIEWS) \
	  $$(OPENROAD) -log $$(BUILD_DIR)/psw_top/logs/$(3).log flow/psw_top/eco_clock.tcl
	@touch $$@
endef
$(eval $(call clock_round,5_3_antennas,5_3_clocked,clock1))

# Four sizing rounds on the final routes, each on its own extraction:
# 5_3_clocked -> 5_3_sized -> 5_3_sized2 -> 5_3_sized3 -> 5_3_sized4, logs and
# reports 5_3_size1, 5_3_size2, weak_size3 and weak_size4. The last two also
# buffer slow single-strength gates, and their labels prefix the new cells'
# and nets' names, so they begin with a letter: a name such as
# 5_3_size3_weak_0 is no Verilog identifier (run T34's netlist)
define size_round
$(BUILD_DIR)/psw_top/stamps/$(3): $(BUILD_DIR)/psw_top/$(1).odb FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/psw_top/$(1).odb flow/extract.tcl flow/psw_top/eco_size.tcl \
	  flow/psw_top/weak_drivers.tcl flow/psw_top/groute_options.tcl $$(LAYOUT_SCRIPTS) $$(psw_top_SDC)

$(BUILD_DIR)/psw_top/$(2).odb: $(BUILD_DIR)/psw_top/stamps/$(3)
	$$(call FLOW_ENV,psw_top) STAGE=$(1) BLOCK_VIEWS=$$(psw_top_VIEWS) \
	  $$(OPENROAD) -log $(BUILD_DIR)/psw_top/logs/$(3)_extract.log flow/extract.tcl
	$$(call FLOW_ENV,psw_top) SDC_FILE=$$(psw_top_SDC) SIZE_IN=$(1) SIZE_OUT=$(2) SIZE_LABEL=$(3) \
	  SIZE_WEAK=$(4) BLOCK_VIEWS=$$(psw_top_VIEWS) \
	  $$(OPENROAD) -log $(BUILD_DIR)/psw_top/logs/$(3).log flow/psw_top/eco_size.tcl
endef
$(eval $(call size_round,5_3_clocked,5_3_sized,5_3_size1,0))
$(eval $(call size_round,5_3_sized,5_3_sized2,5_3_size2,0))
$(eval $(call size_round,5_3_sized2,5_3_sized3,weak_size3,1))
$(eval $(call size_round,5_3_sized3,5_3_sized4,weak_size4,1))

# The last ECO (psw_top/eco_fix.tcl) decides on its input's extraction: a
# buffer beside a slow gate that drives a long wire on a path that misses
# setup, one buf_2 before the clock pin of a top register whose input misses
# setup, and a stronger driver or a buffer beside it on a net over the slew
# or capacitance limit. Only those cells move and are routed again. It runs
# twice, so that the second pass (fix6) decides on the first one's (fix5)
# extraction; a pass that finds nothing writes its input unchanged. Tcl's
# file copy keeps the input's date on such an output, which left it older
# than its stamp, so a later make ran the pass again: the output is touched.
define fix_round
$$(BUILD_DIR)/psw_top/stamps/$(3): $$(BUILD_DIR)/psw_top/$(1).odb FORCE
	@$$(STAMP) $$@ $$(BUILD_DIR)/psw_top/$(1).odb flow/extract.tcl flow/psw_top/eco_fix.tcl \
	  flow/psw_top/groute_options.tcl $$(LAYOUT_SCRIPTS) $$(psw_top_SDC)

$$(BUILD_DIR)/psw_top/$(2).odb: $$(BUILD_DIR)/psw_top/stamps/$(3)
	$$(call FLOW_ENV,psw_top) STAGE=$(1) BLOCK_VIEWS=$$(psw_top_VIEWS) \
	  $$(OPENROAD) -log $$(BUILD_DIR)/psw_top/logs/$(3)_extract.log flow/extract.tcl
	$$(call FLOW_ENV,psw_top) SDC_FILE=$$(psw_top_SDC) SIZE_IN=$(1) SIZE_OUT=$(2) SIZE_LABEL=$(3) \
	  BLOCK_VIEWS=$$(psw_top_VIEWS) \
	  $$(OPENROAD) -log $$(BUILD_DIR)/psw_top/logs/$(3).log flow/psw_top/eco_fix.tcl
	@touch $$@
endef
$(eval $(call fix_round,5_3_sized4,5_3_fixed5,fix5))
$(eval $(call fix_round,5_3_fixed5,5_3_fixed6,fix6))

# Shift-mode ECO (psw_top/eco_shift.tcl): the scan inputs' wire buffers,
# which no stage before reads in shift, are thinned out on the chains to
# the partitions' PCLK lockup latches that have less than 0.3 ns of setup
$(BUILD_DIR)/psw_top/stamps/shift7: $(BUILD_DIR)/psw_top/5_3_fixed6.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/psw_top/5_3_fixed6.odb flow/extract.tcl flow/psw_top/eco_shift.tcl \
	  flow/psw_top/groute_options.tcl $(LAYOUT_SCRIPTS) constraints/psw_top.shift.sdc

$(BUILD_DIR)/psw_top/5_3_eco.odb: $(BUILD_DIR)/psw_top/stamps/shift7
	$(call FLOW_ENV,psw_top) STAGE=5_3_fixed6 BLOCK_VIEWS=$(psw_top_VIEWS) \
	  $(OPENROAD) -log $(BUILD_DIR)/psw_top/logs/shift7_extract.log flow/extract.tcl
	$(call FLOW_ENV,psw_top) SIZE_IN=5_3_fixed6 SIZE_OUT=5_3_eco SIZE_LABEL=shift7 \
	  BLOCK_VIEWS=$(psw_top_VIEWS) \
	  $(OPENROAD) -log $(BUILD_DIR)/psw_top/logs/shift7.log flow/psw_top/eco_shift.tcl
	@touch $@

# The partition's ECO runs three times, each pass on the last one's
# extraction, since the routes of a pass's changes move some paths by up to
# 0.28 ns (run P20: u_egress.tx_data -0.02 ns hold at fast after a repair to
# +0.05 ns; run P22: tx_ready to u_egress.tx_data -0.24 ns setup at slow
# after the second pass's hold buffer, behind an a21oi_1 on 0.13 pF)
define eco_pass
$(BUILD_DIR)/psw_port/stamps/$(3): $(BUILD_DIR)/psw_port/$(1).odb FORCE
	@$$(STAMP) $$@ $(BUILD_DIR)/psw_port/$(1).odb flow/extract.tcl flow/eco.tcl $$(LAYOUT_SCRIPTS) $$(psw_port_SDC)

$(BUILD_DIR)/psw_port/$(2).odb: $(BUILD_DIR)/psw_port/stamps/$(3)
	$$(call FLOW_ENV,psw_port) STAGE=$(1) \
	  $$(OPENROAD) -log $(BUILD_DIR)/psw_port/logs/$(4)_extract.log flow/extract.tcl
	$$(call FLOW_ENV,psw_port) SDC_FILE=$$(psw_port_SDC) ECO_IN=$(1) ECO_OUT=$(2) \
	  $$(OPENROAD) -log $(BUILD_DIR)/psw_port/logs/$(4)_eco.log flow/eco.tcl
endef
$(eval $(call eco_pass,5_3_eco_first,5_3_eco_second,eco2,5_4))
$(eval $(call eco_pass,5_3_eco_second,5_3_eco,eco3,5_5))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Each timing view is written in a session with one corner loaded, because
# with both loaded the fast view takes the slow clock-to-output delays
$(BUILD_DIR)/psw_port/stamps/abstract: $(BUILD_DIR)/psw_port/6_final.odb $(BUILD_DIR)/psw_port/6_final.spef FORCE
	@$(STAMP) $@ $(BUILD_DIR)/psw_port/6_final.odb $(BUILD_DIR)/psw_port/6_final.spef flow/abstract.tcl flow/view_pins.tcl \
	  $(LAYOUT_SCRIPTS) constraints/psw_port.gen2.sdc

$(TOP_BLOCK_VIEWS) &: $(BUILD_DIR)/psw_port/stamps/abstract
	@mkdir -p $(psw_top_VIEWS)
	for corner in slow fast typ; do \
	  $(call FLOW_ENV,psw_port) VIEW_CORNER=$$corner VIEW_DIR=$(psw_top_VIEWS) SDC_FILE=$(psw_port_SDC) \
	    $(OPENROAD) -log $(BUILD_DIR)/psw_port/logs/4_abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

abstract-psw_port: $(TOP_BLOCK_VIEWS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early-psw_port: $(BUILD_DIR)/psw_port/3_place.odb
	signoff run signoff/psw_port.toml --early $(BUILD_DIR)/psw_port/3_place.odb -j $(THREADS) --out $(BUILD_DIR)/signoff/early-psw_port

early-psw_top: $(BUILD_DIR)/psw_top/1_synth.v
	signoff run signoff/psw_top.toml --early $(BUILD_DIR)/psw_top/1_synth.v -j $(THREADS) --out $(BUILD_DIR)/signoff/early-psw_top

CHECK_FLOORPLAN = $(OPENROAD) -python scripts/check_floorplan.py \
  --floorplan $(BUILD_DIR)/psw_port/2_1_floorplan.odb --placed $(BUILD_DIR)/psw_port/3_place.odb \
  --chains $(BUILD_DIR)/psw_port/scan_chains.txt --pins constraints/psw_port.pins

check-floorplan: $(BUILD_DIR)/psw_port/3_place.odb
	$(CHECK_FLOORPLAN)

# The check must fail on a database with one SRAM turned to R180, and on one
# with rx_valid moved to the north edge, which the pin order must name
check-floorplan-fault: $(BUILD_DIR)/psw_port/3_place.odb
	@if $(CHECK_FLOORPLAN) --plant rotated-macro; then \
	  echo "check-floorplan-fault: the turned SRAM was not caught"; exit 1; \
	else \
	  echo "check-floorplan-fault: the turned SRAM was caught"; \
	fi
	@output=$$($(CHECK_FLOORPLAN) --plant moved-pin 2>&1); status=$$?; \
	echo "$$output" | grep "^note\|^FAIL\|^check_floorplan:"; \
	if [ $$status != 0 ] && echo "$$output" | grep -q "^FAIL  pin order .*rx_valid on north"; then \
	  echo "check-floorplan-fault: the moved pin was caught"; \
	else \
	  echo "check-floorplan-fault: the moved pin was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Placement gate
# ----------------------------------------------------------------------------

# One session for each mode, since the modes' constraints can't share one
CHECK_PLACE = failed=0; \
  for mode in $(2); do \
    $(call FLOW_ENV,$(1)) MODE=$$mode $(3) $(if $(filter psw_top,$(1)),BLOCK_VIEWS=$(psw_top_VIEWS)) \
      $(OPENROAD) -log $(BUILD_DIR)/$(1)/logs/check_place$(4)_$$mode.log flow/check_place.tcl >/dev/null || failed=1; \
    grep "^check_place:" $(BUILD_DIR)/$(1)/logs/check_place$(4)_$$mode.log; \
  done

$(foreach level,$(LEVELS),check-place-$(level)): check-place-%: $(BUILD_DIR)/%/3_place.odb
	@$(call CHECK_PLACE,$*,gen2 gen1 shift); exit $$failed

# The gate must fail on a copy of the constraints that names a missing port
FAULT_SDC = $(BUILD_DIR)/psw_port/fault/psw_port.gen2.sdc

check-place-fault: $(BUILD_DIR)/psw_port/3_place.odb
	@mkdir -p $(dir $(FAULT_SDC))
	@cp constraints/psw_port.gen2.sdc $(FAULT_SDC)
	@echo 'set_input_delay -max 3.2 -clock PCLK [get_ports rx_dta]' >> $(FAULT_SDC)
	@$(call CHECK_PLACE,psw_port,gen2,SDC_FILE=$(FAULT_SDC),_fault); \
	if [ $$failed = 1 ] && grep -q "FAIL gen2 *constraints read" $(BUILD_DIR)/psw_port/logs/check_place_fault_gen2.log; then \
	  echo "check-place-fault: the missing port was caught"; \
	else \
	  echo "check-place-fault: the missing port was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Congestion picture of the top's global route
# ----------------------------------------------------------------------------

.PHONY: congestion-image-psw_top

congestion-image-psw_top: $(BUILD_DIR)/psw_top/5_1_grt.odb
	$(call FLOW_ENV,psw_top) BLOCK_VIEWS=$(psw_top_VIEWS) \
	  xvfb-run -a openroad -gui -no_init -threads $(FLOW_THREADS) \
	  -log $(BUILD_DIR)/psw_top/logs/5_1_congestion_image.log flow/psw_top/congestion_image.tcl
