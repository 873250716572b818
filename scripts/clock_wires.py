#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_wires.py  Clock nets of two layouts compared wire by wire
# ----------------------------------------------------------------------
import argparse
import re
import sys


def clock_nets(path):
    """Pins and wiring of every net of clock use, by name."""
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    nets = {}
    for block in text[start:end].split(";"):
        header = re.match(r"\s*-\s+(\S+)", block)
        if not header or not re.search(r"\+\s+USE\s+CLOCK", block):
            continue
        body = " ".join(block.split())
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+ ROUTED")[0]))
        wiring = body.split("+ ROUTED", 1)[1] if "+ ROUTED" in body else ""
        nets[header.group(1)] = (pins, wiring)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Fails when any clock net's pins or wires differ between two DEFs")
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    args = parser.parse_args()
    try:
        before = clock_nets(args.before)
        after = clock_nets(args.after)
    except (OSError, ValueError) as error:
        print(f"ERROR clock_wires: {error}")
        return 1
    if not before:
        print(f"ERROR clock_wires: {args.before} has no net of clock use")
        return 1

    problems = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            problems.append(f"{name} is gone")
        elif name not in before:
            problems.append(f"{name} is new")
        elif before[name][0] != after[name][0]:
            problems.append(f"{name} has other pins")
        elif before[name][1] != after[name][1]:
            problems.append(f"{name} has other wires")
    segments = sum(wiring.count("NEW") + 1 for _, wiring in before.values() if wiring)
    for problem in problems[:20]:
        print(f"FAIL  clock net {problem}")
    print(f"clock_wires: {'FAIL' if problems else 'PASS'}, {len(before)} clock nets of {args.before} "
          f"({segments} wire pieces), {len(problems)} differ in {args.after}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
