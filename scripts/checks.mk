#==============================================================================
# checks.mk : the project's own checks and their faulty-input runs
#==============================================================================

CHECKS        := build/checks
CHECK_LOGS    ?= $(CHECKS)/logs
CHECK_FAULTY  := $(CHECKS)/faulty
KIT           := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR   := $(KIT)/lib/NLDM
CELL_MODELS   := $(CHECKS)/sim/cells.v
MACRO_MODEL   := tb/models/fakeregfile_64x64.v
TOP_MAKEFILE  := $(firstword $(MAKEFILE_LIST))

# Inputs: the latest layout and its netlist, or the synthesized netlist
# before there is a layout
LAYOUT_STAGES  := stitch detail cts groute route final
CHECK_LAYOUT   ?= $(lastword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage)/$(DESIGN).def)))
LAYOUT_NETLIST := $(CHECKS)/netlist/$(DESIGN).v
CHECK_NETLIST  ?= $(if $(CHECK_LAYOUT),$(LAYOUT_NETLIST),$(BUILD)/synth/$(DESIGN).v)
RESET_NETLIST  ?= $(CHECK_NETLIST)
SCAN_NETLIST   ?= $(LAYOUT_NETLIST)
CHAIN_RECORD   ?= $(BUILD)/cts/reports/scan_chains.txt
GROUTE_DB      ?= $(BUILD)/groute/$(DESIGN).odb
ROUTED_DEF     ?= $(BUILD)/route/$(DESIGN).def
RESET_FILES    ?= $(FILE_LIST)

# The router leaves its congestion data in the database alone, so the
# overflow check runs in the tool that wrote it.
GROUTE_CHECK ?= $(PNR)

# $(call check_run,name,limit,seconds) 'COMMAND', a single shell line
check_run = python3 scripts/check_run.py --log $(CHECK_LOGS)/$(1).log --seconds $(3) $(1) $(2) --

CHECK_TARGETS := check-slvt check-read-depth check-overflow check-read-bus check-spares check-reset-x check-scan-shift

.PHONY: checks $(CHECK_TARGETS) check-reset-x-rtl check-reset-x-netlist checks-faulty check-abstract \
        check-pin-access check-hold-margin check-setup-margin

#==============================================================================
# All checks
#==============================================================================

# Every check runs, and the target fails if any of them fails
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	    $(MAKE) -f $(TOP_MAKEFILE) -k --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

$(CHECK_LOGS):
	@mkdir -p $@

# A netlist that cannot be written is left missing, so that the checks on
# it fail rather than read an old one.
$(LAYOUT_NETLIST): $(CHECK_LAYOUT) scripts/check_layout_netlist.tcl scripts/check_database.tcl
	@mkdir -p $(@D)
	@rm -f $@
	-CHECK_DB=$(CHECK_LAYOUT) CHECK_OUT=$@ $(OPENROAD) scripts/check_layout_netlist.tcl > $(@D)/netlist.log 2>&1

#==============================================================================
# Netlist checks
#==============================================================================

check-slvt: $(filter $(LAYOUT_NETLIST),$(CHECK_NETLIST)) | $(CHECK_LOGS)
	@$(call check_run,slvt_share_pct,28.00,600) 'python3 scripts/check_slvt_share.py $(CHECK_NETLIST)'

check-read-depth: $(filter $(LAYOUT_NETLIST),$(CHECK_NETLIST)) | $(CHECK_LOGS)
	@$(call check_run,window_read_depth,3,900) \
	    'python3 scripts/check_read_depth.py $(CHECK_NETLIST) $(LIBERTY_DIR)'

#==============================================================================
# Layout checks
#==============================================================================

check-overflow: | $(CHECK_LOGS)
	@$(call check_run,route_overflow,0,1800) \
	    'CHECK_DB=$(GROUTE_DB) $(GROUTE_CHECK) scripts/check_overflow.tcl'

check-read-bus: | $(CHECK_LOGS)
	@$(call check_run,read_bus_length_ratio,1.30,1800) \
	    'CHECK_DB=$(ROUTED_DEF) $(OPENROAD) scripts/check_read_bus.tcl'

