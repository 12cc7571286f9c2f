#!/usr/bin/env python3
"""Spare-cell islands of tulcan_slc.

    python3 spare_cells.py write PLACED.def TABLE.tsv --lef CELLS.lef --release NAME
    python3 spare_cells.py report FINAL.v --lef CELLS.lef
    python3 spare_cells.py picture FINAL.def PICTURE.svg --lef CELLS.lef MACROS.lef

write reads a placed DEF of the design without spares and writes the island table that the flow's spare
stage places: each island's place, the clock root that its flops join and its cells. Islands follow the
logic's area, with the four main units' area counted in full and the rest at half, and every standard cell
is given an island within the reach. report lists the spare cells of a netlist by kind, with the nets that
their pins reach. picture draws the islands of a placed DEF over the logic's density as an SVG.
"""
import argparse
import collections
import hashlib
import os
import re
import sys

import numpy

# the island kit: master, count
KIT = [
    ("sky130_fd_sc_hd__inv_2", 2),
    ("sky130_fd_sc_hd__buf_2", 2),
    ("sky130_fd_sc_hd__nand2_2", 2),
    ("sky130_fd_sc_hd__nor2_2", 2),
    ("sky130_fd_sc_hd__xor2_1", 1),
    ("sky130_fd_sc_hd__mux2_2", 1),
    ("sky130_fd_sc_hd__a22o_2", 1),
    ("sky130_fd_sc_hd__dfrtp_1", 2),
    ("sky130_fd_sc_hd__dlygate4sd3_1", 1),
    ("sky130_fd_sc_hd__diode_2", 1),
    ("sky130_fd_sc_hd__conb_1", 1),
]
PREFIX = "sky130_fd_sc_hd__"
MAIN_UNITS = ("u_rx_link.", "u_rx_hdlc.", "u_tx_proc.", "u_retx_mgr.", "u_host_link.")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
COLUMNS = ["island", "x", "y", "clock", "cells"]
BIN = 20.0
TILE = 100.0


def fail(message):
    sys.exit(f"spare cells FAIL: {message}")


def read_lef(paths):
    """Each macro's size and pin names."""
    sizes, pins = {}, collections.defaultdict(list)
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pins[macro].append(words[1])
    return sizes, pins


def read_def(path):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                if fields[0] != "-":
                    fail(f"{path}: cannot read {' '.join(fields[:4])}")
                if section == "components":
                    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(fields))
                    if place:
                        components[fields[1]] = (fields[2], int(place.group(2)) / units, int(place.group(3)) / units)
                else:
                    pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(fields))
                    nets[fields[1]] = [(inst, pin) for inst, pin in pins if inst != "PIN"]
    return components, nets


def clock_roots(components, nets):
    """The driver pin of the clock net that each flip-flop reaches through clock gates and buffers."""
    net_of = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
    roots = {}
    for name, (master, _, _) in components.items():
        kind = master.replace(PREFIX, "")
        if not re.match(r"s?df", kind):
            continue
        inst, pin = name, "CLK"
        for _ in range(20):
            net = net_of.get((inst, pin))
            if net is None or net not in driver:
                break
            inst, pin = driver[net]
            # the clock muxes' own cells end the walk: the trees start at their outputs
            if inst.startswith("u_clk_rst."):
                break
            upstream = components[inst][0].replace(PREFIX, "")
            if re.match(r"s?dlclkp", upstream):
                pin = "CLK"
            elif re.match(r"(clk)?buf|(clk)?inv", upstream):
                pin = "A"
            else:
                break
        roots[name] = f"{inst}/{pin}"
    return roots


