#!/usr/bin/env python3
"""Rise and fall of a clock path from a port to a mux output, on the kit's Liberty, before layout.

Each structure is a chain of cells from the port; each cell drives the next one's clock pin, its extra
loads and a wire given as a capacitance. The static timer runs once for each corner and port model, and
the table gives the mux output's arrival from the port's falling edge minus that from its rising edge:
a positive difference lengthens the high phase and shortens the low one.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
PREFIX = "sky130_fd_sc_hd__"
OUTPUTS = {"buf": "X", "clkbuf": "X"}
HALF = 6.1035

# one chain: (cell, clock pin, side pin or None, wire pF, [(load cell, load pin), ...]); the last entry
# is the mux output's cell
E1_WIRES = (0.0013, 0.0013, 0.002, 0.002)
STRUCTURES = {
    "release 1.2: clkbuf_16, nand3_4 at A twice": [
        ("clkbuf_16", "A", None, 0.0063, [("dlxbn_1", "GATE_N"), ("dfrtp_1", "CLK"), ("dfrtp_1", "CLK")]),
        ("nand3_4", "A", "B", 0.0007, []),
        ("nand3_4", "A", "B", 0.0052, [("clkbuf_16", "A")] * 5),
    ],
    "nand2_4 at A twice, no port cell": [
        ("nand2_4", "A", "B", 0.002, [("clkbuf_16", "A")]),
        ("nand2_4", "A", "B", 0.002, [("nand2_4", "A"), ("clkbuf_16", "A")]),
    ],
    "clkinv_4 twice, nand2_4 at A twice": [
        ("clkinv_4", "A", None, E1_WIRES[0], []),
        ("clkinv_4", "A", None, E1_WIRES[1], [("clkbuf_2", "A")]),
        ("nand2_4", "A", "B", E1_WIRES[2], [("clkbuf_16", "A")]),
        ("nand2_4", "A", "B", E1_WIRES[3], [("nand2_4", "A"), ("clkbuf_16", "A")]),
    ],
    "clkinv_4 twice, nand2_4 at B twice (built)": [
        ("clkinv_4", "A", None, E1_WIRES[0], []),
        ("clkinv_4", "A", None, E1_WIRES[1], [("clkbuf_2", "A")]),
        ("nand2_4", "B", "A", E1_WIRES[2], [("clkbuf_16", "A")]),
        ("nand2_4", "B", "A", E1_WIRES[3], [("nand2_4", "B"), ("clkbuf_16", "A")]),
    ],
    "clkbuf_4, nand2_4 at B twice": [
        ("clkbuf_4", "A", None, E1_WIRES[1], [("clkbuf_2", "A")]),
        ("nand2_4", "B", "A", E1_WIRES[2], [("clkbuf_16", "A")]),
        ("nand2_4", "B", "A", E1_WIRES[3], [("nand2_4", "B"), ("clkbuf_16", "A")]),
    ],
}


def output_pin(cell):
    return OUTPUTS.get(re.sub(r"_\d+$", "", cell), "Y")


def netlist(chain):
    ports = ["input clk", "output y"]
    lines = []
    net = "clk"
    for index, (cell, pin, side, _, loads) in enumerate(chain):
        out = f"n{index}"
        pins = {pin: net, output_pin(cell): out}
        if side:
            ports.append(f"input side{index}")
            pins[side] = f"side{index}"
        lines.append(f"  {PREFIX}{cell} s{index} (" + ", ".join(f".{p}({n})" for p, n in pins.items()) + ");")
        for number, (load, load_pin) in enumerate(loads):
            lines.append(f"  {PREFIX}{load} l{index}_{number} (.{load_pin}({out}));")
        net = out
    wires = ", ".join(f"n{index}" for index in range(len(chain)))
    return "\n".join([f"module trial ({', '.join(ports)});", f"  wire {wires};", *lines, f"  assign y = {net};",
                      "endmodule", ""])


def script(chain, liberty, verilog, port_model, side_slew):
    lines = [f"read_liberty {liberty}", f"read_verilog {verilog}", "link_design trial",
             f"create_clock -name source -period {2 * HALF} [get_ports clk]",
             "create_clock -name enable -period 20", "set_propagated_clock [get_clocks source]"]
    if port_model == "ideal":
        lines.append("set_input_transition 0 [get_ports clk]")
    else:
        lines.append("set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]")
    lines.append("set_load 0.002 [get_nets clk]")
    for index, (_, _, side, wire, _) in enumerate(chain):
        lines.append(f"set_load {wire} [get_nets n{index}]")
        if side:
            # the enable: a data input with a slew of its own, on a clock of its own
            lines.append(f"set_input_transition {side_slew} [get_ports side{index}]")
            lines.append(f"set_input_delay 3.0 -clock enable [get_ports side{index}]")
    first_pin = chain[0][1]
    lines.append(f"report_arrival -digits 6 [get_pins s0/{first_pin}]")
    last = len(chain) - 1
    lines.append(f"report_arrival -digits 6 [get_pins s{last}/{output_pin(chain[-1][0])}]")
    return "\n".join(lines) + "\n"


def late_arrivals(text, count):
    found = []
    for match in re.finditer(r"^\(source ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$", text, re.M):
        edge, _, rise, _, fall = match.groups()
        found.append(float(rise if rise != "---" else fall) - (HALF if edge == "v" else 0.0))
    if len(found) != 2 * count:
        sys.exit(f"clock mux trial: {len(found)} arrivals read, expected {2 * count}\n{text}")
    return [(found[2 * index], found[2 * index + 1]) for index in range(count)]


def run(chain, corner, port_model, side_slew, folder):
    liberty = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lib",
                           f"sky130_fd_sc_hd__{CORNERS[corner]}.lib")
    verilog = os.path.join(folder, "trial.v")
    tcl = os.path.join(folder, "trial.tcl")
    with open(verilog, "w") as file:
        file.write(netlist(chain))
    with open(tcl, "w") as file:
        file.write(script(chain, liberty, verilog, port_model, side_slew))
    result = subprocess.run(["sta", "-no_init", "-exit", tcl], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"clock mux trial: the timer failed\n{result.stdout}\n{result.stderr}")
    (pin_rise, pin_fall), (rise, fall) = late_arrivals(result.stdout, 2)
    return rise, fall - rise, (fall - pin_fall) - (rise - pin_rise)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--side-slew", type=float, default=0.03, help="slew at the enable pins, ns")
    arguments = parser.parse_args()
    print("structure\tcorner\tarrival ns\tideal port ps\tdriven port ps\tdriven, from the first pin ps")
    with tempfile.TemporaryDirectory() as folder:
        for name, chain in STRUCTURES.items():
            for corner in CORNERS:
                arrival, ideal, _ = run(chain, corner, "ideal", arguments.side_slew, folder)
                _, driven, own = run(chain, corner, "driven", arguments.side_slew, folder)
                print(f"{name}\t{corner}\t{arrival:.3f}\t{ideal * 1000:+.1f}\t{driven * 1000:+.1f}\t{own * 1000:+.1f}")


if __name__ == "__main__":
    main()
