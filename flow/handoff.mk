# ----------------------------------------------------------------------
# handoff.mk  Hand-off views of the three designs
# ----------------------------------------------------------------------

.PHONY: handoff handoff-design handoff-check handoff-check-fault macro-placement

# ----------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------
# The frozen design's views come from the symbol read change on release
# 1.4 (FIX_BUILD). The ECO and the metal change join once their final
# layouts exist, or when HANDOFF_BUILDS names them.
HANDOFF_BUILDS  ?= $(FIX_BUILD) $(if $(wildcard build/peach_xip_eco/6_final.odb),build/peach_xip_eco) \
                   $(if $(wildcard build/peach_xip_metal/6_final.odb),build/peach_xip_metal)

handoff:
	@for build in $(HANDOFF_BUILDS); do \
	    view=$$(basename $$build); test $$build != $(FIX_BUILD) || view=peach_xip; \
	    $(MAKE) --no-print-directory handoff-design BUILD=$$build DESIGN_VIEW=$$view || exit 1; \
	done

# ----------------------------------------------------------------------
# Views of one design
# ----------------------------------------------------------------------
DESIGN_VIEW     ?= $(notdir $(BUILD))
HANDOFF_DIR      = $(BUILD)/handoff
HANDOFF_RUN_DIR  = $(HANDOFF_DIR)/run
HANDOFF_SDC_DIR  = $(HANDOFF_RUN_DIR)/sdc

# Two threads on two pinned cores, one session at a time
HANDOFF_THREADS ?= 2
HANDOFF_CORES   ?= 13-14
HANDOFF_PNR      = taskset -c $(HANDOFF_CORES) $(PNR_RUN)
handoff-design: THREADS = $(HANDOFF_THREADS)

# The platform's extraction rules hold one model (index 0), so the three
# corners get the same parasitics.
HANDOFF_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

HANDOFF_SESSION  = STAGE_INPUT=$(HANDOFF_RUN_DIR)/6_final.odb HANDOFF_SOURCE=$(FINAL).odb \
                   HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(DESIGN_VIEW) HANDOFF_RC_RULES=$(HANDOFF_RC_RULES)
HANDOFF_CORNER   = $(HANDOFF_SESSION) HANDOFF_STEP=corner SDC_DIR=$(HANDOFF_SDC_DIR)

HANDOFF_CHECK    = python3 scripts/handoff_check.py --design $(DESIGN_NAME) --pin-order $(PIN_ORDER_FILE) \
                   --macro-placement doc/macro_placement.txt --modes "$(SDC_MODES)" \
                   --corners "SS TT FF" --model-corners "SS FF"

handoff-design:
	@test -f $(FINAL).odb || { echo "handoff: $(FINAL).odb is missing, build the final layout first"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_SDC_DIR)
# The sessions read a copy of the final layout, taken once it is complete
# (the netlist and GDS are written after the database), and the hand-off
# fails if the layout is rebuilt while it runs.
	test ! $(FINAL).v -ot $(FINAL).odb && test ! $(FINAL).gds -ot $(FINAL).v \
	    || { echo "handoff: $(FINAL).v or .gds is older than the database, the final stage has not finished"; exit 1; }
	cp $(FINAL).odb $(HANDOFF_RUN_DIR)/6_final.odb
	cp $(FINAL).v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	cp $(FINAL).gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
