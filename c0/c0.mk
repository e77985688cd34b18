# C0 stepping

C0_DIR      := $(BUILD)/c0
C0_PATCH    := c0/rtl.patch
C0_SETTINGS := c0/settings.tcl
C0_LEVEL    := $(TOP)_c0
C0_SOURCES   = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(C0_DIR)/design.json)

.PHONY: c0-rtl c0-place c0-final c0-handoff c0-picture c0-check-floorplan c0-check-constraints \
        c0-check-bumps c0-depth-bench c0-scripts c0-early signoff-c0

c0-rtl: $(C0_DIR)/design.json

# Copy the B1 RTL and testbench, and apply the C0 patch to the RTL copy.
# The testbench is B1's as it stands.
$(C0_DIR)/design.json: $(B1_DIR)/design.json $(wildcard $(C0_PATCH))
	rm -rf $(C0_DIR)/rtl $(C0_DIR)/tb $@
	mkdir -p $(C0_DIR)
	cp -r $(B1_DIR)/rtl $(C0_DIR)/rtl
	cp -r $(B1_DIR)/tb $(C0_DIR)/tb
	@if [ -f $(C0_PATCH) ]; then \
	  echo "c0-rtl: applying $(C0_PATCH)"; \
	  patch -p1 -d $(C0_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(C0_PATCH)) \
	    > $(C0_DIR)/rtl_patch.log || { cat $(C0_DIR)/rtl_patch.log; rm -rf $(C0_DIR)/rtl; \
	    echo "c0-rtl: $(C0_PATCH) does not apply to the B1 rtl/" >&2; exit 1; }; \
	  cat $(C0_DIR)/rtl_patch.log; \
	  if grep -q -i -E 'offset|fuzz|hunk' $(C0_DIR)/rtl_patch.log; then \
	    rm -rf $(C0_DIR)/rtl; echo "c0-rtl: $(C0_PATCH) applies only with offsets to the B1 rtl/" >&2; exit 1; fi; \
	else echo "c0-rtl: no $(C0_PATCH), so the C0 RTL is B1's"; fi
	@echo "c0-rtl: writing $@"
	sed -e 's#"$(B1_DIR)/rtl/#"$(C0_DIR)/rtl/#' -e 's#"$(B1_DIR)/tb/#"$(C0_DIR)/tb/#' $(B1_DIR)/design.json > $@.tmp
	mv $@.tmp $@

# Layout of C0 with the A0 flow scripts in a make of its own. The C0
# settings are read after A0's, and the netlist comes from c0-synth, so
# A0's synthesis is left out.
C0_MAKE = $(MAKE) --no-print-directory -o synth FLOW_RESULTS=$(C0_DIR) FLOW_NETLIST=$(C0_DIR)/1_synth.v \
  FLOW_STEPPING_SETTINGS=$(C0_SETTINGS) FLOW_COMMON="$(FLOW_COMMON) $(C0_SETTINGS)"

c0-place: c0-synth
	$(C0_MAKE) place

c0-final: c0-synth
	$(C0_MAKE) final

c0-handoff: c0-synth
	$(C0_MAKE) handoff

c0-picture: c0-synth
	$(C0_MAKE) picture

c0-check-floorplan: c0-synth
	$(C0_MAKE) check-floorplan

c0-check-constraints: c0-synth
	$(C0_MAKE) check-constraints

# Compare the committed bump list with the one the C0 grid stage wrote
c0-check-bumps: c0-place
	tail -n +2 signoff/$(TOP)_bumps.toml | diff - $(C0_DIR)/reports/bumps.toml

# Run the testbench at holding-queue depths 1, 2 and 3 on the C0 RTL. The
# depth runs read rtl/ and design.json from the folder they run in, so
# that folder links the C0 copies under those names.
C0_DEPTH := $(C0_DIR)/depth

c0-depth-bench: c0-rtl
	rm -rf $(C0_DEPTH) && mkdir -p $(C0_DEPTH)
	ln -s ../rtl $(C0_DEPTH)/rtl
	ln -s ../tb $(C0_DEPTH)/tb
	ln -s $(abspath tools) $(C0_DEPTH)/tools
	sed -e 's#"$(C0_DIR)/#"#' $(C0_DIR)/design.json > $(C0_DEPTH)/design.json
	$(MAKE) --no-print-directory -C $(C0_DEPTH) -f $(abspath rtl/depth.mk) depth-bench DEPTHS="1 2 3" BUILD=runs

# The project's sign-off scripts on the C0 layout and its sign-off parasitics
c0-scripts:
	$(MAKE) --no-print-directory signoff-scripts PLACE_DEF=$(C0_DIR)/3_place.def PLACE_NETLIST=$(C0_DIR)/3_place.v \
	  FINAL_DEF=$(C0_DIR)/final.def FINAL_NETLIST=$(C0_DIR)/final.v SCAN_LISTING=$(C0_DIR)/reports/scan_chains.txt \
	  PARASITICS=$(BUILD)/signoff/$(C0_LEVEL)/parasitics SCRIPTS_BUILD=$(C0_DIR)/scripts SCRIPTS_DESIGN=$(C0_DIR)/design.json \
	  FLOW_STEPPING_SETTINGS=$(C0_SETTINGS)

# Early sign-off of the C0 placement
c0-early: c0-place
	signoff run signoff/$(C0_LEVEL).toml --early $(C0_DIR)/3_place.def --out $(BUILD)/signoff/$(C0_LEVEL)_early

