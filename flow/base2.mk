# Nancy-DAM release 1.4: one base of revision B for both speed grades

# The base is the speed grade with spare cells and release 1.5's function.
# Its netlist is synthesized at the speed grade's period, and it runs the
# speed grade's stages up to scan, takes the spare clusters before placement,
# and is then placed, cut to revision B's outline and finished as the speed
# grade is.
BASE ?= build/revb_base2
BASE_FULL := $(BASE)/full
BASE_FRONT := $(BASE)/front
BASE_NETLIST := $(QUIET_NETLIST)
BASE_SETTINGS := flow/settings_base2.tcl
BASE_INPUTS := $(GRADE_SETTINGS) $(BASE_SETTINGS)
BASE_ENVIRONMENT := CORE_PERIOD_PS=$(GRADE_PERIOD_PS) GRADE_SETTINGS=$(BASE_SETTINGS)

.PHONY: base-place base-route base-gds

base-place: $(BASE)/6_place.odb
base-route: $(BASE)/8_route.odb
base-gds: $(BASE)/final.gds

# Centres of the late logic, from the speed grade's placement
SPARE_LATE_UNITS := $(shell sed -n 's/^set spare_late_units {\(.*\)}$$/\1/p' $(BASE_SETTINGS))

$(BASE_FULL)/late_centres.txt: $(GRADE_FULL)/6_place.odb scripts/late_centres.py $(BASE_SETTINGS)
	@mkdir -p $(@D)
	python3 scripts/late_centres.py $(GRADE_FULL)/6_place.def $(SPARE_LATE_UNITS) > $@

# The speed grade's stages up to scan, on the base's netlist
$(eval $(call front_end,$(BASE_FRONT),$(BASE_NETLIST),$(GRADE_ENVIRONMENT) OUTLINE=$(REVA)/floorplan.txt,$(GRADE_SETTINGS) $(REVA)/floorplan.txt))

# Spare clusters on the scan stage
$(BASE_FULL)/5_spares.sum: $(BASE_FRONT)/5_scan.odb $(BASE_FRONT)/floorplan.txt $(BASE_FULL)/late_centres.txt \
  flow/spares.tcl flow/settings.tcl $(BASE_INPUTS) FORCE
	$(stamp)

$(BASE_FULL)/5_spares.odb: $(BASE_FULL)/5_spares.sum
	$(call layout,flow/spares.tcl,$(BASE_FULL),$(BASE_NETLIST),$(BASE_FULL)/5_spares.log,$(BASE_ENVIRONMENT) \
	  SPARE_START=$(BASE_FRONT)/5_scan.odb SPARE_FLOORPLAN=$(BASE_FRONT)/floorplan.txt \
	  SPARE_LATE_CENTRES=$(BASE_FULL)/late_centres.txt)

$(BASE_FULL)/5_spares.def $(BASE_FULL)/spare_clusters.txt $(BASE_FULL)/floorplan.txt: $(BASE_FULL)/5_spares.odb ;

# Placement around the fixed clusters, on revision A's outline
$(BASE_FULL)/6_place.sum: $(BASE_FULL)/5_spares.odb flow/place.tcl flow/scan.tcl flow/settings.tcl $(BASE_INPUTS) FORCE
	$(stamp)

$(BASE_FULL)/6_place.odb: $(BASE_FULL)/6_place.sum
	$(call layout,flow/place.tcl,$(BASE_FULL),$(BASE_NETLIST),$(BASE_FULL)/6_place.log,$(BASE_ENVIRONMENT) \
	  PLACE_START=5_spares)

$(BASE_FULL)/6_place.def: $(BASE_FULL)/6_place.odb ;

# Revision B's outline and the back end
$(eval $(call outline_b,$(BASE),$(BASE_FULL),$(BASE_NETLIST),$(BASE_ENVIRONMENT),$(BASE_INPUTS)))
$(eval $(call back_end,$(BASE),$(BASE_NETLIST),$(BASE_ENVIRONMENT),$(BASE_INPUTS)))

