#==============================================================================
# mutants.mk : mutants of the register gates' lines
#==============================================================================

GATING_MUTANTS      ?= tests/cases/gating_mutants.txt
GATING_MUTANT_BUILD ?= build/gating_mutants
GATING_MUTANT_JOBS  ?= $(THREADS)

# Short runs first, so that most mutants fail within a second
GATING_MUTANT_RUNS  := test=basic test=workload test=edges test=checker test=random test=cfgphase \
                       test=malformed test=acceptance test=ratios test=resets \
                       $(filter test=backpressure%,$(TB_RUNS))

GATING_FAULTY       := $(GATING_MUTANT_BUILD)_faulty

.PHONY: gating-mutants gating-mutants-faulty

#------------------------------------------------------------------------------
# Every listed mutant in one simulator build
#------------------------------------------------------------------------------
# Each mutant is picked at run time by +mutant=N, and the runs of each stop
# at the first that fails. The target fails when the unchanged design fails
# a run, when a mutant passes every run without being listed as a survivor,
# or when a listed survivor is caught.
gating-mutants: $(GATING_MUTANTS) $(TB_SOURCES) $(TB_MODELS) $(TB_RTL) rtl/files.f scripts/mutants.py
	@rm -rf $(GATING_MUTANT_BUILD)
	python3 -B scripts/mutants.py schema --list $(GATING_MUTANTS) --out $(GATING_MUTANT_BUILD)
	$(VERILATOR) $(TB_VERILATOR) $(TB_DEFINES) --top-module tukuche_rfu_tb --Mdir $(GATING_MUTANT_BUILD)/obj \
	    -f $(GATING_MUTANT_BUILD)/files.f $(TB_MODELS) tb/tukuche_rfu_tb.sv -o Vtukuche_rfu_tb \
	    > $(GATING_MUTANT_BUILD)/build.log 2>&1 || { tail -20 $(GATING_MUTANT_BUILD)/build.log; exit 1; }
	python3 -B scripts/mutants.py run --work $(GATING_MUTANT_BUILD) --binary $(GATING_MUTANT_BUILD)/obj/Vtukuche_rfu_tb \
	    --runs "$(GATING_MUTANT_RUNS)" --period $(TB_PERIOD) --jobs $(GATING_MUTANT_JOBS)

#------------------------------------------------------------------------------
# Faulty lists
#------------------------------------------------------------------------------
# A mutant that changes nothing must survive unlisted, and a mutant whose
# text is not in its file must stop the target before any build.
GATING_NOOP    := acc_x_unchanged @@ rfu_addr_gen.v @@ .enable    (step_triple | step_mul | step_round), @@ .enable    (step_triple | step_mul | step_round),
GATING_MISSING := acc_x_missing @@ rfu_addr_gen.v @@ .enable    (step_mul | step_triple), @@ .enable    (step_mul),

gating-mutants-faulty:
	@rm -rf $(GATING_FAULTY)
	@mkdir -p $(GATING_FAULTY)
	@echo '$(GATING_NOOP)' > $(GATING_FAULTY)/noop.txt
	@echo '$(GATING_MISSING)' > $(GATING_FAULTY)/missing.txt

	@echo "== gating-mutants with a mutant that changes nothing"
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gating-mutants GATING_MUTANTS=$(GATING_FAULTY)/noop.txt \
	    GATING_MUTANT_BUILD=$(GATING_FAULTY)/noop > $(GATING_FAULTY)/noop.out 2>&1; then \
	    cat $(GATING_FAULTY)/noop.out; echo "gating-mutants passed a mutant that changes nothing"; exit 1; fi
	@grep -E '^(SURVIVED|gating mutants:)' $(GATING_FAULTY)/noop.out
	@grep -q '^SURVIVED  acc_x_unchanged ' $(GATING_FAULTY)/noop.out || \
	    { cat $(GATING_FAULTY)/noop.out; echo "gating-mutants failed, but not on the unchanged mutant"; exit 1; }

	@echo "== gating-mutants with a text that is not in its file"
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gating-mutants GATING_MUTANTS=$(GATING_FAULTY)/missing.txt \
	    GATING_MUTANT_BUILD=$(GATING_FAULTY)/missing > $(GATING_FAULTY)/missing.out 2>&1; then \
	    cat $(GATING_FAULTY)/missing.out; echo "gating-mutants passed a text that is not in its file"; exit 1; fi
	@grep '^FAIL' $(GATING_FAULTY)/missing.out
	@grep -q '^FAIL: mutant acc_x_missing: text .* found 0 times' $(GATING_FAULTY)/missing.out || \
	    { cat $(GATING_FAULTY)/missing.out; echo "gating-mutants failed, but not on the missing text"; exit 1; }
	@test ! -e $(GATING_FAULTY)/missing/obj || { echo "gating-mutants built a list with a missing text"; exit 1; }

	@echo "gating-mutants failed on each faulty list"
