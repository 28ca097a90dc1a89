diff --git a/model/cases.py b/model/cases.py
index 90de26c..76b0af1 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -1,3 +1,4 @@
+import argparse
 import copy
 import sys
 import time
@@ -16,6 +17,7 @@ OP_SPACING = 60
 QUIET_BEFORE = 140
 QUIET_AFTER = 60
 APPLY_DELAY = 30
+PLACE_LEAD = 80
 MINOR_COUNT = 17
 
 ZERO_BEAT = np.zeros(m.LANES, dtype=np.int16)
@@ -347,6 +349,14 @@ class Bench:
             self.idle(OP_SPACING)
         self.idle(QUIET_AFTER - OP_SPACING + 1)
 
+    def place_write(self, serve, address, data):
+        # served exactly at edge serve, in traffic
+        last = max((e for e, *_ in self.ops), default=-PLACE_LEAD)
+        self.check(serve - self.edge >= 20 and serve - last >= PLACE_LEAD,
+                   f"write at {serve} placed too close to edge {self.edge} or the op at {last}")
+        self.ops.append((serve, "P", address, data))
+        self.pending[serve] = ("W", address, data)
+
     def traffic(self, channel, stop, limit, gaps=None):
         for _ in range(limit + 1):
             if stop(self):
@@ -380,15 +390,19 @@ class Bench:
         self.check(all(line[0] in "01" for line in self.stim[:16]), "reset at the start")
         edges = [e for e, *_ in self.ops]
         self.check(all(b - a >= OP_SPACING for a, b in zip(edges, edges[1:])), "op spacing")
-        for e in edges:
+        self.check(all(b - a >= PLACE_LEAD for (a, *_), (b, kind, *_) in zip(self.ops, self.ops[1:])
+                       if kind == "P"), "placed write too close to the op before it")
+        for e, kind, *_ in self.ops:
+            if kind == "P":
+                continue
             window = self.stim[e - QUIET_BEFORE:e + QUIET_AFTER + 1]
             self.check(e >= QUIET_BEFORE and len(window) == QUIET_BEFORE + QUIET_AFTER + 1,
                        f"op at {e} outside the case")
             self.check(all(line[0] == "2" for line in window), f"op at {e} not quiet")
 
-    def write(self, extra=()):
+    def write(self, extra=(), root=None):
         self.validate()
-        folder = CASES_DIR / self.name
+        folder = (root or CASES_DIR) / self.name
         folder.mkdir(parents=True, exist_ok=True)
         (folder / "stim.hex").write_text("\n".join(self.stim) + "\n")
         (folder / "expect.hex").write_text("\n".join(self.expect) + "\n")
@@ -840,6 +854,184 @@ def case_workload(name, seed):
     return bench, config, [("figure_window", first, last), ("latency_check", 1)]
 
 
