diff --git a/model/cases.py b/model/cases.py
index 76b0af1..cb27e1c 100644
--- a/model/cases.py
+++ b/model/cases.py
@@ -959,7 +959,7 @@ def case_evclear(name, seed):
     bench.check(events(bench) == 0x01010100, f"clear meeting the fall gave {events(bench):08x}")
     bench.quiet_ops(events_reads())
 
-    # a clear by write, whatever its data
+    # a write of 0, then one whose bits 3:0 select block and x, at counts of 0
     bench.quiet_ops([("W", m.ADDR_EVENTS, 0x00000000), ("R", m.ADDR_EVENTS),
                      ("W", m.ADDR_EVENTS, 0xA5C3_0F96), ("R", m.ADDR_EVENTS)])
 
@@ -1032,6 +1032,110 @@ def case_evresets(name, seed):
     return bench, config, [("reset", fall, rise), ("events_suite", final)]
 
 
+def fall_edge(bench, channel, field):
+    # edge that counts the next fall of a field's flag
+    bench.check(bench.core.events.seen[field], f"flag of field {field} is low")
+    return forecast(bench, channel, lambda b: not b.core.events.seen[field], 1000)
+
+
+def case_evclearall(name, seed):
+    bench, config, channel = new_bench(name, seed, 24000, rho=(1, 2))
+    start(bench, config)
+    acquire(bench, config, channel, release=200)
+    placed_restart(bench, channel, m.ADDR_SLICER, config.slicer_word())
+    frame_loss(bench, channel)
+    bench.run_edges(channel, 200)
+    bench.check(events(bench) == 0x01010201, f"before the clear {events(bench):08x}")
+    bench.quiet_ops(events_reads())
+
+    # a write of 0 clears all four
+    bench.quiet_ops([("W", m.ADDR_EVENTS, 0x00000000), ("R", m.ADDR_EVENTS)])
+    bench.check(events(bench) == 0, f"write of 0 left {events(bench):08x}")
+
+    # bits above 3 select nothing
+    frame_loss(bench, channel)
+    bench.run_edges(channel, 200)
+    counted = events(bench)
+    bench.quiet_ops([("R", m.ADDR_EVENTS), ("W", m.ADDR_EVENTS, 0xFFFFFFF0), ("R", m.ADDR_EVENTS)])
+    bench.check(counted == 0x01 and events(bench) == 0, f"write of fffffff0 after {counted:08x}")
+    return bench, config, []
+
+
+def case_evclearone(name, seed):
+    bench, config, channel = new_bench(name, seed, 24000, rho=(2, 3))
+    start(bench, config)
+    acquire(bench, config, channel, release=200)
+    placed_restart(bench, channel, m.ADDR_WEIGHT, config.weight_word())
+    bench.quiet_ops(events_reads())
+
+    # frame cleared on the edge that counts the falls of x and y, and block
+    # counts four edges later
+    corrupt_pilots(channel)
+    serve = fall_edge(bench, channel, 2)
+    bench.place_write(serve, m.ADDR_EVENTS, 0x1)
+    bench.traffic(channel, lambda b: b.edge > serve + 8, 1000)
+    bench.check(events(bench) == 0x01010200, f"frame clear among the falls gave {events(bench):08x}")
+    bench.quiet_ops(events_reads())
+
+    # the other counters one at a time
+    ops = []
+    for select in (0x8, 0x2, 0x4):
+        ops += [("W", m.ADDR_EVENTS, 0x5A5A5A50 | select), ("R", m.ADDR_EVENTS)]
+    bench.quiet_ops(ops)
+    bench.check(events(bench) == 0, f"single clears left {events(bench):08x}")
+    return bench, config, [("clear_on_resolved_fall", serve)]
+
+
+def case_evclearedge(name, seed):
+    bench, config, channel = new_bench(name, seed, 36000, rho=(3, 1))
+    start(bench, config)
+    acquire(bench, config, channel, release=200)
+    placed_restart(bench, channel, m.ADDR_TARGET, config.target_word())
+    loss = frame_loss(bench, channel, relock=False)
+    bench.traffic(channel, lock_after(loss), 30000)
+    bench.traffic(channel, released_for(200), 4000)
+    bench.check(events(bench) == 0x01010201, f"after the first loss {events(bench):08x}")
+    bench.quiet_ops(events_reads())
+
+    # x cleared on the edge that counts its fall, with y counted there too
+    corrupt_pilots(channel)
+    serve = fall_edge(bench, channel, 2)
+    bench.place_write(serve, m.ADDR_EVENTS, 0xC3C3C304)
+    bench.traffic(channel, lambda b: b.edge > serve + 8, 1000)
+    bench.check(events(bench) == 0x02010302, f"x clear on its fall gave {events(bench):08x}")
+    bench.quiet_ops(events_reads())
+    return bench, config, [("loss", loss), ("clear_on_resolved_fall", serve)]
+
+
+def case_evclearsat(name, seed, losses=256):
+    bench, config, channel = new_bench(name, seed, 60000, rho=(1, 1))
+    start(bench, config)
+    acquire(bench, config, channel, release=200)
+    for loss in range(1, losses):
+        frame_loss(bench, channel)
+    bench.run_edges(channel, 64)
+    bench.check(events(bench) == 0x010101FF, f"after {losses - 1} losses {events(bench):08x}")
+    bench.quiet_ops(events_reads())
+
+    # block and x cleared on the edge that counts a frame fall at 255
+    corrupt_pilots(channel)
+    serve = fall_edge(bench, channel, 0)
+    bench.place_write(serve, m.ADDR_EVENTS, 0x6)
+    bench.traffic(channel, lambda b: b.edge > serve + 8, 1000)
+    bench.check(events(bench) == 0x010000FF, f"clear beside the saturated frame gave {events(bench):08x}")
+    bench.quiet_ops(events_reads())
+
+    # y, then frame, then one more loss
+    bench.quiet_ops([("W", m.ADDR_EVENTS, 0x8), ("R", m.ADDR_EVENTS),
+                     ("W", m.ADDR_EVENTS, 0x1), ("R", m.ADDR_EVENTS)])
+    bench.traffic(channel, frame_locked, 1000)
+    bench.run_edges(channel, 64)
+    frame_loss(bench, channel)
+    bench.quiet_ops([("R", m.ADDR_EVENTS), ("R", m.ADDR_STATUS)])
+    bench.check(events(bench) == 1, f"no count after the clears: {events(bench):08x}")
+    return bench, config, [("losses", losses), ("clear_on_frame_fall", serve)]
+
+
 CASES = {
     "acquire": (case_acquire, 101),
     "noise": (case_noise, 202),
@@ -1049,6 +1153,10 @@ CASES = {
     "evclear": (case_evclear, 1414),
     "evsaturate": (case_evsaturate, 1515),
     "evresets": (case_evresets, 1616),
+    "evclearall": (case_evclearall, 1717),
+    "evclearone": (case_evclearone, 1818),
+    "evclearedge": (case_evclearedge, 1919),
+    "evclearsat": (case_evclearsat, 2020),
 }
 
 CASE_FILE_KEYS = ("figure_window", "latency_check", "events_suite")
diff --git a/model/psa_model.py b/model/psa_model.py
index 5d598e9..f4b8f29 100644
--- a/model/psa_model.py
+++ b/model/psa_model.py
@@ -42,7 +42,7 @@ ADDR_SUM = 0x20
 ADDR_SCORE = 0x40
 ADDR_BINS = 0x60
 
-ID_VALUE = 0x50534131
+ID_VALUE = 0x50534132
 
 RW_RESET = {
     ADDR_SLICER: 0x00482810,
@@ -647,6 +647,11 @@ class Formatter(Unit):
         return new
 
 
+def events_select(data):
+    # counters that an EVENTS write clears, all four when bits 3:0 are 0
+    return data & 0xF or 0xF
+
+
 class Events(Unit):
     def __init__(self):
         self.commit(self.reset_state(None))
@@ -667,7 +672,8 @@ class Events(Unit):
         flags = self.flags(core)
         counts = self.counts
         if core.regs.write is not None and core.regs.write[0] == ADDR_EVENTS:
-            counts = (0,) * 4
+            select = events_select(core.regs.write[1])
+            counts = tuple(0 if select >> j & 1 else c for j, c in enumerate(counts))
         counts = tuple(min(EVENT_LIMIT, c + int(before and not now))
                        for c, before, now in zip(counts, self.seen, flags))
         return {"seen": flags, "counts": counts}
diff --git a/model/test_model.py b/model/test_model.py
index 986ff17..903dea3 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -563,7 +563,7 @@ def test_lock_limit_write_does_not_restart():
 
 def test_register_view():
     core = powered_core()
-    assert core.read(m.ADDR_ID) == 0x50534131
+    assert core.read(m.ADDR_ID) == 0x50534132
     assert core.read(m.ADDR_SLICER) == 0x00482810
     core.step(0, 1)
     core.step(0, 1)
@@ -572,7 +572,7 @@ def test_register_view():
     core.step(0, 1, write=(m.ADDR_ID, 0))
     core.step(0, 1, write=(0x05, 0xFFFFFFFF))
     assert core.read(m.ADDR_SLICER) == 0x007F7F7F
-    assert core.read(m.ADDR_ID) == 0x50534131
+    assert core.read(m.ADDR_ID) == 0x50534132
     assert core.read(0x05) == 0 and core.read(0x30) == 0 and core.read(0x47) == 0
     assert core.read(m.ADDR_STATUS) == 0
 
@@ -716,7 +716,7 @@ def test_clear_meeting_a_fall_keeps_it(write_after, expected):
     assert core.read(m.ADDR_EVENTS) == expected << 8
 
 
-def test_write_clears_whatever_its_data_and_is_not_stored():
+def test_write_is_not_stored():
     core = flagged_core()
     set_flags(core, False, False, False, False)
     core.step(0, 1)
@@ -730,6 +730,57 @@ def test_write_clears_whatever_its_data_and_is_not_stored():
     core.step(0, 1)
     assert core.read(m.ADDR_EVENTS) == 0x01010001
     core.step(0, 1, write=(m.ADDR_EVENTS, 0x12345678))
+    assert core.read(m.ADDR_EVENTS) == 0x00010001
+    core.step(0, 1)
+    assert core.read(m.ADDR_EVENTS) == 0x00010001
+
+
+def counted_core(counts=(3, 5, 7, 9)):
+    core = flagged_core()
+    core.events.counts = counts
+    return core
+
+
+@pytest.mark.parametrize("data", [0x00000000, 0xFFFFFFF0, 0x0000000F, 0xFFFFFFFF])
+def test_write_without_select_or_with_every_bit_clears_all(data):
+    core = counted_core()
+    core.step(0, 1, write=(m.ADDR_EVENTS, data))
+    assert core.read(m.ADDR_EVENTS) == 0
+
+
+@pytest.mark.parametrize("data, expected", [
+    (0x1, 0x09070500), (0x2, 0x09070003), (0x4, 0x09000503), (0x8, 0x00070503),
+    (0x5, 0x09000500), (0xA, 0x00070003), (0xE, 0x00000003),
+    (0x12345678, 0x00070503), (0xA5C30F96, 0x09000003),
+])
+def test_write_clears_the_selected_counters(data, expected):
+    core = counted_core()
+    core.step(0, 1, write=(m.ADDR_EVENTS, data))
+    assert core.read(m.ADDR_EVENTS) == expected
+
+
+@pytest.mark.parametrize("data, expected", [
+    (0x4, 0x0A010503),  # x selected: its fall leaves 1, y counts on
+    (0x8, 0x01080503),  # y selected
+    (0x3, 0x0A080000),  # neither: both count
+    (0x0, 0x01010000),
+])
+def test_clear_meeting_falls_of_x_and_y(data, expected):
+    core = counted_core()
+    set_flags(core, resolved_x=False, resolved_y=False)
+    core.step(0, 1, write=(m.ADDR_EVENTS, data))
+    assert core.read(m.ADDR_EVENTS) == expected
+
+
+def test_saturated_counter_kept_by_a_clear_of_the_others():
+    core = counted_core((3, 5, 7, 255))
+    set_flags(core, resolved_y=False)
+    core.step(0, 1, write=(m.ADDR_EVENTS, 0x6))
+    assert core.read(m.ADDR_EVENTS) == 0xFF000003
+    core.step(0, 1, write=(m.ADDR_EVENTS, 0x1))
+    assert core.read(m.ADDR_EVENTS) == 0xFF000000
+    set_flags(core)
+    core.step(0, 1, write=(m.ADDR_EVENTS, 0x8))
     assert core.read(m.ADDR_EVENTS) == 0
 
 
