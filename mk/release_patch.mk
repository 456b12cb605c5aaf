# =============================================================================
# release_patch.mk  Release 1.2's change, applied to a copy of release 1.1
# =============================================================================

# rtl/, tb/ and model/ hold release 1.1 as it was signed off. Release 1.2
# is that design with the patches of eco/ applied in the order of their
# names. The copy is made afresh whenever a patch or a frozen source
# changes, and a patch that does not apply exactly stops the build.
ECO_SRC      := $(BUILD)/eco/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_FROZEN   := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
ECO_APPLIED  := $(ECO_SRC)/applied

.PHONY: eco-src
eco-src: $(ECO_APPLIED)

$(ECO_APPLIED): $(ECO_PATCHES) $(ECO_FROZEN) mk/release_patch.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --batch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

