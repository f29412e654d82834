#!/usr/bin/env python3
"""Count a routed netlist's hold buffers by the class of path that each one delays."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from scan_chains import NetlistError, net_name, read_name, split_statements, strip_comments

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
REGISTER = re.compile(r"^(SDFH|DFF|DHL|DLL|ICG|fakeram)")
BUFFER = re.compile(r"^(HB|BUF)")
CLOCK_CELL = re.compile(r"^(HB|BUF|INV|CKINV)")
ENTRY_GATE = re.compile(r"\.g_entry\[\d+\]\.u_gate\.")
CLASSES = ["input port", "scan shift", "gated entry write", "fronthaul stage", "other"]
STEP_KINDS = ["same leaf net", "same gate, other leaf", "ungated, other leaf", "gate to other gate",
              "ungated to gated", "gated to ungated", "from scan_in"]
SEARCH_DEPTH = 12


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def parse_pins(text):
    """Pin connections '.A(x), .B({y, z})' as {pin: net}, bus bits as PIN[i] from the right."""
    pins = {}
    position = 0
    while True:
        position = text.find(".", position)
        if position < 0:
            return pins
        pin, position = read_name(text, position + 1)
        opening = text.index("(", position)
        depth = 1
        end = opening + 1
        while depth:
            if end >= len(text):
                raise NetlistError(f"pin {pin}: unbalanced parentheses")
            if text[end] == "\\":
                while not text[end].isspace():
                    end += 1
                continue
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        expression = text[opening + 1:end - 1].strip()
        if expression.startswith("{"):
            bits = [net_name(bit) for bit in re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1])]
            for index, bit in enumerate(reversed(bits)):
                if not re.match(r"\d*'[bdh]", bit):
                    pins[f"{pin}[{index}]"] = unescape(bit)
        elif expression:
            pins[pin] = unescape(net_name(expression))
        position = end


def read_netlist(path, top):
    try:
        text = strip_comments(open(path).read())
    except OSError as error:
        raise NetlistError(str(error))
    instances, ports, aliases = {}, {}, {}
    in_top = False
    for statement in split_statements(text):
        body = statement.strip()
        if body.startswith("endmodule"):
            in_top = False
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        keyword = body.split(None, 1)[0]
        if keyword == "module":
            in_top = body.split(None, 2)[1].split("(")[0] == top
            continue
        if not in_top or keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", body, re.S)
            for name in match.group(4).split(","):
                name = name.strip()
                if match.group(2):
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    ports.update({f"{name}[{bit}]": keyword for bit in range(low, high + 1)})
                else:
                    ports[name] = keyword
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", body, re.S)
            if not match:
                raise NetlistError(f"unparsed assignment: {body[:80]}")
            aliases[unescape(net_name(match.group(1)))] = unescape(net_name(match.group(2)))
            continue
        cell, position = read_name(body, 0)
        name, position = read_name(body, position)
        rest = body[position:].strip()
        if not rest.startswith("(") or not rest.endswith(")"):
            raise NetlistError(f"unparsed statement: {body[:80]}")
        instances[unescape(name)] = (cell, parse_pins(rest[1:-1]))
    if not instances:
        raise NetlistError(f"no instances in module {top} of {path}")
    return instances, ports, aliases


class Design:
    def __init__(self, path, top):
        self.instances, ports, aliases = read_netlist(path, top)
        self.driver, self.loads = {}, defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[aliases.get(port, port)].append(("PORT", port))
        self.gate = {}
        self.leaf = {}
        for name, (cell, pins) in self.instances.items():
            if REGISTER.match(cell) and ("CLK" in pins or "clk" in pins):
                self.leaf[name] = pins.get("CLK", pins.get("clk"))
                self.gate[name] = self.clock_gate(self.leaf[name])

    def cell(self, name):
        return self.instances[name][0]

    def clock_gate(self, net):
        """First clock gate up the tree from a clock net, or None."""
        for _ in range(60):
            name, pin = self.driver.get(net, ("PORT", None))
            if name == "PORT":
                return None
            cell, pins = self.instances[name]
            if cell.startswith("ICG"):
                return name
            if not CLOCK_CELL.match(cell):
                return None
            net = pins["A"]
        raise NetlistError(f"clock net {net} is deeper than 60 cells")

    def outputs(self, name):
        return [net for pin, net in self.instances[name][1].items() if pin.split("[")[0] in OUTPUT_PINS]

    def inputs(self, name):
        return [net for pin, net in self.instances[name][1].items() if pin.split("[")[0] not in OUTPUT_PINS]

    def sinks(self, buffer):
        """Register pins and output ports that a buffer's output reaches through logic."""
        found, pending, seen = set(), [(self.instances[buffer][1]["Y"], 0)], set()
        while pending:
            net, depth = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "PORT" or REGISTER.match(self.cell(name)):
                    found.add((name, pin))
                elif depth < SEARCH_DEPTH:
                    pending.extend((out, depth + 1) for out in self.outputs(name))
        return found

    def starts(self, buffer):
        """Registers and input ports that launch into a buffer's input."""
        found, pending, seen = set(), [(self.instances[buffer][1]["A"], 0)], set()
        while pending:
            net, depth = pending.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, pin = self.driver[net]
            if name == "PORT" or REGISTER.match(self.cell(name)):
                found.add((name, pin))
            elif depth < SEARCH_DEPTH:
                pending.extend((net, depth + 1) for net in self.inputs(name))
        return found

    def path_class(self, start, sink):
        start_name, sink_name, sink_pin = start[0], sink[0], sink[1]
        if start_name == "PORT":
            return "input port", re.sub(r"\[\d+\]$", "", start[1])
        if sink_name == "PORT":
            return "other", "output port"
        if sink_pin == "SI":
            gate = self.gate.get(sink_name)
            return "scan shift", "into gated entries" if gate and ENTRY_GATE.search(gate) else "into other flops"
        if self.cell(sink_name).startswith("fakeram"):
            return "other", "SRAM input"
        gate = self.gate.get(sink_name)
        if gate and ENTRY_GATE.search(gate):
            return "gated entry write", re.sub(r"\[\d+\]", "[N]", gate)
        if start_name.startswith("u_fronthaul.") and sink_name.startswith("u_fronthaul."):
            return "fronthaul stage", "first to second stage"
        if gate:
            return "other", "behind " + re.sub(r"\[\d+\]", "[N]", gate.replace(".u_icg", ""))
        return "other", "ungated register"

    def step_kind(self, previous, flop):
        if previous not in self.leaf:
            return "from scan_in"
        if self.leaf[previous] == self.leaf[flop]:
            return "same leaf net"
        before, after = self.gate[previous], self.gate[flop]
        if before == after:
            return "same gate, other leaf" if after else "ungated, other leaf"
        if before and after:
            return "gate to other gate"
        return "ungated to gated" if after else "gated to ungated"


