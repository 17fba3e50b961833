# ============================================================================
# tools.mk
# Record of the tools and kit files behind a build
# ============================================================================

# The same commit built on two machines gave two layouts (P26/T47 and
# P27/T48), while on one machine a second build from an empty folder gave
# the same databases. The record lets a build elsewhere be compared with the
# one that was signed off: tools by the hash of each binary, the kit and the
# flow's platform by one hash over every file's hash.
TOOLS_RECORD := $(BUILD_DIR)/tools.txt
TOOL_NAMES   := openroad openroad.bin yosys yosys.bin yosys-abc sta klayout klayout.bin python3
KIT_TREES    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
                $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: tools

tools:
	@mkdir -p $(BUILD_DIR)
	@{ \
	  for name in $(TOOL_NAMES); do \
	    path=$$(command -v $$name) || { echo "tools: $$name is not on PATH" >&2; exit 1; }; \
	    printf '%s  %s\n' $$(sha256sum < $$(readlink -f $$path) | cut -c1-64) $$name; \
	  done; \
	  for tree in $(KIT_TREES); do \
	    test -d $$tree || { echo "tools: $$tree is missing" >&2; exit 1; }; \
	    printf '%s  %s\n' $$(cd $$tree && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum | cut -c1-64) \
	      $$(echo $$tree | sed -e 's|^$(PDK_ROOT)|$$PDK_ROOT|' -e 's|^$(FLOW_HOME)|$$FLOW_HOME|'); \
	  done; \
	} > $(TOOLS_RECORD).new && mv $(TOOLS_RECORD).new $(TOOLS_RECORD)
	@cat $(TOOLS_RECORD)
