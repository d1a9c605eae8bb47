diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=overflow +seed=6",
       "+test=epoch +seed=7",
       "+test=load_slot +seed=8",
-      "+test=bypass_code0 +seed=9"
+      "+test=bypass_code0 +seed=9",
+      "+test=saturate +seed=10"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,9 +13,10 @@
 from gnss_codes import (CA, B1I, CODE_LENGTH, G1_INIT, REGISTER_MASK, advance, chip_bit, g2_start,
                         shift_g1, shift_g2)
 from correlator import (ADDR_CHAN_EN, ADDR_CONTROL, ADDR_GAIN_CTRL, ADDR_LOAD_CMD, BLOCK_SAMPLES,
-                        MASK32, ROTATION, Capture, ChannelParams, ChannelState, Correlator,
-                        advance_state, pack_sample, record_fields, run_case, write_gains,
-                        write_histograms, write_pairs, write_records, write_samples)
+                        MASK32, PROMPT, ROTATION, SUM_MAX, SUM_MIN, Capture, ChannelParams,
+                        ChannelState, Correlator, advance_state, pack_sample, record_fields,
+                        run_case, write_gains, write_histograms, write_pairs, write_records,
+                        write_samples)
 
 SAMPLE_RATE = 20.46e6
 CHIP_RATE = {CA: 1.023e6, B1I: 2.046e6}
@@ -23,6 +24,7 @@
 WARMUP = 12000
 TAIL_SAMPLES = 200
 MAX_BLOCKS = 8
+SATURATE_BLOCKS = 19
 FAST_CODE = 0xFFFFFFFF
 
 # One LSB of a front-end sample in the integer arithmetic of the signal sum
@@ -706,6 +708,61 @@
     return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes)
 
 
+def held_code(system_name, prn, chip):
+    """A replica source whose code stands still on a chip of the given value."""
+    system = g2_start(system_name, prn)[0]
+    for chip_index in range(CODE_LENGTH[system]):
+        satellite = Satellite(system_name, prn, 0.0, 0, chip_index, 0, 0, code_freq=0)
+        if satellite.chips(1)[0] == chip:
+            return satellite
+    raise SystemExit(f"saturate case: {system_name} {prn} has no chip {chip}")
+
+
+def case_saturate(seed):
+    # With carrier and code held, (-8, -8) takes I past full scale in the 11th block, and
+    # (7, -8) then takes Q past it in the 19th and brings I back. A chip of 1 mirrors the sums.
+    rising = 11
+    blocks = SATURATE_BLOCKS
+    falling = blocks - rising
+    specs = []
+    for first, last in ((0, 26), (28, 54)):
+        for channel, length, chip, prn in ((first, rising, 0, 1), (first + 1, rising, 1, 7),
+                                           (last, blocks, 0, 17), (last + 1, blocks, 1, 24)):
+            shift = 9 if length == rising else 8
+            specs.append(ChannelSpec(channel, held_code("GPS", prn, chip), spacing=4,
+                                     length=length, shift=shift))
+
+    count = blocks * BLOCK_SAMPLES + TAIL_SAMPLES
+    samples = [pack_sample(-8, -8)] * (rising * BLOCK_SAMPLES)
+    samples += [pack_sample(7, -8)] * (count - len(samples))
+    model = Correlator()
+    setup = setup_writes(model, specs, gain_ctrl_word(False, manual=32))
+
+    # Every group takes I and Q past full scale both ways and brings a sum back within it.
+    eco1 = run_case(setup, samples, revision="eco1")
+    base = run_case(setup, samples)
+    for group in (0, 1):
+        partials = eco1.partial[group]
+        reached = set().union(*(partial.overflows for partial in partials))
+        wanted = {(PROMPT, part, sign) for part in ("I", "Q") for sign in (1, -1)}
+        if not wanted <= reached:
+            raise SystemExit(f"saturate case: group {group} reaches only {sorted(reached)}")
+        if not any((PROMPT, "I", sign) in partial.overflows
+                   and SUM_MIN < partial.sums[PROMPT][0] < SUM_MAX
+                   for partial in partials for sign in (1, -1)):
+            raise SystemExit(f"saturate case: no sum of group {group} comes back from full scale")
+    if base.expected_records() == eco1.expected_records():
+        raise SystemExit("saturate case: the base revision gives the same records")
+
+    notes = {
+        "description": f"constant samples of (-8, -8) for {rising} blocks and (7, -8) for "
+                       f"{falling}, carrier and code held, prompt sums past full scale on I and Q "
+                       "in both directions in both groups, L = 11 and 19",
+    }
+    return dict(seed=seed, blocks=blocks, samples=samples, setup=setup, specs=specs, notes=notes,
+                revision="eco1")
+
+
 CASES = {
     "workload": (case_workload, 11),
     "epoch": (case_epoch, 23),
@@ -716,6 +773,7 @@
     "lower_length": (case_lower_length, 43),
     "reset": (case_reset, 11),
     "bypass": (case_bypass, 53),
+    "saturate": (case_saturate, 59),
 }
 
 
