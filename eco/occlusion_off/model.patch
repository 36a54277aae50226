diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-22 18:43:01.235552892 +0000
+++ b/model/make_cases.py	2026-12-22 18:46:54.426897536 +0000
@@ -30,13 +30,21 @@
 EDGE_POINTS = ((0, 255, 8), (50, 200, 32), (200, 100, 255), (1023, 255, 0))
 
 
-def config(block_rows, edge_gain, match_gain, points):
-    return omr.Config(block_rows, edge_gain, match_gain, points)
+def config(block_rows, edge_gain, match_gain, points, occlusion_off=False):
+    return omr.Config(block_rows, edge_gain, match_gain, points, occlusion_off)
 
 
 PLAIN_40 = config(5, 32, 16, DEFAULT_POINTS)
 PLAIN_48 = config(6, 32, 16, DEFAULT_POINTS)
 
+# Frames of two block rows for the COMMIT races, in pairs of a race frame and
+# the frame after it. Each pair takes the set that the other one lacks, and
+# the two sets differ in OCCLUSION_OFF alone.
+RACE_PAIRS = 13
+RACE_CLEAR = config(2, 32, 16, DEFAULT_POINTS)
+RACE_SET = config(2, 32, 16, DEFAULT_POINTS, occlusion_off=True)
+RACE_FRAMES = [4 + pair % 2 for pair in range(RACE_PAIRS) for _ in range(2)]
+
 # =============================================================================
 # Cases
 # =============================================================================
@@ -55,11 +63,14 @@
          text="Four frames of 48, 40, 48 and 40 lines back to back. The top and bottom "
               "block rows carry vectors that reach 12 lines up and down."),
     dict(name="config", seed=104,
-         configs=[config(5, 32, 16, DEFAULT_POINTS), config(6, 64, 24, STEEP_POINTS),
-                  config(5, 16, 8, UNORDERED_POINTS), config(6, 255, 64, EDGE_POINTS)],
-         frames=[0, 1, 2, 2, 3], segments=[0], vectors="mixed",
-         text="Five frames with configurations A, B, C, C and D (40, 48, 40, 40 and 48 lines). "
-              "C has its breakpoints out of order."),
+         configs=[config(5, 32, 16, DEFAULT_POINTS, occlusion_off=True), config(6, 64, 24, STEEP_POINTS),
+                  config(5, 16, 8, UNORDERED_POINTS, occlusion_off=True), config(6, 255, 64, EDGE_POINTS),
+                  RACE_SET, RACE_CLEAR],
+         frames=[0, 1, 2, 2, 3] + RACE_FRAMES, segments=[0, 5], vectors="mixed",
+         text="Segment 0 has five frames with configurations A, B, C, C and D (40, 48, 40, 40 and "
+              "48 lines). C has its breakpoints out of order, and A and C set OCCLUSION_OFF. "
+              f"Segment 1 has {2 * RACE_PAIRS} frames of 16 lines in pairs for the COMMIT races, "
+              "with configurations 4 and 5, which differ in OCCLUSION_OFF alone."),
     dict(name="vectors", seed=105, configs=[config(5, 32, 32, DEFAULT_POINTS)],
          frames=[0, 0], segments=[0], vectors="extremes",
          text="Two frames of 40 lines with vectors at their coded extremes, always so in the "
@@ -70,16 +81,17 @@
     dict(name="gaps", seed=107, configs=[config(5, 32, 12, STEEP_POINTS)],
          frames=[0, 0], segments=[0], vectors="mixed",
          text="Two frames of 40 lines for short and long guide gaps."),
-    dict(name="resets", seed=108, configs=[PLAIN_40],
-         frames=[0, 0], segments=[0, 1], vectors="mixed",
-         text="Two segments of one frame of 40 lines each. Both use the one committed configuration."),
+    dict(name="resets", seed=108, configs=[config(5, 32, 16, DEFAULT_POINTS, occlusion_off=True)],
+         frames=[0, 0, 0, 0], segments=[0, 1, 3], vectors="mixed",
+         text="Three segments of one, two and one frame of 40 lines. All use the one committed "
+              "configuration, which sets OCCLUSION_OFF."),
     dict(name="commands", seed=109,
-         configs=[config(5, 32, 16, DEFAULT_POINTS), config(6, 64, 24, STEEP_POINTS),
+         configs=[config(5, 32, 16, DEFAULT_POINTS), config(6, 64, 24, STEEP_POINTS, occlusion_off=True),
                   config(5, 200, 100, EDGE_POINTS)],
          frames=[0, 1, 1, 1], segments=[0, 3], vectors="mixed",
          text="Segment 0 has frames with configurations A, B and B, segment 1 one frame with B, "
-              "the set committed before the core reset. Configuration 2 is used by no frame. "
-              "It is the set written without COMMIT ahead of the core reset."),
+              "the set committed before the core reset. B sets OCCLUSION_OFF. Configuration 2 "
+              "is used by no frame. It is the set written without COMMIT ahead of the core reset."),
     dict(name="flush", seed=110, configs=[PLAIN_40],
          frames=[0, 0, 0, 0], segments=[0], vectors="mixed",
          text="Four frames of 40 lines, so that three frame boundaries can meet a FLUSH."),
@@ -288,6 +300,21 @@
     }
 
 
