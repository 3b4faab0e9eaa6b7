#==============================================================================
# streams.mk : block latency and throughput over streams
#==============================================================================

# The testbench is locked, so a copy in the build folder gains the runs
# stream, hold and alone and the memory latency as the plusarg +latency.
STREAMS_BUILD   := build/streams
STREAMS_CASES   := $(STREAMS_BUILD)/cases
STREAMS_TB      := $(STREAMS_BUILD)/tb
STREAMS_LOGS    := $(STREAMS_BUILD)/logs
STREAMS_PERIOD  ?= 0.833
STREAMS_LATENCY ?= 48 55

.PHONY: streams

streams:
	@echo "== streams"
	rm -rf $(STREAMS_BUILD)
	mkdir -p $(STREAMS_LOGS)

# Streams and the bench copy
	python3 -B scripts/streams.py cases $(STREAMS_CASES) > $(STREAMS_BUILD)/cases.log
	python3 -B scripts/streams.py bench tb $(STREAMS_TB)

# Builds at four lanes and at two
	$(VERILATOR) $(patsubst -Itb,-I$(STREAMS_TB),$(TB_VERILATOR)) $(TB_DEFINES) --top-module tukuche_rfu_tb \
	    --Mdir $(STREAMS_BUILD)/lanes4 -f rtl/files.f $(patsubst tb/%,$(STREAMS_TB)/%,$(TB_MODELS)) \
	    $(STREAMS_TB)/tukuche_rfu_tb.sv -o Vtukuche_rfu_tb > $(STREAMS_BUILD)/build4.log 2>&1 || \
	    { tail -30 $(STREAMS_BUILD)/build4.log; exit 1; }
	$(VERILATOR) $(patsubst -Itb,-I$(STREAMS_TB),$(TB_VERILATOR)) $(TB_DEFINES) --top-module tukuche_rfu_lanes_tb \
	    -GLANES=2 --Mdir $(STREAMS_BUILD)/lanes2 -f rtl/files.f $(patsubst tb/%,$(STREAMS_TB)/%,$(TB_MODELS)) \
	    $(STREAMS_TB)/tukuche_rfu_lanes_tb.sv -o Vtukuche_rfu_lanes_tb > $(STREAMS_BUILD)/build2.log 2>&1 || \
	    { tail -30 $(STREAMS_BUILD)/build2.log; exit 1; }

# Neither build may have read the locked testbench
	@for lanes in 4 2; do \
	    if grep -oE '(^|[ :])tb/[^ ]+' $(STREAMS_BUILD)/lanes$$lanes/*__ver.d; then \
	        echo "the build at $$lanes lanes read the locked testbench"; exit 1; fi; \
	done

# Runs
	@for latency in $(STREAMS_LATENCY); do \
	    for stream in $$(awk '{print $$1}' $(STREAMS_CASES)/streams.txt); do \
	        cases=$(STREAMS_CASES); \
	        case $$stream in workload_*) cases=tests/cases;; esac; \
	        $(STREAMS_BUILD)/lanes4/Vtukuche_rfu_tb +test=stream +stream=$$stream +cases=$$cases \
	            +latency=$$latency +period_ns=$(STREAMS_PERIOD) > $(STREAMS_LOGS)/stream_$${stream}_$$latency.log 2>&1 || true; \
	    done; \
	    for stream in workload_1to1 workload_2to1 largest_1to1_two_s1 largest_2to1_two_s1; do \
	        cases=$(STREAMS_CASES); \
	        case $$stream in workload_*) cases=tests/cases;; esac; \
	        $(STREAMS_BUILD)/lanes4/Vtukuche_rfu_tb +test=alone +stream=$$stream +cases=$$cases \
	            +latency=$$latency +period_ns=$(STREAMS_PERIOD) > $(STREAMS_LOGS)/alone_lanes4_$${stream}_$$latency.log 2>&1 || true; \
	        $(STREAMS_BUILD)/lanes2/Vtukuche_rfu_lanes_tb +test=alone +stream=$$stream +cases=$$cases \
	            +latency=$$latency +period_ns=$(STREAMS_PERIOD) > $(STREAMS_LOGS)/alone_lanes2_$${stream}_$$latency.log 2>&1 || true; \
	    done; \
	    for stream in workload_1to1 workload_2to1; do \
	        $(STREAMS_BUILD)/lanes4/Vtukuche_rfu_tb +test=hold +stream=$$stream \
	            +latency=$$latency +period_ns=$(STREAMS_PERIOD) > $(STREAMS_LOGS)/hold_$${stream}_$$latency.log 2>&1 || true; \
	    done; \
	done

# Figures, which fail on any run without BENCH PASS
	python3 -B scripts/streams.py summary $(STREAMS_LOGS) | tee $(STREAMS_BUILD)/summary.txt
