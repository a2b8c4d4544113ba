#!/usr/bin/env python3
# ===========================================================================
# cones.py  Changed register cones between two synthesized netlists
# ===========================================================================
"""Compare the netlist synthesized from the frozen RTL with the one from the
patched RTL, cone by cone, and write the edits that take the changed cones
into the routed database.

A cone is the logic in front of a register, clock-gate or macro input, or an
output port, back to registers, macros, ports and constants. Registers keep
their names through synthesis, so they are the common points of the two
netlists, and the few that synthesis leaves unnamed are matched by the cones
of their inputs. Two cones are taken as equal when they give the same values
over random words on their leaves and neither reads a leaf that only its own
netlist has.

Gates of a changed cone are reused where the frozen netlist has a gate with
the same values and the database still holds that gate under its name,
and are created otherwise. Sign-off's equivalence check proves the result."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(200000)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
ANONYMOUS = re.compile(r"^_\d+_$")


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]


class Netlist:
    """One flat module: instances, nets as bits, drivers and loads."""

    def __init__(self, path, macro_pins):
        self.path = path
        self.macro_pins = macro_pins
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.alias = {}
        self.parse(Path(path).read_text())
        self.index()

    # Nets are bit names, "name[i]" for vector bits
    def declare(self, kind, name, msb=None, lsb=None):
        bits = [name] if msb is None else [f"{name}[{i}]" for i in self.span(msb, lsb)]
        self.widths[name] = (msb, lsb)
        if kind == "input":
            self.inputs.update(bits)
        elif kind == "output":
            self.outputs.update(bits)

    @staticmethod
    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def expression(self, items):
        """Bits, most significant first, of a connection's expression."""
        bits = []
        position = 0
        while position < len(items):
            token = items[position]
            if token in "{},":
                position += 1
                continue
            if "'" in token and token[0].isdigit():
                bits.extend(constant_bits(token))
                position += 1
                continue
            name = token[1:] if token.startswith("\\") else token
            if position + 1 < len(items) and items[position + 1] == "[":
                close = items.index("]", position)
                select = items[position + 2:close]
                if ":" in select:
                    msb, lsb = int(select[0]), int(select[2])
                    bits.extend(f"{name}[{i}]" for i in self.span(msb, lsb))
                else:
                    bits.append(f"{name}[{select[0]}]")
                position = close + 1
                continue
            msb, lsb = self.widths.get(name, (None, None))
            if msb is None:
                bits.append(name)
            else:
                bits.extend(f"{name}[{i}]" for i in self.span(msb, lsb))
            position += 1
        return bits

    def parse(self, text):
        items = tokens(text)
        position = items.index("module")
        position = items.index(";", position) + 1
        while position < len(items):
            token = items[position]
            if token == "endmodule":
                break
            end = items.index(";", position)
            statement = items[position:end]
            position = end + 1
            if token in ("input", "output", "wire", "inout", "reg"):
                if statement[1] == "[":
                    msb, lsb = int(statement[2]), int(statement[4])
                    names = [n for n in statement[6:] if n != ","]
                    for name in names:
                        self.declare(token, name.lstrip("\\"), msb, lsb)
                else:
                    for name in statement[1:]:
                        if name != ",":
                            self.declare(token, name.lstrip("\\"))
                continue
            if token == "assign":
                equal = statement.index("=")
                left = self.expression(statement[1:equal])
                right = self.expression(statement[equal + 1:])
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            # Cell instance: TYPE NAME ( .PIN(expr), ... )
            cell_type = token
            name = statement[1].lstrip("\\")
            pins = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1]
                    depth = 0
                    start = index + 3
                    stop = start
                    while True:
                        if body[stop] == "(":
                            depth += 1
                        elif body[stop] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        stop += 1
                    pins[pin] = self.expression(body[start:stop])
                    index = stop + 1
                else:
                    index += 1
            self.cells[name] = (cell_type, pins)

    def find(self, bit):
        seen = 0
        while bit in self.alias and seen < 1000:
            bit = self.alias[bit]
            seen += 1
        return bit

    def is_output(self, cell_type, pin):
        if cell_type in self.macro_pins:
            return self.macro_pins[cell_type].get(pin) == "OUTPUT"
        return pin in OUTPUT_PINS

    def is_boundary(self, cell_type):
        return cell_type in self.macro_pins or bool(SEQUENTIAL.match(cell_type))

    def index(self):
        self.driver = {}
        self.pin_bits = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, bits in pins.items():
                resolved = [self.find(bit) for bit in bits]
                count = len(resolved)
                for position, bit in enumerate(resolved):
                    key = (name, pin, count - 1 - position if count > 1 else None)
                    self.pin_bits[key] = bit
                    if self.is_output(cell_type, pin):
                        self.driver[bit] = key
        for bit in self.inputs:
            self.driver[self.find(bit)] = ("port", bit, None)

    def roots(self):
        """Cone roots: inputs of boundary cells, and output ports."""
        found = {}
        for (name, pin, bit_index), bit in self.pin_bits.items():
            cell_type = self.cells[name][0]
            if self.is_boundary(cell_type) and not self.is_output(cell_type, pin):
                found[(name, pin, bit_index)] = bit
        for port in self.outputs:
            found[("port", port, None)] = self.find(port)
        return found


