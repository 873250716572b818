# ----------------------------------------------------------------------
# metal.mk  Display priority metal change targets
# ----------------------------------------------------------------------

METAL_BUILD        ?= build/peach_xip_metal

# Hold margin at FF on the routed wires of the metal change, in ps, as the
# ECO keeps on its own (ECO_ROUTED_HOLD_MARGIN)
export METAL_HOLD_MARGIN = 3
METAL_CONFIG       ?= signoff/peach_xip_metal.toml
METAL_PATCHES       = $(wildcard metal/rtl.patch metal/tb.patch)
METAL_RTL_FILES     = $(sort $(wildcard $(METAL_BUILD)/rtl/*.sv))
METAL_SPARE_BUILD   = $(METAL_BUILD)/spare_synth

# The syntheses of the patched RTL run this Makefile again with BUILD set
# to the metal change's folders, whose stage rules would then clash with
# these.
ifeq ($(filter $(METAL_BUILD) $(METAL_SPARE_BUILD),$(BUILD)),)

.PHONY: metal-rtl metal-synth metal-bench metal-spare-synth metal metal-arrivals metal-map-fault metal-clock-fault \
        metal-picture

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
# The modules that the patch is made at are kept whole here as in the
# synthesis from the spare kinds, so that the registers they feed get the
# same names in both.
metal-synth: metal-rtl
	$(MAKE) --no-print-directory synth BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL_FILES)" \
	    SYNTH_KEEP_MODULES="$(METAL_KEEP_MODULES)"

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

# ----------------------------------------------------------------------
# Start: the ECO's routed database
# ----------------------------------------------------------------------
# The change works on copies of the ECO's layout and synthesis, which are
# also the start that the sign-off's frozen check compares with.
METAL_FROZEN       = $(METAL_BUILD)/frozen
METAL_FROZEN_FILES = 6_final.odb 6_final.def 6_final.v

$(METAL_FROZEN)/6_final.%: $(ECO_BUILD)/6_final.% FORCE
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(METAL_FROZEN)/1_synth.v: $(ECO_BUILD)/1_synth.v FORCE
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# ----------------------------------------------------------------------
# Synthesis from the spare kinds
# ----------------------------------------------------------------------
# The patch may use only cells that the layout holds as spares, so the
# changed RTL is synthesized again from those kinds alone. The endpoints
# that change are found against the synthesis of the full library.
# The stronger spares of the plan's at: rows serve cells of the same
# function (scripts/spare_map.py). Synthesis takes the grid's kinds and the
# at: rows' cells in the grid's threshold, so that it may build the request
# modules from the drives that their spares have (a weaker grid kind can
# give those modules another form, with one gate more).
SPARE_KINDS        = $(sort $(shell awk '!/^#/ && NF { sub(/_ASAP7_75t_SL$$/, "_ASAP7_75t_L", $$1); print $$1 }' \
                         $(SPARE_PLAN)))

# The change's modules are kept whole in that synthesis, and the patch is
# made at their outputs, each standing on frozen nets: the ports' requests
# (the grants themselves were merged into the ports' and banks' logic), the
# pointers' frozen next state, the banks' frozen requests, and the frozen
# D nets of the read response's and the payload's bit 2.
METAL_KEEP_MODULES = display_terms display_claim display_order display_busy display_defer display_hold display_record \
                     display_view
METAL_KEEP_INSTANCE = u_crossbar.u_terms u_crossbar.u_claim u_crossbar.u_order u_crossbar.u_busy \
                     u_crossbar.u_defer u_crossbar.u_hold u_crossbar.u_record u_ring_node.u_view u_config_sync.u_view


metal-spare-synth: metal-rtl
	$(MAKE) --no-print-directory synth BUILD=$(METAL_SPARE_BUILD) RTL_FILES="$(METAL_RTL_FILES)" \
	    SYNTH_ONLY_CELLS="$(SPARE_KINDS)" SYNTH_KEEP_MODULES="$(METAL_KEEP_MODULES)"

$(METAL_BUILD)/1_synth.v: metal-synth
$(METAL_SPARE_BUILD)/1_synth.v: metal-spare-synth

# ----------------------------------------------------------------------
# Patch and its map onto the spares
# ----------------------------------------------------------------------
METAL_CONES        = $(METAL_BUILD)/metal_cones.txt
METAL_MAP          = $(METAL_BUILD)/spare_map.txt
METAL_PATCH        = python3 scripts/eco_patch.py --prefix metal --old $(METAL_FROZEN)/1_synth.v \
                     --database $(METAL_FROZEN)/6_final.v --liberty $(ECO_LIBERTY) \
                     --spare-plan $(SPARE_PLAN) --changed-from $(METAL_BUILD)/1_synth.v \
                     --rectify-at $(METAL_KEEP_INSTANCE)

$(METAL_BUILD)/cones.stamp: $(addprefix $(METAL_FROZEN)/,1_synth.v $(METAL_FROZEN_FILES)) \
        $(METAL_BUILD)/1_synth.v $(METAL_SPARE_BUILD)/1_synth.v FORCE
	$(call content_stamp,$(METAL_FROZEN)/1_synth.v $(METAL_FROZEN)/6_final.v $(METAL_BUILD)/1_synth.v \
	    $(METAL_SPARE_BUILD)/1_synth.v $(SPARE_PLAN) scripts/eco_cones.py scripts/eco_patch.py)

$(METAL_CONES): $(METAL_BUILD)/cones.stamp
	$(METAL_PATCH) --new $(METAL_SPARE_BUILD)/1_synth.v --output $@.new --report $(METAL_BUILD)/metal_patch.rpt \
	    > $(METAL_BUILD)/cones.log 2>&1 || { cat $(METAL_BUILD)/cones.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep -vE '^Refuted' $(METAL_BUILD)/cones.log

$(METAL_MAP): $(METAL_CONES) $(METAL_FROZEN)/6_final.def scripts/spare_map.py $(SPARE_PLAN)
	python3 scripts/spare_map.py --cones $(METAL_CONES) --def $(METAL_FROZEN)/6_final.def --plan $(SPARE_PLAN) \
	    --output $@ --report $(METAL_BUILD)/spare_map.rpt

# ----------------------------------------------------------------------
# Connections on the spares, and their proof
# ----------------------------------------------------------------------
# The mapped netlist is proved against the synthesis of the changed RTL
# from the spare kinds before any wire is drawn, by the patch stage's own
# prover: every changed endpoint, and every other one whose cone differs
# from the ECO's layout.
METAL_MAPPED       = $(METAL_BUILD)/6_mapped
METAL_PROOF        = $(METAL_BUILD)/proof

$(METAL_MAPPED).odb: THREADS = $(ECO_THREADS)
$(METAL_MAPPED).odb: $(METAL_MAP) $(METAL_FROZEN)/6_final.odb flow/metal_map.tcl flow/setup.tcl
	STAGE_INPUT=$(METAL_FROZEN)/6_final.odb STAGE_OUT=$(METAL_MAPPED) METAL_CONES=$(METAL_CONES) \
	    METAL_MAP=$(METAL_MAP) taskset -c $(ECO_CORES) $(PNR_RUN) flow/metal_map.tcl > $(METAL_MAPPED).log 2>&1 \
	    || { tail -30 $(METAL_MAPPED).log; exit 1; }
	@grep -E '^Metal ' $(METAL_MAPPED).log

define metal_proof
	$(METAL_PATCH) --new $(METAL_SPARE_BUILD)/1_synth.v --prove-mapped $(1).v --map $(2)
endef

$(METAL_PROOF)/pass: $(METAL_MAPPED).odb
	@mkdir -p $(@D)
	rm -f $@
	$(call metal_proof,$(METAL_MAPPED),$(METAL_MAP)) > $(METAL_PROOF)/proof.log 2>&1 \
	    || { grep -vE '^Refuted' $(METAL_PROOF)/proof.log | tail -5; exit 1; }
	@grep -E '^Mapped proof' $(METAL_PROOF)/proof.log
	touch $@

# ----------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------
METAL_FINAL        = $(METAL_BUILD)/6_final

$(METAL_FINAL).odb: THREADS = $(ECO_THREADS)
$(METAL_FINAL).odb: $(METAL_PROOF)/pass flow/metal_route.tcl
	STAGE_INPUT=$(METAL_MAPPED).odb STAGE_OUT=$(METAL_FINAL) METAL_TOUCHED=$(METAL_MAPPED)_touched.txt \
	    taskset -c $(ECO_CORES) $(PNR_RUN) flow/metal_route.tcl > $(METAL_FINAL).log 2>&1 \
	    || { tail -30 $(METAL_FINAL).log; exit 1; }
	@grep -E '^Metal ' $(METAL_FINAL).log
	python3 scripts/clock_wires.py --before $(METAL_FROZEN)/6_final.def --after $(METAL_FINAL).def

metal: $(METAL_FINAL).odb

# Clock arrivals at the three corners, as the ECO's are taken
METAL_ARRIVALS     = $(METAL_FINAL)_reports/clock_arrivals.tsv

metal-arrivals: $(METAL_ARRIVALS)

$(METAL_ARRIVALS): THREADS = $(ECO_THREADS)
$(METAL_ARRIVALS): $(METAL_FINAL).odb
	STAGE_INPUT=$(METAL_FINAL).odb STAGE_SPEF=$(METAL_FINAL).spef STAGE_OUT=$@ \
	    taskset -c $(ECO_CORES) $(PNR_RUN) flow/eco_arrivals.tcl > $(METAL_FINAL)_arrivals.log 2>&1 \
	    || { tail -30 $(METAL_FINAL)_arrivals.log; exit 1; }

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
METAL_PICTURE      = doc/figures/metal_eco.png

metal-picture: $(METAL_FINAL).odb
	python3 scripts/metal_picture.py --before $(METAL_FROZEN)/6_final.def --after $(METAL_FINAL).def \
	    --map $(METAL_MAP) --lef $(SC_LEF) $(addprefix --lef ,$(filter %_SL_1x_220121a.lef,$(ADDITIONAL_LEFS))) \
	    $(addprefix --lef ,$(MACRO_LEFS)) --output $(METAL_PICTURE)

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------
# A mapped spare with one input left on its tie must fail the proof, and
# a clock wire moved by one track in a copy of the final DEF must fail the
# clock wire comparison.
METAL_FAULT        = $(METAL_BUILD)/fault_map

metal-map-fault: $(METAL_CONES) $(METAL_FROZEN)/6_final.odb
	mkdir -p $(METAL_FAULT)
	python3 scripts/spare_map.py --cones $(METAL_CONES) --def $(METAL_FROZEN)/6_final.def --plan $(SPARE_PLAN) --plant-fault \
	    --output $(METAL_FAULT)/spare_map.txt --report $(METAL_FAULT)/spare_map.rpt | tee $(METAL_FAULT)/map.log
	STAGE_INPUT=$(METAL_FROZEN)/6_final.odb STAGE_OUT=$(METAL_FAULT)/6_mapped METAL_CONES=$(METAL_CONES) \
	    METAL_MAP=$(METAL_FAULT)/spare_map.txt THREADS=$(ECO_THREADS) taskset -c $(ECO_CORES) \
	    $(PNR_RUN) flow/metal_map.tcl > $(METAL_FAULT)/6_mapped.log 2>&1
	grep -E '^Planted fault: ' $(METAL_FAULT)/6_mapped.log
	! $(call metal_proof,$(METAL_FAULT)/6_mapped,$(METAL_FAULT)/spare_map.txt) > $(METAL_FAULT)/proof.log 2>&1
	grep -E '^ERROR eco_patch: the mapped netlist is not proved at [0-9]+ endpoints' $(METAL_FAULT)/proof.log

METAL_CLOCK_FAULT  = $(METAL_BUILD)/fault_clock_wire.def

metal-clock-fault: $(METAL_FINAL).odb
	awk '/^ *- / { clock = 0 } /USE CLOCK/ { clock = 1 } \
	     clock && !moved && /ROUTED/ { sub(/\( [0-9]+ /, "( 1 "); moved = 1 } { print }' \
	    $(METAL_FINAL).def > $(METAL_CLOCK_FAULT)
	! python3 scripts/clock_wires.py --before $(METAL_FROZEN)/6_final.def --after $(METAL_CLOCK_FAULT) \
	    > $(METAL_BUILD)/fault_clock_wire.log
	grep -E '^FAIL  clock net .* has other wires' $(METAL_BUILD)/fault_clock_wire.log

endif
