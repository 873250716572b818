#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_cells.py  SLVT share and outline aspect ratio
# ----------------------------------------------------------------------
import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\S+_ASAP7_75t_(L|SL|R|SRAM)$")


def is_logic(master):
    return not master.startswith(PHYSICAL) and not master.startswith("fakeram")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    points = [tuple(map(int, point)) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if len(points) > 2 and len(points) != 4:
        raise ValueError(f"{path}: DIEAREA is no rectangle ({len(points)} points)")
    scale = int(units.group(1))
    width = (max(xs) - min(xs)) / scale
    height = (max(ys) - min(ys)) / scale

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS says {section.group(1)}, found {len(masters)}")
    return width, height, [master for master in masters if is_logic(master)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)
    return [master for master in masters
            if master not in ("module", "input", "output", "wire", "inout", "assign") and is_logic(master)]


def shares(masters, source):
    counts = {}
    for master in masters:
        match = CELL_NAME.match(master)
        if not match:
            raise ValueError(f"{source}: cell {master} has no known threshold suffix")
        counts[THRESHOLDS[match.group(1)]] = counts.get(THRESHOLDS[match.group(1)], 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Threshold mix and outline of the final layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="width over height")
    parser.add_argument("--aspect-tolerance-pct", type=float, required=True)
    args = parser.parse_args()

    failures = []

    def verdict(ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            failures.append(text)

    try:
        width, height, def_masters = read_def(args.def_file)
        netlist_masters = read_netlist(args.netlist)
        def_counts = shares(def_masters, args.def_file)
        netlist_counts = shares(netlist_masters, args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        return 1

    if not def_masters or height <= 0:
        print("FAIL  input: no logic cells or an empty outline")
        return 1

    verdict(def_counts == netlist_counts,
            f"netlist and DEF agree: {sum(netlist_counts.values())} and {sum(def_counts.values())} logic cells")
    total = sum(def_counts.values())
    for name in sorted(def_counts):
        print(f"INFO  {name}: {def_counts[name]} cells, {100 * def_counts[name] / total:.1f}%")
    slvt = 100 * def_counts.get("SLVT", 0) / total
    verdict(slvt <= args.max_slvt_pct, f"SLVT share {slvt:.1f}% of {total} cells, limit {args.max_slvt_pct:.0f}%")

    ratio = width / height
    error = 100 * abs(ratio - args.aspect) / args.aspect
    verdict(error <= args.aspect_tolerance_pct,
            f"outline {width:.3f} x {height:.3f} um, aspect {ratio:.4f}, target {args.aspect:.4f} "
            f"within {args.aspect_tolerance_pct}%")

    print(f"{'FAIL' if failures else 'PASS'}  cells: {len(failures)} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
