#==============================================================================
# bench.mk : testbench runs in Verilator and the simulator
#==============================================================================

# Runs as the sign-off configuration lists them, commas between plusargs
TB_RUNS      := test=basic test=random test=ratios test=edges test=malformed \
                test=checker test=backpressure test=backpressure,seed=5 \
                test=resets test=cfgphase test=acceptance test=workload
TB_LANES     := 2 6
TB_PERIOD    := 0.943

TB_BUILD     := build/tb
TB_SOURCES   := tb/tukuche_rfu_tb.sv tb/tukuche_rfu_lanes_tb.sv tb/tukuche_rfu_bench.svh
TB_MODELS    := tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeregfile_64x64.v
TB_RTL       := $(shell cat rtl/files.f)

# Checks that name instances inside the RTL, left out of netlist runs
TB_DEFINES   := +define+RTL_HIERARCHY

VERILATOR    ?= verilator
TB_VERILATOR := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                -Itb -j 4 --output-split 20000 --output-split-cfuncs 2000 \
                -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

# The simulator's command comes from tools/tools.mk
SIM_FOUR_STATE    ?= $(error SIM_FOUR_STATE is set in tools/tools.mk)

.PHONY: bench bench-lanes bench-four-state

#------------------------------------------------------------------------------
# Verilator
#------------------------------------------------------------------------------
$(TB_BUILD)/verilator/Vtukuche_rfu_tb: $(TB_SOURCES) $(TB_MODELS) $(TB_RTL) rtl/files.f
	@mkdir -p $(@D)
	$(VERILATOR) $(TB_VERILATOR) $(TB_DEFINES) --top-module tukuche_rfu_tb --Mdir $(@D) \
	    -f rtl/files.f $(TB_MODELS) tb/tukuche_rfu_tb.sv -o $(@F)

$(TB_BUILD)/lanes%/Vtukuche_rfu_lanes_tb: $(TB_SOURCES) $(TB_MODELS) $(TB_RTL) rtl/files.f
	@mkdir -p $(@D)
	$(VERILATOR) $(TB_VERILATOR) $(TB_DEFINES) --top-module tukuche_rfu_lanes_tb -GLANES=$* --Mdir $(@D) \
	    -f rtl/files.f $(TB_MODELS) tb/tukuche_rfu_lanes_tb.sv -o $(@F)

# Each run passes when its last line before the simulator's own report is BENCH PASS
bench: $(TB_BUILD)/verilator/Vtukuche_rfu_tb
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for run in $(TB_RUNS); do \
	    log=$(TB_BUILD)/logs/$$run.log; \
	    $< +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD) > $$log 2>&1 || true; \
	    if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then echo "PASS $$run"; \
	    else echo "FAIL $$run: $$(grep -m1 -E '^(FIRST ERROR|ERROR|%Error)' $$log)"; failed=1; fi; \
	done; \
	grep -h '^FIGURE' $(TB_BUILD)/logs/*.log || true; \
	exit $$failed

bench-lanes: $(foreach lanes,$(TB_LANES),$(TB_BUILD)/lanes$(lanes)/Vtukuche_rfu_lanes_tb)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for lanes in $(TB_LANES); do \
	    log=$(TB_BUILD)/logs/lanes$$lanes.log; \
	    $(TB_BUILD)/lanes$$lanes/Vtukuche_rfu_lanes_tb +test=basic +period_ns=$(TB_PERIOD) > $$log 2>&1 || true; \
	    if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then echo "PASS lanes=$$lanes"; \
	    else echo "FAIL lanes=$$lanes: $$(grep -m1 -E '^(FIRST ERROR|ERROR|%Error)' $$log)"; failed=1; fi; \
	done; \
	exit $$failed

#------------------------------------------------------------------------------
# Simulator, four-state
#------------------------------------------------------------------------------
$(TB_BUILD)/four_state/files.f: rtl/files.f
	@mkdir -p $(@D)
	( cat rtl/files.f; printf '%s\n' $(TB_MODELS) +incdir+tb tb/tukuche_rfu_tb.sv ) > $@

bench-four-state: $(TB_BUILD)/four_state/files.f
	@failed=0; \
	for run in $(TB_RUNS); do \
	    log=$(TB_BUILD)/four_state/$$run.log; \
	    $(SIM_FOUR_STATE) -f $< --top tukuche_rfu_tb --timescale 1ns/1ps \
	        +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD) > $$log 2>&1 || true; \
	    if tail -1 $$log | grep -qx 'BENCH PASS'; then echo "PASS $$run"; \
	    else echo "FAIL $$run: $$(grep -m1 -E '^(FIRST ERROR|ERROR)' $$log)"; failed=1; fi; \
	done; \
	exit $$failed
