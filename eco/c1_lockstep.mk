# C1 lockstep and write bus checks

# Lockstep simulation of the C1 RTL against C0's, which drives both with
# the same random stimulus, REPLAY_TIMEOUT written mid-count included, and
# compares every port in every cycle, with the write path invariants and
# the stillness of the write bus. The short set runs in CI, the long one
# gives the release record.
C1_LOCKSTEP           ?= $(BUILD)/c1_lockstep
C1_LOCKSTEP_JOBS      ?= $(THREADS)
C1_LOCKSTEP_DEPTHS    ?= 1 2 3
C1_LOCKSTEP_MODELS    := $(C0_DIR)/tb/cells/ICGx1_ASAP7_75t_R.v $(C0_DIR)/tb/fakeram_256x128.v
C1_LOCKSTEP_RUNS      ?= random:101-104:300000 reset:105-106:300000 timer:107-108:300000 pulse_compare:5:60000 \
                         pulse_update:5:60000 stream9:5:60000 stream17:5:60000 idle:9:60000 bus_flit:1:6000 \
                         bus_reset:2:6000
C1_LOCKSTEP_LONG_RUNS ?= random:1001-1028:1000000 reset:1031-1045:1000000 timer:1046-1060:1000000 \
                         pulse_compare:11-14:200000 pulse_update:15-18:200000 stream9:21-22:200000 \
                         stream17:23-24:200000 idle:31-34:100000 bus_flit:41:20000 bus_reset:42:20000

# Commands of a lockstep set: check name, folder, C1 design.json, depths,
# runs, time-out, then run_check's options
c1_lockstep = $(SCRIPTS_RUN) $(1) --timeout $(6) --log $(2)/$(1).log --out $(2)/$(1).txt $(7) -- \
  python3 -B tests/c1_lockstep/run.py --name $(1) --reference $(C0_DIR)/design.json --reference-stepping c0 \
  --suffix _c0 --design $(3) --design-stepping c1 --design-internals --models $(C1_LOCKSTEP_MODELS) \
  --simulator '$(SIM_FILELIST)' --depths $(4) --runs $(5) --jobs $(C1_LOCKSTEP_JOBS) --work $(2) --out $(2)/$(1).txt

.PHONY: c1-lockstep c1-lockstep-long c1-lockstep-selftest c1-writebus

c1-lockstep: c0-rtl c1-rtl
	@rm -rf $(C1_LOCKSTEP)/short
	@$(call c1_lockstep,c1_lockstep,$(C1_LOCKSTEP)/short,$(C1_DIR)/design.json,$(C1_LOCKSTEP_DEPTHS),$\
	  $(C1_LOCKSTEP_RUNS),900)

c1-lockstep-long: c0-rtl c1-rtl
	@rm -rf $(C1_LOCKSTEP)/long
	@$(call c1_lockstep,c1_lockstep,$(C1_LOCKSTEP)/long,$(C1_DIR)/design.json,$(C1_LOCKSTEP_DEPTHS),$\
	  $(C1_LOCKSTEP_LONG_RUNS),14400)

# Directed write bus case on a C1 design.json, the built one unless you
# give C1_WRITEBUS_DESIGN. With C1_WRITEBUS_EXPECT_FAIL set, every run must
# fail on the bus moves in its windows, as on C0.
C1_WRITEBUS_DESIGN      ?= $(C1_DIR)/design.json
C1_WRITEBUS_RUNS        ?= bus_flit:1:6000 bus_reset:2:6000
C1_WRITEBUS_EXPECT_FAIL ?=
C1_WRITEBUS_MOVES       := --expect-fail '([0-9]+) of \1 runs failed: (.*, )?window_moves in \1\b'

