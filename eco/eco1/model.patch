--- a/model/pnt_model.py
+++ b/model/pnt_model.py
@@ -707,6 +707,52 @@
     }
 
 
+# clear-on-read counters (DROPS, DISCARDS) by clk edge
+
+COUNTER_MAX = 0xFFFF
+
+
+class CounterRegister:
+    def __init__(self):
+        self.halves = [0, 0]
+
+    def value(self):
+        return self.halves[0] | (self.halves[1] << 16)
+
+    # One rising edge of clk, with the events that it registers (a flag for
+    # the low and the high half). A read is accepted only at an edge of
+    # clk_axil, and it returns the count before that edge. The count
+    # restarts from the events of that edge, so none is lost or counted twice.
+    def edge(self, events=(0, 0), read=False, core_reset=False):
+        if core_reset:
+            self.halves = [0, 0]
+            return 0 if read else None
+        returned = self.value() if read else None
+        for half in (0, 1):
+            count = 0 if read else self.halves[half]
+            self.halves[half] = min(count + events[half], COUNTER_MAX)
+        return returned
+
+
+# Events are two lists of edges, one for each half, and core_reset lists
+# the edges at which the core is in reset. clk_axil rises at the even
+# edges, so reads can be accepted only there.
+def replay_counter(edges, events, reads=(), core_reset=()):
+    if any(edge % 2 for edge in reads):
+        raise ValueError("a read is accepted only at an edge of clk_axil")
+    register = CounterRegister()
+    events = [set(events[0]), set(events[1])]
+    reads = set(reads)
+    core_reset = set(core_reset)
+    values = []
+    for edge in range(edges):
+        flags = tuple(1 if edge in events[half] else 0 for half in (0, 1))
+        value = register.edge(flags, edge in reads, edge in core_reset)
+        if value is not None:
+            values.append(value)
+    return values, register.value()
+
+
 def run_streams(rx_packets, soft_packets, tracker):
     ingress = run_ingress(rx_packets, soft_packets)
     results = []
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -517,6 +517,123 @@
     assert counters(result) == (0, 0, 0, 0)
 
 
