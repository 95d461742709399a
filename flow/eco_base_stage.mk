# Nancy-DAM release 1.5: the quiet-window change on the base's spare cells

# Not included by the Makefile. Release 1.8 lays the base out afresh from
# release 1.5's sources, so this metal-only stage runs only at commit a5e4756
# (tag v1.7), where release 1.4's base is built.
BASE_ECO := build/revb_base2_eco

# Spare cells for the change
# The difference is found on the base's routed netlist, and each replaced
# net's new value is built from spare masters with one gate on its late path.
.PHONY: base-eco base-eco-spares base-eco-proof

base-eco: $(BASE_ECO)/final.gds $(BASE_ECO)/proof/report.json
base-eco-spares: $(BASE_ECO)/patch.txt
base-eco-proof: $(BASE_ECO)/proof/report.json

$(BASE_ECO)/patch.sum: $(BASE)/final.def $(QUIET_NETLIST) $(BASE_SETTINGS) scripts/eco_spares.py scripts/eco_diff.py \
  scripts/check_spares.py FORCE
	$(stamp)

$(BASE_ECO)/patch.txt: $(BASE_ECO)/patch.sum
	@mkdir -p $(@D)
	@echo "eco: spare cells for $(QUIET_CHANGE) on $(BASE)"
	python3 scripts/eco_spares.py --layout $(BASE)/final.v --synthesis $(QUIET_NETLIST) --liberty $(ECO_LIBERTY) \
	  --def $(BASE)/final.def --settings $(BASE_SETTINGS) --ignore-port scan_out \
	  --patch $@ --record $(BASE_ECO)/spares_used.txt > $(BASE_ECO)/spares.log 2>&1 \
	  || (grep -v "differs:" $(BASE_ECO)/spares.log | tail -8; exit 1)
	@grep "best\|spare gates\| is spare_" $(BASE_ECO)/spares.log

$(BASE_ECO)/spares_used.txt: $(BASE_ECO)/patch.txt ;

# Wire the spares, then route the changed nets with every other wire held
# The router would move neighbours and whole nets, so it routes only the new
# nets and a branch from each new pin, in a scratch DEF that holds every
# other wire as a blockage, and the routes are spliced into the base. Wires
# to pins that left a net are cut back to the rest of the net.
ECO_LEFS = $(filter %.lef,$(STREAM_LEFS))

$(BASE_ECO)/eco.sum: $(BASE_ECO)/patch.txt $(BASE)/final.def flow/eco_base.tcl flow/eco_held_route.tcl \
  flow/eco_base_final.tcl scripts/eco_route.py flow/settings.tcl $(BASE_INPUTS) $(FUNC_SDC) FORCE
	$(stamp)

# A branch that the router could only join to its net's nearest pin across
# another net's held wire shows up at extraction as touching metal; its net
# then joins at its next pin, for at most three rounds.
$(BASE_ECO)/final.def: $(BASE_ECO)/eco.sum
	$(call layout,flow/eco_base.tcl,$(BASE_ECO),$(QUIET_NETLIST),$(BASE_ECO)/10_eco_connect.log,$(BASE_ENVIRONMENT) \
	  BASE_DIR=$(BASE) ECO_PATCH=$(BASE_ECO)/patch.txt)
	@rm -f $(BASE_ECO)/10_eco_skip.txt
	@for round in 1 2 3; do \
	  echo "eco: routing round $$round"; \
	  python3 scripts/eco_route.py scratch --lef $(ECO_LEFS) --base $(BASE)/final.def \
	    --connected $(BASE_ECO)/10_eco_connect.def --scratch $(BASE_ECO)/10_eco_scratch.def \
	    --plan $(BASE_ECO)/10_eco_plan.json --skip $(BASE_ECO)/10_eco_skip.txt > $(BASE_ECO)/10_eco_scratch.log 2>&1 \
	    || { tail -5 $(BASE_ECO)/10_eco_scratch.log; exit 1; }; \
	  grep "^route:" $(BASE_ECO)/10_eco_scratch.log; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["routed"]))' \
	    $(BASE_ECO)/10_eco_plan.json > $(BASE_ECO)/10_eco_routed_nets.txt; \
	  $(BASE_ENVIRONMENT) ECO_ROUTE_LIST=$(BASE_ECO)/10_eco_routed_nets.txt NETLIST=$(QUIET_NETLIST) \
	    FUNC_SDC=$(FUNC_SDC) STAGE_DIR=$(BASE_ECO) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	    $(LAYOUT) flow/eco_held_route.tcl > $(BASE_ECO)/11_eco_route.log 2>&1 || exit 1; \
	  python3 scripts/eco_route.py splice --connected $(BASE_ECO)/10_eco_connect.def \
	    --routed $(BASE_ECO)/11_eco_scratch_routed.def --plan $(BASE_ECO)/10_eco_plan.json \
	    --output $(BASE_ECO)/11_eco_route.def || exit 1; \
	  if $(BASE_ENVIRONMENT) NETLIST=$(QUIET_NETLIST) FUNC_SDC=$(FUNC_SDC) STAGE_DIR=$(BASE_ECO) \
	    LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT) flow/eco_base_final.tcl > $(BASE_ECO)/eco.log 2>&1; then break; fi; \
	  grep -o "Net [^ ]* touches metal" $(BASE_ECO)/eco.log | cut -d " " -f 2 \
	    | grep -xFf $(BASE_ECO)/10_eco_routed_nets.txt >> $(BASE_ECO)/10_eco_skip.txt \
	    || { grep -E "Error|ERROR" $(BASE_ECO)/eco.log | tail -5; exit 1; }; \
	  if [ $$round -eq 3 ]; then echo "eco: routing did not close in three rounds"; exit 1; fi; \
	done
	cp $(BASE)/scan_chains.txt $(BASE)/scan_chains_cts.txt $(BASE_ECO)/
	@grep -h "^eco:\|violations" $(BASE_ECO)/10_eco_connect.log $(BASE_ECO)/11_eco_route.log $(BASE_ECO)/eco.log

