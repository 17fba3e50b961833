# ============================================================================
# latency.mk
# Slot grant to egress FIFO write on the RTL
# ============================================================================

LATENCY_DIR ?= $(BUILD_DIR)/latency

.PHONY: grant-latency grant-latency-fault

GRANT_LATENCY = $(PYTHON) tb/latency/grant_latency.py --liberty $(CELL_LIBERTY) --sram-models $(SRAM_MODELS) \
  --jobs $(GATE_THREADS)

grant-latency:
	$(GRANT_LATENCY) --work $(LATENCY_DIR)/grant_latency

# The limit is set to 6 cycles, one under the pipeline, so every run fails
grant-latency-fault:
	$(GRANT_LATENCY) --plant tight-limit --work $(LATENCY_DIR)/grant_latency_fault
