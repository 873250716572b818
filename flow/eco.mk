# ----------------------------------------------------------------------
# eco.mk  Range invalidation ECO targets
# ----------------------------------------------------------------------

ECO_PATCHES       ?= $(wildcard eco/rtl.patch eco/tb.patch)
ECO_BUILD         ?= build/peach_xip_eco
ECO_CONFIG        ?= signoff/peach_xip_eco.toml

# The range invalidation ECO is release 1.4's (run E26), built again from
# its commit, with the symbol read change as an ECO on top. Its removed
# cells join the list of excepted cells, which counts from the frozen
# layout that E26 started from.
FROZEN_BUILD      ?= $(RELEASE_ECO_BUILD)
ECO_EXCEPT_BASE   ?= $(RELEASE_ECO_BUILD)/6_final_removed.txt

# Names of the new cells and nets, apart from the eco_ of E26's own
export ECO_PREFIX ?= fix

# New flops that the ECO may hang on one leaf of the frozen tree
export ECO_LEAF_LOADS = 6
# Leaf buffers of new flops that one net of the frozen tree may take
export ECO_FEED_LOADS = 2
# Levels of the frozen tree above the register leaf that feed a new clock
# gate, the gate's cell, and the cell of the buffer between that net and the
# gate (one level more than without the buffer, whose delay takes its place)
export ECO_GATE_LEVELS = 3
export ECO_GATE_CELL = ICGx4_ASAP7_75t_L
export ECO_GATE_TAP_CELL = BUFx12f_ASAP7_75t_SL
# New flops that the ECO may hang on one scan-enable buffer of its own, and
# that buffer's cell (the frozen enable tree's buffers are of LVT)
export ECO_ENABLE_LOADS = 12
export ECO_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
# Hold margin of the delay cells on the routed wires, in ps (sign-off read hold
# at FF 0.6 ps below the stage's own extraction on E3)
export ECO_ROUTED_HOLD_MARGIN = 3
# Hold margin of paths from the inputs, in ps: the routed margin and the
# port driver's delay at FF, which the hand-off models leave out
export ECO_PORT_HOLD_MARGIN = 13
# Clock tail trim on the routed wires (flow/eco.tcl): leaf nets with a
# core_clk sink more than ECO_CLOCK_SKEW_TARGET ps below the latest sink at
# SS take one load cell of ECO_CLOCK_LOAD_CELL a round, for at most
# ECO_CLOCK_TRIM_ROUNDS rounds. The target keeps 1 ps of the clock plan's
# 30 ps in hand for the sign-off's own extraction and the metal change.
export ECO_CLOCK_SKEW_TARGET = 29
export ECO_CLOCK_LOAD_CELL = BUFx4f_ASAP7_75t_L
export ECO_CLOCK_TRIM_ROUNDS = 4

