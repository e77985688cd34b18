# Sign-off scripts of the project

SCRIPTS          := signoff/scripts
SCRIPTS_BUILD    := $(BUILD)/scripts
SCRIPTS_SELFTEST := $(SCRIPTS_BUILD)/selftest
SCRIPTS_CONFIG   := signoff/$(TOP)_modes.toml
SCRIPTS_RUN      := python3 -B $(SCRIPTS)/run_check.py
KIT_MODELS       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Commands of the router and the simulator
# The simulator compiles and runs {top} from the file list {sources} in four
# states, with the cell models' specify blocks off.
SCRIPTS_LAYOUT    = env FLOW_DIR=flow $(PNR)
SCRIPTS_SIMULATE  = $(SIM_FILELIST)

# Limits of the specification
UTILIZATION_START_PCT     := 54
UTILIZATION_TOLERANCE_PCT := 0.5
ASPECT_MIN                := 1.55
ASPECT_MAX                := 1.65
SLVT_MAX_PCT              := 32
SPARE_MIN_PCT             := 2
SPARE_REACH_UM            := 40
IDLE_POWER_MAX_PCT        := 15

# Layout and netlists, the final ones once routing has made them
SPARE_PATTERN := ^spare_([0-9]+)_
PLACE_DEF     := $(BUILD)/$(TOP)/3_place.def
PLACE_NETLIST := $(BUILD)/$(TOP)/3_place.v
FINAL_DEF     := $(BUILD)/$(TOP)/final.def
FINAL_NETLIST := $(BUILD)/$(TOP)/final.v
LATEST_DEF     = $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACE_DEF))
SCAN_LISTING  := $(BUILD)/$(TOP)/reports/scan_chains.txt
SCRIPTS_DESIGN := design.json
PARASITICS    := $(BUILD)/signoff/$(TOP)/parasitics

# Commands of each script: name, then its inputs, then the figure file
script_utilization = $(SCRIPTS_RUN) utilization --timeout 600 --log $(2:.txt=.log) --out $(2) $(3) -- \
  env LAYOUT_DEF=$(1) START_PCT=$(UTILIZATION_START_PCT) TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) \
  ASPECT_MIN=$(ASPECT_MIN) ASPECT_MAX=$(ASPECT_MAX) \
  OUT=$(2) $(SCRIPTS_LAYOUT) $(SCRIPTS)/utilization.tcl

script_slvt_share = $(SCRIPTS_RUN) slvt_share --timeout 600 --log $(2:.txt=.log) --out $(2) $(3) -- \
  python3 -B $(SCRIPTS)/slvt_share.py $(addprefix --netlist ,$(1)) --max-pct $(SLVT_MAX_PCT) --out $(2)

script_spares = $(SCRIPTS_RUN) spares --timeout 900 --log $(2:.txt=.log) --out $(2) $(3) -- \
  env LAYOUT_DEF=$(1) SPARE_PATTERN='$(SPARE_PATTERN)' SPARE_MIN_PCT=$(SPARE_MIN_PCT) \
  SPARE_REACH_UM=$(SPARE_REACH_UM) OUT=$(2) $(SCRIPTS_LAYOUT) $(SCRIPTS)/spares.tcl

script_clock_slew = $(SCRIPTS_RUN) clock_slew --timeout 7200 --log $(2:.txt=.log) --out $(2) $(4) -- \
  python3 -B $(SCRIPTS)/clock_slew.py --config $(word 1,$(1)) --def $(word 2,$(1)) --parasitics $(word 3,$(1)) \
  $(addprefix --corner ,$(3)) --layout-tool '$(SCRIPTS_LAYOUT)' --slew-script $(SCRIPTS)/clock_slew.tcl \
  --work $(2:.txt=) --out $(2)

script_idle_power = $(SCRIPTS_RUN) idle_power --timeout 7200 --log $(2:.txt=.log) --out $(2) $(4) -- \
  python3 -B $(SCRIPTS)/idle_power.py --design $(word 1,$(1)) --config $(word 2,$(1)) $(3) \
  --kit-models $(KIT_MODELS) --macro-model $(SCRIPTS)/fakeram_256x128.v --harness $(SCRIPTS)/power_trace.sv \
  --simulator '$(SCRIPTS_SIMULATE)' --layout-tool '$(SCRIPTS_LAYOUT)' --power-script $(SCRIPTS)/idle_power.tcl \
  --work $(2:.txt=) --max-pct $(IDLE_POWER_MAX_PCT) --out $(2)