@@ -728,15 +786,18 @@
     limit = 2 * Correlator().group_channels
     if len(set(channels)) != len(channels) or not all(0 <= channel < limit for channel in channels):
         raise SystemExit(f"{name}: channels {channels} are not distinct channels below {limit}")
-    if case["blocks"] > MAX_BLOCKS:
-        raise SystemExit(f"{name}: {case['blocks']} blocks, the testbench holds {MAX_BLOCKS}")
+    block_limit = SATURATE_BLOCKS if name == "saturate" else MAX_BLOCKS
+    if case["blocks"] > block_limit:
+        raise SystemExit(f"{name}: {case['blocks']} blocks, over its limit of {block_limit}")
 
     folder = out_dir / name
     folder.mkdir(parents=True, exist_ok=True)
     loads = case.get("loads", {})
     gain_ctrl = [(ADDR_GAIN_CTRL, word) for word in case.get("gain_ctrl", ())]
     gain_writes = {block: [pair] for block, pair in enumerate(gain_ctrl)}
-    model = run_case(case["setup"], case["samples"], loads, gain_writes=gain_writes)
+    revision = case.get("revision", "base")
+    model = run_case(case["setup"], case["samples"], loads, gain_writes=gain_writes,
+                     revision=revision)
     if model.blocks != case["blocks"]:
         raise SystemExit(f"{name}: {model.blocks} blocks run, {case['blocks']} planned")
     records = model.expected_records()
@@ -759,6 +820,7 @@
         f"case={name}",
         "generated_by=model/gen_cases.py; every file in this folder is generated, do not edit by hand",
         f"seed={case['seed']}",
+        *([f"revision={revision}"] if revision != "base" else []),
         f"blocks={case['blocks']}",
         f"samples={len(case['samples'])}",
         f"records={len(records)}",
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -27,7 +27,7 @@
 
 CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
 CASE_NAMES = ("workload", "epoch", "blank_gain", "burst", "burst_epoch", "load", "lower_length",
-              "reset", "bypass")
+              "reset", "bypass", "saturate")
 
 
 # ----------------------------------------------------------------------------
@@ -774,7 +774,7 @@
         self.assertTrue(path.is_file(), f"missing {path}")
         return path
 
-    def rerun(self, name, with_loads=True):
+    def rerun(self, name, with_loads=True, revision=None):
         setup = read_pairs(self.case_path(name, "setup.hex"))
         samples = read_samples(self.case_path(name, "samples.hex"))
         loads = {}
@@ -785,7 +785,8 @@
         if (CASES_DIR / name / "gain_ctrl.hex").is_file():
             pairs = read_pairs(CASES_DIR / name / "gain_ctrl.hex")
             gain_writes = {block: [pair] for block, pair in enumerate(pairs)}
-        return run_case(setup, samples, loads, gain_writes=gain_writes)
+        revision = revision or self.case_notes(name).get("revision", "base")
+        return run_case(setup, samples, loads, gain_writes=gain_writes, revision=revision)
 
     def case_notes(self, name):
         notes = {}
@@ -816,9 +817,10 @@
                          self.case_path(name, "gain.hex").read_text().split()]
                 self.assertEqual(gains, model.gains + [0xFF])
 
-                # No sum leaves the 32-bit range, so every revision gives these records.
-                overflows = [partial.overflows for group in model.partial for partial in group]
-                self.assertEqual(set().union(*overflows), set())
+                # No sum of a base case leaves the 32-bit range, so every revision gives its records.
+                if name != "saturate":
+                    overflows = [partial.overflows for group in model.partial for partial in group]
+                    self.assertEqual(set().union(*overflows), set())
 
     def test_setup_order(self):
         for name in CASE_NAMES:
