# Ammer-LLRB build

TOP      := llrb
BUILD    := build
THREADS  ?= 4

export TMPDIR := /tmp

.PHONY: all model bench synth floorplan place route signoff check-bumps ci clean

all: place

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include signoff/scripts.mk
include eco/eco.mk

# Compare the committed bump list with the one the grid stage wrote
check-bumps: place
	tail -n +2 signoff/$(TOP)_bumps.toml | diff - $(BUILD)/$(TOP)/reports/bumps.toml

# Build the hand-off views, run the whole sign-off, then the project's own
# scripts, which read its parasitics. The scripts run even when the sign-off
# fails, so every miss shows.
# Give SIGNOFF_ARGS=--record to renew runs/signoff.csv after a change that
# moves the main figures
SIGNOFF_ARGS ?=

signoff: final handoff check-bumps
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/model
