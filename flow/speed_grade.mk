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
	@echo $(GRADE_PERIOD_PS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
# outline, and the pins to release 1.0's revision B, on all four edges.
GRADE_CHECK_DEF = $(if $(filter final,$(CHECK_STAGE)),$(GRADE)/final.def,$(GRADE)/6_place.def)
GRADE_CHECK_CHAINS = $(if $(filter final,$(CHECK_STAGE)),$(GRADE)/scan_chains_cts.txt,$(GRADE)/scan_chains.txt)

.PHONY: grade-checks grade-check-floorplan grade-compare-pins test-grade-compare-pins grade-scan-sim \
  grade-xprop-sim grade-check-targets grade-clock-report grade-ir-drop grade-hold-classes

grade-checks: grade-check-floorplan grade-compare-pins test-grade-compare-pins grade-scan-sim grade-xprop-sim \
  grade-check-targets grade-clock-report grade-power grade-ir-drop power-calibration grade-hold-classes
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

# Power and IR drop at the workload, by the project's own estimate
# The locked bench runs hclk at 2.5 core periods, so the sign-off cannot run
# its workload at 909 ps with hclk at 2.5 ns, and leaves power and IR drop
# open. Here the workload runs on the routed netlist at the speed grade's
# core period, with hclk at 2.27 ns, and its activity is weighed with the
# extracted parasitics at TT. Release 1.1's revision B at 1000 ps, where the
# sign-off judges both, calibrates the estimate.
# $(call workload_activity,LAYOUT,PERIOD_NS,FOLDER)
define workload_activity
$(3)/workload.vcd: $(1)/final.def $$(CELL_MODELS) $$(ECO_SOURCE)/design.json
	@mkdir -p $(3)
	@echo "workload: $(1)/final.v at $(2) ns, log in $(3)/workload.log"
	timeout 900 $$(SIMULATE) nancy_dam_tb $$(ECO_SOURCE)/model/nancy_dam_model.sv $$(ECO_SOURCE)/tb/nancy_dam_tb.sv \
	  $(1)/final.v $$(CELL_MODELS) $$(wildcard rtl/models/*.sv) +test=workload +period_ns=$(2) \
	  $$(SIMULATE_DUMP) $$@.part > $(3)/workload.log 2>&1 || (tail -5 $(3)/workload.log; exit 1)
	@grep -q "^BENCH PASS" $(3)/workload.log || (tail -5 $(3)/workload.log; echo "workload: FAILED"; exit 1)
	@mv $$@.part $$@
endef

$(eval $(call workload_activity,$(GRADE),$(shell python3 -c 'print($(GRADE_PERIOD_PS) / 1000)'),$(GRADE)/workload))
$(eval $(call workload_activity,$(ECO)/revb,1.0,$(ECO)/revb/workload))

WORKLOAD_ACTIVITY = ACTIVITY_VCD=$(1)/workload.vcd ACTIVITY_SCOPE=nancy_dam_tb/dut

.PHONY: grade-power power-calibration

grade-power: $(GRADE)/workload/workload.vcd scripts/workload_power.tcl
	$(call layout,scripts/workload_power.tcl,$(GRADE)/workload,$(GRADE_NETLIST),$(GRADE)/workload/power.log,$(GRADE_ENVIRONMENT) LAYOUT_DIR=$(GRADE) $(call WORKLOAD_ACTIVITY,$(GRADE)/workload) REPORT=$(GRADE)/workload/power.txt)
	@cat $(GRADE)/workload/power.txt

grade-ir-drop: $(GRADE)/workload/workload.vcd
	$(call layout,scripts/ir_drop.tcl,$(GRADE),$(GRADE_NETLIST),$(GRADE)/ir_drop.log,$(GRADE_ENVIRONMENT) $(call WORKLOAD_ACTIVITY,$(GRADE)/workload))
	@cat $(GRADE)/ir_drop.txt

power-calibration: $(ECO)/revb/workload/workload.vcd scripts/workload_power.tcl
	$(call layout,scripts/workload_power.tcl,$(ECO)/revb/workload,$(ECO_NETLIST),$(ECO)/revb/workload/power.log,LAYOUT_DIR=$(ECO)/revb $(call WORKLOAD_ACTIVITY,$(ECO)/revb/workload) REPORT=$(ECO)/revb/workload/power.txt)
	$(call layout,scripts/ir_drop.tcl,$(ECO)/revb,$(ECO_NETLIST),$(ECO)/revb/ir_drop.log,$(call WORKLOAD_ACTIVITY,$(ECO)/revb/workload))
	@cat $(ECO)/revb/workload/power.txt $(ECO)/revb/ir_drop.txt

# Hold buffers by class, in the speed grade and in release 1.0's revision B
grade-hold-classes: $(GRADE)/final.def $(REVB)/final.def
	$(call layout,scripts/hold_classes.tcl,$(GRADE),$(GRADE_NETLIST),$(GRADE)/hold_classes.log,$(GRADE_ENVIRONMENT))
	$(call layout,scripts/hold_classes.tcl,$(REVB),$(NETLIST),$(REVB)/hold_classes.log)
	@head -8 $(REVB)/hold_classes.txt $(GRADE)/hold_classes.txt

# Release 1.1's layouts timed at the speed grade's period
.PHONY: grade-release-paths

grade-release-paths: $(ECO)/reva/final.def $(ECO)/revb/final.def
	@mkdir -p $(GRADE)/release_paths
	$(call layout,scripts/period_paths.tcl,$(GRADE)/release_paths,$(ECO_NETLIST),$(GRADE)/release_paths/reva.log,$(GRADE_ENVIRONMENT) LAYOUT_DIR=$(ECO)/reva REPORT=$(GRADE)/release_paths/reva.txt)
	$(call layout,scripts/period_paths.tcl,$(GRADE)/release_paths,$(ECO_NETLIST),$(GRADE)/release_paths/revb.log,$(GRADE_ENVIRONMENT) LAYOUT_DIR=$(ECO)/revb REPORT=$(GRADE)/release_paths/revb.txt)
	@cat $(GRADE)/release_paths/reva.txt $(GRADE)/release_paths/revb.txt
