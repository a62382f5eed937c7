# ==========================================================================
# metal.mk
# Patched source copy for the release 1.2 register change
# ==========================================================================

METAL_SRC     := build/metal/src
METAL_STAMP   := build/metal/inputs.sha256

# Applied to the resynchronization copy, in this order, each where it exists
METAL_PATCHES := $(foreach part,model rtl bench,$(wildcard eco/metal/$(part).patch))

.PHONY: metal-src

metal-src: $(METAL_SRC)/applied

$(METAL_STAMP): $(ECO_SRC)/applied FORCE | build
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(ECO_SRC)/applied $(METAL_PATCHES) $(wildcard tests/cases/metal/*) eco/metal.mk \
	    --set "patches=$(METAL_PATCHES)"

# The copy is made afresh each time, so no run builds on a failed patch
$(METAL_SRC)/applied: $(METAL_STAMP)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/. $(METAL_SRC)/
	rm -f $(METAL_SRC)/applied
	for patch in $(METAL_PATCHES); do \
	    patch -d $(METAL_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@