# Design descriptions for sign-off, one for each period
# Both run the bench with hclk at 2.5 ns. Each is written anew on every run
# and kept only if its content changed, because a description left from a
# build of other sources would look newer than its inputs.
$(BASE)/design.json: $(QUIET_SOURCE)/design.json scripts/eco_design.py FORCE
	@mkdir -p $(@D)
	python3 scripts/eco_design.py design.json $(QUIET_SOURCE) 1.0 > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv -f $@.new.$$PPID $@; fi

$(BASE)/design_1100mhz.json: $(QUIET_SOURCE)/design.json scripts/eco_design.py $(GRADE)/period.txt FORCE
	@mkdir -p $(@D)
	python3 scripts/eco_design.py design.json $(QUIET_SOURCE) $$(python3 -c 'print($(GRADE_PERIOD_PS) / 1000)') \
	  > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv -f $@.new.$$PPID $@; fi

.PHONY: base-design
base-design: $(BASE)/design.json $(BASE)/design_1100mhz.json

# Early sign-off of the placed base, at the speed grade's period
.PHONY: base-early

base-early: $(BASE)/6_place.odb $(BASE)/design_1100mhz.json
	signoff run signoff/nancy_dam_revb_base2_1100mhz.toml --early $(BASE)/6_place.def \
	  --out build/signoff/early-revb_base2_1100mhz

# The project's own checks on the base
# The floorplan is held to the plan of its own placement on revision A's
# outline, the pins to revision B on all four edges, and the
# spare cells to the plan's distance.
BASE_CHECK_DEF = $(if $(filter final,$(CHECK_STAGE)),$(BASE)/final.def,$(BASE)/6_place.def)
BASE_CHECK_CHAINS = $(if $(filter final,$(CHECK_STAGE)),$(BASE)/scan_chains_cts.txt,$(BASE)/scan_chains.txt)

.PHONY: base-checks base-check-floorplan base-check-spares test-base-check-spares base-compare-pins \
  test-base-compare-pins base-scan-sim base-xprop-sim base-check-targets base-clock-report base-hold-classes \
  base-hold-pairs

base-checks: base-check-floorplan base-check-spares test-base-check-spares base-compare-pins \
  test-base-compare-pins base-scan-sim base-xprop-sim base-check-targets base-clock-report base-hold-classes \
  base-hold-pairs
	@echo "base-checks: passed"

base-check-floorplan: $(BASE_CHECK_DEF)
	python3 scripts/check_floorplan.py --revision B --stage $(CHECK_STAGE) --def $(BASE_CHECK_DEF) \
	  --floorplan $(BASE_FULL)/floorplan.txt --chains $(BASE_CHECK_CHAINS)

base-check-spares: $(BASE_CHECK_DEF)
	python3 scripts/check_spares.py --def $(BASE_CHECK_DEF) --settings $(BASE_SETTINGS) --chains $(BASE_CHECK_CHAINS)

# The spare check must reject a layout that lacks a cluster which alone covers some cells
test-base-check-spares: $(BASE_CHECK_DEF)
	bash tests/cases/spare_cluster_removed/run.sh $(BASE_CHECK_DEF) $(BASE_SETTINGS) $(BASE_CHECK_CHAINS)

base-compare-pins: $(REVB)/final.def $(BASE)/final.def
	python3 scripts/compare_pins.py --same-outline $(REVB)/final.def $(BASE)/final.def

test-base-compare-pins: $(REVB)/final.def $(BASE)/final.def
	bash tests/cases/compare_pins_north_shape/run.sh $(REVB)/final.def $(BASE)/final.def

base-scan-sim: $(CELL_MODELS) $(BASE)/final.def
	@mkdir -p $(CHECKS)/base
	awk '{ print $$1, NF - 1 }' $(BASE)/scan_chains_cts.txt > $(CHECKS)/base/lengths.txt
	@$(NETLIST_SIM) scan_shift_tb $(BASE)/final.v $(CHECKS)/base/scan.log \
	  "scan shift passed" +lengths=$(CHECKS)/base/lengths.txt

base-xprop-sim: $(CELL_MODELS) $(BASE)/final.def
	@$(NETLIST_SIM) reset_x_tb $(BASE)/final.v $(CHECKS)/base/reset_final.log "reset check passed"

base-check-targets: $(BASE_NETLIST) $(BASE)/6_place.odb $(BASE)/final.def
	python3 scripts/check_targets.py --revision B --synth $(BASE_NETLIST) --def $(BASE)/6_place.def \
	  --netlist $(BASE)/6_place.v --netlist $(BASE)/final.v