$(BASE_ECO)/final.v $(BASE_ECO)/final.odb $(BASE_ECO)/final.spef: $(BASE_ECO)/final.def ;

$(eval $(call stream_gds,$(BASE_ECO)))

# Prove the changed routed netlist equal to the patched sources, with their
# own synthesis as hints; a difference or an undecided proof stops here
$(BASE_ECO)/proof.sum: $(BASE_ECO)/final.v $(QUIET_RTL) $(QUIET_NETLIST) scripts/drop_port.py tools/tools.mk FORCE
	$(stamp)

$(BASE_ECO)/proof/report.json: $(BASE_ECO)/proof.sum
	$(call prove,$(BASE_ECO)/proof,$(BASE_ECO)/final.v,$(QUIET)/synth,$(QUIET_RTL))

# The project's own checks on the changed base
# Cells, places, chains and pins are the base's, so the floorplan and pins
# are held to it; the spares are held to the stage's record of used spares.
.PHONY: base-eco-checks base-eco-check-floorplan base-eco-compare-pins base-eco-scan-sim base-eco-xprop-sim \
  base-eco-check-targets base-eco-check-spares test-base-eco-check-spares base-eco-masks test-base-eco-masks

base-eco-checks: base-eco-check-floorplan base-eco-compare-pins base-eco-scan-sim base-eco-xprop-sim \
  base-eco-check-targets base-eco-check-spares test-base-eco-check-spares base-eco-masks test-base-eco-masks
	@echo "base-eco-checks: passed"

base-eco-check-floorplan: $(BASE_ECO)/final.def
	python3 scripts/check_floorplan.py --revision B --stage final --def $(BASE_ECO)/final.def \
	  --floorplan $(BASE_FULL)/floorplan.txt --chains $(BASE_ECO)/scan_chains_cts.txt

base-eco-compare-pins: $(BASE)/final.def $(BASE_ECO)/final.def
	python3 scripts/compare_pins.py --same-outline $(BASE)/final.def $(BASE_ECO)/final.def

base-eco-scan-sim: $(CELL_MODELS) $(BASE_ECO)/final.def
	@mkdir -p $(CHECKS)/base_eco
	awk '{ print $$1, NF - 1 }' $(BASE_ECO)/scan_chains_cts.txt > $(CHECKS)/base_eco/lengths.txt
	@$(NETLIST_SIM) scan_shift_tb $(BASE_ECO)/final.v $(CHECKS)/base_eco/scan.log \
	  "scan shift passed" +lengths=$(CHECKS)/base_eco/lengths.txt

