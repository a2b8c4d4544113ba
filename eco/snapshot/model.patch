--- a/model/vxu_model.py
+++ b/model/vxu_model.py
@@ -722,6 +722,27 @@
         program.std(reg)
 
 
+def slot_wait_case(program, rng):
+    """A dot product and a multiply for the even bus woken in one cycle, with the multiply in the
+    last queue entry but one. Picked a cycle after the dot product, it would write back in the
+    same cycle, so it must wait one more. The dot product's register, the last tag of the idle
+    even bus, is then loaded again, and a read of it must wait for the load data."""
+    slow, quick = 41, 43
+    blocked = list(range(81, 123, 2))
+    dot_dst, mul_dst = 100, 102
+    program.load(slow, random_value(rng), delay=100)
+    program.load(quick, random_value(rng), delay=40)
+    for dst in blocked:
+        program.op(ALU, ADD, 2, 0, dst, (slow, 20, 0))
+    program.op(DOT, 0, 0, 1, dot_dst, (quick, 21, 22))
+    program.op(MUL, 1, 1, 1, mul_dst, (quick, 24, 0))
+    for reg in [dot_dst, mul_dst] + blocked[::4]:
+        program.std(reg)
+    program.segment(fresh=False)
+    program.load(dot_dst, random_value(rng), emask=0x3C, delay=30)
+    program.std(dot_dst, gap=3)
+
+
 def gen_queue_full(seed=1):
     rng = random.Random(2500 + seed)
     program = Program("queue_full")
@@ -733,6 +754,8 @@
     load_fill_case(program, rng)
     program.segment(fresh=False)
     claim_case(program, rng)
+    program.segment(fresh=False)
+    slot_wait_case(program, random.Random(2600 + seed))
     return program
 
 
@@ -846,6 +869,90 @@
             gen_after_mbist("mbist", 1, 3, busy=True), gen_after_mbist("reset_tap", 1, 2)]
 
 # ===========================================================================
+# Counters and snapshot
+# ===========================================================================
+
+ID_VALUE = 0x7C0A0101
+IDCODE = 0x27C0A001
+
+
+class Counters:
+    """CYCLES, IDLE_CYCLES and ISSUED with their snapshot, one clk edge at a
+    time. A register-port write that takes effect at reg_clk edge W reaches
+    the core as a pulse seen at the next two clk edges, and only the first
+    of them acts. CNT_EN changes at W itself."""
+
+    def __init__(self):
+        self.count = [0, 0, 0]
+        self.snap = [0, 0, 0]
+        self.cnt_en = 1
+        self.pending = []
+
+    def write_ctrl(self, value):
+        """CTRL write at edge W: CNT_EN now, SNAP at the next clk edge."""
+        self.cnt_en = (value >> 1) & 1
+        if value & 4:
+            self.pending.append("snap")
+
+    def write_counter(self, index):
+        self.pending.append(index)
+
+    def edge(self, idle=True, picked=False):
+        """One clk edge. Copies and clears see the contents before the edge."""
+        actions, self.pending = self.pending, []
+        before = list(self.count)
+        increments = (self.cnt_en, self.cnt_en and idle, self.cnt_en and picked)
+        self.count = [(value + int(bool(inc))) & WORD for value, inc in zip(before, increments)]
+        for action in actions:
+            if action == "snap":
+                self.snap = before
+            else:
+                self.count[action] = 0
+
+    def reset(self):
+        self.count = [0, 0, 0]
+        self.snap = [0, 0, 0]
+        self.pending = []
+
+
+def counter_checks():
+    """Outcomes of interface sections 5.1 and 8.1, from the model."""
+    failed = []
+    counters = Counters()
+
+    # CNT_EN cleared with SNAP: the counters stop at the copied values
+    for _ in range(10):
+        counters.edge()
+    counters.write_ctrl(0x4)
+    for _ in range(5):
+        counters.edge()
+    if counters.snap != counters.count or counters.count[0] != 10:
+        failed.append("snap with CNT_EN cleared")
+
+    # Clear, then SNAP n reg_clk cycles later: 2n - 1 counts in the copy
+    counters = Counters()
+    for n in (3, 4, 7):
+        counters.write_counter(0)
+        counters.edge()
+        counters.edge()
+        for _ in range(2 * (n - 1)):
+            counters.edge()
+        counters.write_ctrl(0x6)
+        counters.edge()
+        if counters.snap[0] != 2 * n - 1:
+            failed.append(f"clear then snap after {n} cycles")
+
+    # Wrap at the copy edge: the copy holds 0xFFFFFFFF
+    counters = Counters()
+    counters.count[0] = WORD
+    counters.write_ctrl(0x6)
+    counters.edge()
+    if counters.snap[0] != WORD or counters.count[0] != 0:
+        failed.append("snap at a wrap")
+    return failed
+
+
+# ===========================================================================
 # Self-test
 # ===========================================================================
 
@@ -897,6 +1004,9 @@
     if cluster.store(1) != (value_of([0, 0, 0, 0, 5, 6, 7, 8]), 0xFF):
         print("masked load merge")
         failed.append("merge")
+    for name in counter_checks():
+        print(f"counters: {name}")
+        failed.append(name)
     print("model self-test", "failed" if failed else "passed")
     return not failed
 
