#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
import threading


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# liberty expressions
class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]|\S", text)
        self.position = 0
        tree = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"cannot read the liberty expression '{text}'")
        self.names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
        self.code = compile(tree, "<liberty>", "eval")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
                terms.append(self.parse_unary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                terms.append(self.parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            result = f"(1 ^ {self.parse_unary()})"
        elif token == "(":
            result = self.parse_or()
            if self.take() != ")":
                fail(f"unbalanced liberty expression '{self.text}'")
        elif token in ("0", "1"):
            result = token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = f"v['{token}']"
        else:
            fail(f"cannot read the liberty expression '{self.text}'")
        while self.peek() == "'":
            self.take()
            result = f"(1 ^ {result})"
        return result

    def value(self, values):
        return eval(self.code, {}, {"v": values})


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_clock_pin = None
        self.state = {}
        self.memory = False

    def finish(self):
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if self.gate_clock_pin:
            self.kind = "gate"
        elif "clocked_on" in self.state:
            self.kind = "flop"
        elif "enable" in self.state:
            self.kind = "latch"
        elif self.memory or self.clock_pins:
            self.kind = "macro"
        elif not outputs:
            self.kind = "load"
        elif all(pin in self.functions for pin in outputs):
            self.kind = "logic"
        else:
            self.kind = "unknown"

    # pins of the state element: clock, data and asynchronous clear or set
    def sequential_pins(self):
        if self.kind == "flop":
            return self.state["clocked_on"], self.state.get("next_state"), \
                [self.state[key] for key in ("clear", "preset") if key in self.state]
        return self.state["enable"], self.state.get("data_in"), \
            [self.state[key] for key in ("clear", "preset") if key in self.state]


def read_liberty(path, cells):
    group_pattern = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_pattern = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")
    stack = []
    cell = None
    pin = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = group_pattern.match(line)
        if match:
            kind, name = match.group(1), match.group(2).split(",")[0].strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = Cell(name)
            elif cell and kind in ("pin", "bus") and len(stack) == 3:
                pin = re.sub(r"\[.*\]$", "", name)
            elif cell and kind in ("ff", "latch") and len(stack) == 3:
                cell.state["group"] = kind
            elif cell and kind == "memory":
                cell.memory = True
            line = line[match.end():]
        else:
            match = attribute_pattern.match(line)
            if match and cell:
                key, value = match.group(1), match.group(2)
                depth = len(stack)
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell.gate_clock_pin = ""
                elif depth == 3 and pin and stack[-1] in ("pin", "bus"):
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = Expression(value)
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_clock_pin = pin
                elif depth == 3 and stack[-1] in ("ff", "latch") and \
                        key in ("clocked_on", "next_state", "clear", "preset", "enable", "data_in"):
                    cell.state[key] = Expression(value)
        opened = line.count("{")
        closed = line.count("}")
        stack.extend(["?"] * opened)
        for _ in range(closed):
            if not stack:
                fail(f"unbalanced braces in {path}")
            kind = stack.pop()
            if len(stack) == 2 and kind in ("pin", "bus"):
                pin = None
            if len(stack) == 1 and kind == "cell":
                cell.finish()
                if cell.kind == "gate" and not cell.gate_clock_pin:
                    fail(f"clock gate {cell.name} in {path} names no clock pin")
                cells[cell.name] = cell
                cell = None
    if stack:
        fail(f"unbalanced braces in {path}")


# structural netlist, one flat module
class Netlist:
    def __init__(self, path, cells):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]", text)
        self.position = 0
        self.cells = cells
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.driver = {}
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            fail("the netlist ends early")
        if expected is not None and token != expected:
            fail(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def identifier(self, token):
        return token[1:] if token.startswith("\\") else token

    def expression(self):
        token = self.take()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return nets
        if "'" in token:
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0] or 32)
            if token.split("'")[1][0] not in "bB" or re.search(r"[^01]", digits):
                fail(f"netlist: constant {token} is not a plain binary value")
            digits = digits.rjust(width, "0")[-width:]
            return [f"'{digit}" for digit in digits]
        name = self.identifier(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return self.bits(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in self.buses:
            return self.bits(name, self.buses[name])
        return [name]

    def drive(self, net, source):
        if net.startswith("'"):
            fail(f"netlist: {source} drives a constant")
        if net in self.driver:
            fail(f"netlist: net {net} has several drivers")
        self.driver[net] = source

    def parse(self):
        self.take("module")
        self.top = self.identifier(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.identifier(self.take())
                    if span:
                        self.buses[name] = span
                    if token != "wire":
                        for bit in self.bits(name, span):
                            self.ports[bit] = token
                            if token == "input":
                                self.drive(bit, ("port", bit))
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    fail("netlist: an assign joins buses of different widths")
                for target, source in zip(left, right):
                    self.drive(target, ("alias", source))
            elif token in ("supply0", "supply1", "tri", "reg"):
                fail(f"netlist: '{token}' is no flat structural netlist")
            else:
                self.instance(token)
        if self.peek() is not None:
            fail("netlist: more than one module")

    def instance(self, cell_name):
        cell = self.cells.get(self.identifier(cell_name))
        if cell is None:
            fail(f"unknown cell {self.identifier(cell_name)}")
        if cell.kind == "unknown":
            fail(f"cell {cell.name} has outputs without a function and no state")
        if self.peek() == "#":
            fail(f"netlist: cell {cell.name} is given parameters")
        name = self.identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            if pin not in cell.directions:
                fail(f"cell {cell.name} has no pin {pin} (instance {name})")
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.take(")")
            pins[pin] = nets
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        index = len(self.instances)
        self.instances.append((name, cell, pins))
        for pin, nets in pins.items():
            if cell.directions[pin] == "output":
                for net in nets:
                    self.drive(net, ("cell", index, pin))
            elif cell.directions[pin] != "input":
                fail(f"cell {cell.name} pin {pin} is {cell.directions[pin]}")


class Checker:
    def __init__(self, netlist, domains, resets, constants):
        self.netlist = netlist
        self.domain_of_clock = {clock: domain for domain, clocks in domains.items() for clock in clocks}
        self.domain_of_reset = {port: domain for domain, ports in resets.items() for port in ports}
        self.constants = constants
        for port in list(self.domain_of_clock) + list(self.domain_of_reset) + list(constants):
            if port not in netlist.ports or netlist.ports[port] != "input":
                fail(f"the netlist has no input port {port}")
        self.constant_memo = {}
        self.sensitive_memo = {}
        self.clock_memo = {}
        self.register_domain_memo = {}
        self.reset_memo = {}
        self.comb_memo = {}
        self.output_memo = {}
        self.in_progress = set()

    # one cell pin's net, which must exist
    def pin_net(self, index, pin):
        name, cell, pins = self.netlist.instances[index]
        nets = pins.get(pin, [])
        if len(nets) != 1:
            fail(f"{name} ({cell.name}) pin {pin} is not connected to one net")
        return nets[0]

    def constant(self, net):
        if net in ("'0", "'1"):
            return int(net[1])
        if net in self.constant_memo:
            return self.constant_memo[net]
        self.constant_memo[net] = None
        source = self.netlist.driver.get(net)
        value = None
        if source is None:
            value = None
        elif source[0] == "port":
            value = self.constants.get(source[1])
        elif source[0] == "alias":
            value = self.constant(source[1])
        else:
            _, index, pin = source
            name, cell, pins = self.netlist.instances[index]
            if cell.kind == "logic":
                function = cell.functions[pin]
                fixed = self.fixed_inputs(index, function)
                value = self.constant_value(function, fixed)
        self.constant_memo[net] = value
        return value

    def fixed_inputs(self, index, expression):
        name, cell, pins = self.netlist.instances[index]
        fixed = {}
        for input_pin in expression.names:
            if input_pin not in pins or len(pins[input_pin]) != 1:
                fail(f"{name} ({cell.name}) input {input_pin} is not connected")
            value = self.constant(pins[input_pin][0])
            if value is not None:
                fixed[input_pin] = value
        return fixed

    def constant_value(self, expression, fixed):
        free = [name for name in expression.names if name not in fixed]
        seen = set()
        for values in itertools.product((0, 1), repeat=len(free)):
            seen.add(expression.value({**fixed, **dict(zip(free, values))}))
            if len(seen) > 1:
                return None
        return seen.pop()

    # inputs of an expression that can change its value, with the others at their constants
    def sensitive(self, expression, fixed):
        key = (id(expression), tuple(sorted(fixed.items())))
        if key in self.sensitive_memo:
            return self.sensitive_memo[key]
        free = [name for name in expression.names if name not in fixed]
        result = []
        for pin in free:
            others = [name for name in free if name != pin]
            for values in itertools.product((0, 1), repeat=len(others)):
                assignment = {**fixed, **dict(zip(others, values))}
                if expression.value({**assignment, pin: 0}) != expression.value({**assignment, pin: 1}):
                    result.append(pin)
                    break
        self.sensitive_memo[key] = result
        return result

    def live_inputs(self, index, pin):
        name, cell, pins = self.netlist.instances[index]
        function = cell.functions[pin]
        fixed = self.fixed_inputs(index, function)
        if self.constant_value(function, fixed) is not None:
            return []
        return [pins[input_pin][0] for input_pin in self.sensitive(function, fixed)]

    def enter(self, key, what):
        if key in self.in_progress:
            fail(f"combinational loop through {key[1]} while tracing {what}")
        self.in_progress.add(key)

    # clock ports that reach a net through buffers, logic and clock gates; register outputs on the
    # way are enables of a gate and end the search
    def clock_ports(self, net):
        if net in self.clock_memo:
            return self.clock_memo[net]
        if self.constant(net) is not None:
            return frozenset()
        source = self.netlist.driver.get(net)
        if source is None:
            fail(f"clock net {net} has no driver")
        self.enter(("clock", net), "a clock")
        if source[0] == "port":
            if source[1] in self.domain_of_clock or source[1] == "scan_clk":
                result = frozenset([source[1]])
            else:
                fail(f"clock net {net} is reached by port {source[1]}, which is no clock")
        elif source[0] == "alias":
            result = self.clock_ports(source[1])
        else:
            _, index, pin = source
            name, cell, pins = self.netlist.instances[index]
            if cell.kind == "gate":
                result = self.clock_ports(self.pin_net(index, cell.gate_clock_pin))
            elif cell.kind == "logic":
                result = frozenset().union(*[self.clock_ports(input_net) for input_net in self.live_inputs(index, pin)])
            else:
                result = frozenset()
        self.in_progress.discard(("clock", net))
        self.clock_memo[net] = result
        return result

    # clock and domain of a state element (flop, latch or macro)
    def register_domain(self, index):
        if index in self.register_domain_memo:
            return self.register_domain_memo[index]
        name, cell, pins = self.netlist.instances[index]
        if cell.kind == "macro":
            clock_pins = sorted(pin for pin in cell.clock_pins if pins.get(pin))
        else:
            clock_expression = cell.sequential_pins()[0]
            fixed = self.fixed_inputs(index, clock_expression)
            if self.constant_value(clock_expression, fixed) is not None:
                fail(f"{name} ({cell.name}) has a constant clock")
            clock_pins = self.sensitive(clock_expression, fixed)
        ports = frozenset().union(*[self.clock_ports(self.pin_net(index, pin)) for pin in clock_pins]) \
            if clock_pins else frozenset()
        if not ports:
            fail(f"cannot trace the clock of {name} ({cell.name}) to a clock port")
        domains = {self.domain_of_clock.get(port) for port in ports}
        if None in domains:
            fail(f"the clock of {name} ({cell.name}) is reached by {', '.join(sorted(ports))}, "
                 "which no domain owns with the case analysis")
        if len(domains) != 1:
            fail(f"the clock of {name} ({cell.name}) is reached from several domains: {', '.join(sorted(ports))}")
        result = ("/".join(sorted(ports)), domains.pop())
        self.register_domain_memo[index] = result
        return result

    # asynchronous pins of a flop or latch that the case analysis leaves free
    def async_nets(self, index):
        name, cell, pins = self.netlist.instances[index]
        nets = []
        for expression in cell.sequential_pins()[2]:
            fixed = self.fixed_inputs(index, expression)
            if self.constant_value(expression, fixed) is not None:
                continue
            nets.extend(self.pin_net(index, pin) for pin in self.sensitive(expression, fixed))
        return nets

    # resets of other domains, and registers of other clocks, that reach an asynchronous pin of a
    # register of the domain; a register of the domain passes on whatever reaches its own clear
    def foreign_resets(self, net, domain):
        key = (net, domain)
        if key in self.reset_memo:
            return self.reset_memo[key]
        if self.constant(net) is not None:
            return frozenset()
        source = self.netlist.driver.get(net)
        if source is None:
            fail(f"reset net {net} has no driver")
        self.enter(("reset", net, domain), "a reset")
        if source[0] == "port":
            port = source[1]
            if port not in self.domain_of_reset:
                fail(f"reset net {net} is reached by port {port}, which is no reset")
            owner = self.domain_of_reset[port]
            result = frozenset() if owner == domain else frozenset([(port, owner, "")])
        elif source[0] == "alias":
            result = self.foreign_resets(source[1], domain)
        else:
            _, index, pin = source
            name, cell, pins = self.netlist.instances[index]
            if cell.kind == "logic":
                result = frozenset().union(*[self.foreign_resets(input_net, domain)
                                             for input_net in self.live_inputs(index, pin)])
            elif cell.kind in ("flop", "latch"):
                clock, owner = self.register_domain(index)
                if owner != domain:
                    result = frozenset([(f"register {name}", f"{clock}, {owner}", "")])
                else:
                    result = frozenset((reset, owner_domain, via or name)
                                       for async_net in self.async_nets(index)
                                       for reset, owner_domain, via in self.foreign_resets(async_net, domain))
            else:
                fail(f"reset net {net} is driven by {name} ({cell.name}), which cannot be classified")
        self.in_progress.discard(("reset", net, domain))
        self.reset_memo[key] = result
        return result

    # reset ports that reach a net through logic alone, each marked direct when only buffers and
    # inverters lie between
    def reset_ports(self, net):
        if net in self.comb_memo:
            return self.comb_memo[net]
        if self.constant(net) is not None:
            return frozenset()
        source = self.netlist.driver.get(net)
        if source is None:
            fail(f"net {net} has no driver")
        self.enter(("data", net), "a data input")
        if source[0] == "port":
            result = frozenset([(source[1], True)]) if source[1] in self.domain_of_reset else frozenset()
        elif source[0] == "alias":
            result = self.reset_ports(source[1])
        else:
            _, index, pin = source
            name, cell, pins = self.netlist.instances[index]
            result = frozenset()
            if cell.kind == "logic":
                inputs = self.live_inputs(index, pin)
                for input_net in inputs:
                    for port, direct in self.reset_ports(input_net):
                        result |= {(port, direct and len(inputs) == 1)}
            elif cell.kind == "gate":
                fail(f"net {net} is a gated clock used as data")
        self.in_progress.discard(("data", net))
        self.comb_memo[net] = result
        return result

    # domains of the registers and reset ports behind an output
    def output_domains(self, net):
        if net in self.output_memo:
            return self.output_memo[net]
        if self.constant(net) is not None:
            return frozenset()
        source = self.netlist.driver.get(net)
        if source is None:
            fail(f"output net {net} has no driver")
        self.enter(("output", net), "an output")
        if source[0] == "port":
            port = source[1]
            result = frozenset([(self.domain_of_reset[port], port)]) if port in self.domain_of_reset else frozenset()
        elif source[0] == "alias":
            result = self.output_domains(source[1])
        else:
            _, index, pin = source
            name, cell, pins = self.netlist.instances[index]
            if cell.kind == "logic":
                result = frozenset().union(*[self.output_domains(input_net) for input_net in self.live_inputs(index, pin)])
            elif cell.kind == "gate":
                fail(f"output net {net} is a gated clock")
            else:
                result = frozenset([(self.register_domain(index)[1], name)])
        self.in_progress.discard(("output", net))
        self.output_memo[net] = result
        return result

    def run(self):
        registers = {}
        offences = []
        first_stages = []
        for index, (name, cell, pins) in enumerate(self.netlist.instances):
            if cell.kind not in ("flop", "latch", "macro"):
                continue
            clock, domain = self.register_domain(index)
            registers[domain] = registers.get(domain, 0) + 1
            if cell.kind == "macro":
                continue

            # clears and sets
            for async_net in self.async_nets(index):
                for reset, owner, via in sorted(self.foreign_resets(async_net, domain)):
                    through = f" through {via}" if via else ""
                    offences.append(f"{name} on {clock} ({domain}) is cleared by {reset} ({owner}){through}")

            # data inputs
            data_expression = cell.sequential_pins()[1]
            fixed = self.fixed_inputs(index, data_expression)
            for pin in self.sensitive(data_expression, fixed):
                for port, direct in sorted(self.reset_ports(self.pin_net(index, pin))):
                    if self.domain_of_reset[port] == domain:
                        continue
                    if direct:
                        first_stages.append(f"{name} on {clock} ({domain}) samples {port}")
                    else:
                        offences.append(f"{name} on {clock} ({domain}) takes {port} "
                                        f"({self.domain_of_reset[port]}) through logic at {pin}")

        outputs = 0
        for port, direction in self.netlist.ports.items():
            if direction != "output":
                continue
            outputs += 1
            sources = self.output_domains(port)
            if len({domain for domain, _ in sources}) > 1:
                listed = ", ".join(f"{source} ({domain})" for domain, source in sorted(sources)[:6])
                offences.append(f"output {port} is driven from several domains: {listed}")
        return registers, offences, first_stages, outputs


def pairs(values, option):
    table = {}
    for value in values:
        if "=" not in value:
            fail(f"{option} {value} is not NAME=VALUE")
        key, items = value.split("=", 1)
        table[key] = items.split(",")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--domain", action="append", required=True, help="DOMAIN=CLOCK,...")
    parser.add_argument("--reset", action="append", required=True, help="DOMAIN=PORT,...")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        domains = pairs(args.domain, "--domain")
        resets = pairs(args.reset, "--reset")
        for domain in resets:
            if domain not in domains:
                fail(f"reset of unknown domain {domain}")
        constants = {port: int(value[0]) for port, value in pairs(args.constant, "--constant").items()}
        netlist = Netlist(args.netlist, cells)
        registers, offences, first_stages, outputs = Checker(netlist, domains, resets, constants).run()
    except CheckError as error:
        print(f"reset-domains FAIL: {error}")
        return 1
    except RecursionError:
        print("reset-domains FAIL: logic too deep to trace")
        return 1

    counts = ", ".join(f"{domain} {registers.get(domain, 0)}" for domain in domains)
    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\nregisters {counts}\noutputs {outputs}\n")
        for line in first_stages:
            report.write(f"first stage: {line}\n")
        for line in offences:
            report.write(f"offence: {line}\n")
    for line in offences[:20]:
        print(f"reset-domains: {line}")
    if len(offences) > 20:
        print(f"reset-domains: ... {len(offences) - 20} more in {args.report}")
    summary = (f"registers ({counts}), {outputs} outputs, "
               f"{len(first_stages)} first stages sample another domain's reset")
    if offences:
        offenders = {line.split()[0] if not line.startswith("output") else line.split()[1] for line in offences}
        print(f"reset-domains FAIL: {len(offenders)} registers or outputs reached by another domain's reset; {summary}")
        return 1
    print(f"reset-domains PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    thread = threading.Thread(target=lambda: result.append(main()))
    thread.start()
    thread.join()
    sys.exit(result[0] if result else 1)
