#==============================================================================
# Makefile : synthesis and layout of Tukuche-RFU
#==============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c

DESIGN    := tukuche_rfu
THREADS   := 4
BUILD     := build/flow
FILE_LIST := rtl/files.f
OPENROAD  := openroad -no_splash -exit

export FLOW_HOME ?= /opt/orfs/flow

export QT_QPA_PLATFORM := offscreen

empty :=
space := $(empty) $(empty)
comma := ,

RTL_NAMES := $(if $(wildcard $(FILE_LIST)),$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(FILE_LIST)))
RTL       := $(foreach file,$(RTL_NAMES),$(if $(wildcard rtl/$(file)),rtl/$(file),$(file)))

FLOW_COMMON := flow/settings.tcl flow/common.tcl constraints/tukuche_rfu_func.sdc \
               constraints/tukuche_rfu_flow.sdc

.PHONY: all ci cases model-check synth floorplan scan pdn place stitch detail ci-flow check-floorplan timing-modes clean-flow FORCE
all: detail

include tools/tools.mk
include tb/bench.mk

#==============================================================================
# Content stamps
#==============================================================================

# A stage's inputs.sha is rewritten only when the content of its inputs
# changes, so a stage runs again only then, whatever the file dates say.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(1); } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

#==============================================================================
# Synthesis
#==============================================================================

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(FILE_LIST) $(RTL) tools/synth.tcl $(FLOW_COMMON))

$(BUILD)/synth/done: $(BUILD)/synth/inputs.sha
	@echo "== synth"
	@rm -rf $(@D)/stages $(@D)/$(DESIGN).v
	/usr/bin/time -f "%e s, %M kB" -o $(@D)/runtime.txt \
	    $(SYNTH) $(@D) $(FILE_LIST) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@touch $@

synth: $(BUILD)/synth/done

#==============================================================================
# Layout stages
#==============================================================================

STAGES := floorplan scan pdn place stitch detail

floorplan_script := flow/floorplan.tcl
floorplan_from   := synth
floorplan_input  := $(BUILD)/synth/$(DESIGN).v
scan_script      := flow/scan_swap.tcl
scan_from        := floorplan
pdn_script       := flow/pdn.tcl
pdn_from         := scan
place_script     := flow/global_place.tcl
place_from       := pdn
stitch_script    := flow/scan_stitch.tcl
stitch_from      := place
detail_script    := flow/detail_place.tcl
detail_from      := stitch

define layout_stage
$(1)_input ?= $(BUILD)/$($(1)_from)/$(DESIGN).odb

$(BUILD)/$(1)/inputs.sha: $(BUILD)/$($(1)_from)/done FORCE
	$$(call stamp,$(FLOW_COMMON) $($(1)_script) $$($(1)_input))

$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha
	@echo "== $(1)"
	@rm -rf $$(@D)/reports $$(@D)/$(DESIGN).odb $$(@D)/$(DESIGN).def $$(@D)/layout.png
	STAGE_IN=$(BUILD)/$($(1)_from) STAGE_OUT=$$(@D) /usr/bin/time -f "%e s, %M kB" -o $$(@D)/runtime.txt \
	    $(PNR) $($(1)_script) > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
	STAGE_OUT=$$(@D) $(OPENROAD) flow/picture.tcl > $$(@D)/picture.log 2>&1
	@touch $$@

$(1): $(BUILD)/$(1)/done
endef

$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

#==============================================================================
# Checks
#==============================================================================

# Floorplan and scan targets: utilization as planned with the scan flops and
# the grid in place, before placement; all
# else on the latest placement
PLACED := $(if $(wildcard $(BUILD)/detail/done),detail,stitch)

check-floorplan: $(BUILD)/$(PLACED)/done
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/pdn/$(DESIGN).def $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=$(if $(filter detail,$(PLACED)),legal,placed) CHECK_DEF=$(BUILD)/$(PLACED)/$(DESIGN).def \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The latest placement timed in each sign-off mode, at both corners, by the
# open timer that sign-off uses
timing-modes: $(BUILD)/$(PLACED)/done
	for mode in func shift; do for corner in slow fast; do \
	    STAGE_OUT=$(BUILD)/$(PLACED) MODE=$$mode CORNER=$$corner $(OPENROAD) -threads $(THREADS) \
	        flow/time_modes.tcl > $(BUILD)/$(PLACED)/reports/$${mode}_$${corner}.log 2>&1; \
	    cat $(BUILD)/$(PLACED)/reports/$${mode}_$${corner}_summary.rpt; done; done

# What CI runs: the flow through global placement with the chains stitched,
# its floorplan check, the equivalence of its netlist with the RTL, and the
# sign-off's early checks on that placement
ci-flow: stitch
	$(MAKE) check-floorplan PLACED=stitch

ci: model-check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci
	$(MAKE) ci-flow
	$(MAKE) equivalence
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/stitch/$(DESIGN).def -j $(THREADS) --out build/signoff/early

#==============================================================================
# Reference model and its cases
#==============================================================================

# The committed cases must be what the generator writes, and the model's
# self-check must fail on a perturbed coefficient.
cases:
	python3 -B model/gen_cases.py

model-check:
	python3 -B model/gen_cases.py --check
	! python3 -B model/gen_cases.py --check --perturb > /dev/null
	python3 -B model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

include scripts/checks.mk

clean-flow:
	rm -rf $(BUILD)

FORCE:
