#==============================================================================
# latency.mk : workload run at another memory latency
#==============================================================================

# The memory model of a copy of the testbench returns its first read beat
# BENCH_LATENCY cycles after the request. The copy is built as bench.mk
# builds the testbench and runs the workload at the 1.2 GHz period.
BENCH_LATENCY  ?= 55
LATENCY_PERIOD ?= 0.833
LATENCY_SOURCE ?= tb
LATENCY_BUILD  := build/tb_latency
LATENCY_TB     := $(LATENCY_BUILD)/tb
LATENCY_BENCH  := $(LATENCY_BUILD)/latency$(BENCH_LATENCY)
LATENCY_LOG    := $(LATENCY_BUILD)/logs/workload_$(BENCH_LATENCY).log

LATENCY_LINE := ^localparam int FIRST_BEAT_LATENCY *= *[0-9]+;

.PHONY: bench-latency

bench-latency:
	@echo "== bench-latency $(BENCH_LATENCY)"
	@[[ "$(BENCH_LATENCY)" =~ ^[1-9][0-9]*$$ ]] || { echo "BENCH_LATENCY must be a whole number of cycles"; exit 1; }

# Copy
	rm -rf $(LATENCY_TB)
	mkdir -p $(LATENCY_BUILD)/logs
	cp -r $(LATENCY_SOURCE) $(LATENCY_TB)

# Latency, on exactly one line
	@lines=$$(grep -cE '$(LATENCY_LINE)' $(LATENCY_TB)/tukuche_rfu_bench.svh || true); \
	if [ "$$lines" != 1 ]; then echo "FIRST_BEAT_LATENCY is set on $$lines lines of the copy, not one"; exit 1; fi
	sed -i -E 's/$(LATENCY_LINE)/localparam int FIRST_BEAT_LATENCY = $(BENCH_LATENCY);/' $(LATENCY_TB)/tukuche_rfu_bench.svh
	grep -x 'localparam int FIRST_BEAT_LATENCY = $(BENCH_LATENCY);' $(LATENCY_TB)/tukuche_rfu_bench.svh

# Build
	@mkdir -p $(LATENCY_BENCH)
	/usr/bin/time -f "%e s, %M kB" -o $(LATENCY_BENCH)/runtime_build.txt \
	    $(VERILATOR) $(patsubst -Itb,-I$(LATENCY_TB),$(TB_VERILATOR)) $(TB_DEFINES) --top-module tukuche_rfu_tb \
	    --Mdir $(LATENCY_BENCH) -f rtl/files.f $(patsubst tb/%,$(LATENCY_TB)/%,$(TB_MODELS)) \
	    $(LATENCY_TB)/tukuche_rfu_tb.sv -o Vtukuche_rfu_tb > $(LATENCY_BENCH)/build.log 2>&1 || \
	    { tail -30 $(LATENCY_BENCH)/build.log; exit 1; }

# The build must have read the copy and nothing of the locked testbench.
	@if grep -oE '(^|[ :])tb/[^ ]+' $(LATENCY_BENCH)/Vtukuche_rfu_tb__ver.d; then \
	    echo "the build read the locked testbench"; exit 1; fi
	@grep -q '$(LATENCY_TB)/tukuche_rfu_bench.svh' $(LATENCY_BENCH)/Vtukuche_rfu_tb__ver.d || \
	    { echo "the build did not read the copy's bench body"; exit 1; }

# Workload run
	/usr/bin/time -f "%e s, %M kB" -o $(LATENCY_BENCH)/runtime_run.txt \
	    $(LATENCY_BENCH)/Vtukuche_rfu_tb +test=workload +period_ns=$(LATENCY_PERIOD) > $(LATENCY_LOG) 2>&1 || true
	@grep -v '^- ' $(LATENCY_LOG) | tail -1 | grep -qx 'BENCH PASS' || \
	    { echo "FAIL workload at $(BENCH_LATENCY) cycles: $$(grep -m1 -E '^(FIRST ERROR|ERROR|%Error)' $(LATENCY_LOG))"; exit 1; }
	@for figure in cycles_per_block_1to1 cycles_per_block_2to1; do \
	    grep -q "^FIGURE $$figure " $(LATENCY_LOG) || { echo "FIGURE $$figure missing from $(LATENCY_LOG)"; exit 1; }; \
	done
	@echo "PASS workload at $(BENCH_LATENCY) cycles, clk_core $(LATENCY_PERIOD) ns"
	@grep '^FIGURE' $(LATENCY_LOG)
