#==============================================================================
# bench.mk : testbench runs of the ECO revision
#==============================================================================

ECO_BENCH_BUILD   := build/eco_tb
ECO_BENCH_RUNS    := $(TB_RUNS)
ECO_BENCH_CASES   := $(ECO_SRC)/tests/cases
ECO_BENCH_TIMEOUT := 120
ECO_FROZEN_RTL    := rtl

# Flags of the release's Verilator builds, with the include folder of each bench
ECO_BENCH_VERILATOR := $(filter-out -Itb,$(TB_VERILATOR)) $(TB_DEFINES)

# Runs of the patched bench that fail on the release's RTL, and the kind of
# their errors: id for the ID value, empty for header 0 and HDR_EMPTY
ECO_FROZEN_FAILS := test=basic:id test=backpressure:id test=backpressure,seed=5:id test=malformed:id,empty \
                    test=resets:id,empty test=cfgphase:id,empty
ECO_ERRORS_ID    := read 0x52460100, expected 0x52460101
ECO_ERRORS_EMPTY := flags differing:( HDR_BAD| HDR_EMPTY)+$$|, case [a-z0-9_]+: HDR_EMPTY

# Mutants of the changed lines, and the run order that fails fastest
ECO_MUTANTS      := eco/mutants.txt
ECO_MUTANT_RUNS  := test=malformed test=cfgphase test=resets test=basic \
                    $(filter-out test=malformed test=cfgphase test=resets test=basic,$(ECO_BENCH_RUNS))

.PHONY: eco-bench eco-bench-frozen eco-mutants eco-cases eco-figures

#------------------------------------------------------------------------------
# Builds
#------------------------------------------------------------------------------
# Bench build of $(1) RTL folder with $(2) testbench folder
define eco_bench_build
	@mkdir -p $(@D)
	@echo "== $(@D)"
	@test -f $(1)/files.f && test -f $(2)/tukuche_rfu_tb.sv
	$(VERILATOR) $(ECO_BENCH_VERILATOR) -I$(2) --top-module tukuche_rfu_tb --Mdir $(@D) \
	    $$(sed 's@^rtl/@$(1)/@' $(1)/files.f) $(2)/models/ICGx2_ASAP7_75t_L.v $(2)/models/fakeregfile_64x64.v \
	    $(2)/tukuche_rfu_tb.sv -o $(@F) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
endef

$(ECO_BENCH_BUILD)/eco/Vtukuche_rfu_tb: $(ECO_SRC)/done
	$(call eco_bench_build,$(ECO_SRC)/rtl,$(ECO_SRC)/tb)

$(ECO_BENCH_BUILD)/frozen/Vtukuche_rfu_tb: $(ECO_SRC)/done $(TB_RTL) rtl/files.f
	$(call eco_bench_build,$(ECO_FROZEN_RTL),$(ECO_SRC)/tb)

$(ECO_BENCH_BUILD)/release/Vtukuche_rfu_tb: $(TB_SOURCES) $(TB_MODELS) $(TB_RTL) rtl/files.f
	$(call eco_bench_build,rtl,tb)

# One run of $(1) into log $(2), from its name $(3)
eco_bench_run = timeout $(ECO_BENCH_TIMEOUT) $(1) +$$(echo $(3) | sed 's/,/ +/g') +cases=$(ECO_BENCH_CASES) \
                +period_ns=$(TB_PERIOD) > $(2) 2>&1 || true

# A run passes when its last line before the simulator's own report is BENCH PASS
eco_bench_passed = grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS'

#------------------------------------------------------------------------------
# Patched bench on the patched RTL, and the workload against the release
#------------------------------------------------------------------------------
# Figure lines of files $(1), before, and $(2), after: both present and equal
define eco_figures
test -s $(1) && test -s $(2) || { echo "FAIL figures: a workload run printed none"; exit 1; }; \
join <(sed 's/^FIGURE //' $(1) | sort) <(sed 's/^FIGURE //' $(2) | sort) -a1 -a2 -e missing -o auto \
    | awk '{ verdict = ($$2 == $$3) ? "same" : "CHANGED"; if ($$2 != $$3) changed = 1; \
             printf "%-24s release %-8s ECO %-8s %s\n", $$1, $$2, $$3, verdict } END { exit changed }'
