# ============================================================================
# gate.mk
# Netlist simulations: scan flush, four-state reset, switch-over
# ============================================================================

PYTHON       ?= python3
BUILD_DIR    ?= build
PORT_NETLIST ?= $(BUILD_DIR)/psw_port/6_final.v
TOP_NETLIST  ?= $(BUILD_DIR)/psw_top/6_final.v
PORT_CHAINS  ?= $(BUILD_DIR)/psw_port/scan_chains.txt
TOP_CHAINS   ?= $(BUILD_DIR)/psw_top/scan_chains.txt
GATE_DIR     ?= $(BUILD_DIR)/gate
GATE_THREADS ?= 4

KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_MODELS  ?= $(KIT_REF)/sg13g2_stdcell/verilog
SRAM_MODELS  ?= $(KIT_REF)/sg13g2_sram/verilog

.PHONY: gate-checks scan-flush four-state switch-over scan-flush-fault four-state-fault switch-over-fault

gate-checks: scan-flush four-state switch-over

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

SCAN_FLUSH = $(PYTHON) tb/gate/scan_flush.py --port-netlist $(PORT_NETLIST) --port-chains $(PORT_CHAINS) \
  --liberty $(CELL_LIBERTY) --sram-models $(SRAM_MODELS) --jobs $(GATE_THREADS)

scan-flush: $(PORT_NETLIST) $(PORT_CHAINS) $(TOP_NETLIST) $(TOP_CHAINS)
	@failed=0; \
	$(SCAN_FLUSH) --level psw_port --work $(GATE_DIR)/scan_flush_psw_port || failed=1; \
	$(SCAN_FLUSH) --level psw_top --top-netlist $(TOP_NETLIST) --top-chains $(TOP_CHAINS) \
	  --work $(GATE_DIR)/scan_flush_psw_top || failed=1; \
	exit $$failed

# A flop in the middle of the partition's PCLK segment shifts from the one
# before its predecessor, so that chain is one flop short
scan-flush-fault: $(PORT_NETLIST) $(PORT_CHAINS)
	$(SCAN_FLUSH) --level psw_port --plant cut-link --work $(GATE_DIR)/scan_flush_fault

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

FOUR_STATE = $(PYTHON) tb/gate/four_state.py --port-netlist $(PORT_NETLIST) --cell-models $(CELL_MODELS) \
  --sram-models $(SRAM_MODELS)

four-state: $(PORT_NETLIST) $(TOP_NETLIST)
	@failed=0; \
	$(FOUR_STATE) --level psw_port --work $(GATE_DIR)/four_state_psw_port || failed=1; \
	$(FOUR_STATE) --level psw_top --top-netlist $(TOP_NETLIST) --work $(GATE_DIR)/four_state_psw_top || failed=1; \
	exit $$failed

# The flop behind the partition's stat_up loses its reset and holds its value
four-state-fault: $(PORT_NETLIST)
	$(FOUR_STATE) --level psw_port --plant no-reset --work $(GATE_DIR)/four_state_fault

# ----------------------------------------------------------------------------
# Clock switch-over
# ----------------------------------------------------------------------------

# One build for the switchover and reversal runs

SWITCH_OVER = $(PYTHON) tb/gate/switch_over.py --port-netlist $(PORT_NETLIST) --top-netlist $(TOP_NETLIST) \
  --liberty $(CELL_LIBERTY) --sram-models $(SRAM_MODELS) --jobs $(GATE_THREADS)

switch-over: $(PORT_NETLIST) $(TOP_NETLIST)
	$(SWITCH_OVER) --work $(GATE_DIR)/switch_over

# The REFCLK gate of the clock root is tied open, so both clocks meet at the
# OR, and the switchover and reversal runs must each catch it
switch-over-fault: $(PORT_NETLIST) $(TOP_NETLIST)
	$(SWITCH_OVER) --plant ref-gate-open --work $(GATE_DIR)/switch_over_fault
