# ----------------------------------------------------------------------
# Makefile  Peach-XIP implementation flow
# ----------------------------------------------------------------------
# Stages run in order: synth, floorplan, place, then the checks equiv,
# early and check-floorplan. Each stage keeps a content stamp of its
# inputs, so make redoes a stage only when what it reads has changed.

include tools/tools.mk
include flow/config.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c

BUILD          ?= build/peach_xip
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES       = $(wildcard $(SDC_DIR)/*.sdc)
SIGNOFF_CONFIG ?= signoff/peach_xip.toml
SIGNOFF_CORES  ?= 12

SYNTH_OUT       = $(BUILD)/synth
NETLIST         = $(BUILD)/1_synth.v
FLOORPLAN       = $(BUILD)/2_floorplan
PLACE           = $(BUILD)/3_place
PICTURE         = $(BUILD)/place.png
CTS             = $(BUILD)/4_cts
DROUTE          = $(BUILD)/5_1_route
ROUTE           = $(BUILD)/5_route
FINAL           = $(BUILD)/6_final
ROUTED_PICTURE  = $(BUILD)/final.png

# Release 1.4's frozen layout (run C18) and its range invalidation ECO
# (run E26), built again from their own commit, are the starts of the
# three designs: the symbol read change is an ECO on each of them
# (FIX_BUILD and ECO_BUILD), and the metal change follows on the second.
RELEASE_COMMIT    = f424f67
RELEASE_TREE      = build/release_1_4
RELEASE_BUILD     = $(RELEASE_TREE)/build/peach_xip
RELEASE_ECO_BUILD = $(RELEASE_TREE)/build/peach_xip_eco
FIX_BUILD         = build/peach_xip_fix
FIX_FINAL         = $(FIX_BUILD)/6_final

export THREADS

.PHONY: all synth floorplan place equiv early check-floorplan check-floorplan-fault \
        flow-ci picture synth-lanes pin-order clean FORCE \
        ci model-test function eco-bench scan-shift scan-shift-fault reset-xcheck reset-xcheck-fault model \
        cts route final gds signoff check-clocks check-clocks-fault check-cells check-cells-fault \
        picture-routed clock-levels clock-picture spare-plan check-spares check-spares-fault spare-picture

all: flow-ci

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stamp holds the digest of a stage's inputs and settings, and is
# rewritten only when that digest changes. The stage before is brought up
# to date first, so that the digest reads its new content.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,LANES=$(LANES) $(SYNTH_ONLY_CELLS) $(SYNTH_KEEP_MODULES))

$(BUILD)/floorplan.stamp: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl \
	    flow/pins.tcl flow/power_grid.tcl flow/scan.tcl $(PIN_ORDER_FILE) flow/config.mk)

$(BUILD)/place.stamp: $(FLOORPLAN).odb FORCE
	$(call content_stamp,$(FLOORPLAN).odb $(SDC_FILES) flow/setup.tcl flow/place.tcl \
	    flow/scan.tcl flow/config.mk)

$(BUILD)/cts.stamp: $(PLACE).odb FORCE
	$(call content_stamp,$(PLACE).odb $(SDC_FILES) flow/setup.tcl flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl \
	    flow/scan.tcl flow/scan_restitch.tcl flow/spares.tcl $(SPARE_PLAN) $(FLOORPLAN).json flow/config.mk)

$(BUILD)/route.stamp: $(CTS).odb FORCE
	$(call content_stamp,$(CTS).odb $(SDC_FILES) flow/setup.tcl flow/corners.tcl flow/route.tcl flow/clock_balance.tcl \
	    flow/config.mk)

$(BUILD)/repair.stamp: $(DROUTE).odb FORCE
	$(call content_stamp,$(DROUTE).odb $(SDC_FILES) flow/setup.tcl flow/corners.tcl flow/route_repair.tcl \
	    $(ROUTED_REPAIR_TCL) flow/config.mk)

$(BUILD)/final.stamp: $(ROUTE).odb FORCE
	$(call content_stamp,$(ROUTE).odb flow/setup.tcl flow/finish.tcl flow/gds_merge.py flow/config.mk)

$(BUILD)/equiv.stamp: $(PLACE).odb FORCE
	$(call content_stamp,$(PLACE).v $(RTL_FILES) tools/equiv.sh tools/equiv.yaml tools/equiv_netlist.tcl,LANES=$(LANES))

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
synth: $(NETLIST)

$(NETLIST): $(BUILD)/synth.stamp
	@mkdir -p $(SYNTH_OUT)
	SYNTH_OUT=$(SYNTH_OUT) SYNTH_NETLIST=$@ RTL_FILES="$(RTL_FILES)" SYNTH_ONLY_CELLS="$(SYNTH_ONLY_CELLS)" \
	    SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" $(SYNTH_RUN) > $(SYNTH_OUT)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@grep -hE 'cells$$|Chip area' $(SYNTH_OUT)/cell_usage.rpt

# Cell counts at other lane counts, by a parameter override in synthesis only
synth-lanes:
	for lanes in 2 3 4; do \
	    $(MAKE) --no-print-directory synth LANES=$$lanes BUILD=$(BUILD)/lanes$$lanes || exit 1; \
	done

# ----------------------------------------------------------------------
# Floorplan, pins, grid and scan flops
# ----------------------------------------------------------------------
floorplan: $(FLOORPLAN).odb

pin-order:
	python3 flow/pin_order.py --output $(PIN_ORDER_FILE)

$(FLOORPLAN).odb: $(BUILD)/floorplan.stamp
	STAGE_INPUT=$(NETLIST) STAGE_OUT=$(FLOORPLAN) $(PNR_RUN) flow/floorplan.tcl > $(FLOORPLAN).log 2>&1 \
	    || { tail -30 $(FLOORPLAN).log; exit 1; }
	@grep -E '^(Outline|Macro row|Scan):' $(FLOORPLAN).log

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
place: $(PLACE).odb

$(PLACE).odb: $(BUILD)/place.stamp
	STAGE_INPUT=$(FLOORPLAN).odb STAGE_OUT=$(PLACE) $(PNR_RUN) flow/place.tcl > $(PLACE).log 2>&1 \
	    || { tail -30 $(PLACE).log; exit 1; }
	@grep -E '^(Timing|Scan chains)' $(PLACE).log

# ----------------------------------------------------------------------
# Clock trees, routing and the final layout
# ----------------------------------------------------------------------
# One heavy run at a time, on eight pinned cores.
PNR_PINNED      = taskset -c $(PNR_CORES) $(PNR_RUN)
$(CTS).odb $(DROUTE).odb $(ROUTE).odb $(FINAL).odb: THREADS = $(PNR_THREADS)

cts: $(CTS).odb

$(CTS).odb: $(BUILD)/cts.stamp
	STAGE_INPUT=$(PLACE).odb STAGE_OUT=$(CTS) FLOORPLAN_JSON=$(FLOORPLAN).json $(PNR_PINNED) flow/cts.tcl \
	    > $(CTS).log 2>&1 \
	    || { tail -30 $(CTS).log; exit 1; }
	@grep -E '^(Timing after|Memories|Clock trunks|Spares)' $(CTS).log

route: $(ROUTE).odb

$(DROUTE).odb: $(BUILD)/route.stamp
	STAGE_INPUT=$(CTS).odb STAGE_OUT=$(DROUTE) $(PNR_PINNED) flow/route.tcl > $(DROUTE).log 2>&1 \
	    || { tail -30 $(DROUTE).log; exit 1; }
	@grep -E '^(Global route|Timing|Antenna|Router)' $(DROUTE).log

# Repair on extracted wires, as a stage of its own on the routed database
$(ROUTE).odb: $(BUILD)/repair.stamp
	STAGE_INPUT=$(DROUTE).odb STAGE_OUT=$(ROUTE) $(PNR_PINNED) flow/route_repair.tcl > $(ROUTE).log 2>&1 \
	    || { tail -30 $(ROUTE).log; exit 1; }
	@grep -E '^(Timing|Antenna|Router)' $(ROUTE).log

final: $(FINAL).odb

$(FINAL).odb: $(BUILD)/final.stamp
	STAGE_INPUT=$(ROUTE).odb STAGE_OUT=$(FINAL) $(PNR_PINNED) flow/finish.tcl > $(FINAL).log 2>&1 \
	    || { tail -30 $(FINAL).log; exit 1; }
	@grep -E '^(Fillers|Final)' $(FINAL).log

gds: $(FINAL).odb

picture: $(PICTURE)

$(PICTURE): $(PLACE).odb flow/picture.tcl
	STAGE_DEF=$(PLACE).def STAGE_PICTURE=$@ $(VIEW_RUN) flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }

picture-routed: $(ROUTED_PICTURE)

# The routed picture is of the frozen design as handed off.
$(ROUTED_PICTURE): $(FIX_FINAL).odb flow/picture.tcl
	STAGE_DEF=$(FIX_FINAL).def STAGE_PICTURE=$@ PICTURE_WIRES=1 PICTURE_WIDTH=1200 $(VIEW_RUN) flow/picture.tcl \
	    > $(BUILD)/picture_routed.log 2>&1 || { tail -20 $(BUILD)/picture_routed.log; exit 1; }

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# Clock tree cells by level with their routed arrivals at SS, and the
# picture of the tree drawn from them
CLOCK_LEVELS   = $(BUILD)/clock_levels
CLOCK_PICTURE  = $(BUILD)/clock_tree.png

clock-levels: $(CLOCK_LEVELS).tsv

$(CLOCK_LEVELS).tsv: $(ROUTE).odb flow/clock_levels.tcl
	STAGE_INPUT=$(ROUTE).odb STAGE_SPEF=$(ROUTE).spef STAGE_OUT=$(CLOCK_LEVELS) $(PNR_RUN) flow/clock_levels.tcl \
	    > $(CLOCK_LEVELS).log 2>&1 || { tail -20 $(CLOCK_LEVELS).log; exit 1; }

clock-picture: $(CLOCK_PICTURE)

$(CLOCK_PICTURE): $(CLOCK_LEVELS).tsv scripts/clock_tree_picture.py
	python3 scripts/clock_tree_picture.py --levels $(CLOCK_LEVELS).tsv --def $(ROUTE).def \
	    $(addprefix --lef ,$(filter %fakeram_256x128.lef %fakeram_256x64.lef %fakeram7_256x32.lef,$(ADDITIONAL_LEFS))) \
	    --output $@

equiv: $(BUILD)/equiv/pass

$(BUILD)/equiv/pass: $(BUILD)/equiv.stamp
	rm -f $@
	BUILD=$(BUILD) RTL_FILES="$(RTL_FILES)" $(EQUIV_RUN)
	touch $@

early: $(PLACE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE).def 2>&1 | tee $(BUILD)/early.log
	@tail -1 $(BUILD)/early.log | grep -q 'SIGNOFF PARTIAL'

check-floorplan: $(PLACE).odb
	python3 scripts/check_floorplan.py --def $(PLACE).def --floorplan $(FLOORPLAN).json \
	    --pin-order $(PIN_ORDER_FILE) --settings flow/config.mk | tee $(BUILD)/check_floorplan.log

# The check must fail on a copy of the layout with one north pin moved to
# the west edge, and must say why.
FAULT_DEF = $(BUILD)/fault_pin_edge.def

check-floorplan-fault: $(PLACE).odb
	awk '/^ *- port0_arvalid \+ NET/ { pin = 1 } \
	     pin && /FIXED \(/ { sub(/FIXED \( -?[0-9]+ -?[0-9]+ \)/, "FIXED ( 12 100000 )"); pin = 0 } \
	     { print }' $(PLACE).def > $(FAULT_DEF)
	! python3 scripts/check_floorplan.py --def $(FAULT_DEF) --floorplan $(FLOORPLAN).json \
	    --pin-order $(PIN_ORDER_FILE) --settings flow/config.mk > $(BUILD)/fault_pin_edge.log
	grep -E '^FAIL +pin sides .*port0_arvalid on west, not north' $(BUILD)/fault_pin_edge.log

# Clock tree targets: insertion and skew of the registers at SS, and every
# register on a port path near the mean arrival at SS, TT and FF.
CLOCK_ARRIVALS = $(ROUTE)_reports/clock_arrivals.tsv
CHECK_CLOCKS   = python3 scripts/check_clocks.py --scene SS=func --scene TT=func_tt --scene FF=func_ff \
                 --clock core_clk --clock ring_clk --max-insertion-ps 300 --max-skew-ps 30 --port-window-ps 30

check-clocks: $(ROUTE).odb
	$(CHECK_CLOCKS) --arrivals $(CLOCK_ARRIVALS) | tee $(BUILD)/check_clocks.log

# The check must fail on a copy of the arrivals with one port register
# moved 40 ps late at SS, and must name it.
FAULT_ARRIVALS = $(BUILD)/fault_clock_arrivals.tsv

check-clocks-fault: $(ROUTE).odb
	awk -F'\t' -v OFS='\t' '!moved && $$1 == "core_clk" && $$2 == "func" && $$5 == 1 { $$4 += 40; moved = 1 } \
	     { print }' $(CLOCK_ARRIVALS) > $(FAULT_ARRIVALS)
	! $(CHECK_CLOCKS) --arrivals $(FAULT_ARRIVALS) > $(BUILD)/fault_clock_arrivals.log
	grep -E '^FAIL  core_clk SS: [0-9]+ port registers, farthest .* \+[0-9.]+ ps from the mean' \
	    $(BUILD)/fault_clock_arrivals.log

# Threshold mix and outline of the final layout
CHECK_CELLS    = python3 scripts/check_cells.py --max-slvt-pct 32 --aspect 2.5 --aspect-tolerance-pct 0.5

check-cells: $(FINAL).odb
	$(CHECK_CELLS) --netlist $(FINAL).v --def $(FINAL).def | tee $(BUILD)/check_cells.log

# The check must fail on a copy of the final DEF with a square die.
FAULT_OUTLINE = $(BUILD)/fault_outline.def

check-cells-fault: $(FINAL).odb
	awk '/^DIEAREA / && !done { print "DIEAREA ( 0 0 ) ( 135540 135540 ) ;"; done = 1; next } { print }' \
	    $(FINAL).def > $(FAULT_OUTLINE)
	! $(CHECK_CELLS) --netlist $(FINAL).v --def $(FAULT_OUTLINE) > $(BUILD)/fault_outline.log
	grep -E '^FAIL  outline .* aspect 1\.0000, target 2\.5000' $(BUILD)/fault_outline.log

# Spare cells: the mix from two patches as proved on the netlist (the
# range invalidation ECO of E17 and the display priority change on E19's
# netlist in its two-gate request form, which the spares must hold twice
# over, the cells of its request modules once more as stronger spares at
# the ports' requests, and spare flops there for the registers that those
# modules read), their reach and state on a layout, and their picture. The
# repair and delay figures are E17's, from its run record.
SPARE_E17_CONES   ?= build/spare_inputs/e17_cones.txt
SPARE_METAL_CONES ?= build/spare_inputs/metal_e19_gates_cones.txt
CHECK_SPARES       = python3 scripts/spare_reach.py --plan $(SPARE_PLAN) --floorplan $(FLOORPLAN).json \
                     --max-reach-um 150 --ring-reach-um 30
SPARE_PICTURE      = doc/figures/spare_cells.png
MACRO_LEFS         = $(filter %fakeram_256x128.lef %fakeram_256x64.lef %fakeram7_256x32.lef,$(ADDITIONAL_LEFS))

spare-plan:
	python3 scripts/spare_plan.py --cones "range invalidation ECO E17=$(SPARE_E17_CONES)" \
	    --cones "display priority on E19=$(SPARE_METAL_CONES)" --frozen-cells 51219 --share-pct 1.5 \
	    --repair 187 --hold HB1xp67_ASAP7_75t_L=121 --hold HB3xp67_ASAP7_75t_L=60 --ring 'u_ring_node.*' \
	    --clusters 87 --reserve 2 --at requests=u_crossbar.u_terms --at requests=u_crossbar.u_claim \
	    --at requests=u_crossbar.u_order --at requests=u_crossbar.u_busy --at requests=u_crossbar.u_defer \
	    --at-registers 'requests=u_crossbar.display_*,u_config_sync.cfg_display_priority*' \
	    --offer 'OA221x2_ASAP7_75t_L=8:request gates in one gate' \
	    --at-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --output $(SPARE_PLAN)

check-spares: $(FINAL).odb
	$(CHECK_SPARES) --def $(FINAL).def | tee $(BUILD)/check_spares.log

# The check must fail on a copy of the final DEF with one spare input moved
# from its cluster's tie to another cluster's.
FAULT_SPARE = $(BUILD)/fault_spare_input.def

check-spares-fault: $(FINAL).odb
	sed -e '0,/( spare_0_0 A )/s/( spare_0_0 A )//' -e 's/^\( *- spare_low_1 \)/\1( spare_0_0 A ) /' \
	    $(FINAL).def > $(FAULT_SPARE)
	! $(CHECK_SPARES) --def $(FAULT_SPARE) > $(BUILD)/fault_spare_input.log
	grep -E '^FAIL  1 spares are in use, first spare_0_0 \(A on spare_low_1' $(BUILD)/fault_spare_input.log

spare-picture: $(FIX_FINAL).odb
	python3 scripts/spare_picture.py --def $(FIX_FINAL).def --floorplan $(FLOORPLAN).json --lef $(SC_LEF) \
	    $(addprefix --lef ,$(filter %_SL_1x_220121a.lef,$(ADDITIONAL_LEFS))) \
	    $(addprefix --lef ,$(MACRO_LEFS)) --output $(SPARE_PICTURE)

# Whole sign-off on the final layout; nothing else heavy runs beside it.
SIGNOFF_OUT      = build/signoff/full
ECO_SIGNOFF_OUT  = build/signoff/full_eco
SIGNOFF_ARGS    ?=

# The whole sign-off of the frozen design, which is the symbol read change
# built as an ECO on release 1.4's layout, and its own checks, then the
# range invalidation ECO on that layout, its sign-off and its own checks,
# then the metal-only change built from the ECO's layout, its sign-off and
# its own checks. Every step runs, and any failure fails the target.
# SIGNOFF_ARGS=--record renews the recorded figures.
ECO_FINAL_DEF    = build/peach_xip_eco/6_final.def
ECO_FINAL_V      = build/peach_xip_eco/6_final.v
METAL_SIGNOFF_OUT = build/signoff/full_metal
METAL_FINAL_DEF  = build/peach_xip_metal/6_final.def
METAL_FINAL_V    = build/peach_xip_metal/6_final.v
RELEASE_FLOORPLAN = $(RELEASE_BUILD)/2_floorplan.json
CHECK_FLOORPLAN  = python3 scripts/check_floorplan.py --floorplan $(RELEASE_FLOORPLAN) \
                   --pin-order $(PIN_ORDER_FILE) --settings flow/config.mk
CHECK_SPARES_RELEASE = python3 scripts/spare_reach.py --plan $(SPARE_PLAN) --floorplan $(RELEASE_FLOORPLAN) \
                   --max-reach-um 150 --ring-reach-um 30

signoff:
	@status=0; \
	if $(MAKE) --no-print-directory fix fix-arrivals; then \
	    signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee build/signoff_full.log || status=1; \
	    $(CHECK_FLOORPLAN) --def $(FIX_FINAL).def --frozen $(RELEASE_BUILD)/6_final.def || status=1; \
	    $(CHECK_CLOCKS) --arrivals $(FIX_ARRIVALS) || status=1; \
	    $(CHECK_CELLS) --netlist $(FIX_FINAL).v --def $(FIX_FINAL).def || status=1; \
	    $(CHECK_SPARES_RELEASE) --def $(FIX_FINAL).def || status=1; \
	    python3 scripts/reset_xcheck.py || status=1; \
	    python3 scripts/scan_shift.py $(FIX_FINAL).v --work build/checks/scan_shift_fix || status=1; \
	else \
	    echo "signoff: the symbol read change did not build"; status=1; \
	fi; \
	if $(MAKE) --no-print-directory eco-synth && $(MAKE) --no-print-directory eco; then \
	    signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee build/signoff_eco.log || status=1; \
	    $(CHECK_FLOORPLAN) --def $(ECO_FINAL_DEF) --frozen $(RELEASE_BUILD)/6_final.def || status=1; \
	    $(CHECK_SPARES_RELEASE) --def $(ECO_FINAL_DEF) || status=1; \
	    $(CHECK_CELLS) --netlist $(ECO_FINAL_V) --def $(ECO_FINAL_DEF) || status=1; \
	    { $(MAKE) --no-print-directory eco-arrivals && $(CHECK_CLOCKS) --arrivals $(ECO_ARRIVALS); } || status=1; \
	    python3 scripts/reset_xcheck.py --design eco/design.json --work build/checks/reset_xcheck_eco || status=1; \
	    python3 scripts/scan_shift.py $(ECO_FINAL_V) --work build/checks/scan_shift_eco || status=1; \
	else \
	    echo "signoff: the ECO did not build"; status=1; \
	fi; \
	if $(MAKE) --no-print-directory metal-synth && $(MAKE) --no-print-directory metal metal-arrivals; then \
	    signoff run $(METAL_CONFIG) $(SIGNOFF_ARGS) --out $(METAL_SIGNOFF_OUT) 2>&1 | tee build/signoff_metal.log || status=1; \
	    $(CHECK_FLOORPLAN) --def $(METAL_FINAL_DEF) --frozen $(ECO_FINAL_DEF) || status=1; \
	    $(CHECK_CELLS) --netlist $(METAL_FINAL_V) --def $(METAL_FINAL_DEF) || status=1; \
	    $(CHECK_CLOCKS) --arrivals $(METAL_ARRIVALS) || status=1; \
	    $(CHECK_SPARES_RELEASE) --def $(METAL_FINAL_DEF) --used || status=1; \
	    python3 scripts/reset_xcheck.py --design metal/design.json --work build/checks/reset_xcheck_metal || status=1; \
	    python3 scripts/scan_shift.py $(METAL_FINAL_V) --work build/checks/scan_shift_metal || status=1; \
	else \
	    echo "signoff: the metal design did not build"; status=1; \
	fi; \
	exit $$status

flow-ci:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

# ----------------------------------------------------------------------
# Model, bench and own checks
# ----------------------------------------------------------------------
model-test:
	python3 -m pytest -q model/tests

# Bench, coverage and mutants through the sign-off command
FUNCTION_OUT = build/signoff/function

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(FUNCTION_OUT) 2>&1 | tee build/function.log
	@tail -1 build/function.log | grep -q 'SIGNOFF PARTIAL'

# Bench of the ECO on its patched RTL and bench copies
ECO_FUNCTION_OUT = build/signoff/eco_function

eco-bench:
	$(MAKE) --no-print-directory eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(ECO_FUNCTION_OUT) 2>&1 \
	    | tee build/eco_function.log
	@tail -1 build/eco_function.log | grep -q 'SIGNOFF PARTIAL'

scan-shift: $(PLACE).odb
	python3 scripts/scan_shift.py $(PLACE).v

# A scan enable tied low on one flop must show as wrong bits in its chain.
scan-shift-fault: $(PLACE).odb
	mkdir -p build/checks
	! python3 scripts/scan_shift.py $(PLACE).v --fault scan-enable > build/checks/scan_shift_fault.log
	grep -E '^FAIL  chain [0-9]+ shifts [0-9]+ bits wrong' build/checks/scan_shift_fault.log

reset-xcheck:
	python3 scripts/reset_xcheck.py

# An output register without its reset must show as an unknown output.
reset-xcheck-fault:
	mkdir -p build/checks
	! python3 scripts/reset_xcheck.py --fault rid > build/checks/reset_xcheck_fault.log
	grep -E '^FAIL  port0_rid unknown' build/checks/reset_xcheck_fault.log

# Murphi models of the miss path, outside CI
model:
	bash proto/run.sh

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
CI_STEPS = model-test function eco-bench metal-bench flow-ci check-floorplan-fault scan-shift scan-shift-fault \
           reset-xcheck reset-xcheck-fault

ci:
	@mkdir -p build
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------
# ECO and hand-off
# ----------------------------------------------------------------------
include flow/fix.mk
include flow/eco.mk
include flow/metal.mk
include flow/handoff.mk

FORCE:
