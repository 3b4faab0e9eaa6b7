#==============================================================================
# Makefile : synthesis and layout of Tukuche-RFU
#==============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c

DESIGN    := tukuche_rfu
THREADS   := 4

# The 1.2 GHz grade's sign-off configuration and its run folder
CONFIG         := $(DESIGN)_1200
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
SIGNOFF_RUN    := build/signoff/$(CONFIG)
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

.PHONY: all ci ci-rtl ci-layout crossing-report clock-pin-timing clock-pin-range pictures added-cells handoff cases model-check signoff power-sources power-sources-update synth floorplan scan pdn place spares stitch detail ci-flow check-floorplan timing-modes clean-flow FORCE
all: detail

include tools/tools.mk
include tb/bench.mk

#==============================================================================
# Content stamps
#==============================================================================

# A stage's inputs.sha is rewritten only when the content of its inputs, or
# the settings given as the second word, change, so a stage runs again only
# then, whatever the file dates say.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(2)'; sha256sum $(1); } > $@.new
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

STAGES := floorplan scan pdn place spares stitch detail cts groute route eco recover final

floorplan_script := flow/floorplan.tcl
floorplan_from   := synth
floorplan_input  := $(BUILD)/synth/$(DESIGN).v
scan_script      := flow/scan_swap.tcl
scan_from        := floorplan
pdn_script       := flow/pdn.tcl
pdn_from         := scan
place_script     := flow/global_place.tcl
place_from       := pdn
spares_script    := flow/spares.tcl
spares_from      := place
stitch_script    := flow/scan_stitch.tcl
stitch_from      := spares
detail_script    := flow/detail_place.tcl
detail_from      := stitch
cts_script       := flow/cts.tcl
cts_from         := detail
groute_script    := flow/global_route.tcl
groute_from      := cts
route_script     := flow/route.tcl
route_from       := groute
route_threads    := 8
eco_script       := flow/eco.tcl
eco_from         := route
eco_settings     := ECO_ROUND=$(ECO_ROUND) ECO_SPEF_DIR=$(ECO_SPEF_DIR)
eco_extra         = flow/extract.tcl $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))
recover_script   := flow/recover.tcl
recover_from     := eco
recover_threads  := 8
recover_settings := ECO_SPEF_DIR=$(ECO_SPEF_DIR)
recover_extra     = flow/extract.tcl $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))
final_script     := flow/final.tcl
final_from       := recover
final_extra      := flow/merge_gds.py

# Routed stages are extracted again by the open extractor, whose parasitics
# the later stages and the hand-off views read.
define extract_after
	STAGE_OUT=$(@D) /usr/bin/time -f "%e s, %M kB" -o $(@D)/runtime_extract.txt \
	    $(OPENROAD) -threads $(THREADS) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
endef

route_extra       = flow/extract.tcl
route_after       = $(extract_after)
eco_after         = $(extract_after)
recover_after     = $(extract_after)

# The ECO round reads sign-off's parasitics from ECO_SPEF_DIR where given,
# and ECO_ROUND=1 asks for a round where nothing fails.
ECO_ROUND    ?=
ECO_SPEF_DIR ?=
export ECO_ROUND ECO_SPEF_DIR

define layout_stage
$(1)_input   ?= $(BUILD)/$($(1)_from)/$(DESIGN).odb
$(1)_threads ?= $(THREADS)

$(BUILD)/$(1)/inputs.sha: $(BUILD)/$($(1)_from)/done FORCE
	$$(call stamp,$(FLOW_COMMON) $($(1)_script) $$($(1)_input) $$($(1)_extra),$$($(1)_settings))

$(BUILD)/$(1)/done: THREADS := $$($(1)_threads)
$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha
	@echo "== $(1)"
	@rm -rf $$(@D)/reports $$(@D)/$(DESIGN).* $$(@D)/layout.png
	STAGE_IN=$(BUILD)/$($(1)_from) STAGE_OUT=$$(@D) STAGE_THREADS=$$(THREADS) \
	    /usr/bin/time -f "%e s, %M kB" -o $$(@D)/runtime.txt \
	    $$(PNR) $($(1)_script) > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
	$$($(1)_after)
	STAGE_OUT=$$(@D) $(OPENROAD) flow/picture.tcl > $$(@D)/picture.log 2>&1
	@touch $$@

