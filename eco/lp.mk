# ==========================================================================
# lp.mk
# Patched source copy for the release 1.3 power recovery
# ==========================================================================

LP_SRC     := build/lp/src
LP_STAMP   := build/lp/inputs.sha256

# Applied to the release 1.2 copy, in this order, each where it exists
LP_PATCHES := $(foreach part,model rtl bench,$(wildcard eco/lp/$(part).patch))

.PHONY: lp-src

lp-src: $(LP_SRC)/applied

$(LP_STAMP): $(METAL_SRC)/applied FORCE | build
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(METAL_SRC)/applied $(LP_PATCHES) $(wildcard tests/cases/lp/*) eco/lp.mk \
	    --set "patches=$(LP_PATCHES)"

# The copy is made afresh each time, so no run builds on a failed patch
$(LP_SRC)/applied: $(LP_STAMP)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(METAL_SRC)/. $(LP_SRC)/
	rm -f $(LP_SRC)/applied
	for patch in $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@
