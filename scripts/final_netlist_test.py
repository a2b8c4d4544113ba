#!/usr/bin/env python3
# ===========================================================================
# final_netlist_test.py  MBIST faults and resets on the final netlists
# ===========================================================================

import argparse
import glob
import re
import subprocess
import sys
import time
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import bench
import kit_models
import netlist

ROOT = netlist.ROOT
CASES = ROOT / "tests/cases/final_netlist"
HARNESS = "vxu_final_tb"
WRAPPER = "vxu_final_bench"
RUN_TIMEOUT = 1200

# A run, the macro whose fault switch it arms, whether it must pass, and
# the text that an error line of a run that must fail has to contain
Run = namedtuple("Run", "name plusargs injected must_pass reason")

# One stuck cell in one macro of each kind, with the macro's number from the
# register map of the interface specification: (instance under the top,
# macro number, word, bit, stuck value)
FAULTS = {
    "slice_rf":    ("u_slice2.u_rf.g_port[1].u_odd.u_macro", 16, 45, 38, 0),
    "payload":     ("u_payload.g_macro[1].u_rf.u_macro", 25, 19, 45, 1),
    "load_buffer": ("u_lbuf.g_macro[2].u_rf.u_macro", 28, 0, 63, 1),
}

BENCH_RUNS = ["mbist", "reset_core", "reset_reg", "reset_tap"]
TAP_TRAFFIC_RUNS = ["reset_core", "reset_reg"]
TAP_TRAFFIC = re.compile(r"^tap_traffic: (\d+) IDCODE scans, (\d+) across", re.M)

# The copy reads a stuck value from one cell of the instance that the
# plusargs name, and behaves as the model otherwise
MODEL_READ = "rdata_out <= mem[raddr_in];"
FAULTY_READ = ("rdata_out <= fault_on && raddr_in == fault_word[{abits}:0] ? "
               "(mem[raddr_in] & ~fault_mask) | fault_stuck : mem[raddr_in];")
FAULT_SWITCH = """
  // Fault switch of the test copy
  string       fault_target;
  string       fault_here;
  bit          fault_on;
  int          fault_word;
  int          fault_bit;
  int          fault_value;
  reg [{dmsb}:0]  fault_mask;
  reg [{dmsb}:0]  fault_stuck;

  initial begin
    fault_on = 1'b0;
    fault_word = 0;
    fault_bit = 0;
    fault_value = 0;
    fault_here = $sformatf("%m");
    if ($value$plusargs("fault_macro=%s", fault_target)) begin
      fault_target = {{".", fault_target}};
      if (fault_here.len() > fault_target.len() &&
          fault_here.substr(fault_here.len() - fault_target.len(), fault_here.len() - 1) == fault_target) begin
        fault_on = 1'b1;
        void'($value$plusargs("fault_word=%d", fault_word));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", fault_value));
        $display("FAULT %s word %0d bit %0d stuck at %0d", fault_here, fault_word, fault_bit, fault_value);
      end
    end
    fault_mask = '0;
    fault_mask[fault_bit] = 1'b1;
    fault_stuck = fault_value != 0 ? fault_mask : '0;
  end

"""


class TestError(Exception):
    pass


def fail(message):
    sys.exit(f"final_netlist_test: {message}")


# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

def fault_models(folder):
    """Copies of the macro models with the fault switch."""
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in sorted((ROOT / "models").glob("*.v")):
        text = source.read_text()
        data = re.search(r"output\s+reg\s*\[(\d+):0\]\s*rdata_out", text)
        address = re.search(r"input\s*\[(\d+):0\]\s*raddr_in", text)
        if text.count(MODEL_READ) != 1 or text.count("endmodule") != 1 or not data or not address:
            raise TestError(f"{source} does not have the read and ports that the fault switch expects")
        text = text.replace(MODEL_READ, FAULTY_READ.format(abits=address.group(1)))
        text = text.replace("endmodule", FAULT_SWITCH.format(dmsb=data.group(1)) + "endmodule")
        copy = folder / (source.stem + ".sv")
        if not copy.exists() or copy.read_text() != text:
            copy.write_text(text)
        copies.append(copy)
    if not copies:
        raise TestError("no macro models in models/")
    return copies


def rtl_files():
    design = bench.design()
    return [f for pattern in design["files"] for f in sorted(glob.glob(str(ROOT / pattern)))]


def bench_files():
    return [str(ROOT / f) for f in bench.design()["bench"]["files"]]


# ---------------------------------------------------------------------------
# Verilator images
# ---------------------------------------------------------------------------

