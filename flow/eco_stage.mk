# Nancy-DAM release 1.1: the ECO stage on release 1.0's routed layouts

# Not included by the Makefile. Release 1.8 lays revisions A and B out afresh
# from release 1.1's sources, so this stage runs only at commit a5e4756 (tag
# v1.7), where release 1.0's layouts are built.

# ECO of one revision: $(call eco_revision,REVISION)
# The difference is found on the released netlist, then the layout stage adds
# and places the new cells, routes the changed nets and fills the rows again.
define eco_revision
$(ECO)/$(1)/patch.sum: build/$(1)/final.def $(ECO_NETLIST) scripts/eco_diff.py FORCE
	$$(stamp)

$(ECO)/$(1)/patch.txt: $(ECO)/$(1)/patch.sum
	@mkdir -p $(ECO)/$(1)
	@echo "eco: difference of build/$(1) and the patched design"
	python3 scripts/eco_diff.py --layout build/$(1)/final.v --synthesis $(ECO_NETLIST) \
	  --liberty $(ECO_LIBERTY) --ignore-port scan_out --dont-use '*x1p*_ASAP7*' '*xp*_ASAP7*' \
	  --output $$@ > $(ECO)/$(1)/diff.log 2>&1 \
	  || (grep -v "differs:" $(ECO)/$(1)/diff.log | tail -8; exit 1)
	@grep "cells to add" $(ECO)/$(1)/diff.log

$(ECO)/$(1)/eco.sum: $(ECO)/$(1)/patch.txt build/$(1)/final.def flow/eco.tcl flow/settings.tcl $$(FUNC_SDC) FORCE
	$$(stamp)

$(ECO)/$(1)/final.def: $(ECO)/$(1)/eco.sum
	$$(call layout,flow/eco.tcl,$(ECO)/$(1),$(ECO_NETLIST),$(ECO)/$(1)/eco.log,RELEASED_DIR=build/$(1) ECO_PATCH=$(ECO)/$(1)/patch.txt)
	cp build/$(1)/scan_chains.txt build/$(1)/scan_chains_cts.txt $(ECO)/$(1)/
	@grep "^eco:" $(ECO)/$(1)/eco.log

$(ECO)/$(1)/final.v $(ECO)/$(1)/final.odb $(ECO)/$(1)/final.spef: $(ECO)/$(1)/final.def ;

$$(eval $$(call stream_gds,$(ECO)/$(1)))

# Prove the routed netlist equal to the patched sources, with the patched
# synthesis as hints; the job itself is in tools/tools.mk
$(ECO)/proof/$(1).sum: $(ECO)/$(1)/final.v $(ECO_RTL) $(ECO_NETLIST) scripts/drop_port.py tools/tools.mk FORCE
	$$(stamp)

$(ECO)/proof/$(1)/report.json: $(ECO)/proof/$(1).sum
	$$(call prove,$(ECO)/proof/$(1),$(ECO)/$(1)/final.v,$(ECO)/synth,$(ECO_RTL))
endef

$(eval $(call eco_revision,reva))
$(eval $(call eco_revision,revb))

# The project's own checks on the ECO's layouts
# The floorplan and chains are the released ones, since the ECO moves no
# register. Pins are compared with the released layout of the same revision.
.PHONY: eco-checks eco-check-floorplan eco-compare-pins eco-scan-sim eco-xprop-sim eco-check-targets

eco-checks: eco-check-floorplan eco-compare-pins eco-scan-sim eco-xprop-sim eco-check-targets
	@echo "eco-checks: passed"

eco-check-floorplan: $(ECO)/reva/final.def $(ECO)/revb/final.def
	python3 scripts/check_floorplan.py --revision A --stage final --def $(ECO)/reva/final.def \
	  --floorplan $(REVA)/floorplan.txt --chains $(ECO)/reva/scan_chains_cts.txt
	python3 scripts/check_floorplan.py --revision B --stage final --def $(ECO)/revb/final.def \
	  --floorplan $(REVA)/floorplan.txt --chains $(ECO)/revb/scan_chains_cts.txt

eco-compare-pins: $(ECO)/reva/final.def $(ECO)/revb/final.def
	python3 scripts/compare_pins.py $(REVA)/final.def $(ECO)/reva/final.def
	python3 scripts/compare_pins.py $(REVB)/final.def $(ECO)/revb/final.def

