# Ammer-LLRB build

TOP      := llrb
BUILD    := build
THREADS  ?= 4

export TMPDIR := /tmp

.PHONY: all model bench synth floorplan place route signoff ci clean

all: place

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include signoff/scripts.mk

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/model
