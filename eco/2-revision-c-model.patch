diff -ruN a/model/pme_model.py b/model/pme_model.py
--- a/model/pme_model.py	2026-12-21 05:38:27.264382085 +0000
+++ b/model/pme_model.py	2026-12-21 05:38:27.456889977 +0000
@@ -409,6 +409,27 @@
     return result.record(segment.sequence)
 
 
+# DROPS COUNTER
+
+def counts_as_drop(flags: int) -> bool:
+    """Whether DROPS counts the segment of a record with these flags (interface revision C).
+
+    A dropped segment counts unless it is flagged NOT_READY. The count does not depend on whether the
+    segment's record was written or lost, so LOST and OVERRUN play no part.
+    """
+    dropped = flags & (FLAG_GAP | FLAG_SHORT | FLAG_NOT_READY)
+    return bool(dropped) and not flags & FLAG_NOT_READY
+
+
+def drop_count(segments: Iterable[Segment]) -> int:
+    """DROPS over the segments framed after a core reset, those whose record was lost included.
+
+    The model does not keep the result buffer, so it counts from the segments and not from the records.
+    The register wraps at 32 bits, which no stream of the tests reaches.
+    """
+    return sum(counts_as_drop(segment.flags) for segment in segments)
+
+
 # HEX FILES
 
 def read_hex(path: str) -> list[int]:
diff -ruN a/model/test_pme_model.py b/model/test_pme_model.py
--- a/model/test_pme_model.py	2026-12-21 05:38:27.264477344 +0000
+++ b/model/test_pme_model.py	2026-12-21 05:38:41.699868519 +0000
@@ -1,9 +1,9 @@
 import pytest
 
 from model.pme_model import (
-    FLAG_GAP, FLAG_NOT_READY, FLAG_SHORT, HYST_RESET, L10, L50, L90,
+    FLAG_GAP, FLAG_LOST, FLAG_NOT_READY, FLAG_OVERRUN, FLAG_SHORT, HYST_RESET, L10, L50, L90,
     FALL, NEGATIVE_WIDTH, OVERSHOOT, PERIOD, POSITIVE_WIDTH, RISE,
-    Levels, Statistics, assemble, find_crossings, find_levels, frame_stream,
+    Levels, Statistics, assemble, counts_as_drop, drop_count, find_crossings, find_levels, frame_stream,
     histogram, lane_histograms, levels_from_bins, measure_segment, modes,
     readout_words, record_words, segment_record, split_beat,
 )
@@ -494,3 +494,76 @@
     assert segments[0].flags == FLAG_SHORT
     assert segments[1].flags == FLAG_GAP
     assert segments[-1].flags == FLAG_GAP
+
+
+# DROPS COUNTER (INTERFACE REVISION C)
+
+def markers(count):
+    return [(1, 1, 0)] * count
+
+
+def record_flags(segment):
+    return segment_record(segment)[0] >> 32 & 0xFFFF
+
+
+@pytest.mark.parametrize("flags, counted", [
+    (0, False),
+    (FLAG_GAP, True),
+    (FLAG_SHORT, True),
+    (FLAG_NOT_READY, False),
+    (FLAG_OVERRUN, False),
+    (FLAG_LOST, False),
+    (FLAG_LOST | FLAG_OVERRUN, False),
+    (FLAG_LOST | FLAG_GAP, True),
+    (FLAG_LOST | FLAG_SHORT, True),
+    (FLAG_LOST | FLAG_NOT_READY, False),
+])
+def test_drops_count_every_drop_but_not_ready(flags, counted):
+    assert counts_as_drop(flags) == counted
+
+
+def test_drops_leave_out_the_reset_wait():
+    # Revision B counted this NOT_READY drop, revision C does not.
+    segments = frame_stream(idle(39) + burst(256))
+    assert outcome(segments) == [(0, 40, FLAG_NOT_READY, False)]
+    assert drop_count(segments) == 0
+
+
+def test_drops_of_the_interface_example():
+    # The example of the interface document: a NOT_READY marker at edge 40 and a GAP marker at the next
+    # beat, then twice an accepted segment of 100 beats cut after 96 idle cycles by a marker that finds
+    # the banks being cleared, the first cutting marker followed by a GAP marker at the next beat. With
+    # result_ready held at 0 the buffer takes the records of segments 0 to 3 and loses those of 4 to 6,
+    # which the model does not decide and the count does not depend on. Seven drops, of which DROPS
+    # counts the four flagged GAP or SHORT, two of them with their record lost.
+    stream = (idle(39) + markers(2) + idle(96) + burst(100) + idle(96) + markers(2)
+              + idle(96) + burst(100) + idle(96) + markers(1))
+    segments = frame_stream(stream)
+    assert outcome(segments) == [
+        (0, 40, FLAG_NOT_READY, False),
+        (1, 41, FLAG_GAP, False),
+        (2, 138, FLAG_SHORT, False),
+        (3, 334, FLAG_NOT_READY, False),
+        (4, 335, FLAG_GAP, False),
+        (5, 432, FLAG_SHORT, False),
+        (6, 628, FLAG_NOT_READY, False),
+    ]
+    assert sum(s.dropped for s in segments) == 7
+    assert drop_count(segments) == 4
+    # The rule reads the same from the records' flag fields.
+    assert [counts_as_drop(record_flags(s)) for s in segments] == [False, True, True, False, True, True, False]
+
+
+def test_drops_leave_out_complete_segments():
+    segments = frame_stream(idle(71) + burst(256) + idle(95) + burst(256) + idle(96) + burst(256))
+    assert outcome(segments) == [(0, 72, 0, True), (1, 423, FLAG_GAP, False), (2, 775, 0, True)]
+    assert drop_count(segments) == 1
+    assert [counts_as_drop(record_flags(s)) for s in segments] == [False, True, False]
+
+
+def test_drops_count_segments_whose_record_was_lost():
+    # A marker at every beat drops a segment a cycle, faster than the one record in three cycles that
+    # leaves the buffer, so most of these records are lost. DROPS counts every one of them.
+    segments = frame_stream(idle(71) + markers(30))
+    assert [s.flags for s in segments] == [FLAG_SHORT] + [FLAG_GAP] * 29
+    assert drop_count(segments) == 30
