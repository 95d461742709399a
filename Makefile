# Nancy-DAM build

SHELL := /bin/bash
.DELETE_ON_ERROR:

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Revisions A and B are built from release 1.1's sources, the RTL with the
# patches of eco/count_every_submessage applied to a copy (flow/eco.mk).
ECO := build/eco
SYNTH := $(ECO)/synth
REVA := build/reva
REVB := build/revb
NETLIST := $(SYNTH)/nancy_dam.v
PLACED_A := $(REVA)/6_place
PLACED_B := $(REVB)/6_place

# Stage that the own checks read: 6_place, or final for the routed layouts
CHECK_STAGE ?= 6_place
check_def = $(if $(filter final,$(CHECK_STAGE)),$(1)/final.def,$(1)/6_place.def)
check_chains = $(if $(filter final,$(CHECK_STAGE)),$(1)/scan_chains_cts.txt,$(1)/scan_chains.txt)

include tools/tools.mk

.PHONY: synth synth-count floorplan place place-revb equivalence early check-floorplan \
  test-check-floorplan test-check-floorplan-revb picture ci-flow route gds route-revb gds-revb compare-pins \
  test-compare-pins clock-report ir-drop pictures signoff FORCE

# Content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage runs
# again on new content, never on a new date or a moved build folder alone.
# Each make writes its own temporary file and renames it into place, because
# CI runs several makes at once that stamp the same shared stages.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cut -d ' ' -f 1 > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv -f $@.new.$$PPID $@; fi
endef

# Synthesis of release 1.1's sources, whose rules are in flow/eco.mk
synth: $(NETLIST)

# Floorplan and placement on revision A's outline
# $(call front_end,FOLDER,NETLIST,ENVIRONMENT,MORE_INPUTS)
define front_end
$(1)/1_floorplan.sum: $(2) flow/floorplan.tcl flow/settings.tcl $$(FUNC_SDC) $(4) FORCE
	$$(stamp)

$(1)/1_floorplan.odb: $(1)/1_floorplan.sum
	$$(call layout,flow/floorplan.tcl,$(1),$(2),$(1)/1_floorplan.log,$(3))

$(1)/floorplan.txt: $(1)/1_floorplan.odb ;

$(1)/2_macros.sum: $(1)/1_floorplan.odb flow/macros.tcl flow/settings.tcl $(4) FORCE
	$$(stamp)

$(1)/2_macros.odb: $(1)/2_macros.sum
	$$(call layout,flow/macros.tcl,$(1),$(2),$(1)/2_macros.log,$(3))

$(1)/3_pins.sum: $(1)/2_macros.odb flow/pins.tcl flow/pin_order.txt flow/settings.tcl $(4) FORCE
	$$(stamp)

$(1)/3_pins.odb: $(1)/3_pins.sum
	$$(call layout,flow/pins.tcl,$(1),$(2),$(1)/3_pins.log,$(3))

$(1)/4_pdn.sum: $(1)/3_pins.odb flow/pdn.tcl flow/settings.tcl $(4) FORCE
	$$(stamp)

$(1)/4_pdn.odb: $(1)/4_pdn.sum
	$$(call layout,flow/pdn.tcl,$(1),$(2),$(1)/4_pdn.log,$(3))

$(1)/5_scan.sum: $(1)/4_pdn.odb flow/scan.tcl flow/settings.tcl $(4) FORCE
	$$(stamp)

$(1)/5_scan.odb: $(1)/5_scan.sum
	$$(call layout,flow/scan.tcl,$(1),$(2),$(1)/5_scan.log,$(3) SCAN_STEP=swap)

$(1)/6_place.sum: $(1)/5_scan.odb flow/place.tcl flow/scan.tcl flow/settings.tcl $(4) FORCE
	$$(stamp)

$(1)/6_place.odb: $(1)/6_place.sum
	$$(call layout,flow/place.tcl,$(1),$(2),$(1)/6_place.log,$(3))

# A stage's DEF is written with its database
$(1)/6_place.def: $(1)/6_place.odb ;
endef

# Revision B's outline, cut from a placement on revision A's
# $(call outline_b,FOLDER,FULL_OUTLINE_FOLDER,NETLIST,ENVIRONMENT,MORE_INPUTS)
define outline_b
$(1)/6_place.sum: $(2)/6_place.odb flow/revb.tcl flow/pdn.tcl flow/settings.tcl $(5) FORCE
	$$(stamp)

