#!/usr/bin/env python3
import argparse
import sys

from clock_pins import Unreadable, parse_runs, read_pins

# tree, source clock by mode, source ports whose fanout holds the tree, insertion and skew limits in ns
TREES = [
    ("core_clk", {"func_e1": "clk_e1", "func_t1": "clk_t1"}, {"clk_e1", "clk_t1"}, 3.8, 0.6),
    ("clk_bp", {"func_e1": "clk_bp", "func_t1": "clk_bp"}, {"clk_bp"}, 3.0, 0.5),
]


def measure(pins, roots, clock, key):
    sinks = {name: pin for name, pin in pins.items() if pin["kind"] == "sink" and roots <= pin["trees"]}
    if not sinks:
        raise Unreadable(f"no sink below {' and '.join(sorted(roots))}")
    latencies = {}
    for name, pin in sinks.items():
        # the rising edge of the source; the timer also carries, into the tree, data that the mux's enable
        # latches launch at the falling edge, which is no latency of the tree
        found = [value for (source, edge), value in pin[key].items() if source == clock and edge == "^"]
        if not found:
            raise Unreadable(f"sink {name} has no arrival of the rising edge of {clock}")
        latencies[name] = max(found)
    earliest = min(latencies, key=latencies.get)
    latest = max(latencies, key=latencies.get)
    return len(sinks), latencies[earliest], earliest, latencies[latest], latest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("runs", nargs="+", help="MODE:CORNER:FOLDER")
    arguments = parser.parse_args()

    rows, faults = [], []
    try:
        runs = parse_runs(arguments.runs)
        corners = sorted({corner for _, corner, _ in runs})
        for tree, sources, roots, insertion_limit, skew_limit in TREES:
            for mode in sources:
                measured = [corner for run_mode, corner, _ in runs if run_mode == mode]
                if sorted(measured) != corners:
                    raise Unreadable(f"{tree} in {mode} is measured at {measured or 'no corner'}, expected {corners}")
        for mode, corner, folder in runs:
            pins = read_pins(folder)
            for tree, sources, roots, insertion_limit, skew_limit in TREES:
                if mode not in sources:
                    continue
                count, early, earliest, late, latest = measure(pins, roots, sources[mode], "latencies")
                _, derated_early, _, derated_late, _ = measure(pins, roots, sources[mode], "derated_latencies")
                skew = late - early
                passed = late <= insertion_limit and skew <= skew_limit
                rows.append((tree, mode, corner, count, early, late, skew, insertion_limit, skew_limit, passed,
                             derated_late, derated_late - derated_early, earliest, latest))
                if not passed:
                    faults.append(f"{tree} {mode} {corner}: insertion {late:.3f} ns, skew {skew:.3f} ns")
    except (Unreadable, ValueError) as error:
        faults.append(f"cannot measure: {error}")

    with open(arguments.report, "w") as report:
        report.write(f"clock insertion and skew, parasitics: {arguments.parasitics}\n")
        report.write("judged without the constraints' OCV derate; the derated insertion and skew are printed beside\n\n")
        report.write(f"{'tree':9} {'mode':8} {'corner':13} {'sinks':>6} {'min':>7} {'max':>7} {'skew':>7} {'limits':>9}  "
                     f"verdict  {'derated max':>11} {'skew':>6}\n")
        for tree, mode, corner, count, early, late, skew, insertion_limit, skew_limit, passed, derated_late, derated_skew, *_ in rows:
            report.write(f"{tree:9} {mode:8} {corner:13} {count:6} {early:7.3f} {late:7.3f} {skew:7.3f} "
                         f"{insertion_limit:4.1f}/{skew_limit:3.1f}  {'pass' if passed else 'FAIL'}     "
                         f"{derated_late:11.3f} {derated_skew:6.3f}\n")
        report.write("\nearliest and latest sinks\n")
        for tree, mode, corner, *_, earliest, latest in rows:
            report.write(f"{tree} {mode} {corner}: {earliest}, {latest}\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")

    summary = []
    for tree, *_, insertion_limit, skew_limit in TREES:
        mine = [row for row in rows if row[0] == tree]
        if mine:
            worst_insertion = max(mine, key=lambda row: row[5])
            worst_skew = max(mine, key=lambda row: row[6])
            summary.append(f"{tree} insertion {worst_insertion[5]:.3f} ns ({worst_insertion[1]} {worst_insertion[2]}, "
                           f"limit {insertion_limit}) skew {worst_skew[6]:.3f} ns ({worst_skew[1]} {worst_skew[2]}, limit {skew_limit})")
    verdict = "FAIL" if faults else "PASS"
    print(f"clock tree {verdict}: " + "; ".join(summary + [fault for fault in faults if fault.startswith("cannot")]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
