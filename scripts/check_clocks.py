#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clocks.py  Clock insertion delay, skew and port registers
# ----------------------------------------------------------------------
import argparse
import csv
import statistics
import sys


def parse_scenes(pairs):
    scenes = {}
    for pair in pairs:
        corner, sep, scene = pair.partition("=")
        if not sep or not corner or not scene:
            raise ValueError(f"--scene wants CORNER=SCENE, not {pair!r}")
        scenes[corner] = scene
    return scenes


def read_arrivals(path):
    columns = ["clock", "scene", "pin", "latency_ps", "port_path", "sink"]
    arrivals = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise ValueError(f"{path}: header {header}, expected {columns}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(columns):
                raise ValueError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
            clock, scene, pin, latency, port_path, sink = row
            try:
                latency = float(latency)
            except ValueError:
                raise ValueError(f"{path}:{number}: latency {latency!r} is no number") from None
            if port_path not in ("0", "1"):
                raise ValueError(f"{path}:{number}: port_path {port_path!r} is neither 0 nor 1")
            if sink not in ("register", "memory"):
                raise ValueError(f"{path}:{number}: sink {sink!r} is neither register nor memory")
            arrivals.setdefault((clock, scene), []).append((pin, latency, port_path == "1", sink))
    if not arrivals:
        raise ValueError(f"{path}: no arrivals")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals against the tree targets")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--scene", action="append", required=True,
                        help="CORNER=SCENE, such as SS=func")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    parser.add_argument("--port-window-ps", type=float, required=True)
    args = parser.parse_args()

    failures = []

    def verdict(ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            failures.append(text)

    try:
        scenes = parse_scenes(args.scene)
        arrivals = read_arrivals(args.arrivals)
    except (OSError, ValueError) as error:
        print(f"FAIL  input: {error}")
        return 1

    # The tree limits hold at every corner, over the registers and the
    # memories together, because the memories hang on the register tree.
    # The port window is measured from the registers' mean, as the port
    # budgets are.
    for clock in args.clock:
        for corner, scene in scenes.items():
            sinks = arrivals.get((clock, scene))
            registers = [item for item in sinks or [] if item[3] == "register"]
            if not registers:
                verdict(False, f"{clock} {corner}: no register arrivals in scene {scene}")
                continue
            latencies = [latency for _, latency, _, _ in sinks]
            mean = statistics.fmean(latency for _, latency, _, _ in registers)
            low, high = min(latencies), max(latencies)
            memories = [(pin, latency) for pin, latency, _, sink in sinks if sink == "memory"]
            print(f"INFO  {clock} {corner}: {len(registers)} registers and {len(memories)} memories, "
                  f"insertion {low:.1f} to {high:.1f} ps, register mean {mean:.1f} ps, skew {high - low:.1f} ps")
            if memories:
                late = max(memories, key=lambda item: item[1])
                early = min(memories, key=lambda item: item[1])
                print(f"INFO  {clock} {corner}: memories {early[1]:.1f} ({early[0]}) to "
                      f"{late[1]:.1f} ps ({late[0]})")
            verdict(high <= args.max_insertion_ps,
                    f"{clock} {corner}: insertion {high:.1f} ps, limit {args.max_insertion_ps:.0f}")
            verdict(high - low <= args.max_skew_ps,
                    f"{clock} {corner}: skew {high - low:.1f} ps, limit {args.max_skew_ps:.0f}")
            ports = [(pin, latency) for pin, latency, port_path, _ in registers if port_path]
            if not ports:
                verdict(False, f"{clock} {corner}: no register on a port path")
                continue
            pin, latency = max(ports, key=lambda item: abs(item[1] - mean))
            verdict(abs(latency - mean) <= args.port_window_ps,
                    f"{clock} {corner}: {len(ports)} port registers, farthest {pin} "
                    f"{latency - mean:+.1f} ps from the mean, window {args.port_window_ps:.0f}")

    print(f"{'FAIL' if failures else 'PASS'}  clocks: {len(failures)} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
