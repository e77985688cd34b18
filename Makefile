# Ammer-LLRB build

TOP      := llrb
BUILD    := build
THREADS  ?= 4

export TMPDIR := /tmp

.PHONY: all model bench synth floorplan place route signoff signoff-b0 signoff-b1 check-bumps ci clean

all: place

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include signoff/scripts.mk
include eco/eco.mk
include eco/b1.mk
include rtl/depth.mk

# Compare the committed bump list with the one the grid stage wrote
check-bumps: place
	tail -n +2 signoff/$(TOP)_bumps.toml | diff - $(BUILD)/$(TOP)/reports/bumps.toml

# Build the hand-off views, run the whole sign-off, the project's own scripts,
# which read its parasitics, and then the B0 and B1 respins with their
# sign-offs. Each part runs even when an earlier one fails, so every miss
# shows.
# Give SIGNOFF_ARGS=--record to renew runs/signoff.csv after a change that
# moves the main figures
SIGNOFF_ARGS ?=

signoff: final handoff check-bumps
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	$(MAKE) signoff-b0 || status=1; \
	$(MAKE) signoff-b1 || status=1; \
	exit $$status

# Build the B0 respin on the A0 layout, prove it, write its hand-off views
# and run its sign-off
signoff-b0: b0 b0-synth b0-equivalence b0-handoff
	signoff run signoff/$(TOP)_b0.toml -j $(THREADS) $(SIGNOFF_ARGS)

# Build the B1 respin on the B0 layout, prove it, write its hand-off views
# and run its sign-off
signoff-b1: b0 b1 b1-synth b1-equivalence b1-handoff
	signoff run signoff/$(TOP)_b1.toml -j $(THREADS) $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/b0 $(BUILD)/b1 $(BUILD)/model
