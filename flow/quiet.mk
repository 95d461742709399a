# Nancy-DAM release 1.5's sources: the quiet window

# The change is a set of patches applied after release 1.1's. The next
# stepping's base is synthesized from this copy.
QUIET := build/quiet
QUIET_CHANGE := eco/quiet_window
QUIET_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(QUIET_CHANGE)/*.patch))
QUIET_SOURCE := $(QUIET)/source
QUIET_NETLIST := $(QUIET)/synth/nancy_dam.v
QUIET_RTL := $(addprefix $(QUIET_SOURCE)/,$(RTL))

.PHONY: quiet-source quiet-bench quiet-mutants quiet-synth

quiet-source: $(QUIET_SOURCE)/design.json
quiet-synth: $(QUIET_NETLIST)

$(eval $(call patched_copy,$(QUIET_SOURCE),$(QUIET_PATCHES)))

$(QUIET_RTL): $(QUIET_SOURCE)/design.json ;

# Bench of the patched copy
quiet-bench: $(QUIET_SOURCE)/design.json
	BUILD_DIR=$(CURDIR)/$(QUIET)/bench bash $(QUIET_SOURCE)/tests/run_bench.sh

# Synthesis of the patched copy at the speed grade's period, as the base's
$(QUIET)/synth/inputs.sum: $(QUIET_RTL) tools/synth.tcl $(FUNC_SDC) $(GRADE)/period.txt FORCE
	$(stamp)

$(QUIET_NETLIST): $(QUIET)/synth/inputs.sum
	$(call synthesize,$(QUIET)/synth,2,$(QUIET_RTL),$(GRADE_ENVIRONMENT))

# Hand mutants of the changed lines
quiet-mutants: $(QUIET_SOURCE)/design.json
	bash tests/eco/run_mutants.sh $(QUIET_SOURCE) $(QUIET)/mutants tests/eco/quiet_window.mutants
