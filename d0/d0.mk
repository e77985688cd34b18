# D0 stepping, the 1.2 GHz speed grade of C1 with the go-back-N pass repair

D0_DIR      ?= $(BUILD)/d0
D0_PATCH    ?= d0/rtl.patch
D0_TB_PATCH ?= d0/tb.patch
D0_SETTINGS ?= d0/settings.tcl
D0_SDC      := constraints/llrb_d0_func.sdc
D0_LEVEL    := $(TOP)_d0
D0_SOURCES   = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(D0_DIR)/design.json)

.PHONY: d0-rtl d0-place d0-final d0-handoff d0-picture d0-check-floorplan d0-check-constraints d0-check-bumps \
        d0-scripts d0-early signoff-d0 d0

d0-rtl: $(D0_DIR)/design.json

# Apply a D0 patch to the copy, refusing one that needs an offset or fuzz
define d0_apply_patch
	@echo "d0-rtl: applying $(1)"
	@patch -p1 -d $(D0_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(1)) \
	  > $(D0_DIR)/$(notdir $(1)).log || { cat $(D0_DIR)/$(notdir $(1)).log; rm -rf $(D0_DIR)/rtl $(D0_DIR)/tb; \
	  echo "d0-rtl: $(1) does not apply to the C1 copy" >&2; exit 1; }
	@cat $(D0_DIR)/$(notdir $(1)).log
	@if grep -q -i -E 'offset|fuzz|hunk' $(D0_DIR)/$(notdir $(1)).log; then \
	  rm -rf $(D0_DIR)/rtl $(D0_DIR)/tb; echo "d0-rtl: $(1) applies only with offsets to the C1 copy" >&2; exit 1; fi
endef

# Copy the C1 RTL and testbench, apply the D0 patches to the copies, and
# give the copy's design.json the D0 periods, constraints and bench runs
$(D0_DIR)/design.json: $(C1_DIR)/design.json $(D0_PATCH) $(D0_TB_PATCH) d0/design.py
	rm -rf $(D0_DIR)/rtl $(D0_DIR)/tb $@
	mkdir -p $(D0_DIR)
	cp -r $(C1_DIR)/rtl $(D0_DIR)/rtl
	cp -r $(C1_DIR)/tb $(D0_DIR)/tb
	$(call d0_apply_patch,$(D0_PATCH))
	$(call d0_apply_patch,$(D0_TB_PATCH))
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

# Run the testbench at holding-queue depths 1, 2 and 3 on the D0 RTL, as
# for C0. The flow_control run ends with the register reads of a waiting
# beat 0.
D0_DEPTH       := $(D0_DIR)/depth
D0_WAITING_TEST := waiting_registers
D0_DEPTH_TESTS  ?= workload flow_control idle

# Link a D0 RTL folder, the D0 testbench and design.json into a folder
d0_depth_folder = rm -rf $(1) && mkdir -p $(1) && ln -s $(abspath $(2)) $(1)/rtl && ln -s $(abspath $(D0_DIR)/tb) $(1)/tb \
  && ln -s $(abspath tools) $(1)/tools && sed -e 's|"$(D0_DIR)/|"|' $(D0_DIR)/design.json > $(1)/design.json

.PHONY: d0-depth-bench d0-depth-faults

d0-depth-bench: d0-rtl
	$(call d0_depth_folder,$(D0_DEPTH),$(D0_DIR)/rtl)
	$(MAKE) --no-print-directory -C $(D0_DEPTH) -f $(abspath rtl/depth.mk) depth-bench DEPTHS="1 2 3" \
	  DEPTH_TESTS="$(D0_DEPTH_TESTS)" BUILD=runs

# Plant each fault of the waiting beat 0 in a copy of the D0 RTL. The
# register reads at depth 1 must fail on each.
D0_DEPTH_FAULTS := d0_waiting_beat_uncounted d0_waiting_beat_not_held

d0-depth-faults: d0-rtl
	@test -n "$(D0_WAITING_TEST)" || { echo "d0-depth-faults: FAIL, no register test named" >&2; exit 1; }
	@failed=0; \
	for fault in $(D0_DEPTH_FAULTS); do \
	  folder=$(D0_DEPTH)_faults/$$fault; \
	  rm -rf $$folder && mkdir -p $$folder/build/d0 && cp -r $(D0_DIR)/rtl $$folder/build/d0/rtl; \
	  (cd $$folder && python3 -B $(abspath tests/faults/plant.py) $$fault) || { failed=$$((failed + 1)); continue; }; \
	  $(call d0_depth_folder,$$folder/run,$$folder/build/d0/rtl); \
	  if $(MAKE) --no-print-directory -C $$folder/run -f $(abspath rtl/depth.mk) depth-bench DEPTHS=1 \
	       DEPTH_TESTS="$(D0_WAITING_TEST)" BUILD=runs > $$folder/depth.log 2>&1; then \
	    echo "d0-depth-faults: $$fault FAILED, the depth-1 run passed"; failed=$$((failed + 1)); \
	  else \
	    echo "d0-depth-faults: $$fault caught: $$(grep -m 1 'FAILED' $$folder/depth.log)"; \
	  fi; \
	done; \
	echo "d0-depth-faults: $$(( $(words $(D0_DEPTH_FAULTS)) - failed )) of $(words $(D0_DEPTH_FAULTS)) caught"; \
	test $$failed -eq 0

# Run the D0 testbench on the C1 RTL. Each run that holds a check of the
# D0 repair must fail there, which shows that the checks see both faults
# at the built depth.
D0_ON_C1       := $(D0_DIR)/on_c1
D0_ON_C1_RUNS  := goback timer flow_control random
D0_ON_C1_FILES  = $(D0_ON_C1)/files.f

.PHONY: d0-bench-c1

d0-bench-c1: c1-rtl d0-rtl
	@mkdir -p $(D0_ON_C1)
	@python3 -c 'import json, sys; c1 = json.load(open(sys.argv[1])); d0 = json.load(open(sys.argv[2])); \
	  print("\n".join(c1["files"] + sys.argv[3:] + d0["bench"]["files"]))' $(C1_DIR)/design.json $(D0_DIR)/design.json \
	  $(D0_DIR)/tb/cells/ICGx1_ASAP7_75t_R.v $(D0_DIR)/tb/fakeram_256x128.v > $(D0_ON_C1_FILES)
	@failed=0; \
	for run in $(D0_ON_C1_RUNS); do \
	  log=$(D0_ON_C1)/$$run.log; \
	  $(subst {top},llrb_tb,$(subst {sources},$(D0_ON_C1_FILES),$(SIM_FILELIST))) +test=$$run +seed=1 +period_ns=0.833 \
	    > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || ! grep -q 'BENCH FAIL' $$log; then \
	    echo "d0-bench-c1: $$run FAILED, the run does not fail on the C1 RTL (log $$log)"; failed=$$((failed + 1)); \
	  else \
	    echo "d0-bench-c1: $$run fails on the C1 RTL as it must: $$(grep -m 1 'BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	grep -h 'receiver: flit .* corrupted' $(D0_ON_C1)/goback.log | sed 's/^/d0-bench-c1: /'; \
	test $$failed -eq 0