script_scan_shift = $(SCRIPTS_RUN) scan_shift --timeout 2400 --log $(2:.txt=.log) --out $(2) $(4) -- \
  python3 -B $(SCRIPTS)/scan_shift.py $(addprefix --netlist ,$(1)) --chains $(3) --kit-models $(KIT_MODELS) \
  --macro-model $(SCRIPTS)/fakeram_256x128.v --simulator '$(SCRIPTS_SIMULATE)' --work $(2:.txt=) --out $(2)

script_reset_x = $(SCRIPTS_RUN) reset_x --timeout 900 --log $(2:.txt=.log) --out $(2) $(3) -- \
  python3 -B $(SCRIPTS)/reset_x.py --design $(1) --harness $(SCRIPTS)/reset_x_harness.sv --kit-models $(KIT_MODELS) \
  --macro-model $(SCRIPTS)/fakeram_256x128.v --simulator '$(SCRIPTS_SIMULATE)' --work $(2:.txt=) --out $(2)

SCRIPT_NAMES := utilization slvt_share spares reset_x scan_shift clock_slew idle_power

# Run each script of a group whatever the others gave, and count the verdicts
run_group = failed=0; \
  for name in $(SCRIPT_NAMES); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1)-$$name || failed=$$((failed + 1)); done; \
  echo "$(2): $$(($(words $(SCRIPT_NAMES)) - failed)) passed, $$failed failed"; \
  test $$failed -eq 0

.PHONY: signoff-scripts signoff-scripts-selftest $(addprefix signoff-script-,$(SCRIPT_NAMES)) \
        $(addprefix signoff-selftest-,$(SCRIPT_NAMES))

# Run every script on the design
signoff-scripts:
	@$(call run_group,signoff-script,signoff-scripts)

signoff-script-utilization:
	@$(call script_utilization,$(PLACE_DEF),$(SCRIPTS_BUILD)/utilization.txt)

signoff-script-slvt_share:
	@$(call script_slvt_share,$(FINAL_NETLIST) $(PLACE_NETLIST),$(SCRIPTS_BUILD)/slvt_share.txt)

signoff-script-spares:
	@$(call script_spares,$(LATEST_DEF),$(SCRIPTS_BUILD)/spares.txt)

signoff-script-reset_x:
	@$(call script_reset_x,$(SCRIPTS_DESIGN),$(SCRIPTS_BUILD)/reset_x.txt)

signoff-script-scan_shift:
	@$(call script_scan_shift,$(FINAL_NETLIST) $(PLACE_NETLIST),$(SCRIPTS_BUILD)/scan_shift.txt,$(SCAN_LISTING))

signoff-script-clock_slew:
	@$(call script_clock_slew,$(SCRIPTS_CONFIG) $(FINAL_DEF) $(PARASITICS),$(SCRIPTS_BUILD)/clock_slew.txt,SS TT FF)

signoff-script-idle_power:
	@$(call script_idle_power,$(SCRIPTS_DESIGN) $(SCRIPTS_CONFIG),$(SCRIPTS_BUILD)/idle_power.txt,$\
	  --stage $(FINAL_NETLIST) $(FINAL_DEF) $(PARASITICS)/SS.spef --stage $(PLACE_NETLIST) $(PLACE_DEF) -)