# The timing models are written from a copy of the constraints without the
# port drivers, which would otherwise count into every arc.
	for sdc in $(SDC_DIR)/*.sdc; do \
	    sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(HANDOFF_SDC_DIR)/$$(basename $$sdc); \
	done
	grep -q set_driving_cell $(SDC_DIR)/*.sdc
	! grep -n set_driving_cell $(HANDOFF_SDC_DIR)/*.sdc
# Parasitics of each corner, timing models at the slow and fast corners
	$(HANDOFF_CORNER) CORNER=SS HANDOFF_RC_MODEL=0 HANDOFF_MODEL_MODES="$(SDC_MODES)" \
	    $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_RUN_DIR)/SS.log 2>&1 || { tail -30 $(HANDOFF_RUN_DIR)/SS.log; exit 1; }
	grep -E '^Hand-off' $(HANDOFF_RUN_DIR)/SS.log
	$(HANDOFF_CORNER) CORNER=TT HANDOFF_RC_MODEL=0 HANDOFF_MODEL_MODES="" \
	    $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_RUN_DIR)/TT.log 2>&1 || { tail -30 $(HANDOFF_RUN_DIR)/TT.log; exit 1; }
	grep -E '^Hand-off' $(HANDOFF_RUN_DIR)/TT.log
	$(HANDOFF_CORNER) CORNER=FF HANDOFF_RC_MODEL=0 HANDOFF_MODEL_MODES="$(SDC_MODES)" \
	    $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_RUN_DIR)/FF.log 2>&1 || { tail -30 $(HANDOFF_RUN_DIR)/FF.log; exit 1; }
	grep -E '^Hand-off' $(HANDOFF_RUN_DIR)/FF.log
# Abstract, placement lists and the constraints as timed, on the slow
# corner's parasitics
	$(HANDOFF_SESSION) HANDOFF_STEP=layout CORNER=SS $(HANDOFF_PNR) flow/handoff.tcl \
	    > $(HANDOFF_RUN_DIR)/layout.log 2>&1 || { tail -30 $(HANDOFF_RUN_DIR)/layout.log; exit 1; }
	grep -E '^Hand-off' $(HANDOFF_RUN_DIR)/layout.log
	cmp $(FINAL).odb $(HANDOFF_RUN_DIR)/6_final.odb && cmp $(FINAL).v $(HANDOFF_DIR)/$(DESIGN_NAME).v \
	    && cmp $(FINAL).gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds \
	    || { echo "handoff: $(BUILD) changed while the views were written, run it again"; exit 1; }
	rm $(HANDOFF_RUN_DIR)/6_final.odb
	cp $(PIN_ORDER_FILE) $(HANDOFF_DIR)/pin_order.txt
	$(MAKE) --no-print-directory handoff-check BUILD=$(BUILD)
	cd $(HANDOFF_DIR) && find . -maxdepth 1 -type f ! -name SHA256SUMS -printf '%f\n' | sort | xargs sha256sum > SHA256SUMS

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
handoff-check:
	$(HANDOFF_CHECK) --views $(HANDOFF_DIR) | tee $(HANDOFF_RUN_DIR)/check.log

# The check must fail on a copy of the views with one pin of the abstract
# moved to M4, one macro moved by 0.27 um, and the slow functional model
# in place of the fast one.
HANDOFF_FAULT_DIR = $(HANDOFF_RUN_DIR)/fault

handoff-check-fault:
	rm -rf $(HANDOFF_FAULT_DIR)
	mkdir -p $(HANDOFF_FAULT_DIR)
	cd $(HANDOFF_FAULT_DIR) && find ../.. -maxdepth 1 -type f -exec ln -s {} . \;
	rm $(HANDOFF_FAULT_DIR)/$(DESIGN_NAME).lef $(HANDOFF_FAULT_DIR)/macro_placement.txt \
	    $(HANDOFF_FAULT_DIR)/$(DESIGN_NAME)_func_FF.lib
	awk '/^ *PIN port0_arvalid/ { pin = 1 } pin && /LAYER M[57] ;/ { sub(/M[57]/, "M4"); pin = 0 } { print }' \
	    $(HANDOFF_DIR)/$(DESIGN_NAME).lef > $(HANDOFF_FAULT_DIR)/$(DESIGN_NAME).lef
	awk '!moved && !/^#/ { $$3 = sprintf("%.3f", $$3 + 0.27); moved = 1 } { print }' \
	    $(HANDOFF_DIR)/macro_placement.txt > $(HANDOFF_FAULT_DIR)/macro_placement.txt
	cp $(HANDOFF_DIR)/$(DESIGN_NAME)_func_SS.lib $(HANDOFF_FAULT_DIR)/$(DESIGN_NAME)_func_FF.lib
	! $(HANDOFF_CHECK) --views $(HANDOFF_FAULT_DIR) > $(HANDOFF_FAULT_DIR)/check.log
	grep -E '^FAIL  abstract: port0_arvalid on M4' $(HANDOFF_FAULT_DIR)/check.log
	grep -E '^FAIL  macro placement: .* differs from doc/macro_placement.txt' $(HANDOFF_FAULT_DIR)/check.log
	grep -E '^FAIL  timing model func: .* not faster at FF on ' $(HANDOFF_FAULT_DIR)/check.log

# The committed copy of the frozen design's macro placement
macro-placement:
	@test -n "$(LAYOUT_RUN)" || { echo "macro-placement: name the run of the layout, LAYOUT_RUN=..."; exit 1; }
	{ echo "# Copy of $(HANDOFF_DIR)/macro_placement.txt from run $(LAYOUT_RUN) (make macro-placement)."; \
	  cat $(HANDOFF_DIR)/macro_placement.txt; } > doc/macro_placement.txt
