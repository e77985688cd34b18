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