+# clear-on-read counters, on the sequences of the testbench runs clear_on_read and clear_resets
+
+READ_EDGE = 40
+
+
+def test_counter_split_at_accepting_edge():
+    for offset in range(-12, 7):
+        edge = READ_EDGE + offset
+        values, final = m.replay_counter(80, ([edge], [edge]), [READ_EDGE])
+        expected = 0x00010001 if offset < 0 else 0
+        assert values == [expected], offset
+        assert values[0] + final == 0x00010001, offset
+
+
+def test_counter_bursts_around_the_clear():
+    for offset in range(-5, 3):
+        low = [READ_EDGE + offset + k for k in range(3)]
+        high = [READ_EDGE + offset + k for k in range(2)]
+        values, final = m.replay_counter(80, (low, high), [READ_EDGE])
+        before = (sum(1 for e in low if e < READ_EDGE), sum(1 for e in high if e < READ_EDGE))
+        assert values == [before[0] | (before[1] << 16)], offset
+        assert final == (3 - before[0]) | ((2 - before[1]) << 16), offset
+
+    # events at the accepting edge and in the clear's cycle stay in the counter
+    values, final = m.replay_counter(80, ([READ_EDGE, READ_EDGE + 1], []), [READ_EDGE])
+    assert values == [0] and final == 2
+    values, final = m.replay_counter(80, ([READ_EDGE - 1, READ_EDGE], []), [READ_EDGE])
+    assert values == [1] and final == 1
+
+
+def test_counter_reads_conserve_events():
+    rng = np.random.default_rng(11)
+    for trial in range(20):
+        edges = 400
+        low = [e for e in range(edges) if rng.random() < 0.3]
+        high = [e for e in range(edges) if rng.random() < 0.5]
+        reads = sorted(set(2 * int(e) for e in rng.integers(0, edges // 2, size=40)))
+        values, final = m.replay_counter(edges, (low, high), reads)
+        assert sum(v & 0xFFFF for v in values) + (final & 0xFFFF) == len(low)
+        assert sum(v >> 16 for v in values) + (final >> 16) == len(high)
+        previous = 0
+        for read, value in zip(reads, values):
+            assert value & 0xFFFF == sum(1 for e in low if previous <= e < read)
+            assert value >> 16 == sum(1 for e in high if previous <= e < read)
+            previous = read
+
+
+def test_counter_reads_back_to_back():
+    low = list(range(10, 50))
+    reads = list(range(20, 44, 4))
+    values, final = m.replay_counter(60, (low, []), reads)
+    assert values == [10, 4, 4, 4, 4, 4]
+    assert sum(values) + final == len(low)
+
+
+def test_counter_saturation():
+    full = m.COUNTER_MAX + 5
+    values, final = m.replay_counter(full + 40, (list(range(full)), list(range(full))), [full + 10])
+    assert values == [0xFFFFFFFF] and final == 0
+
+    after = [full + 20, full + 21, full + 22]
+    values, final = m.replay_counter(full + 40, (list(range(full)) + after, list(range(full)) + after[:2]),
+                                     [full + 10, full + 30])
+    assert values == [0xFFFFFFFF, 0x00020003] and final == 0
+
+    # a flow that runs on across the read restarts from its accepting edge
+    flow = list(range(m.COUNTER_MAX + 41))
+    read = m.COUNTER_MAX + 21
+    values, final = m.replay_counter(m.COUNTER_MAX + 60, (flow, flow), [read])
+    assert values == [0xFFFFFFFF]
+    assert final == 20 | (20 << 16)
+
+
+def test_counter_core_reset():
+    low = [4, 6, 8]
+    high = [5]
+    reset = range(20, 30)
+
+    # a read in reset returns 0, and the reset has cleared the counts
+    values, final = m.replay_counter(60, (low, high), [24, 40], reset)
+    assert values == [0, 0] and final == 0
+
+    # a read before the reset returns its counts
+    values, final = m.replay_counter(60, (low, high), [12], reset)
+    assert values == [0x00010003] and final == 0
+
+    # events from the first edge out of reset on are counted and read
+    values, final = m.replay_counter(60, (low + [30, 31, 33], high + [32]), [28, 32], reset)
+    assert values == [0, 2] and final == 0x00010001
+
+
+def test_counter_halves_and_registers_apart():
+    drops = m.CounterRegister()
+    discards = m.CounterRegister()
+    for edge in range(10):
+        drops.edge((1, edge % 2))
+        discards.edge((edge % 3 == 0, 0))
+    assert drops.edge(read=True) == 0x00050000 | 10
+    assert discards.value() == 4
+    assert discards.edge(read=True) == 4
+    assert drops.value() == 0
+
+
+def test_ingress_discard_sequences():
+    # grid packets older than the waiting soft packet, then soft packets older than the waiting grid packet
+    rx = [packet_rx("ce", 1)] + [packet_rx("g", 1, s) for s in range(4)]
+    soft = [packet_soft(2, 0)]
+    assert counters(m.run_ingress(rx, soft)) == (0, 0, 4, 0)
+    rx = rx + [packet_rx("ce", 3), packet_rx("g", 3, 0)]
+    soft = soft + [packet_soft(2, 0)] * 3
+    assert counters(m.run_ingress(rx, soft)) == (0, 0, 4, 4)
+
+    # a slot-start packet of the wrong length is a drop in any state
+    rx = [packet_rx("ce", 1, beats=1)] * 3
+    soft = [packet_soft(1, 0, beats=1)] * 2
+    assert counters(m.run_ingress(rx, soft)) == (3, 2, 0, 0)
+
 # generated vectors
 
 def read_hex(path):