+def check_occlusion(case, configs, results):
+    """Cover and uncover decisions where the bench needs them to see OCCLUSION_OFF.
+
+    Every frame whose set has the field holds both, and every frame holds one
+    of them in its first and its last line, where a frame meets its neighbours.
+    """
+    for index, (config_index, (_, detail)) in enumerate(zip(case["frames"], results)):
+        label = detail["label"]
+        occluded = label >= 2
+        if configs[config_index].occlusion_off and not ((label == 2).any() and (label == 3).any()):
+            raise RuntimeError(f"{case['name']}: frame {index} sets OCCLUSION_OFF but lacks cover or uncover")
+        if not (occluded[0].any() and occluded[-1].any()):
+            raise RuntimeError(f"{case['name']}: frame {index} has no cover or uncover in its first or last line")
+
+
 # =============================================================================
 # Case folders
 # =============================================================================
@@ -307,6 +334,9 @@
     results = [omr.compute_frame(frame, configs[index], tap_cols, tap_rows, detail=True)
                for frame, index in zip(decoded, case["frames"])]
     masks = np.concatenate([mask.reshape(-1) for mask, _ in results])
+    occlusion = any(c.occlusion_off for c in configs)
+    if occlusion:
+        check_occlusion(case, configs, results)
 
     folder.mkdir(parents=True, exist_ok=True)
     summary = [len(frames), len(streams["luma_prev"]), len(streams["guide"]), len(streams["label"]),
@@ -321,8 +351,15 @@
     omr.write_hex(folder / "guide.hex", streams["guide"], 8)
     omr.write_hex(folder / "label.hex", streams["label"], 16)
     omr.write_hex(folder / "mask.hex", masks, 2)
+    if occlusion:
+        decisions = np.concatenate([detail["decision"].reshape(-1) for _, detail in results])
+        omr.write_hex(folder / "decision.hex", decisions, 2)
     write_readme(folder, case, configs, streams, tap_cols, tap_rows)
-    return coverage([detail for _, detail in results]), marker_errors
+
+    counts = coverage([detail for _, detail in results])
+    if occlusion:
+        counts["relabelled"] = int(sum((mask != detail["decision"]).sum() for mask, detail in results))
+    return counts, marker_errors
 
 
 def write_readme(folder, case, configs, streams, tap_cols, tap_rows):
@@ -345,6 +382,11 @@
             segment += 1
         lines.append(f"{index:5d}  {configs[config_index].lines:5d}  {config_index:13d}  {segment:7d}")
 
+    if any(c.occlusion_off for c in configs):
+        lines += ["", *textwrap.wrap(
+            "decision.hex holds each pixel's decision as a mask byte, before OCCLUSION_OFF sends "
+            "cover and uncover as background. mask.hex holds the masks that leave the block.", 78)]
+
     if case.get("markers"):
         heights = [configs[i].lines for i in case["frames"]]
         lines += ["", "Every stream starts with unmarked items that precede the marker of frame 0.",
@@ -359,12 +401,19 @@
     parser = argparse.ArgumentParser(description="Write the testbench case folders.")
     parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="folder for the cases")
     parser.add_argument("--taps", default=omr.package_taps(), help="TAP_COLS x TAP_ROWS, default from rtl/omr_pkg.sv")
+    parser.add_argument("--only", nargs="+", metavar="NAME", help="write these cases alone")
     args = parser.parse_args(argv)
     tap_cols, tap_rows = omr.parse_taps(args.taps)
 
+    names = [case["name"] for case in CASES]
+    unknown = sorted(set(args.only or ()) - set(names))
+    if unknown:
+        parser.error(f"unknown cases {', '.join(unknown)}")
+    chosen = [case for case in CASES if args.only is None or case["name"] in args.only]
+
     start = time.perf_counter()
     out = Path(args.out)
-    for case in CASES:
+    for case in chosen:
         folder = out / case["name"]
         counts, marker_errors = write_case(folder, case, tap_cols, tap_rows)
         size = sum(path.stat().st_size for path in folder.iterdir())
diff -ruN a/model/omr_model.py b/model/omr_model.py
--- a/model/omr_model.py	2026-12-22 18:43:01.235682735 +0000
+++ b/model/omr_model.py	2026-12-22 18:43:56.483303934 +0000
@@ -20,6 +20,7 @@
 GUIDE_MARKER = 30
 LABEL_MARKER = 60
 SUM_LIMIT = (1 << 20) - 1
+OCCLUSION_OFF_BIT = 8
 
 REGISTER_DEFAULTS = (270, 32, 16, 0x10FF0010, 0x089F0070, 0x045F00F0, 0x011F01F0)
 
@@ -45,17 +46,20 @@
     block_rows: int
     edge_gain: int
     match_gain: int
-    breakpoints: tuple          # (POS, LEVEL, SLOPE) for BREAKPOINT0..3
+    breakpoints: tuple            # (POS, LEVEL, SLOPE) for BREAKPOINT0..3
+    occlusion_off: bool = False   # MATCH_GAIN bit 8, from release 1.3
 
     @classmethod
     def from_registers(cls, words):
         block_rows, edge_gain, match_gain, *points = (int(w) for w in words)
         breakpoints = tuple((w & 0x3FF, (w >> 16) & 0xFF, (w >> 24) & 0xFF) for w in points)
-        return cls(block_rows & 0x1FF, edge_gain & 0xFF, match_gain & 0xFF, breakpoints)
+        return cls(block_rows & 0x1FF, edge_gain & 0xFF, match_gain & 0xFF, breakpoints,
+                   bool(match_gain >> OCCLUSION_OFF_BIT & 1))
 
     def registers(self):
         points = [pos | (level << 16) | (slope << 24) for pos, level, slope in self.breakpoints]
-        return [self.block_rows, self.edge_gain, self.match_gain, *points]
+        match_gain = self.match_gain | int(self.occlusion_off) << OCCLUSION_OFF_BIT
+        return [self.block_rows, self.edge_gain, match_gain, *points]
 
     @property
     def lines(self):
@@ -240,6 +244,12 @@
     return label, weight, label * 64 + weight
 
 
+def occlusion_off_mask(label, weight):
+    """Mask with cover and uncover sent as background, each with its weight."""
+    label = np.asarray(label, dtype=np.int64)
+    return np.where(label >= 2, 1, label) * 64 + weight
+
+
 # =============================================================================
 # Frame
 # =============================================================================
@@ -290,14 +300,15 @@
     penalty_fg = penalty(error_fg, config.match_gain)
     penalty_bg = penalty(error_bg, config.match_gain)
 
-    label, weight, mask = decide(scores, penalty_fg, penalty_bg)
+    label, weight, decision = decide(scores, penalty_fg, penalty_bg)
+    mask = occlusion_off_mask(label, weight) if config.occlusion_off else decision
     if not detail:
         return mask
     return mask, {
         "strength": strength, "factor": factor, "segments": np.stack(segments),
         "range_weights": np.stack(range_weights), "sums": sums, "total": total,
         "scores": scores, "penalty_fg": penalty_fg, "penalty_bg": penalty_bg,
-        "label": label, "weight": weight,
+        "label": label, "weight": weight, "decision": decision,
     }
 
 
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-22 18:43:01.248479318 +0000
+++ b/tests/test_model.py	2026-12-22 18:47:09.896659862 +0000
@@ -27,6 +27,15 @@
     assert noisy.breakpoints[0] == (0x010, 0xFF, 0x10)
 
 
+def test_occlusion_off_field():
+    assert not DEFAULT.occlusion_off
+    assert omr.Config.from_registers((5, 32, 0x2FF, 0, 0, 0, 0)).occlusion_off is False
+    field = omr.Config.from_registers((5, 32, 0xFFFFFF10, 0, 0, 0, 0))
+    assert (field.match_gain, field.occlusion_off) == (0x10, True)
+    assert field.registers()[2] == 0x110
+    assert omr.Config.from_registers(field.registers()) == field
+
+
 # =============================================================================
 # Edge strength
 # =============================================================================
@@ -164,6 +173,13 @@
     assert omr.decide(scores, pen_fg, pen_bg)[2] == mask
 
 
+@pytest.mark.parametrize("label, weight, mask", [
+    (0, 25, 25), (1, 25, 64 + 25), (2, 31, 64 + 31), (3, 32, 64 + 32), (2, 0, 64), (3, 63, 64 + 63),
+])
+def test_occlusion_off_mask(label, weight, mask):
+    assert omr.occlusion_off_mask(label, weight) == mask
+
+
 # =============================================================================
 # Whole frames
 # =============================================================================
@@ -186,6 +202,27 @@
     assert (omr.compute_frame(frame, config, *taps) == 128 + 63).all()
 
 
+@pytest.mark.parametrize("label, mask", [(0, 63), (1, 64 + 63), (2, 64 + 63), (3, 64 + 63)])
+def test_uniform_frame_occlusion_off(label, mask):
+    config = omr.Config(5, 32, 16, DEFAULT.breakpoints, occlusion_off=True)
+    frame = flat_frame(5, (500, 500, 500), (500, 500, 500), label)
+    assert (omr.compute_frame(frame, config) == mask).all()
+
+
+def test_occlusion_off_keeps_weight():
+    rng = np.random.default_rng(3)
+    frame = flat_frame(2, (500, 400, 300), (480, 420, 300), 0)
+    frame.records["label"][:] = rng.integers(0, 4, (2, 16))
+    frame.guide[:] = rng.integers(300, 700, frame.guide.shape)
+    clear = omr.Config(2, 32, 16, DEFAULT.breakpoints)
+    decision, detail = omr.compute_frame(frame, clear, detail=True)
+    masks = omr.compute_frame(frame, omr.Config(2, 32, 16, DEFAULT.breakpoints, occlusion_off=True))
+    occluded = detail["label"] >= 2
+    assert occluded.any() and (~occluded).any()
+    assert (masks[~occluded] == decision[~occluded]).all()
+    assert (masks[occluded] == 64 + decision[occluded] % 64).all()
+
+
 def test_zero_total():
     config = omr.Config(2, 32, 16, DEFAULT.breakpoints)
     frame = flat_frame(2, (1000, 1000, 1000), (0, 0, 0), 0)
