# D0 stepping, the 1.2 GHz speed grade of the C1 function

D0_DIR      ?= $(BUILD)/d0
D0_PATCH    ?= d0/rtl.patch
D0_SETTINGS ?= d0/settings.tcl
D0_SDC      := constraints/llrb_d0_func.sdc
D0_LEVEL    := $(TOP)_d0
D0_SOURCES   = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(D0_DIR)/design.json)

.PHONY: d0-rtl d0-place d0-final d0-handoff d0-picture d0-check-floorplan d0-check-constraints d0-check-bumps \
        d0-scripts d0-early signoff-d0 d0

d0-rtl: $(D0_DIR)/design.json

# Copy the C1 RTL and testbench, apply the D0 patch to the RTL copy, and
# give the copy's design.json the D0 periods and constraints
$(D0_DIR)/design.json: $(C1_DIR)/design.json $(wildcard $(D0_PATCH)) d0/design.py
	rm -rf $(D0_DIR)/rtl $(D0_DIR)/tb $@
	mkdir -p $(D0_DIR)
	cp -r $(C1_DIR)/rtl $(D0_DIR)/rtl
	cp -r $(C1_DIR)/tb $(D0_DIR)/tb
	@if [ -f $(D0_PATCH) ]; then \
	  echo "d0-rtl: applying $(D0_PATCH)"; \
	  patch -p1 -d $(D0_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(D0_PATCH)) \
	    > $(D0_DIR)/rtl_patch.log || { cat $(D0_DIR)/rtl_patch.log; rm -rf $(D0_DIR)/rtl; \
	    echo "d0-rtl: $(D0_PATCH) does not apply to the C1 rtl/" >&2; exit 1; }; \
	  cat $(D0_DIR)/rtl_patch.log; \
	  if grep -q -i -E 'offset|fuzz|hunk' $(D0_DIR)/rtl_patch.log; then \
	    rm -rf $(D0_DIR)/rtl; echo "d0-rtl: $(D0_PATCH) applies only with offsets to the C1 rtl/" >&2; exit 1; fi; \
	else echo "d0-rtl: no $(D0_PATCH), so the D0 RTL is C1's"; fi
	@echo "d0-rtl: writing $@"
	python3 -B d0/design.py --from $(C1_DIR)/design.json --folder $(C1_DIR) --to-folder $(D0_DIR) \
	  --core-period 0.833 --sdc $(D0_SDC) --out $@.tmp
	mv $@.tmp $@

# Layout of D0 with the A0 flow scripts in a make of its own. The D0
# settings are read after A0's, the constraints are D0's, and the netlist
# comes from d0-synth.
D0_MAKE = $(MAKE) --no-print-directory -o synth FLOW_RESULTS=$(D0_DIR) FLOW_NETLIST=$(D0_DIR)/1_synth.v \
  FLOW_SDC=$(D0_SDC) FLOW_STEPPING_SETTINGS=$(D0_SETTINGS) FLOW_COMMON="$(FLOW_COMMON) $(D0_SETTINGS)"

d0-place: d0-synth
	$(D0_MAKE) place

d0-final: d0-synth
	$(D0_MAKE) final

d0-handoff: d0-synth
	$(D0_MAKE) handoff

d0-picture: d0-synth
	$(D0_MAKE) picture

d0-check-floorplan: d0-synth
	$(D0_MAKE) check-floorplan

d0-check-constraints: d0-synth
	$(D0_MAKE) check-constraints

d0: d0-final d0-picture

# Compare the committed bump list with the one the D0 grid stage wrote
d0-check-bumps: d0-place
	tail -n +2 signoff/$(TOP)_bumps.toml | diff - $(D0_DIR)/reports/bumps.toml