$(1): $(BUILD)/$(1)/done
endef

#==============================================================================
# GDS
#==============================================================================

# The routed DEF over the kit's LEF views, with the cells' own layouts. The
# register file has no layout of its own and stays an empty cell.
KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LEFS  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(KIT_DIR)/lef/fakeregfile_64x64.lef
KIT_GDS   := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeregfile_64x64

define final_after
	/usr/bin/time -f "%e s, %M kB" -o $(@D)/runtime_gds.txt \
	    python3 flow/merge_gds.py --tech $(KIT_DIR)/KLayout/asap7.lyt --top $(DESIGN) \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty '$(GDS_EMPTY)' \
	    $(@D)/$(DESIGN).def $(@D)/$(DESIGN).gds > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; exit 1; }
endef

gds: final

$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

#==============================================================================
# Hand-off views
#==============================================================================

# GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, the constraints
# of both modes, the pin list, the scan chain list and the spare list, each
# view in a session of its own
HANDOFF        := $(BUILD)/handoff
HANDOFF_VIEWS  := func shift SS FF
HANDOFF_CHAINS := $(BUILD)/cts/reports/scan_chains.txt

# Views that are committed in handoff/, which must be what this target writes
HANDOFF_KEPT := $(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_FF.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
                $(DESIGN)_pins.txt $(DESIGN)_scan_chains.txt $(DESIGN)_spares.txt

$(HANDOFF)/done: $(BUILD)/final/done flow/handoff.tcl flow/spare_list.tcl $(PNR_MODEL_HOOK) $(FLOW_COMMON) constraints/$(DESIGN)_shift.sdc $(HANDOFF_CHAINS)
	@echo "== handoff"
	@rm -rf $(@D)
	@mkdir -p $(@D)/reports
	grep -v '^set_driving_cell' constraints/$(DESIGN)_func.sdc > $(@D)/$(DESIGN)_model.sdc
	for view in $(HANDOFF_VIEWS); do \
	    HANDOFF_VIEW=$$view HANDOFF_CHAINS=$(HANDOFF_CHAINS) HANDOFF_MODEL_HOOK=$(PNR_MODEL_HOOK) STAGE_IN=$(BUILD)/final STAGE_OUT=$(@D) \
	        $(PNR) flow/handoff.tcl > $(@D)/$$view.log 2>&1 || { tail -30 $(@D)/$$view.log; exit 1; }; \
	done
	STAGE_IN=$(BUILD)/final STAGE_OUT=$(@D) $(PNR) flow/spare_list.tcl > $(@D)/spares.log 2>&1 || \
	    { tail -30 $(@D)/spares.log; exit 1; }
	cp $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).spef $(@D)/
	@rm -f $(@D)/$(DESIGN)_model.sdc
	@touch $@

# The views, then the abstract read and routed to as the level above does.
# Both checks run whatever the other gives.
handoff: $(HANDOFF)/done
	@failed=""; \
	$(MAKE) --no-print-directory check-abstract || failed="$$failed check-abstract"; \
	$(MAKE) --no-print-directory check-pin-access || failed="$$failed check-pin-access"; \
	if [ -n "$$failed" ]; then echo "make handoff failed:$$failed"; exit 1; fi

# The committed views, taken from the latest build
handoff-update: $(HANDOFF)/done
	mkdir -p handoff
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_KEPT)) handoff/

.PHONY: handoff-update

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

# Setup end points of a stage below FAILING_SLACK_PS (default 0), counted by
# class, unit and cells on the path, with the worst path of each unit, in the
# open timer with the stage's placement wires
FAILING_STAGE    ?= detail
FAILING_SLACK_PS ?= 0
FAILING_OUT      := $(BUILD)/$(FAILING_STAGE)/reports/failing_$(FAILING_SLACK_PS)