$(1)/6_place.odb: $(1)/6_place.sum
	$$(call layout,flow/revb.tcl,$(1),$(3),$(1)/6_place.log,$(4) REVA_DIR=$(2))

$(1)/6_place.def: $(1)/6_place.odb ;
endef

$(eval $(call front_end,$(REVA),$(NETLIST)))
$(eval $(call outline_b,$(REVB),$(REVA),$(NETLIST)))

floorplan: $(REVA)/5_scan.odb
place: $(PLACED_A).odb
place-revb: $(PLACED_B).odb

# Clock trees, routing, fill and GDS of one revision
# $(call back_end,FOLDER,NETLIST,ENVIRONMENT,MORE_INPUTS)
KIT := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64,$(KIT)/lef/$(macro).lef)
STREAM_CELLS := $(foreach vt,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define back_end
$(1)/7_cts.sum: $(1)/6_place.odb flow/cts.tcl flow/settings.tcl tools/layout_hooks.tcl $$(FUNC_SDC) $(4) FORCE
	$$(stamp)

$(1)/7_cts.odb: $(1)/7_cts.sum
	$$(call layout,flow/cts.tcl,$(1),$(2),$(1)/7_cts.log,$(3))

$(1)/8_route.sum: $(1)/7_cts.odb flow/route.tcl flow/settings.tcl $(4) FORCE
	$$(stamp)

$(1)/8_route.odb: $(1)/8_route.sum
	$$(call layout,flow/route.tcl,$(1),$(2),$(1)/8_route.log,$(3))

$(1)/9_final.sum: $(1)/8_route.odb flow/final.tcl flow/settings.tcl $(4) FORCE
	$$(stamp)

$(1)/final.def: $(1)/9_final.sum
	$$(call layout,flow/final.tcl,$(1),$(2),$(1)/9_final.log,$(3))

$(1)/final.v $(1)/final.odb $(1)/final.spef: $(1)/final.def ;

$$(eval $$(call stream_gds,$(1)))
endef

# Merged GDS of a routed layout: $(call stream_gds,FOLDER)
# The fakerams have no layout in the kit, so they stay empty cells.
define stream_gds
$(1)/final.gds: $(1)/final.def
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(KIT)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $$(STREAM_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=nancy_dam -rd in_def=$(1)/final.def \
	  -rd in_files="$$(STREAM_CELLS)" -rd seal_file="" -rd out_file=$(1)/stream.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $$(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 \
	  || (tail -5 $(1)/gds.log; exit 1)
	@mv $(1)/stream.gds $$@
	@echo "gds: $$@"
endef

$(eval $(call back_end,$(REVA),$(NETLIST)))
$(eval $(call back_end,$(REVB),$(NETLIST)))

route: $(REVA)/8_route.odb
gds: $(REVA)/final.gds
route-revb: $(REVB)/8_route.odb
gds-revb: $(REVB)/final.gds

# Pins of revision B against revision A
compare-pins: $(REVA)/final.def $(REVB)/final.def
	python3 scripts/compare_pins.py $(REVA)/final.def $(REVB)/final.def

# The comparison must reject a pin moved on a kept edge
test-compare-pins: $(REVA)/final.def $(REVB)/final.def
	bash tests/cases/compare_pins_moved/run.sh $(REVA)/final.def $(REVB)/final.def

# Skew and insertion delay of every clock, macros included
clock-report: $(REVA)/final.def $(REVB)/final.def
	$(call layout,scripts/clock_report.tcl,$(REVA),$(NETLIST),$(REVA)/clock_report.log)
	$(call layout,scripts/clock_report.tcl,$(REVB),$(NETLIST),$(REVB)/clock_report.log)
	@cat $(REVA)/clock_report.txt $(REVB)/clock_report.txt

# Static IR drop of both revisions, by estimate
# Sign-off takes the workload's activity. This estimate takes the default
# activity of the inputs, with the macro powers of the limits.
ir-drop: $(REVA)/final.def $(REVB)/final.def
	$(call layout,scripts/ir_drop.tcl,$(REVA),$(NETLIST),$(REVA)/ir_drop.log)
	$(call layout,scripts/ir_drop.tcl,$(REVB),$(NETLIST),$(REVB)/ir_drop.log)
	@cat $(REVA)/ir_drop.txt $(REVB)/ir_drop.txt

# Pictures of both routed revisions
# The supply mesh, signal wires and fill are hidden. The small picture is the
# README's.
PICTURE := QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash

pictures: build/pictures/reva_final.png build/pictures/revb_final.png build/pictures/reva_small.png \
  build/pictures/reva_congestion.png

build/pictures/rev%_final.png: build/rev%/final.def $(REVA)/floorplan.txt scripts/picture.tcl flow/settings.tcl
	@mkdir -p $(@D)
	DEF=$< FLOORPLAN=$(REVA)/floorplan.txt PICTURE=$@ $(PICTURE) scripts/picture.tcl > $(@D)/picture_rev$*.log 2>&1 \
	  || (tail -5 $(@D)/picture_rev$*.log; exit 1)
	@echo "picture: $@"

build/pictures/rev%_small.png: build/rev%/final.def $(REVA)/floorplan.txt scripts/picture.tcl flow/settings.tcl
	@mkdir -p $(@D)
	DEF=$< FLOORPLAN=$(REVA)/floorplan.txt PICTURE=$@ WIDTH=760 $(PICTURE) scripts/picture.tcl \
	  > $(@D)/small_rev$*.log 2>&1 || (tail -5 $(@D)/small_rev$*.log; exit 1)
	@echo "picture: $@"

# Routing congestion of revision A, from a global route of its final placement
build/pictures/reva_congestion.png: $(REVA)/final.def scripts/congestion.tcl flow/settings.tcl
	@mkdir -p $(@D)
	DEF=$< PICTURE=$@ $(PICTURE) scripts/congestion.tcl > $(@D)/congestion_reva.log 2>&1 \
	  || (tail -5 $(@D)/congestion_reva.log; exit 1)
	@tail -2 $(@D)/congestion_reva.log

# Equivalence of the synthesized and the placed netlist
equivalence: build/equivalence/synth/report.json build/equivalence/place/report.json

build/equivalence/synth/report.json: $(NETLIST)
	$(call prove,build/equivalence/synth,$(NETLIST),$(SYNTH),$(ECO_RTL))

build/equivalence/place/report.json: $(PLACED_A).odb
	$(call prove,build/equivalence/place,$(PLACED_A).v,$(SYNTH),$(ECO_RTL))

# Early sign-off: constraints and taps of both placed revisions
early: $(PLACED_A).odb $(PLACED_B).odb
	signoff run signoff/nancy_dam_reva.toml --early $(PLACED_A).def --out build/signoff/early-reva
	signoff run signoff/nancy_dam_revb.toml --early $(PLACED_B).def --out build/signoff/early-revb

# Floorplan check of both revisions, placed or routed
check-floorplan: $(call check_def,$(REVA)) $(call check_def,$(REVB))
	python3 scripts/check_floorplan.py --revision A --stage $(CHECK_STAGE) --def $(call check_def,$(REVA)) \
	  --floorplan $(REVA)/floorplan.txt --chains $(call check_chains,$(REVA))
	python3 scripts/check_floorplan.py --revision B --stage $(CHECK_STAGE) --def $(call check_def,$(REVB)) \
	  --floorplan $(REVA)/floorplan.txt --chains $(call check_chains,$(REVB))

# The check must reject a pin moved to the wrong edge
test-check-floorplan: $(call check_def,$(REVA))
	bash tests/cases/floorplan_wrong_edge/run.sh $(call check_def,$(REVA)) $(REVA)/floorplan.txt \
	  $(call check_chains,$(REVA)) $(CHECK_STAGE)

# The check must reject a revision B die higher than 88% of revision A's
test-check-floorplan-revb: $(call check_def,$(REVB))
	bash tests/cases/floorplan_revb_too_high/run.sh $(call check_def,$(REVB)) $(REVA)/floorplan.txt \
	  $(call check_chains,$(REVB)) $(CHECK_STAGE)

# Picture of the placed revision A
picture: build/pictures/reva_placed.png

build/pictures/reva_placed.png: $(PLACED_A).odb $(REVA)/floorplan.txt scripts/picture.tcl flow/settings.tcl
	@mkdir -p $(@D)
	DEF=$(PLACED_A).def FLOORPLAN=$(REVA)/floorplan.txt PICTURE=$@ $(PICTURE) scripts/picture.tcl \
	  > build/pictures/picture.log 2>&1 || (tail -5 build/pictures/picture.log; exit 1)
	@echo "picture: $@"

# Flow for CI: synthesis, floorplan and placement of revision A, equivalence,
# then the early sign-off of both revisions
ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early

# Murphi models, outside CI
include model/murphi/model.mk

# Checks for every landing
.PHONY: ci
ci:
	bash tests/ci.sh

# Netlist checks of the project
include tests/checks.mk

# Release 1.1's sources: count every submessage (window entry bit 54)
include flow/eco.mk

# Release 1.2: revision B at the 1.1 GHz speed grade
include flow/speed_grade.mk

# Release 1.5's sources: the quiet window (window entry bit 55)
include flow/quiet.mk

# Release 1.4: the next stepping's base of revision B, with release 1.5's
# function
include flow/base2.mk

# Release 1.6: the derivative with a deeper tag table
include flow/tag4k.mk

# Release 1.7: the derivative with its macro clocks gated
include flow/tag4k_low_power.mk

# Hand-off views of every layout
include flow/views.mk

# The project's own checks on the routed layouts, then the whole sign-off of
# every configuration
# This comes after the includes, whose folders its rules name.
# Every stage is rebuilt from content stamps, so a clean checkout runs the
# whole flow of both revisions, the speed grade, the base, the derivative and
# the low-power derivative. Every configuration is judged at the release
# bars against the recorded figures, which make
# signoff-record writes after a change. The configurations run one at a time,
# because a mutant whose proof runs beside another run's mutants can time out
# undecided, and an undecided mutant counts as a survivor. One run takes 15 to
# 30 minutes and up to about 20 GB. Every step runs, and the target fails at
# the end if any failed.
SIGNOFF_CONFIGS := reva revb revb_1100mhz revb_base2 revb_base2_1100mhz tag4k tag4k_low_power
SIGNOFF_JOBS := 8
ROUTED_CHECKS := check-floorplan test-check-floorplan test-check-floorplan-revb compare-pins test-compare-pins \
  scan-sim test-scan-sim xprop-sim test-xprop-sim check-targets test-check-targets clock-report

.PHONY: signoff-record check-releases test-check-releases

# Run every configuration in turn: $(call signoff_runs,OPTION)
define signoff_runs
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/nancy_dam_$$config.toml $(1) --out build/signoff/$$config -j $(SIGNOFF_JOBS) \
	    > build/signoff/$$config.log 2>&1; \
	  echo "signoff: $$config exit $$?"; tail -1 build/signoff/$$config.log; \
	  tail -1 build/signoff/$$config.log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	exit $$status
endef

SIGNOFF_LAYOUTS := eco-source gds gds-revb grade-gds grade-design base-gds base-design tag4k-gds tag4k-source \
  low-power-gds low-power-source

signoff: $(SIGNOFF_LAYOUTS)
	@mkdir -p build/signoff
	@status=0; \
	$(MAKE) -k CHECK_STAGE=final $(ROUTED_CHECKS) grade-checks base-checks tag4k-checks \
	  low-power-checks low-power-routed-paths check-views test-check-views check-releases test-check-releases \
	  || status=1; \
	$(MAKE) signoff-runs || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAILED, see the lines above"; exit 1; fi; \
	echo "signoff: every configuration and every own check passed"

.PHONY: signoff-runs
signoff-runs:
	$(call signoff_runs,--release)

signoff-record: $(SIGNOFF_LAYOUTS)
	@mkdir -p build/signoff
	$(call signoff_runs,--record)

# Final DEFs of release 1.8 against those of run 030
check-releases: $(REVA)/final.def $(REVB)/final.def $(GRADE)/final.def $(BASE)/final.def $(TAG4K)/final.def \
  $(LOW_POWER)/final.def
	sha256sum --strict -c runs/release-defs.sha256

# The comparison must reject a changed DEF
test-check-releases: $(REVA)/final.def
	bash tests/cases/release_def_changed/run.sh runs/release-defs.sha256