# Break the idle and workload power down by cell group and unit
# POWER_RESULTS is the folder of a level, whose final.v and final.def are
# traced and read with the SS parasitics in POWER_PARASITICS, and whose own
# design.json, where it has one, gives the testbench. For B1:
#   make power-groups POWER_RESULTS=build/b1 POWER_PARASITICS=build/signoff/b1_power/parasitics \
#     POWER_GROUPS_BUILD=build/power_b1
# A layout before routing is given by POWER_NETLIST and POWER_DEF with
# POWER_PARASITICS=-, which estimates the wires from placement.
# POWER_FIGURES reuses an idle_power run that kept its traces in the folder
# of the same name, on the layout that it names unless POWER_DEF is given.
# POWER_FANIN names pins whose logic cone is summed, such as a bus's D pins.
POWER_RESULTS      ?= $(BUILD)/$(TOP)
POWER_NETLIST      ?= $(POWER_RESULTS)/final.v
POWER_DEF          ?= $(POWER_RESULTS)/final.def
POWER_DESIGN       ?= $(firstword $(wildcard $(POWER_RESULTS)/design.json) $(SCRIPTS_DESIGN))
POWER_PARASITICS   ?= $(PARASITICS)
POWER_CONFIG       ?= signoff/$(TOP).toml
POWER_GROUPS_BUILD ?= $(BUILD)/power_groups
POWER_FIGURES      ?=
POWER_FANIN        ?=
POWER_SPEF          = $(if $(filter -,$(POWER_PARASITICS)),-,$(POWER_PARASITICS)/SS.spef)
POWER_DEF_GIVEN     = $(if $(filter file,$(origin POWER_DEF)),,$(POWER_DEF))

# Commands of the breakdown: figure file, run, layout ('' for the figure
# file's), trace ('' for the run's in the figure folder), output, then
# run_check's options
script_power_groups = $(SCRIPTS_RUN) power_groups --timeout 3600 --log $(5:.txt=.log) --out $(5) $(6) -- \
  env POWER_RUN=$(2) POWER_FIGURES=$(1) POWER_DEF=$(3) POWER_VCD=$(4) POWER_FANIN='$(POWER_FANIN)' \
  THREADS=$(THREADS) OUT=$(5) $(SCRIPTS_LAYOUT) $(SCRIPTS)/power_groups.tcl

.PHONY: power-groups power-groups-selftest
power-groups:
	@if [ -z "$(POWER_FIGURES)" ]; then \
	  $(call script_idle_power,$(POWER_DESIGN) $(POWER_CONFIG),$(POWER_GROUPS_BUILD)/idle_power.txt,$\
	    --keep-traces --stage $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF)); fi; \
	failed=0; \
	for run in idle workload; do \
	  $(call script_power_groups,$(or $(POWER_FIGURES),$(POWER_GROUPS_BUILD)/idle_power.txt),$$run,$\
	    $(if $(POWER_FIGURES),$(POWER_DEF_GIVEN)),,$(POWER_GROUPS_BUILD)/$${run}_groups.txt) || failed=$$((failed + 1)); \
	done; \
	echo "power-groups: $$((2 - failed)) of 2 runs add up"; \
	test $$failed -eq 0

# Give it a trace made on another netlist of the layout, and a figure file
# without the clock period, both of which it must refuse. The layout is
# copied before the trace, so that the trace is the newer.
POWER_GROUPS_CASE     := tests/cases/power_groups_bad
POWER_GROUPS_SELFTEST := $(SCRIPTS_SELFTEST)/power_groups

power-groups-selftest:
	@mkdir -p $(POWER_GROUPS_SELFTEST)
	@cp $(CASES)/idle_power_bad/busy.def $(POWER_GROUPS_SELFTEST)/busy.def
	@cp $(POWER_GROUPS_CASE)/renamed.vcd $(POWER_GROUPS_SELFTEST)/renamed.vcd
	@$(call script_power_groups,$(POWER_GROUPS_CASE)/figures.txt,workload,$(POWER_GROUPS_SELFTEST)/busy.def,$\
	  $(POWER_GROUPS_SELFTEST)/renamed.vcd,$(POWER_GROUPS_SELFTEST)/renamed.txt,--expect-fail 'annotates .* under 95')
	@$(call script_power_groups,$(POWER_GROUPS_CASE)/no_period.txt,workload,$(POWER_GROUPS_SELFTEST)/busy.def,$\
	  $(POWER_GROUPS_SELFTEST)/renamed.vcd,$(POWER_GROUPS_SELFTEST)/no_period.txt,--expect-fail 'gives no period_ns')

