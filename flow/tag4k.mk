# Nancy-DAM release 1.6: the derivative with a deeper tag table

# The derivative's changes are patches applied after those of releases 1.1
# and 1.5, so that the released sources and layouts stay as they are.
TAG4K := build/tag4k
TAG4K_CHANGE := eco/tag4k
TAG4K_PATCHES := $(QUIET_PATCHES) $(sort $(wildcard $(TAG4K_CHANGE)/*.patch))
TAG4K_SOURCE := $(TAG4K)/source
TAG4K_NETLIST := $(TAG4K)/synth/nancy_dam.v
TAG4K_RTL := $(addprefix $(TAG4K_SOURCE)/,$(RTL))

.PHONY: tag4k-source tag4k-bench tag4k-synth

tag4k-source: $(TAG4K_SOURCE)/design.json
tag4k-synth: $(TAG4K_NETLIST)

$(eval $(call patched_copy,$(TAG4K_SOURCE),$(TAG4K_PATCHES)))

$(TAG4K_RTL): $(TAG4K_SOURCE)/design.json ;

# Bench of the patched copy
tag4k-bench: $(TAG4K_SOURCE)/design.json
	BUILD_DIR=$(CURDIR)/$(TAG4K)/bench bash $(TAG4K_SOURCE)/tests/run_bench.sh

# Hand mutants of the changed logic: the tag lookup's pairs and the address map
.PHONY: tag4k-mutants
tag4k-mutants: $(TAG4K_SOURCE)/design.json
	bash tests/eco/run_mutants.sh $(TAG4K_SOURCE) $(TAG4K)/mutants/lookup tests/eco/tag4k_lookup.mutants
	bash tests/eco/run_mutants.sh $(TAG4K_SOURCE) $(TAG4K)/mutants/map tests/eco/tag4k_map.mutants

# Synthesis of the patched copy
$(TAG4K)/synth/inputs.sum: $(TAG4K_RTL) tools/synth.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(TAG4K_NETLIST): $(TAG4K)/synth/inputs.sum
	$(call synthesize,$(TAG4K)/synth,2,$(TAG4K_RTL))

# Floorplan, placement and the back end on the derivative's own outline
TAG4K_SETTINGS := flow/settings_tag4k.tcl
TAG4K_ENVIRONMENT := GRADE_SETTINGS=$(TAG4K_SETTINGS)
TAG4K_INPUTS := $(TAG4K_SETTINGS) flow/pin_order_tag4k.txt

.PHONY: tag4k-place tag4k-route tag4k-gds

tag4k-place: $(TAG4K)/6_place.odb
tag4k-route: $(TAG4K)/8_route.odb
tag4k-gds: $(TAG4K)/final.gds

$(eval $(call front_end,$(TAG4K),$(TAG4K_NETLIST),$(TAG4K_ENVIRONMENT),$(TAG4K_INPUTS)))
$(eval $(call back_end,$(TAG4K),$(TAG4K_NETLIST),$(TAG4K_ENVIRONMENT),$(TAG4K_INPUTS)))

# Equivalence of the placed netlist and the patched sources
.PHONY: tag4k-equivalence tag4k-early

tag4k-equivalence: $(TAG4K)/equivalence/report.json

$(TAG4K)/equivalence/report.json: $(TAG4K)/6_place.odb
	$(call prove,$(TAG4K)/equivalence,$(TAG4K)/6_place.v,$(TAG4K)/synth,$(TAG4K_RTL))

# Early sign-off of the placed derivative
tag4k-early: $(TAG4K)/6_place.odb $(TAG4K_SOURCE)/design.json
	signoff run signoff/nancy_dam_tag4k.toml --early $(TAG4K)/6_place.def --out build/signoff/early-tag4k

# The project's own checks on the derivative
# The floorplan is held to the derivative's own macro rules and pin order,
# and the pins to the released revision A's order and layers on every edge.
TAG4K_CHECK_DEF = $(if $(filter final,$(CHECK_STAGE)),$(TAG4K)/final.def,$(TAG4K)/6_place.def)
TAG4K_CHECK_CHAINS = $(if $(filter final,$(CHECK_STAGE)),$(TAG4K)/scan_chains_cts.txt,$(TAG4K)/scan_chains.txt)
TAG4K_CHECK_NETLIST = $(if $(filter final,$(CHECK_STAGE)),$(TAG4K)/final.v,$(TAG4K)/6_place.v)

.PHONY: tag4k-checks tag4k-check-floorplan test-tag4k-check-floorplan tag4k-compare-pins test-tag4k-compare-pins \
  tag4k-scan-sim tag4k-xprop-sim tag4k-check-targets tag4k-clock-report tag4k-hold-classes

tag4k-checks: tag4k-check-floorplan test-tag4k-check-floorplan tag4k-compare-pins test-tag4k-compare-pins \
  tag4k-scan-sim tag4k-xprop-sim tag4k-check-targets tag4k-clock-report tag4k-hold-classes
	@echo "tag4k-checks: passed"

tag4k-check-floorplan: $(TAG4K_CHECK_DEF)
	python3 scripts/check_floorplan.py --revision A --part tag4k --stage $(CHECK_STAGE) --def $(TAG4K_CHECK_DEF) \
	  --floorplan $(TAG4K)/floorplan.txt --chains $(TAG4K_CHECK_CHAINS) --pin-order flow/pin_order_tag4k.txt

# The derivative's check must reject a tag column of two bank ways
test-tag4k-check-floorplan: $(TAG4K_CHECK_DEF)
	bash tests/cases/floorplan_tag4k_ways_mixed/run.sh $(TAG4K_CHECK_DEF) $(TAG4K)/floorplan.txt \
	  $(TAG4K_CHECK_CHAINS) flow/pin_order_tag4k.txt $(CHECK_STAGE)

tag4k-compare-pins: $(call check_def,$(REVA)) $(TAG4K_CHECK_DEF)
	python3 scripts/compare_pins.py $(call check_def,$(REVA)) $(TAG4K_CHECK_DEF) --order-only flow/pin_order_tag4k.txt

# The order comparison must reject two pins that change places
test-tag4k-compare-pins: $(call check_def,$(REVA)) $(TAG4K_CHECK_DEF)
	bash tests/cases/compare_pins_order_swapped/run.sh $(call check_def,$(REVA)) $(TAG4K_CHECK_DEF) \
	  flow/pin_order_tag4k.txt

tag4k-scan-sim: $(CELL_MODELS) $(TAG4K_CHECK_DEF)
	@mkdir -p $(CHECKS)/tag4k
	awk '{ print $$1, NF - 1 }' $(TAG4K_CHECK_CHAINS) > $(CHECKS)/tag4k/lengths.txt
	@$(NETLIST_SIM) scan_shift_tb $(TAG4K_CHECK_NETLIST) $(CHECKS)/tag4k/scan_$(CHECK_STAGE).log \
	  "scan shift passed" +lengths=$(CHECKS)/tag4k/lengths.txt

tag4k-xprop-sim: $(CELL_MODELS) $(TAG4K_NETLIST) $(TAG4K_CHECK_DEF)
	@$(NETLIST_SIM) reset_x_tb $(TAG4K_NETLIST) $(CHECKS)/tag4k/reset_synth.log "reset check passed"
	@$(NETLIST_SIM) reset_x_tb $(TAG4K_CHECK_NETLIST) $(CHECKS)/tag4k/reset_$(CHECK_STAGE).log "reset check passed"

tag4k-check-targets: $(TAG4K_NETLIST) $(TAG4K)/6_place.odb $(TAG4K_CHECK_DEF)
	python3 scripts/check_targets.py --revision A --synth $(TAG4K_NETLIST) --def $(TAG4K)/6_place.def \
	  --netlist $(TAG4K)/6_place.v $(if $(filter final,$(CHECK_STAGE)),--netlist $(TAG4K)/final.v)

tag4k-clock-report: $(TAG4K)/final.def
	$(call layout,scripts/clock_report.tcl,$(TAG4K),$(TAG4K_NETLIST),$(TAG4K)/clock_report.log,$(TAG4K_ENVIRONMENT))
	@cat $(TAG4K)/clock_report.txt

# Hold buffers by class, and the functional ones by the stages around them
tag4k-hold-classes: $(TAG4K)/final.def
	$(call layout,scripts/hold_classes.tcl,$(TAG4K),$(TAG4K_NETLIST),$(TAG4K)/hold_classes.log,$(TAG4K_ENVIRONMENT))
	@head -8 $(TAG4K)/hold_classes.txt

# Worst setup path of each pair of units on placement estimates, and the tag
# macros' paths into the compare registers
.PHONY: tag4k-placed-paths
tag4k-placed-paths: $(TAG4K)/6_place.odb
	@mkdir -p $(TAG4K)/paths
	$(call layout,scripts/placed_paths.tcl,$(TAG4K)/paths,$(TAG4K_NETLIST),$(TAG4K)/paths/placed.log,$(TAG4K_ENVIRONMENT) LAYOUT_DIR=$(TAG4K) REPORT=$(TAG4K)/paths/placed.txt)

# Pictures of the routed derivative and its congestion
TAG4K_PART := derivative with 4,096 tags
# The band over the tag stacks and the south-west gap beside them, in um
TAG4K_REGIONS := band 16.32 87.38 139.20 133.38; south-west-gap 2.16 2.16 15.24 86.30
.PHONY: tag4k-pictures
tag4k-pictures: build/pictures/tag4k_final.png build/pictures/tag4k_small.png build/pictures/tag4k_congestion.png

build/pictures/tag4k_final.png: $(TAG4K)/final.def $(TAG4K)/floorplan.txt scripts/picture.tcl flow/settings.tcl flow/tag4k.mk
	@mkdir -p $(@D)
	DEF=$< FLOORPLAN=$(TAG4K)/floorplan.txt PICTURE=$@ PART_NAME="$(TAG4K_PART)" $(PICTURE) scripts/picture.tcl > $(@D)/picture_tag4k.log 2>&1 \
	  || (tail -5 $(@D)/picture_tag4k.log; exit 1)
	@echo "picture: $@"

build/pictures/tag4k_small.png: $(TAG4K)/final.def $(TAG4K)/floorplan.txt scripts/picture.tcl flow/settings.tcl
	@mkdir -p $(@D)
	DEF=$< FLOORPLAN=$(TAG4K)/floorplan.txt PICTURE=$@ WIDTH=760 PART_NAME="$(TAG4K_PART)" $(PICTURE) scripts/picture.tcl \
	  > $(@D)/small_tag4k.log 2>&1 || (tail -5 $(@D)/small_tag4k.log; exit 1)
	@echo "picture: $@"

build/pictures/tag4k_congestion.png: $(TAG4K)/final.def scripts/congestion.tcl flow/settings.tcl flow/tag4k.mk
	@mkdir -p $(@D)
	DEF=$< PICTURE=$@ PART_NAME="$(TAG4K_PART)" CONGESTION_REGIONS="$(TAG4K_REGIONS)" $(PICTURE) scripts/congestion.tcl > $(@D)/congestion_tag4k.log 2>&1 \
	  || (tail -5 $(@D)/congestion_tag4k.log; exit 1)
	@grep "^Outside\|^Region" $(@D)/congestion_tag4k.log
