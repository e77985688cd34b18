# Ammer-LLRB build

TOP      := llrb
BUILD    := build
THREADS  ?= 4

export TMPDIR := /tmp

.PHONY: all model bench synth floorplan place route signoff signoff-b0 signoff-b1 check-bumps check-a0-release \
        check-a0-release-selftest check-c0-release check-c0-release-selftest signoff-c1 check-c1-release \
        check-c1-release-selftest ci clean

all: place

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include signoff/scripts.mk
include eco/eco.mk
include eco/b1.mk
include c0/c0.mk
include eco/c1.mk
include eco/c1_lockstep.mk
include d0/d0.mk
include rtl/depth.mk

# Compare the committed bump list with the one the grid stage wrote
check-bumps: place
	tail -n +2 signoff/$(TOP)_bumps.toml | diff - $(BUILD)/$(TOP)/reports/bumps.toml

# Build the hand-off views, run the whole sign-off, the project's own scripts,
# which read its parasitics, then the B0 and B1 respins with their
# sign-offs, then the C0 layout with its sign-off and scripts, then the
# C1 respin on the C0 layout with its sign-off, scripts, timer runs on the
# routed netlists, the directed write-bus case, the long lockstep set and
# the idle runs with arb_last moving; then the D0 layout with its sign-off,
# scripts, idle runs, depth runs, depth faults, its testbench on the C1
# RTL and the equivalence that must fail on the C1 netlist, and last the C1
# comparison with release 1.3.
# Each part runs even when an earlier one fails, so every miss shows.
# Give SIGNOFF_ARGS=--record to renew runs/signoff.csv after a change that
# moves the main figures
SIGNOFF_ARGS ?=

signoff: final handoff check-bumps
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	$(MAKE) signoff-b0 || status=1; \
	$(MAKE) check-a0-release || status=1; \
	$(MAKE) signoff-b1 || status=1; \
	$(MAKE) signoff-c0 || status=1; \
	$(MAKE) c0-scripts || status=1; \
	$(MAKE) check-c0-release || status=1; \
	$(MAKE) signoff-c1 || status=1; \
	$(MAKE) c1-scripts || status=1; \
	$(MAKE) c1-timer-netlists || status=1; \
	$(MAKE) c1-writebus || status=1; \
	$(MAKE) c1-lockstep-long || status=1; \
	$(MAKE) c1-idle-moving || status=1; \
	$(MAKE) signoff-d0 || status=1; \
	$(MAKE) d0-scripts || status=1; \
	$(MAKE) d0-idle-moving || status=1; \
	$(MAKE) d0-depth-bench || status=1; \
	$(MAKE) d0-depth-faults || status=1; \
	$(MAKE) d0-bench-c1 || status=1; \
	$(MAKE) d0-equivalence-c1 || status=1; \
	$(MAKE) check-c1-release || status=1; \
	exit $$status

# Time the layouts of A0 to C1 with the allowance between the clock pins
# that their own constraints leave out. A level that misses shows how much
# skew between the pins its layout meets.
CLOCK_PINS_LEVELS := llrb llrb_b0 llrb_b1 llrb_c0 llrb_c1

.PHONY: clock-pins-timing

clock-pins-timing: final b1 c1
	@status=0; \
	for level in $(CLOCK_PINS_LEVELS); do \
	  log=$(BUILD)/signoff/clock_pins_$$level.log; \
	  signoff run signoff/clock_pins/$$level.toml --only timing -j $(THREADS) --out $(BUILD)/signoff/clock_pins_$$level \
	    > $$log 2>&1; \
	  if grep -q -E '^(PASS|FAIL) +slack' $$log; then \
	    echo "clock-pins-timing: $$level: $$(grep -E '^(PASS|FAIL) +slack' $$log)"; grep -E '^ +fail ' $$log || true; \
	  else \
	    echo "clock-pins-timing: $$level: no slack verdict, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Build the B0 respin on the A0 layout, prove it, write its hand-off views
# and run its sign-off
signoff-b0: b0 b0-synth b0-equivalence b0-handoff
	signoff run signoff/$(TOP)_b0.toml -j $(THREADS) $(SIGNOFF_ARGS)

