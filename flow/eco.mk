# Nancy-DAM release 1.1's sources

# The change of release 1.1 is a set of patches, applied to a copy of the
# sources. Revisions A and B and the speed grade are built from that copy.
ECO_CHANGE := eco/count_every_submessage
ECO_PATCHES := $(sort $(wildcard $(ECO_CHANGE)/*.patch))
ECO_SOURCE := $(ECO)/source
ECO_NETLIST := $(ECO)/synth/nancy_dam.v
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_LIBERTY := $(SYNTH_LIBS) $(MACRO_LIBS)

.PHONY: eco-source eco-bench eco-mutants

eco-source: $(ECO_SOURCE)/design.json

# Patched copy of the sources, bench and model: $(call patched_copy,FOLDER,PATCHES)
define patched_copy
$(1)/inputs.sum: $(RTL) $(wildcard rtl/models/*.sv) model/nancy_dam_model.sv tb/nancy_dam_tb.sv \
  tests/run_bench.sh design.json scripts/eco_design.py $(2) FORCE
	$$(stamp)

$(1)/design.json: $(1)/inputs.sum
	rm -rf $(1)/rtl $(1)/model $(1)/tb $(1)/tests
	mkdir -p $(1)/tests
	cp -r rtl model tb $(1)/
	cp tests/run_bench.sh $(1)/tests/
	@for patch in $(2); do \
	  echo "eco: applying $$$$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(1) < $$$$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(1) > $$@
endef

$(eval $(call patched_copy,$(ECO_SOURCE),$(ECO_PATCHES)))

$(ECO_RTL): $(ECO_SOURCE)/design.json ;

# Bench of the patched copy, and the hand mutants of the changed logic
eco-bench: $(ECO_SOURCE)/design.json
	BUILD_DIR=$(CURDIR)/$(ECO)/bench bash $(ECO_SOURCE)/tests/run_bench.sh

eco-mutants: $(ECO_SOURCE)/design.json
	bash tests/eco/run_mutants.sh $(ECO_SOURCE) $(ECO)/mutants

# Synthesis of the patched copy
$(ECO)/synth/inputs.sum: $(ECO_RTL) tools/synth.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(ECO_NETLIST): $(ECO)/synth/inputs.sum
	$(call synthesize,$(ECO)/synth,2,$(ECO_RTL))

build/synth_lanes1/inputs.sum: $(ECO_RTL) tools/synth.tcl $(FUNC_SDC) FORCE
	$(stamp)

build/synth_lanes1/nancy_dam.v: build/synth_lanes1/inputs.sum
	$(call synthesize,build/synth_lanes1,1,$(ECO_RTL))

synth-count: $(ECO_NETLIST) build/synth_lanes1/nancy_dam.v
	@for folder in build/synth_lanes1 $(ECO)/synth; do \
	  printf '%-20s %s\n' $$folder "$$(head -4 $$folder/results.txt | tail -3 | tr '\n' ' ')"; done
