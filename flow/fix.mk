# ----------------------------------------------------------------------
# fix.mk  Symbol read change as an ECO on release 1.4
# ----------------------------------------------------------------------

.PHONY: release-base fix fix-except fix-arrivals

# Release 1.4's tree is taken from its commit and built by its own Makefile
# and scripts, so that its frozen layout and its ECO come out as they were
# signed off (runs C18 and E26). The parent's make variables are kept out of
# that build.
RELEASE_DONE  = $(RELEASE_TREE)/built
RELEASE_FILES = $(addprefix $(RELEASE_BUILD)/,1_synth.v 6_final.odb 6_final.def 6_final.v 2_floorplan.json) \
                $(addprefix $(RELEASE_ECO_BUILD)/,1_synth.v 6_final.odb 6_final.def 6_final.v 6_final_removed.txt)
RELEASE_MAKE  = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u THREADS make

release-base: $(RELEASE_DONE)

$(RELEASE_FILES): $(RELEASE_DONE) ;

$(RELEASE_DONE):
	@git cat-file -e $(RELEASE_COMMIT)^{commit} \
	    || { echo "release-base: commit $(RELEASE_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_TREE)
	mkdir -p $(RELEASE_TREE)
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_TREE)
	cd $(RELEASE_TREE) && $(RELEASE_MAKE) final > $(CURDIR)/$(RELEASE_TREE).log 2>&1 \
	    && $(RELEASE_MAKE) eco >> $(CURDIR)/$(RELEASE_TREE).log 2>&1 \
	    || { tail -30 $(CURDIR)/$(RELEASE_TREE).log; exit 1; }
	@grep -E '^(Final|ECO cells added|ECO nets rerouted)' $(RELEASE_TREE).log
	touch $@

# The change on the frozen layout is the ECO stage of flow/eco.mk in a
# folder of its own, with rtl/ and tb/ as they stand and no patch. Its
# sign-off configuration is the frozen design's. The change on E26 is the
# ECO design's own stage (flow/eco.mk).
FIX_ARRIVALS  = $(FIX_FINAL)_reports/clock_arrivals.tsv
FIX_MAKE      = $(MAKE) --no-print-directory ECO_BUILD=$(FIX_BUILD) FROZEN_BUILD=$(RELEASE_BUILD) \
                ECO_PATCHES= ECO_UNPATCHED=1 ECO_EXCEPT_BASE= ECO_CONFIG=signoff/peach_xip.toml \
                ECO_EXCEPT_COPY=signoff/peach_xip.except.toml

fix: release-base
	$(FIX_MAKE) eco-synth
	$(FIX_MAKE) eco

fix-except: fix
	$(FIX_MAKE) eco-except

fix-arrivals: fix
	$(FIX_MAKE) eco-arrivals
