--- a/model/extractor_model.py
+++ b/model/extractor_model.py
@@ -24,6 +24,7 @@
 MAX_HEIGHT = 65535
 MIN_PHASES = 9
 MAX_PHASES = 16
+COUNTER_MAX = (1 << 32) - 1
 PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "extractor_pkg.sv"
 
 
@@ -276,6 +277,15 @@
     return frames, errors
 
 
+# Counters
+
+def add_events(value, events, saturating):
+    total = value + events
+    if saturating:
+        return min(total, COUNTER_MAX)
+    return total & COUNTER_MAX
+
+
 # Whole extractor
 
 @dataclass
@@ -298,7 +308,7 @@
 
 
 def run(pixel_beats, record_beats, frames, phases=None,
-        disabled_pixels=0, disabled_records=0):
+        disabled_pixels=0, disabled_records=0, start=Counts(0, 0, 0, 0)):
     # Without a phase count, take it from the first frame's table
     if phases is None:
         phases = len(frames[0][1])
@@ -318,8 +328,14 @@
         results.append(frame)
         output.extend(frame_output(frame))
 
-    counts = Counts(len(output), len(frames), pixel_errors + record_errors,
-                    sum(frame.record_errors for frame in results))
+    # Add the run's events to the start values
+    # The error counters saturate and the others wrap. Saturating the run's total once equals
+    # saturating in every cycle, because a count never falls.
+    phase_errors = sum(frame.record_errors for frame in results)
+    counts = Counts(add_events(start.wells_out, len(output), False),
+                    add_events(start.frames, len(frames), False),
+                    add_events(start.protocol_errors, pixel_errors + record_errors, True),
+                    add_events(start.record_errors, phase_errors, True))
     return Result(output, counts, results)
 
 
--- a/model/test_extractor_model.py
+++ b/model/test_extractor_model.py
@@ -483,6 +483,34 @@
         raise AssertionError("incomplete stream accepted")
 
 
+# Counters
+
+def test_counter_wrap_and_saturation():
+    top = model.COUNTER_MAX
+    assert model.add_events(top, 1, False) == 0
+    assert model.add_events(top, 3, False) == 2
+    assert model.add_events(top, 1, True) == top
+    assert model.add_events(top - 1, 2, True) == top
+    assert model.add_events(top - 2, 2, True) == top
+    assert model.add_events(top - 3, 2, True) == top - 1
+
+
+def test_error_counters_saturate_in_a_run():
+    pixel_beats, record_beats, settings = clean_streams(phases=9)
+    record_beats[5] = Beat(record(phase=12), 0, 0)
+    pixel_beats = [Beat(1, 0, 0)] + pixel_beats
+    record_beats = [Beat(2, 0, 0)] + record_beats
+    top = model.COUNTER_MAX
+
+    # two protocol errors and one record error on counters at or near the top
+    result = model.run(pixel_beats, record_beats, settings, phases=9,
+                       start=model.Counts(top, top, top - 1, top))
+    assert result.counts == (LINE - 1, 0, top, top), result.counts
+    result = model.run(pixel_beats, record_beats, settings, phases=9,
+                       start=model.Counts(top + 1 - LINE, top - 1, top - 3, top - 1))
+    assert result.counts == (0, top, top - 1, top), result.counts
+
+
 # Case files
 
 def test_case_files_round_trip():