# The project's sign-off scripts on the D0 layout and its sign-off
# parasitics
d0-scripts:
	$(MAKE) --no-print-directory signoff-scripts PLACE_DEF=$(D0_DIR)/3_place.def PLACE_NETLIST=$(D0_DIR)/3_place.v \
	  FINAL_DEF=$(D0_DIR)/final.def FINAL_NETLIST=$(D0_DIR)/final.v SCAN_LISTING=$(D0_DIR)/reports/scan_chains.txt \
	  PARASITICS=$(BUILD)/signoff/$(D0_LEVEL)/parasitics SCRIPTS_BUILD=$(D0_DIR)/scripts SCRIPTS_DESIGN=$(D0_DIR)/design.json \
	  SCRIPTS_CONFIG=signoff/$(TOP)_d0_modes.toml FLOW_STEPPING_SETTINGS=$(D0_SETTINGS)

# Early sign-off of the D0 placement
d0-early: d0-place
	signoff run signoff/$(D0_LEVEL).toml --early $(D0_DIR)/3_place.def --out $(BUILD)/signoff/$(D0_LEVEL)_early

# Build the D0 layout and views, prove the routed netlist and run the
# sign-off
signoff-d0: d0-final d0-handoff d0-check-bumps
	signoff run signoff/$(D0_LEVEL).toml -j $(THREADS) $(SIGNOFF_ARGS)

# Setup endpoints under a bound at SS, by unit and cause, from the routed
# D0 layout and the sign-off's parasitics
D0_CAUSE_BOUND      ?= 100
D0_CAUSE_PARASITICS ?= $(BUILD)/signoff/$(D0_LEVEL)/parasitics/SS.spef
D0_CAUSES           := $(D0_DIR)/causes

.PHONY: d0-endpoint-causes

d0-endpoint-causes:
	mkdir -p $(D0_CAUSES)
	env FLOW_DIR=flow RESULTS=$(D0_CAUSES) REPORTS=$(D0_CAUSES) TIMING_DEF=$(D0_DIR)/final.def TIMING_CORNER=slow \
	  TIMING_SPEF=$(D0_CAUSE_PARASITICS) SDC=$(D0_SDC) CAUSE_BOUND_PS=$(D0_CAUSE_BOUND) CAUSE_PATHS=$(D0_CAUSES)/paths.txt \
	  openroad -no_splash -no_init -threads 4 -exit flow/endpoint_causes.tcl > $(D0_CAUSES)/paths.log 2>&1 \
	  || { tail -n 5 $(D0_CAUSES)/paths.log; exit 1; }
	python3 -B flow/endpoint_causes.py $(D0_CAUSES)/paths.txt > $(D0_CAUSES)/causes.txt
	tail -n 20 $(D0_CAUSES)/causes.txt

# Give the listing a report cut off inside a path, which it must refuse
.PHONY: d0-endpoint-causes-selftest

d0-endpoint-causes-selftest:
	@if python3 -B flow/endpoint_causes.py tests/cases/endpoint_causes_cut.rpt > /dev/null; then \
	  echo "d0-endpoint-causes-selftest: FAIL, the cut report was read"; exit 1; \
	else echo "d0-endpoint-causes-selftest: PASS, the cut report was refused"; fi

# Idle power of D0 with gaps in the NOP traffic, arb_last held still in
# the gaps and then moving in every cycle of them, on the D0 layout with its
# sign-off parasitics, as for C1
D0_IDLE := $(D0_DIR)/idle_moving

.PHONY: d0-idle-moving

d0-idle-moving: d0-rtl
	@status=0; \
	$(foreach stimulus,still moving,\
	  $(call script_idle_power,$(D0_DIR)/design.json signoff/$(TOP)_d0_modes.toml,$(D0_IDLE)/d0_$(stimulus).txt,$\
	  --stage $(D0_DIR)/final.v $(D0_DIR)/final.def $(BUILD)/signoff/$(D0_LEVEL)/parasitics/SS.spef $\
	  --idle-plusargs '$(C1_IDLE_$(shell echo $(stimulus) | tr a-z A-Z))') || status=1;) \
	for stimulus in still moving; do \
	  echo "d0 $$stimulus: $$(grep -h '^idle_cell_mw\|^idle_share_pct' $(D0_IDLE)/d0_$$stimulus.txt | tr '\n' ' ')"; \
	done | tee $(D0_IDLE)/summary.txt; \
	exit $$status
