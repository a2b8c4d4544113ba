# ===========================================================================
# bench.py  Verilator builds and runs of the testbench with a dump
# ===========================================================================

import glob
import json
import re
import subprocess
from pathlib import Path

import kit_models
import netlist

ROOT = netlist.ROOT
DUMP_TOP = "vxu_dump_tb"


class BenchError(Exception):
    pass


def design():
    return json.loads(netlist.DESIGN.read_text())


def bench_files():
    return [str(ROOT / f) for f in design()["bench"]["files"]] + [str(ROOT / "scripts" / "vxu_dump_tb.sv")]


def build(files, folder, threads=4, timeout=3600):
    """Verilator image of the files and the testbench, with tracing."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(f) for f in files] + bench_files()
    missing = [f for f in sources if not Path(f).exists()]
    if missing:
        raise BenchError(f"missing files: {', '.join(missing)}")
    image = folder / "obj" / f"V{DUMP_TOP}"
    newest = max(Path(f).stat().st_mtime for f in sources)
    if image.exists() and image.stat().st_mtime > newest and (folder / "sources.txt").exists() \
            and (folder / "sources.txt").read_text() == "\n".join(sources):
        return image

    # Most netlist nets start with an underscore, which tracing skips by default
    timescale = design()["bench"].get("timescale", "1ns/1ps")
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", DUMP_TOP,
               "--timescale", timescale, "-Mdir", str(folder / "obj"), *sources]
    log = folder / "build.log"
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise BenchError("verilator not found")
    except subprocess.TimeoutExpired:
        raise BenchError(f"Verilator build timed out after {timeout} s")
    if result.returncode != 0 or not image.exists():
        errors = [l for l in log.read_text().splitlines() if "%Error" in l]
        raise BenchError(f"Verilator build failed ({log}): " + " | ".join(errors[:5]))
    (folder / "sources.txt").write_text("\n".join(sources))
    return image


def run(image, plusargs, dump, timeout=3600):
    """One run from the project root; returns its output and FIGURE values."""
    command = [str(image), *plusargs.split(), f"+dump={dump}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise BenchError(f"run {plusargs} timed out after {timeout} s")
    Path(str(dump) + ".log").write_text(result.stdout + result.stderr)
    lines = [l.strip() for l in result.stdout.splitlines()]
    if result.returncode != 0 or "BENCH PASS" not in lines or \
            any(l.startswith(("BENCH FAIL", "ERROR", "%Error")) for l in lines):
        raise BenchError(f"run {plusargs} did not pass, see {dump}.log")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.]+)", result.stdout, re.M)}
    return result.stdout, figures


def gate_image(slice_netlist, top_netlist, folder):
    """Verilator image of the bench around the netlists; the top runs as RTL without one."""
    if top_netlist is None:
        designs = [str(ROOT / "rtl/pkg/vxu_pkg.sv")] + sorted(glob.glob(str(ROOT / "rtl/common/*.sv")))
        designs += sorted(glob.glob(str(ROOT / "rtl/top/*.sv"))) + [str(slice_netlist)]
    else:
        designs = [str(slice_netlist), str(top_netlist)]
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        kit_models.write_models(kit_models.used_cells(designs), folder / "kit_cells.v")
    except kit_models.LibraryError as error:
        raise BenchError(str(error))
    macros = sorted(glob.glob(str(ROOT / "models/*.v")))
    return build([folder / "kit_cells.v", *macros, *designs], folder)
