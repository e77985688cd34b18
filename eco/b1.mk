# B1 stepping

B1_DIR      := $(BUILD)/b1
B1_PATCH    := eco/b1_rtl.patch
B1_TB_PATCH := eco/b1_tb.patch

.PHONY: b1-rtl

b1-rtl: $(B1_DIR)/design.json

# Copy a B0 folder into B1_DIR and apply its patch to the copy, or remove
# the copy and stop
define b1_copy_patched
	@echo "b1-rtl: copying $(B0_DIR)/$(1)/ to $(B1_DIR)/$(1)"
	cp -r $(B0_DIR)/$(1) $(B1_DIR)/$(1)
	@echo "b1-rtl: applying $(2)"
	patch -p1 -d $(B1_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(2)) > $(B1_DIR)/$(1)_patch.log \
	  || { cat $(B1_DIR)/$(1)_patch.log; echo "b1-rtl: $(2) does not apply to the B0 $(1)/" >&2; rm -rf $(B1_DIR)/$(1); exit 1; }
	cat $(B1_DIR)/$(1)_patch.log
	if grep -q -i -E 'offset|fuzz|hunk' $(B1_DIR)/$(1)_patch.log; then \
	  echo "b1-rtl: $(2) applies only with offsets to the B0 $(1)/" >&2; rm -rf $(B1_DIR)/$(1); exit 1; \
	fi
endef

# Copy the B0 RTL and testbench and apply the B1 patches to the copies
$(B1_DIR)/design.json: $(B0_DIR)/design.json $(B1_PATCH) $(B1_TB_PATCH)
	rm -rf $(B1_DIR)/rtl $(B1_DIR)/tb $@
	mkdir -p $(B1_DIR)
	$(call b1_copy_patched,rtl,$(B1_PATCH))
	$(call b1_copy_patched,tb,$(B1_TB_PATCH))
	@echo "b1-rtl: writing $@"
	sed -e 's#"$(B0_DIR)/rtl/#"$(B1_DIR)/rtl/#' -e 's#"$(B0_DIR)/tb/#"$(B1_DIR)/tb/#' $(B0_DIR)/design.json > $@.tmp
	mv $@.tmp $@

# B1 layout ECO on the routed B0 database, its GDS and the layer XOR
# against B0. The B0 database is an input only, as A0's is for B0.
B1_REPORTS    := $(B1_DIR)/reports
B1_LOGS       := $(B1_DIR)/logs
B1_B0_ODB     := $(B0_DIR)/final.odb
B1_B0_GDS     := $(B0_DIR)/final.gds
B1_ECO_ENV    := env FLOW_DIR=flow RESULTS=$(B1_DIR) REPORTS=$(B1_REPORTS) SDC=$(FLOW_SDC) \
                 B0_ODB=$(B1_B0_ODB)

.PHONY: b1 b1-eco b1-gds b1-xor b1-handoff

b1: b1-eco b1-gds b1-xor b0-xor-selftest

b1-eco:
	@$(STAGE) b1_eco -l $(B1_LOGS)/b1_eco.log \
	  $(addprefix -i ,$(B1_B0_ODB) $(FLOW_SDC_ALL) eco/b1_eco.tcl flow/stage_report.tcl $(FLOW_COMMON)) \
	  -o $(B1_DIR)/final.odb -o $(B1_DIR)/final.def -o $(B1_DIR)/final.v -o $(B1_REPORTS)/eco_summary.txt \
	  -- $(B1_ECO_ENV) $(PNR) eco/b1_eco.tcl
	@cat $(B1_REPORTS)/eco_summary.txt

b1-gds: b1-eco
	@$(STAGE) b1_gds -l $(B1_LOGS)/b1_gds.log \
	  $(addprefix -i ,$(B1_DIR)/final.def flow/gds.py) \
	  -o $(B1_DIR)/final.gds \
	  -- $(GDS_COMMAND) $(B1_DIR)/final.def $(B1_DIR)/final.gds

# Fail where a layer below M1 differs from B0
b1-xor: b1-gds
	@$(STAGE) b1_xor -l $(B1_LOGS)/b1_xor.log \
	  $(addprefix -i ,$(B1_B0_GDS) $(B1_DIR)/final.gds eco/layer_xor.py) \
	  -o $(B1_REPORTS)/layer_xor.txt \
	  -- $(B0_XOR) $(B1_B0_GDS) $(B1_DIR)/final.gds $(B1_REPORTS)/layer_xor.txt
	@cat $(B1_REPORTS)/layer_xor.txt

# Hand-off views of the B1 layout, as for A0 and B0
b1-handoff: b1-gds
	$(call handoff_views,b1_handoff,$(B1_DIR))
