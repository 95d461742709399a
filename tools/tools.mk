# Tool commands

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit -threads 4
EQUIVALENCE := eqcheck

SYNTH_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))
MACRO_LIBS := $(foreach macro,fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Synthesize: $(call synthesize,FOLDER,LANES[,SOURCES[,ENVIRONMENT]])
define synthesize
	@mkdir -p $(1)
	@echo "synthesis: LANES=$(2) into $(1)"
	$(4) $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(FUNC_SDC) $(or $(3),$(RTL)) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	@grep -h "FLOW-040" $(1)/synth.log
endef

# Run one layout stage: $(call layout,SCRIPT,STAGE_FOLDER,NETLIST,LOG[,ENVIRONMENT])
define layout
	@mkdir -p $(2)
	@echo "layout: $(1) in $(2)"
	$(5) NETLIST=$(3) FUNC_SDC=$(FUNC_SDC) STAGE_DIR=$(2) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT) $(1) > $(4) 2>&1 || (grep -E "Error|ERROR" $(4) | tail -5; exit 1)
endef

# Prove a netlist equal to the RTL: $(call prove,FOLDER,NETLIST,SYNTH_FOLDER[,SOURCES])
# The prover refuses linked paths and inputs in its own folder, so it runs in
# the real folder with its inputs one level down. It drops the instances of
# cells without pins that no library defines, such as fill and taps, and
# counts them on its pass line. It refuses such a cell with pins.
define prove
	@rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top nancy_dam $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(or $(4),$(RTL)) > $(1)/ref.log 2>&1
	python3 scripts/drop_port.py $(2) nancy_dam scan_out $(1)/in/net.v
	cp -r $(3)/stages $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'nancy_dam'" \
	  "verilog_design2_top: 'nancy_dam'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),'$(lib)')))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'hclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; if [ $$status -ne 0 ]; then echo "equivalence: FAILED (exit $$status)"; exit 1; fi
	@echo "equivalence: passed"
endef

comma := ,
