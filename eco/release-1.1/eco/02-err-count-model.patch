diff -ruN a/model/det_model.py b/model/det_model.py
--- a/model/det_model.py
+++ b/model/det_model.py
@@ -26,6 +26,10 @@
 VECTOR_FIRST_BEAT = 33
 BEATS_PER_WORD = 4
 
+ID_UPPER = 0x5A0D
+ID_REVISION = 0x01
+ERR_COUNT_LIMIT = 0xFFFF
+
 
 # ARITHMETIC
 
@@ -269,6 +273,7 @@
     dispositions: list       # per beat: "good", "bad" or "drop"
     frame_errors: int
     beat_drops: int
+    error_events: int        # beats that set frame_error, one ERR_COUNT step each
 
 
 def check_frames(stream):
@@ -277,6 +282,7 @@
     frames = []
     frame_errors = 0
     beat_drops = 0
+    event_beats = set()
     current = None
     discarding = False
 
@@ -288,6 +294,7 @@
         if first and current is not None:
             discard(current)
             frame_errors += 1
+            event_beats.add(index)
             current = None
 
         if current is None:
@@ -310,6 +317,7 @@
         if bad:
             discard(current)
             frame_errors += 1
+            event_beats.add(index)
             current = None
             discarding = True
         elif position == FRAME_IN_BEATS - 1:
@@ -322,7 +330,7 @@
     if current is not None:
         for member in current:
             dispositions[member] = "open"
-    return FrameCheck(frames, dispositions, frame_errors, beat_drops)
+    return FrameCheck(frames, dispositions, frame_errors, beat_drops, len(event_beats))
 
 
 @dataclass
@@ -346,12 +354,50 @@
     def sat_count(self):
         return min(sum(frame.sat_count for frame in self.frames), (1 << 32) - 1)
 
+    @property
+    def err_count(self):
+        """ERR_COUNT after the stream, in a run begun by START."""
+        return min(self.check.error_events, ERR_COUNT_LIMIT)
+
 
 def run_stream(stream):
     check = check_frames(stream)
     return StreamResult([process_frame(frame) for frame in check.frames], check)
 
 
+# REGISTERS
+
+def id_value(tiles):
+    return (ID_UPPER << 16) | (ID_REVISION << 8) | tiles
+
+
+def err_count_step(count, launch, frame_error):
+    """ERR_COUNT after one core_clk edge; launch is a START that begins a run."""
+    if launch:
+        return 0
+    if frame_error and count < ERR_COUNT_LIMIT:
+        return count + 1
+    return count
+
+
+@dataclass
+class Edge:
+    start: bool = False          # START written
+    busy: bool = False           # STATUS.busy before the edge
+    frame_error: bool = False    # frame_error pulse of the ingress
+    read: bool = False           # ERR_COUNT read performed
+
+
+def err_count_edges(edges, count=0):
+    """Return ERR_COUNT after the edges and the value of each read among them."""
+    reads = []
+    for edge in edges:
+        if edge.read:
+            reads.append(count)
+        count = err_count_step(count, edge.start and not edge.busy, edge.frame_error)
+    return count, reads
+
+
 # HEX FILES
 
 def beat_line(first, last, data):
@@ -424,7 +470,8 @@
 
     check = result.check
     print(f"good frames {len(check.frames)}, frame errors {check.frame_errors}, "
-          f"dropped beats {check.beat_drops}, saturated parts {result.sat_count}, "
+          f"dropped beats {check.beat_drops}, discard events {check.error_events}, "
+          f"saturated parts {result.sat_count}, "
           f"status sticky 0x{result.status_sticky:02x}", file=sys.stderr)
     return 0
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -276,6 +276,80 @@
     assert check.frames == [] and check.frame_errors == 1
 
 