# ---------------------------------------------------------------------------
# Cone functions by simulation
# ---------------------------------------------------------------------------
# Every leaf (register output, port) takes the same random words in both
# netlists, chosen from its name, and every net's value over all words
# stands for its function of the leaves. Uniform words alone leave wide
# AND and OR terms, such as the carries of a long counter, at one value, so
# two further segments draw each leaf mostly high and mostly low.

SEGMENT = 16384
WIDTH = 3 * SEGMENT
MASK = (1 << WIDTH) - 1


def leaf_value(name):
    seed = int.from_bytes(hashlib.sha1(name.encode()).digest()[:8], "big")
    rng = random.Random(seed)
    uniform = rng.getrandbits(SEGMENT)
    high = ~0
    low = 0
    for _ in range(5):
        high &= rng.getrandbits(SEGMENT)
    high = ~high & ((1 << SEGMENT) - 1)
    low = (1 << SEGMENT) - 1
    for _ in range(5):
        low &= rng.getrandbits(SEGMENT)
    return uniform | (high << SEGMENT) | (low << (2 * SEGMENT))


def liberty_functions(paths):
    """Output pin functions of the kit's cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            body_end = text.find("\n  cell", cell.end())
            body = text[cell.end(): body_end if body_end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                stop = body.find("pin (", pin.end())
                block = body[pin.end(): stop if stop > 0 else len(body)]
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", block)
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin.group(1)] = expression
            if pins:
                functions[cell.group(1)] = pins
    return functions


class Cones:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.canonical = {}
        self.memo = {}
        self.name_anonymous()

    def leaf_name(self, name):
        return self.canonical.get(name, name)

    def evaluate(self, cell_type, pin, values):
        key = (cell_type, pin)
        if key not in self.compiled:
            if cell_type not in self.functions or pin not in self.functions[cell_type]:
                raise SystemExit(f"cones: no function for {cell_type}/{pin}")
            expression = self.functions[cell_type][pin]
            names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
            self.compiled[key] = (names, eval(f"lambda {', '.join(names)}: {expression}"))
        names, function = self.compiled[key]
        return function(*[values[name] for name in names]) & MASK

    def signature(self, bit):
        """The value of a net over all words, or the name of a leaf."""
        if bit in self.memo:
            return self.memo[bit]
        netlist = self.netlist
        if bit.startswith("1'b"):
            result = MASK if bit.endswith("1") else 0
        elif bit not in netlist.driver:
            raise SystemExit(f"cones: {bit} has no driver in {netlist.path}")
        else:
            name, pin, bit_index = netlist.driver[bit]
            if name == "port":
                result = leaf_value("P:" + pin)
            else:
                cell_type, pins = netlist.cells[name]
                if netlist.is_boundary(cell_type):
                    result = leaf_value(f"Q:{self.leaf_name(name)}:{pin}:{bit_index}")
                elif TIE.match(cell_type):
                    result = MASK if cell_type.startswith("TIEHI") else 0
                else:
                    self.memo[bit] = None
                    values = {p: self.signature(netlist.pin_bits[(name, p, None)])
                              for p in pins if not netlist.is_output(cell_type, p)}
                    if any(value is None for value in values.values()):
                        raise SystemExit(f"cones: combinational loop at {name}")
                    result = self.evaluate(cell_type, pin, values)
        self.memo[bit] = result
        return result

    def name_anonymous(self):
        """Unnamed registers take a name from the functions of their inputs."""
        netlist = self.netlist
        anonymous = [name for name, (cell_type, _) in netlist.cells.items()
                     if ANONYMOUS.match(name) and netlist.is_boundary(cell_type)]
        for name in anonymous:
            self.canonical[name] = "ANONYMOUS"
        counts = defaultdict(int)
        names = {}
        for name in sorted(anonymous, key=lambda n: int(n.strip("_"))):
            cell_type, pins = netlist.cells[name]
            inputs = ",".join(
                f"{p}={self.signature(netlist.pin_bits[(name, p, None)]):x}"
                for p in sorted(pins) if not netlist.is_output(cell_type, p))
            key = "anonymous_" + digest(f"{cell_type}({inputs})")[:12]
            names[name] = f"{key}_{counts[key]}"
            counts[key] += 1
        self.canonical = names
        self.memo = {}

    def input_signature(self, name):
        cell_type, pins = self.netlist.cells[name]
        inputs = ",".join(
            f"{p}={self.signature(self.netlist.pin_bits[(name, p, None)]):x}"
            for p in sorted(pins) if not self.netlist.is_output(cell_type, p))
        return digest(f"{function_of(cell_type)}({inputs})")

    def registers(self):
        return {self.leaf_name(name): name for name, (cell_type, _) in self.netlist.cells.items()
                if self.netlist.is_boundary(cell_type) and cell_type not in self.netlist.macro_pins}

    def support(self, bit, memo):
        """Names of the leaves that a net depends on through gates."""
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        netlist = self.netlist
        leaves = set()
        driver = netlist.driver.get(bit)
        if bit.startswith("1'b") or driver is None:
            pass
        elif driver[0] == "port":
            leaves.add("P:" + driver[1])
        else:
            name, pin, bit_index = driver
            cell_type, pins = netlist.cells[name]
            if netlist.is_boundary(cell_type):
                leaves.add(f"Q:{self.leaf_name(name)}:{pin}:{bit_index}")
            elif not TIE.match(cell_type):
                for p in pins:
                    if not netlist.is_output(cell_type, p):
                        leaves |= self.support(netlist.pin_bits[(name, p, None)], memo)
        memo[bit] = frozenset(leaves)
        return memo[bit]

    def root_signatures(self):
        """Each root's function over the random words and the leaves that it
        reads. A leaf that only rare words reach, such as an address decode,
        can change while the words agree, so both must match."""
        result = {}
        memo = {}
        for (name, pin, bit_index), bit in self.netlist.roots().items():
            key = (self.leaf_name(name), pin, bit_index)
            result[key] = ((self.signature(bit), self.support(bit, memo)), (name, pin, bit_index))
        return result


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def function_of(master):
    match = re.match(r"^([A-Z0-9]+?)(x[0-9p]+(f|DC)?)?_ASAP7_75t_(L|R|SL)$", master)
    return match.group(1) if match else master


class Patch:
    def __init__(self, old, new, database_cells, prefix):
        self.old = old
        self.new = new
        self.database_cells = database_cells
        self.prefix = prefix
        self.old_by_signature = {}
        for bit, (name, pin, bit_index) in old.netlist.driver.items():
            if name == "port":
                continue
            cell_type = old.netlist.cells[name][0]
            if old.netlist.is_boundary(cell_type) or TIE.match(cell_type):
                continue
            if name not in database_cells:
                continue
            self.old_by_signature.setdefault(old.signature(bit), (name, pin))
        self.old_registers = {old.leaf_name(name): name for name, (cell_type, _) in old.netlist.cells.items()
                              if old.netlist.is_boundary(cell_type)}
        self.old_support = {}
        self.new_support = {}
        self.references = {}
        self.created = []
        self.new_registers = []
        self.reused = 0
        self.lines = []

    def reference(self, bit):
        """A Tcl word naming the database net that carries this bit."""
        if bit in self.references:
            return self.references[bit]
        netlist = self.new.netlist
        signature = self.new.signature(bit)
        if bit.startswith("1'b"):
            result = f"{{const {bit[-1]}}}"
        else:
            name, pin, bit_index = netlist.driver[bit]
            if name == "port":
                result = f"{{port {tcl_word(pin)}}}"
            elif netlist.is_boundary(netlist.cells[name][0]):
                canonical = self.new.leaf_name(name)
                if canonical in self.old_registers:
                    old_name = self.old_registers[canonical]
                    if old_name not in self.database_cells:
                        raise SystemExit(f"cones: register {old_name} is not in the database")
                    result = f"{{pin {tcl_word(old_name)} {pin}}}"
                else:
                    if bit_index is not None:
                        raise SystemExit(f"cones: new macro output {name}/{pin}")
                    if name not in self.new_registers:
                        self.new_registers.append(name)
                    result = f"{{pin {tcl_word(self.register_name(name))} {pin}}}"
            else:
                # A net that reads constant over all words is never taken
                # for another one, nor is a net that reads other leaves,
                # since rare words alone can tell such nets apart
                match = None if signature in (0, MASK) else self.old_by_signature.get(signature)
                cell_type = netlist.cells[name][0]
                if match and match[0] in self.database_cells and \
                        function_of(self.database_cells[match[0]]) == function_of(cell_type) and \
                        self.same_support(bit, match):
                    self.reused += 1
                    result = f"{{pin {tcl_word(match[0])} {match[1]}}}"
                else:
                    result = self.create(name, pin)
        self.references[bit] = result
        return result

    def same_support(self, bit, match):
        old_bit = self.old.netlist.pin_bits[(match[0], match[1], None)]
        return self.new.support(bit, self.new_support) == self.old.support(old_bit, self.old_support)

    def register_name(self, name):
        """New registers keep their names, and unnamed ones take the prefix,
        since their numbers belong to other cells in the database."""
        return f"{self.prefix}_reg{name}" if ANONYMOUS.match(name) else name

    def clock_port(self, name):
        """The clock port behind a register's clock pin, through clock gates."""
        netlist = self.new.netlist
        cell_type, pins = netlist.cells[name]
        bit = netlist.pin_bits[(name, "CLK", None)]
        for _ in range(100):
            driver = netlist.driver.get(bit)
            if driver is None:
                break
            if driver[0] == "port":
                return driver[1]
            inst = driver[0]
            inst_type, inst_pins = netlist.cells[inst]
            input_pin = "CLK" if SEQUENTIAL.match(inst_type) else "A"
            if (inst, input_pin, None) not in netlist.pin_bits:
                break
            bit = netlist.pin_bits[(inst, input_pin, None)]
        raise SystemExit(f"cones: no clock port behind {name}")

    def create(self, name, output_pin):
        netlist = self.new.netlist
        cell_type, pins = netlist.cells[name]
        instance = f"{self.prefix}_{len(self.created)}"
        self.created.append(instance)
        # The output is named first, so a loop through new gates ends here
        net = f"{instance}_{output_pin}"
        self.references[netlist.pin_bits[(name, output_pin, None)]] = f"{{new {net}}}"
        connections = []
        for pin in sorted(pins):
            if netlist.is_output(cell_type, pin):
                continue
            connections.append(f"{pin} {self.reference(netlist.pin_bits[(name, pin, None)])}")
        self.lines.append(f"eco_cell {instance} {cell_type} {{{' '.join(connections)}}} {output_pin} {net} "
                          f"{{{tcl_word(name)}}}")
        return f"{{new {net}}}"


