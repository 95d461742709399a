# Nancy-DAM release 1.2: revision B at the 1.1 GHz speed grade

# The speed grade is built afresh from release 1.1's sources (the ECO's
# patched copy), synthesized for the shorter period, placed on revision A's
# outline as the released revisions are, and cut to revision B's outline.
# Its rows and sites are the released revision A's, so the outline, the macro
# row, the pins and the power grid come out as revision B's.
GRADE ?= build/revb_1100mhz
GRADE_FULL := $(GRADE)/full
GRADE_SYNTH := $(GRADE)/synth
GRADE_NETLIST := $(GRADE_SYNTH)/nancy_dam.v
GRADE_SETTINGS ?= flow/settings_1100mhz.tcl
GRADE_PERIOD_PS := $(shell sed -n 's/^set core_period_ps \([0-9]*\)$$/\1/p' $(GRADE_SETTINGS))
GRADE_ENVIRONMENT := CORE_PERIOD_PS=$(GRADE_PERIOD_PS) GRADE_SETTINGS=$(GRADE_SETTINGS)

ifeq ($(GRADE_PERIOD_PS),)
$(error no core period in $(GRADE_SETTINGS))
endif

.PHONY: grade-synth grade-place grade-route grade-gds

grade-synth: $(GRADE_NETLIST)
grade-place: $(GRADE)/6_place.odb
grade-route: $(GRADE)/8_route.odb
grade-gds: $(GRADE)/final.gds

# Synthesis of the patched sources at the speed grade's period
# The period is written to a file of its own, so that synthesis runs again
# when it changes and not on other settings.
$(GRADE)/period.txt: FORCE
	@mkdir -p $(@D)
	@echo $(GRADE_PERIOD_PS) > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv -f $@.new.$$PPID $@; fi

$(GRADE_SYNTH)/inputs.sum: $(ECO_RTL) tools/synth.tcl $(FUNC_SDC) $(GRADE)/period.txt FORCE
	$(stamp)

$(GRADE_NETLIST): $(GRADE_SYNTH)/inputs.sum
	$(call synthesize,$(GRADE_SYNTH),2,$(ECO_RTL),$(GRADE_ENVIRONMENT))

# Placement on revision A's outline, then revision B's, and the back end
$(eval $(call front_end,$(GRADE_FULL),$(GRADE_NETLIST),$(GRADE_ENVIRONMENT) OUTLINE=$(REVA)/floorplan.txt,$(GRADE_SETTINGS) $(REVA)/floorplan.txt))
$(eval $(call outline_b,$(GRADE),$(GRADE_FULL),$(GRADE_NETLIST),$(GRADE_ENVIRONMENT),$(GRADE_SETTINGS)))
$(eval $(call back_end,$(GRADE),$(GRADE_NETLIST),$(GRADE_ENVIRONMENT),$(GRADE_SETTINGS)))

# Design description for sign-off, with the speed grade's core period
$(GRADE)/design.json: $(ECO_SOURCE)/design.json scripts/eco_design.py $(GRADE)/period.txt
	python3 scripts/eco_design.py design.json $(ECO_SOURCE) \
	  $$(python3 -c 'print($(GRADE_PERIOD_PS) / 1000)') > $@

.PHONY: grade-design
grade-design: $(GRADE)/design.json

# Early sign-off of the placed speed grade
.PHONY: grade-early

grade-early: $(GRADE)/6_place.odb $(GRADE)/design.json
	signoff run signoff/nancy_dam_revb_1100mhz.toml --early $(GRADE)/6_place.def --out build/signoff/early-revb_1100mhz

# The project's own checks on the speed grade
# The floorplan is held to the plan of its own placement on revision A's
# outline, and the pins to revision B, on all four edges.
GRADE_CHECK_DEF = $(if $(filter final,$(CHECK_STAGE)),$(GRADE)/final.def,$(GRADE)/6_place.def)
GRADE_CHECK_CHAINS = $(if $(filter final,$(CHECK_STAGE)),$(GRADE)/scan_chains_cts.txt,$(GRADE)/scan_chains.txt)

.PHONY: grade-checks grade-check-floorplan grade-compare-pins test-grade-compare-pins grade-scan-sim \
  grade-xprop-sim grade-check-targets grade-clock-report grade-hold-classes

