# ===========================================================================
# netlist.py  Structural Verilog reader for the check scripts
# ===========================================================================

import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# A release made as an ECO names its own design description and check folder
DESIGN = ROOT / os.environ.get("VXU_DESIGN", "design.json")
CHECKS = ROOT / os.environ.get("VXU_CHECKS", "build/checks")

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")
STDCELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.nets = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        return self.nets.get(name, [name])

    def driver_map(self):
        drivers = {}
        for cell, inst, pins in self.instances:
            if STDCELL.match(cell):
                for pin, bits in pins.items():
                    if pin in OUTPUT_PINS and bits:
                        drivers[bits[0]] = (cell, inst, pin, pins)
        for lhs, rhs in self.assigns:
            for left, right in zip(lhs, rhs):
                drivers[left] = ("assign", None, None, right)
        return drivers

    def load_map(self):
        loads = {}
        for cell, inst, pins in self.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(reversed(bits)):
                    loads.setdefault(bit, []).append((cell, inst, pin, index))
        for lhs, rhs in self.assigns:
            for left, right in zip(lhs, rhs):
                loads.setdefault(right, []).append(("assign", None, left, 0))
        return loads


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

def expand(module, tokens, pos):
    """Bits of one expression, most significant first."""
    token = tokens[pos]
    if token == "{":
        bits = []
        pos += 1
        while tokens[pos] != "}":
            part, pos = expand(module, tokens, pos)
            bits += part
            if tokens[pos] == ",":
                pos += 1
        return bits, pos + 1
    if "'" in token:
        width, value = token.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        width = int(width) if width else 32
        return [f"'{(number >> i) & 1}" for i in reversed(range(width))], pos + 1
    if token.startswith("\\") or re.match(r"[A-Za-z_]", token):
        name = token
        if pos + 1 < len(tokens) and tokens[pos + 1] == "[":
            high = int(tokens[pos + 2])
            if tokens[pos + 3] == ":":
                low = int(tokens[pos + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)], pos + 6
            return [f"{name}[{high}]"], pos + 4
        return module.bits(name), pos + 1
    raise NetlistError(f"unexpected '{token}' in module {module.name}")


def declare(module, tokens, pos, kind):
    high = low = None
    pos += 1
    if tokens[pos] in ("wire", "reg", "logic"):
        pos += 1
    if tokens[pos] == "[":
        high, low = int(tokens[pos + 1]), int(tokens[pos + 3])
        pos += 5
    while tokens[pos] != ";":
        name = tokens[pos]
        if high is None:
            module.nets[name] = [name]
        else:
            step = -1 if high >= low else 1
            module.nets[name] = [f"{name}[{i}]" for i in range(high, low + step, step)]
        if kind != "wire":
            module.ports[name] = kind
        pos += 1
        if tokens[pos] == ",":
            pos += 1
    return pos + 1


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    pos = 0
    module = None
    while pos < len(tokens):
        token = tokens[pos]
        if token == "module":
            module = Module(tokens[pos + 1])
            modules[module.name] = module
            pos = tokens.index(";", pos) + 1
        elif token == "endmodule":
            module = None
            pos += 1
        elif module is None:
            raise NetlistError(f"{path}: '{token}' outside a module")
        elif token in ("input", "output", "inout", "wire"):
            pos = declare(module, tokens, pos, token)
        elif token == "assign":
            lhs, pos = expand(module, tokens, pos + 1)
            rhs, pos = expand(module, tokens, pos + 1)
            if len(lhs) != len(rhs) or tokens[pos] != ";":
                raise NetlistError(f"{path}: unparsed assign near token {pos}")
            module.assigns.append((lhs, rhs))
            pos += 1
        else:
            cell, name = token, tokens[pos + 1]
            if tokens[pos + 2] != "(":
                raise NetlistError(f"{path}: unparsed statement '{cell} {name}' in {module.name}")
            pos += 3
            pins = {}
            while tokens[pos] != ")":
                if tokens[pos] != ".":
                    raise NetlistError(f"{path}: instance {name} is not connected by name")
                pin = tokens[pos + 1]
                if tokens[pos + 3] == ")":
                    pins[pin] = []
                    pos += 4
                else:
                    pins[pin], pos = expand(module, tokens, pos + 3)
                    pos += 1
                if tokens[pos] == ",":
                    pos += 1
            module.instances.append((cell, name, pins))
            if tokens[pos + 1] != ";":
                raise NetlistError(f"{path}: missing ';' after instance {name}")
            pos += 2
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------

def netlist_of(path):
    """A Verilog netlist for a .v file, or one written from a database."""
    path = Path(path)
    if not path.exists():
        raise NetlistError(f"{path} does not exist")
    if path.suffix != ".odb":
        return path

    # The final stage writes its netlist just after the database. One more
    # than a minute older than the database is left from an earlier run.
    beside = path.with_suffix(".v")
    if beside.exists() and beside.stat().st_mtime >= path.stat().st_mtime - 60:
        return beside

    out = CHECKS / "netlists" / (path.parent.name + "_" + path.stem + ".v")
    if out.exists() and out.stat().st_mtime > path.stat().st_mtime:
        return out
    out.parent.mkdir(parents=True, exist_ok=True)
    script = out.with_suffix(".tcl")
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {out}\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise NetlistError(f"openroad could not write {out}: {error}")
    if result.returncode != 0 or not out.exists():
        errors = [l for l in (result.stdout + result.stderr).splitlines() if "Error" in l]
        raise NetlistError(f"openroad could not write {out.name}: {' '.join(errors[-2:]) or 'no message'}")
    return out


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"module {name} not in the netlist")
        return modules[name]
    defined = set(modules)
    used = {cell for m in modules.values() for cell, _, _ in m.instances}
    tops = sorted(defined - used)
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(tops)}")
    return modules[tops[0]]