eco-scan-sim: $(CELL_MODELS) $(ECO)/reva/final.def $(ECO)/revb/final.def
	@mkdir -p $(CHECKS)/eco
	awk '{ print $$1, NF - 1 }' $(ECO)/reva/scan_chains_cts.txt > $(CHECKS)/eco/reva_lengths.txt
	awk '{ print $$1, NF - 1 }' $(ECO)/revb/scan_chains_cts.txt > $(CHECKS)/eco/revb_lengths.txt
	@$(NETLIST_SIM) scan_shift_tb $(ECO)/reva/final.v $(CHECKS)/eco/scan_reva.log \
	  "scan shift passed" +lengths=$(CHECKS)/eco/reva_lengths.txt
	@$(NETLIST_SIM) scan_shift_tb $(ECO)/revb/final.v $(CHECKS)/eco/scan_revb.log \
	  "scan shift passed" +lengths=$(CHECKS)/eco/revb_lengths.txt

eco-xprop-sim: $(CELL_MODELS) $(ECO_NETLIST) $(ECO)/reva/final.def $(ECO)/revb/final.def
	@$(NETLIST_SIM) reset_x_tb $(ECO_NETLIST) $(CHECKS)/eco/reset_synth.log "reset check passed"
	@$(NETLIST_SIM) reset_x_tb $(ECO)/reva/final.v $(CHECKS)/eco/reset_reva.log "reset check passed"
	@$(NETLIST_SIM) reset_x_tb $(ECO)/revb/final.v $(CHECKS)/eco/reset_revb.log "reset check passed"

eco-check-targets: $(ECO_NETLIST) $(ECO)/reva/final.def $(ECO)/revb/final.def
	python3 scripts/check_targets.py --revision A --synth $(ECO_NETLIST) --def $(REVA)/6_place.def \
	  --netlist $(REVA)/6_place.v --netlist $(ECO)/reva/final.v
	python3 scripts/check_targets.py --revision B --synth $(ECO_NETLIST) --def $(REVB)/6_place.def \
	  --netlist $(REVB)/6_place.v --netlist $(ECO)/revb/final.v

# The ECO's difference on the placed revision A, for every landing
# The placed netlist stands in for the routed one, which CI does not build,
# and the patch check must reject a damaged patch.
.PHONY: eco-ci-patch test-eco-patch

$(ECO)/ci/patch.txt: $(ECO_NETLIST) $(PLACED_A).odb scripts/eco_diff.py
	@mkdir -p $(@D)
	python3 scripts/eco_diff.py --layout $(PLACED_A).v --synthesis $(ECO_NETLIST) \
	  --liberty $(ECO_LIBERTY) --ignore-port scan_out --dont-use '*x1p*_ASAP7*' '*xp*_ASAP7*' \
	  --output $@ > $(@D)/diff.log 2>&1 || (grep -v "differs:" $(@D)/diff.log | tail -8; exit 1)
	@grep "cells to add" $(@D)/diff.log

eco-ci-patch: $(ECO)/ci/patch.txt

test-eco-patch: $(ECO)/ci/patch.txt
	bash tests/cases/eco_patch_damaged/run.sh $(PLACED_A).v $(ECO_NETLIST) $< $(ECO_LIBERTY)

# The ECO's proof must fail on revision B's routed netlist with an input of a
# new cell moved; the script writes the damaged copy and makes its proof
ECO_PROOF_TEST := build/tests/eco_proof_damaged

test-eco-proof: $(ECO)/proof/revb/report.json
	bash tests/cases/eco_proof_damaged/run.sh $(ECO)/revb/final.v $(ECO)/revb/patch.txt \
	  $(ECO_PROOF_TEST)/damaged.v $(MAKE) --no-print-directory $(ECO_PROOF_TEST)/proof/report.json

$(ECO_PROOF_TEST)/proof/report.json: $(ECO_PROOF_TEST)/damaged.v
	$(call prove,$(ECO_PROOF_TEST)/proof,$<,$(ECO)/synth,$(ECO_RTL))

# Paths through the pins that the ECO moved, before and after it
# $(call eco_paths_report,REVISION,SIDE,LAYOUT_FOLDER)
.PHONY: eco-paths

define eco_paths_report
$(ECO)/paths/$(1)_$(2).txt: $(3)/final.def $(ECO)/$(1)/patch.txt scripts/eco_paths.tcl
	$$(call layout,scripts/eco_paths.tcl,$(ECO)/paths,$(ECO_NETLIST),$(ECO)/paths/$(1)_$(2).log,LAYOUT_DIR=$(3) ECO_PATCH=$(ECO)/$(1)/patch.txt REPORT=$$@)
	@grep "worst slack\|paths through" $(ECO)/paths/$(1)_$(2).log
endef

$(foreach revision,reva revb,$(eval $(call eco_paths_report,$(revision),released,build/$(revision))))
$(foreach revision,reva revb,$(eval $(call eco_paths_report,$(revision),eco,$(ECO)/$(revision))))

eco-paths: $(foreach revision,reva revb,$(ECO)/paths/$(revision)_released.txt $(ECO)/paths/$(revision)_eco.txt)