base-eco-xprop-sim: $(CELL_MODELS) $(QUIET_NETLIST) $(BASE_ECO)/final.def
	@mkdir -p $(CHECKS)/base_eco
	@$(NETLIST_SIM) reset_x_tb $(QUIET_NETLIST) $(CHECKS)/base_eco/reset_synth.log "reset check passed"
	@$(NETLIST_SIM) reset_x_tb $(BASE_ECO)/final.v $(CHECKS)/base_eco/reset_final.log "reset check passed"

base-eco-check-targets: $(QUIET_NETLIST) $(BASE)/6_place.odb $(BASE_ECO)/final.def
	python3 scripts/check_targets.py --revision B --synth $(QUIET_NETLIST) --def $(BASE)/6_place.def \
	  --netlist $(BASE)/6_place.v --netlist $(BASE_ECO)/final.v

base-eco-check-spares: $(BASE_ECO)/final.def
	python3 scripts/check_spares.py --def $(BASE_ECO)/final.def --settings $(BASE_SETTINGS) \
	  --chains $(BASE_ECO)/scan_chains_cts.txt --used $(BASE_ECO)/spares_used.txt

# The spare check must reject a used spare input left on its tie net
test-base-eco-check-spares: $(BASE_ECO)/final.def
	bash tests/cases/spare_used_input_tied/run.sh $(BASE_ECO)/final.def $(BASE_SETTINGS) \
	  $(BASE_ECO)/scan_chains_cts.txt $(BASE_ECO)/spares_used.txt

# Layers whose shapes differ between the base's GDS and the changed one
base-eco-masks: $(BASE)/final.gds $(BASE_ECO)/final.gds
	$(or $(PYTHON_EXE),python3) scripts/mask_diff.py $(BASE)/final.gds $(BASE_ECO)/final.gds > $(BASE_ECO)/masks.txt
	@cat $(BASE_ECO)/masks.txt

# The mask comparison must fail on a layout whose cells moved: release 1.0's
# revision B against the base
test-base-eco-masks: $(BASE)/final.gds $(REVB)/final.gds
	@mkdir -p build/tests/masks_moved
	@if $(or $(PYTHON_EXE),python3) scripts/mask_diff.py $(REVB)/final.gds $(BASE)/final.gds \
	  > build/tests/masks_moved/run.log 2>&1; then \
	  echo "mask comparison: FAIL, it passed two layouts with different cells"; exit 1; fi
	@grep "placed differently" build/tests/masks_moved/run.log
	@echo "mask comparison rejects moved cells: passed"

# Picture of the changed base, with the used spares and their nets marked
# and enlarged below the whole layout
build/pictures/revb_base2_eco_final.png: $(BASE_ECO)/final.def $(BASE_ECO)/spares_used.txt $(BASE_FULL)/floorplan.txt \
  scripts/picture.tcl flow/settings.tcl
	@mkdir -p $(@D)
	DEF=$< FLOORPLAN=$(BASE_FULL)/floorplan.txt SPARES_USED=$(BASE_ECO)/spares_used.txt PICTURE=$@ \
	  $(PICTURE) scripts/picture.tcl > $(@D)/picture_revb_base2_eco.log 2>&1 \
	  || (tail -5 $(@D)/picture_revb_base2_eco.log; exit 1)
	@echo "picture: $@"

# Paths through the load pins that the change moves, in the base and in the
# changed base, at both periods, on the flow's extraction
.PHONY: base-eco-paths

define base_eco_paths
$(BASE_ECO)/paths/$(1)_$(2).txt: $(3)/final.def $(BASE_ECO)/patch.txt scripts/eco_paths.tcl
	@mkdir -p $$(@D)
	$$(call layout,scripts/eco_paths.tcl,$(BASE_ECO)/paths,$(QUIET_NETLIST),$(BASE_ECO)/paths/$(1)_$(2).log,CORE_PERIOD_PS=$(2) GRADE_SETTINGS=$(BASE_SETTINGS) LAYOUT_DIR=$(3) ECO_PATCH=$(BASE_ECO)/patch.txt REPORT=$$@)
	@grep "worst slack\|paths through" $(BASE_ECO)/paths/$(1)_$(2).log
endef

$(foreach period,909 1000,$(eval $(call base_eco_paths,base,$(period),$(BASE))))
$(foreach period,909 1000,$(eval $(call base_eco_paths,changed,$(period),$(BASE_ECO))))

base-eco-paths: $(foreach side,base changed,$(foreach period,909 1000,$(BASE_ECO)/paths/$(side)_$(period).txt))