# Build the B1 respin on the B0 layout, prove it, write its hand-off views
# and run its sign-off
signoff-b1: b0 b1 b1-synth b1-equivalence b1-handoff
	signoff run signoff/$(TOP)_b1.toml -j $(THREADS) $(SIGNOFF_ARGS)

# Compare the rebuilt A0 netlist and DEF with those of release 1.0, which
# the B0 and B1 ECO scripts were written against
A0_RELEASE_HASHES := signoff/a0_release.sha256
A0_SAME_VIEWS      = python3 -B signoff/scripts/same_views.py --hashes $(A0_RELEASE_HASHES)

check-a0-release: final
	$(A0_SAME_VIEWS) --folder $(BUILD)/$(TOP)

# See the comparison fail on a DEF with one coordinate moved
check-a0-release-selftest: final
	rm -rf $(BUILD)/a0_release_selftest && mkdir -p $(BUILD)/a0_release_selftest
	cp $(BUILD)/$(TOP)/final.v $(BUILD)/a0_release_selftest/
	sed -e '0,/^DIEAREA ( 0 0 ) ( \([0-9]*\)0 /s//DIEAREA ( 0 0 ) ( \11 /' $(BUILD)/$(TOP)/final.def \
	  > $(BUILD)/a0_release_selftest/final.def
	@if $(A0_SAME_VIEWS) --folder $(BUILD)/a0_release_selftest; then \
	  echo "check-a0-release-selftest: FAIL, an altered DEF passed"; exit 1; \
	else echo "check-a0-release-selftest: PASS, the altered DEF was refused"; fi

# Compare the rebuilt C0 netlist and DEF with those of release 1.2, which
# the C1 ECO script was written against
C0_RELEASE_HASHES := signoff/c0_release.sha256
C0_SAME_VIEWS      = python3 -B signoff/scripts/same_views.py --hashes $(C0_RELEASE_HASHES)

check-c0-release: c0-final
	$(C0_SAME_VIEWS) --folder $(BUILD)/c0

# See the comparison fail on a C0 DEF with one coordinate moved
check-c0-release-selftest: c0-final
	rm -rf $(BUILD)/c0_release_selftest && mkdir -p $(BUILD)/c0_release_selftest
	cp $(BUILD)/c0/final.v $(BUILD)/c0_release_selftest/
	sed -e '0,/^DIEAREA ( 0 0 ) ( \([0-9]*\)0 /s//DIEAREA ( 0 0 ) ( \11 /' $(BUILD)/c0/final.def \
	  > $(BUILD)/c0_release_selftest/final.def
	@if $(C0_SAME_VIEWS) --folder $(BUILD)/c0_release_selftest; then \
	  echo "check-c0-release-selftest: FAIL, an altered DEF passed"; exit 1; \
	else echo "check-c0-release-selftest: PASS, the altered DEF was refused"; fi

# Compare the rebuilt C1 netlist and DEF with those of release 1.3, whose
# function D0 takes on
C1_RELEASE_HASHES := signoff/c1_release.sha256
C1_SAME_VIEWS      = python3 -B signoff/scripts/same_views.py --hashes $(C1_RELEASE_HASHES)

# Build C0 first, because the C1 ECO reads its routed database
check-c1-release: c0-final c1
	$(C1_SAME_VIEWS) --folder $(BUILD)/c1

# See the comparison fail on a C1 DEF with one coordinate moved
check-c1-release-selftest: c0-final c1
	rm -rf $(BUILD)/c1_release_selftest && mkdir -p $(BUILD)/c1_release_selftest
	cp $(BUILD)/c1/final.v $(BUILD)/c1_release_selftest/
	sed -e '0,/^DIEAREA ( 0 0 ) ( \([0-9]*\)0 /s//DIEAREA ( 0 0 ) ( \11 /' $(BUILD)/c1/final.def \
	  > $(BUILD)/c1_release_selftest/final.def
	@if $(C1_SAME_VIEWS) --folder $(BUILD)/c1_release_selftest; then \
	  echo "check-c1-release-selftest: FAIL, an altered DEF passed"; exit 1; \
	else echo "check-c1-release-selftest: PASS, the altered DEF was refused"; fi

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/b0 $(BUILD)/b1 $(BUILD)/c0 $(BUILD)/c1 $(BUILD)/d0 $(BUILD)/model