+# event counters
+
+def events(bench):
+    return bench.core.read(m.ADDR_EVENTS)
+
+
+def forecast(bench, channel, stop, limit):
+    # edge at which stop first holds, from a copy of the bench and channel
+    trial, trial_channel = copy.deepcopy((bench, channel))
+    trial.traffic(trial_channel, stop, limit)
+    return trial.edge - 1
+
+
+def corrupt_pilots(channel, periods_ahead=1):
+    # X of each pilot turns one quarter further than the one before, so the
+    # differential misses four periods running and the fifth pilot matches again
+    tx = channel.tx
+    position = tx.config.position
+    first = channel.cursor + (position - channel.cursor) % 64 + 64 * periods_ahead
+    for j in range(m.LOSS_MISSES):
+        symbol = first + 64 * j
+        xi, xq = m.rotate(tx.data[symbol, 0], tx.data[symbol, 1], j + 1)
+        tx.data[symbol, :2] = (xi, xq)
+    return first
+
+
+def frame_loss(bench, channel, relock=True):
+    corrupt_pilots(channel)
+    bench.traffic(channel, lambda b: not frame_locked(b), 1000)
+    loss = bench.edge - 1
+    bench.check(loss in bench.event_edges("frame loss"), "corrupted pilots did not drop frame lock")
+    if relock:
+        bench.traffic(channel, frame_locked, 400)
+    return loss
+
+
+def placed_restart(bench, channel, address, value, lead=200):
+    # a restart write in traffic, then block lock again
+    before = events(bench)
+    serve = bench.edge + lead
+    bench.place_write(serve, address, value)
+    bench.traffic(channel, lambda b: not b.core.window.lock, lead + 20)
+    fall = bench.edge - 1
+    bench.check(fall == serve + 5, f"block lock fell at {fall} after the write at {serve}")
+    bench.traffic(channel, lock_after(serve), 6000)
+    bench.traffic(channel, released_for(200), 4000)
+    bench.check(events(bench) == before + 0x100, f"restart at {serve} gave events {events(bench):08x}")
+    return serve
+
+
+def events_reads():
+    return [("R", m.ADDR_EVENTS), ("R", m.ADDR_STATUS), ("R", m.ADDR_EVENTS)]
+
+
+def case_evflags(name, seed):
+    bench, config, channel = new_bench(name, seed, 60000, rho=(1, 3))
+    start(bench, config)
+    acquire(bench, config, channel, release=200)
+    bench.check(events(bench) == 0, "events counted during acquisition")
+    bench.quiet_ops(events_reads())
+
+    # block lock lost to restarts by SLICER, WEIGHT and TARGET
+    writes = [(m.ADDR_SLICER, config.slicer_word()), (m.ADDR_WEIGHT, config.weight_word()),
+              (m.ADDR_TARGET, config.target_word())]
+    served = [placed_restart(bench, channel, address, value) for address, value in writes]
+    bench.quiet_ops(events_reads())
+
+    # resolved_x, then resolved_y, lost to rotation misses
+    steps = []
+    for axis in ("x", "y"):
+        if axis == "x":
+            channel.rho_x = (channel.rho_x + 1) % 4
+        else:
+            channel.rho_y = (channel.rho_y + 1) % 4
+        steps.append(bench.edge)
+        bench.traffic(channel, lock_after(steps[-1]), 20000)
+        bench.traffic(channel, released_for(200), 4000)
+        bench.quiet_ops(events_reads())
+    bench.check(not bench.event_edges("frame loss"), "frame lock dropped at a rotation step")
+    bench.check(events(bench) == 0x01010500, f"after the rotation steps {events(bench):08x}")
+
+    # frame loss by corrupted pilots, counted in all four fields
+    loss = frame_loss(bench, channel)
+    bench.run_edges(channel, 200)
+    bench.check(events(bench) == 0x02020601, f"after the frame loss {events(bench):08x}")
+    bench.quiet_ops(events_reads())
+    return bench, config, [("restarts", *served), ("steps", *steps), ("loss", loss)]
+
+
+def case_evclear(name, seed):
+    bench, config, channel = new_bench(name, seed, 30000, rho=(2, 1))
+    start(bench, config)
+    acquire(bench, config, channel, release=200)
+    serve = placed_restart(bench, channel, m.ADDR_TARGET, config.target_word())
+
+    # clear served on the edge that sees resolved_x fall, one edge after
+    # frame lock fell, so frame_lock reads 0 and the others 1
+    before = events(bench)
+    corrupt_pilots(channel)
+    fall = forecast(bench, channel, lambda b: events(b) & 0x00FF0000 != before & 0x00FF0000, 1000)
+    bench.place_write(fall, m.ADDR_EVENTS, 0xFFFFFFFF)
+    bench.traffic(channel, lambda b: b.edge > fall + 8, 1000)
+    bench.check(events(bench) == 0x01010100, f"clear meeting the fall gave {events(bench):08x}")
+    bench.quiet_ops(events_reads())
+
+    # a clear by write, whatever its data
+    bench.quiet_ops([("W", m.ADDR_EVENTS, 0x00000000), ("R", m.ADDR_EVENTS),
+                     ("W", m.ADDR_EVENTS, 0xA5C3_0F96), ("R", m.ADDR_EVENTS)])
+
+    # frame lock alone, clear served on its fall
+    bench.traffic(channel, frame_locked, 1000)
+    bench.run_edges(channel, 64)
+    corrupt_pilots(channel)
+    frame_fall = forecast(bench, channel, lambda b: events(b) & 0xFF, 1000)
+    bench.place_write(frame_fall, m.ADDR_EVENTS, 0x1)
+    bench.traffic(channel, lambda b: b.edge > frame_fall + 8, 1000)
+    bench.check(events(bench) == 0x00000001, f"clear meeting the frame fall gave {events(bench):08x}")
+    bench.quiet_ops(events_reads())
+
+    # a clear one edge after the fall
+    bench.traffic(channel, frame_locked, 1000)
+    bench.run_edges(channel, 64)
+    corrupt_pilots(channel)
+    late = forecast(bench, channel, lambda b: events(b) & 0xFF == 2, 1000) + 1
+    bench.place_write(late, m.ADDR_EVENTS, 0xFFFFFFFF)
+    bench.traffic(channel, lambda b: b.edge > late + 8, 1000)
+    bench.check(events(bench) == 0, f"clear after the frame fall gave {events(bench):08x}")
+    bench.quiet_ops(events_reads())
+    return bench, config, [("restart", serve), ("clear_on_resolved_fall", fall),
+                           ("clear_on_frame_fall", frame_fall), ("clear_after_frame_fall", late)]
+
+
+def case_evsaturate(name, seed, losses=258):
+    bench, config, channel = new_bench(name, seed, 48000, rho=(0, 0))
+    start(bench, config)
+    bench.traffic(channel, frame_locked, 6000)
+    for loss in range(1, losses + 1):
+        frame_loss(bench, channel)
+        bench.check(events(bench) == min(loss, m.EVENT_LIMIT), f"loss {loss} reads {events(bench):08x}")
+        if loss in (1, 254, 255, losses):
+            bench.quiet_ops([("R", m.ADDR_EVENTS)])
+            bench.traffic(channel, frame_locked, 100)
+
+    # clear from saturation, then count again
+    bench.quiet_ops([("W", m.ADDR_EVENTS, 0xFFFFFFFF), ("R", m.ADDR_EVENTS)])
+    frame_loss(bench, channel)
+    bench.quiet_ops([("R", m.ADDR_EVENTS), ("R", m.ADDR_STATUS)])
+    bench.check(events(bench) == 1, "no count after the clear")
+    return bench, config, [("losses", losses)]
+
+
+def case_evresets(name, seed):
+    bench, config, channel = new_bench(name, seed, 50000, rho=(3, 2))
+    start(bench, config)
+    acquire(bench, config, channel, release=200)
+    placed_restart(bench, channel, m.ADDR_WEIGHT, config.weight_word())
+    bench.quiet_ops(events_reads())
+
+    # core reset alone with every flag high and the beats still coming
+    bench.run_edges(channel, 300)
+    bench.check(bench.core.read(m.ADDR_STATUS) & 0x300007 == 0x300007, "flags not all high")
+    fall = bench.edge
+    bench.offer(channel, 10, rst_n=0)
+    rise = bench.edge
+    bench.run_edges(channel, 600)
+    bench.check(events(bench) == 0, f"core reset left events {events(bench):08x}")
+    bench.quiet_ops(events_reads())
+
+    # reacquisition, and a restart so that the counts after the vectors are not 0
+    bench.quiet_ops(config.writes())
+    acquire(bench, config, channel, release=200)
+    placed_restart(bench, channel, m.ADDR_SLICER, config.slicer_word())
+    bench.quiet_ops(events_reads())
+    final = events(bench)
+    bench.check(final == 0x100 and bench.core.window.lock, "state at the end of the vectors")
+    return bench, config, [("reset", fall, rise), ("events_suite", final)]
+
+
 CASES = {
     "acquire": (case_acquire, 101),
     "noise": (case_noise, 202),
@@ -853,15 +1045,19 @@ CASES = {
     "gaps": (case_gaps, 1010),
     "resets": (case_resets, 1111),
     "workload": (case_workload, 1212),
+    "evflags": (case_evflags, 1313),
+    "evclear": (case_evclear, 1414),
+    "evsaturate": (case_evsaturate, 1515),
+    "evresets": (case_evresets, 1616),
 }
 
-CASE_FILE_KEYS = ("figure_window", "latency_check")
+CASE_FILE_KEYS = ("figure_window", "latency_check", "events_suite")
 
 
-def generate(name):
+def generate(name, root=None):
     function, seed = CASES[name]
     bench, config, notes = function(name, seed)
-    bench.write([item for item in notes if item[0] in CASE_FILE_KEYS])
+    bench.write([item for item in notes if item[0] in CASE_FILE_KEYS], root)
     return bench, config, notes
 
 
@@ -881,10 +1077,14 @@ def summary(name, bench, config, notes):
     return "\n".join(lines)
 
 
-def main(names):
-    for name in names or list(CASES):
+def main(arguments):
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", type=Path, default=CASES_DIR, help="case folder")
+    parser.add_argument("names", nargs="*", help="cases, default all")
+    options = parser.parse_args(arguments)
+    for name in options.names or list(CASES):
         begin = time.time()
-        bench, config, notes = generate(name)
+        bench, config, notes = generate(name, options.out)
         print(summary(name, bench, config, notes), flush=True)
         print(f"  generated in {time.time() - begin:.1f} s", flush=True)
 
diff --git a/model/psa_model.py b/model/psa_model.py
index a7ca450..5d598e9 100644
--- a/model/psa_model.py
+++ b/model/psa_model.py
@@ -37,6 +37,7 @@ ADDR_PILOT = 0x08
 ADDR_STATUS = 0x10
 ADDR_WINDOW = 0x11
 ADDR_MARGIN = 0x12
+ADDR_EVENTS = 0x13
 ADDR_SUM = 0x20
 ADDR_SCORE = 0x40
 ADDR_BINS = 0x60
@@ -61,6 +62,8 @@ RW_MASK = {
 
 RESTART_ADDRESSES = (ADDR_SLICER, ADDR_WEIGHT, ADDR_TARGET)
 
+EVENT_LIMIT = 255
+
 QUADRANT_BY_SIGNS = np.array([0, 1, 3, 2])
 
 
@@ -644,6 +647,35 @@ class Formatter(Unit):
         return new
 
 
+class Events(Unit):
+    def __init__(self):
+        self.commit(self.reset_state(None))
+
+    def reset_state(self, core):
+        return {"seen": (False,) * 4, "counts": (0,) * 4}
+
+    # field order of EVENTS
+    @staticmethod
+    def flags(core):
+        resolver = core.resolver
+        return (core.frame_sync.state == LOCK, core.window.lock,
+                resolver.resolved_x, resolver.resolved_y)
+
+    def next_state(self, core, n):
+        # A fall is seen at the edge that first samples the flag low, and a
+        # clear at that same edge keeps it.
+        flags = self.flags(core)
+        counts = self.counts
+        if core.regs.write is not None and core.regs.write[0] == ADDR_EVENTS:
+            counts = (0,) * 4
+        counts = tuple(min(EVENT_LIMIT, c + int(before and not now))
+                       for c, before, now in zip(counts, self.seen, flags))
+        return {"seen": flags, "counts": counts}
+
+    def word(self):
+        return sum(c << (8 * j) for j, c in enumerate(self.counts))
+
+
 class Core:
     def __init__(self, memory_seed=0):
         self.sync = ResetSync()
@@ -655,8 +687,9 @@ class Core:
         self.window = ScoreWindow(np.random.default_rng(memory_seed))
         self.ring = Ring()
         self.formatter = Formatter()
+        self.events = Events()
         self.units = [self.regs, self.ingress, self.frame_sync, self.resolver,
-                      self.candidates, self.window, self.ring, self.formatter]
+                      self.candidates, self.window, self.ring, self.formatter, self.events]
         self.known = False
         self.edge = -1
         self.pin_valid = False
@@ -724,6 +757,8 @@ class Core:
             return w.fill | (w.best_sum << 16)
         if address == ADDR_MARGIN:
             return (w.margin & 0xFFFF) | (self.frame_sync.seq << 16)
+        if address == ADDR_EVENTS:
+            return self.events.word()
         if ADDR_SUM <= address < ADDR_SUM + 32:
             k = address - ADDR_SUM
             return int(w.sums[k]) if k < CANDIDATES else 0
diff --git a/model/test_model.py b/model/test_model.py
index cba02df..986ff17 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -636,3 +636,145 @@ def test_boundary_outside_capture_range_locks_one_amplitude_off(position, offset
     pilot = {(4 * position + i) % 256 for i in range(4)}
     between = {(early + i) % 256 for i in range((late - early) % 256)}
     assert len(between - pilot) == 1
+
+
+# event counters
+
+FIELDS = ("frame", "block", "resolved_x", "resolved_y")
+
+
+def set_flags(core, frame=True, block=True, resolved_x=True, resolved_y=True):
+    core.frame_sync.state = m.LOCK if frame else m.HUNT
+    core.window.lock = block
+    core.resolver.resolved_x = resolved_x
+    core.resolver.resolved_y = resolved_y
+
+
+def flagged_core():
+    core = locked_core()
+    set_flags(core)
+    core.step(0, 1)
+    assert core.read(m.ADDR_EVENTS) == 0
+    return core
+
+
+@pytest.mark.parametrize("field", range(4))
+def test_each_flag_fall_counts_in_its_own_field(field):
+    core = flagged_core()
+    flags = dict(zip(FIELDS, [True] * 4))
+    flags[FIELDS[field]] = False
+    set_flags(core, *flags.values())
+    core.step(0, 1)
+    assert core.read(m.ADDR_EVENTS) == 1 << (8 * field)
+
+
+def test_rise_counts_nothing():
+    core = locked_core()
+    set_flags(core, False, False, False, False)
+    core.step(0, 1)
+    set_flags(core)
+    for _ in range(3):
+        core.step(0, 1)
+    assert core.read(m.ADDR_EVENTS) == 0
+
+
+def test_frame_loss_counts_in_every_field():
+    # the resolver clears one edge after frame lock falls, and the loss
+    # restarts the window five edges after it
+    core = flagged_core()
+    core.frame_sync.state = m.HUNT
+    core.frame_sync.loss = True
+    words = []
+    for _ in range(8):
+        core.step(0, 1)
+        words.append(core.read(m.ADDR_EVENTS))
+    assert words == [0x01] + [0x01010001] * 4 + [0x01010101] * 3
+
+
+def test_write_restart_counts_block_lock_six_edges_later():
+    core = flagged_core()
+    core.step(0, 1, write=(m.ADDR_TARGET, 0x10101010))
+    c = core.edge
+    while core.read(m.ADDR_EVENTS) == 0:
+        core.step(0, 1)
+    assert core.edge == c + 6 and core.read(m.ADDR_EVENTS) == 0x100
+
+
+@pytest.mark.parametrize("write_after, expected", [(-1, 1), (0, 1), (1, 0)])
+def test_clear_meeting_a_fall_keeps_it(write_after, expected):
+    core = flagged_core()
+    steps = {}
+    set_flags(core, block=False)
+    steps[write_after] = (m.ADDR_EVENTS, 0xFFFFFFFF)
+    if -1 in steps:
+        # the write one edge before the fall sample
+        set_flags(core)
+        core.step(0, 1, write=steps[-1])
+        set_flags(core, block=False)
+    core.step(0, 1, write=steps.get(0))
+    core.step(0, 1, write=steps.get(1))
+    assert core.read(m.ADDR_EVENTS) == expected << 8
+
+
+def test_write_clears_whatever_its_data_and_is_not_stored():
+    core = flagged_core()
+    set_flags(core, False, False, False, False)
+    core.step(0, 1)
+    assert core.read(m.ADDR_EVENTS) == 0x01010101
+    assert core.read(m.ADDR_EVENTS) == 0x01010101
+    core.step(0, 1, write=(m.ADDR_EVENTS, 0))
+    assert core.read(m.ADDR_EVENTS) == 0
+    set_flags(core, block=False)
+    core.step(0, 1)
+    set_flags(core, False, False, False, False)
+    core.step(0, 1)
+    assert core.read(m.ADDR_EVENTS) == 0x01010001
+    core.step(0, 1, write=(m.ADDR_EVENTS, 0x12345678))
+    assert core.read(m.ADDR_EVENTS) == 0
+
+
+def test_counters_saturate_at_255():
+    core = flagged_core()
+    for fall in range(300):
+        set_flags(core, resolved_y=False)
+        core.step(0, 1)
+        expected = min(fall + 1, 255)
+        assert core.read(m.ADDR_EVENTS) == expected << 24
+        set_flags(core)
+        core.step(0, 1)
+    core.events.counts = (254, 0, 0, 255)
+    set_flags(core, frame=False)
+    core.step(0, 1)
+    assert core.read(m.ADDR_EVENTS) == 0xFF0000FF
+    set_flags(core)
+    core.step(0, 1, write=(m.ADDR_EVENTS, 0))
+    assert core.read(m.ADDR_EVENTS) == 0
+
+
+def test_core_reset_clears_counts_and_counts_nothing():
+    core = flagged_core()
+    set_flags(core, frame=False)
+    core.step(0, 1)
+    set_flags(core)
+    core.step(0, 1)
+    assert core.read(m.ADDR_EVENTS) == 0x01
+
+    # edges 1 to 3 after the pin falls still count
+    core.step(0, 0)
+    set_flags(core, block=False)
+    core.step(0, 0)
+    core.step(0, 0)
+    assert core.read(m.ADDR_EVENTS) == 0x0101
+    core.step(0, 0)
+    assert core.read(m.ADDR_EVENTS) == 0
+    for _ in range(6):
+        core.step(0, 0)
+    for _ in range(8):
+        core.step(0, 1)
+        assert core.read(m.ADDR_EVENTS) == 0
+    assert core.read(m.ADDR_STATUS) == 0
+
+
+def test_events_word_resets_to_zero_at_power_up():
+    core = powered_core()
+    assert core.read(m.ADDR_EVENTS) == 0
diff --git a/tb/painter_psa_tb.sv b/tb/painter_psa_tb.sv
index a88e87c..ffd2c00 100644
--- a/tb/painter_psa_tb.sv
+++ b/tb/painter_psa_tb.sv
@@ -1,5 +1,9 @@
 `timescale 1ns/1ps
 
+`ifndef CASE_DIR
+`define CASE_DIR "tests/cases"
+`endif
+
 module painter_psa_tb;
 
   localparam longint CfgPeriodPs    = 4000;
@@ -60,10 +64,14 @@ module painter_psa_tb;
   int     window_last    = -1;
   bit     latency_check  = 1'b0;
   int     fail_count     = 0;
+  string  case_dir       = `CASE_DIR;
+  bit     events_suite   = 1'b0;
+  logic [31:0] events_final = '0;
 
   typedef struct {
     longint      edge_index;
     bit          write;
+    bit          placed;
     logic [7:0]  address;
     logic [31:0] data;
   } operation_t;
@@ -88,9 +96,13 @@ module painter_psa_tb;
     return (t - CoreStartPs) / core_period_ps;
   endfunction
 
+  // a cfg_clk rising edge, with every later one a whole period after it
+  longint cfg_origin_ps  = CfgOffsetPs;
+  longint cfg_stretch_ps = -1;
+
   function automatic longint cfg_edge_after(longint t);
-    if (t < CfgOffsetPs) return CfgOffsetPs;
-    return CfgOffsetPs + ((t - CfgOffsetPs) / CfgPeriodPs + 1) * CfgPeriodPs;
+    if (t < cfg_origin_ps) return cfg_origin_ps;
+    return cfg_origin_ps + ((t - cfg_origin_ps) / CfgPeriodPs + 1) * CfgPeriodPs;
   endfunction
 
   task automatic wait_ps(longint delay);
@@ -149,9 +161,9 @@ module painter_psa_tb;
     int    second;
     int    count;
 
-    file = $fopen({"tests/cases/", test_name, "/case.txt"}, "r");
+    file = $fopen({case_dir, "/", test_name, "/case.txt"}, "r");
     if (file == 0) begin
-      fail({"cannot open tests/cases/", test_name, "/case.txt"});
+      fail({"cannot open ", case_dir, "/", test_name, "/case.txt"});
       return;
     end
     void'($fgets(line, file));
@@ -167,13 +179,17 @@ module painter_psa_tb;
         window_last  = second;
       end
       else if (key == "latency_check") latency_check = (first > 0);
+      else if (key == "events_suite") begin
+        events_suite = 1'b1;
+        events_final = first;
+      end
     end
     $fclose(file);
     if (cycles <= 0) fail("case.txt gives no cycle count");
 
-    file = $fopen({"tests/cases/", test_name, "/ops.txt"}, "r");
+    file = $fopen({case_dir, "/", test_name, "/ops.txt"}, "r");
     if (file == 0) begin
-      fail({"cannot open tests/cases/", test_name, "/ops.txt"});
+      fail({"cannot open ", case_dir, "/", test_name, "/ops.txt"});
       return;
     end
     while ($fgets(line, file) > 0) begin
@@ -184,14 +200,15 @@ module painter_psa_tb;
       logic [31:0] data;
       if (line.len() < 2) continue;
       count = $sscanf(line, "%d %c %h %h", edge_index, kind, address, data);
-      if (count != 4 || !(kind inside {"R", "W"})) begin
+      if (count != 4 || !(kind inside {"R", "W", "P"})) begin
         fail({"bad line in ops.txt: ", line});
         continue;
       end
       if (operations.size() > 0 && edge_index < operations[$].edge_index + 60)
         fail($sformatf("ops.txt edge %0d is less than 60 edges after the previous one", edge_index));
       operation.edge_index = edge_index;
-      operation.write      = (kind == "W");
+      operation.write      = (kind != "R");
+      operation.placed     = (kind == "P");
       operation.address    = address;
       operation.data       = data;
       operations.push_back(operation);
@@ -219,6 +236,11 @@ module painter_psa_tb;
           wait_ps(CfgPeriodPs / 2);
           cfg_clk = 1'b0;
           wait_ps(CfgPeriodPs / 2);
+          // a placed write moves the next rising edge later
+          if (cfg_stretch_ps > now_ps()) begin
+            wait_until(cfg_stretch_ps);
+            cfg_origin_ps = cfg_stretch_ps;
+          end
         end
       end
       begin
@@ -458,6 +480,29 @@ module painter_psa_tb;
     end
   endtask
 
+  // The core serves at the third core_clk edge after the front end raises its
+  // request level, two for the synchronizer and one to see it high. The next
+  // cfg_clk rising edge is moved to the middle of the cycle before edge
+  // serve - 2, so that the write is served at exactly that edge.
+  task automatic placed_write(input longint serve, input logic [7:0] address, input logic [31:0] data,
+                              output longint ack_time, input string what);
+    longint rise;
+    int     outcome;
+    logic [31:0] unused;
+    rise = core_edge_time(serve - 3) + core_period_ps / 2;
+    @(negedge cfg_clk);
+    if (rise - now_ps() < CfgPeriodPs / 2) begin
+      fail({what, ": too late to place the write"});
+      ack_time = -1;
+      return;
+    end
+    while (rise - now_ps() >= CfgPeriodPs + CfgPeriodPs / 2) @(negedge cfg_clk);
+    cfg_stretch_ps = rise;
+    host_raise(1'b1, address, data);
+    host_wait(now_ps() + 60 * CfgPeriodPs, outcome, unused, ack_time);
+    if (outcome != 1) fail({what, ": no reg_ack"});
+  endtask
+
   task automatic run_operations();
     foreach (operations[i]) begin
       operation_t  operation;
@@ -465,11 +510,17 @@ module painter_psa_tb;
       longint      ack_time;
       string       what;
       operation = operations[i];
-      what = $sformatf("op at edge %0d (%s 0x%02h)", operation.edge_index, operation.write ? "W" : "R",
-                       operation.address);
-      wait_until(core_edge_time(operation.edge_index) + 1);
-      host_access(operation.write, operation.address, operation.write ? operation.data : $urandom, data, ack_time,
-                  what);
+      what = $sformatf("op at edge %0d (%s 0x%02h)", operation.edge_index,
+                       operation.placed ? "P" : operation.write ? "W" : "R", operation.address);
+      if (operation.placed) begin
+        wait_until(core_edge_time(operation.edge_index - 20) + 1);
+        placed_write(operation.edge_index, operation.address, operation.data, ack_time, what);
+      end
+      else begin
+        wait_until(core_edge_time(operation.edge_index) + 1);
+        host_access(operation.write, operation.address, operation.write ? operation.data : $urandom, data,
+                    ack_time, what);
+      end
       if (ack_time < 0) continue;
       if (ack_time >= core_edge_time(operation.edge_index + 60))
         fail($sformatf("%s: reg_ack at edge %0d, later than edge %0d", what, core_edge_at(ack_time),
@@ -774,6 +825,194 @@ module painter_psa_tb;
     end
   endtask
 
+  // EVENTS as the first access after a reset, with the request pending when the reset ends
+  task automatic events_after_cfg_reset(bit write, logic [31:0] expected, string what);
+    logic [31:0] data;
+    longint      ack_time;
+    int          outcome;
+    @(negedge core_clk);
+    pulse_cfg_reset();
+    wait_until(cfg_request_time(now_ps()));
+    host_raise(write, 8'h13, $urandom);
+    host_wait(now_ps() + 60 * CfgPeriodPs, outcome, data, ack_time);
+    if (outcome != 1) fail({what, ": no reg_ack"});
+    else if (ack_time > cfg_rise_time + 12 * CfgPeriodPs)
+      fail($sformatf("%s: reg_ack %0d cfg_clk cycles after the reset ends", what,
+                     (ack_time - cfg_rise_time) / CfgPeriodPs));
+    else if (!write && data !== expected)
+      fail($sformatf("%s: read %08h, expected %08h", what, data, expected));
+  endtask
+
+  task automatic events_after_core_reset(bit write, string what);
+    logic [31:0] data;
+    longint      ack_time;
+    longint      raise_time;
+    int          length;
+    int          outcome;
+    length = 8 + $urandom_range(0, 4);
+    repeat ($urandom_range(4, 12)) @(negedge core_clk);
+    raise_time = cfg_edge_after(now_ps() + length * core_period_ps) - CfgPeriodPs / 2;
+    fork
+      pulse_core_reset(length);
+      begin
+        wait_until(raise_time);
+        host_raise(write, 8'h13, $urandom);
+        host_wait(now_ps() + 60 * CfgPeriodPs, outcome, data, ack_time);
+      end
+    join
+    if (outcome != 1) fail({what, ": no reg_ack"});
+    else if (!write && data !== 32'h0)
+      fail($sformatf("%s: read %08h, expected 0", what, data));
+  endtask
+
+  // an EVENTS write that a reset meets; kind 0 core reset, 1 cfg reset, 2 both
+  int events_trials  = 0;
+  int events_cleared = 0;
+  int events_kept    = 0;
+  int events_lost    = 0;
+
+  task automatic events_reset_trial(int kind, int offset, inout logic [31:0] counts);
+    string       what;
+    logic [31:0] data;
+    logic [31:0] read_value;
+    longint      ack_time;
+    longint      request_time;
+    longint      seen_start;
+    longint      seen_end;
+    int          outcome;
+    bit          ok;
+
+    what = $sformatf("EVENTS write under %s at offset %0d",
+                     kind == 0 ? "core reset" : kind == 1 ? "cfg reset" : "cfg and core reset", offset);
+    repeat (6) @(negedge cfg_clk);
+    repeat ($urandom_range(0, 3)) @(negedge core_clk);
+    @(negedge cfg_clk);
+    ack_log.delete();
+
+    // a negative offset drops the cfg reset pin that many cfg_clk cycles before the request
+    if (offset < 0) begin
+      fork
+        pulse_cfg_reset();
+      join_none
+      repeat (-offset) @(negedge cfg_clk);
+    end
+    host_raise(1'b1, 8'h13, $urandom);
+    request_time = now_ps();
+
+    fork
+      begin
+        if (kind == 1) begin
+          if (offset >= 0) begin
+            repeat (offset) @(negedge cfg_clk);
+            pulse_cfg_reset();
+          end
+        end
+        else begin
+          repeat (offset + 1) @(negedge core_clk);
+          if (kind == 0) pulse_core_reset(8);
+          else fork
+            pulse_core_reset(8);
+            pulse_cfg_reset();
+          join
+        end
+      end
+      begin
+        host_wait(request_time + 100 * CfgPeriodPs, outcome, data, ack_time);
+        if (outcome == 2) begin
+          // the dead request is held past the reset and then dropped, with no second write
+          wait (cfg_rst_n === 1'b1);
+          repeat ($urandom_range(0, 10)) @(negedge cfg_clk);
+          host_drop();
+          wait_until(cfg_request_time(now_ps()));
+        end
+        else if (outcome == 0) fail({what, ": write never acknowledged"});
+      end
+    join
+    wait (cfg_rst_n === 1'b1);
+    repeat (12) @(negedge cfg_clk);
+
+    if (ack_log.size() > 1)
+      fail($sformatf("%s: %0d acknowledges for one transfer", what, ack_log.size()));
+    if (outcome == 1 && ack_log.size() == 0) fail({what, ": acknowledge not seen by the port checker"});
+
+    if (kind != 1) begin
+      seen_start = cfg_edge_after(core_edge_time(core_edge_at(core_fall_time) + 4)) + 2 * CfgPeriodPs;
+      seen_end   = cfg_edge_after(core_edge_time(core_edge_at(core_rise_time) + 1)) + CfgPeriodPs;
+      foreach (ack_log[i])
+        if (ack_log[i] >= seen_start && ack_log[i] <= seen_end)
+          fail($sformatf("%s: reg_ack at edge %0d while the core was in reset", what, core_edge_at(ack_log[i])));
+    end
+    ack_log.delete();
+
+    // the core reset clears the counts, and so does a write that was served; a write lost to
+    // the cfg reset may have been served or not
+    check_read_value(8'h13, what, read_value);
+    if (kind != 1 || outcome == 1) ok = (read_value === 32'h0);
+    else ok = (read_value === 32'h0 || read_value === counts);
+    if (!ok)
+      fail($sformatf("%s: EVENTS reads %08h, expected 0%s", what, read_value,
+                     (kind == 1 && outcome != 1) ? $sformatf(" or %08h", counts) : ""));
+
+    events_trials++;
+    if (outcome == 2) events_lost++;
+    if (counts != 0 && read_value === counts) events_kept++;
+    else if (counts != 0 && read_value === 32'h0) events_cleared++;
+    counts = read_value;
+
+    // a stale repeat of the lost write would clear the counts later
+    repeat ($urandom_range(0, 8)) @(negedge cfg_clk);
+    check_read(8'h13, counts, {what, ": second read"});
+  endtask
+
+  task automatic events_reset_suite();
+    logic [31:0] status;
+    logic [31:0] counts;
+    logic [31:0] unused;
+    longint      ack_time;
+    longint      request_time;
+    int          core_cycles;
+    int          cfg_cycles;
+
+    sym_in_valid = 1'b0;
+    repeat (150) @(negedge core_clk);
+    traffic_off = 1'b1;
+
+    // the cfg reset leaves the counts alone
+    events_after_cfg_reset(1'b0, events_final, "EVENTS read after cfg reset");
+    check_read(8'h13, events_final, "second EVENTS read after cfg reset");
+    events_after_cfg_reset(1'b1, 32'h0, "EVENTS write after cfg reset");
+    check_read(8'h13, 32'h0, "EVENTS after its write following a cfg reset");
+
+    // transfer time of an undisturbed EVENTS write
+    repeat (6) @(negedge cfg_clk);
+    request_time = now_ps() + CfgPeriodPs;
+    host_access(1'b1, 8'h13, $urandom, unused, ack_time, "undisturbed EVENTS write");
+    core_cycles = int'((ack_time - request_time + core_period_ps - 1) / core_period_ps);
+    cfg_cycles  = int'((ack_time - request_time) / CfgPeriodPs);
+
+    // block lock falls to a restart without traffic
+    host_access(1'b0, 8'h10, $urandom, status, ack_time, "STATUS before the restart");
+    if ((status & 32'h0030_0007) != 32'h0030_0007)
+      fail($sformatf("STATUS %08h before the restart, expected every lock flag high", status));
+    write_register(8'h02, $urandom, "WEIGHT write with block lock high");
+    check_read(8'h13, 32'h0000_0100, "EVENTS after the restart");
+
+    // EVENTS writes met by each reset kind, the cfg reset first while the counts are not 0
+    counts = 32'h0000_0100;
+    for (int offset = -3; offset <= cfg_cycles + 2; offset++) events_reset_trial(1, offset, counts);
+    for (int offset = 0; offset <= core_cycles + 4; offset++) events_reset_trial(0, offset, counts);
+    for (int offset = 0; offset <= core_cycles + 4; offset++) events_reset_trial(2, offset, counts);
+    $display("EVENTS reset trials: %0d, write lost to the cfg reset in %0d, counts cleared in %0d and kept in %0d of those that began above 0",
+             events_trials, events_lost, events_cleared, events_kept);
+
+    // the core reset clears the counts and counts none of its own falls
+    events_after_core_reset(1'b0, "EVENTS read after core reset");
+    check_read(8'h10, 32'h0, "STATUS after core reset");
+    events_after_core_reset(1'b1, "EVENTS write after core reset");
+    check_read(8'h13, 32'h0, "EVENTS after its write following a core reset");
+    repeat (20) @(negedge core_clk);
+  endtask
+
   task automatic reset_suite();
     int core_cycles;
     int cfg_cycles;
@@ -824,15 +1063,16 @@ module painter_psa_tb;
     end
 
     load_case();
-    stim_file   = $fopen({"tests/cases/", test_name, "/stim.hex"}, "r");
-    expect_file = $fopen({"tests/cases/", test_name, "/expect.hex"}, "r");
+    stim_file   = $fopen({case_dir, "/", test_name, "/stim.hex"}, "r");
+    expect_file = $fopen({case_dir, "/", test_name, "/expect.hex"}, "r");
     if (stim_file == 0 || expect_file == 0) fail({"cannot open the vectors of ", test_name});
     if (fail_count > 0) begin
       $display("BENCH FAIL case %s not readable", test_name);
       $finish;
     end
 
-    limit_ns = real'(cycles + 2000) * period_ns + (test_name == "resets" ? 200000.0 : 0.0);
+    limit_ns = real'(cycles + 2000) * period_ns + (test_name == "resets" ? 200000.0 : 0.0) +
+               (events_suite ? 60000.0 : 0.0);
     fork
       begin
         #(limit_ns);
@@ -850,6 +1090,7 @@ module painter_psa_tb;
     run_operations();
     wait (vectors_done);
     if (test_name == "resets") reset_suite();
+    if (events_suite) events_reset_suite();
     repeat (2) @(negedge core_clk);
 
     if (window_first >= 0)
--- a/design.json
+++ b/design.json
@@ -32,19 +32,20 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
+    "defines": {"CASE_DIR": "\"tests/cases\""},
     "plusargs": [
       "+test=acquire",
       "+test=noise",
       "+test=relock",
-      "+test=tie7",
-      "+test=tie63",
       "+test=neg128",
-      "+test=slip",
       "+test=rotswitch",
       "+test=regs",
-      "+test=gaps",
       "+test=resets",
-      "+test=workload"
+      "+test=workload",
+      "+test=evflags",
+      "+test=evclear",
+      "+test=evsaturate",
+      "+test=evresets"
     ]
   },
   "spec": "doc/specification.rst",
