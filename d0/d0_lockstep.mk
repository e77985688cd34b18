# D0 lockstep check

# Lockstep simulation of the D0 RTL against C1's, with the harness of the
# C1 check. Every output port is compared in every cycle and every macro
# access at its edge. The write path and write bus of D0 are checked only
# with D0_LOCKSTEP_INTERNALS set, because a D0 change may rename or retime
# the registers that those checks probe. REPLAY_TIMEOUT is written up to
# 0xFFFF, where D0 must keep the C1 timer. The short set runs in CI, the
# long one gives the release record.
D0_LOCKSTEP           ?= $(BUILD)/d0_lockstep
D0_LOCKSTEP_JOBS      ?= $(THREADS)
D0_LOCKSTEP_DEPTHS    ?= 1 2 3
D0_LOCKSTEP_INTERNALS ?=
D0_LOCKSTEP_MODELS    := $(C1_DIR)/tb/cells/ICGx1_ASAP7_75t_R.v $(C1_DIR)/tb/fakeram_256x128.v
D0_LOCKSTEP_RUNS      ?= random:101-106:300000 reset:105-107:300000 timer:107-109:300000 pulse_compare:5:60000 \
                         pulse_update:5:60000 stream9:5:60000 stream17:5:60000 idle:9:60000 bus_flit:1:6000 \
                         bus_reset:2:6000
D0_LOCKSTEP_LONG_RUNS ?= random:1001-1028:1000000 reset:1031-1045:1000000 timer:1046-1060:1000000 \
                         pulse_compare:11-14:200000 pulse_update:15-18:200000 stream9:21-22:200000 \
                         stream17:23-24:200000 idle:31-34:100000 bus_flit:41:20000 bus_reset:42:20000

# Commands of a lockstep set: check name, folder, D0 design.json, depths,
# runs, time-out, then run_check's options
d0_lockstep = $(SCRIPTS_RUN) $(1) --timeout $(6) --log $(2)/$(1).log --out $(2)/$(1).txt $(7) -- \
  python3 -B tests/c1_lockstep/run.py --name $(1) --reference $(C1_DIR)/design.json --reference-stepping c1 \
  --suffix _c1 --design $(3) --design-stepping d0 --limit-ffff $(if $(D0_LOCKSTEP_INTERNALS),--design-internals) \
  --models $(D0_LOCKSTEP_MODELS) --simulator '$(SIM_FILELIST)' --depths $(4) --runs $(5) --jobs $(D0_LOCKSTEP_JOBS) \
  --work $(2) --out $(2)/$(1).txt

.PHONY: d0-lockstep d0-lockstep-long d0-lockstep-selftest

d0-lockstep: c1-rtl d0-rtl
	@rm -rf $(D0_LOCKSTEP)/short
	@$(call d0_lockstep,d0_lockstep,$(D0_LOCKSTEP)/short,$(D0_DIR)/design.json,$(D0_LOCKSTEP_DEPTHS),$\
	  $(D0_LOCKSTEP_RUNS),900)

d0-lockstep-long: c1-rtl d0-rtl
	@rm -rf $(D0_LOCKSTEP)/long
	@$(call d0_lockstep,d0_lockstep,$(D0_LOCKSTEP)/long,$(D0_DIR)/design.json,$(D0_LOCKSTEP_DEPTHS),$\
	  $(D0_LOCKSTEP_LONG_RUNS),14400)

# Plant each D0 mutant of tests/c1_lockstep/plant.py in a copy of the D0
# RTL, and name a missing file in a copy of its design.json. The check must
# refuse each of them, a mutant through port_mismatches in every run, at
# every depth, of the run of its mode. Each run passes on the D0 RTL
# itself.
D0_LOCKSTEP_SELFTEST      := $(D0_LOCKSTEP)/selftest
D0_LOCKSTEP_MUTANTS       ?= $(shell python3 -B tests/c1_lockstep/plant.py --list d0)
D0_LOCKSTEP_MUTANT_random := random:4:40000
D0_LOCKSTEP_MUTANT_reset  := reset:6:40000
D0_LOCKSTEP_MUTANT_timer  := timer:107:300000
D0_LOCKSTEP_PORTS         := --expect-fail '([0-9]+) of \1 runs failed: (.*, )?port_mismatches in \1\b'

d0_lockstep_mutant = python3 -B tests/c1_lockstep/plant.py $(1) --design $(D0_DIR)/design.json --to $(D0_LOCKSTEP_SELFTEST)/$(1) \
  && $(call d0_lockstep,d0_lockstep,$(D0_LOCKSTEP_SELFTEST)/$(1)/work,$(D0_LOCKSTEP_SELFTEST)/$(1)/design.json,$\
  $(D0_LOCKSTEP_DEPTHS),$(D0_LOCKSTEP_MUTANT_$(2)),900,$(D0_LOCKSTEP_PORTS)) || failed=$$((failed + 1));

d0-lockstep-selftest: c1-rtl d0-rtl
	@test -n "$(D0_LOCKSTEP_MUTANTS)" || { echo "d0-lockstep-selftest: FAIL, no D0 mutants listed" >&2; exit 1; }
	@rm -rf $(D0_LOCKSTEP_SELFTEST) && mkdir -p $(D0_LOCKSTEP_SELFTEST)/missing
	@failed=0; \
	$(foreach mutant,$(D0_LOCKSTEP_MUTANTS),$(call d0_lockstep_mutant,$(word 1,$(subst :, ,$(mutant))),$\
	  $(word 2,$(subst :, ,$(mutant))))) \
	sed -e 's#/llrb_slice.sv"#/llrb_slice_missing.sv"#' $(D0_DIR)/design.json > $(D0_LOCKSTEP_SELFTEST)/missing/design.json; \
	$(call d0_lockstep,d0_lockstep,$(D0_LOCKSTEP_SELFTEST)/missing/work,$(D0_LOCKSTEP_SELFTEST)/missing/design.json,1,$\
	  $(D0_LOCKSTEP_MUTANT_random),300,--expect-fail 'cannot run: there is no .*llrb_slice_missing.sv') \
	  || failed=$$((failed + 1)); \
	total=$$(($(words $(D0_LOCKSTEP_MUTANTS)) + 1)); \
	echo "d0-lockstep-selftest: $$((total - failed)) passed, $$failed failed"; \
	test $$failed -eq 0