+# ERR_COUNT
+
+def err_count_of(stream):
+    return model.run_stream(stream).err_count
+
+
+def test_err_count_short_frame():
+    frame = make_frame()
+    assert err_count_of(stream_of(frame[:40]) + stream_of(frame)) == 1
+    assert err_count_of(stream_of(frame[:1]) + stream_of(frame)) == 1
+
+
+def test_err_count_long_frame():
+    frame = make_frame()
+    assert err_count_of(stream_of(frame + [1]) + stream_of(frame)) == 1
+
+
+@pytest.mark.parametrize("header", [0xC200_0000_0000_0000, 0xC300_0000_8000_0000, 0xC300_0000_0000_0080])
+def test_err_count_bad_header(header):
+    frame = make_frame()
+    assert err_count_of(stream_of([header] + frame[1:]) + stream_of(frame)) == 1
+
+
+def test_err_count_two_discards_are_two_events():
+    frame = make_frame()
+    bad = 0xC200_0000_0000_0000
+    assert err_count_of(stream_of(frame[:1]) + stream_of(frame[:1]) + stream_of(frame)) == 2
+    assert err_count_of([(True, False, bad), (True, False, bad)] + stream_of(frame)) == 2
+    assert err_count_of(stream_of(frame[:20]) + stream_of(frame + [1]) + stream_of(frame)) == 2
+
+
+def test_err_count_frame_cut_by_bad_header_is_one_event():
+    frame = make_frame()
+    cut = [(index == 0, False, beat) for index, beat in enumerate(frame[:30])]
+    result = model.run_stream(cut + stream_of([0xC200_0000_0000_0000] + frame[1:]) + stream_of(frame))
+    assert result.check.frame_errors == 2
+    assert result.err_count == 1
+
+
+def test_err_count_saturates():
+    bad = (True, False, 0xC200_0000_0000_0000)
+    assert err_count_of([bad] * 0xFFFE) == 0xFFFE
+    assert err_count_of([bad] * 0xFFFF) == 0xFFFF
+    assert err_count_of([bad] * 0x10005 + stream_of(make_frame())) == 0xFFFF
+    assert model.err_count_step(0xFFFE, False, True) == 0xFFFF
+    assert model.err_count_step(0xFFFF, False, True) == 0xFFFF
+
+
+def test_err_count_cleared_by_start():
+    assert model.err_count_edges([model.Edge(start=True)], count=0xFFFF) == (0, [])
+    assert model.err_count_edges([model.Edge(start=True), model.Edge(frame_error=True)], count=12) == (1, [])
+
+
+def test_err_count_start_wins_over_a_discard():
+    assert model.err_count_edges([model.Edge(start=True, frame_error=True)], count=7) == (0, [])
+    assert model.err_count_edges([model.Edge(start=True, frame_error=True)], count=0xFFFF) == (0, [])
+
+
+def test_err_count_kept_by_an_ignored_start():
+    edges = [model.Edge(start=True, busy=True), model.Edge(start=True, busy=True, frame_error=True)]
+    assert model.err_count_edges(edges, count=7) == (8, [])
+    assert model.err_count_edges(edges[:1], count=0xFFFF) == (0xFFFF, [])
+
+
+def test_err_count_read_at_an_increment():
+    edges = [model.Edge(frame_error=True, read=True), model.Edge(read=True), model.Edge(read=True, frame_error=True)]
+    assert model.err_count_edges(edges, count=3) == (5, [3, 4, 4])
+
+
+@pytest.mark.parametrize("tiles, expected", [(16, 0x5A0D_0110), (12, 0x5A0D_010C)])
+def test_id(tiles, expected):
+    assert model.id_value(tiles) == expected
+
+
 # SCHEDULE
 
 @pytest.mark.parametrize("tiles, windows, cycles, latency", [(16, 30, 120, 13), (12, 44, 176, 12)])
@@ -369,4 +443,5 @@
     assert len(result.frames) == 8
     assert result.check.frame_errors == 8
     assert result.check.beat_drops == 3
+    assert result.check.error_events == 7 and result.err_count == 7
     assert [frame.beats[0] & 0xFF for frame in result.frames][-2:] == [0x81, 0x7F]
