#!/usr/bin/env python3
# ===========================================================================
# derive_vcd.py  Negative VCD inputs derived from the idle-read dump
# ===========================================================================
# Run from the project root: python3 tests/cases/negative/derive_vcd.py

import sys, re
sys.path.insert(0, 'scripts')
import vcd
from pathlib import Path
base = Path("tests/cases/negative/macro_enables_idle_read.vcd").read_text()
v = vcd.read_header(open("tests/cases/negative/macro_enables_idle_read.vcd"))
code = lambda path: v["vxu_dump_tb.bench.dut." + path][0]
head, body = base.split("$enddefinitions $end\n", 1)
body = body.replace("#50500\n1ck\n1v181\n", "#50500\n1ck\n")
assert "v181" not in body.split("#1000")[1]

def build(name, comment, events):
    text = re.sub(r"^\$comment .*\$end\n", f"$comment {name}  {comment} $end\n", head) + "$enddefinitions $end\n"
    out = []
    for block in re.split(r"(?m)^(?=#)", body):
        if not block:
            continue
        time = int(block.split("\n", 1)[0][1:])
        out.append(block + "".join(l + "\n" for l in events.get(time, [])))
    Path(f"tests/cases/negative/{name}").write_text(text + "".join(out))

ev = {}
add = lambda t, l: ev.setdefault(t, []).append(l)
for c in [f"u_slice1.u_rf.g_port[{p}].u_{h}" for p in range(3) for h in ("even", "odd")]:
    add(40000, f"1{code(c + '.mbist_sel')}")
    add(60000, f"0{code(c + '.mbist_sel')}")
    add(40000, f"1{code(c + '.u_macro.ren_in')}")
    add(46000, f"0{code(c + '.u_macro.ren_in')}")
    add(42000, f"1{code(c + '.u_macro.wen_in')}")
    add(47000, f"0{code(c + '.u_macro.wen_in')}")
    add(42000, f"b{'1'*64} {code(c + '.u_macro.wmask_in')}")
    add(47000, f"b0 {code(c + '.u_macro.wmask_in')}")
add(43000, f"1{code('u_slice1.u_rf.u_mbist.compare_valid')}")
add(47000, f"0{code('u_slice1.u_rf.u_mbist.compare_valid')}")
build("macro_enables_mbist_read.vcd", "MBIST reads of slice 1 two cycles before the engine compares", ev)

ev = {}
for m in range(4):
    add(60000, f"1{code(f'u_lbuf.g_macro[{m}].u_rf.mbist_sel')}")
    add(70000, f"0{code(f'u_lbuf.g_macro[{m}].u_rf.mbist_sel')}")
add(62000, f"1{code('u_lbuf.g_macro[2].u_rf.u_macro.wen_in')}")
add(63000, f"0{code('u_lbuf.g_macro[2].u_rf.u_macro.wen_in')}")
build("macro_enables_mbist_no_mask.vcd", "Load-buffer macro 2 written by MBIST with an all-zero mask", ev)

ev = {}
for p in range(3):
    add(70000, f"1{code(f'u_slice2.u_rf.g_port[{p}].u_even.u_macro.wen_in')}")
    add(71000, f"0{code(f'u_slice2.u_rf.g_port[{p}].u_even.u_macro.wen_in')}")
build("macro_enables_no_mask.vcd", "Even copies of slice 2 written with an all-zero mask", ev)
