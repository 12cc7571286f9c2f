#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import read_settings, read_sizes  # noqa: E402

# the specification's 45%, with the five points either way that the placed layout is allowed
TARGET = 45.0
BAND = (40.0, 50.0)
EXCLUDED = re.compile(r"sky130_\w+__(fill|decap)_\w+")


def read_components(path):
    """Master of every component, and the die, streamed from a routed DEF."""
    masters = Counter()
    die, unit, declared = None, None, None
    entry = ""
    inside, closed, ended = False, False, False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if closed:
                ended = ended or words[:2] == ["END", "DESIGN"]
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    unit = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(value) for value in re.findall(r"-?\d+", line)]
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                closed = True
                continue
            entry += " " + line.strip()
            if entry.rstrip().endswith(";"):
                fields = entry.split()
                if fields[0] != "-" or len(fields) < 3:
                    raise ValueError(f"unread component: {entry.strip()}")
                masters[fields[2]] += 1
                entry = ""
    if unit is None or die is None or len(die) != 4 or not closed or not ended:
        raise ValueError("the DEF lacks its units, die area, components or end")
    if sum(masters.values()) != declared:
        raise ValueError(f"{sum(masters.values())} components read, the DEF declares {declared}")
    return masters, [value / unit for value in die]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    faults = []
    lines = []
    utilization = None
    try:
        settings = read_settings(arguments.settings)
        width, height = float(settings["core_width"]), float(settings["core_height"])
        margin = float(settings["core_margin"])
        sizes = read_sizes(arguments.lefs)
        masters, die = read_components(arguments.def_file)
        if abs(die[2] - die[0] - width - 2 * margin) > 0.01 or abs(die[3] - die[1] - height - 2 * margin) > 0.01:
            raise ValueError(f"die {die} does not hold the core of {width} x {height} um within {margin} um")
        missing = sorted(master for master in masters if master not in sizes)
        if missing:
            raise ValueError(f"no LEF size for {', '.join(missing[:5])}")
        areas = Counter()
        for master, count in masters.items():
            kind = "fill and decap" if EXCLUDED.fullmatch(master) else \
                "macros" if master.startswith("sky130_sram_") else \
                "taps" if "tap" in master else "standard cells"
            areas[kind] += count * sizes[master][0] * sizes[master][1]
        core = width * height
        utilization = 100 * (areas["standard cells"] + areas["taps"] + areas["macros"]) / core
        if not BAND[0] <= utilization <= BAND[1]:
            faults.append("outside the band")
        lines.append(f"core {width} x {height} um, {core / 1e6:.4f} mm2")
        for kind in ("standard cells", "taps", "macros", "fill and decap"):
            lines.append(f"{kind:15} {areas[kind] / 1e6:9.4f} mm2")
        lines.append(f"utilization {utilization:.2f}% (target {TARGET}%, band {BAND[0]}% to {BAND[1]}%)")
    except (OSError, KeyError, ValueError, IndexError) as error:
        faults.append(f"cannot measure: {error}")

    with open(arguments.report, "w") as report:
        report.write(f"utilization of {arguments.def_file}\n\n")
        report.write("".join(f"{line}\n" for line in lines))
        report.write("".join(f"FAIL {fault}\n" for fault in faults))
    verdict = "FAIL" if faults else "PASS"
    figure = f"{utilization:.2f}% of the core (band {BAND[0]}% to {BAND[1]}%)" if utilization is not None else ""
    print(f"utilization {verdict}: " + "; ".join(filter(None, [figure] + faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