grade-checks: grade-check-floorplan grade-compare-pins test-grade-compare-pins grade-scan-sim grade-xprop-sim \
  grade-check-targets grade-clock-report grade-hold-classes grade-hold-pairs
	@echo "grade-checks: passed"

grade-check-floorplan: $(GRADE_CHECK_DEF)
	python3 scripts/check_floorplan.py --revision B --stage $(CHECK_STAGE) --def $(GRADE_CHECK_DEF) \
	  --floorplan $(GRADE_FULL)/floorplan.txt --chains $(GRADE_CHECK_CHAINS)

grade-compare-pins: $(REVB)/final.def $(GRADE)/final.def
	python3 scripts/compare_pins.py --same-outline $(REVB)/final.def $(GRADE)/final.def

# The comparison for one slot must reject a widened north pin
test-grade-compare-pins: $(REVB)/final.def $(GRADE)/final.def
	bash tests/cases/compare_pins_north_shape/run.sh $(REVB)/final.def $(GRADE)/final.def

grade-scan-sim: $(CELL_MODELS) $(GRADE)/final.def
	@mkdir -p $(CHECKS)/grade
	awk '{ print $$1, NF - 1 }' $(GRADE)/scan_chains_cts.txt > $(CHECKS)/grade/lengths.txt
	@$(NETLIST_SIM) scan_shift_tb $(GRADE)/final.v $(CHECKS)/grade/scan.log \
	  "scan shift passed" +lengths=$(CHECKS)/grade/lengths.txt

grade-xprop-sim: $(CELL_MODELS) $(GRADE_NETLIST) $(GRADE)/final.def
	@$(NETLIST_SIM) reset_x_tb $(GRADE_NETLIST) $(CHECKS)/grade/reset_synth.log "reset check passed"
	@$(NETLIST_SIM) reset_x_tb $(GRADE)/final.v $(CHECKS)/grade/reset_final.log "reset check passed"

grade-check-targets: $(GRADE_NETLIST) $(GRADE)/6_place.odb $(GRADE)/final.def
	python3 scripts/check_targets.py --revision B --synth $(GRADE_NETLIST) --def $(GRADE)/6_place.def \
	  --netlist $(GRADE)/6_place.v --netlist $(GRADE)/final.v

grade-clock-report: $(GRADE)/final.def
	$(call layout,scripts/clock_report.tcl,$(GRADE),$(GRADE_NETLIST),$(GRADE)/clock_report.log,$(GRADE_ENVIRONMENT))
	@cat $(GRADE)/clock_report.txt

# Hold buffers by class, in the speed grade and in revision B
grade-hold-classes: $(GRADE)/final.def $(REVB)/final.def
	$(call layout,scripts/hold_classes.tcl,$(GRADE),$(GRADE_NETLIST),$(GRADE)/hold_classes.log,$(GRADE_ENVIRONMENT))
	$(call layout,scripts/hold_classes.tcl,$(REVB),$(NETLIST),$(REVB)/hold_classes.log)
	@head -8 $(REVB)/hold_classes.txt $(GRADE)/hold_classes.txt

# Functional hold buffers of the speed grade by the stages and gates around them
.PHONY: grade-hold-pairs
grade-hold-pairs: $(GRADE)/final.def
	$(call layout,scripts/hold_pairs.tcl,$(GRADE),$(GRADE_NETLIST),$(GRADE)/hold_pairs.log,$(GRADE_ENVIRONMENT))
	@head -20 $(GRADE)/hold_pairs.txt

# Revisions A and B timed at the speed grade's period
.PHONY: grade-release-paths

grade-release-paths: $(REVA)/final.def $(REVB)/final.def
	@mkdir -p $(GRADE)/release_paths
	$(call layout,scripts/period_paths.tcl,$(GRADE)/release_paths,$(ECO_NETLIST),$(GRADE)/release_paths/reva.log,$(GRADE_ENVIRONMENT) LAYOUT_DIR=$(REVA) REPORT=$(GRADE)/release_paths/reva.txt)
	$(call layout,scripts/period_paths.tcl,$(GRADE)/release_paths,$(ECO_NETLIST),$(GRADE)/release_paths/revb.log,$(GRADE_ENVIRONMENT) LAYOUT_DIR=$(REVB) REPORT=$(GRADE)/release_paths/revb.txt)
	@cat $(GRADE)/release_paths/reva.txt $(GRADE)/release_paths/revb.txt
