"""Pins of the hand-off views against the routed DEF: LEF abstract, netlist and timing models."""
import argparse
import re
import sys

import liberty

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


class Unreadable(Exception):
    pass


# outline and pins of the routed DEF, in nanometres
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Unreadable(f"{path}: no units, die area or pin section")
    scale = 1000 / int(units.group(1))
    outline = tuple(round(int(value) * scale) for value in die.groups())
    pins = {}
    for entry in re.split(r"\n\s*(?=- )", section.group(2).strip()):
        words = entry.replace("\n", " ").split()
        if words[:1] != ["-"] or words[-1] != ";":
            raise Unreadable(f"{path}: cannot read pin entry {entry[:60]!r}")
        name = words[1]
        pin = {"direction": None, "use": None, "shapes": []}
        ports = [[]]
        position = 2
        while position < len(words) - 1:
            word = words[position]
            if word != "+":
                raise Unreadable(f"{path}: pin {name}: unexpected {word!r}")
            key = words[position + 1]
            if key in ("NET", "DIRECTION", "USE"):
                value = words[position + 2]
                if key == "DIRECTION":
                    pin["direction"] = DIRECTIONS.get(value)
                elif key == "USE":
                    pin["use"] = value
                position += 3
            elif key == "SPECIAL":
                position += 2
            elif key == "PORT":
                if ports[-1]:
                    ports.append([])
                position += 2
            elif key == "LAYER":
                shape = words[position + 2:position + 11]
                if shape[1] != "(" or shape[4:6] != [")", "("] or shape[8] != ")":
                    raise Unreadable(f"{path}: pin {name}: cannot read shape {' '.join(shape)}")
                ports[-1].append(("shape", shape[0], [int(shape[index]) for index in (2, 3, 6, 7)]))
                position += 11
            elif key in ("PLACED", "FIXED", "COVER"):
                place = words[position + 2:position + 7]
                if place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                    raise Unreadable(f"{path}: pin {name}: cannot read placement {' '.join(place)}")
                ports[-1].append(("place", int(place[1]), int(place[2]), place[4]))
                position += 7
            else:
                raise Unreadable(f"{path}: pin {name}: unknown keyword {key}")
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if len(places) != 1:
                raise Unreadable(f"{path}: pin {name}: a port with {len(places)} placements")
            _, x, y, orientation = places[0]
            turn = ORIENTATIONS[orientation]
            for item in port:
                if item[0] != "shape":
                    continue
                x0, y0, x1, y1 = item[2]
                corners = [turn(x0, y0), turn(x1, y1)]
                box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                       max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
                pin["shapes"].append((item[1], tuple(round(value * scale) for value in box)))
        if pin["direction"] is None or not pin["shapes"]:
            raise Unreadable(f"{path}: pin {name} without direction or shapes")
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(pins)} pins read, the section holds {section.group(1)}")
    return outline, pins


