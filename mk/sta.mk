# ============================================================================
# sta.mk
# Flat timing, clock tree, IR drop and outline checks
# ============================================================================

BUILD_DIR      ?= build
STA_DIR        ?= $(BUILD_DIR)/sta
STA_THREADS    ?= 4
STA_TIMEOUT    ?= 3600

PORT_NETLIST   ?= $(BUILD_DIR)/psw_port/6_final.v
TOP_NETLIST    ?= $(BUILD_DIR)/psw_top/6_final.v
PORT_SPEF_slow ?= $(BUILD_DIR)/psw_port/6_final.spef
PORT_SPEF_fast ?= $(BUILD_DIR)/psw_port/6_final.spef
TOP_SPEF_slow  ?= $(BUILD_DIR)/psw_top/6_final.spef
TOP_SPEF_fast  ?= $(BUILD_DIR)/psw_top/6_final.spef
PORT_REPORT    ?= $(BUILD_DIR)/signoff/psw_port/report.json
TOP_REPORT     ?= $(BUILD_DIR)/signoff/psw_top/report.json
TOP_PLACED     ?= $(BUILD_DIR)/psw_top/3_place.odb
PORT_FLOORPLAN ?= $(BUILD_DIR)/psw_port/2_1_floorplan.odb

.PHONY: flat-timing flat-timing-fault clock-tree-check clock-tree-check-fault
.PHONY: ir-sum ir-sum-fault check-outline check-outline-fault

# ----------------------------------------------------------------------------
# Flat sessions
# ----------------------------------------------------------------------------