failing-paths: $(BUILD)/$(FAILING_STAGE)/done
	STAGE_OUT=$(BUILD)/$(FAILING_STAGE) FAILING_OUT=$(FAILING_OUT).paths FAILING_SLACK_PS=$(FAILING_SLACK_PS) \
	    $(OPENROAD) -threads $(THREADS) scripts/failing_paths.tcl > $(FAILING_OUT).log 2>&1 || { tail -20 $(FAILING_OUT).log; exit 1; }
	python3 -B scripts/failing_paths.py $(FAILING_OUT).paths | tee $(FAILING_OUT).rpt

.PHONY: failing-paths

# Skew and insertion delay of each clock, by corner, on a stage after the
# tree (CLOCK_STAGE), with the stage's own parasitics where it has them. It
# runs in the layout tool, which times the routed block in seconds.
CLOCK_STAGE ?= final
clock-report: $(BUILD)/$(CLOCK_STAGE)/done
	for corner in slow fast; do \
	    CLOCK_DEF=$(BUILD)/$(CLOCK_STAGE)/$(DESIGN).def CORNER=$$corner \
	    CLOCK_SPEF=$(wildcard $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).spef) $(PNR) scripts/clock_report.tcl \
	        > $(BUILD)/$(CLOCK_STAGE)/reports/clock_$$corner.log 2>&1; \
	    grep -v '^\[' $(BUILD)/$(CLOCK_STAGE)/reports/clock_$$corner.log; done

# Slack of the paths between clk_core and clk_cfg, by mode and corner, on the
# final layout with its parasitics
crossing-report: $(BUILD)/final/done
	for mode in func shift; do for corner in slow fast; do \
	    CROSSING_DEF=$(BUILD)/final/$(DESIGN).def CROSSING_SPEF=$(BUILD)/final/$(DESIGN).spef \
	    MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/crossing_report.tcl \
	        > $(BUILD)/final/reports/crossing_$${mode}_$$corner.log 2>&1; \
	    sed -n '/^mode/,/^clk_cfg -> clk_core *hold/p' $(BUILD)/final/reports/crossing_$${mode}_$$corner.log; \
	done; done

# Slack by path class on the final layout with the clock pins at the ends of
# the transition range that the parent may deliver, LOW:HIGH in ps by corner,
# in parallel sessions of the sign-off timer with one thread each
CLOCK_PIN_RANGE_slow ?= 7.4:92
CLOCK_PIN_RANGE_fast ?= 4.4:46
CLOCK_PIN_CORNERS    ?= slow fast
CLOCK_PIN_CASES      ?= low-low high-high low-high high-low driver
CLOCK_PIN_JOBS       ?= 8
CLOCK_PIN_WORK       ?= build/clock_pins
CLOCK_PIN_TIMER      ?= sta -no_splash -exit

# The sign-off's own extraction of the final layout, as a sign-off run
# leaves it. The kit has one set of parasitics for every corner.
CLOCK_PIN_SPEF       ?= $(SIGNOFF_RUN)/parasitics/SS.spef
CLOCK_PIN_LAYOUT     := CLOCK_PIN_NETLIST=$(BUILD)/final/$(DESIGN).v CLOCK_PIN_SPEF=$(CLOCK_PIN_SPEF)

CLOCK_PIN_DESIGN     ?= $(BUILD)/final/$(DESIGN).v

clock-pin-timing: $(BUILD)/final/done
	python3 -B scripts/clock_pin_timing.py --netlist $(CLOCK_PIN_DESIGN) --spef $(CLOCK_PIN_SPEF) \
	    --work $(CLOCK_PIN_WORK) --jobs $(CLOCK_PIN_JOBS) --cases "$(CLOCK_PIN_CASES)" --timer "$(CLOCK_PIN_TIMER)" \
	    $(foreach corner,$(CLOCK_PIN_CORNERS),--range $(corner) $(subst :, ,$(CLOCK_PIN_RANGE_$(corner))))

# The ends of that range: the kit's largest buffers into the two pins, and
# the sign-off's clock pin slew limit at typical (ps) carried to both
# corners through two buffer stages
CLOCK_PIN_LIMIT ?= 60
CLOCK_PIN_RANGE := $(CLOCK_PIN_WORK)/range