# Build the C0 layout and views, prove the routed netlist and run the
# sign-off
signoff-c0: c0-final c0-handoff c0-check-bumps
	signoff run signoff/$(C0_LEVEL).toml -j $(THREADS) $(SIGNOFF_ARGS)

# Lockstep simulation of the C0 RTL against B1's, which drives both with
# the same random stimulus and compares every port in every cycle, with
# the invariants of the C0 write path. The short set runs in CI, the long
# one gives the release record.
C0_LOCKSTEP           := $(BUILD)/c0_lockstep
C0_LOCKSTEP_JOBS      ?= $(THREADS)
C0_LOCKSTEP_DEPTHS    ?= 1 2 3
C0_LOCKSTEP_MODELS    := $(B1_DIR)/tb/cells/ICGx1_ASAP7_75t_R.v $(B1_DIR)/tb/fakeram_256x128.v
C0_LOCKSTEP_RUNS      ?= random:101-104:300000 reset:105-106:300000 pulse_compare:5:60000 pulse_update:5:60000 \
                         stream9:5:60000 stream17:5:60000 idle:9:60000
C0_LOCKSTEP_LONG_RUNS ?= random:1001-1040:1000000 reset:1041-1060:1000000 pulse_compare:11-14:200000 \
                         pulse_update:15-18:200000 stream9:21-22:200000 stream17:23-24:200000 idle:31-34:100000

# Commands of a lockstep set: folder, C0 design.json, depths, runs,
# time-out, then run_check's options
c0_lockstep = $(SCRIPTS_RUN) c0_lockstep --timeout $(5) --log $(1)/c0_lockstep.log --out $(1)/c0_lockstep.txt $(6) -- \
  python3 -B tests/c0_lockstep/run.py --b1 $(B1_DIR)/design.json --c0 $(2) --models $(C0_LOCKSTEP_MODELS) \
  --simulator '$(SIM_FILELIST)' --depths $(3) --runs $(4) --jobs $(C0_LOCKSTEP_JOBS) --work $(1) --out $(1)/c0_lockstep.txt

.PHONY: c0-lockstep c0-lockstep-long c0-lockstep-selftest

c0-lockstep: b1-rtl c0-rtl
	@rm -rf $(C0_LOCKSTEP)/short
	@$(call c0_lockstep,$(C0_LOCKSTEP)/short,$(C0_DIR)/design.json,$(C0_LOCKSTEP_DEPTHS),$(C0_LOCKSTEP_RUNS),900)

c0-lockstep-long: b1-rtl c0-rtl
	@rm -rf $(C0_LOCKSTEP)/long
	@$(call c0_lockstep,$(C0_LOCKSTEP)/long,$(C0_DIR)/design.json,$(C0_LOCKSTEP_DEPTHS),$(C0_LOCKSTEP_LONG_RUNS),14400)

# Plant each mutant in a copy of the C0 RTL, and name a missing file in
# a copy of its design.json. The check must refuse each of them, a mutant
# at both depths through the count that it breaks. Each mutant gives its
# name, that count and the mode of its runs, whose seed and cycles pass on
# the C0 RTL itself.
C0_LOCKSTEP_SELFTEST       := $(C0_LOCKSTEP)/selftest
C0_LOCKSTEP_MUTANTS        := take:take_errors:random parity:parity_errors:random room:full_pushes:random \
                              nopbus:still_moves:idle
C0_LOCKSTEP_MUTANT_random  := random:2:40000
C0_LOCKSTEP_MUTANT_idle    := idle:7:30000

c0_lockstep_mutant = python3 -B tests/c0_lockstep/plant.py $(1) --design $(C0_DIR)/design.json --to $(C0_LOCKSTEP_SELFTEST)/$(1) \
  && $(call c0_lockstep,$(C0_LOCKSTEP_SELFTEST)/$(1)/work,$(C0_LOCKSTEP_SELFTEST)/$(1)/design.json,1 3,$\
  $(C0_LOCKSTEP_MUTANT_$(3)),900,--expect-fail '2 of 2 runs failed: .*$(2) in 2') || failed=$$((failed + 1));

c0-lockstep-selftest: b1-rtl c0-rtl
	@rm -rf $(C0_LOCKSTEP_SELFTEST) && mkdir -p $(C0_LOCKSTEP_SELFTEST)/missing
	@failed=0; \
	$(foreach mutant,$(C0_LOCKSTEP_MUTANTS),$(call c0_lockstep_mutant,$(word 1,$(subst :, ,$(mutant))),$\
	  $(word 2,$(subst :, ,$(mutant))),$(word 3,$(subst :, ,$(mutant))))) \
	sed -e 's#/llrb_slice.sv"#/llrb_slice_missing.sv"#' $(C0_DIR)/design.json > $(C0_LOCKSTEP_SELFTEST)/missing/design.json; \
	$(call c0_lockstep,$(C0_LOCKSTEP_SELFTEST)/missing/work,$(C0_LOCKSTEP_SELFTEST)/missing/design.json,1,$\
	  $(C0_LOCKSTEP_MUTANT_random),300,$\
	  --expect-fail 'cannot run: there is no .*llrb_slice_missing.sv') || failed=$$((failed + 1)); \
	echo "c0-lockstep-selftest: $$(($(words $(C0_LOCKSTEP_MUTANTS)) + 1 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
