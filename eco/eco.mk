# B0 stepping

BUILD    ?= build
B0_DIR   := $(BUILD)/b0
B0_PATCH := eco/b0_rtl.patch

.PHONY: b0-rtl

b0-rtl: $(B0_DIR)/design.json

# Copy the frozen RTL and apply the patch to the copy
# Patch runs without fuzz but still takes a hunk at another line, so its log
# is checked for offsets too. Either means that the A0 RTL is no longer the
# one that the patch was written against.
$(B0_DIR)/design.json: design.json $(B0_PATCH) $(sort $(wildcard rtl/*.sv rtl/*.svh))
	@echo "b0-rtl: copying rtl/ to $(B0_DIR)/rtl"
	rm -rf $(B0_DIR)/rtl $@
	mkdir -p $(B0_DIR)
	cp -r rtl $(B0_DIR)/rtl
	@echo "b0-rtl: applying $(B0_PATCH)"
	patch -p1 -d $(B0_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(B0_PATCH)) > $(B0_DIR)/patch.log \
	  || { cat $(B0_DIR)/patch.log; echo "b0-rtl: $(B0_PATCH) does not apply to rtl/" >&2; rm -rf $(B0_DIR)/rtl; exit 1; }
	cat $(B0_DIR)/patch.log
	if grep -q -i -E 'offset|fuzz|hunk' $(B0_DIR)/patch.log; then \
	  echo "b0-rtl: $(B0_PATCH) applies only with offsets to rtl/" >&2; rm -rf $(B0_DIR)/rtl; exit 1; \
	fi

	@echo "b0-rtl: writing $@"
	sed 's#"rtl/#"$(B0_DIR)/rtl/#' design.json > $@.tmp
	mv $@.tmp $@
