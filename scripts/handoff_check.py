#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_check.py  Contents of the hand-off views of one design
# ----------------------------------------------------------------------
import argparse
import difflib
import pathlib
import re
import sys

SIGNAL_LAYERS = {"M5", "M7"}
SUPPLY_LAYER = "M9"
OBSTRUCTED = [f"M{index}" for index in range(1, 10)]


def data_lines(path):
    return [line.rstrip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def read_pin_order(path):
    order = {}
    for line in data_lines(path):
        edge, pin = line.split()
        order.setdefault(edge, []).append(pin)
    return order


def read_abstract(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+) ;", body)
        pins[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"LAYER (\S+) ;", body)))
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return macro.group(1) if macro else None, pins, obstructed


def read_model(path):
    text = path.read_text()
    cell = re.search(r'^\s*cell \("?([^")]+)"?\)', text, re.M)
    pins = re.findall(r'^    pin\("([^"]+)"\)', text, re.M)
    # Late clock to output: the first rise value of each rising_edge arc
    # without an sdf_cond, which marks the early one.
    clock_to_output = {}
    for pin, body in re.findall(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}$', text, re.M | re.S):
        if "direction : output;" not in body:
            continue
        for arc in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            if "timing_type : rising_edge;" in arc and "sdf_cond" not in arc:
                value = re.search(r'cell_rise\(\w+\) \{\s*values\("([-0-9.]+)', arc)
                if value:
                    clock_to_output[pin] = max(clock_to_output.get(pin, 0.0), float(value.group(1)))
    return cell.group(1) if cell else None, pins, clock_to_output


def net_totals(path):
    totals = []
    design = None
    with path.open() as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET "):
                totals.append(line.split()[2])
    return design, totals


