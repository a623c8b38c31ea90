#!/usr/bin/env python3
"""Scan chain lengths from a gate netlist."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"`(timescale[^\n]*|[A-Za-z_]+)", " ", text)


def tokens(text):
    return TOKEN.findall(strip_comments(text))


def net_name(name):
    return name[1:] if name.startswith("\\") else name


def parse_bits(toks, widths):
    """Bits of a port expression, most significant first."""
    bits = []
    i = 0
    while i < len(toks):
        tok = toks[i]
        if tok in "{},":
            i += 1
            continue
        if "'" in tok:
            size, value = tok.split("'")
            radix = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, radix) if not re.search("[xXzZ]", digits) else 0
            for bit in reversed(range(int(size))):
                bits.append("1'b%d" % ((number >> bit) & 1))
            i += 1
            continue
        name = net_name(tok)
        if i + 1 < len(toks) and toks[i + 1] == "[":
            close = toks.index("]", i)
            inner = toks[i + 2:close]
            if ":" in inner:
                high, low = int(inner[0]), int(inner[2])
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (name, b) for b in range(high, low + step, step))
            else:
                bits.append("%s[%s]" % (name, inner[0]))
            i = close + 1
            continue
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, b) for b in range(high, low + step, step))
        else:
            bits.append(name)
        i += 1
    return bits


def statements(toks):
    current = []
    for tok in toks:
        if tok == ";":
            yield current
            current = []
        elif tok in ("endmodule", "endprimitive", "endspecify", "endtable", "endcelldefine"):
            if current:
                yield current
            yield [tok]
            current = []
        else:
            current.append(tok)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_modules(path, keep_instances):
    with open(path, errors="replace") as handle:
        toks = tokens(handle.read())
    modules = {}
    module = None
    for stmt in statements(toks):
        if not stmt:
            continue
        head = stmt[0]
        if head in ("module", "macromodule"):
            module = Module(net_name(stmt[1]))
            modules[module.name] = module
            if "(" in stmt:
                inner = stmt[stmt.index("(") + 1:]
                for direction in ("input", "output", "inout"):
                    if direction in inner:
                        declare(module, inner)
                        break
            continue
        if module is None:
            continue
        if head in ("endmodule", "endprimitive"):
            module = None
        elif head in ("input", "output", "inout"):
            declare(module, stmt)
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            declare(module, stmt)
        elif head == "assign" and keep_instances:
            equal = stmt.index("=")
            module.assigns.append((stmt[1:equal], stmt[equal + 1:]))
        elif keep_instances and re.match(r"[A-Za-z_\\]", head) and len(stmt) > 2 and "(" in stmt:
            parse_instance(module, stmt)
    return modules


def declare(module, stmt):
    direction = None
    width = None
    i = 0
    while i < len(stmt):
        tok = stmt[i]
        if tok in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            direction = tok if tok in ("input", "output", "inout") else direction
            width = None
        elif tok == "[":
            close = stmt.index("]", i)
            inner = stmt[i + 1:close]
            if ":" in inner:
                width = (int(inner[0]), int(inner[2]))
            i = close
        elif tok in ("logic", "signed", ",", "(", ")"):
            pass
        else:
            name = net_name(tok)
            if direction:
                module.ports[name] = direction
            if width:
                module.widths[name] = width
        i += 1


def parse_instance(module, stmt):
    cell = net_name(stmt[0])
    i = 1
    if stmt[i] == "#":
        depth = 0
        while True:
            if stmt[i] == "(":
                depth += 1
            elif stmt[i] == ")":
                depth -= 1
                if depth == 0:
                    break
            i += 1
        i += 1
    name = net_name(stmt[i])
    pins = {}
    j = i + 2
    while j < len(stmt):
        if stmt[j] == "." and j + 1 < len(stmt):
            pin = net_name(stmt[j + 1])
            depth = 0
            k = j + 2
            start = k + 1
            while k < len(stmt):
                if stmt[k] == "(":
                    depth += 1
                elif stmt[k] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                k += 1
            pins[pin] = stmt[start:k]
            j = k + 1
        else:
            j += 1
    module.instances.append((cell, name, pins))


class Netlist:
    def __init__(self, module, cells, chain_lengths):
        self.module = module
        self.cells = cells
        self.block_chains = chain_lengths
        self.loads = defaultdict(list)
        self.inputs_of = defaultdict(dict)
        self.alias = {}
        for target, source in module.assigns:
            left = parse_bits(target, module.widths)
            right = parse_bits(source, module.widths)
            for a, b in zip(left, right):
                self.alias[a] = b
        for cell, name, pins in module.instances:
            info = cells.get(cell)
            for pin, expr in pins.items():
                if info is None or info.ports.get(pin) != "input":
                    continue
                bits = parse_bits(expr, module.widths)
                width = info.widths.get(pin)
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    indices = list(range(high, low + step, step))
                    for index, bit in zip(indices, bits):
                        self.loads[bit].append((cell, name, "%s[%d]" % (pin, index)))
                        self.inputs_of[name]["%s[%d]" % (pin, index)] = bit
                elif bits:
                    self.loads[bits[0]].append((cell, name, pin))
                    self.inputs_of[name][pin] = bits[0]
        self.outputs_of = {}
        for cell, name, pins in module.instances:
            info = cells.get(cell)
            if info is None:
                continue
            self.outputs_of[name] = {}
            for pin, expr in pins.items():
                if info.ports.get(pin) != "output":
                    continue
                bits = parse_bits(expr, module.widths)
                width = info.widths.get(pin)
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    for index, bit in zip(range(high, low + step, step), bits):
                        self.outputs_of[name]["%s[%d]" % (pin, index)] = bit
                elif bits:
                    self.outputs_of[name][pin] = bits[0]
        self.driver = {}
        for name, outputs in self.outputs_of.items():
            for pin, bit in outputs.items():
                self.driver[bit] = (name, pin)
        self.cell_of = {name: cell for cell, name, _ in module.instances}
        self.port_of = defaultdict(list)
        for port, source in self.alias.items():
            self.port_of[source].append(port)
        for port, direction in module.ports.items():
            if direction != "output":
                continue
            width = module.widths.get(port)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                for index in range(high, low + step, step):
                    self.port_of["%s[%d]" % (port, index)].append("%s[%d]" % (port, index))
            else:
                self.port_of[port].append(port)

    def kind(self, cell):
        info = self.cells.get(cell)
        if info is None:
            return None
        ports = info.ports
        if "SCD" in ports and "Q" in ports:
            return "flop"
        if cell in self.block_chains:
            return "block"
        inputs = [p for p, d in ports.items() if d == "input"]
        outputs = [p for p, d in ports.items() if d == "output"]
        if inputs == ["A"] and outputs == ["X"]:
            return "buffer"
        if inputs == ["A"] and outputs == ["Y"]:
            return "inverter"
        if "D" in ports and ("GATE" in ports or "GATE_N" in ports) and "Q" in ports:
            return "latch"
        return None

    def clock_root(self, bit):
        """Clock port behind a net, through buffers, inverters and clock gates, and the inverters' parity."""
        inversions = 0
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            if bit in self.alias:
                bit = self.alias[bit]
                continue
            if bit not in self.driver:
                port = bit.split("[")[0]
                return (bit, inversions % 2) if self.module.ports.get(port) == "input" else (None, 0)
            name, pin = self.driver[bit]
            cell = self.cell_of[name]
            kind = self.kind(cell)
            ports = self.cells[cell].ports
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                bit = self.inputs_of[name].get("A")
            elif pin == "GCLK" and "CLK" in ports:
                bit = self.inputs_of[name].get("CLK")
            else:
                return None, 0
        return None, 0

    def clock_name(self, root):
        bit, inverted = root
        if bit is None:
            return "?"
        return ("~" if inverted else "") + bit

    def lockup_problem(self, launch, capture, latches, where):
        """Why the step from a launching to a capturing clock fails, or None."""
        if len(latches) > 1:
            return "%d latches in a row after %s" % (len(latches), where)
        if not latches:
            if launch[0] is None or capture[0] is None or launch == capture:
                return None
            return "changes from %s to %s after %s without a lockup latch" % (
                self.clock_name(launch), self.clock_name(capture), where)
        name = latches[0]
        cell = self.cell_of[name]
        low_open = "GATE_N" in self.cells[cell].ports
        gate = self.clock_root(self.inputs_of[name].get("GATE_N" if low_open else "GATE"))
        if gate[0] is None or gate[0] != launch[0]:
            return "lockup %s is clocked by %s, not by its launching clock %s" % (
                name, self.clock_name(gate), self.clock_name(launch))
        if low_open == (gate[1] != launch[1]):
            return "lockup %s opens while %s is high" % (name, self.clock_name(launch))
        return None

    def next_links(self, net, end_port):
        """Scan elements that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, 0, [])]
        seen = set()
        while stack:
            bit, inversions, path = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if end_port in self.port_of.get(bit, []):
                found.append(("end", end_port, inversions, path))
            for cell, name, pin in self.loads.get(bit, []):
                kind = self.kind(cell)
                if kind == "flop" and pin == "SCD":
                    found.append(("flop", name, inversions, path))
                elif kind == "block" and pin.startswith("scan_in["):
                    found.append(("block", (cell, name, pin), inversions, path))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", name, inversions, path))
                elif kind in ("buffer", "inverter"):
                    out = self.outputs_of[name].get("X" if kind == "buffer" else "Y")
                    if out:
                        stack.append((out, inversions + (kind == "inverter"), path + [name]))
        return found

    def trace(self, chain, in_bus, out_bus):
        start = "%s[%d]" % (in_bus, chain)
        end_port = "%s[%d]" % (out_bus, chain)
        net = start
        length = 0
        flops = 0
        inversions = 0
        latches = []
        pending = []
        clocks = []
        problems = []
        launch = None
        start_clock = None
        first = None
        last = None
        visited = set()
        while True:
            links = self.next_links(net, end_port)
            if len(links) != 1:
                where = last or start
                if not links:
                    return None, "breaks after %d flops: nothing scan-connected after %s" % (flops, where)
                names = ", ".join(str(link[1]) for link in links[:4])
                return None, "forks after %s into %d links (%s)" % (where, len(links), names)
            kind, item, inverted, _ = links[0]
            inversions += inverted
            if kind == "end":
                return {"length": length, "inverted": inversions % 2, "flops": flops, "latches": latches,
                        "first": first, "last": last, "clocks": clocks, "problems": problems,
                        "start_clock": start_clock, "end_clock": launch}, None
            if kind == "latch":
                latches.append(item)
                pending.append(item)
                net = self.outputs_of[item].get("Q")
                if net is None:
                    return None, "breaks after %d flops: %s drives no net" % (flops, item)
                continue

            # Clocks at which this element captures and launches
            if kind == "flop":
                if item in visited:
                    return None, "loops at %s" % item
                visited.add(item)
                capture = self.clock_root(self.inputs_of[item].get("CLK"))
                leaving = capture
                if capture[0] is None:
                    problems.append("the clock of %s reaches no clock port" % item)
                length += 1
                flops += 1
                first = first or item
                last = item
                net = self.outputs_of[item].get("Q")
            else:
                cell, name, pin = item
                index = int(pin[len("scan_in["):-1])
                inner = self.block_chains[cell].get(index)
                if inner is None:
                    return None, "reaches %s %s whose chain %d has no length" % (cell, name, index)
                capture = self.clock_root(self.inputs_of[name].get(inner[2])) if inner[2] else (None, 0)
                leaving = self.clock_root(self.inputs_of[name].get(inner[3])) if inner[3] else (None, 0)
                length += inner[0]
                inversions += inner[1]
                first = first or "%s/chain%d" % (name, index)
                last = "%s/chain%d" % (name, index)
                net = self.outputs_of[name].get("scan_out[%d]" % index)
            if launch is not None:
                problem = self.lockup_problem(launch, capture, pending, previous)
                if problem:
                    problems.append(problem)
            else:
                start_clock = capture
            for clock in (capture, leaving):
                if not clocks or clocks[-1] != self.clock_name(clock):
                    clocks.append(self.clock_name(clock))
            launch = leaving
            previous = last
            pending = []
            if net is None:
                return None, "breaks after %d flops: %s drives no net" % (flops, last)


def clock_order(clocks):
    if len(clocks) <= 4:
        return " > ".join(clocks)
    return "%d changes among %s" % (len(clocks) - 1, ", ".join(sorted(set(clocks))))


def read_report(path):
    """Flop and lockup latch counts of each chain in a stitch report."""
    counts = defaultdict(int)
    lockups = defaultdict(int)
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2 and parts[0].isdigit():
                counts[int(parts[0])] += 1
            elif len(parts) == 5 and parts[0].isdigit() and parts[1] == "lockup":
                lockups[int(parts[0])] += 1
    return counts, lockups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", nargs="*", default=[], help="Verilog files that declare the cells")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "CHAINS_FILE"),
                        help="a hardened block and the chain file traced from its own netlist")
    parser.add_argument("--report", help="stitch report to compare the counts with")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.models:
        cells.update(parse_modules(path, keep_instances=False))
    modules = parse_modules(args.netlist, keep_instances=True)
    if args.top not in modules:
        print("chains: no module %s in %s" % (args.top, args.netlist))
        return 1
    block_chains = {}
    for module, chain_file in args.block:
        block_chains[module] = {}
        with open(chain_file) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) >= 5 and parts[0].isdigit() and parts[1].isdigit():
                    clocks = [None if name in ("-", "?") else name for name in parts[5:7]] if len(parts) >= 7 \
                        and parts[5] != "stitch" else [None, None]
                    block_chains[module][int(parts[0])] = (int(parts[1]), int(parts[2]), *clocks)
    netlist = Netlist(modules[args.top], cells, block_chains)
    missing = sorted({cell for cell, _, _ in modules[args.top].instances if cell not in cells})
    if missing:
        print("chains: no model for %s" % ", ".join(missing[:8]))
        return 1

    report, lockups = read_report(args.report) if args.report else (None, None)
    status = 0
    with open(args.output, "w") as out:
        out.write("# generated by tests/scan/chains.py from %s: chain, length, inverted, flops, latches, "
                  "first and last clock port\n" % args.netlist)
        for chain in range(args.chains):
            result, error = netlist.trace(chain, "scan_in", "scan_out")
            if error:
                status = 1
                print("TRACE FAIL chain_%d %s" % (chain, error))

                # Shift a broken chain for its stitched length, so that the bench shows the cut too
                if report is not None and chain in report:
                    out.write("%d %d 0 %d 0 stitch report\n" % (chain, report[chain], report[chain]))
                continue
            ends = [result[key][0] or "-" for key in ("start_clock", "end_clock")]
            out.write("%d %d %d %d %d %s %s\n" % (chain, result["length"], result["inverted"], result["flops"],
                                                  len(result["latches"]), *ends))
            verdict = "PASS"
            note = ""
            if report is not None and chain in report:
                note = ", stitch report %d flops, %d lockups" % (report[chain], lockups[chain])
                if report[chain] != result["flops"] or lockups[chain] != len(result["latches"]):
                    verdict = "FAIL"
                    note += " (differs)"
            if result["problems"]:
                verdict = "FAIL"
                note += "; " + "; ".join(result["problems"][:4])
            if verdict == "FAIL":
                status = 1
            print("TRACE %s chain_%d %d cycles, %d own flops, %d latches (%s), %s, clocks %s, from %s to %s%s"
                  % (verdict, chain, result["length"], result["flops"], len(result["latches"]),
                     " ".join(result["latches"]) or "none", "inverted" if result["inverted"] else "not inverted",
                     clock_order(result["clocks"]), result["first"], result["last"], note))
    return status


if __name__ == "__main__":
    sys.exit(main())