clock-pin-range: $(BUILD)/final/done
	@mkdir -p $(CLOCK_PIN_RANGE)
	for corner in slow fast; do \
	    CORNER=$$corner CLOCK_PIN_PART=drivers $(CLOCK_PIN_LAYOUT) $(CLOCK_PIN_TIMER) scripts/clock_pin_range.tcl \
	        > $(CLOCK_PIN_RANGE)/drivers_$$corner.log 2>&1; \
	    grep '^DRIVER' $(CLOCK_PIN_RANGE)/drivers_$$corner.log; done
	for corner in typical slow fast; do \
	    CORNER=$$corner CLOCK_PIN_PART=limit CLOCK_PIN_LIMIT=$(CLOCK_PIN_LIMIT) CLOCK_PIN_WORK=$(CLOCK_PIN_RANGE) \
	    CLOCK_PIN_LOADS="$$(awk '/^STAGE/ {print $$3, $$4}' $(CLOCK_PIN_RANGE)/limit_typical.log 2>/dev/null)" \
	        $(CLOCK_PIN_TIMER) scripts/clock_pin_range.tcl > $(CLOCK_PIN_RANGE)/limit_$$corner.log 2>&1; \
	    grep '^STAGE' $(CLOCK_PIN_RANGE)/limit_$$corner.log; done

# The placed block with the cells coloured by unit, at full and README size
pictures: $(BUILD)/final/done
	@mkdir -p build/pictures
	STAGE_OUT=$(BUILD)/final PICTURE=build/pictures/units_final.png \
	    $(OPENROAD) flow/picture_units.tcl > build/pictures/units_final.log 2>&1
	STAGE_OUT=$(BUILD)/final PICTURE_WIDTH=480 PICTURE=build/pictures/units_final_480.png \
	    $(OPENROAD) flow/picture_units.tcl > build/pictures/units_final_480.log 2>&1

# Cells that each stage added, by kind, and the hold cells by the paths that
# they pad, with the workload activity of a sign-off run's power check
ADDED           := build/added_cells
ADDED_POWER_RUN ?= $(SIGNOFF_RUN)

added-cells: $(BUILD)/final/done
	@mkdir -p $(ADDED)
	ADDED_DEF=$(BUILD)/final/$(DESIGN).def ADDED_SPEF=$(BUILD)/final/$(DESIGN).spef \
	ADDED_POWER_SPEF=$(ADDED_POWER_RUN)/parasitics/TT.spef \
	ADDED_ACTIVITY=$(ADDED_POWER_RUN)/activity/activity.tcl ADDED_OUT=$(ADDED) \
	    /usr/bin/time -f "%e s, %M kB" -o $(ADDED)/runtime.txt \
	    $(OPENROAD) -threads $(THREADS) scripts/count_added_cells.tcl > $(ADDED)/measure.log 2>&1 || \
	    { tail -20 $(ADDED)/measure.log; exit 1; }
	python3 -B scripts/count_added_cells.py --flow $(BUILD) --measured $(ADDED) > $(ADDED)/added_cells.rpt
	cat $(ADDED)/added_cells.rpt

# Hold timing by end point, slack and clock arrivals, of the global route
# stage's estimated wires against an extraction of the final layout (by
# default the sign-off's), in the layout tool's timer with the flow's
# constraints. It reads the layout as it stands and builds nothing.
CORRELATION      := build/correlation
CORRELATION_FLOW ?= $(BUILD)
CORRELATION_SPEF ?= $(SIGNOFF_RUN)/parasitics/FF.spef

hold-correlation:
	@mkdir -p $(CORRELATION)
	CORRELATION_DB=$(CORRELATION_FLOW)/groute/$(DESIGN).odb CORRELATION_WIRES=groute \
	CORRELATION_OUT=$(CORRELATION)/groute.tsv $(PNR) scripts/hold_correlation.tcl > $(CORRELATION)/groute.log 2>&1
	CORRELATION_DB=$(CORRELATION_FLOW)/final/$(DESIGN).odb CORRELATION_WIRES=$(CORRELATION_SPEF) \
	CORRELATION_OUT=$(CORRELATION)/extracted.tsv $(PNR) scripts/hold_correlation.tcl > $(CORRELATION)/extracted.log 2>&1
	python3 -B scripts/hold_correlation.py $(CORRELATION)/groute.tsv $(CORRELATION)/extracted.tsv \
	    | tee $(CORRELATION)/correlation.rpt