def origin(name):
    return re.sub(r"[_\d]+$", "", name.split(".")[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="scrubbird")
    parser.add_argument("--limit", type=int, help="most hold buffers that may stand")
    arguments = parser.parse_args()
    try:
        design = Design(arguments.netlist, arguments.top)
    except (NetlistError, IndexError, ValueError, KeyError) as error:
        print(f"hold classes: netlist not read ({error or 'unexpected end'}): FAIL")
        return 1

    # Every HB cell by where it came from
    delay_cells = [name for name, (cell, _) in design.instances.items() if cell.startswith("HB")]
    origins = Counter(origin(name) for name in delay_cells)
    repair = [name for name in delay_cells if origin(name) == "hold"]
    if not repair:
        print(f"hold classes: no hold buffers among {len(delay_cells)} HB cells: FAIL")
        return 1
    print(f"{len(delay_cells)} HB cells: " + ", ".join(f"{name} {count}" for name, count in origins.most_common()))

    # Repair buffers by the class of their path; an input port or a scan step wins over the rest
    classes, subclasses, unplaced = Counter(), Counter(), []
    for name in repair:
        pairs = Counter(design.path_class(start, sink) for start in design.starts(name) for sink in design.sinks(name))
        if not pairs:
            unplaced.append(name)
            continue
        chosen = min(pairs, key=lambda pair: (CLASSES.index(pair[0]), -pairs[pair]))
        classes[chosen[0]] += 1
        subclasses[chosen] += 1
    print(f"{len(repair)} hold buffers of the repair, by path class:")
    for path_class in CLASSES:
        print(f"  {path_class:20s} {classes[path_class]:6d}")
        for (owner, subclass), count in sorted(subclasses.items(), key=lambda item: -item[1]):
            if owner == path_class:
                print(f"    {subclass:46s} {count:6d}")

    # Shift steps by how their two flops share the clock tree
    steps, buffered, buffers = Counter(), Counter(), Counter()
    for flop, (cell, pins) in design.instances.items():
        if not cell.startswith("SDFH") or "SI" not in pins:
            continue
        net, count = pins["SI"], 0
        while True:
            name, pin = design.driver.get(net, ("PORT", None))
            if name == "PORT" or not re.match(r"^(HB|BUF|INV)", design.cell(name)):
                break
            count += name.startswith("hold")
            net = design.instances[name][1]["A"]
        kind = design.step_kind(name, flop)
        steps[kind] += 1
        buffered[kind] += count > 0
        buffers[kind] += count
    print(f"{sum(steps.values())} shift steps:")
    for kind in STEP_KINDS:
        print(f"  {kind:22s} {steps[kind]:6d} steps, {buffered[kind]:5d} with hold buffers, {buffers[kind]:5d} buffers")

    counted = sum(classes.values())
    verdict = "FAIL" if unplaced else "PASS"
    if unplaced:
        print(f"FAIL: {len(unplaced)} hold buffers reach no register or port, {unplaced[0]} first")
    print(f"hold classes: {counted} of {len(repair)} hold buffers placed in a class: {verdict}")
    over = arguments.limit is not None and len(repair) > arguments.limit
    if arguments.limit is not None:
        print(f"hold buffers: {len(repair)} against at most {arguments.limit}: {'FAIL' if over else 'PASS'}")
    return 1 if unplaced or over else 0


if __name__ == "__main__":
    sys.exit(main())
