# ==========================================================================
# reset.mk
# Patched source copy for the release 1.4 reset repairs
# ==========================================================================

RESET_SRC     := build/reset/src
RESET_STAMP   := build/reset/inputs.sha256

# Applied to the release 1.3 copy, in this order, each where it exists
RESET_PATCHES := $(foreach part,model rtl bench,$(wildcard eco/reset/$(part).patch))

.PHONY: reset-src

reset-src: $(RESET_SRC)/applied

$(RESET_STAMP): $(LP_SRC)/applied FORCE | build
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(LP_SRC)/applied $(RESET_PATCHES) eco/reset.mk \
	    --set "patches=$(RESET_PATCHES)"

# The copy is made afresh each time, so no run builds on a failed patch
$(RESET_SRC)/applied: $(RESET_STAMP)
	rm -rf $(RESET_SRC)
	mkdir -p $(RESET_SRC)
	cp -r $(LP_SRC)/. $(RESET_SRC)/
	rm -f $(RESET_SRC)/applied
	for patch in $(RESET_PATCHES); do \
	    patch -d $(RESET_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@
