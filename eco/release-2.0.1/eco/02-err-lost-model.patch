diff -ruN a/model/det_model.py b/model/det_model.py
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -27,8 +27,9 @@
 BEATS_PER_WORD = 4
 
 ID_UPPER = 0x5A0D
-ID_REVISION = 0x02
+ID_REVISION = 0x03
 ERR_COUNT_LIMIT = 0xFFFF
+ERR_LOST_BIT = 6
 
 
 # ARITHMETIC
@@ -340,7 +341,7 @@
 
     @property
     def status_sticky(self):
-        """STATUS bits frame_error (2), beat_drop (3) and seed_sat (5) after the stream."""
+        """STATUS bits frame_error (2), beat_drop (3), seed_sat (5) and err_lost (6) after the stream."""
         status = 0
         if self.check.frame_errors:
             status |= 1 << 2
@@ -348,6 +349,8 @@
             status |= 1 << 3
         if any(frame.seed_sat for frame in self.frames):
             status |= 1 << 5
+        if self.check.error_events > ERR_COUNT_LIMIT:
+            status |= 1 << ERR_LOST_BIT
         return status
 
     @property
@@ -380,12 +383,23 @@
     return count
 
 
+def err_lost_step(lost, count, frame_error, clear):
+    """STATUS.err_lost after one core_clk edge; count is ERR_COUNT before the edge."""
+    if frame_error and count == ERR_COUNT_LIMIT:
+        return True
+    return lost and not clear
+
+
 @dataclass
 class Edge:
     start: bool = False          # START written
     busy: bool = False           # STATUS.busy before the edge
     frame_error: bool = False    # frame_error pulse of the ingress
     read: bool = False           # ERR_COUNT read performed
+    clear: bool = False          # CLEAR written
+    status_write: int = 0        # value written to STATUS, whose ones clear
+    status_read: bool = False    # STATUS read performed
+    reset: bool = False          # core_rst_n asserted
 
 
 def err_count_edges(edges, count=0):
@@ -398,6 +412,21 @@
     return count, reads
 
 
+def err_lost_edges(edges, count=0, lost=False):
+    """Return ERR_COUNT and err_lost after the edges and the err_lost value of each STATUS read."""
+    reads = []
+    for edge in edges:
+        if edge.status_read:
+            reads.append(lost)
+        if edge.reset:
+            count, lost = 0, False
+            continue
+        clear = edge.clear or bool(edge.status_write >> ERR_LOST_BIT & 1)
+        lost = err_lost_step(lost, count, edge.frame_error, clear)
+        count = err_count_step(count, edge.start and not edge.busy, edge.frame_error)
+    return count, lost, reads
+
+
 # HEX FILES
 
 def beat_line(first, last, data):
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -345,7 +345,83 @@
     assert model.err_count_edges(edges, count=3) == (5, [3, 4, 4])
 
 
-@pytest.mark.parametrize("tiles, expected", [(16, 0x5A0D_0210), (12, 0x5A0D_020C)])
+# ERR_LOST
+
+LOST = 1 << 6
+FULL = 0xFFFF
+
+
+def test_err_lost_not_set_by_reaching_the_limit():
+    bad = (True, False, 0xC200_0000_0000_0000)
+    result = model.run_stream([bad] * FULL + stream_of(make_frame()))
+    assert result.err_count == FULL
+    assert result.status_sticky & LOST == 0
+    assert model.err_lost_step(False, FULL - 1, True, False) is False
+    assert model.err_lost_edges([model.Edge(frame_error=True)], count=FULL - 1) == (FULL, False, [])
+
+
+def test_err_lost_set_by_the_first_uncounted_event():
+    bad = (True, False, 0xC200_0000_0000_0000)
+    result = model.run_stream([bad] * (FULL + 1) + stream_of(make_frame()))
+    assert result.err_count == FULL
+    assert result.status_sticky == LOST | 1 << 2
+    assert model.run_stream([bad] * 0x10005).status_sticky & LOST == LOST
+    edges = [model.Edge(frame_error=True), model.Edge(frame_error=True)]
+    assert model.err_lost_edges(edges, count=FULL - 1) == (FULL, True, [])
+
+
+def test_err_lost_sticks():
+    edges = [model.Edge(), model.Edge(frame_error=True), model.Edge(start=True, busy=True)]
+    assert model.err_lost_edges(edges, count=FULL, lost=True) == (FULL, True, [])
+
+
+def test_err_lost_cleared_by_clear():
+    assert model.err_lost_edges([model.Edge(clear=True)], count=FULL, lost=True) == (FULL, False, [])
+    assert model.err_lost_edges([model.Edge(clear=True, start=True)], count=FULL, lost=True) == (0, False, [])
+
+
+def test_err_lost_cleared_by_a_write_of_one():
+    assert model.err_lost_edges([model.Edge(status_write=LOST)], count=FULL, lost=True) == (FULL, False, [])
+    assert model.err_lost_edges([model.Edge(status_write=0xFFFF_FFFF)], count=FULL, lost=True) == (FULL, False, [])
+
+
+def test_err_lost_kept_by_writes_of_other_bits():
+    for value in (0x3F, 0x80, 0xFFFF_FFBF):
+        assert model.err_lost_edges([model.Edge(status_write=value)], count=FULL, lost=True) == (FULL, True, [])
+
+
+def test_err_lost_set_wins_over_a_clear():
+    assert model.err_lost_edges([model.Edge(clear=True, frame_error=True)], count=FULL, lost=True) == (FULL, True, [])
+    edges = [model.Edge(status_write=LOST, frame_error=True)]
+    assert model.err_lost_edges(edges, count=FULL, lost=True) == (FULL, True, [])
+    assert model.err_lost_edges(edges, count=FULL, lost=False) == (FULL, True, [])
+
+
+def test_err_lost_kept_by_start():
+    assert model.err_lost_edges([model.Edge(start=True)], count=FULL, lost=True) == (0, True, [])
+    assert model.err_lost_edges([model.Edge(start=True, busy=True)], count=FULL, lost=True) == (FULL, True, [])
+    assert model.err_lost_edges([model.Edge(start=True)], count=12, lost=False) == (0, False, [])
+
+
+def test_err_lost_set_at_the_edge_of_start():
+    edges = [model.Edge(start=True, frame_error=True)]
+    assert model.err_lost_edges(edges, count=FULL) == (0, True, [])
+    assert model.err_lost_edges(edges, count=FULL - 1) == (0, False, [])
+
+
+def test_err_lost_cleared_by_reset():
+    edges = [model.Edge(reset=True, frame_error=True), model.Edge(status_read=True)]
+    assert model.err_lost_edges(edges, count=FULL, lost=True) == (0, False, [False])
+
+
+def test_err_lost_read_at_a_set():
+    edges = [model.Edge(frame_error=True, status_read=True), model.Edge(status_read=True)]
+    assert model.err_lost_edges(edges, count=FULL) == (FULL, True, [False, True])
+    edges = [model.Edge(clear=True, status_read=True), model.Edge(status_read=True)]
+    assert model.err_lost_edges(edges, count=FULL, lost=True) == (FULL, False, [True, False])
+
+
+@pytest.mark.parametrize("tiles, expected", [(16, 0x5A0D_0310), (12, 0x5A0D_030C)])
 def test_id(tiles, expected):
     assert model.id_value(tiles) == expected
 