# List the five worst setup paths at SS and hold paths at FF of each mode
# from the last sign-off of A0, B0, B1, C0, C1 and D0, for the run records
WORST_PATHS_BUILD := $(BUILD)/worst_paths
WORST_PATHS       := python3 -B $(SCRIPTS)/worst_paths.py --count 5 --stages 3

.PHONY: worst-paths worst-paths-selftest
worst-paths:
	@mkdir -p $(WORST_PATHS_BUILD)
	@failed=0; \
	for level in $(TOP) $(TOP)_b0 $(TOP)_b1 $(TOP)_c0 $(TOP)_c1 $(TOP)_d0; do for mode in func shift; do \
	  for check in SS/setup FF/hold; do \
	    out=$(WORST_PATHS_BUILD)/$${level}_$${mode}_$$(echo $$check | tr / _).txt; \
	    $(WORST_PATHS) $(BUILD)/signoff/$$level/timing/$$mode/$$check.rpt > $$out || failed=$$((failed + 1)); \
	    head -n 1 $$out; \
	  done; done; done; \
	test $$failed -eq 0

# Give it a report cut off inside a path, which it must refuse
worst-paths-selftest:
	@if $(WORST_PATHS) tests/cases/worst_paths_cut.rpt; then \
	  echo "worst-paths-selftest: FAIL, the cut report was read"; exit 1; \
	else echo "worst-paths-selftest: PASS, the cut report was refused"; fi

# Run every script on its bad input, which must fail for the reason given
CASES := tests/cases

signoff-scripts-selftest:
	@$(call run_group,signoff-selftest,signoff-scripts-selftest)

signoff-selftest-utilization:
	@$(call script_utilization,$(CASES)/sparse_layout.def,$(SCRIPTS_SELFTEST)/utilization.txt,--expect-fail 'under')
	@$(call script_utilization,$(CASES)/sparse_layout.def,$(SCRIPTS_SELFTEST)/utilization_aspect.txt,--expect-fail 'die aspect outside')

signoff-selftest-slvt_share:
	@$(call script_slvt_share,$(CASES)/slvt_heavy.v,$(SCRIPTS_SELFTEST)/slvt_share.txt,--expect-fail 'over 32')

signoff-selftest-spares:
	@$(call script_spares,$(CASES)/sparse_layout.def,$(SCRIPTS_SELFTEST)/spares.txt,$\
	  --expect-fail '4 cluster faults.*1 flops beyond 40')

signoff-selftest-reset_x:
	@$(call script_reset_x,$(CASES)/reset_x_bad/design.json,$(SCRIPTS_SELFTEST)/reset_x.txt,$\
	  --expect-fail 'unknown: phy_retrain$$')

signoff-selftest-scan_shift:
	@$(call script_scan_shift,$(CASES)/scan_shift_bad/netlist.v,$(SCRIPTS_SELFTEST)/scan_shift.txt,$\
	  $(CASES)/scan_shift_bad/scan_chains.txt,--expect-fail '1 of 2 chains lose bits')

# Copy the layout before its parasitics, so that the parasitics are the newer
signoff-selftest-clock_slew:
	@mkdir -p $(SCRIPTS_SELFTEST)/clock_slew_case/parasitics
	@cp $(CASES)/clock_slew_bad/tree.def $(SCRIPTS_SELFTEST)/clock_slew_case/
	@for corner in SS TT FF; do \
	  cp $(CASES)/clock_slew_bad/tree.spef $(SCRIPTS_SELFTEST)/clock_slew_case/parasitics/$$corner.spef; done
	@$(call script_clock_slew,$(CASES)/clock_slew_bad/tree.toml $(SCRIPTS_SELFTEST)/clock_slew_case/tree.def $\
	  $(SCRIPTS_SELFTEST)/clock_slew_case/parasitics,$(SCRIPTS_SELFTEST)/clock_slew.txt,SS TT FF,$\
	  --expect-fail 'pins over the limit')

signoff-selftest-idle_power:
	@$(call script_idle_power,$(CASES)/idle_power_bad/design.json $(CASES)/idle_power_bad/busy.toml,$\
	  $(SCRIPTS_SELFTEST)/idle_power.txt,--stage $(CASES)/idle_power_bad/busy.v $(CASES)/idle_power_bad/busy.def -,$\
	  --expect-fail 'over 15 %')
