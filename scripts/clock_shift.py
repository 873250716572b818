#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_shift.py  Frozen clock sinks moved by the ECO
# ----------------------------------------------------------------------
import argparse
import csv
import math
import re
import sys

COLUMNS = ["clock", "scene", "pin", "latency_ps", "port_path", "sink"]
SCENE = re.compile(r"([a-z]+)(?:_(tt|ff))?")
CORNERS = {None: "SS", "tt": "TT", "ff": "FF"}


class ReportError(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise ReportError(f"{path}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise ReportError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            clock, scene, pin, latency, port_path, sink = row
            if not (clock and pin and sink) or not SCENE.fullmatch(scene) or port_path not in ("0", "1"):
                raise ReportError(f"{path}:{number}: cannot read the line {row}")
            try:
                value = float(latency)
            except ValueError:
                raise ReportError(f"{path}:{number}: latency {latency!r} is not a number") from None
            if not math.isfinite(value):
                raise ReportError(f"{path}:{number}: latency {latency!r} is not finite")
            key = (clock, scene)
            if pin in arrivals.setdefault(key, {}):
                raise ReportError(f"{path}:{number}: {pin} appears twice for {clock} in {scene}")
            arrivals[key][pin] = value
    if not arrivals:
        raise ReportError(f"{path}: no arrivals")
    return arrivals


def order(key):
    clock, scene = key
    mode, corner = SCENE.fullmatch(scene).groups()
    return clock, mode, list(CORNERS).index(corner)


def main():
    parser = argparse.ArgumentParser(description="Frozen clock sinks whose arrival the ECO moved")
    parser.add_argument("--frozen", required=True, help="clock arrival report of the frozen design")
    parser.add_argument("--eco", required=True, help="clock arrival report of the ECO")
    parser.add_argument("--threshold", type=float, default=8.0, help="shift in ps that counts, either way")
    parser.add_argument("--list", action="store_true", help="also list the sinks that moved or are in one report only")
    args = parser.parse_args()

    try:
        frozen = read_arrivals(args.frozen)
        eco = read_arrivals(args.eco)
        if frozen.keys() != eco.keys():
            missing = sorted(frozen.keys() ^ eco.keys())
            raise ReportError(f"clock and scene pairs in one report only: {missing}")
    except (OSError, ReportError) as error:
        print(f"ERROR clock_shift: {error}")
        return 1

    # Shifts by clock and scene
    print(f"clock_shift: {args.eco} against {args.frozen}, threshold {args.threshold:g} ps")
    print(f"{'clock':<10} {'scene':<10} {'corner':<6} {'sinks':>6} {'moved':>6} {'later':>6} "
          f"{'largest':>9}  {'frozen only':>11} {'ECO only':>8}  pin of the largest")
    listed = []
    for clock, scene in sorted(frozen, key=order):
        before = frozen[(clock, scene)]
        after = eco[(clock, scene)]
        shared = before.keys() & after.keys()
        shifts = {pin: after[pin] - before[pin] for pin in shared}
        moved = [pin for pin, shift in shifts.items() if abs(shift) >= args.threshold]
        later = sum(shifts[pin] > 0 for pin in moved)
        largest = max(shifts, key=lambda pin: (abs(shifts[pin]), pin)) if shifts else None
        corner = CORNERS[SCENE.fullmatch(scene).group(2)]
        shift_text = f"{shifts[largest]:+.2f} ps" if largest else "-"
        print(f"{clock:<10} {scene:<10} {corner:<6} {len(shared):>6} {len(moved):>6} {later:>6} "
              f"{shift_text:>9}  {len(before.keys() - shared):>11} {len(after.keys() - shared):>8}  {largest or '-'}")
        listed += [f"moved        {clock}  {scene}  {shifts[pin]:+.2f} ps  {pin}" for pin in sorted(moved)]
        listed += [f"frozen only  {clock}  {scene}  {pin}" for pin in sorted(before.keys() - shared)]
        listed += [f"ECO only     {clock}  {scene}  {pin}" for pin in sorted(after.keys() - shared)]

    if args.list:
        print("\n".join(listed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