# One sta session: script $(1), mode $(2), corner $(3), output folder $(4),
# log name $(5) and more environment $(6). A session that stops before its
# figures, or runs past the time-out, fails.
define sta_session
log=$(4)/logs/$(5).log; mkdir -p $(4)/logs; \
FLOW_DIR=flow OUT_DIR=$(4) MODE=$(2) CORNER=$(3) PORT_NETLIST=$(PORT_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  PORT_SPEF="$(PORT_SPEF_$(3))" TOP_SPEF="$(TOP_SPEF_$(3))" $(6) \
  timeout $(STA_TIMEOUT) sta -no_init -exit -threads $(STA_THREADS) scripts/sta/$(1).tcl \
  > $$log 2>&1 || failed=1; \
grep -h "^$(1):\|^load:\|^note:" $$log || { echo "$(1): FAIL $(2) $(3) stopped early, see $$log"; tail -n 3 $$log; failed=1; };
endef

STA_SPEF_slow = $(PORT_SPEF_slow) $(TOP_SPEF_slow)
STA_SPEF_fast = $(PORT_SPEF_fast) $(TOP_SPEF_fast)

flat-timing: $(PORT_NETLIST) $(TOP_NETLIST) $(STA_SPEF_slow) $(STA_SPEF_fast)
	@failed=0; \
	$(foreach mode,gen2 gen1 shift,$(foreach corner,slow fast, \
	  $(call sta_session,flat_timing,$(mode),$(corner),$(STA_DIR),flat_timing.$(mode).$(corner))))\
	echo "flat-timing: worst paths in $(STA_DIR)/flat_timing.*.txt"; \
	exit $$failed

clock-tree-check: $(PORT_NETLIST) $(TOP_NETLIST) $(STA_SPEF_slow)
	@failed=0; \
	$(foreach mode,gen2 gen1,$(call sta_session,clock_tree,$(mode),slow,$(STA_DIR),clock_tree.$(mode).slow))\
	echo "clock-tree-check: latest and earliest sinks in $(STA_DIR)/clock_tree.*.figures"; \
	exit $$failed

# ----------------------------------------------------------------------------
# Planted faults of the flat sessions
# ----------------------------------------------------------------------------

# The copy of the Gen2 constraints has CORE_PLL at half its period. The check
# must fail on it, and with a worse setup TNS than on the constraints as they
# are, so the catch does not rest on a run that fails anyway.
STA_FAULT_DIR = $(STA_DIR)/fault
STA_FAULT_SDC = $(STA_FAULT_DIR)/psw_top.gen2.sdc

flat-timing-fault: $(PORT_NETLIST) $(TOP_NETLIST) $(STA_SPEF_slow)
	@mkdir -p $(STA_FAULT_DIR)
	@sed -E 's/^(create_clock -name CORE_PLL -period) +7\.272 /\1 3.636 /' constraints/psw_top.gen2.sdc > $(STA_FAULT_SDC)
	@grep -q "^create_clock -name CORE_PLL -period 3.636 " $(STA_FAULT_SDC) || \
	  { echo "flat-timing-fault: the CORE_PLL period was not found in constraints/psw_top.gen2.sdc"; exit 1; }
	@failed=0; \
	$(call sta_session,flat_timing,gen2,slow,$(STA_FAULT_DIR)/plain,flat_timing.gen2.slow) \
	failed=0; \
	$(call sta_session,flat_timing,gen2,slow,$(STA_FAULT_DIR)/cut,flat_timing.gen2.slow,SDC_FILE=$(STA_FAULT_SDC)) \
	plain=$$(awk '{print $$9}' $(STA_FAULT_DIR)/plain/flat_timing.gen2.slow.figures 2>/dev/null); \
	cut=$$(awk '{print $$9}' $(STA_FAULT_DIR)/cut/flat_timing.gen2.slow.figures 2>/dev/null); \
	if [ $$failed = 1 ] && grep -q "fails setup" $(STA_FAULT_DIR)/cut/flat_timing.gen2.slow.figures 2>/dev/null && \
	   awk -v cut="$$cut" -v plain="$$plain" 'BEGIN { exit !(cut != "" && plain != "" && cut + 0 < plain + 0) }'; then \
	  echo "flat-timing-fault: CORE_PLL at 3.636 ns was caught, setup tns $$cut ns against $$plain ns"; \
	else \
	  echo "flat-timing-fault: CORE_PLL at 3.636 ns was not caught (setup tns $$cut ns against $$plain ns)"; exit 1; \
	fi

# The core clock reaches its block pin 6 ns late, which must raise the core
# insertion by more than 5 ns against a session without it
clock-tree-check-fault: $(PORT_NETLIST) $(TOP_NETLIST) $(STA_SPEF_slow)
	@failed=0; \
	$(call sta_session,clock_tree,gen2,slow,$(STA_FAULT_DIR)/plain,clock_tree.gen2.slow) \
	failed=0; \
	$(call sta_session,clock_tree,gen2,slow,$(STA_FAULT_DIR)/late,clock_tree.gen2.slow,PLANT=late-clock) \
	insertion() { awk '/^clock_tree: .* CORE_PLL / { for (i = 1; i < NF; i++) if ($$i == "insertion") print $$(i + 1) }' $$1 2>/dev/null; }; \
	plain=$$(insertion $(STA_FAULT_DIR)/plain/clock_tree.gen2.slow.figures); \
	late=$$(insertion $(STA_FAULT_DIR)/late/clock_tree.gen2.slow.figures); \
	if [ $$failed = 1 ] && grep -q "^clock_tree: FAIL gen2 .* CORE_PLL" $(STA_FAULT_DIR)/late/clock_tree.gen2.slow.figures && \
	   awk -v late="$$late" -v plain="$$plain" 'BEGIN { exit !(late != "" && plain != "" && late + 0 > plain + 5.0) }'; then \
	  echo "clock-tree-check-fault: the late core clock was caught, insertion $$late ns against $$plain ns"; \
	else \
	  echo "clock-tree-check-fault: the late core clock was not caught (insertion $$late ns against $$plain ns)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------------

ir-sum: $(PORT_REPORT) $(TOP_REPORT)
	python3 scripts/ir_sum.py --partition $(PORT_REPORT) --top $(TOP_REPORT)

# Copies of the reports give the partition 2.5% and the top 1%. Until both
# levels have a full sign-off run, the early runs' reports serve as the copies' base.
IR_BASE_PORT = $(firstword $(wildcard $(PORT_REPORT)) $(BUILD_DIR)/signoff/early-psw_port/report.json)
IR_BASE_TOP  = $(firstword $(wildcard $(TOP_REPORT)) $(BUILD_DIR)/signoff/early-psw_top/report.json)

ir-sum-fault:
	@output=$$(python3 scripts/ir_sum.py --partition $(IR_BASE_PORT) --top $(IR_BASE_TOP) --plant $(STA_DIR)/fault/ir); \
	status=$$?; \
	echo "$$output"; \
	if [ $$status != 0 ] && echo "$$output" | grep -q "%  FAIL$$"; then \
	  echo "ir-sum-fault: 2.5% and 1% on one rail was caught"; \
	else \
	  echo "ir-sum-fault: 2.5% and 1% on one rail was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Outline of the top
# ----------------------------------------------------------------------------

CHECK_OUTLINE = openroad -exit -no_init -threads $(STA_THREADS) -python scripts/check_outline.py \
  --top $(TOP_PLACED) --partition $(PORT_FLOORPLAN)

check-outline: $(TOP_PLACED) $(PORT_FLOORPLAN)
	@$(CHECK_OUTLINE) 2>&1 | grep -v "^OpenROAD \|^Features \|^This program \|^Components \|ORD-0030"; \
	exit $${PIPESTATUS[0]}

# u_port2 is moved 20 um east, which widens its west channel past the limit
check-outline-fault: $(TOP_PLACED) $(PORT_FLOORPLAN)
	@mkdir -p $(STA_DIR)
	@if $(CHECK_OUTLINE) --plant moved-partition > $(STA_DIR)/check_outline_fault.log 2>&1; then \
	  cat $(STA_DIR)/check_outline_fault.log; echo "check-outline-fault: the moved partition was not caught"; exit 1; \
	fi; \
	grep "^note\|^FAIL" $(STA_DIR)/check_outline_fault.log; \
	if grep -q "^FAIL  channels .*u_port1-u_port2 [0-9.]* um (over)" $(STA_DIR)/check_outline_fault.log; then \
	  echo "check-outline-fault: the moved partition was caught"; \
	else \
	  echo "check-outline-fault: the moved partition was not caught"; exit 1; \
	fi