# The spare groups of the final layout against the spare stage's record
SPARE_RECORD ?= $(BUILD)/spares/reports/spares.txt
SPARE_DEF    ?= $(BUILD)/final/$(DESIGN).def

check-spares: | $(CHECK_LOGS)
	@$(call check_run,spare_faults,0,900) \
	    'CHECK_DB=$(SPARE_DEF) SPARE_RECORD=$(SPARE_RECORD) $(OPENROAD) scripts/check_spares.tcl'

#==============================================================================
# Abstract
#==============================================================================

# The hand-off views against the final layout, read by the sign-off timer,
# OpenROAD, the layout tool and synthesis
ABSTRACT_VIEWS   ?= $(BUILD)/handoff
ABSTRACT_LEF     ?= $(ABSTRACT_VIEWS)/$(DESIGN).lef
ABSTRACT_LIB_SS  ?= $(ABSTRACT_VIEWS)/$(DESIGN)_SS.lib
ABSTRACT_LIB_FF  ?= $(ABSTRACT_VIEWS)/$(DESIGN)_FF.lib
ABSTRACT_SDC     ?= $(ABSTRACT_VIEWS)/$(DESIGN)_func.sdc
ABSTRACT_NETLIST ?= $(ABSTRACT_VIEWS)/$(DESIGN).v
ABSTRACT_SPEF    ?= $(ABSTRACT_VIEWS)/$(DESIGN).spef
ABSTRACT_DEF     ?= $(BUILD)/final/$(DESIGN).def
ABSTRACT_WORK    ?= $(CHECKS)/abstract
ABSTRACT_TIMER   ?= sta -no_splash -exit

# The synthesis tool and the timer judge the Liberty views. The layout
# tool's reader notes that the 26 constant outputs have no timing arc, which
# is true of a tied output, so its messages are shown and not counted.
check-abstract: | $(CHECK_LOGS)
	@$(call check_run,abstract_mismatches,0,1200) \
	    'python3 -B scripts/check_abstract.py --design $(DESIGN) --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) \
	    --liberty SS $(ABSTRACT_LIB_SS) --liberty FF $(ABSTRACT_LIB_FF) --sdc $(ABSTRACT_SDC) \
	    --netlist $(ABSTRACT_NETLIST) --spef $(ABSTRACT_SPEF) --timer "$(ABSTRACT_TIMER)" \
	    --reader timer "$(ABSTRACT_TIMER)" --reader openroad "$(OPENROAD)" --shown-reader layout "$(PNR)" \
	    --reader synthesis "$(SYNTH_TOOL)" --work $(ABSTRACT_WORK) --jobs $(THREADS)'

#==============================================================================
# Pin access from a parent
#==============================================================================

# The abstract placed in a parent outline ten tracks larger on the north and
# west, with the parent's M9 straps drawn over the block's and each signal
# pin routed to a port at the parent's edge by the layout tool
PIN_ACCESS_LEF  ?= $(ABSTRACT_LEF)
PIN_ACCESS_WORK ?= $(CHECKS)/pin_access

check-pin-access: | $(CHECK_LOGS)
	@$(call check_run,pin_access_faults,0,900) \
	    'CHECK_LEF=$(PIN_ACCESS_LEF) CHECK_OUT=$(PIN_ACCESS_WORK) $(PNR) scripts/check_pin_access.tcl'

#==============================================================================
# Margins beyond the constraints
#==============================================================================

# TT and SS need more hold margin than the constraints hold, and paths into
# and out of the macros more setup slack at SS (specification, sections 5.1.2
# and 5.1.6): CORNER:CLASS:PS, read from a sign-off run's own slack of every
# end point
MARGIN_RUN     ?= $(SIGNOFF_RUN)
HOLD_MARGINS   ?= TT:macro_input:2 TT:rest:2 SS:macro_input:25 SS:rest:5
SETUP_MARGINS  ?= SS:macro_input:25 SS:macro_output:57 SS:rest:0