base-clock-report: $(BASE)/final.def
	$(call layout,scripts/clock_report.tcl,$(BASE),$(BASE_NETLIST),$(BASE)/clock_report.log,$(BASE_ENVIRONMENT))
	@cat $(BASE)/clock_report.txt

# Hold buffers by class, and the functional ones by the stages around them
base-hold-classes: $(BASE)/final.def
	$(call layout,scripts/hold_classes.tcl,$(BASE),$(BASE_NETLIST),$(BASE)/hold_classes.log,$(BASE_ENVIRONMENT))
	@head -8 $(BASE)/hold_classes.txt

base-hold-pairs: $(BASE)/final.def
	$(call layout,scripts/hold_pairs.tcl,$(BASE),$(BASE_NETLIST),$(BASE)/hold_pairs.log,$(BASE_ENVIRONMENT))
	@head -20 $(BASE)/hold_pairs.txt

# Setup that one spare gate and its wires cost at SS, and hold that a spare
# delay cell adds at FF, by distance to the cluster
.PHONY: base-eco-reserve
base-eco-reserve:
	$(call layout,scripts/eco_reserve.tcl,$(BASE),$(BASE_NETLIST),$(BASE)/eco_reserve_SS.log,$(BASE_ENVIRONMENT) RESERVE_CORNER=SS)
	$(call layout,scripts/eco_reserve.tcl,$(BASE),$(BASE_NETLIST),$(BASE)/eco_reserve_FF.log,$(BASE_ENVIRONMENT) RESERVE_CORNER=FF)
	@cat $(BASE)/eco_reserve_SS.txt $(BASE)/eco_reserve_FF.txt

# Worst setup path of each pair of units at SS: the base at both periods and
# the speed grade at its own, on the flow's extraction
.PHONY: base-group-paths
base-group-paths: $(BASE)/final.def $(GRADE)/final.def
	@mkdir -p $(BASE)/group_paths
	$(call layout,scripts/period_paths.tcl,$(BASE)/group_paths,$(BASE_NETLIST),$(BASE)/group_paths/base_909.log,$(BASE_ENVIRONMENT) LAYOUT_DIR=$(BASE) REPORT=$(BASE)/group_paths/base_909.txt SLACK_LIMIT_PS=150)
	$(call layout,scripts/period_paths.tcl,$(BASE)/group_paths,$(BASE_NETLIST),$(BASE)/group_paths/base_1000.log,CORE_PERIOD_PS=1000 GRADE_SETTINGS=$(BASE_SETTINGS) LAYOUT_DIR=$(BASE) REPORT=$(BASE)/group_paths/base_1000.txt SLACK_LIMIT_PS=241)
	$(call layout,scripts/period_paths.tcl,$(BASE)/group_paths,$(GRADE_NETLIST),$(BASE)/group_paths/grade_909.log,$(GRADE_ENVIRONMENT) LAYOUT_DIR=$(GRADE) REPORT=$(BASE)/group_paths/grade_909.txt SLACK_LIMIT_PS=150)
	@head -30 $(BASE)/group_paths/base_909.txt $(BASE)/group_paths/base_1000.txt $(BASE)/group_paths/grade_909.txt

# Scan hold buffers by the registers around them, in shift mode
.PHONY: base-hold-pairs-scan
base-hold-pairs-scan: $(BASE)/final.def
	$(call layout,scripts/hold_pairs.tcl,$(BASE),$(BASE_NETLIST),$(BASE)/hold_pairs_scan.log,$(BASE_ENVIRONMENT) HOLD_CLASS=scan SHIFT_SDC=$(SHIFT_SDC))
	@head -24 $(BASE)/hold_pairs_scan.txt

# Macro-pin hold buffers by the registers and macros around them
.PHONY: base-hold-pairs-macro
base-hold-pairs-macro: $(BASE)/final.def
	$(call layout,scripts/hold_pairs.tcl,$(BASE),$(BASE_NETLIST),$(BASE)/hold_pairs_macro.log,$(BASE_ENVIRONMENT) HOLD_CLASS=macro)
	@head -24 $(BASE)/hold_pairs_macro.txt
