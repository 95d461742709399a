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

# The project's own checks on a part of the derivative's outline:
# $(call derivative_checks,PREFIX,FOLDER,NETLIST,ENVIRONMENT)
# The floorplan is held to the derivative's own macro rules and pin order.
# The targets PREFIX-compare-pins and test-PREFIX-compare-pins are the part's.
define derivative_checks
.PHONY: $(1)-checks $(1)-check-floorplan test-$(1)-check-floorplan $(1)-compare-pins test-$(1)-compare-pins \
  $(1)-scan-sim $(1)-xprop-sim $(1)-check-targets $(1)-clock-report $(1)-hold-classes

$(1)-checks: $(1)-check-floorplan test-$(1)-check-floorplan $(1)-compare-pins test-$(1)-compare-pins \
  $(1)-scan-sim $(1)-xprop-sim $(1)-check-targets $(1)-clock-report $(1)-hold-classes
	@echo "$(1)-checks: passed"

$(1)-check-floorplan: $$(call check_def,$(2))
	python3 scripts/check_floorplan.py --revision A --part tag4k --stage $$(CHECK_STAGE) --def $$(call check_def,$(2)) \
	  --floorplan $(2)/floorplan.txt --chains $$(call check_chains,$(2)) --pin-order flow/pin_order_tag4k.txt

# The derivative's check must reject a tag column of two bank ways
test-$(1)-check-floorplan: $$(call check_def,$(2))
	bash tests/cases/floorplan_tag4k_ways_mixed/run.sh $$(call check_def,$(2)) $(2)/floorplan.txt \
	  $$(call check_chains,$(2)) flow/pin_order_tag4k.txt $$(CHECK_STAGE)

$(1)-scan-sim: $$(CELL_MODELS) $$(call check_def,$(2))
	@mkdir -p $$(CHECKS)/$(1)
	awk '{ print $$$$1, NF - 1 }' $$(call check_chains,$(2)) > $$(CHECKS)/$(1)/lengths.txt
	@$$(NETLIST_SIM) scan_shift_tb $$(call check_netlist,$(2)) $$(CHECKS)/$(1)/scan_$$(CHECK_STAGE).log \
	  "scan shift passed" +lengths=$$(CHECKS)/$(1)/lengths.txt

$(1)-xprop-sim: $$(CELL_MODELS) $(3) $$(call check_def,$(2))
	@mkdir -p $$(CHECKS)/$(1)
	@$$(NETLIST_SIM) reset_x_tb $(3) $$(CHECKS)/$(1)/reset_synth.log "reset check passed"
	@$$(NETLIST_SIM) reset_x_tb $$(call check_netlist,$(2)) $$(CHECKS)/$(1)/reset_$$(CHECK_STAGE).log "reset check passed"

$(1)-check-targets: $(3) $(2)/6_place.odb $$(call check_def,$(2))
	python3 scripts/check_targets.py --revision A --synth $(3) --def $(2)/6_place.def \
	  --netlist $(2)/6_place.v $$(if $$(filter final,$$(CHECK_STAGE)),--netlist $(2)/final.v)

$(1)-clock-report: $(2)/final.def
	$$(call layout,scripts/clock_report.tcl,$(2),$(3),$(2)/clock_report.log,$(4))
	@cat $(2)/clock_report.txt

# Hold buffers by class, and the functional ones by the stages around them
$(1)-hold-classes: $(2)/final.def
	$$(call layout,scripts/hold_classes.tcl,$(2),$(3),$(2)/hold_classes.log,$(4))
	@head -8 $(2)/hold_classes.txt
endef

check_netlist = $(if $(filter final,$(CHECK_STAGE)),$(1)/final.v,$(1)/6_place.v)

$(eval $(call derivative_checks,tag4k,$(TAG4K),$(TAG4K_NETLIST),$(TAG4K_ENVIRONMENT)))

# The derivative's pins against the released revision A's order and layers on
# every edge
tag4k-compare-pins: $(call check_def,$(REVA)) $(call check_def,$(TAG4K))
	python3 scripts/compare_pins.py $(call check_def,$(REVA)) $(call check_def,$(TAG4K)) \
	  --order-only flow/pin_order_tag4k.txt

# The order comparison must reject two pins that change places
test-tag4k-compare-pins: $(call check_def,$(REVA)) $(call check_def,$(TAG4K))
	bash tests/cases/compare_pins_order_swapped/run.sh $(call check_def,$(REVA)) $(call check_def,$(TAG4K)) \
	  flow/pin_order_tag4k.txt

# Worst setup path of each pair of units on placement estimates, and the tag
# macros' paths into the compare registers
.PHONY: tag4k-placed-paths
tag4k-placed-paths: $(TAG4K)/6_place.odb
	@mkdir -p $(TAG4K)/paths
	$(call layout,scripts/placed_paths.tcl,$(TAG4K)/paths,$(TAG4K_NETLIST),$(TAG4K)/paths/placed.log,$(TAG4K_ENVIRONMENT) LAYOUT_DIR=$(TAG4K) REPORT=$(TAG4K)/paths/placed.txt)

# Pictures of a routed part on the derivative's outline and its congestion:
# $(call derivative_pictures,NAME,FOLDER,PART_NAME)
# The congestion map reports the band over the tag stacks and the south-west
# gap beside them, in um.
DERIVATIVE_REGIONS := band 16.32 87.38 139.20 133.38; south-west-gap 2.16 2.16 15.24 86.30

define derivative_pictures
.PHONY: $(1)-pictures
$(1)-pictures: build/pictures/$(1)_final.png build/pictures/$(1)_small.png build/pictures/$(1)_congestion.png

build/pictures/$(1)_final.png: $(2)/final.def $(2)/floorplan.txt scripts/picture.tcl flow/settings.tcl flow/tag4k.mk
	@mkdir -p $$(@D)
	DEF=$$< FLOORPLAN=$(2)/floorplan.txt PICTURE=$$@ PART_NAME="$(3)" $$(PICTURE) scripts/picture.tcl > $$(@D)/picture_$(1).log 2>&1 \
	  || (tail -5 $$(@D)/picture_$(1).log; exit 1)
	@echo "picture: $$@"

build/pictures/$(1)_small.png: $(2)/final.def $(2)/floorplan.txt scripts/picture.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	DEF=$$< FLOORPLAN=$(2)/floorplan.txt PICTURE=$$@ WIDTH=760 PART_NAME="$(3)" $$(PICTURE) scripts/picture.tcl \
	  > $$(@D)/small_$(1).log 2>&1 || (tail -5 $$(@D)/small_$(1).log; exit 1)
	@echo "picture: $$@"

build/pictures/$(1)_congestion.png: $(2)/final.def scripts/congestion.tcl flow/settings.tcl flow/tag4k.mk
	@mkdir -p $$(@D)
	DEF=$$< PICTURE=$$@ PART_NAME="$(3)" CONGESTION_REGIONS="$$(DERIVATIVE_REGIONS)" $$(PICTURE) scripts/congestion.tcl \
	  > $$(@D)/congestion_$(1).log 2>&1 || (tail -5 $$(@D)/congestion_$(1).log; exit 1)
	@grep "^Outside\|^Region" $$(@D)/congestion_$(1).log
endef

$(eval $(call derivative_pictures,tag4k,$(TAG4K),derivative with 4$$(comma)096 tags))