check-hold-margin: | $(CHECK_LOGS)
	@$(call check_run,hold_margin_shortfalls,0,300) \
	    'python3 -B scripts/check_margin.py --run $(MARGIN_RUN) --side hold \
	    $(foreach margin,$(HOLD_MARGINS),--margin $(subst :, ,$(margin)))'

# The ends that the macros' read data reaches come from the layout's netlist.
MARGIN_DEF     ?= $(BUILD)/final/$(DESIGN).def

check-setup-margin: | $(CHECK_LOGS)
	@$(call check_run,setup_margin_shortfalls,0,600) \
	    'MACRO_ENDS_DEF=$(MARGIN_DEF) MACRO_ENDS_OUT=$(CHECK_LOGS)/macro_ends.txt \
	    $(OPENROAD) scripts/macro_ends.tcl && \
	    python3 -B scripts/check_margin.py --run $(MARGIN_RUN) --side setup --macro-ends $(CHECK_LOGS)/macro_ends.txt \
	    $(foreach margin,$(SETUP_MARGINS),--margin $(subst :, ,$(margin)))'

#==============================================================================
# Simulations
#==============================================================================

# The simulator's command comes from SIM_RUN and SIM_GATE in the tools'
# make include. Where they are missing the command is empty, and the check
# fails. Preparation steps run first in the same shell line, so that their
# failure also fails the check.
make_models  = python3 scripts/check_cell_models.py $(KIT)/verilog/stdcell $(CELL_MODELS) &&
make_chains  = python3 scripts/check_scan_chains.py $(CHAIN_RECORD) $(SCAN_NETLIST) $(CHECKS)/sim/chains.txt &&
sim_command  = $(if $(SIM_RUN),$(2) $(call SIM_RUN,$(1),$(3),$(4)))

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: | $(CHECK_LOGS)
	@mkdir -p $(CHECKS)/sim
	@printf '%s\n' "-f $(RESET_FILES)" $(wildcard tb/models/*.v) tb/reset_x_tb.sv > $(CHECKS)/sim/reset_rtl.f
	@$(call check_run,reset_x_rtl,0,1800) \
	    '$(call sim_command,reset_x_tb,,$(CHECKS)/sim/reset_rtl.f,+check=reset_x_rtl)'

check-reset-x-netlist: $(filter $(LAYOUT_NETLIST),$(RESET_NETLIST)) | $(CHECK_LOGS)
	@mkdir -p $(CHECKS)/sim
	@printf '%s\n' $(CELL_MODELS) $(RESET_NETLIST) $(MACRO_MODEL) tb/reset_x_tb.sv > $(CHECKS)/sim/reset_netlist.f
	@$(call check_run,reset_x_netlist,0,1800) \
	    '$(call sim_command,reset_x_tb,$(make_models),$(CHECKS)/sim/reset_netlist.f,$(SIM_GATE) +check=reset_x_netlist)'

check-scan-shift: $(filter $(LAYOUT_NETLIST),$(SCAN_NETLIST)) | $(CHECK_LOGS)
	@mkdir -p $(CHECKS)/sim
	@printf '%s\n' $(CELL_MODELS) $(SCAN_NETLIST) $(MACRO_MODEL) tb/scan_shift_tb.sv > $(CHECKS)/sim/scan.f
	@$(call check_run,scan_shift,0,1800) \
	    '$(call sim_command,scan_shift_tb,$(make_models) $(make_chains),$(CHECKS)/sim/scan.f,$(SIM_GATE) +chains=$(CHECKS)/sim/chains.txt)'

#==============================================================================
# Faulty inputs
#==============================================================================

# Each check runs on a copy with a fault that it exists to catch, and must
# fail there with a measured figure. A check that fails only because it
# cannot run does not count.
define expect_failure
	@echo "== $(1) on a faulty copy"
	@if $(MAKE) -f $(TOP_MAKEFILE) --no-print-directory $(2) CHECK_LOGS=$(CHECK_FAULTY)/logs > $(CHECK_FAULTY)/$(1).out 2>&1; then \
	    cat $(CHECK_FAULTY)/$(1).out; echo "$(1) passed a faulty input"; exit 1; fi
	@grep -v '^make' $(CHECK_FAULTY)/$(1).out
	@grep -Eq '^CHECK $(1) [0-9.]+ [0-9.]+ FAIL$$' $(CHECK_FAULTY)/$(1).out || \
	    { echo "$(1) failed without measuring the fault"; exit 1; }
endef

checks-faulty: $(filter $(LAYOUT_NETLIST),$(CHECK_NETLIST) $(SCAN_NETLIST))
	@rm -rf $(CHECK_FAULTY)
	@mkdir -p $(CHECK_FAULTY)/logs

	python3 scripts/check_mutate.py slvt $(CHECK_NETLIST) $(CHECK_FAULTY)/slvt.v
	$(call expect_failure,slvt_share_pct,check-slvt CHECK_NETLIST=$(CHECK_FAULTY)/slvt.v)

	python3 scripts/check_mutate.py depth $(CHECK_NETLIST) $(CHECK_FAULTY)/depth.v
	$(call expect_failure,window_read_depth,check-read-depth CHECK_NETLIST=$(CHECK_FAULTY)/depth.v)

	CHECK_MUTATION=overflow CHECK_DB=$(GROUTE_DB) CHECK_OUT=$(CHECK_FAULTY)/overflow.odb \
	    $(GROUTE_CHECK) scripts/check_mutate.tcl > $(CHECK_FAULTY)/overflow.log 2>&1
	$(call expect_failure,route_overflow,check-overflow GROUTE_DB=$(CHECK_FAULTY)/overflow.odb)

	CHECK_MUTATION=detour CHECK_DB=$(ROUTED_DEF) CHECK_OUT=$(CHECK_FAULTY)/detour.def \
	    $(OPENROAD) scripts/check_mutate.tcl > $(CHECK_FAULTY)/detour.log 2>&1
	$(call expect_failure,read_bus_length_ratio,check-read-bus ROUTED_DEF=$(CHECK_FAULTY)/detour.def)

	CHECK_MUTATION=spares CHECK_DB=$(SPARE_DEF) CHECK_OUT=$(CHECK_FAULTY)/spares.def \
	    $(OPENROAD) scripts/check_mutate.tcl > $(CHECK_FAULTY)/spares.log 2>&1
	$(call expect_failure,spare_faults,check-spares SPARE_DEF=$(CHECK_FAULTY)/spares.def)
	@grep -q '^fault: spares\.g00\.inv0 is INVx2_' $(CHECK_FAULTY)/spare_faults.out || \
	    { echo "spare_faults missed the resized inverter"; exit 1; }
	@grep -q '^fault: spares\.g00\.nand0/Y drives net ' $(CHECK_FAULTY)/spare_faults.out || \
	    { echo "spare_faults missed the joined output"; exit 1; }

	python3 scripts/check_mutate.py reset $(RESET_FILES) $(CHECK_FAULTY)/rtl
	$(call expect_failure,reset_x_rtl,check-reset-x-rtl RESET_FILES=$(CHECK_FAULTY)/rtl/files.f)

	python3 scripts/check_mutate.py scan $(SCAN_NETLIST) $(CHAIN_RECORD) $(CHECK_FAULTY)/scan.v
	$(call expect_failure,scan_shift,check-scan-shift SCAN_NETLIST=$(CHECK_FAULTY)/scan.v)

# Each abstract run must also name its own fault, apart from any miss that
# the views already have.
	python3 scripts/check_mutate.py lef_pin $(ABSTRACT_LEF) cmd_valid $(CHECK_FAULTY)/moved.lef
	$(call expect_failure,abstract_mismatches,check-abstract ABSTRACT_LEF=$(CHECK_FAULTY)/moved.lef)
	@grep -q '^mismatch: LEF port cmd_valid stands at' $(CHECK_FAULTY)/abstract_mismatches.out || \
	    { echo "abstract_mismatches missed the moved pin"; exit 1; }

	python3 scripts/check_mutate.py liberty_arc $(ABSTRACT_LIB_SS) cmd_ready $(CHECK_FAULTY)/arc.lib
	$(call expect_failure,abstract_mismatches,check-abstract ABSTRACT_LIB_SS=$(CHECK_FAULTY)/arc.lib)
	@grep -Eq '^mismatch: SS (setup|hold) of cmd_ready:' $(CHECK_FAULTY)/abstract_mismatches.out || \
	    { echo "abstract_mismatches missed the scaled arc"; exit 1; }

	python3 scripts/check_mutate.py liberty_drop $(ABSTRACT_LIB_FF) clk_cfg $(CHECK_FAULTY)/dropped.lib
	$(call expect_failure,abstract_mismatches,check-abstract ABSTRACT_LIB_FF=$(CHECK_FAULTY)/dropped.lib)
	@grep -q '^mismatch: FF Liberty has no clock pin clk_cfg' $(CHECK_FAULTY)/abstract_mismatches.out || \
	    { echo "abstract_mismatches missed the dropped pin"; exit 1; }

	python3 scripts/check_mutate.py liberty_table $(ABSTRACT_LIB_SS) $(CHECK_FAULTY)/table.lib
	$(call expect_failure,abstract_mismatches,check-abstract ABSTRACT_LIB_SS=$(CHECK_FAULTY)/table.lib)
	@grep -q '^mismatch: SS Liberty read by timer: ' $(CHECK_FAULTY)/abstract_mismatches.out || \
	    { echo "abstract_mismatches missed the short table row"; exit 1; }

	git show v1.0:handoff/$(DESIGN).lef > $(CHECK_FAULTY)/release_1_0.lef
	$(call expect_failure,abstract_mismatches,check-abstract ABSTRACT_LEF=$(CHECK_FAULTY)/release_1_0.lef)
	@grep -q '^mismatch: LEF obstruction on M[0-9] covers or crowds port ' $(CHECK_FAULTY)/abstract_mismatches.out || \
	    { echo "abstract_mismatches missed the pins inside obstructions"; exit 1; }

	$(call expect_failure,pin_access_faults,check-pin-access PIN_ACCESS_LEF=$(CHECK_FAULTY)/release_1_0.lef \
	    PIN_ACCESS_WORK=$(CHECK_FAULTY)/pin_access)

	$(call expect_failure,clock_pin_failing_endpoints,clock-pin-timing CLOCK_PIN_CORNERS=fast CLOCK_PIN_CASES=high-low \
	    CLOCK_PIN_RANGE_fast=4.4:400 CLOCK_PIN_SPEF=$(BUILD)/final/$(DESIGN).spef CLOCK_PIN_WORK=$(CHECK_FAULTY)/clock_pins)

	python3 scripts/check_mutate.py hold $(MARGIN_RUN) $(CHECK_FAULTY)/hold_run
	$(call expect_failure,hold_margin_shortfalls,check-hold-margin MARGIN_RUN=$(CHECK_FAULTY)/hold_run)

	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory check-setup-margin CHECK_LOGS=$(CHECK_FAULTY)/logs > /dev/null
	python3 scripts/check_mutate.py setup $(MARGIN_RUN) $(CHECK_FAULTY)/logs/macro_ends.txt $(CHECK_FAULTY)/setup_run
	$(call expect_failure,setup_margin_shortfalls,check-setup-margin MARGIN_RUN=$(CHECK_FAULTY)/setup_run)

	$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory power-components-faulty

	sed -E '0,/\["M9", [0-9.]+,/s//["M9", 0.500,/' $(POWER_TOML) > $(CHECK_FAULTY)/power.toml
	@if $(MAKE) -f $(TOP_MAKEFILE) --no-print-directory power-sources POWER_TOML=$(CHECK_FAULTY)/power.toml \
	    > $(CHECK_FAULTY)/power_sources.out 2>&1; then \
	    cat $(CHECK_FAULTY)/power_sources.out; echo "power-sources passed a moved feed point"; exit 1; fi
	@tail -1 $(CHECK_FAULTY)/power_sources.out

	@echo "every check failed on its faulty input"
