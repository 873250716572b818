# ----------------------------------------------------------------------
# metal.mk  Display priority metal change targets
# ----------------------------------------------------------------------

METAL_BUILD        ?= build/peach_xip_metal
METAL_CONFIG       ?= signoff/peach_xip_metal.toml
METAL_PATCHES       = $(wildcard metal/rtl.patch metal/tb.patch)
METAL_RTL_FILES     = $(sort $(wildcard $(METAL_BUILD)/rtl/*.sv))

# The synthesis of the patched RTL runs this Makefile again with BUILD set
# to the metal change's folder, whose stage rules would then clash with these.
ifneq ($(BUILD),$(METAL_BUILD))

.PHONY: metal-rtl metal-synth metal-bench

# ----------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------
# The frozen rtl/ and tb/ are copied, the ECO's patches are applied as
# eco-rtl applies them, and the metal change's patches follow. These are
# made against the ECO's patched copies, so any offset in them fails too.
METAL_PATCH_ARGS    = -p1 -d $(METAL_BUILD) --batch --fuzz=0 --no-backup-if-mismatch --reject-file=-
METAL_PATCH_EXACT   = ^(checking file|patching file) (rtl|tb)/[^/]+$$

define metal_apply
	@for patch in $(1); do \
	    patch $(METAL_PATCH_ARGS) --dry-run < $$patch > $(METAL_BUILD)/patch.log 2>&1 \
	        || { cat $(METAL_BUILD)/patch.log; echo "metal-rtl: $$patch does not apply"; exit 1; }; \
	    if grep -vE '$(2)' $(METAL_BUILD)/patch.log; then \
	        echo "metal-rtl: $$patch does not apply cleanly to rtl/ and tb/"; exit 1; fi; \
	    patch $(METAL_PATCH_ARGS) < $$patch || exit 1; \
	done
endef

metal-rtl:
	@test -f eco/rtl.patch -a -f eco/tb.patch || { echo "metal-rtl: the ECO's patches are missing"; exit 1; }
	rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/tb
	mkdir -p $(METAL_BUILD)
	cp -r rtl tb $(METAL_BUILD)/
	$(call metal_apply,eco/rtl.patch eco/tb.patch,$(ECO_PATCH_CLEAN))
	$(call metal_apply,$(METAL_PATCHES),$(METAL_PATCH_EXACT))

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------
# The same script and stamps as the frozen design, in the change's folder.
metal-synth: metal-rtl
	$(MAKE) --no-print-directory synth BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL_FILES)"

# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------
# The ECO's bench and the metal change's cases on the patched copies
METAL_FUNCTION_OUT  = build/signoff/metal_function

metal-bench:
	$(MAKE) --no-print-directory metal-rtl
	signoff run $(METAL_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(METAL_FUNCTION_OUT) 2>&1 \
	    | tee build/metal_function.log
	@tail -1 build/metal_function.log | grep -q 'SIGNOFF PARTIAL'

endif