def build_image(folder, top, designs, models, threads):
    """Verilator image of top over designs, with random initial values."""
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "kit_cells.v"
    kit_models.write_models(kit_models.used_cells([str(d) for d in designs]), cells)
    sources = [str(cells), *map(str, models), *map(str, designs), *bench_files(), str(CASES / f"{top}.sv")]
    missing = [s for s in sources if not Path(s).exists()]
    if missing:
        raise TestError(f"missing files: {', '.join(missing)}")

    image = folder / "obj" / f"V{top}"
    listing = folder / "sources.txt"
    newest = max(Path(s).stat().st_mtime for s in sources)
    if image.exists() and image.stat().st_mtime > newest and listing.exists() \
            and listing.read_text() == "\n".join(sources):
        print(f"image {folder.name}: up to date")
        return image

    timescale = bench.design()["bench"].get("timescale", "1ns/1ps")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", top, "--timescale", timescale,
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1", "-Mdir", str(folder / "obj"), *sources]
    log = folder / "build.log"
    started = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=3600)
    except FileNotFoundError:
        raise TestError("verilator not found")
    except subprocess.TimeoutExpired:
        raise TestError(f"Verilator build of {folder.name} timed out")
    if result.returncode != 0 or not image.exists():
        errors = [l for l in log.read_text().splitlines() if "%Error" in l]
        raise TestError(f"Verilator build of {folder.name} failed ({log}): " + " | ".join(errors[:5]))
    listing.write_text("\n".join(sources))
    print(f"image {folder.name}: built in {time.time() - started:.0f} s")
    return image


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def fault_plusargs(kind, injected=True, expected=None):
    path, number, word, bit, value = FAULTS[kind]
    args = [f"+fault_macro={path}", f"+fault_word={word}", f"+fault_bit={bit}", f"+fault_value={value}"] \
        if injected else []
    expected = number if expected is None else expected
    if expected >= 0:
        args.append(f"+expect_fail={1 << expected:08x}")
    return args


def harness_runs(level):
    runs = [Run(f"{level}/mbist_clean", ["+test=mbist"], None, True, None)]
    for kind in FAULTS:
        runs.append(Run(f"{level}/mbist_fault_{kind}", ["+test=mbist", *fault_plusargs(kind)], FAULTS[kind][0],
                        True, None))
    runs.append(Run(f"{level}/trst_traffic", ["+test=trst_traffic"], None, True, None))

    # Bad inputs, each of which must fail for the reason given
    runs += [
        Run(f"{level}/negative_fault_not_reported", ["+test=mbist", *fault_plusargs("payload", injected=False)],
            None, False, "MBIST_FAIL reads 00000000"),
        Run(f"{level}/negative_fault_in_clean_run", ["+test=mbist", *fault_plusargs("slice_rf", expected=-1)],
            FAULTS["slice_rf"][0], False, "MBIST_FAIL reads 00010000"),
        Run(f"{level}/negative_other_macro_expected", ["+test=mbist", *fault_plusargs("load_buffer", expected=26)],
            FAULTS["load_buffer"][0], False, "MBIST_FAIL reads 10000000"),
        Run(f"{level}/negative_trst_release_late", ["+test=trst_traffic", "+release_late"], None, False, "IDCODE"),
    ]
    return runs


def bench_runs(level, plain=True):
    runs = [Run(f"{level}/{name}", [f"+test={name}"], None, True, None) for name in BENCH_RUNS] if plain else []
    runs += [Run(f"{level}/{name}_tap_traffic", [f"+test={name}", "+tap_traffic"], None, True, None)
             for name in TAP_TRAFFIC_RUNS]
    if plain:
        runs.append(Run(f"{level}/negative_mbist_fault", ["+test=mbist", *fault_plusargs("payload", expected=-1)],
                        FAULTS["payload"][0], False, "MBIST_FAIL reads 02000000"))
    return runs


def simulate(image, name, plusargs, period_ns, seed, logs):
    log = logs / (name.replace("/", ".") + ".log")
    command = [str(image), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+seed={seed}", *plusargs,
               f"+period_ns={period_ns}"]
    (log.parent / (log.name + ".cmd")).write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        output, status = f"timed out after {RUN_TIMEOUT} s\n", None
    log.write_text(output)
    return output, status, time.time() - started, log


