# Release 1.3: the error overflow flag, a metal-only change on the spare
# cells of each released level's final database

FIX_SRC := build/fix/src
FIX_PATCH := eco/overflow.patch
FIX_RELEASED := $(wildcard rtl/*.sv tb/*.sv)

.PHONY: fix-src

fix-src: $(FIX_SRC)/.applied

# Lay the patch onto copies of rtl/ and tb/. A hunk that does not apply
# exactly, without fuzz, stops make.
$(FIX_SRC)/.applied: $(call stamped,$(FIX_RELEASED) $(FIX_PATCH)) | $(BUILD)/.exists
	@rm -rf $(FIX_SRC)
	@mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	patch -d $(FIX_SRC) -p1 -F0 --no-backup-if-mismatch < $(FIX_PATCH)
	@touch $@