# Wire resistance and capacitance per layer of the final layout, fitted to
# the routed length of each net, against the estimates of the kit's RC
# script
wire-rc-fit:
	python3 -B scripts/wire_rc_fit.py $(CORRELATION_FLOW)/final/$(DESIGN).def $(CORRELATION_SPEF) \
	    --rc-script $(KIT_DIR)/setRC.tcl

.PHONY: hold-correlation wire-rc-fit

# What CI runs: the flow through global placement with the chains stitched,
# its floorplan check, the equivalence of its netlist with the RTL, and the
# sign-off's early checks on that placement
ci-flow: stitch
	$(MAKE) check-floorplan PLACED=stitch

# The sign-off command's RTL checks and the layout run side by side, four
# threads each.
ci: model-check
	$(MAKE) -j 2 --output-sync=target ci-rtl ci-layout

ci-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/stitch/$(DESIGN).def -j $(THREADS) --out build/signoff/early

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


# ECO revision: patched copy, layout, views and checks
include eco/eco.mk

# The metal-only ECO trial on spare cells (eco/trial.mk) ran on layout S4 at
# tag v2.2 and is not part of this layout's build.

#==============================================================================
# Sign-off
#==============================================================================

# Every stage to the GDS and the hand-off views, the sign-off command on
# them, then the project's own checks, the abstract checks and the timing
# over the clock pin transition range on the same layout, the last with the
# sign-off's parasitics. Each part runs whatever the others give, and the
# target fails if any of them fails. Open items stand in signoff/pending.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. The mutants of the register
# gates' lines run beside it. A functional ECO, where
# eco/ holds one, is signed off beside the grade's layout by its own
# configuration.
SIGNOFF_JOBS ?= $(if $(ECO_PATCHES),6,8)

signoff: $(BUILD)/final/done $(HANDOFF)/done $(if $(ECO_PATCHES),$(ECO_BUILD)/final/done $(ECO_HANDOFF)/done)
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target release-signoff gating-mutants $(if $(ECO_PATCHES),eco-signoff)

release-signoff: $(BUILD)/final/done power-sources $(HANDOFF)/done
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory checks CHECK_LAYOUT=$(BUILD)/final/$(DESIGN).def || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check-abstract || failed="$$failed check-abstract"; \
	$(MAKE) --no-print-directory check-pin-access || failed="$$failed check-pin-access"; \
	$(MAKE) --no-print-directory clock-pin-timing || failed="$$failed clock-pin-timing"; \
	$(MAKE) --no-print-directory check-hold-margin || failed="$$failed check-hold-margin"; \
	$(MAKE) --no-print-directory check-setup-margin || failed="$$failed check-setup-margin"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed (open items stand in signoff/pending)"; exit 1; fi

.PHONY: release-signoff

# The bump feed points follow the final M9 straps. The committed file must be
# what the generator writes from this layout.
POWER_TOML ?= signoff/$(DESIGN).power.toml
POWER_DEF  ?= $(BUILD)/final/$(DESIGN).def

power-sources: $(BUILD)/final/done
	python3 -B scripts/power_sources.py $(POWER_DEF) $(dir $(POWER_DEF))power.toml
	cmp $(dir $(POWER_DEF))power.toml $(POWER_TOML) || \
	    { echo "$(POWER_TOML) differs from the layout's straps: run make power-sources-update"; exit 1; }

power-sources-update: $(BUILD)/final/done
	python3 -B scripts/power_sources.py $(BUILD)/final/$(DESIGN).def $(POWER_TOML)

include scripts/checks.mk
include scripts/latency.mk
include scripts/streams.mk
include scripts/power.mk
include scripts/mutants.mk

clean-flow:
	rm -rf $(BUILD)

FORCE:
