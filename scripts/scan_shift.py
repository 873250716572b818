#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation of a netlist
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "simulate.sh"
TESTBENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
KIT_SUFFIX = "_ASAP7_75t_R"
NETLIST_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
GATE_CELL = re.compile(r"^AND2x")
MARGIN = 16
SEED = 1
FAULTS = ("cut", "swap", "scan-enable", "lockup")


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
class Cells:
    """Pin directions and kinds of the kit's cells, and a renamed copy of
    their models for the simulator."""

    def __init__(self, kit, own_modules):
        self.outputs = {}
        self.kind = {}
        units = []
        notices = []
        primitives = set()
        paths = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
        if len(paths) < 2 or not all(path.is_file() for path in paths):
            raise RuntimeError(f"no cell models in {kit}")
        for path in paths:
            text = path.read_text()
            notice = re.match(r"(?:[ \t]*//.*\n)+", text)
            if notice and notice.group(0) not in notices:
                notices.append(notice.group(0))
            for match in re.finditer(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", text, re.S | re.M):
                kind, name = match.group(1), match.group(2)
                body = match.group(0)
                if kind == "primitive":
                    if name not in primitives:
                        primitives.add(name)
                        units.append(body)
                    continue
                if not name.endswith(KIT_SUFFIX):
                    continue
                base = name[: -len(KIT_SUFFIX)]
                if base in self.kind:
                    continue
                self.outputs[base] = {pin.strip() for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M)
                                      for pin in group.split(",")}
                if base.startswith("ICG"):
                    self.kind[base] = "gate"
                elif "altos_dff" in body:
                    self.kind[base] = "async" if re.search(r"altos_dff_(r|s|sr)", body) else "flop"
                elif "altos_latch" in body:
                    self.kind[base] = "latch"
                else:
                    self.kind[base] = "logic"

                # Flop and latch outputs get 10 ps, so that data never races
                # a clock that reaches its flop a few zero-delay steps late
                # through a clock gate or buffer.
                if self.kind[base] in ("flop", "async", "latch"):
                    body = re.sub(r"\bbuf\s*\((Q|QN),", r"buf #(0.01) (\1,", body)
                for suffix in NETLIST_SUFFIXES:
                    if base + suffix not in own_modules:
                        units.append(body.replace(name, base + suffix))
        self.text = ("".join(notices) + f"// Renamed from {kit} for the scan shift run\n"
                     + "`timescale 1ns/10ps\n`celldefine\n" + "\n\n".join(units) + "\n`endcelldefine\n")

    @staticmethod
    def base(cell):
        for suffix in NETLIST_SUFFIXES + (KIT_SUFFIX,):
            if cell.endswith(suffix):
                return cell[: -len(suffix)]
        return cell


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression.strip("{}").split(",") if part.strip()]
    return [expression] if expression else []


def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, text):
        self.instances = {}
        self.statement = {}
        self.scan_width = 0
        statements = text.split(";")
        for index, statement in enumerate(statements):
            words = statement.split()
            if not words:
                continue
            if words[0] == "input" and words[-1] == "scan_in":
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                self.scan_width = abs(int(width.group(1)) - int(width.group(2))) + 1 if width else 1
            if words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"netlist: cannot read statement '{' '.join(words[:4])} ...'")
            cell, name, body = match.groups()
            pins = {pin: [clean(net) for net in net_names(expression)]
                    for pin, expression in CONNECTION.findall(body)}
            self.instances[clean(name)] = (cell, pins)
            self.statement[clean(name)] = index
        if not self.instances:
            raise ValueError("netlist: no instances")


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.inverters = 0
        self.inverting_flops = 0
        self.complete = False
        self.problem = ""

    @property
    def length(self):
        return len(self.flops)

    @property
    def parity(self):
        return (self.inverting_flops + self.inverters) % 2


def trace_chains(netlist, cells):
    base = {name: Cells.base(cell) for name, (cell, _) in netlist.instances.items()}
    kind = {name: cells.kind.get(cell, "macro") for name, cell in base.items()}
    driver = {}
    output_net = {}
    readers = defaultdict(list)
    for name, (_, pins) in netlist.instances.items():
        outputs = cells.outputs.get(base[name], set())
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    driver[net] = name
                    output_net[name] = net
                else:
                    readers[net].append((name, pin))

    def back_through_buffers(net):
        inverters = 0
        for _ in range(64):
            name = driver.get(net)
            if name is None or not PASS_CELL.match(base[name]):
                return net, name, inverters
            inverters += bool(INVERTING_CELL.match(base[name]))
            net = netlist.instances[name][1]["A"][0]
        return net, None, inverters

    # The gate ahead of each scan_out, and the inverters behind it
    problems = []
    gates = {}
    gate_inverters = {}
    for index in range(netlist.scan_width):
        _, gate, inverters = back_through_buffers(f"scan_out[{index}]")
        if gate is None or not GATE_CELL.match(base[gate]):
            problems.append(f"scan_out[{index}] is not driven by an AND gate")
            continue
        gates[gate] = index
        gate_inverters[index] = inverters
        inputs = [nets[0] for pin, nets in netlist.instances[gate][1].items() if pin not in cells.outputs[base[gate]]]
        if len(inputs) != 2 or "scan_mode" not in {back_through_buffers(net)[0] for net in inputs}:
            problems.append(f"scan_out[{index}] is not gated by scan_mode")

    def chain_readers(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverters = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in readers[current]:
                if name in gates or (pin == "SI" and kind[name] == "flop") or (pin == "D" and kind[name] == "latch"):
                    found.append((name, inverters))
                elif pin == "A" and PASS_CELL.match(base[name]) and name in output_net:
                    stack.append((output_net[name], inverters + bool(INVERTING_CELL.match(base[name]))))
        return found

    chains = []
    on_chain = set()
    for index in range(netlist.scan_width):
        chain = Chain(index)
        chains.append(chain)
        net = f"scan_in[{index}]"
        while True:
            found = chain_readers(net)
            if len(found) != 1:
                chain.problem = f"forks or stops after {chain.length} flops at net {net}"
                break
            name, inverters = found[0]
            chain.inverters += inverters
            if name in gates:
                if gates[name] != index:
                    chain.problem = f"ends at scan_out[{gates[name]}]"
                else:
                    chain.inverters += gate_inverters[index]
                    chain.complete = True
                break
            if name in on_chain:
                chain.problem = f"reaches {name} a second time"
                break
            on_chain.add(name)
            if kind[name] == "flop":
                chain.flops.append(name)
                chain.inverting_flops += "QN" in cells.outputs[base[name]]
            else:
                chain.latches.append(name)
            net = output_net.get(name)
            if net is None:
                chain.problem = f"stops at {name}, whose output is open"
                break

    flops = [name for name in netlist.instances if kind[name] in ("flop", "async")]
    exempt = [name for name in flops if kind[name] == "async" and "reset_sync" in name and name not in on_chain]
    off_chain = [name for name in flops if name not in on_chain and name not in exempt]
    return chains, problems, off_chain, exempt, len(flops)


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------
def reconnect(statement, pin, net):
    changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", statement)
    if count != 1:
        raise ValueError(f"fault: pin {pin} not found once")
    return changed


def make_fault(text, netlist, chains, fault):
    """A copy of the netlist with one scan fault, and a line that says what."""
    statements = text.split(";")
    complete = [chain for chain in chains if chain.complete and chain.length >= 8]
    if len(complete) < 2:
        raise ValueError("fault: fewer than two complete chains to spoil")
    first, second = complete[1], complete[len(complete) // 2]
    if fault == "cut":
        victim = first.flops[first.length // 3]
        statements[netlist.statement[victim]] = reconnect(statements[netlist.statement[victim]], "SI", "1'b0")
        note = f"SI of {victim} (chain {first.index}) tied low"
    elif fault == "swap":
        one = first.flops[first.length // 4]
        two = second.flops[second.length // 2]
        nets = {name: netlist.instances[name][1]["SI"][0] for name in (one, two)}
        statements[netlist.statement[one]] = reconnect(statements[netlist.statement[one]], "SI", escape(nets[two]))
        statements[netlist.statement[two]] = reconnect(statements[netlist.statement[two]], "SI", escape(nets[one]))
        note = f"SI of {one} (chain {first.index}) and {two} (chain {second.index}) swapped"
    elif fault == "scan-enable":
        victim = second.flops[second.length // 2]
        statements[netlist.statement[victim]] = reconnect(statements[netlist.statement[victim]], "SE", "1'b0")
        note = f"SE of {victim} (chain {second.index}) tied low"
    else:
        latches = [(chain, name) for chain in chains for name in chain.latches]
        if not latches:
            raise ValueError("fault: no lockup latch to bypass")
        chain, victim = latches[0]
        statements[netlist.statement[victim]] = reconnect(statements[netlist.statement[victim]], "CLK", "1'b0")
        note = f"CLK of the lockup latch {victim} (chain {chain.index}) tied low, so it never holds"
    return ";".join(statements), note


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


# ----------------------------------------------------------------------
# Stimulus and results
# ----------------------------------------------------------------------
def shift_streams(chains, width):
    rng = random.Random(SEED)
    complete = [chain for chain in chains if chain.complete]
    cycles = max(3 * chain.length + 2 * MARGIN for chain in complete)
    streams = []
    for index in range(width):
        chain = chains[index]
        stream = []
        if chain.complete:
            stream = [(bit + index) % 2 for bit in range(chain.length + MARGIN)]
            stream += [rng.getrandbits(1) for _ in range(chain.length + MARGIN)]
        stream += [rng.getrandbits(1) for _ in range(cycles - len(stream))]
        streams.append(stream)
    return streams, cycles


def read_observed(path, width, cycles):
    shift = []
    mode0 = []
    finished = False
    for line in path.read_text().splitlines():
        words = line.split() or ["(empty)"]
        if words[0] == "shift" and len(words) == 3 and len(words[2]) == width:
            shift.append(words[2].lower()[::-1])
        elif words[0] == "mode0" and len(words) == 2 and len(words[1]) == width:
            mode0.append(words[1].lower()[::-1])
        elif words[0] == "end" and len(words) == 2:
            finished = int(words[1]) == cycles
        else:
            raise ValueError(f"observed: cannot read line '{line}'")
    if not finished or len(shift) != cycles or not mode0:
        raise ValueError(f"observed: {len(shift)} of {cycles} shift cycles, {len(mode0)} functional, "
                         f"{'finished' if finished else 'not finished'}")
    return shift, mode0


def expected_bit(chain, stream, cycle, offset=0, invert=0):
    position = cycle - (chain.length + offset) + 1
    if position < 0:
        return "x"
    return str(stream[position] ^ chain.parity ^ invert)


def compare_chain(chain, stream, observed):
    """Mismatches of one chain, and the shift and polarity that fit best."""
    bits = [row[chain.index] for row in observed]
    misses = [cycle for cycle, bit in enumerate(bits) if bit != expected_bit(chain, stream, cycle)]
    if not misses:
        return misses, ""
    best = None
    for offset in range(-4, 5):
        for invert in (0, 1):
            fits = sum(bit == expected_bit(chain, stream, cycle, offset, invert) for cycle, bit in enumerate(bits))
            if best is None or fits > best[0]:
                best = (fits, offset, invert)
    fits, offset, invert = best
    if fits == len(bits) and (offset or invert):
        fit = f"fits a chain of {chain.length + offset} with {'inverted' if invert else 'expected'} polarity"
    else:
        fit = f"best fit {chain.length + offset} long, {'inverted' if invert else 'expected polarity'}, " \
              f"{len(bits) - fits} cycles off"
    first = misses[0]
    return misses, (f"first at cycle {first}: {bits[first]} for {expected_bit(chain, stream, first)}; {fit}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--fault", choices=FAULTS,
                        help="run on a copy of the netlist with this scan fault (must fail)")
    args = parser.parse_args()
    started = time.monotonic()
    failures = []

    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted((ROOT / "sim").glob("*.v"))
    own = {name for path in models for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)}
    work = args.work.absolute()
    if args.fault:
        work = work.with_name(f"{work.name}_fault_{args.fault}")
    work.mkdir(parents=True, exist_ok=True)

    try:
        cells = Cells(kit, own)
        text = args.netlist.read_text()
        netlist = Netlist(text)
        chains, problems, off_chain, exempt, flop_count = trace_chains(netlist, cells)
        netlist_path = args.netlist.absolute()
        if args.fault:
            text, note = make_fault(text, netlist, chains, args.fault)
            netlist_path = work / f"fault_{args.fault}.v"
            netlist_path.write_text(text)
            print(f"fault          {note}, in {netlist_path}")
            netlist = Netlist(text)
            chains, problems, off_chain, exempt, flop_count = trace_chains(netlist, cells)
    except (OSError, RuntimeError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  scan shift: {error}")
        return 1
    if netlist.scan_width == 0:
        print("FAIL  scan shift: the netlist has no scan_in port")
        return 1

    # ------------------------------------------------------------------
    # Structure
    # ------------------------------------------------------------------
    for chain in chains:
        state = "complete" if chain.complete else f"BROKEN, {chain.problem}"
        print(f"chain {chain.index}        {chain.length:5d} flops, {len(chain.latches)} latches, "
              f"{chain.inverters:4d} inverters, {'inverting' if chain.parity else 'non-inverting'}, {state}")
        if not chain.complete:
            failures.append(f"chain {chain.index} {chain.problem}")
    failures += problems
    lengths = [chain.length for chain in chains if chain.complete]
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths differ by more than one flop ({min(lengths)} to {max(lengths)})")
    if off_chain:
        failures.append(f"{len(off_chain)} flops are on no chain, first {off_chain[0]}")
    print(f"flops          {flop_count} in the netlist, {sum(lengths)} on complete chains, "
          f"{len(exempt)} reset synchroniser flops exempt, {len(off_chain)} on no chain")

    # ------------------------------------------------------------------
    # Shift simulation
    # ------------------------------------------------------------------
    complete = [chain for chain in chains if chain.complete]
    if not complete:
        failures.append("no complete chain to simulate")
    else:
        streams, cycles = shift_streams(chains, netlist.scan_width)
        stimulus = work / "stimulus.memh"
        stimulus.write_text("".join(f"{sum(streams[i][cycle] << i for i in range(netlist.scan_width)):02x}\n"
                                    for cycle in range(cycles)))
        cells_path = work / "cells.v"
        cells_path.write_text(cells.text)
        file_list = work / "files.f"
        file_list.write_text("\n".join(str(path) for path in [cells_path, *models, netlist_path, TESTBENCH]) + "\n")
        observed_path = work / "observed.txt"
        if observed_path.exists():
            observed_path.unlink()
        log = work / "simulation.log"
        print(f"simulation     {cycles} shift cycles at 10 ns, log in {log}")
        with open(log, "w") as handle:
            status = subprocess.run(
                ["bash", str(SIMULATE), "netlist", "scan_shift_tb", str(file_list),
                 f"+stimulus={stimulus}", f"+observed={observed_path}", f"+cycles={cycles}"],
                stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode
        try:
            if status != 0:
                raise ValueError(f"the simulator exited with {status}")
            shift, mode0 = read_observed(observed_path, netlist.scan_width, cycles)
            for chain in complete:
                misses, detail = compare_chain(chain, streams[chain.index], shift)
                if misses:
                    failures.append(f"chain {chain.index} shifts {len(misses)} bits wrong, {detail}")
                    print(f"shift {chain.index}        FAIL {len(misses)} bits wrong, {detail}")
                else:
                    print(f"shift {chain.index}        pass, {cycles - chain.length + 1} bits out after "
                          f"{chain.length} cycles")
            shown = sorted({row for row in mode0 if row != "0" * netlist.scan_width})
            if shown:
                failures.append(f"scan_out is not 0 with scan_mode 0 ({', '.join(row[::-1] for row in shown)})")
            print(f"scan_mode 0    scan_out {'0' if not shown else 'NOT 0'} in {len(mode0)} cycles")
        except (OSError, ValueError) as error:
            failures.append(f"simulation: {error}")

    print(f"run time       {time.monotonic() - started:.0f} s")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"scan shift: FAIL ({len(failures)} problems)")
        return 1
    print(f"scan shift: PASS, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
