#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equiv.sh  Equivalence of the placed netlist against the RTL
# ----------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. Only
# exit 0 passes.
set -euo pipefail

work=$(realpath -m "$BUILD/equiv")
rm -rf "$work"
mkdir -p "$work/in" "$work/out"

libs=()
for vt in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs+=($(ls "$LIB_DIR"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*))
    done
done
libs+=("$LIB_DIR"/fakeram_256x128.lib "$LIB_DIR"/fakeram_256x64.lib "$LIB_DIR"/fakeram7_256x32.lib)
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

# Reference: the RTL at the flow's lane count, without scan outputs
gatesyn ref --top peach_xip -G "LANES=$LANES" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/ref.findings" --threads "$THREADS" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# Every x of the reference must be matched by the netlist whatever value it
# holds (golden_x free). The reference's x findings (case defaults that
# synthesis leaves open) are listed, and the proof shows that none of them
# reaches a register or an output.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref.findings"; then
    echo "equivalence: golden_x free, with these findings of the reference:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/ref.findings"
fi

# Candidate: the placed netlist, without scan outputs and taps
EQUIV_DB="$BUILD/3_place.odb" EQUIV_NETLIST="$work/in/net.v" \
    laypnr -exit -no_init -no_splash -threads "$THREADS" tools/equiv_netlist.tcl > "$work/netlist.log" 2>&1
cp -r "$BUILD/synth/stages" "$work/in/stages"

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|LIBERTY_FILES|[${liberty%, }]|" -e "s|WALL_S|$EQUIV_WALL_S|" -e "s|THREADS|$THREADS|" \
    -e "s|GOLDEN_X|$golden_x|" \
    tools/equiv.yaml > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > out/eqcheck.out 2>&1 || status=$?
tail -5 out/eqcheck.out
if [ "$status" -ne 0 ]; then
    echo "equivalence: eqcheck exit $status (only 0 passes)" >&2
    exit 1
fi
