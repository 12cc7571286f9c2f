#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from clock_pins import Unreadable, parse_runs


def read_sram_pins(folder):
    path = Path(folder) / "sram_pins.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "slew_rise", "slew_fall"]:
        raise Unreadable(f"{path} has no header")
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 3:
                raise ValueError
            pins[fields[0]] = max(float(fields[1]), float(fields[2]))
        except ValueError:
            raise Unreadable(f"{path} line {number} unread: {line}")
    if not pins:
        raise Unreadable(f"{path} holds no pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--limit", type=float, required=True, help="the plan's slew limit at SRAM inputs, ns")
    parser.add_argument("runs", nargs="+", help="MODE:CORNER:FOLDER")
    arguments = parser.parse_args()

    rows, faults = [], []
    try:
        for mode, corner, folder in parse_runs(arguments.runs):
            pins = read_sram_pins(folder)
            worst = max(pins, key=pins.get)
            over = sorted(name for name, slew in pins.items() if slew > arguments.limit)
            rows.append((mode, corner, len(pins), pins[worst], worst, len(over)))
            if over:
                faults.append(f"{mode} {corner}: {len(over)} pins over {arguments.limit} ns, such as {over[:3]}")
    except (Unreadable, ValueError) as error:
        faults.append(f"cannot measure: {error}")

    with open(arguments.report, "w") as report:
        report.write(f"slew at SRAM inputs other than clocks, limit {arguments.limit} ns, parasitics: {arguments.parasitics}\n\n")
        report.write(f"{'mode':10} {'corner':13} {'pins':>5} {'worst':>7} {'over':>5}  worst pin\n")
        for mode, corner, count, slew, worst, over in rows:
            report.write(f"{mode:10} {corner:13} {count:5} {slew:7.3f} {over:5}  {worst}\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
    worst = max(rows, key=lambda row: row[3]) if rows else None
    summary = (f"worst {worst[3]:.3f} ns ({worst[0]} {worst[1]}, {worst[4]}) against {arguments.limit} ns"
               if worst else "nothing measured")
    verdict = "FAIL" if faults else "PASS"
    print(f"sram input slew {verdict}: {summary}" + "".join(f"; {fault}" for fault in faults if fault.startswith("cannot")))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
