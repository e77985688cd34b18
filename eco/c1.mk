# C1 stepping, a metal-only ECO on the routed C0 database

C1_DIR      := $(BUILD)/c1
C1_PATCH    := eco/c1_rtl.patch
C1_TB_PATCH := eco/c1_tb.patch
C1_LEVEL    := $(TOP)_c1
C1_SOURCES   = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(C1_DIR)/design.json)

.PHONY: c1-rtl

c1-rtl: $(C1_DIR)/design.json

# Copy a C0 folder into C1_DIR and apply its patch to the copy, or remove
# the copy and stop
define c1_copy_patched
	@echo "c1-rtl: copying $(C0_DIR)/$(1)/ to $(C1_DIR)/$(1)"
	cp -r $(C0_DIR)/$(1) $(C1_DIR)/$(1)
	@echo "c1-rtl: applying $(2)"
	patch -p1 -d $(C1_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(2)) > $(C1_DIR)/$(1)_patch.log \
	  || { cat $(C1_DIR)/$(1)_patch.log; echo "c1-rtl: $(2) does not apply to the C0 $(1)/" >&2; rm -rf $(C1_DIR)/$(1); exit 1; }
	cat $(C1_DIR)/$(1)_patch.log
	if grep -q -i -E 'offset|fuzz|hunk' $(C1_DIR)/$(1)_patch.log; then \
	  echo "c1-rtl: $(2) applies only with offsets to the C0 $(1)/" >&2; rm -rf $(C1_DIR)/$(1); exit 1; \
	fi
endef

# Copy the C0 RTL and testbench and apply the C1 patches to the copies
$(C1_DIR)/design.json: $(C0_DIR)/design.json $(C1_PATCH) $(C1_TB_PATCH)
	rm -rf $(C1_DIR)/rtl $(C1_DIR)/tb $@
	mkdir -p $(C1_DIR)
	$(call c1_copy_patched,rtl,$(C1_PATCH))
	$(call c1_copy_patched,tb,$(C1_TB_PATCH))
	@echo "c1-rtl: writing $@"
	sed -e 's#"$(C0_DIR)/rtl/#"$(C1_DIR)/rtl/#' -e 's#"$(C0_DIR)/tb/#"$(C1_DIR)/tb/#' $(C0_DIR)/design.json > $@.tmp
	mv $@.tmp $@

# C1 layout ECO on the routed C0 database, its GDS and the layer XOR
# against C0. The C0 database and its extracted wires are inputs only.
C1_REPORTS    := $(C1_DIR)/reports
C1_LOGS       := $(C1_DIR)/logs
C1_C0_ODB     := $(C0_DIR)/final.odb
C1_C0_SPEF    := $(C0_DIR)/final.spef
C1_C0_GDS     := $(C0_DIR)/final.gds
C1_ECO_ENV    := env FLOW_DIR=flow RESULTS=$(C1_DIR) REPORTS=$(C1_REPORTS) SDC=$(FLOW_SDC) \
                 FLOW_STEPPING_SETTINGS=$(C0_SETTINGS) C0_ODB=$(C1_C0_ODB) C0_SPEF=$(C1_C0_SPEF)

.PHONY: c1 c1-eco c1-gds c1-xor

c1: c1-eco c1-gds c1-xor b0-xor-selftest

c1-eco:
	@$(STAGE) c1_eco -l $(C1_LOGS)/c1_eco.log \
	  $(addprefix -i ,$(C1_C0_ODB) $(C1_C0_SPEF) $(FLOW_SDC_ALL) eco/c1_eco.tcl flow/stage_report.tcl $(FLOW_COMMON) \
	    $(C0_SETTINGS)) \
	  -o $(C1_DIR)/final.odb -o $(C1_DIR)/final.def -o $(C1_DIR)/final.v -o $(C1_DIR)/final.spef \
	  -o $(C1_REPORTS)/eco_summary.txt -o $(C1_REPORTS)/spares.txt \
	  -- $(C1_ECO_ENV) $(PNR) eco/c1_eco.tcl
	@cat $(C1_REPORTS)/eco_summary.txt

c1-gds: c1-eco
	@$(STAGE) c1_gds -l $(C1_LOGS)/c1_gds.log \
	  $(addprefix -i ,$(C1_DIR)/final.def flow/gds.py) \
	  -o $(C1_DIR)/final.gds \
	  -- $(GDS_COMMAND) $(C1_DIR)/final.def $(C1_DIR)/final.gds