# the LEF abstract, in which any statement but those known stops the check
def read_lef(path, cell):
    pins = {}
    obstructions = set()
    size = None
    stack = []
    pin = None
    layer = None
    with open(path) as handle:
        lines = list(handle)
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        where = f"{path}:{number}"
        context = stack[-1] if stack else None
        if key == "END":
            if not stack:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise Unreadable(f"{where}: END outside a block")
            block, name = stack.pop()
            if words[1:] and words[1] != name:
                raise Unreadable(f"{where}: END {words[1]} closes {block} {name}")
            if block == "PIN":
                pin = None
            layer = None
        elif context is None and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            pass
        elif context is None and key == "UNITS":
            stack.append(("UNITS", "UNITS"))
        elif context and context[0] == "UNITS" and key == "DATABASE":
            pass
        elif context is None and key == "MACRO":
            if words[1] != cell:
                raise Unreadable(f"{where}: macro {words[1]}, expected {cell}")
            stack.append(("MACRO", words[1]))
        elif context and context[0] == "MACRO" and key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            pass
        elif context and context[0] == "MACRO" and key == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif context and context[0] == "MACRO" and key == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            stack.append(("PIN", words[1]))
        elif context and context[0] == "PIN" and key == "DIRECTION":
            pin["direction"] = DIRECTIONS.get(words[1])
        elif context and context[0] == "PIN" and key == "USE":
            pin["use"] = words[1]
        elif context and context[0] == "PIN" and (key.startswith("ANTENNA") or key == "SHAPE"):
            pass
        elif context and context[0] == "PIN" and key == "PORT":
            stack.append(("PORT", None))
        elif context and context[0] == "MACRO" and key == "OBS":
            stack.append(("OBS", None))
        elif context and context[0] in ("PORT", "OBS") and key == "LAYER":
            layer = words[1]
            if context[0] == "OBS":
                obstructions.add(layer)
        elif context and context[0] in ("PORT", "OBS") and key == "RECT" and layer and len(words) == 5:
            if context[0] == "PORT":
                box = tuple(round(float(value) * 1000) for value in words[1:])
                pin["shapes"].append((layer, box))
        else:
            raise Unreadable(f"{where}: unparsed line: {raw.rstrip()}")
    if stack or size is None:
        raise Unreadable(f"{path}: no size, or a block left open")
    return size, pins, obstructions


