# Netlist checks of the project

SHELL := /bin/bash

include tools/checks.mk

# The stitched netlists are those of CHECK_STAGE (6_place or final)
CHECKS := build/checks
CELL_MODELS := $(CHECKS)/cells.v
SIMULATION_ENVIRONMENT := SIMULATE="$(SIMULATE)" NETLIST_MODELS="$(CELL_MODELS) $(wildcard rtl/models/*.sv)" \
  SIMULATION_SECONDS=300
NETLIST_SIM := $(SIMULATION_ENVIRONMENT) bash scripts/netlist_sim.sh

# Layout stage that writes a revision's stitched netlist: $(call stitched,REVISION_FOLDER)
stitched = $(if $(filter final,$(CHECK_STAGE)),$(1)/final.def,$(1)/6_place.odb)

.PHONY: own-checks scan-sim test-scan-sim xprop-sim test-xprop-sim check-targets test-check-targets

own-checks: scan-sim test-scan-sim xprop-sim test-xprop-sim check-targets test-check-targets
	@echo "own-checks: passed"

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

# Scan shift through every chain of both revisions
scan-sim: $(CELL_MODELS) $(call stitched,$(REVA)) $(call stitched,$(REVB))
	@mkdir -p $(CHECKS)/scan
	awk '{ print $$1, NF - 1 }' $(call check_chains,$(REVA)) > $(CHECKS)/scan/reva_lengths.txt
	awk '{ print $$1, NF - 1 }' $(call check_chains,$(REVB)) > $(CHECKS)/scan/revb_lengths.txt
	@$(NETLIST_SIM) scan_shift_tb $(REVA)/$(CHECK_STAGE).v $(CHECKS)/scan/reva_$(CHECK_STAGE).log \
	  "scan shift passed" +lengths=$(CHECKS)/scan/reva_lengths.txt
	@$(NETLIST_SIM) scan_shift_tb $(REVB)/$(CHECK_STAGE).v $(CHECKS)/scan/revb_$(CHECK_STAGE).log \
	  "scan shift passed" +lengths=$(CHECKS)/scan/revb_lengths.txt

# The shift must fail on two swapped scan connections
test-scan-sim: $(CELL_MODELS) $(call stitched,$(REVA))
	@$(SIMULATION_ENVIRONMENT) bash tests/cases/scan_swapped/run.sh \
	  $(REVA)/$(CHECK_STAGE).v $(call check_chains,$(REVA))

# Reset from X of the synthesized and both stitched netlists
xprop-sim: $(CELL_MODELS) $(NETLIST) $(call stitched,$(REVA)) $(call stitched,$(REVB))
	@$(NETLIST_SIM) reset_x_tb $(NETLIST) $(CHECKS)/reset/synth.log "reset check passed"
	@$(NETLIST_SIM) reset_x_tb $(REVA)/$(CHECK_STAGE).v $(CHECKS)/reset/reva_$(CHECK_STAGE).log "reset check passed"
	@$(NETLIST_SIM) reset_x_tb $(REVB)/$(CHECK_STAGE).v $(CHECKS)/reset/revb_$(CHECK_STAGE).log "reset check passed"

# The reset check must fail on a control register without reset
test-xprop-sim: $(CELL_MODELS) $(NETLIST)
	@$(SIMULATION_ENVIRONMENT) bash tests/cases/reset_dropped/run.sh $(NETLIST)

# Vt mix, starting utilization and scan structure of both revisions
check-targets: $(NETLIST) $(REVA)/6_place.odb $(REVB)/6_place.odb $(REVA)/final.def \
  $(REVB)/final.def
	python3 scripts/check_targets.py --revision A --synth $(NETLIST) --def $(REVA)/6_place.def \
	  --netlist $(REVA)/6_place.v --netlist $(REVA)/final.v
	python3 scripts/check_targets.py --revision B --synth $(NETLIST) --def $(REVB)/6_place.def \
	  --netlist $(REVB)/6_place.v --netlist $(REVB)/final.v

# The target check must fail on an SLVT share over 32%
test-check-targets: $(NETLIST) $(REVA)/6_place.odb
	bash tests/cases/slvt_forced/run.sh $(NETLIST) $(REVA)/6_place.def $(REVA)/6_place.v