# Fail where a layer below M1 differs from C0
c1-xor: c1-gds
	@$(STAGE) c1_xor -l $(C1_LOGS)/c1_xor.log \
	  $(addprefix -i ,$(C1_C0_GDS) $(C1_DIR)/final.gds eco/layer_xor.py) \
	  -o $(C1_REPORTS)/layer_xor.txt \
	  -- $(B0_XOR) $(C1_C0_GDS) $(C1_DIR)/final.gds $(C1_REPORTS)/layer_xor.txt
	@cat $(C1_REPORTS)/layer_xor.txt

# Hand-off views of the C1 layout, as for C0
.PHONY: c1-handoff c1-scripts c1-idle-moving signoff-c1

c1-handoff: c1-gds
	$(call handoff_views,c1_handoff,$(C1_DIR))

# The project's sign-off scripts on the C1 layout and its sign-off
# parasitics. The placement and scan chains are those of C0.
c1-scripts:
	$(MAKE) --no-print-directory signoff-scripts PLACE_DEF=$(C0_DIR)/3_place.def PLACE_NETLIST=$(C0_DIR)/3_place.v \
	  FINAL_DEF=$(C1_DIR)/final.def FINAL_NETLIST=$(C1_DIR)/final.v SCAN_LISTING=$(C0_DIR)/reports/scan_chains.txt \
	  PARASITICS=$(BUILD)/signoff/$(C1_LEVEL)/parasitics SCRIPTS_BUILD=$(C1_DIR)/scripts SCRIPTS_DESIGN=$(C1_DIR)/design.json \
	  FLOW_STEPPING_SETTINGS=$(C0_SETTINGS)

# Idle power of C1 and C0 with gaps in the NOP traffic, arb_last held
# still in the gaps and then moving in every cycle of them. Both run the C1
# testbench, which has the stimulus, on each layout with its own sign-off
# parasitics.
C1_IDLE           := $(C1_DIR)/idle_moving
C1_IDLE_STILL     := +idle_gap_percent=25
C1_IDLE_MOVING    := +idle_gap_percent=25 +idle_last_moves
C1_IDLE_LEVELS    := c1:$(C1_DIR):$(BUILD)/signoff/$(C1_LEVEL)/parasitics c0:$(C0_DIR):$(BUILD)/signoff/$(C0_LEVEL)/parasitics

c1-idle-moving: c1-rtl
	@status=0; \
	$(foreach level,$(C1_IDLE_LEVELS),$(foreach stimulus,still moving,\
	  $(call script_idle_power,$(C1_DIR)/design.json $(SCRIPTS_CONFIG),$(C1_IDLE)/$(word 1,$(subst :, ,$(level)))_$(stimulus).txt,$\
	  --stage $(word 2,$(subst :, ,$(level)))/final.v $(word 2,$(subst :, ,$(level)))/final.def $\
	  $(word 3,$(subst :, ,$(level)))/SS.spef --idle-plusargs '$(C1_IDLE_$(shell echo $(stimulus) | tr a-z A-Z))') $\
	  || status=1;)) \
	for level in c1 c0; do \
	  for stimulus in still moving; do \
	    echo "$$level $$stimulus: $$(grep -h '^idle_cell_mw\|^idle_share_pct' $(C1_IDLE)/$${level}_$$stimulus.txt | tr '\n' ' ')"; \
	  done; \
	done | tee $(C1_IDLE)/summary.txt; \
	exit $$status

# Build the C1 layout and views, prove the routed netlist and the C0 one
# against the C1 RTL, and run the sign-off
signoff-c1: c1 c1-synth c1-equivalence c1-equivalence-c0 c1-handoff
	signoff run signoff/$(C1_LEVEL).toml -j $(THREADS) $(SIGNOFF_ARGS)

# The timer run of the C1 testbench on the routed netlists. The C0 one must
# fail at the limit 0xFFFF and the C1 one must pass.
C1_NETLIST_RUN = python3 -B tests/c1_timer/netlist_run.py --design $(C1_DIR)/design.json --plusargs '+test=timer' \
  --kit-models $(KIT_MODELS) --macro-model $(SCRIPTS)/fakeram_256x128.v --simulator '$(SIM_FILELIST)'

.PHONY: c1-timer-netlists

c1-timer-netlists: c1-rtl c1-eco
	@status=0; \
	$(C1_NETLIST_RUN) --netlist $(C0_DIR)/final.v --work $(C1_DIR)/timer_c0 --expect fail \
	  --says 'limit 0xFFFF: no replay timer expiry.*' || status=1; \
	$(C1_NETLIST_RUN) --netlist $(C1_DIR)/final.v --work $(C1_DIR)/timer_c1 --expect pass || status=1; \
	exit $$status