def write(options):
    sizes, _ = read_lef(options.lef)
    components, nets = read_def(options.def_file)
    if any(name.startswith("spare_") for name in components):
        fail(f"{options.def_file} holds spare cells already")

    # logic cells: standard cells but taps, fill and the macros
    logic = []
    for name, (master, x, y) in components.items():
        if master not in sizes:
            fail(f"{master} of {name} is in no LEF")
        if re.search(r"tapvpwrvgnd|__fill|__decap", master) or not master.startswith(PREFIX):
            continue
        width, height = sizes[master]
        logic.append((name, x + width / 2, y + height / 2, width * height))
    if not logic:
        fail(f"{options.def_file} holds no standard cell")
    area = sum(cell[3] for cell in logic)

    # tiles where other logic than the main units' holds most flip-flops count at half weight
    flops = collections.defaultdict(lambda: [0, 0])
    for name, (master, x, y) in components.items():
        if re.match(r"s?df", master.replace(PREFIX, "")):
            tile = (int(x // TILE), int(y // TILE))
            flops[tile][0 if name.startswith(MAIN_UNITS) else 1] += 1
    bins = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, x, y, cell_area in logic:
        main, other = flops.get((int(x // TILE), int(y // TILE)), (1, 0))
        weight = cell_area * (1.0 if main >= other else 0.5)
        entry = bins[(int(x // BIN), int(y // BIN))]
        entry[0] += weight * x
        entry[1] += weight * y
        entry[2] += weight
    points = numpy.array([(sx / w, sy / w) for sx, sy, w in bins.values() if w > 0])
    weights = numpy.array([w for _, _, w in bins.values() if w > 0])

    kit_area = sum(sizes[master][0] * sizes[master][1] * count for master, count in KIT)
    count = max(1, round(options.share / 100 * area / kit_area))

    # weighted k-means from a seeded k-means++ start, so that the table repeats
    generator = numpy.random.RandomState(1)
    centres = [points[generator.choice(len(points), p=weights / weights.sum())]]
    for _ in range(count - 1):
        distance = numpy.min([numpy.abs(points - centre).sum(axis=1) for centre in centres], axis=0)
        chance = weights * distance ** 2
        centres.append(points[generator.choice(len(points), p=chance / chance.sum())])
    centres = numpy.array(centres)
    for _ in range(100):
        nearest = numpy.argmin(numpy.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2), axis=1)
        moved = numpy.array([numpy.average(points[nearest == k], axis=0, weights=weights[nearest == k])
                             if numpy.any(nearest == k) else centres[k] for k in range(len(centres))])
        if numpy.allclose(moved, centres, atol=0.01):
            break
        centres = moved

    # every island stands on logic, at the bin nearest its centre, and every cell gets one within reach
    cells = numpy.array([(x, y) for _, x, y, _ in logic])
    centres = numpy.array([points[numpy.argmin(numpy.abs(points - centre).sum(axis=1))] for centre in centres])
    added = 0
    while True:
        distance = numpy.min(numpy.abs(cells[:, None, :] - centres[None, :, :]).sum(axis=2), axis=1)
        farthest = int(numpy.argmax(distance))
        if distance[farthest] <= options.reach:
            break
        centres = numpy.vstack([centres, cells[farthest]])
        added += 1
    reach = float(distance.max())

    # each island's flops join the clock root of most flip-flops among the 32 nearest; an island whose 8
    # nearest flip-flops lie farther than the flop reach on average stands among port buffers or SRAM drivers,
    # where a clock would come from far away and a register is not needed, and takes no flops
    roots = clock_roots(components, nets)
    flop_names = sorted(roots)
    flop_places = numpy.array([components[name][1:] for name in flop_names])
    islands = sorted((float(x), float(y)) for x, y in centres)
    rows = []
    spare_area = 0.0
    bare = 0
    for number, (x, y) in enumerate(sorted(islands, key=lambda place: (round(place[1]), place[0]))):
        distance = numpy.abs(flop_places - (x, y)).sum(axis=1)
        order = numpy.argsort(distance, kind="stable")[:32]
        kit = KIT
        root = collections.Counter(roots[flop_names[k]] for k in order).most_common(1)[0][0]
        if distance[order[:8]].mean() > options.flop_reach:
            kit = [(master, count) for master, count in KIT if "dfrtp" not in master]
            root = "-"
            bare += 1
        spare_area += sum(sizes[master][0] * sizes[master][1] * count for master, count in kit)
        cell_list = " ".join(f"{master.replace(PREFIX, '')}*{count}" if count > 1 else master.replace(PREFIX, "")
                             for master, count in kit)
        rows.append([f"spare_{number:02d}", f"{x:.2f}", f"{y:.2f}", root, cell_list])

    with open(options.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:16]
    run = os.path.basename(os.path.dirname(os.path.abspath(options.def_file)))
    lines = [
        f"# Spare-cell islands of tulcan_slc: {len(rows)} islands, {bare} of them without flip-flops, "
        f"{spare_area:.0f} um2 against {area:.0f} um2 of logic ({100 * spare_area / area:.2f}%).",
        f"# Generated by scripts/spare_cells.py from {os.path.basename(options.def_file)} of run {run} of "
        f"{options.release} (sha256 {digest}...); not edited by hand.",
        f"# {count} islands follow the logic's area and {added} more bring every standard cell within "
        f"{options.reach:.0f} um (Manhattan) of one; the farthest is {reach:.0f} um away.",
        "# x and y (um) are the lower left corner of the island's first cell before legalization; clock is the",
        f"# driver pin of the clock net that the island's flip-flops join, - for an island without them (its 8",
        f"# nearest flip-flops over {options.flop_reach:.0f} um away on average).",
        "\t".join(COLUMNS),
    ]
    lines += ["\t".join(row) for row in rows]
    with open(options.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[0][2:])
    print(lines[2][2:])


def report(options):
    _, lef_pins = read_lef(options.lef)
    text = open(options.netlist).read()
    kinds = collections.defaultdict(lambda: {"count": 0, "pins": collections.defaultdict(collections.Counter)})
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\?spare_\S+)\s*\((.*?)\);", re.S | re.M)
    found = 0
    for master, name, body in pattern.findall(text):
        found += 1
        kind = kinds[master.replace(PREFIX, "")]
        kind["count"] += 1
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if master not in lef_pins:
            fail(f"{master} is in no LEF")
        for pin in lef_pins[master]:
            if pin not in connections and pin not in ("VPWR", "VGND", "VPB", "VNB"):
                connections[pin] = ""
        for pin, net in connections.items():
            net = net.strip()
            if not net:
                label = "no net"
            elif re.fullmatch(r"\\?(core|host)_tree_spare_\d+_clk", net):
                label = "own leaf buffer's clock net"
            elif re.fullmatch(r"\\?spare_\d+_low\s*", net + " "):
                label = "island tie low"
            elif re.fullmatch(r"\\?spare_\d+_high\s*", net + " "):
                label = "island tie high"
            else:
                label = "design net"
            kind["pins"][pin][label] += 1
    if not found:
        fail(f"{options.netlist} holds no spare cell")
    print(f"{found} spare cells")
    for kind in sorted(kinds):
        pins = "; ".join(f"{pin}: " + ", ".join(f"{label} {number}" for label, number in sorted(labels.items()))
                         for pin, labels in sorted(kinds[kind]["pins"].items()))
        print(f"{kind}\t{kinds[kind]['count']}\t{pins}")


def picture(options):
    sizes, _ = read_lef(options.lef)
    components, _ = read_def(options.def_file)
    scale = 0.25
    width, height = 3178.36, 2125.28
    with open(options.def_file) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [float(value) / 1000 for value in re.findall(r"-?\d+", line)]
                width, height = numbers[2], numbers[3]
                break
    # logic density in 40 um squares, macros, then the spare cells by island
    density = collections.Counter()
    spares = collections.defaultdict(list)
    macros = []
    for name, (master, x, y) in components.items():
        if not master.startswith(PREFIX):
            macros.append((name, x, y) + sizes.get(master, (0, 0)))
        elif name.startswith("spare_"):
            spares[name.split("_")[1]].append((master, x, y))
        elif not re.search(r"tapvpwrvgnd|__fill|__decap", master):
            density[(int(x // 40), int(y // 40))] += 1
    top = max(density.values()) if density else 1
    shapes = [f'<rect x="0" y="0" width="{width * scale:.1f}" height="{height * scale:.1f}" fill="white" stroke="black"/>']
    for (column, row), count in density.items():
        shade = 235 - int(135 * count / top)
        shapes.append(f'<rect x="{column * 40 * scale:.1f}" y="{(height - (row + 1) * 40) * scale:.1f}" '
                      f'width="{40 * scale:.1f}" height="{40 * scale:.1f}" fill="rgb({shade},{shade},{shade})"/>')
    for name, x, y, w, h in macros:
        shapes.append(f'<rect x="{x * scale:.1f}" y="{(height - y - h) * scale:.1f}" width="{w * scale:.1f}" '
                      f'height="{h * scale:.1f}" fill="#f4c7c3" stroke="#a33"/>')
    for island, cells in sorted(spares.items()):
        x = sum(cell[1] for cell in cells) / len(cells)
        y = sum(cell[2] for cell in cells) / len(cells)
        colour = "#d62728" if any("dfrtp" in cell[0] for cell in cells) else "#1f77b4"
        shapes.append(f'<circle cx="{x * scale:.1f}" cy="{(height - y) * scale:.1f}" r="5" fill="{colour}"/>')
        shapes.append(f'<circle cx="{x * scale:.1f}" cy="{(height - y) * scale:.1f}" r="{250 * scale / 1.414:.1f}" '
                      f'fill="none" stroke="{colour}" stroke-opacity="0.25"/>')
    legend = (f'<text x="8" y="{height * scale + 18:.0f}" font-size="13" font-family="sans-serif">{options.title}: '
              f'{len(spares)} spare-cell islands, red with flip-flops, blue without; faint circles of 177 um radius '
              f'lie within 250 um Manhattan; grey is logic density</text>')
    with open(options.out, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" '
                     f'height="{height * scale + 28:.0f}">\n' + "\n".join(shapes) + "\n" + legend + "\n</svg>\n")
    print(f"{len(spares)} islands drawn into {options.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("def_file")
    writer.add_argument("table")
    writer.add_argument("--lef", nargs="+", required=True)
    writer.add_argument("--release", required=True)
    writer.add_argument("--share", type=float, default=1.0, help="percent of the logic's area")
    writer.add_argument("--reach", type=float, default=250.0, help="um, Manhattan")
    writer.add_argument("--flop-reach", type=float, default=150.0, help="um, Manhattan")
    reporter = commands.add_parser("report")
    reporter.add_argument("netlist")
    reporter.add_argument("--lef", nargs="+", required=True)
    drawer = commands.add_parser("picture")
    drawer.add_argument("def_file")
    drawer.add_argument("out")
    drawer.add_argument("--lef", nargs="+", required=True)
    drawer.add_argument("--title", default="tulcan_slc")
    options = parser.parse_args()
    {"write": write, "report": report, "picture": picture}[options.command](options)


if __name__ == "__main__":
    main()
