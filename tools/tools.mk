# ----------------------------------------------------------------------
# tools.mk  Tool commands and their options
# ----------------------------------------------------------------------
# The flow Makefile names each step by the variables here, so a change of
# tool touches only this folder.

THREADS        ?= 6

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The run record turns a constraint that fails or matches nothing into a
# non-zero exit.
SYNTH           = gatesyn
SYNTH_RUN       = $(SYNTH) --run-record $(SYNTH_OUT)/run.json tools/synth.tcl

# ----------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------
PNR             = laypnr
PNR_RUN         = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# The router's own repair on extracted wires, sourced by the repair stage
export ROUTED_REPAIR_TCL = tools/routed_repair.tcl

# Pictures come from the open tool, which can draw without a display.
VIEW_RUN        = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) -gui

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------
# The driver writes the reference, the candidate and the job, then proves.
EQUIV_RUN       = bash tools/equiv.sh
export EQUIV_WALL_S ?= 1800

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
SIM             = poppy