c1-writebus: c0-rtl $(if $(filter $(C1_DIR)/design.json,$(C1_WRITEBUS_DESIGN)),c1-rtl)
	@rm -rf $(C1_LOCKSTEP)/writebus
	@$(call c1_lockstep,c1_writebus,$(C1_LOCKSTEP)/writebus,$(C1_WRITEBUS_DESIGN),$(C1_LOCKSTEP_DEPTHS),$\
	  $(C1_WRITEBUS_RUNS),300,$(if $(C1_WRITEBUS_EXPECT_FAIL),$(C1_WRITEBUS_MOVES)))

# Plant each mutant in a copy of the C1 RTL, and name a missing file in a
# copy of its design.json. The check must refuse each of them, a mutant at
# depths 2 and 3 through the count that it breaks, and a write bus mutant
# in the directed case too, in every run. Each mutant gives its name, that
# count and the mode of its runs, whose seed and cycles pass on the C1 RTL
# itself.
C1_LOCKSTEP_SELFTEST      := $(C1_LOCKSTEP)/selftest
C1_LOCKSTEP_MUTANTS       := bus_select:bus_moves:random open_seq:bus_moves:random payload_last:bus_moves:random \
                             timer:port_mismatches:timer take:take_errors:random
C1_LOCKSTEP_BUS_MUTANTS   := bus_select open_seq payload_last
C1_LOCKSTEP_MUTANT_random := random:4:40000
C1_LOCKSTEP_MUTANT_timer  := timer:5:150000

c1_lockstep_mutant = python3 -B tests/c1_lockstep/plant.py $(1) --design $(C1_DIR)/design.json --to $(C1_LOCKSTEP_SELFTEST)/$(1) \
  && $(call c1_lockstep,c1_lockstep,$(C1_LOCKSTEP_SELFTEST)/$(1)/work,$(C1_LOCKSTEP_SELFTEST)/$(1)/design.json,2 3,$\
  $(C1_LOCKSTEP_MUTANT_$(3)),900,--expect-fail '2 of 2 runs failed: (.*, )?$(2) in 2\b') || failed=$$((failed + 1));

c1_writebus_mutant = $(call c1_lockstep,c1_writebus,$(C1_LOCKSTEP_SELFTEST)/$(1)/writebus,$\
  $(C1_LOCKSTEP_SELFTEST)/$(1)/design.json,$(C1_LOCKSTEP_DEPTHS),$(C1_WRITEBUS_RUNS),300,$(C1_WRITEBUS_MOVES)) \
  || failed=$$((failed + 1));

c1-lockstep-selftest: c0-rtl c1-rtl
	@rm -rf $(C1_LOCKSTEP_SELFTEST) && mkdir -p $(C1_LOCKSTEP_SELFTEST)/missing
	@failed=0; \
	$(foreach mutant,$(C1_LOCKSTEP_MUTANTS),$(call c1_lockstep_mutant,$(word 1,$(subst :, ,$(mutant))),$\
	  $(word 2,$(subst :, ,$(mutant))),$(word 3,$(subst :, ,$(mutant))))) \
	$(foreach mutant,$(C1_LOCKSTEP_BUS_MUTANTS),$(call c1_writebus_mutant,$(mutant))) \
	sed -e 's#/llrb_slice.sv"#/llrb_slice_missing.sv"#' $(C1_DIR)/design.json > $(C1_LOCKSTEP_SELFTEST)/missing/design.json; \
	$(call c1_lockstep,c1_lockstep,$(C1_LOCKSTEP_SELFTEST)/missing/work,$(C1_LOCKSTEP_SELFTEST)/missing/design.json,1,$\
	  $(C1_LOCKSTEP_MUTANT_random),300,$\
	  --expect-fail 'cannot run: there is no .*llrb_slice_missing.sv') || failed=$$((failed + 1)); \
	total=$$(($(words $(C1_LOCKSTEP_MUTANTS)) + $(words $(C1_LOCKSTEP_BUS_MUTANTS)) + 1)); \
	echo "c1-lockstep-selftest: $$((total - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
