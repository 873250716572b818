#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_xcheck.py  Four-state check of the outputs after each reset
# ----------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "simulate.sh"
TESTBENCH = ROOT / "tests" / "xcheck" / "reset_xcheck_tb.sv"
SIGNALS = 31

# Each fault deletes one assignment from the reset branch of an output
# register, in a copy of the file.
FAULTS = {
    "rid": ("rtl/host_port.sv", r"rid\s*<=\s*'0;"),
    "ring-out": ("rtl/ring_node.sv", r"ring_out_data\s*<=\s*8'd0;"),
}


def remove_reset(source, pattern):
    lines = source.splitlines(keepends=True)
    for index, line in enumerate(lines):
        if re.fullmatch(rf"\s*{pattern}\s*", line):
            if not any("rst_n)" in earlier for earlier in lines[max(0, index - 4):index]):
                raise ValueError(f"fault: the first '{line.strip()}' is not in a reset branch")
            return "".join(lines[:index] + lines[index + 1:]), index + 1
    raise ValueError(f"fault: no line matches {pattern}")


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the outputs after each reset.")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "reset_xcheck")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design file whose RTL list is simulated")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="run on a copy of the RTL with this output register's reset removed (must fail)")
    args = parser.parse_args()
    started = time.monotonic()

    work = args.work.absolute()
    if args.fault:
        work = work.with_name(f"{work.name}_fault_{args.fault}")
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(args.design.read_text())
        sources = [ROOT / name for name in design["files"]]
        if args.fault:
            name, pattern = FAULTS[args.fault]
            target = ROOT / name
            changed, line = remove_reset(target.read_text(), pattern)
            copy = work / target.name
            copy.write_text(changed)
            if target not in sources:
                raise ValueError(f"fault: {name} is not in the design's file list")
            sources = [copy if path == target else path for path in sources]
            print(f"fault          line {line} of {name} removed, copy in {copy}")
        models = sorted((ROOT / "sim").glob("*.v"))
        missing = [path for path in [*sources, *models, TESTBENCH] if not path.is_file()]
        if missing or not models:
            raise ValueError(f"missing input {missing[0] if missing else 'sim/*.v'}")
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  reset xcheck: {error}")
        return 1

    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in [*models, *sources, TESTBENCH]) + "\n")
    log = work / "simulation.log"
    with open(log, "w") as handle:
        status = subprocess.run(["bash", str(SIMULATE), "rtl", "reset_xcheck_tb", str(file_list)],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode
    text = log.read_text()

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------
    failures = []
    for phase in re.findall(r"^XCHECK PHASE (.*)$", text, re.M):
        print(f"phase          {phase}")
    for closed in re.findall(r"^XCHECK CLOSED (.*)$", text, re.M):
        failures.append(closed)
    signals = re.findall(r"^XCHECK SIGNAL (\S+) (\d+)(?: from (\S+) ns)?$", text, re.M)
    for name, count, first in signals:
        if int(count):
            failures.append(f"{name} unknown at {count} core edges, first at {first} ns")
    edges = re.search(r"^XCHECK EDGES (\d+) of (\d+)", text, re.M)
    if len(signals) != SIGNALS or not edges or int(edges.group(1)) == 0:
        failures.append(f"the run did not finish: {len(signals)} of {SIGNALS} signals reported, see {log}")
    else:
        print(f"checked        {len(signals)} outputs at {edges.group(1)} of {edges.group(2)} core edges")
    if status != 0:
        failures.append(f"the simulator exited with {status}, see {log}")
    print(f"run time       {time.monotonic() - started:.0f} s")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"reset xcheck: FAIL ({len(failures)} problems)")
        return 1
    print("reset xcheck: PASS, no output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
