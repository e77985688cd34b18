# B0 stepping

BUILD       ?= build
B0_DIR      := $(BUILD)/b0
B0_PATCH    := eco/b0_rtl.patch
B0_TB_PATCH := eco/b0_tb.patch

.PHONY: b0-rtl

b0-rtl: $(B0_DIR)/design.json

# Copy the frozen RTL and testbench and apply the patches to the copies
# Patch runs without fuzz but still takes a hunk at another line, so its log
# is checked for offsets too. Either means that the A0 sources are no longer
# the ones that the patch was written against.
$(B0_DIR)/design.json: design.json $(B0_PATCH) $(B0_TB_PATCH) $(sort $(wildcard rtl/*.sv rtl/*.svh)) \
                       $(sort $(wildcard tb/*.sv tb/*.v tb/cells/*.v))
	@echo "b0-rtl: copying rtl/ to $(B0_DIR)/rtl"
	rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb $@
	mkdir -p $(B0_DIR)
	cp -r rtl $(B0_DIR)/rtl
	@echo "b0-rtl: applying $(B0_PATCH)"
	patch -p1 -d $(B0_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(B0_PATCH)) > $(B0_DIR)/patch.log \
	  || { cat $(B0_DIR)/patch.log; echo "b0-rtl: $(B0_PATCH) does not apply to rtl/" >&2; rm -rf $(B0_DIR)/rtl; exit 1; }
	cat $(B0_DIR)/patch.log
	if grep -q -i -E 'offset|fuzz|hunk' $(B0_DIR)/patch.log; then \
	  echo "b0-rtl: $(B0_PATCH) applies only with offsets to rtl/" >&2; rm -rf $(B0_DIR)/rtl; exit 1; \
	fi

	@echo "b0-rtl: copying tb/ to $(B0_DIR)/tb"
	cp -r tb $(B0_DIR)/tb
	@echo "b0-rtl: applying $(B0_TB_PATCH)"
	patch -p1 -d $(B0_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(B0_TB_PATCH)) > $(B0_DIR)/tb_patch.log \
	  || { cat $(B0_DIR)/tb_patch.log; echo "b0-rtl: $(B0_TB_PATCH) does not apply to tb/" >&2; rm -rf $(B0_DIR)/tb; exit 1; }
	cat $(B0_DIR)/tb_patch.log
	if grep -q -i -E 'offset|fuzz|hunk' $(B0_DIR)/tb_patch.log; then \
	  echo "b0-rtl: $(B0_TB_PATCH) applies only with offsets to tb/" >&2; rm -rf $(B0_DIR)/tb; exit 1; \
	fi

	@echo "b0-rtl: writing $@"
	sed -e 's#"rtl/#"$(B0_DIR)/rtl/#' -e 's#"tb/#"$(B0_DIR)/tb/#' design.json > $@.tmp
	mv $@.tmp $@