def judge(run, output, status):
    """Whether the run came out as it must, and why."""
    _, plusargs, injected, must_pass, reason = run
    lines = [l.strip() for l in output.splitlines()]
    passed = "BENCH PASS" in lines and not any(l.startswith(("BENCH FAIL", "ERROR", "%Error")) for l in lines)
    failed = any(l.startswith("BENCH FAIL") for l in lines)
    faults = [l.split()[1] for l in lines if l.startswith("FAULT ")]
    if status is None:
        return False, "timed out"
    if status != 0 and not failed:
        return False, f"crashed with status {status}"
    if injected and (len(faults) != 1 or not faults[0].endswith("." + injected)):
        return False, f"fault switch armed in {faults or 'no macro'}, not in {injected} alone"
    if not injected and faults:
        return False, f"fault switch armed in {faults} with no fault asked for"
    scans = TAP_TRAFFIC.search(output)
    if "+tap_traffic" in plusargs and (not scans or int(scans.group(2)) == 0):
        return False, "no IDCODE scan ran across a core or register-port reset"
    if must_pass:
        return passed, "passes" if passed else "fails: " + next(
            (l for l in lines if l.startswith(("ERROR", "BENCH FAIL", "%Error"))), "no BENCH PASS line")
    if not failed:
        return False, "PASSED ON A BAD INPUT"
    if not any(reason in l for l in lines if l.startswith("ERROR")):
        return False, f"fails, but with no error that contains '{reason}'"
    return True, f"fails as it must ({reason})"


def main():
    parser = argparse.ArgumentParser(
        description="Simulates the routed top with the routed slice netlist as its four slices, cells from "
                    "Liberty and the macros' behavioural models, under Verilator from random initial values. "
                    "The harness tests/cases/final_netlist/vxu_final_tb.sv runs MBIST of all 30 macros started "
                    "from the register port and from the TAP, with the status read through both, on the clean "
                    "design and with one stuck cell in a slice register file, a payload macro and a load-buffer "
                    "macro, each of which must be reported in that macro's bit alone. It also pulses trst_n "
                    "alone under core, register and TAP traffic and scans IDCODE from the first tck edge after "
                    "each release. The testbench's runs mbist, reset_core, reset_reg and reset_tap run on the "
                    "netlists, and reset_core and reset_reg once more with the TAP out of test reset and "
                    "scanning IDCODE throughout. The harness and the two runs with TAP traffic also run on the "
                    "RTL. Runs named negative feed a bad input and must fail for the reason given.")
    parser.add_argument("--slice", help="slice netlist or database (the final one by default)",
                        default=str(ROOT / "build/slice_flow/final.v"))
    parser.add_argument("--top", help="top netlist or database (the final one by default)",
                        default=str(ROOT / "build/top_flow/final.v"))
    parser.add_argument("--rtl-only", action="store_true", help="leave the netlists out and run the RTL alone")
    parser.add_argument("--seed", type=int, default=1, help="seed of the stimulus and the initial values")
    parser.add_argument("--threads", type=int, default=4, help="Verilator jobs and parallel runs")
    parser.add_argument("--build", default=str(netlist.CHECKS / "final_netlist"))
    args = parser.parse_args()

    build = Path(args.build).resolve()
    logs = build / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    period_ns = bench.design()["clocks"][0]["period_ns"]

    # Images
    jobs = []
    try:
        if not args.rtl_only:
            designs = [netlist.netlist_of(args.slice).resolve(), netlist.netlist_of(args.top).resolve()]
            print(f"netlists: slice {designs[0]}, top {designs[1]}")
        models = fault_models(build / "models")
        image = build_image(build / "rtl_harness", HARNESS, rtl_files(), models, args.threads)
        jobs += [(image, run) for run in harness_runs("rtl")]
        image = build_image(build / "rtl_bench", WRAPPER, rtl_files(), models, args.threads)
        jobs += [(image, run) for run in bench_runs("rtl_bench", plain=False)]
        if not args.rtl_only:
            image = build_image(build / "netlist_harness", HARNESS, designs, models, args.threads)
            jobs += [(image, run) for run in harness_runs("netlist")]
            image = build_image(build / "netlist_bench", WRAPPER, designs, models, args.threads)
            jobs += [(image, run) for run in bench_runs("netlist_bench")]
    except (TestError, netlist.NetlistError, kit_models.LibraryError, OSError) as error:
        fail(str(error))

    # Runs
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: simulate(job[0], job[1].name, job[1].plusargs, period_ns, args.seed,
                                                      logs), jobs))

    good = 0
    for (_, run), (output, status, seconds, log) in zip(jobs, results):
        ok, verdict = judge(run, output, status)
        good += ok
        print(f"{run.name:44s} {seconds:6.1f} s  {'ok  ' if ok else 'FAIL'}  {verdict}")
        for line in output.splitlines():
            if line.startswith(("mbist ", "trst: ", "tap_traffic: ", "test ")):
                print(f"    {line}")
        if not ok:
            print(f"    see {log}")
    print(f"final_netlist_runs_as_required {good} of {len(jobs)}")
    sys.exit(0 if good == len(jobs) else 1)


if __name__ == "__main__":
    main()
