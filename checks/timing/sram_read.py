#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from clock_pins import Unreadable, parse_runs

COLUMNS = ["endpoint", "startpoint", "slack"]


def read_sram_reads(folder):
    path = Path(folder) / "sram_reads.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unreadable(f"{path} has no header")
    paths = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 3 or fields[0] in paths:
                raise ValueError
            paths[fields[0]] = (fields[1], float(fields[2]))
        except ValueError:
            raise Unreadable(f"{path} line {number} unread: {line}")
    if not paths:
        raise Unreadable(f"{path} holds no path")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--read-delay", type=float, required=True, help="the SRAM model's read delay, ns")
    parser.add_argument("runs", nargs="+", help="MODE:CORNER:FOLDER")
    arguments = parser.parse_args()

    rows, faults = [], []
    try:
        for mode, corner, folder in parse_runs(arguments.runs):
            paths = read_sram_reads(folder)
            worst = min(paths, key=lambda name: paths[name][1])
            short = sorted((name for name, (_, slack) in paths.items() if slack < 0), key=lambda name: paths[name][1])
            rows.append((mode, corner, len(paths), paths[worst][1], worst, paths[worst][0], len(short)))
            if short:
                faults.append(f"{mode} {corner}: {len(short)} endpoints with negative slack, such as {short[:3]}")
    except (Unreadable, ValueError) as error:
        faults.append(f"cannot measure: {error}")

    with open(arguments.report, "w") as report:
        report.write(f"setup slack of the paths from SRAM outputs, read delay {arguments.read_delay} ns after the falling "
                     f"clock edge in late timing, parasitics: {arguments.parasitics}\n\n")
        report.write(f"{'mode':12} {'corner':13} {'endpoints':>9} {'worst':>8} {'short':>5}  worst endpoint (startpoint)\n")
        for mode, corner, count, slack, worst, start, short in rows:
            report.write(f"{mode:12} {corner:13} {count:9} {slack:8.3f} {short:5}  {worst} ({start})\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
    worst = min(rows, key=lambda row: row[3]) if rows else None
    summary = (f"worst slack {worst[3]:+.3f} ns ({worst[0]} {worst[1]}, {worst[4]}) with {arguments.read_delay} ns reads"
               if worst else "nothing measured")
    verdict = "FAIL" if faults else "PASS"
    print(f"sram read {verdict}: {summary}" + "".join(f"; {fault}" for fault in faults if fault.startswith("cannot")))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