endef

eco-bench: $(ECO_BENCH_BUILD)/eco/Vtukuche_rfu_tb $(ECO_BENCH_BUILD)/release/Vtukuche_rfu_tb
	@mkdir -p $(ECO_BENCH_BUILD)/eco/logs $(ECO_BENCH_BUILD)/release/logs
	@failed=0; \
	start=$$(date +%s.%N); \
	for run in $(ECO_BENCH_RUNS); do \
	    log=$(ECO_BENCH_BUILD)/eco/logs/$$run.log; \
	    $(call eco_bench_run,$<,$$log,$$run); \
	    if $(call eco_bench_passed,$$log); then echo "PASS $$run"; \
	    else echo "FAIL $$run: $$(grep -m1 -E '^(FIRST ERROR|ERROR|%Error)' $$log)"; failed=1; fi; \
	done; \
	echo "runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	log=$(ECO_BENCH_BUILD)/release/logs/test=workload.log; \
	$(ECO_BENCH_BUILD)/release/Vtukuche_rfu_tb +test=workload +period_ns=$(TB_PERIOD) > $$log 2>&1 || true; \
	grep '^FIGURE' $$log > $(ECO_BENCH_BUILD)/release/figures.txt || true; \
	grep '^FIGURE' $(ECO_BENCH_BUILD)/eco/logs/test=workload.log > $(ECO_BENCH_BUILD)/eco/figures.txt || true; \
	( $(call eco_figures,$(ECO_BENCH_BUILD)/release/figures.txt,$(ECO_BENCH_BUILD)/eco/figures.txt) ) || failed=1; \
	exit $$failed

# The same comparison on any two files of figure lines
eco-figures:
	@$(call eco_figures,$(ECO_FIGURES_BEFORE),$(ECO_FIGURES_AFTER))

#------------------------------------------------------------------------------
# Patched bench on the release's RTL
#------------------------------------------------------------------------------
# Each run passes, or fails with errors of its listed kinds and no other
eco-bench-frozen: $(ECO_BENCH_BUILD)/frozen/Vtukuche_rfu_tb
	@mkdir -p $(ECO_BENCH_BUILD)/frozen/logs
	@wrong=0; \
	for run in $(ECO_BENCH_RUNS); do \
	    log=$(ECO_BENCH_BUILD)/frozen/logs/$$run.log; \
	    $(call eco_bench_run,$< +errors_shown=100000,$$log,$$run); \
	    expected=$$(echo " $(ECO_FROZEN_FAILS) " | grep -oE " $$run:[a-z,]+" | cut -d: -f2 || true); \
	    grep '^ERROR ' $$log | grep -v '^ERROR further' > $$log.errors || true; \
	    id=$$(grep -cF '$(ECO_ERRORS_ID)' $$log.errors || true); \
	    empty=$$(grep -cE '$(ECO_ERRORS_EMPTY)' $$log.errors || true); \
	    other=$$(grep -vF '$(ECO_ERRORS_ID)' $$log.errors | grep -cvE '$(ECO_ERRORS_EMPTY)' || true); \
	    kinds=$$( { [ $$id -gt 0 ] && echo id; [ $$empty -gt 0 ] && echo empty; } | paste -sd, || true); \
	    if $(call eco_bench_passed,$$log); then \
	        result=PASS; \
	    elif grep -v '^- ' $$log | tail -1 | grep -q '^BENCH FAIL'; then \
	        result=FAIL; \
	    else \
	        result=ABORTED; \
	    fi; \
	    detail="$$id ID, $$empty header 0, $$other other errors"; \
	    if [ -z "$$expected" ] && [ $$result = PASS ]; then \
	        echo "PASS $$run, as expected"; \
	    elif [ -n "$$expected" ] && [ $$result = FAIL ] && [ $$other -eq 0 ] && [ "$$kinds" = "$$expected" ]; then \
	        echo "FAIL $$run, as expected ($$expected): $$detail"; \
	    else \
	        echo "UNEXPECTED $$result $$run (expected $${expected:-PASS}): $$detail"; \
	        grep -m3 -vF '$(ECO_ERRORS_ID)' $$log.errors | grep -vE '$(ECO_ERRORS_EMPTY)' | sed 's/^/    /' || true; \
	        wrong=1; \
	    fi; \
	done; \
	exit $$wrong