ECO_RTL_FILES      = $(sort $(wildcard $(ECO_BUILD)/rtl/*.sv))
ECO_FROZEN         = $(ECO_BUILD)/frozen
ECO_NETLIST        = $(ECO_BUILD)/1_synth.v
ECO_CONES          = $(ECO_BUILD)/eco_cones.txt
ECO_FINAL          = $(ECO_BUILD)/6_final
ECO_EXCEPT         = $(ECO_BUILD)/frozen_except.toml
ECO_EXCEPT_COPY   ?= signoff/peach_xip_eco.except.toml

.PHONY: eco-rtl eco-synth eco-cones eco eco-except eco-arrivals eco-equiv eco-signoff-lock eco-signoff-layout \
        eco-signoff-function eco-cones-fault eco-patch-fault

# ----------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------
# The frozen rtl/ and tb/ are copied and the patches are applied to the
# copies. Any fuzz, reject or file outside the copies fails the target.
ECO_PATCH_ARGS     = -p1 -d $(ECO_BUILD) --batch --fuzz=0 --no-backup-if-mismatch --reject-file=-
ECO_PATCH_CLEAN    = ^(checking file|patching file) (rtl|tb)/[^/]+$$|^Hunk \#[0-9]+ succeeded at [0-9]+ \(offset -?[0-9]+ lines?\)\.$$

# A change of the frozen RTL itself (ECO_UNPATCHED=1) is built from rtl/
# and tb/ as they stand.
eco-rtl:
	@test -n "$(ECO_PATCHES)$(ECO_UNPATCHED)" || { echo "eco-rtl: no patch in eco/"; exit 1; }
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	    patch $(ECO_PATCH_ARGS) --dry-run < $$patch > $(ECO_BUILD)/patch.log 2>&1 \
	        || { cat $(ECO_BUILD)/patch.log; echo "eco-rtl: $$patch does not apply"; exit 1; }; \
	    if grep -vE '$(ECO_PATCH_CLEAN)' $(ECO_BUILD)/patch.log; then \
	        echo "eco-rtl: $$patch does not apply cleanly to rtl/ and tb/"; exit 1; fi; \
	    patch $(ECO_PATCH_ARGS) < $$patch || exit 1; \
	done

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------
# The same script and stamps as the frozen design, in the ECO's folder.
eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# The synthesis of the patched RTL runs this Makefile again with BUILD set
# to the ECO's folder, whose stage rules would then clash with these.
ifneq ($(BUILD),$(ECO_BUILD))

# ----------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------
# The ECO works on copies, so that a rebuild of the frozen design during
# the run cannot change its start. The copies are the start that the
# sign-off's frozen check compares with.
ECO_FROZEN_FILES   = 1_synth.v 6_final.odb 6_final.def 6_final.v

$(ECO_FROZEN)/%: $(FROZEN_BUILD)/% FORCE
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# ----------------------------------------------------------------------
# Cone comparison
# ----------------------------------------------------------------------
# The patched RTL is copied and synthesized first, and synthesis runs
# again only when its inputs have changed.
$(ECO_NETLIST): eco-synth

ECO_LIBERTY        = $(foreach vt,$(VT_LIST),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(CORNER)_nldm_2*.lib*)) \
                     $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_$(DRIVER_VT)_$(CORNER)_nldm_2*.lib*) \
                     $(ADDITIONAL_LIBS)

$(ECO_BUILD)/cones.stamp: $(addprefix $(ECO_FROZEN)/,$(ECO_FROZEN_FILES)) $(ECO_NETLIST) FORCE
	$(call content_stamp,$(ECO_FROZEN)/1_synth.v $(ECO_FROZEN)/6_final.v $(ECO_NETLIST) scripts/eco_cones.py \
	    scripts/eco_patch.py,ECO_PREFIX=$(ECO_PREFIX))

eco-cones: $(ECO_CONES)

# The patch of the routed netlist, found and proved before the layout
# changes (scripts/eco_patch.py), with its report of the rectification points
ECO_PATCH          = python3 scripts/eco_patch.py --old $(ECO_FROZEN)/1_synth.v \
                     --database $(ECO_FROZEN)/6_final.v --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX)
ECO_PATCH_REPORT   = $(ECO_BUILD)/eco_patch.rpt

$(ECO_CONES): $(ECO_BUILD)/cones.stamp
	$(ECO_PATCH) --new $(ECO_NETLIST) --output $@.new --report $(ECO_PATCH_REPORT) > $(ECO_BUILD)/cones.log 2>&1 \
	    || { cat $(ECO_BUILD)/cones.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep -vE '^Refuted' $(ECO_BUILD)/cones.log

# The patch must stop on a new netlist that uses a cell no library defines,
# and name it, and its proof must refute a patch with one rewired pin left
# on its frozen net.
ECO_FAULT_NETLIST  = $(ECO_BUILD)/fault_unknown_cell.v

eco-cones-fault: $(ECO_NETLIST) $(addprefix $(ECO_FROZEN)/,$(ECO_FROZEN_FILES))
	sed '0,/ AND2x2_ASAP7_75t_L /s// AND2x9_ASAP7_75t_L /' $(ECO_NETLIST) > $(ECO_FAULT_NETLIST)
	! $(ECO_PATCH) --new $(ECO_FAULT_NETLIST) --output $(ECO_BUILD)/fault_cones.txt \
	    --report $(ECO_BUILD)/fault_cones.rpt > $(ECO_BUILD)/fault_cones.log 2>&1
	grep -E '^ERROR eco_patch: .* is a AND2x9_ASAP7_75t_L, which no Liberty file given defines' \
	    $(ECO_BUILD)/fault_cones.log

eco-patch-fault: $(ECO_NETLIST) $(addprefix $(ECO_FROZEN)/,$(ECO_FROZEN_FILES))
	! $(ECO_PATCH) --new $(ECO_NETLIST) --plant-fault --output $(ECO_BUILD)/fault_patch.txt \
	    --report $(ECO_BUILD)/fault_patch.rpt > $(ECO_BUILD)/fault_patch.log 2>&1
	grep -E '^Planted fault: ' $(ECO_BUILD)/fault_patch.log
	grep -E '^ERROR eco_patch: the patch is not proved at [0-9]+ endpoints, first .*, behind the rewired pin ' \
	    $(ECO_BUILD)/fault_patch.log

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
# One run at a time, on the cores and threads that the ECO is given.
ECO_CORES         ?= 8-11
ECO_THREADS       ?= 4

$(ECO_BUILD)/eco.stamp: $(ECO_CONES) FORCE
	$(call content_stamp,$(ECO_FROZEN)/6_final.odb $(ECO_CONES) $(SDC_FILES) flow/setup.tcl flow/eco.tcl \
	    $(RELEASE_BUILD)/2_floorplan.json flow/gds_merge.py flow/config.mk flow/eco.mk)

eco: $(ECO_EXCEPT)

# The cells that the ECO sweeps are excepted from the frozen placement by
# name. The list is written beside the layout, and its committed copy in
# signoff/ is held equal to it by the sign-off.
# Cells that E26 added and the later stage removed were never in the
# frozen layout, so only the removed cells that it holds are listed.
ECO_EXCEPT_START  ?= $(RELEASE_BUILD)/6_final.def

$(ECO_EXCEPT): $(ECO_FINAL).odb
	{ echo '# Generated by make eco from $(strip $(ECO_EXCEPT_BASE) $(ECO_FINAL)_removed.txt): cells of'; \
	  echo '# $(ECO_EXCEPT_START) that the ECO stages removed. Copied into signoff/ by make eco-except.'; \
	  echo '[frozen]'; \
	  echo 'except = ['; \
	  awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	       FILENAME == start && inside && $$1 == "-" { placed[$$2] = 1; next } \
	       FILENAME != start && ($$1 in placed) { print }' \
	      start=$(ECO_EXCEPT_START) $(ECO_EXCEPT_START) $(ECO_EXCEPT_BASE) $(ECO_FINAL)_removed.txt \
	      | sed 's/\\//g; s/.*/    "&",/'; \
	  echo ']'; } > $@

eco-except: $(ECO_EXCEPT)
	cp $(ECO_EXCEPT) $(ECO_EXCEPT_COPY)

$(ECO_FINAL).odb: THREADS = $(ECO_THREADS)
$(ECO_FINAL).odb: $(ECO_BUILD)/eco.stamp
	STAGE_INPUT=$(ECO_FROZEN)/6_final.odb STAGE_OUT=$(ECO_FINAL) ECO_CONES=$(ECO_CONES) FLOORPLAN_JSON=$(RELEASE_BUILD)/2_floorplan.json \
	    taskset -c $(ECO_CORES) $(PNR_RUN) flow/eco.tcl > $(ECO_FINAL).log 2>&1 \
	    || { tail -30 $(ECO_FINAL).log; exit 1; }
	@grep -E '^ECO ' $(ECO_FINAL).log

endif

# ----------------------------------------------------------------------
# Clock arrivals of the ECO layout
# ----------------------------------------------------------------------
ECO_ARRIVALS       = $(ECO_FINAL)_reports/clock_arrivals.tsv

eco-arrivals: $(ECO_ARRIVALS)

$(ECO_ARRIVALS): THREADS = $(ECO_THREADS)
$(ECO_ARRIVALS): $(ECO_FINAL).odb
	STAGE_INPUT=$(ECO_FINAL).odb STAGE_SPEF=$(ECO_FINAL).spef STAGE_OUT=$@ \
	    taskset -c $(ECO_CORES) $(PNR_RUN) flow/eco_arrivals.tcl > $(ECO_FINAL)_arrivals.log 2>&1 \
	    || { tail -30 $(ECO_FINAL)_arrivals.log; exit 1; }
	@grep -E '^Timing ECO extracted' $(ECO_FINAL)_arrivals.log

# ----------------------------------------------------------------------
# Equivalence of the ECO layout with the patched RTL
# ----------------------------------------------------------------------
# The driver proves the netlist of a folder's 3_place.odb with that
# folder's synthesis hints, so the ECO layout and the ECO synthesis are
# given to it in a folder of their own.
ECO_EQUIV_BUILD    = $(ECO_BUILD)/equiv_layout

eco-equiv: $(ECO_FINAL).odb
	rm -rf $(ECO_EQUIV_BUILD)
	mkdir -p $(ECO_EQUIV_BUILD)/synth
	cp $(ECO_FINAL).odb $(ECO_EQUIV_BUILD)/3_place.odb
	cp -r $(ECO_BUILD)/synth/stages $(ECO_EQUIV_BUILD)/synth/stages
	BUILD=$(ECO_EQUIV_BUILD) RTL_FILES="$(ECO_RTL_FILES)" THREADS=$(ECO_THREADS) \
	    taskset -c $(ECO_CORES) $(EQUIV_RUN)

# ----------------------------------------------------------------------
# Sign-off subsets
# ----------------------------------------------------------------------
ECO_SIGNOFF        = build/signoff/peach_xip_eco

eco-signoff-lock:
	signoff run $(ECO_CONFIG) --only lock,design --out $(ECO_SIGNOFF)_lock

eco-signoff-function: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(ECO_SIGNOFF)_function

eco-signoff-layout: $(ECO_FINAL).odb
	signoff run $(ECO_CONFIG) --only equiv,frozen,placement,routing,antenna \
	    --out $(ECO_SIGNOFF)_layout
