#==============================================================================
# trial.mk : metal-only ECO trial on the final layout
#==============================================================================

# Spare cells of the final layout take a patch that changes no function,
# and only the patched nets are routed again. TRIAL_BASE names another final
# layout to patch, which is only read.
TRIAL_BASE    ?= $(BUILD)/final
TRIAL         := $(BUILD)/trial
TRIAL_SIGNOFF ?= build/signoff/$(CONFIG)_trial

# The detailed router takes 8 threads, every other step 4.
TRIAL_THREADS       := $(THREADS)
TRIAL_ROUTE_THREADS := 8

.PHONY: metal-trial trial-signoff trial-faulty

#==============================================================================
# Stage
#==============================================================================

$(TRIAL)/inputs.sha: $(TRIAL_BASE)/done FORCE
	$(call stamp,$(FLOW_COMMON) flow/metal_trial.tcl flow/extract.tcl flow/merge_gds.py \
	    $(TRIAL_BASE)/$(DESIGN).odb $(TRIAL_BASE)/$(DESIGN).spef)

$(TRIAL)/done: THREADS := $(TRIAL_ROUTE_THREADS)
$(TRIAL)/done: $(TRIAL)/inputs.sha
	@echo "== metal-trial"
	@rm -rf $(@D)/reports $(@D)/timing $(@D)/$(DESIGN).* $(@D)/layout.png
	STAGE_IN=$(TRIAL_BASE) STAGE_OUT=$(@D) STAGE_THREADS=$(THREADS) \
	    /usr/bin/time -f "%e s, %M kB" -o $(@D)/runtime.txt \
	    $(PNR) flow/metal_trial.tcl > $(@D)/metal_trial.log 2>&1 || { tail -30 $(@D)/metal_trial.log; exit 1; }
	STAGE_OUT=$(@D) /usr/bin/time -f "%e s, %M kB" -o $(@D)/runtime_extract.txt \
	    $(OPENROAD) -threads $(TRIAL_THREADS) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	$(final_after)
	/usr/bin/time -f "%e s, %M kB" -o $(@D)/runtime_wires.txt \
	    python3 -B scripts/trial_wires.py $(TRIAL_BASE)/$(DESIGN).def $(@D)/$(DESIGN).def \
	    --patched $(@D)/reports/patched_nets.txt --report $(@D)/reports/wires.rpt
	STAGE_OUT=$(@D) $(OPENROAD) flow/picture.tcl > $(@D)/picture.log 2>&1
	@touch $@

#==============================================================================
# Report
#==============================================================================

# Clock arrivals and slack classes of the base and the trial, each with its
# own parasitics, in the sign-off timer with one corner a session
$(TRIAL)/reports/trial.rpt: $(TRIAL)/done scripts/trial_report.py scripts/trial_timing.tcl
	python3 -B scripts/trial_report.py --jobs $(TRIAL_THREADS) \
	    --base $(TRIAL_BASE)/$(DESIGN).v $(TRIAL_BASE)/$(DESIGN).spef \
	    --trial $(TRIAL)/$(DESIGN).v $(TRIAL)/$(DESIGN).spef \
	    --targets $(TRIAL)/reports/targets.rpt --wires $(TRIAL)/reports/wires.rpt --pins $(TRIAL)/reports/target_pins.txt \
	    --runtime patch_and_route $(TRIAL)/runtime.txt --runtime extract $(TRIAL)/runtime_extract.txt \
	    --runtime gds $(TRIAL)/runtime_gds.txt --runtime wires $(TRIAL)/runtime_wires.txt \
	    --work $(TRIAL)/timing --report $@.new > $(TRIAL)/timing.log 2>&1 || { tail -20 $(TRIAL)/timing.log; exit 1; }
	mv $@.new $@

metal-trial: $(TRIAL)/reports/trial.rpt
	@cat $<

#==============================================================================
# Own check on a faulty layout
#==============================================================================

# The wiring comparison fails on a trial whose first filler moved by one
# site
trial-faulty: $(TRIAL)/done
	@mkdir -p build/checks_trial
	awk '/^COMPONENTS/ {cells = 1} cells && /FILLER/ && !moved {sub(/\( [0-9]+ /, "( 54 "); moved = 1} {print}' \
	    $(TRIAL)/$(DESIGN).def > build/checks_trial/moved_filler.def
	! python3 -B scripts/trial_wires.py $(TRIAL_BASE)/$(DESIGN).def build/checks_trial/moved_filler.def \
	    --patched $(TRIAL)/reports/patched_nets.txt --report build/checks_trial/wires.rpt
	@echo "trial-faulty: the moved filler failed the wiring comparison, as it must"

#==============================================================================
# Sign-off
#==============================================================================

# The trial's own configuration, with the base's final layout as the start
# of its frozen check. TRIAL_ONLY narrows it to some groups.
TRIAL_ONLY ?=

trial-signoff: $(TRIAL)/done
	signoff run signoff/$(CONFIG)_trial.toml -D trial=$(TRIAL) -D base=$(patsubst %/,%,$(dir $(TRIAL_BASE))) \
	    $(if $(TRIAL_ONLY),--only $(TRIAL_ONLY)) -j $(TRIAL_THREADS) $(SIGNOFF_FLAGS) --out $(TRIAL_SIGNOFF)