#------------------------------------------------------------------------------
# Mutants of the changed lines
#------------------------------------------------------------------------------
# Each mutant is applied to a copy of the patched RTL and built with the
# patched bench, whose runs stop at the first that fails. One that passes
# every run survives.
eco-mutants: $(ECO_SRC)/done $(ECO_MUTANTS)
	@test -f $(ECO_MUTANTS)
	@caught=0; total=0; survivors=""; \
	while IFS= read -r line; do \
	    case "$$line" in ''|'#'*) continue ;; esac; \
	    name=$$(echo "$${line%% @@ *}" | tr -d ' '); rest=$${line#* @@ }; \
	    file=$${rest%% @@ *}; rest=$${rest#* @@ }; \
	    text=$${rest%% @@ *}; replacement=$${rest#* @@ }; \
	    folder=$(ECO_BENCH_BUILD)/mutants/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; cp -r $(ECO_SRC)/rtl $$folder/rtl; \
	    python3 -c 'import sys; path, text, new = sys.argv[1:]; body = open(path).read(); \
	        sys.exit("%s: %d matches of %r" % (path, body.count(text), text)) if body.count(text) != 1 else None; \
	        open(path, "w").write(body.replace(text, new))' "$$folder/rtl/$$file" "$$text" "$$replacement" || exit 1; \
	    $(VERILATOR) $(ECO_BENCH_VERILATOR) -I$(ECO_SRC)/tb --top-module tukuche_rfu_tb --Mdir $$folder/obj \
	        $$(sed "s@^rtl/@$$folder/rtl/@" $$folder/rtl/files.f) \
	        $(ECO_SRC)/tb/models/ICGx2_ASAP7_75t_L.v $(ECO_SRC)/tb/models/fakeregfile_64x64.v \
	        $(ECO_SRC)/tb/tukuche_rfu_tb.sv -o Vtukuche_rfu_tb > $$folder/build.log 2>&1 \
	        || { echo "mutant $$name does not build"; tail -5 $$folder/build.log; exit 1; }; \
	    total=$$((total + 1)); verdict=survived; \
	    for run in $(ECO_MUTANT_RUNS); do \
	        log=$$folder/$$run.log; \
	        $(call eco_bench_run,$$folder/obj/Vtukuche_rfu_tb,$$log,$$run); \
	        if ! $(call eco_bench_passed,$$log); then \
	            verdict="caught by $$run: $$(grep -m1 -E '^(FIRST ERROR|ERROR|%Error)' $$log | cut -c1-160)"; \
	            break; \
	        fi; \
	    done; \
	    echo "$$name ($$file): $$verdict"; \
	    if [ "$$verdict" = survived ]; then survivors="$$survivors $$name"; else caught=$$((caught + 1)); fi; \
	    rm -rf $$folder/obj; \
	done < $(ECO_MUTANTS); \
	echo "mutants caught $$caught/$$total"; \
	[ $$total -gt 0 ] || { echo "no mutant in $(ECO_MUTANTS)"; exit 1; }; \
	[ -z "$$survivors" ] || { echo "survivors:$$survivors"; exit 1; }

#------------------------------------------------------------------------------
# Cases of the patched copy against its generator
#------------------------------------------------------------------------------
eco-cases: $(ECO_SRC)/done
	rm -rf $(ECO_BENCH_BUILD)/cases
	mkdir -p $(ECO_BENCH_BUILD)/cases
	cp -r $(ECO_SRC)/model $(ECO_BENCH_BUILD)/cases/
	python3 -B $(ECO_BENCH_BUILD)/cases/model/gen_cases.py --check > $(ECO_BENCH_BUILD)/cases/check.log
	! python3 -B $(ECO_BENCH_BUILD)/cases/model/gen_cases.py --check --perturb > /dev/null
	python3 -B $(ECO_BENCH_BUILD)/cases/model/gen_cases.py > $(ECO_BENCH_BUILD)/cases/generate.log
	diff -r -q -x README.rst $(ECO_BENCH_BUILD)/cases/tests/cases $(ECO_BENCH_CASES)
	@echo "cases of $(ECO_BENCH_CASES) equal the patched generator's"