# header and port declarations of the netlist's top module
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Unreadable(f"{path}: no module {top}")
    header = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    buses = {}
    for statement in module.group(2).split(";"):
        statement = statement.strip()
        if not re.match(r"(input|output|inout)\b", statement):
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)", statement)
        if not match:
            raise Unreadable(f"{path}: unparsed declaration: {statement}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        high, low = int(high), int(low)
        buses[name] = (high, low)
        for bit in range(min(high, low), max(high, low) + 1):
            ports[f"{name}[{bit}]"] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if sorted(declared) != sorted(header):
        raise Unreadable(f"{path}: header and declarations of {top} differ")
    return ports, buses


# pins, directions and buses of a timing model
def read_model(path, top):
    library = liberty.parse(path)
    cells = [group for group in library.find("cell") if group.args == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {top}")
    types = {}
    for group in library.find("type"):
        attributes = group.attributes
        types[group.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]), int(attributes["bit_width"]))
    pins = {}
    buses = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group.attributes.get("direction")
        elif group.kind == "bus":
            name = group.args[0]
            kind = group.attributes.get("bus_type")
            if kind not in types:
                raise Unreadable(f"{path}: bus {name} has no known type")
            bits = set()
            for member in group.find("pin"):
                match = re.fullmatch(rf"{re.escape(name)}\[(\d+)\]", member.args[0])
                if not match:
                    raise Unreadable(f"{path}: bus {name} holds pin {member.args[0]}")
                bits.add(int(match.group(1)))
                pins[member.args[0]] = member.attributes.get("direction") or group.attributes.get("direction")
            buses[name] = (types[kind], bits)
    return pins, buses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", default="tulcan_slc")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--obstructions", default="met1 met2 met3 met4")
    parser.add_argument("--open-layers", default="met5")
    parser.add_argument("models", nargs="+")
    options = parser.parse_args()

    faults = []
    lines = []

    def judge(title, problems):
        faults.extend(f"{title}: {problem}" for problem in problems)
        lines.append(f"{'FAIL' if problems else 'pass'}  {title}")
        lines.extend(f"      {problem}" for problem in problems[:20])
        if len(problems) > 20:
            lines.append(f"      and {len(problems) - 20} more")

    try:
        outline, def_pins = read_def(options.def_file)
        size, lef_pins, obstructions = read_lef(options.lef, options.top)
        net_ports, net_buses = read_netlist(options.netlist, options.top)
        models = {path: read_model(path, options.top) for path in options.models}
    except (Unreadable, liberty.ParseError, OSError, KeyError, ValueError, IndexError) as error:
        message = f"handoff pins FAIL: cannot read the views: {error}"
        with open(options.report, "w") as handle:
            handle.write(message + "\n")
        sys.exit(message)

    signals = {name: pin for name, pin in def_pins.items() if pin["use"] in (None, "SIGNAL")}
    supplies = {name: pin for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}

    # outline and obstructions
    problems = []
    if outline[:2] != (0, 0) or size != (outline[2], outline[3]):
        problems.append(f"LEF size {size} nm against the DEF die {outline} nm")
    missing = [layer for layer in options.obstructions.split() if layer not in obstructions]
    if missing:
        problems.append(f"no obstruction on {' '.join(missing)}")
    covered = [layer for layer in options.open_layers.split() if layer in obstructions]
    if covered:
        problems.append(f"obstruction over the supply pins on {' '.join(covered)}")
    judge(f"LEF outline {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um and obstructions "
          f"on {' '.join(sorted(obstructions))}", problems)

    # LEF against DEF, names, directions and shapes
    problems = []
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins or name not in def_pins:
            problems.append(f"{name} only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"{name} is {ours['direction']} in the LEF, {theirs['direction']} in the DEF")
        if name in supplies:
            if ours["use"] != supplies[name]["use"]:
                problems.append(f"{name} is USE {ours['use']} in the LEF, {supplies[name]['use']} in the DEF")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            moved = sorted(set(ours["shapes"]) ^ set(theirs["shapes"]))[:2]
            problems.append(f"{name}: {len(ours['shapes'])} LEF shapes, {len(theirs['shapes'])} DEF shapes, "
                            f"differing in {moved} (layer, nm)")
    judge(f"LEF and DEF pins: {len(signals)} signal and {len(supplies)} supply pins, "
          f"{sum(len(pin['shapes']) for pin in def_pins.values())} shapes", problems)

    # netlist against DEF
    problems = []
    for name in sorted(set(signals) | set(net_ports)):
        if name not in signals or name not in net_ports:
            problems.append(f"{name} only in the {'DEF' if name in signals else 'netlist'}")
        elif net_ports[name] != signals[name]["direction"]:
            problems.append(f"{name} is {net_ports[name]} in the netlist, {signals[name]['direction']} in the DEF")
    judge(f"netlist and DEF: {len(net_ports)} ports in {len(net_buses)} buses and "
          f"{len(net_ports) - sum(abs(high - low) + 1 for high, low in net_buses.values())} single bits", problems)

    # each timing model against the netlist
    for path, (pins, buses) in models.items():
        problems = []
        for name in sorted(set(pins) | set(net_ports)):
            if name not in pins or name not in net_ports:
                problems.append(f"{name} only in the {'model' if name in pins else 'netlist'}")
            elif pins[name] != net_ports[name]:
                problems.append(f"{name} is {pins[name]} in the model, {net_ports[name]} in the netlist")
        for name in sorted(set(buses) | set(net_buses)):
            if name not in buses or name not in net_buses:
                problems.append(f"bus {name} only in the {'model' if name in buses else 'netlist'}")
                continue
            (first, last, width), bits = buses[name]
            high, low = net_buses[name]
            if (first, last) != (high, low) or width != abs(high - low) + 1:
                problems.append(f"bus {name} is [{first}:{last}] of {width} in the model, [{high}:{low}] in the netlist")
            if bits != set(range(min(high, low), max(high, low) + 1)):
                problems.append(f"bus {name} holds {len(bits)} bits in the model")
        judge(f"model {path.rsplit('/', 1)[-1]} and netlist: {len(pins)} pins, {len(buses)} buses", problems)

    verdict = "FAIL" if faults else "PASS"
    summary = (f"handoff pins {verdict}: {len(def_pins)} pins of {options.def_file} against the LEF, "
               f"the netlist and {len(models)} timing models, {len(faults)} faults")
    with open(options.report, "w") as handle:
        handle.write(summary + "\n\n" + "\n".join(lines) + "\n")
    print(summary)
    if faults:
        for fault in faults[:10]:
            print("  " + fault)
        sys.exit(1)


if __name__ == "__main__":
    main()
