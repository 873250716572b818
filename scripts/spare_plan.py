#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_plan.py  Spare cell mix from measured patches
# ----------------------------------------------------------------------
import argparse
import math
import re
import sys
from collections import Counter

DRIVE = re.compile(r"^([A-Z0-9]+?)(x\d+p?\d*f?|xp\d+)_ASAP7_75t_(L|SL|R)$")
FLOP = "SDFHx1_ASAP7_75t_L"
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_L"
TIEHI = "TIEHIx1_ASAP7_75t_L"


def base_of(master):
    match = DRIVE.match(master)
    if not match:
        raise ValueError(f"cell {master} has no drive and threshold suffix")
    return match.group(1)


def read_cones(path, ring_patterns):
    """Cells and added registers of a patch as the cone file lists them."""
    cells = Counter()
    flops = Counter()
    others = Counter()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell":
                cells[fields[2]] += 1
            elif fields[0] == "register_added":
                name = fields[1].strip("{}")
                master = fields[2]
                if master == PLAIN_FLOP:
                    ring = any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), name)
                               for pattern in ring_patterns)
                    flops["ring_clk" if ring else "core_clk"] += 1
                else:
                    others[master] += 1
    if not cells and not flops:
        raise ValueError(f"{path} lists no patch cell and no added register")
    return cells, flops, others


def drive_value(text):
    """Drive of a cell name's suffix: x1p5 is 1.5, xp33 is 0.33, x6f is 6."""
    text = text.rstrip("f")
    if text.startswith("xp"):
        return float("0." + text[2:])
    return float(text[1:].replace("p", "."))


def lvt(master):
    return re.sub(r"_ASAP7_75t_(SL|R)$", "_ASAP7_75t_L", master)


