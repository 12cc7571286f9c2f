import re
from pathlib import Path

COLUMNS = ["pin", "kind", "trees", "clocks", "slew_rise", "slew_fall", "latencies", "derated_latencies"]
KINDS = {"port", "input", "output", "sink"}


class Unreadable(Exception):
    pass


def read_pins(folder):
    path = Path(folder) / "pins.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unreadable(f"{path} has no header")
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[1] not in KINDS:
            raise Unreadable(f"{path} line {number} unread: {line}")
        name, kind, trees, clocks, rise, fall, latencies, derated = fields
        try:
            pin = {
                "kind": kind,
                "trees": set(filter(None, trees.split(","))),
                "clocks": set(filter(None, clocks.split(","))),
                "slew": {"rise": float(rise), "fall": float(fall)},
                "latencies": {},
                "derated_latencies": {},
            }
            for key, text in (("latencies", latencies), ("derated_latencies", derated)):
                for entry in filter(None, text.split(",")):
                    match = re.fullmatch(r"(\S+?)([\^v])=(-?[\d.]+)", entry)
                    if not match:
                        raise ValueError(entry)
                    pin[key][match.group(1), match.group(2)] = float(match.group(3))
            if set(pin["latencies"]) != set(pin["derated_latencies"]):
                raise ValueError("latencies with and without derate differ in their clocks")
        except ValueError:
            raise Unreadable(f"{path} line {number} unread: {line}")
        pins[name] = pin
    if not pins:
        raise Unreadable(f"{path} holds no pin")
    return pins


def parse_runs(arguments):
    runs = []
    for argument in arguments:
        mode, corner, folder = argument.split(":", 2)
        runs.append((mode, corner, folder))
    return runs