def match_merged(old, new):
    """Synthesis merges registers that hold the same value, and which of them
    keeps its name can differ between runs. A register found in only one
    netlist is taken for one found in only the other when their inputs match."""
    matched = {}
    for _ in range(5):
        old_registers = old.registers()
        new_registers = new.registers()
        old_only = {name for name in old_registers if name not in new_registers}
        new_only = {name for name in new_registers if name not in old_registers}
        by_inputs = {}
        for canonical in sorted(old_only):
            by_inputs.setdefault(old.input_signature(old_registers[canonical]), canonical)
        found = {}
        for canonical in sorted(new_only):
            key = new.input_signature(new_registers[canonical])
            if key in by_inputs and by_inputs[key] not in found.values():
                found[new_registers[canonical]] = by_inputs[key]
        if not found:
            break
        matched.update(found)
        new.canonical.update(found)
        new.memo = {}
    return matched


def tcl_word(text):
    return "{" + text + "}"


def lef_pins(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {}
            elif len(words) >= 2 and words[0] == "PIN" and name:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif len(words) >= 2 and words[0] == "DIRECTION" and name and pin:
                macros[name][pin] = words[1]
    return macros


def database_cells(path):
    cells = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(",
                             text, flags=re.M):
        cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--prefix", default="eco", help="name prefix of created gates")
    parser.add_argument("--tcl", required=True, help="edits for the ECO stage")
    parser.add_argument("--report", required=True, help="changed cones, for the record")
    args = parser.parse_args()

    macros = lef_pins(args.lef)
    functions = liberty_functions(args.liberty)
    old = Cones(Netlist(args.old, macros), functions)
    new = Cones(Netlist(args.new, macros), functions)
    matched = match_merged(old, new)
    old_roots = old.root_signatures()
    new_roots = new.root_signatures()

    # A cone changes when its values differ, or when it reads a leaf that
    # only one netlist has (a register that synthesis rebuilt). A difference
    # in leaves that both netlists have, with equal values, is a masked
    # input that synthesis kept in one netlist and not in the other.
    old_leaves = set().union(*(support for (_, support), _ in old_roots.values()))
    new_leaves = set().union(*(support for (_, support), _ in new_roots.values()))
    own_leaves = old_leaves ^ new_leaves

    def differs(key):
        if key not in old_roots:
            return True
        (old_values, old_support), _ = old_roots[key]
        (new_values, new_support), _ = new_roots[key]
        return old_values != new_values or bool((old_support ^ new_support) & own_leaves)

    removed = sorted(set(old_roots) - set(new_roots))
    changed = sorted(key for key in new_roots if differs(key))
    patch = Patch(old, new, database_cells(args.database), args.prefix)

    roots = []
    for key in changed:
        _, (name, pin, bit_index) = new_roots[key]
        bit = new.netlist.roots()[(name, pin, bit_index)]
        roots.append((key, name, pin, bit_index, patch.reference(bit)))

    registers = []
    for name in patch.new_registers:
        cell_type, _ = new.netlist.cells[name]
        registers.append(f"eco_register {tcl_word(patch.register_name(name))} {cell_type} {patch.clock_port(name)}")

    root_lines = []
    for key, name, pin, bit_index, reference in roots:
        if name == "port":
            root_lines.append(f"eco_root port {tcl_word(pin)} {reference}")
        else:
            target = patch.old_registers.get(key[0], patch.register_name(name))
            pin_name = pin if bit_index is None else f"{pin}[{bit_index}]"
            root_lines.append(f"eco_root {tcl_word(target)} {pin_name} {reference}")

    Path(args.tcl).write_text(
        "# Generated by eco/scripts/cones.py from\n"
        f"#   {args.old}\n#   {args.new}\n"
        "# Registers first, then gates, then the roots that they drive\n"
        + "\n".join(registers + patch.lines + root_lines) + "\n")

    changed_old = [key for key in changed if key in old_roots]
    with open(args.report, "w") as report:
        report.write(f"roots in the frozen netlist:    {len(old_roots)}\n")
        report.write(f"roots in the patched netlist:   {len(new_roots)}\n")
        report.write(f"roots removed:                  {len(removed)}\n")
        report.write(f"changed roots of old registers: {len(changed_old)}\n")
        report.write(f"roots of new registers:         {len(changed) - len(changed_old)}\n")
        report.write(f"new registers:                  {len(patch.new_registers)}\n")
        report.write(f"gates created:                  {len(patch.created)}\n")
        report.write(f"gates reused:                   {patch.reused}\n")
        report.write(f"registers matched by inputs:    {len(matched)}\n")
        for new_name, old_name in sorted(matched.items()):
            report.write(f"  {new_name} taken for {old_name}\n")
        report.write("\nchanged roots\n")
        for key in changed:
            report.write(f"  {'new' if key not in old_roots else 'changed'} {key[0]} {key[1]}"
                         f"{'' if key[2] is None else f'[{key[2]}]'}\n")
        for key in removed:
            report.write(f"  removed {key[0]} {key[1]}\n")
    print(open(args.report).read().split("\nchanged roots")[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