def main():
    parser = argparse.ArgumentParser(description="Spare cell mix from the cell kinds of measured patches")
    parser.add_argument("--cones", action="append", required=True, metavar="LABEL=FILE",
                        help="cone file of a patch as proved on the netlist; the first is the one whose layout gave the repair and delay figures")
    parser.add_argument("--frozen-cells", type=int, required=True, help="cells of the frozen design")
    parser.add_argument("--share-pct", type=float, required=True, help="spares as a share of the frozen cells")
    parser.add_argument("--repair", type=int, required=True, help="repair buffers of the first patch's layout")
    parser.add_argument("--hold", action="append", required=True, metavar="CELL=COUNT",
                        help="delay cells of the first patch's layout, by cell")
    parser.add_argument("--ring", action="append", default=[], help="name pattern of ring-domain registers")
    parser.add_argument("--clusters", type=int, required=True, help="grid points, one tie cell each")
    parser.add_argument("--min-share-pct", type=float, default=2.0,
                        help="smallest share of the patches' logic cells that gets a spare kind of its own")
    parser.add_argument("--reserve", type=float, default=0.0,
                        help="spares of a kind, at least, for each cell of that kind in the patches after the "
                             "first, which the spares must hold")
    parser.add_argument("--at", action="append", default=[], metavar="PLACE=MODULE",
                        help="cells of the patches after the first that stand in this module of the new "
                             "netlist get spares of their own, one drive up and of the lowest threshold, "
                             "at the place of that name (flow/spares.tcl, SPARE_AT_NETS), as many as the "
                             "reserve asks")
    parser.add_argument("--at-lef", help="cell LEF of the lowest threshold, for the cells that --at may take")
    parser.add_argument("--at-registers", action="append", default=[], metavar="PLACE=PATTERN[,PATTERN]",
                        help="registers added by the patches after the first whose names match get spare flops "
                             "of the core clock at the place of that name, as many as the reserve asks")
    parser.add_argument("--offer", action="append", default=[], metavar="CELL=COUNT:REASON",
                        help="a kind on the grid that the synthesis from the spare kinds needs to be offered, "
                             "with its reason, though the patch may not use it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        patches = []
        for item in args.cones:
            label, _, path = item.partition("=")
            patches.append((label, path) + read_cones(path, args.ring))
        hold = {}
        for item in args.hold:
            cell, _, count = item.partition("=")
            hold[cell] = int(count)
        base_patch = patches[0]
    except (OSError, ValueError) as error:
        print(f"ERROR spare_plan: {error}")
        return 1

    # Shares of all the patches together by function, and the drive of
    # each function's most used cell
    by_base = Counter()
    first_flops = Counter()
    masters = {}
    for label, path, cells, flops, _ in patches:
        for master, count in cells.items():
            base = base_of(master)
            masters.setdefault(base, Counter())[lvt(master)] += count
            by_base[base] += count
        first_flops.update(flops)
    logic_total = sum(by_base.values())
    flop_total = sum(first_flops.values())
    patch_total = logic_total + flop_total
    _, _, first_cells, first_registers, _ = base_patch
    first_total = sum(first_cells.values()) + sum(first_registers.values())
    hold_total = sum(hold.values())

    # Size: spares and their ties as the given share of the frozen cells
    size = round(args.frozen_cells * args.share_pct / 100.0)
    tiehi = max(4, round(0.02 * size))
    room = size - args.clusters - tiehi
    # Repair and delay cells in the first patch's measured ratio
    patch_like = room / (1.0 + (args.repair + hold_total) / first_total)
    logic_room = patch_like * logic_total / patch_total
    flop_room = patch_like * flop_total / patch_total

    kept = {base: count for base, count in by_base.items() if 100.0 * count / logic_total >= args.min_share_pct}
    later = Counter()
    later_flops = Counter()
    for _, _, cells, flops, _ in patches[1:]:
        for master, count in cells.items():
            later[base_of(master)] += count
        later_flops.update(flops)
    if args.reserve:
        for base in later:
            kept.setdefault(base, by_base[base])
    kept_total = sum(kept.values())

    rows = []
    for base in sorted(kept, key=lambda item: (-kept[item], item)):
        count = max(round(logic_room * kept[base] / kept_total), math.ceil(args.reserve * later[base]), 2)
        rows.append((masters[base].most_common(1)[0][0], count, "-", "-", base))
    flop_counts = {}
    for domain in ("core_clk", "ring_clk"):
        count = round(flop_room * first_flops[domain] / flop_total) if flop_total else 0
        flop_counts[domain] = max(count, math.ceil(args.reserve * later_flops[domain]), 2)
        rows.append((FLOP, flop_counts[domain], domain, "-", f"flop, {domain}"))

    # Buffers and delay cells beside the flops of each domain, shared as
    # the flops are
    def beside(cell, count, kind):
        ring = max(1, round(count * flop_counts["ring_clk"] / sum(flop_counts.values())))
        rows.append((cell, count - ring, "-", "beside:core_clk", kind))
        rows.append((cell, ring, "-", "beside:ring_clk", kind))

    # Stronger spares at the places named, for the cells of the named
    # modules: one drive up from the patch's cell, of the lowest threshold
    if args.at:
        if not args.at_lef:
            print("ERROR spare_plan: --at needs --at-lef")
            return 1
        with open(args.at_lef) as handle:
            offered = re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M)
        drives = {}
        for master in offered:
            match = DRIVE.match(master)
            if match:
                drives.setdefault(match.group(1), []).append((drive_value(match.group(2)), master))
        for item in args.at:
            place, _, module = item.partition("=")
            found = Counter()
            for _, path, *_ in patches[1:]:
                with open(path) as handle:
                    for line in handle:
                        fields = line.split()
                        if len(fields) >= 4 and fields[0] == "cell" and fields[3].strip("{}").startswith(module + "."):
                            found[fields[2]] += 1
            if not found:
                print(f"ERROR spare_plan: no patch cell stands in {module}")
                return 1
            for master, count in sorted(found.items()):
                match = DRIVE.match(master)
                base, drive = match.group(1), drive_value(match.group(2))
                choices = sorted(drives.get(base, []))
                if not choices:
                    print(f"ERROR spare_plan: {args.at_lef} has no {base} for {master}")
                    return 1
                stronger = [name for value, name in choices if value > drive]
                same = [name for value, name in choices if value == drive]
                cell = (stronger or same or [choices[-1][1]])[0]
                rows.append((cell, math.ceil(args.reserve * count) if args.reserve else count, "-", f"at:{place}",
                             f"{base}, {module}"))

    # Spare flops at the places named, for the registers that the patches
    # after the first add there
    for item in args.at_registers:
        place, _, patterns = item.partition("=")
        regexes = [re.compile(pattern.replace(".", r"\.").replace("*", ".*")) for pattern in patterns.split(",")]
        count = 0
        for _, path, *_ in patches[1:]:
            with open(path) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) >= 3 and fields[0] == "register_added" and fields[2] == PLAIN_FLOP \
                            and any(regex.fullmatch(fields[1].strip("{}")) for regex in regexes):
                        count += 1
        if not count:
            print(f"ERROR spare_plan: no added register matches {patterns}")
            return 1
        rows.append((FLOP, math.ceil(args.reserve * count) if args.reserve else count, "core_clk", f"at:{place}",
                     f"flop, core_clk, {patterns}"))

    for item in args.offer:
        cell, _, rest = item.partition("=")
        count, _, reason = rest.partition(":")
        if not DRIVE.match(cell) or not count.isdigit() or not reason:
            print(f"ERROR spare_plan: --offer {item} is not CELL=COUNT:REASON")
            return 1
        if any(row[0] == cell for row in rows):
            print(f"ERROR spare_plan: --offer {cell}, which the patches already give a row")
            return 1
        rows.append((cell, int(count), "-", "-", f"{base_of(cell)}, offered: {reason}"))

    beside("BUFx2_ASAP7_75t_L", round(patch_like * args.repair / first_total), "repair buffer")
    for cell, count in sorted(hold.items()):
        beside(cell, round(patch_like * count / first_total), "delay cell")
    rows.append((TIEHI, tiehi, "-", "-", "tie high"))

    spares = sum(row[1] for row in rows)
    with open(args.output, "w") as out:
        out.write("# Generated by scripts/spare_plan.py from "
                  + ", ".join(f"{label} ({path})" for label, path, *_ in patches) + ".\n")
        out.write(f"# {spares} spares and {args.clusters} cluster ties for {args.frozen_cells} frozen cells "
                  f"({100.0 * (spares + args.clusters) / args.frozen_cells:.2f}%).\n")
        out.write(f"# {'cell':<26} {'count':>5}  {'clock':<9} {'place':<16} kind\n")
        for master, count, domain, place, kind in rows:
            out.write(f"{master:<28} {count:>5}  {domain:<9} {place:<16} # {kind}\n")

    print(f"spare_plan: patches {logic_total} logic cells and {flop_total} registers "
          f"({', '.join(f'{d} {c}' for d, c in sorted(first_flops.items()))}); first patch {first_total} cells "
          f"and registers, repair {args.repair}, delay {hold_total}")
    for label, path, cells, flops, others in patches:
        print(f"spare_plan: {label}: {sum(cells.values())} cells "
              f"({', '.join(f'{m} {c}' for m, c in sorted(cells.items()))}), registers "
              f"{', '.join(f'{d} {c}' for d, c in sorted(flops.items()))}"
              + (f", other {dict(others)}" if others else ""))
    print(f"{'kind':<16} {'cell':<26} {'place':<16} {'patches':>8} {'spares':>7}")
    for master, count, domain, place, kind in rows:
        first = by_base.get(kind, "") if domain == "-" else first_flops.get(domain, "")
        print(f"{kind:<16} {master:<26} {place:<16} {first!s:>8} {count:>7}")
    print(f"spare_plan: {spares} spares and {args.clusters} cluster ties, "
          f"{100.0 * (spares + args.clusters) / args.frozen_cells:.2f}% of {args.frozen_cells} frozen cells, "
          f"{args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