@@ -836,7 +838,7 @@
                 notes = self.case_notes(name)
                 samples = read_samples(self.case_path(name, "samples.hex"))
                 self.assertEqual(len(samples), int(notes["blocks"]) * BLOCK_SAMPLES + 200)
-                self.assertLessEqual(int(notes["blocks"]), 8)
+                self.assertLessEqual(int(notes["blocks"]), 19 if name == "saturate" else 8)
 
     def test_channels_are_valid(self):
         channels = 2 * Correlator().group_channels
@@ -942,6 +944,13 @@
         self.assertTrue(held_low)
         self.assertTrue(held_high)
 
+    def test_saturate_case_needs_the_clamp(self):
+        self.assertEqual(self.case_notes("saturate")["revision"], "eco1")
+        expected = read_records(self.case_path("saturate", "expected.hex"))
+        model = self.rerun("saturate", revision="base")
+        self.assertNotEqual(model.expected_records(), expected)
+        self.assertEqual(len(model.expected_records()), len(expected))
+
     def test_generator_is_deterministic(self):
         with tempfile.TemporaryDirectory() as folder:
             with contextlib.redirect_stdout(io.StringIO()):
diff --git a/tb/ilminster_corr_tb.sv b/tb/ilminster_corr_tb.sv
--- a/tb/ilminster_corr_tb.sv
+++ b/tb/ilminster_corr_tb.sv
@@ -259,6 +259,7 @@
   // --------------------------------------------------------------------------
 
   string       case_name;
+  string       case_root;
   logic [11:0] samples  [MAX_SAMPLES];
   logic [47:0] pairs    [MAX_PAIRS];
   logic [63:0] expected [MAX_RECORDS];
@@ -279,7 +280,7 @@
     int    channel;
 
     case_name = name;
-    folder    = {"tests/cases/", name, "/"};
+    folder    = {case_root, name, "/"};
     foreach (samples[n])  samples[n]  = 12'hFFF;
     foreach (pairs[n])    pairs[n]    = '1;
     foreach (expected[n]) expected[n] = '1;
@@ -331,7 +332,7 @@
   task automatic load_gain_files();
     string folder;
 
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {case_root, case_name, "/"};
     foreach (gains[n]) gains[n] = 8'hFF;
     foreach (hists[n]) hists[n] = '1;
     $readmemh({folder, "gain.hex"}, gains);
@@ -1478,7 +1479,7 @@
     int total;
 
     foreach (gain_writes[n]) gain_writes[n] = '1;
-    $readmemh({"tests/cases/", case_name, "/gain_ctrl.hex"}, gain_writes);
+    $readmemh({case_root, case_name, "/gain_ctrl.hex"}, gain_writes);
     total = 0;
     while (total < MAX_BLOCKS && gain_writes[total] != '1) begin
       total++;
@@ -1915,7 +1916,7 @@
 
   task automatic load_load_file();
     foreach (loads[n]) loads[n] = '1;
-    $readmemh({"tests/cases/", case_name, "/load.hex"}, loads);
+    $readmemh({case_root, case_name, "/load.hex"}, loads);
     load_total = 0;
     while (load_total < MAX_PAIRS && loads[load_total] != '1) begin
       load_total++;
@@ -2121,6 +2122,18 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Run: saturating partial sums
+  // --------------------------------------------------------------------------
+
+  task automatic test_saturate();
+    // Constant full-scale samples on a held code drive the prompt sums of both groups past
+    // full scale on I and Q in both directions, and one sum back from it. Nineteen blocks at
+    // the nominal pace take about 99,000 cycles.
+    watchdog_cycles = 150_000;
+    run_whole_case("saturate", READY_RANDOM);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Test selection
   // --------------------------------------------------------------------------
 
@@ -2134,6 +2147,8 @@
     watchdog_cycles   = 120_000;
     seed              = 1;
     void'($value$plusargs("seed=%d", seed));
+    case_root         = "tests/cases/";
+    void'($value$plusargs("cases=%s", case_root));
     random_state      = 32'h1234_5678 ^ 32'(seed);
     rst_core_n        = 1'b0;
     rst_reg_n         = 1'b0;
@@ -2188,6 +2203,7 @@
       "mark_lost":    test_mark_lost();
       "pass_edges":   test_pass_edges();
       "pass_edges_all": test_pass_edges_all();
+      "saturate":     test_saturate();
       default:        fail($sformatf("unknown test %s", test));
     endcase
     finish_bench();
