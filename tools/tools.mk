#==============================================================================
# tools.mk : commands of the synthesis and layout tools
#==============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQ_TOOL    := eqcheck

# Synthesis: the script, then its words (output folder, RTL file list)
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout: one flow script, run to its end at a pinned thread count
PNR = $(PNR_TOOL) -no_splash -threads $(THREADS) -exit

# Timer settings of the sessions that write the Liberty views
PNR_MODEL_HOOK := tools/timing_model.tcl

# Versions, which take part in every stage's input hash
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1; $(PNR_TOOL) -version 2>&1)

#==============================================================================
# Equivalence of the stitched netlist with the RTL
#==============================================================================

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. Scan is
# held off, and the scan outputs, which the RTL ties low, are left out of both
# designs.
EQ_LIBS = $(shell echo 'source flow/settings.tcl; puts [join $$slow_libs]' | FLOW_HOME=$(FLOW_HOME) tclsh)

# $(call equivalence_run,folder,RTL files,netlist,synthesis stages)
define equivalence_run
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1
	python3 tools/strip_ports.py $(3) $(1)/in/net.v scan_out
	cp -r $(4) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_cfg']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; } > $(1)/job.yaml
	cd $(1) && $(EQ_TOOL) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -1 $(1)/run.log
endef

equivalence: $(BUILD)/stitch/done $(BUILD)/synth/done
	$(call equivalence_run,$(realpath build)/flow/equivalence,$(RTL),$(BUILD)/stitch/$(DESIGN).v,$(BUILD)/synth/stages)


.PHONY: equivalence

SIM_TOOL := poppy

# Four-state simulation: $(call SIM_RUN,top,file list,more words)
SIM_RUN = $(SIM_TOOL) sim -f $(2) --top $(1) $(3)

# Gate-level simulation: kit cell models without their timing
SIM_GATE := -nospecify

# Testbench runs in the four-state simulator
SIM_FOUR_STATE = $(SIM_TOOL) sim

# Options of the layout tool's own, which the flow's stages read
export FLOW_TOOL_HOOK := tools/repair.tcl
FLOW_COMMON += $(FLOW_TOOL_HOOK)
