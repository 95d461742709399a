# Nancy-DAM release 1.7: the derivative with its macro clocks gated

# The level's changes are patches applied after the derivative's, so that the
# released sources and layouts stay as they are.
LOW_POWER := build/tag4k_low_power
LOW_POWER_CHANGE := eco/tag4k_low_power
LOW_POWER_PATCHES := $(TAG4K_PATCHES) $(sort $(wildcard $(LOW_POWER_CHANGE)/*.patch))
LOW_POWER_SOURCE := $(LOW_POWER)/source
LOW_POWER_NETLIST := $(LOW_POWER)/synth/nancy_dam.v
LOW_POWER_RTL := $(addprefix $(LOW_POWER_SOURCE)/,$(RTL))

.PHONY: low-power-source low-power-bench low-power-synth

low-power-source: $(LOW_POWER_SOURCE)/design.json
low-power-synth: $(LOW_POWER_NETLIST)

$(eval $(call patched_copy,$(LOW_POWER_SOURCE),$(LOW_POWER_PATCHES)))

$(LOW_POWER_RTL): $(LOW_POWER_SOURCE)/design.json ;

# Bench of the patched copy
low-power-bench: $(LOW_POWER_SOURCE)/design.json
	BUILD_DIR=$(CURDIR)/$(LOW_POWER)/bench bash $(LOW_POWER_SOURCE)/tests/run_bench.sh

# Hand mutants of the clock gates and their enables, one list a file
# Each list has a target of its own, so that make -j runs lists side by side.
LOW_POWER_MUTANTS := $(sort $(wildcard tests/eco/tag4k_low_power_*.mutants))
LOW_POWER_MUTANT_TARGETS := $(patsubst tests/eco/tag4k_low_power_%.mutants,low-power-mutants-%,$(LOW_POWER_MUTANTS))
.PHONY: low-power-mutants $(LOW_POWER_MUTANT_TARGETS)
low-power-mutants: $(LOW_POWER_MUTANT_TARGETS)

$(LOW_POWER_MUTANT_TARGETS): low-power-mutants-%: $(LOW_POWER_SOURCE)/design.json
	bash tests/eco/run_mutants.sh $(LOW_POWER_SOURCE) $(LOW_POWER)/mutants/$* tests/eco/tag4k_low_power_$*.mutants

# The derivative's sources with only the measuring window's bench patch, so
# that the derivative's own layout can be measured in that window
WINDOW_SOURCE := build/tag4k_window/source
$(eval $(call patched_copy,$(WINDOW_SOURCE),$(TAG4K_PATCHES) $(LOW_POWER_CHANGE)/02-bench.patch))

.PHONY: tag4k-window-power
tag4k-window-power: $(WINDOW_SOURCE)/design.json $(TAG4K)/final.gds
	signoff run signoff/nancy_dam_tag4k_low_power.toml --only power -D layout=$(TAG4K) -D synthesis=$(TAG4K)/synth \
	  -D source=$(WINDOW_SOURCE) --out build/signoff/tag4k_window -j $(SIGNOFF_JOBS)

# Synthesis of the patched copy
$(LOW_POWER)/synth/inputs.sum: $(LOW_POWER_RTL) tools/synth.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(LOW_POWER_NETLIST): $(LOW_POWER)/synth/inputs.sum
	$(call synthesize,$(LOW_POWER)/synth,2,$(LOW_POWER_RTL))

# Floorplan, placement and the back end on the derivative's outline
LOW_POWER_SETTINGS := flow/settings_tag4k_low_power.tcl
LOW_POWER_ENVIRONMENT := GRADE_SETTINGS=$(LOW_POWER_SETTINGS)
LOW_POWER_INPUTS := $(LOW_POWER_SETTINGS) $(TAG4K_INPUTS)

.PHONY: low-power-place low-power-route low-power-gds

low-power-place: $(LOW_POWER)/6_place.odb
low-power-route: $(LOW_POWER)/8_route.odb
low-power-gds: $(LOW_POWER)/final.gds

# The rows and sites are the derivative's, whatever the level's own area.
$(eval $(call front_end,$(LOW_POWER),$(LOW_POWER_NETLIST),$(LOW_POWER_ENVIRONMENT) OUTLINE=$(TAG4K)/floorplan.txt,$(LOW_POWER_INPUTS) $(TAG4K)/floorplan.txt))
$(eval $(call back_end,$(LOW_POWER),$(LOW_POWER_NETLIST),$(LOW_POWER_ENVIRONMENT),$(LOW_POWER_INPUTS)))

# Equivalence of the placed netlist and the patched sources
.PHONY: low-power-equivalence low-power-early

low-power-equivalence: $(LOW_POWER)/equivalence/report.json

$(LOW_POWER)/equivalence/report.json: $(LOW_POWER)/6_place.odb
	$(call prove,$(LOW_POWER)/equivalence,$(LOW_POWER)/6_place.v,$(LOW_POWER)/synth,$(LOW_POWER_RTL))

# Early sign-off of the placed level
low-power-early: $(LOW_POWER)/6_place.odb $(LOW_POWER_SOURCE)/design.json
	signoff run signoff/nancy_dam_tag4k_low_power.toml --early $(LOW_POWER)/6_place.def \
	  --out build/signoff/early-tag4k_low_power

# Worst setup path of each pair of units on placement estimates, the tag
# macros' paths into the compare registers and the macro clock gates' enables
.PHONY: low-power-placed-paths
low-power-placed-paths: $(LOW_POWER)/6_place.odb
	@mkdir -p $(LOW_POWER)/paths
	$(call layout,scripts/placed_paths.tcl,$(LOW_POWER)/paths,$(LOW_POWER_NETLIST),$(LOW_POWER)/paths/placed.log,$(LOW_POWER_ENVIRONMENT) LAYOUT_DIR=$(LOW_POWER) REPORT=$(LOW_POWER)/paths/placed.txt)

# The project's own checks on the level
# Its pins must be the derivative's on all four edges, since it is a drop-in.
$(eval $(call derivative_checks,low-power,$(LOW_POWER),$(LOW_POWER_NETLIST),$(LOW_POWER_ENVIRONMENT)))

low-power-compare-pins: $(TAG4K)/final.def $(call check_def,$(LOW_POWER))
	python3 scripts/compare_pins.py $(TAG4K)/final.def $(call check_def,$(LOW_POWER)) --same-outline \
	  --pin-order flow/pin_order_tag4k.txt

# The comparison must reject a pin moved on the east edge
test-low-power-compare-pins: $(TAG4K)/final.def $(call check_def,$(LOW_POWER))
	bash tests/cases/compare_pins_moved/run.sh $(TAG4K)/final.def $(call check_def,$(LOW_POWER)) --same-outline \
	  --pin-order flow/pin_order_tag4k.txt

# Pictures of the routed level and its congestion
$(eval $(call derivative_pictures,tag4k_low_power,$(LOW_POWER),low-power derivative))

# The tag read path, the macro clock gates' enables and hold at the macro
# inputs on the routed level
.PHONY: low-power-routed-paths
low-power-routed-paths: $(LOW_POWER)/final.def
	$(call layout,scripts/routed_paths.tcl,$(LOW_POWER),$(LOW_POWER_NETLIST),$(LOW_POWER)/routed_paths.log,$(LOW_POWER_ENVIRONMENT) REPORT=$(LOW_POWER)/routed_paths.txt)
	@cat $(LOW_POWER)/routed_paths.txt