def main():
    parser = argparse.ArgumentParser(description="Contents of the hand-off views of one design")
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--pin-order", required=True, type=pathlib.Path)
    parser.add_argument("--macro-placement", required=True, type=pathlib.Path, help="committed copy")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--model-corners", required=True)
    args = parser.parse_args()

    failures = []

    def verdict(ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            failures.append(text)

    views = args.views
    design = args.design
    modes = args.modes.split()
    corners = args.corners.split()
    model_corners = args.model_corners.split()

    # ------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------
    names = [f"{design}.lef", f"{design}.gds", f"{design}.v", "macro_placement.txt", "pin_placement.txt",
             "pin_order.txt"]
    names += [f"{design}_{corner}.spef" for corner in corners]
    names += [f"{design}_{mode}.sdc" for mode in modes]
    names += [f"{design}_{mode}_{corner}.lib" for mode in modes for corner in model_corners]
    missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    verdict(not missing, f"files: {len(names) - len(missing)} of {len(names)} present"
            + (f", missing or empty {', '.join(missing)}" if missing else ""))
    if missing:
        print(f"FAIL  handoff: {len(failures)} failing")
        return 1

    order = read_pin_order(args.pin_order)
    ports = [pin for edge in order for pin in order[edge]]

    # ------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------
    macro, pins, obstructed = read_abstract(views / f"{design}.lef")
    verdict(macro == design, f"abstract: macro {macro}")
    absent = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    verdict(not absent and not extra, f"abstract: {len(pins)} pins"
            + (f", missing {', '.join(absent[:5])}" if absent else "")
            + (f", not in the pin order {', '.join(extra[:5])}" if extra else ""))
    for name, (use, layers) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            verdict(layers == {SUPPLY_LAYER}, f"abstract: {name} ({use}) on {', '.join(sorted(layers))}")
        elif not layers or not layers <= SIGNAL_LAYERS:
            verdict(False, f"abstract: {name} on {', '.join(sorted(layers)) or 'no layer'}, not M5 or M7")
    signal = [name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")]
    on_layers = sum(1 for name in signal if pins[name][1] <= SIGNAL_LAYERS)
    print(f"INFO  abstract: {on_layers} of {len(signal)} signal pins on M5 or M7")
    verdict("VDD" in pins and "VSS" in pins, "abstract: supply pins VDD and VSS")
    unobstructed = [layer for layer in OBSTRUCTED if layer not in obstructed]
    verdict(not unobstructed, "abstract: obstructions on M1 to M9"
            + (f", none on {', '.join(unobstructed)}" if unobstructed else ""))

    # ------------------------------------------------------------------
    # Pin order
    # ------------------------------------------------------------------
    placed = {}
    for line in data_lines(views / "pin_placement.txt"):
        edge, pin = line.split()[:2]
        if edge != "area":
            placed.setdefault(edge, []).append(pin)
    for edge in sorted(set(order) | set(placed)):
        expected = order.get(edge, [])
        found = placed.get(edge, [])
        first = next((index for index, (a, b) in enumerate(zip(expected, found)) if a != b),
                     None if len(expected) == len(found) else min(len(expected), len(found)))
        verdict(first is None, f"pin order: {edge} edge, {len(found)} pins"
                + ("" if first is None else f", position {first} differs from {args.pin_order}"))

    # ------------------------------------------------------------------
    # Macro placement
    # ------------------------------------------------------------------
    built = data_lines(views / "macro_placement.txt")
    committed = data_lines(args.macro_placement) if args.macro_placement.is_file() else []
    same = [line.split() for line in built] == [line.split() for line in committed] and bool(built)
    verdict(same, f"macro placement: {len(built)} macros in {views / 'macro_placement.txt'}"
            + ("" if same else f" differs from {args.macro_placement}"))
    if not same:
        for line in difflib.unified_diff(committed, built, str(args.macro_placement), "built", lineterm="", n=0):
            print(f"      {line}")

    # ------------------------------------------------------------------
    # Timing models
    # ------------------------------------------------------------------
    for mode in modes:
        delays = {}
        for corner in model_corners:
            cell, model_pins, delays[corner] = read_model(views / f"{design}_{mode}_{corner}.lib")
            verdict(cell == design and sorted(model_pins) == sorted(ports),
                    f"timing model {mode} {corner}: cell {cell}, {len(model_pins)} pins, "
                    f"{len(delays[corner])} outputs with clock to output")
        # A fast model written beside slow libraries takes their clock to
        # output, so every output must be faster at FF than at SS.
        if "SS" in delays and "FF" in delays:
            slower = sorted(pin for pin in delays["FF"] if pin in delays["SS"]
                            and delays["FF"][pin] >= delays["SS"][pin])
            worst = max(delays["FF"].values(), default=0.0)
            verdict(delays["FF"] and not slower,
                    f"timing model {mode}: clock to output up to {worst:.1f} ps at FF, "
                    f"{max(delays['SS'].values(), default=0.0):.1f} ps at SS"
                    + (f", not faster at FF on {', '.join(slower[:3])}" if slower else ""))

    # ------------------------------------------------------------------
    # Parasitics, constraints and netlist
    # ------------------------------------------------------------------
    totals = {}
    for corner in corners:
        spef_design, totals[corner] = net_totals(views / f"{design}_{corner}.spef")
        verdict(spef_design == design and totals[corner], f"parasitics {corner}: {len(totals[corner])} nets")
    same_rc = len({tuple(values) for values in totals.values()}) == 1
    print(f"INFO  parasitics: net capacitances {'equal' if same_rc else 'differ'} across {', '.join(corners)}")

    for mode in modes:
        text = (views / f"{design}_{mode}.sdc").read_text()
        clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
        delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
        sources = re.findall(r"^\s*source\s", text, re.M)
        verdict(clocks and delays and not sources,
                f"constraints {mode}: clocks {', '.join(clocks) or 'none'}, {delays} port delays"
                + (", sources other files" if sources else ""))

    netlist = (views / f"{design}.v").read_text()
    verdict(re.search(rf"^module {design}\b", netlist, re.M) is not None, f"netlist: module {design}")

    print(f"{'PASS' if not failures else 'FAIL'}  handoff: {len(failures)} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
