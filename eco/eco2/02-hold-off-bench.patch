--- a/tb/ilminster_corr_tb.sv
+++ b/tb/ilminster_corr_tb.sv
@@ -55,6 +55,7 @@
   localparam int STATUS_REFUSED_A = 3;
   localparam int STATUS_REFUSED_B = 4;
   localparam int STATUS_MARK_LOST = 5;
+  localparam int STATUS_BLANK     = 8;
 
   localparam int PACE_NOMINAL = 0;
   localparam int PACE_FULL    = 1;
@@ -1284,6 +1285,148 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Run: blanking hold-off
+  // --------------------------------------------------------------------------
+
+  // CONTROL word [23:12] and hold-off samples of the block [11:0]
+  logic [23:0] holdoff_blocks [MAX_BLOCKS];
+
+  task automatic load_holdoff_file();
+    int total;
+
+    foreach (holdoff_blocks[n]) holdoff_blocks[n] = '1;
+    $readmemh({case_root, case_name, "/holdoff.hex"}, holdoff_blocks);
+    total = 0;
+    while (total < MAX_BLOCKS && holdoff_blocks[total] != '1) begin
+      total++;
+    end
+    if (total != block_total) begin
+      fail($sformatf("case %s: holdoff.hex holds %0d lines for %0d blocks", case_name, total, block_total));
+      finish_bench();
+    end
+  endtask
+
+  function automatic int magnitude_bin(input logic [3:0] value);
+    int magnitude;
+
+    magnitude = value[3] ? 16 - int'(value) : int'(value);
+    return magnitude <= 1 ? 0 : (magnitude <= 3 ? 1 : (magnitude <= 5 ? 2 : 3));
+  endfunction
+
+  task automatic feed_sample(input int n, input logic blank);
+    repeat (4) begin
+      @(posedge clk_core);
+      drive_idle_inputs();
+    end
+    @(posedge clk_core);
+    fe_valid <= 1'b1;
+    fe_i     <= samples[n][3:0];
+    fe_q     <= samples[n][7:4];
+    fe_blank <= blank;
+  endtask
+
+  // A whole block without blanking must reach every histogram bin and leave STATUS at 0.
+  task automatic feed_unblanked_block(input string what);
+    logic [11:0] bin_counts [4];
+    int          strobes;
+    longint      start;
+
+    foreach (bin_counts[bin]) bin_counts[bin] = 12'd0;
+    strobes = strobe_total;
+    for (int n = 0; n < BLOCK; n++) begin
+      feed_sample(n, 1'b0);
+      bin_counts[magnitude_bin(samples[n][3:0])]++;
+      bin_counts[magnitude_bin(samples[n][7:4])]++;
+    end
+    @(posedge clk_core);
+    drive_idle_inputs();
+
+    start = cycle;
+    while (strobe_total == strobes && cycle - start < 200) begin
+      @(posedge clk_core);
+    end
+    if (strobe_total == strobes) begin
+      fail($sformatf("%s: no gain strobe after the block", what));
+    end
+    for (int bin = 0; bin < 4; bin++) begin
+      reg_expect(REG_HIST0 + 16'(bin), {20'h0, bin_counts[bin]}, $sformatf("HIST%0d %s", bin, what));
+    end
+    reg_expect(REG_STATUS, 32'h0, {"STATUS ", what});
+  endtask
+
+  task automatic test_holdoff();
+    logic [31:0] control;
+    logic        sticky;
+
+    bring_up();
+    load_case("holdoff");
+    load_gain_files();
+    load_holdoff_file();
+    apply_setup();
+    if (!run_on) begin
+      start_run();
+    end
+    board_on   = 1'b1;
+    ready_mode = READY_RANDOM;
+    sticky     = 1'b0;
+
+    // Hold-off by block, and STATUS.blank kept over block 1 and cleared after the others
+    for (int block = 0; block < block_total; block++) begin
+      control = {20'h0, holdoff_blocks[block][23:12]};
+      reg_write(REG_CONTROL, control);
+      reg_expect(REG_CONTROL, control, $sformatf("CONTROL before block %0d", block));
+      feed_blocks(block, 1, PACE_NOMINAL);
+      check_block_gain(block);
+
+      sticky |= holdoff_blocks[block][11:0] != 12'd0;
+      reg_expect(REG_STATUS, 32'(sticky) << STATUS_BLANK, $sformatf("STATUS after block %0d", block));
+      reg_write(REG_STATUS, 32'h0000_003F);
+      reg_write(REG_STATUS, ~(32'h1 << STATUS_BLANK));
+      reg_expect(REG_STATUS, 32'(sticky) << STATUS_BLANK, $sformatf("STATUS after writes of 0 to blank, block %0d", block));
+      if (block != 1) begin
+        reg_write(REG_STATUS, 32'h1 << STATUS_BLANK);
+        sticky = 1'b0;
+        reg_expect(REG_STATUS, 32'h0, $sformatf("STATUS after clearing blank, block %0d", block));
+      end
+    end
+    ready_mode = READY_HIGH;
+    finish_records("holdoff");
+    final_counters("holdoff at the end");
+
+    // Clearing run ends a running hold-off
+    board_on = 1'b0;
+    reg_write(REG_CONTROL, 32'h0000_0F01);
+    feed_sample(0, 1'b1);
+    feed_sample(1, 1'b0);
+    feed_sample(2, 1'b0);
+    @(posedge clk_core);
+    drive_idle_inputs();
+    idle_core(4);
+    reg_expect(REG_STATUS, 32'h1 << STATUS_BLANK, "STATUS within a hold-off of 15");
+    reg_write(REG_STATUS, 32'h1 << STATUS_BLANK);
+    reg_write(REG_CONTROL, 32'h0000_0F00);
+    run_on = 1'b0;
+    reg_write(REG_CONTROL, 32'h0000_0F01);
+    run_on = 1'b1;
+    feed_unblanked_block("after run was cleared in a hold-off");
+
+    // So does a core reset
+    feed_sample(0, 1'b1);
+    feed_sample(1, 1'b0);
+    @(posedge clk_core);
+    drive_idle_inputs();
+    run_on = 1'b0;
+    bring_up();
+    reg_expect(REG_CONTROL, 32'h0, "CONTROL after a core reset in a hold-off");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a core reset in a hold-off");
+    board_expect_none = 1'b1;
+    reg_write(REG_CONTROL, 32'h0000_0F01);
+    run_on = 1'b1;
+    feed_unblanked_block("after a core reset in a hold-off");
+    final_counters("holdoff after the reset");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run: result buffer overflow and block overrun
   // --------------------------------------------------------------------------
 
@@ -1741,6 +1884,7 @@
       "reset_core":   begin test_reset_core(); clear_bench_state(); test_reset_ack(); end
       "reset_reg":    test_reset_reg();
       "blank_gain":   test_blank_gain();
+      "holdoff":      test_holdoff();
       "time_marks":   begin test_time_marks(); clear_bench_state(); test_mark_burst(); clear_bench_state(); test_mark_lost(); end
       "overflow":     test_overflow();
       "epoch":        begin
--- a/design.json
+++ b/design.json
@@ -67,6 +67,7 @@
       "+test=reset_core +seed=2",
       "+test=reset_reg +seed=3",
       "+test=blank_gain +seed=4",
+      "+test=holdoff +seed=10",
       "+test=time_marks +seed=5",
       "+test=overflow +seed=6",
       "+test=epoch +seed=7",
--- a/model/holdoff_case.py
+++ b/model/holdoff_case.py
@@ -0,0 +1,110 @@
+#!/usr/bin/env python3
+# ----------------------------------------------------------------------------
+# holdoff_case.py : writes the eco2 hold-off case under tests/cases
+# ----------------------------------------------------------------------------
+
+import argparse
+import random
+import sys
+from pathlib import Path
+
+from correlator import (BLOCK_SAMPLES, Correlator, record_fields, run_case, write_gains,
+                        write_histograms, write_pairs, write_records, write_samples)
+from gen_cases import (DEFAULT_OUT, TAIL_SAMPLES, ChannelSpec, gain_ctrl_word, make_samples,
+                       setup_writes, sky)
+
+SEED = 59
+REVISION = "eco2"
+
+# Hold-off written with run before each block
+HOLD_OFF = [0, 1, 15, 0]
+
+
+def blank_pulses():
+    """(first sample, length) of each pulse."""
+    block = [index * BLOCK_SAMPLES for index in range(len(HOLD_OFF))]
+    return [
+        # H = 0: one sample, many samples, the last sample of the block
+        (block[0] + 100, 1), (block[0] + 300, 40), (block[0] + 600, 1), (block[0] + 1023, 1),
+
+        # H = 1: one and many, a pulse one sample after another, adjacent pulses, and the
+        # last sample, whose hold-off of 1 runs into the block with H = 15
+        (block[1] + 50, 1), (block[1] + 200, 20), (block[1] + 400, 1), (block[1] + 402, 1),
+        (block[1] + 600, 1), (block[1] + 601, 1), (block[1] + 1023, 1),
+
+        # H = 15: one and many, pulses inside a running hold-off, one just after a hold-off
+        # ends, one on its last sample, and two samples at the end that run into the next block
+        (block[2] + 100, 1), (block[2] + 300, 60), (block[2] + 600, 1), (block[2] + 610, 3),
+        (block[2] + 620, 1), (block[2] + 700, 1), (block[2] + 716, 1), (block[2] + 800, 1),
+        (block[2] + 815, 1), (block[2] + 1022, 2),
+
+        # H = 0 written during the hold-off: the count runs on until a pulse loads it with 0
+        (block[3] + 10, 1), (block[3] + 500, 30),
+    ]
+
+
+def build():
+    rng = random.Random(SEED)
+    satellites = sky(rng, [("GPS", 1, 900.0, 1.3), ("B1I", 6, -700.0, 1.1)])
+    specs = [ChannelSpec(0, satellites[0], spacing=4, shift=5),
+             ChannelSpec(29, satellites[1], spacing=3, shift=5)]
+    blocks = len(HOLD_OFF)
+    count = blocks * BLOCK_SAMPLES + TAIL_SAMPLES
+    samples = make_samples(satellites, count, rng, noise_lsb=2.0, blanks=blank_pulses())
+    setup = setup_writes(Correlator(), specs, gain_ctrl_word(False, manual=32))
+    control = {block: hold_off << 8 | 1 for block, hold_off in enumerate(HOLD_OFF)}
+    model = run_case(setup, samples, revision=REVISION, control_writes=control)
+    if model.blocks != blocks:
+        raise SystemExit(f"holdoff case: {model.blocks} blocks run, {blocks} planned")
+    return samples, setup, specs, control, model
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(description="Write the eco2 hold-off case folder.")
+    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
+    args = parser.parse_args(argv)
+
+    samples, setup, specs, control, model = build()
+    folder = args.out / "holdoff"
+    folder.mkdir(parents=True, exist_ok=True)
+    records = model.expected_records()
+    write_samples(folder / "samples.hex", samples)
+    write_pairs(folder / "setup.hex", setup)
+    write_records(folder / "expected.hex", records)
+    write_gains(folder / "gain.hex", model.gains)
+    write_histograms(folder / "hist.hex", model.histograms)
+
+    # CONTROL word before each block, then the count of samples the hold-off blanked in it
+    with open(folder / "holdoff.hex", "w") as handle:
+        for block in range(model.blocks):
+            handle.write(f"{control[block]:03X}{model.held[block]:03X}\n")
+        handle.write("FFFFFF\n")
+
+    per_channel = {}
+    for record in records:
+        channel = record_fields(record)["channel"]
+        per_channel[channel] = per_channel.get(channel, 0) + 1
+    lines = [
+        "case=holdoff",
+        "generated_by=model/holdoff_case.py; every file in this folder is generated, do not edit by hand",
+        f"revision={REVISION}",
+        f"seed={SEED}",
+        f"blocks={model.blocks}",
+        f"samples={len(samples)}",
+        f"records={len(records)}",
+        "description=blanking hold-off of 0, 1, 15 and 0 samples by block; pulses of one and "
+        "many samples, pulses inside a running hold-off, hold-offs across block ends",
+        "holdoff=holdoff.hex holds the CONTROL word written before each block and the count of "
+        "samples that the hold-off blanked in it",
+        "held=" + ",".join(str(held) for held in model.held),
+        "gains=" + ",".join(str(gain) for gain in model.gains),
+    ]
+    for spec in specs:
+        lines.append(f"channel={spec.describe()} records={per_channel.get(spec.channel, 0)}")
+    (folder / "case.txt").write_text("\n".join(lines) + "\n")
+    print(f"holdoff      {len(records):5d} records, held {model.held}")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/tests/cases/holdoff/case.txt b/tests/cases/holdoff/case.txt
--- a/tests/cases/holdoff/case.txt
+++ b/tests/cases/holdoff/case.txt
@@ -0,0 +1,13 @@
+case=holdoff
+generated_by=model/holdoff_case.py; every file in this folder is generated, do not edit by hand
+revision=eco2
+seed=59
+blocks=4
+samples=4296
+records=64
+description=blanking hold-off of 0, 1, 15 and 0 samples by block; pulses of one and many samples, pulses inside a running hold-off, hold-offs across block ends
+holdoff=holdoff.hex holds the CONTROL word written before each block and the count of samples that the hold-off blanked in it
+held=0,5,121,10
+gains=32,32,32,32
+channel=0:GPS 1 offset=0 d=4 L=1 s=5 mask=1F epoch=0 records=32
+channel=29:B1I 6 offset=0 d=3 L=1 s=5 mask=1F epoch=0 records=32
diff -ruN a/tests/cases/holdoff/expected.hex b/tests/cases/holdoff/expected.hex
--- a/tests/cases/holdoff/expected.hex
+++ b/tests/cases/holdoff/expected.hex
@@ -0,0 +1,65 @@
+0000002F86067422
+1000005C5DF6B225
+20000092DD613CBA
+30000064E1C068DA
+40000043C1988268
+500008B5E9F7930D
+6000000000000000
+7000000000000000
+0001003247CF4CF2
+10010059389C4728
+200100888509CD0D
+300100547524B969
+40010031C7450C41
+500108C37AF845AD
+6001008D72880CD3
+70010006863BC043
+00020011A9E85202
+10020033ADDC1894
+2002005751593C08
+30020031D0ED7A95
+40020017D6E31F62
+500206A302F96C02
+6002006CFEFEBC4E
+7002FFF9A3D74C9A
+00030031E5A80E1A
+10030056091F56DA
+2003008334B8249D
+3003005434DC6248
+4003002A4CA09A91
+500308C64EF8A31B
+6003006AAB2CE0D2
+70030008DAD5029A
+0740001E5316E4E8
+174000425BE614CD
+2740007DE39A9381
+37400044101BCC44
+4740001E513E9A79
+5740F5025FFDBE48
+6740000000000000
+7740000000000000
+074100066DBBA7ED
+1741001BD2FEACD4
+27410047D7265DB2
+374100281ECDC932
+47410019A74AE7D9
+5741F7A867FE8021
+6741005F1214D381
+7741FFFDA797FF47
+0742000AE5071844
+174200262D818472
+2742003DF885D7F1
+37420024DEBEBEEA
+4742000A1BBFC1DA
+5742F83D54FEADB1
+67420042B876B09D
+7742FFFF63392263
+0743000CDE80BFCD
+174300321CA6007A
+27430062031D6F4A
+3743002E56D444C1
+4743000B81E02C22
+5743F622F3FF262F
+6743004DAB58883B
+7743FFF991735969
+FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/holdoff/gain.hex b/tests/cases/holdoff/gain.hex
--- a/tests/cases/holdoff/gain.hex
+++ b/tests/cases/holdoff/gain.hex
@@ -0,0 +1,5 @@
+20
+20
+20
+20
+FF
diff -ruN a/tests/cases/holdoff/hist.hex b/tests/cases/holdoff/hist.hex
--- a/tests/cases/holdoff/hist.hex
+++ b/tests/cases/holdoff/hist.hex
@@ -0,0 +1,5 @@
+0230FB2E83A4
+0170D83313A2
+0180BB285326
+0250FC305388
+FFFFFFFFFFFF
diff -ruN a/tests/cases/holdoff/holdoff.hex b/tests/cases/holdoff/holdoff.hex
--- a/tests/cases/holdoff/holdoff.hex
+++ b/tests/cases/holdoff/holdoff.hex
@@ -0,0 +1,5 @@
+001000
+101005
+F01079
+00100A
+FFFFFF
diff -ruN a/tests/cases/holdoff/samples.hex b/tests/cases/holdoff/samples.hex
--- a/tests/cases/holdoff/samples.hex
+++ b/tests/cases/holdoff/samples.hex
@@ -0,0 +1,4296 @@
+001
+012
+0F4
+0E0
+0E0
+041
+0D2
+0F2
+0F5
+004
+0E6
+0F0
+010
+0F0
+0E1
+0E2
+001
+0E2
+0D2
+03F
+0C0
+01F
+030
+096
+0E0
+013
+0F3
+013
+0F3
+0EF
+012
+0F4
+002
+002
+004
+010
+0F0
+0D2
+015
+02F
+03D
+02F
+000
+05E
+05E
+002
+0A0
+051
+00F
+0D1
+000
+00D
+0F1
+0C1
+0D0
+0E2
+000
+022
+0F1
+0E4
+002
+002
+0D0
+0F0
+004
+0E3
+00F
+014
+0E2
+0C1
+0E0
+0EC
+000
+0EF
+001
+0F0
+002
+0F0
+0F2
+0F1
+03F
+0FF
+00C
+0D4
+02E
+01F
+030
+002
+020
+00D
+0E0
+03F
+0E0
+013
+0FF
+020
+012
+0F0
+031
+01F
+1EE
+020
+003
+033
+023
+01C
+0F3
+0D2
+001
+00D
+001
+03A
+01C
+01F
+00B
+01C
+040
+0FF
+01F
+001
+021
+03F
+06E
+0FF
+00F
+0B0
+0DF
+02E
+0FF
+04F
+01D
+001
+022
+0C2
+010
+002
+001
+0B2
+0D3
+00D
+00E
+011
+023
+0D0
+0FE
+03E
+0FF
+020
+01C
+02E
+04E
+050
+03B
+00E
+003
+0FC
+020
+020
+0FF
+0FF
+002
+0E6
+0E0
+015
+0F4
+0D2
+0E3
+003
+010
+005
+0F3
+015
+0D1
+006
+0B5
+0F0
+004
+0E2
+024
+0B5
+031
+026
+003
+040
+003
+007
+0F0
+00F
+0F0
+041
+025
+0FF
+00F
+0DE
+0F1
+0EF
+0F2
+0F2
+01E
+0E2
+001
+03D
+02F
+00C
+01E
+01F
+00F
+01E
+0EE
+0F1
+012
+01E
+014
+036
+0F3
+0B3
+0C0
+0E1
+021
+0EF
+022
+00D
+06D
+00F
+01C
+0DF
+0DC
+010
+00B
+0EE
+01E
+050
+0F0
+00E
+0FE
+01C
+011
+051
+0EF
+023
+003
+051
+001
+0D0
+011
+0E0
+0EC
+00C
+010
+0D0
+0F0
+0E3
+001
+0F5
+0E4
+0D1
+0F2
+001
+0F4
+02F
+010
+010
+02F
+01F
+0F0
+031
+03F
+01C
+03C
+04E
+05B
+00D
+00F
+02E
+00D
+020
+00E
+01E
+0EC
+0FD
+00D
+011
+0D3
+0EE
+0F2
+01E
+0DF
+004
+0D1
+031
+012
+012
+03D
+023
+001
+01C
+0D4
+000
+03F
+000
+101
+121
+10E
+120
+123
+1E2
+1F0
+11F
+140
+110
+103
+140
+13C
+111
+11E
+101
+13C
+1F0
+13F
+112
+14D
+10F
+13E
+1F0
+12A
+12D
+12D
+11B
+1EF
+11E
+13F
+112
+122
+112
+120
+131
+1DE
+132
+1FD
+102
+032
+0D6
+013
+0F7
+022
+013
+002
+0E1
+0E7
+022
+01F
+0D4
+021
+0F0
+011
+0E5
+0C4
+0D2
+015
+003
+02E
+001
+011
+0D1
+0D3
+0E2
+003
+0F4
+0F4
+021
+013
+0E5
+0E2
+032
+0E4
+001
+024
+0E4
+0D5
+0D6
+0F2
+01F
+0F4
+0C1
+01E
+013
+010
+012
+001
+02F
+0EE
+002
+02F
+010
+02F
+010
+033
+00F
+002
+0F0
+01F
+01F
+02F
+0FF
+01F
+025
+02B
+010
+033
+010
+0FF
+01E
+03E
+0FD
+01C
+02E
+01E
+00E
+00D
+004
+032
+023
+0EE
+01D
+020
+0EF
+0FF
+000
+00F
+0D2
+0D3
+0B2
+0D5
+010
+011
+002
+022
+034
+0E0
+0E0
+0E3
+0F2
+010
+020
+012
+011
+0F2
+0F0
+0C2
+0EF
+01E
+0E4
+02C
+0FE
+000
+0DF
+0E0
+043
+02F
+02F
+000
+0F1
+0D4
+0F4
+001
+0C5
+000
+0E2
+004
+0E2
+007
+0C1
+002
+0E1
+004
+010
+003
+032
+0D2
+00C
+0FD
+03E
+0FD
+020
+020
+0FF
+02B
+02E
+02F
+01B
+02E
+0E1
+042
+0FC
+0FF
+01E
+00C
+0FC
+0CD
+00D
+0EF
+0EF
+0D2
+0D0
+02F
+00F
+024
+0F1
+0CD
+0C1
+0FD
+0D6
+0F2
+0C0
+013
+032
+0F3
+015
+0E4
+000
+0F4
+0D3
+034
+022
+0D4
+000
+026
+0F1
+036
+0E2
+0E4
+012
+0D4
+0EC
+0B0
+0F0
+042
+011
+0E4
+0FB
+03F
+00F
+03D
+01D
+03D
+0F0
+00E
+02D
+06E
+01E
+00A
+0EE
+03E
+052
+010
+00D
+019
+0FD
+03D
+0E0
+02E
+0EF
+00D
+010
+0F0
+010
+0F0
+052
+001
+002
+001
+00B
+00F
+03C
+02F
+000
+02E
+040
+01C
+001
+02F
+001
+0E4
+0F2
+0F2
+021
+0E3
+0DD
+0F2
+0D5
+0E5
+0F1
+0C4
+02E
+05F
+0D2
+02D
+021
+03F
+00E
+11A
+03E
+023
+0FD
+0FE
+03D
+0FD
+029
+009
+01F
+0FD
+01E
+0C1
+0C1
+030
+0EC
+013
+00E
+0CF
+0C1
+050
+00C
+01F
+01B
+01E
+00F
+02F
+010
+0FD
+00E
+00D
+0BB
+0ED
+020
+00C
+03B
+00F
+01F
+02B
+010
+01F
+04E
+010
+0FE
+0FE
+0EE
+0B2
+0EB
+0FD
+002
+000
+0D3
+0DC
+0E3
+021
+0EF
+023
+0E1
+0F2
+01D
+02F
+0E4
+0F5
+0F0
+0C2
+0D3
+0F4
+0F3
+0FF
+010
+0E5
+0C5
+0E5
+0E1
+0FF
+0E1
+0D2
+0F5
+001
+0F3
+0F1
+0F1
+0EF
+001
+00F
+042
+0E1
+0FF
+01F
+01F
+004
+001
+02F
+0E1
+032
+0F3
+004
+020
+02F
+01E
+021
+012
+00D
+023
+0B2
+021
+0E1
+0CF
+012
+0FF
+00F
+015
+02F
+023
+012
+0F1
+0E1
+014
+0E5
+0E1
+0F2
+01E
+002
+012
+01E
+0F0
+02C
+012
+011
+02B
+03F
+0D2
+0E3
+022
+0D2
+002
+011
+034
+006
+003
+0F1
+0D5
+006
+011
+0C4
+004
+0F2
+0D0
+010
+005
+035
+0EF
+015
+0E2
+01F
+0FD
+0DF
+0F1
+0E1
+0EF
+00C
+02D
+01D
+0EC
+020
+01E
+0FF
+0EC
+0F1
+0E2
+0FB
+0EE
+02E
+00E
+010
+01F
+0ED
+01F
+03F
+0EE
+00E
+00A
+010
+041
+00C
+0FB
+01F
+0FE
+00D
+01E
+02F
+040
+07E
+0FD
+000
+00B
+00B
+021
+01B
+0EC
+01F
+01D
+01D
+00C
+0FB
+019
+0ED
+01B
+000
+04F
+0DC
+0F3
+0EE
+0F4
+03F
+0F3
+00E
+0F3
+01E
+012
+0F4
+005
+003
+035
+021
+0F5
+0F3
+0E5
+01F
+0D2
+001
+004
+0D2
+00F
+0CF
+004
+0F0
+042
+0D3
+0F3
+02B
+03E
+0FF
+0E1
+0D2
+0E1
+01D
+020
+02E
+021
+00F
+04D
+02D
+01D
+0FD
+05C
+0B3
+0EE
+0FE
+021
+03A
+03F
+00D
+020
+021
+051
+0E0
+0FD
+000
+0DE
+0C0
+0FE
+00E
+020
+004
+002
+001
+0E3
+05E
+0D1
+0D0
+0D3
+0DF
+00F
+00E
+00F
+012
+032
+0F1
+001
+030
+011
+022
+014
+0F4
+0F2
+0F3
+0B3
+044
+002
+0EE
+03E
+003
+0FE
+02D
+0EC
+0FF
+010
+00D
+02F
+0EE
+0FF
+03D
+0EF
+0F0
+001
+0ED
+0EF
+00C
+005
+002
+014
+0D1
+032
+02E
+02C
+001
+00F
+01D
+0DE
+021
+0F0
+0F0
+010
+0F5
+003
+001
+0FF
+003
+001
+00F
+000
+02F
+033
+012
+004
+0F2
+0C0
+00F
+000
+013
+0F1
+025
+023
+0D2
+007
+0F3
+001
+0B2
+037
+013
+002
+014
+005
+021
+0E1
+004
+003
+0D2
+034
+001
+022
+005
+0F2
+011
+002
+0B4
+0F2
+0D2
+0F3
+0E4
+0F0
+002
+02F
+0DF
+0FD
+0EF
+031
+020
+025
+0F2
+03D
+06A
+031
+02F
+00C
+00F
+041
+01B
+0EB
+031
+0DE
+0F1
+030
+01E
+0EE
+01F
+011
+024
+0F0
+031
+02F
+0DC
+03D
+0FE
+00F
+040
+00F
+00C
+00F
+013
+000
+01F
+100
+00D
+00E
+021
+0F0
+033
+0E3
+032
+0E4
+0C2
+0F2
+0F0
+0E0
+004
+0F5
+0E6
+0E4
+0E0
+0FD
+00F
+02F
+0FE
+00F
+02E
+0FF
+0FB
+01F
+019
+0FF
+0F0
+0AD
+04F
+01E
+0FF
+002
+0FE
+047
+0F3
+002
+0F0
+0E0
+001
+012
+0FF
+0F0
+0E2
+0D4
+0DF
+010
+0FF
+01D
+12E
+02E
+023
+000
+04C
+0EE
+01D
+0C3
+01E
+01D
+0DE
+0D3
+011
+00F
+020
+03F
+042
+024
+033
+0D5
+001
+0F3
+002
+0F4
+0F3
+0F4
+03E
+0F1
+0F2
+004
+001
+0B3
+0D2
+0E0
+0E5
+0F1
+0D6
+036
+0E2
+004
+030
+011
+022
+0C2
+023
+0FF
+0F0
+0D1
+00F
+0DF
+02F
+03D
+0D0
+00F
+03F
+03F
+01F
+003
+0FE
+0FE
+0FF
+0C0
+0E1
+010
+01F
+014
+0C3
+0D5
+001
+013
+010
+01D
+0F0
+044
+0E3
+010
+004
+0FF
+01D
+01D
+021
+024
+013
+0E1
+0F0
+010
+02D
+012
+0F4
+000
+0D1
+001
+04D
+03F
+0DF
+022
+0C3
+0E4
+012
+032
+013
+003
+0C3
+002
+0E2
+003
+0F2
+01C
+0FE
+0D2
+000
+00E
+00F
+0D0
+010
+0D3
+022
+0F2
+0E0
+021
+003
+001
+02F
+01F
+0CE
+0E4
+012
+0F4
+0F0
+021
+00E
+0E3
+0C6
+0F4
+000
+0B3
+021
+0C1
+0D0
+023
+0F3
+0D5
+0F2
+012
+0E1
+021
+017
+005
+010
+0D1
+110
+1D3
+122
+1F6
+114
+112
+1C4
+142
+126
+101
+121
+153
+1F2
+102
+13E
+101
+112
+133
+13F
+1F0
+0F4
+0FC
+0EF
+0FF
+00F
+0ED
+001
+012
+011
+030
+0B2
+0E4
+0F1
+0F5
+025
+0ED
+02F
+0F0
+0EE
+0C2
+0F0
+02F
+0D0
+0B1
+0DD
+0E0
+0ED
+01F
+000
+0C0
+0D0
+0F0
+0DE
+0DF
+0CE
+00F
+02D
+04E
+02E
+00F
+0FF
+01E
+03E
+0DE
+00E
+03D
+02F
+0C0
+0F1
+0D1
+0DB
+02B
+03F
+02F
+01F
+0E0
+021
+00D
+0DC
+011
+0F3
+011
+01E
+0D0
+02C
+010
+030
+020
+0DC
+01E
+0CE
+0DF
+001
+012
+02E
+0F2
+024
+010
+0E2
+00E
+002
+0D1
+00F
+021
+022
+05F
+050
+0D2
+0F3
+0C3
+0C2
+022
+0E5
+0C4
+0E0
+0F0
+0EF
+0E1
+031
+00F
+022
+011
+0E1
+000
+013
+0F0
+000
+004
+040
+0F5
+0E2
+0F1
+0F3
+002
+0F4
+0F0
+013
+013
+001
+0C4
+010
+023
+0E2
+0D4
+0D2
+0F2
+0D2
+0F0
+01E
+0F2
+0D0
+012
+0D1
+000
+0C0
+01F
+01D
+0F1
+0F1
+013
+001
+02E
+01D
+0EE
+022
+0CE
+00F
+0FC
+0DF
+02F
+0FE
+01F
+01E
+00E
+0F1
+0E3
+0F5
+0FD
+00F
+011
+012
+012
+002
+0EF
+03F
+0F0
+0EF
+02E
+01D
+0BF
+0F0
+0E3
+0E4
+012
+021
+00F
+01F
+02E
+011
+01B
+10E
+0C1
+1EA
+0FD
+049
+03B
+02B
+0DD
+0FE
+0F3
+00F
+0F1
+03E
+011
+0D0
+013
+0E1
+0C2
+0DF
+02E
+001
+00F
+031
+0FB
+02F
+022
+0E1
+0ED
+05E
+0D0
+0E3
+0D2
+0EE
+0CF
+00D
+0CF
+0E3
+0E2
+0E5
+002
+025
+0F4
+003
+012
+0D3
+0F2
+0E4
+0D2
+023
+0F4
+013
+0E2
+0EF
+0D2
+0D0
+0E0
+000
+01E
+04E
+00F
+0F3
+04F
+012
+02D
+043
+0F3
+00D
+0E3
+01F
+023
+041
+031
+0CC
+000
+0CF
+01F
+0F0
+01F
+00F
+0EF
+0EA
+001
+01B
+0B0
+0E0
+0EE
+0EF
+0FD
+031
+0B1
+01E
+0D1
+0ED
+030
+02D
+020
+00B
+01D
+0FD
+012
+0EC
+01E
+0FB
+0EE
+0EE
+02F
+00D
+0FC
+0EC
+0FB
+01B
+0E2
+02F
+00C
+02C
+00F
+00E
+003
+0D4
+021
+011
+020
+002
+034
+0E2
+002
+002
+0E6
+0F2
+022
+0C1
+0D5
+022
+012
+023
+0FF
+0F2
+0F2
+011
+01F
+0F3
+01F
+0FD
+021
+02E
+0FF
+0F0
+000
+0D2
+0E2
+0B3
+0F3
+012
+0E0
+015
+0FE
+02D
+0B3
+000
+01E
+021
+000
+0D1
+003
+0F2
+0F2
+002
+011
+00E
+0EB
+011
+012
+0F0
+0FE
+0D0
+003
+0F2
+0EF
+0D1
+01F
+0F5
+016
+010
+024
+044
+021
+022
+033
+044
+0F3
+021
+015
+00E
+0C3
+0E4
+0E3
+0FF
+003
+021
+014
+10F
+1E1
+001
+022
+052
+00F
+00F
+013
+002
+012
+002
+0EE
+01F
+0E3
+01F
+00D
+01B
+02E
+01C
+02D
+0FE
+00F
+021
+0FF
+0FD
+02F
+0E1
+0F0
+0F1
+0D1
+0D1
+010
+01E
+010
+0DE
+0FE
+0FF
+0EC
+00E
+000
+02D
+0FA
+02D
+0EE
+00E
+02A
+01A
+00D
+0E1
+00E
+01E
+0F3
+0E0
+02D
+0CF
+010
+0F0
+02C
+0FD
+00D
+02C
+01E
+04D
+0ED
+0FD
+01F
+0FF
+0F2
+0EC
+030
+001
+01E
+0EE
+0F3
+011
+0E1
+011
+00A
+00C
+0FE
+02B
+0EE
+01E
+02B
+04D
+000
+02C
+01F
+00F
+0F1
+0C0
+01E
+0EB
+03F
+00E
+001
+0F2
+0F1
+003
+0E3
+0E2
+031
+013
+0F5
+002
+0D1
+0F5
+012
+022
+0C1
+0D3
+002
+004
+0E3
+004
+013
+030
+032
+0FF
+010
+0E1
+002
+020
+015
+011
+000
+0F1
+0E0
+03F
+022
+02E
+0DF
+021
+0FF
+010
+03F
+00B
+0F0
+0FF
+002
+01C
+01D
+030
+01B
+0DC
+0DB
+000
+02D
+030
+0EC
+01E
+000
+001
+0BE
+003
+001
+0DF
+001
+02E
+011
+02F
+01E
+01C
+0FF
+00A
+022
+0FE
+0FD
+00F
+0EF
+00F
+0E1
+0EE
+021
+04E
+03F
+0D3
+0ED
+0D2
+0E0
+033
+026
+002
+000
+020
+0C1
+012
+013
+0FE
+0F6
+012
+0F5
+031
+0C2
+0F3
+021
+00E
+0FE
+02D
+0F5
+00E
+03D
+0F0
+0D0
+002
+0EE
+00D
+00E
+0F1
+01C
+0FD
+0EE
+01F
+019
+0E2
+01E
+01C
+0DE
+00D
+0FE
+03C
+0ED
+0E0
+0E2
+02B
+000
+0C2
+000
+0BF
+0FE
+0FE
+0CE
+0F0
+000
+0F0
+0DC
+0F2
+020
+0F0
+013
+010
+000
+020
+011
+0F0
+012
+021
+0FE
+0DF
+000
+02D
+0C0
+0FD
+0E0
+0DF
+03E
+000
+00F
+03B
+0DE
+0F1
+01F
+01C
+0DF
+01E
+0EE
+0E2
+0E1
+0F1
+032
+0F0
+0EE
+05D
+0E0
+01F
+000
+021
+0D4
+0CD
+00E
+0DE
+0D0
+031
+000
+0CF
+00D
+010
+0DD
+00A
+01F
+002
+020
+0E0
+0FE
+03E
+02F
+0FD
+0EC
+000
+00F
+0D0
+0CD
+011
+0F2
+0F0
+01F
+0D0
+01B
+0F9
+0EF
+01E
+0D0
+0FF
+02D
+01F
+003
+024
+022
+042
+026
+02F
+010
+010
+021
+0ED
+0EF
+021
+0F3
+001
+0C3
+0D3
+0E2
+035
+0E4
+0F2
+0E3
+0EF
+01E
+02D
+0FF
+0E3
+00F
+0FF
+001
+041
+023
+0E0
+0FD
+001
+000
+011
+012
+021
+022
+0E0
+01C
+00C
+0FE
+011
+0FE
+02E
+0F0
+000
+00C
+02D
+01D
+00C
+0ED
+03E
+01B
+0FF
+00E
+0FD
+0FC
+01F
+04E
+00B
+0ED
+02E
+02C
+0EC
+0FD
+00B
+00C
+02D
+0F0
+0FD
+00F
+02D
+0DE
+00B
+0FC
+0FE
+01F
+03D
+0D1
+031
+022
+012
+0E2
+044
+0D4
+0E4
+0D0
+0F0
+004
+0E3
+041
+0C1
+0D3
+032
+0E3
+00F
+0F3
+004
+0F0
+0D2
+021
+03C
+0F0
+02F
+023
+022
+1F1
+01D
+0D0
+01E
+002
+0EF
+0F1
+0E0
+010
+011
+032
+00E
+03B
+04D
+010
+02F
+0FE
+0E0
+0ED
+01F
+01F
+001
+020
+0DD
+00E
+0EC
+01E
+00B
+0EE
+02D
+02C
+03F
+023
+011
+001
+010
+0E0
+0F1
+0EE
+040
+042
+022
+011
+020
+004
+0C1
+02F
+0F3
+0F4
+032
+012
+0E3
+00F
+0FF
+03E
+0CF
+002
+021
+01F
+0EF
+03F
+0DE
+01E
+0CA
+040
+02F
+03B
+00D
+031
+04E
+0FD
+0FF
+00E
+01F
+000
+013
+000
+020
+010
+0FF
+042
+00E
+023
+03F
+01F
+032
+00E
+0F3
+0FE
+021
+01F
+010
+032
+021
+0C1
+023
+010
+014
+016
+0D3
+0F5
+1C0
+0F5
+012
+0E6
+01F
+042
+01F
+003
+020
+02F
+000
+0EB
+040
+0F2
+03F
+0DE
+0B1
+024
+02D
+0D2
+0D1
+000
+0DB
+011
+0EF
+00F
+0F3
+023
+0D2
+0FE
+0F2
+000
+0BD
+02D
+0E0
+00E
+0E0
+02F
+00C
+01F
+01E
+00D
+0F0
+0D1
+00C
+0DE
+0DD
+02F
+01E
+0EF
+043
+02F
+0F4
+0FD
+0FF
+0D1
+05D
+0E1
+06D
+011
+0F3
+011
+010
+0FF
+001
+00E
+021
+01F
+024
+0DF
+041
+0DF
+0FE
+01E
+01F
+01C
+001
+001
+00D
+009
+02F
+0CB
+0ED
+010
+0F3
+0FD
+02C
+01F
+0F2
+010
+011
+0F2
+012
+022
+030
+014
+03F
+011
+030
+011
+000
+021
+014
+0F4
+0FD
+0C1
+014
+035
+0D5
+0DF
+003
+001
+0E1
+000
+012
+012
+033
+010
+04E
+01D
+0DD
+013
+010
+001
+0D1
+02D
+04E
+022
+02E
+020
+000
+06F
+0EE
+01B
+0DF
+0EE
+0DF
+0CF
+0EF
+00F
+0F0
+0F0
+0BB
+02A
+0FE
+0F0
+0EB
+02E
+00B
+03F
+01C
+010
+000
+0FC
+01D
+01C
+0F1
+03D
+04E
+02E
+040
+00E
+0FE
+0F4
+010
+022
+00D
+00E
+000
+010
+021
+000
+012
+053
+030
+00F
+020
+010
+0FF
+00E
+012
+04F
+0F2
+012
+004
+0EF
+031
+003
+0EF
+0D4
+012
+0D0
+0F3
+011
+0EC
+0DF
+02D
+02D
+0F0
+01D
+11E
+14D
+13F
+12E
+12C
+1FE
+13C
+10D
+1E0
+11C
+101
+1F0
+112
+1D2
+1E3
+1E4
+1E2
+1F5
+101
+1D1
+123
+100
+103
+14E
+12E
+1F0
+11F
+12F
+1FF
+112
+121
+12D
+1FE
+1F2
+10B
+101
+12D
+1E6
+11C
+1C2
+124
+1D2
+1CC
+120
+13E
+11D
+1EF
+10D
+1FD
+11E
+111
+10F
+100
+1E0
+130
+121
+1C0
+1DF
+13F
+12E
+00E
+0E0
+0F0
+049
+011
+01F
+00E
+00F
+01A
+0FE
+00C
+0FB
+0F0
+00E
+00E
+010
+00A
+0ED
+02F
+0ED
+02F
+0FC
+011
+0EE
+00E
+01E
+01E
+0EC
+0EC
+0EE
+02B
+03D
+03F
+0DF
+0E0
+000
+001
+0E0
+010
+0ED
+00F
+010
+0CF
+001
+021
+000
+0FE
+0AD
+0EF
+0F0
+01D
+0E1
+0D3
+0E4
+032
+0E4
+0D5
+0EE
+025
+022
+013
+010
+0EE
+01F
+022
+010
+0FF
+011
+020
+005
+003
+00F
+030
+012
+020
+022
+0C1
+022
+0D0
+0E3
+0C2
+0D5
+02E
+032
+046
+032
+006
+0D3
+0D1
+0DD
+0C2
+020
+0B1
+0DF
+04D
+041
+03E
+01D
+031
+02F
+020
+02B
+00E
+021
+03F
+0D0
+05C
+0CD
+02C
+0EF
+0CB
+02E
+0FD
+01C
+030
+0FC
+01F
+01E
+02D
+0EC
+02D
+0EF
+03F
+0E0
+0E1
+01A
+0E0
+0FE
+0D0
+0D0
+0F2
+0E5
+002
+023
+0C6
+000
+003
+0E2
+0EF
+004
+0D0
+0EE
+001
+020
+0EF
+03F
+003
+011
+021
+032
+023
+003
+02F
+0EC
+02A
+02C
+01F
+030
+0F1
+01F
+00E
+0ED
+0EB
+010
+0E1
+0F1
+0E1
+000
+0E0
+010
+0DE
+0AE
+00D
+000
+0FF
+02F
+02E
+013
+021
+002
+020
+00C
+0EF
+0FB
+021
+00E
+0E0
+01B
+03C
+010
+00E
+022
+02D
+030
+003
+05F
+02D
+043
+01F
+0F1
+012
+030
+02F
+012
+011
+0D0
+013
+031
+040
+002
+0EF
+02D
+0F1
+0EE
+0C0
+0FD
+0FF
+000
+0FE
+0FF
+0E1
+01F
+0ED
+03D
+02E
+0EB
+009
+03B
+0F2
+030
+01E
+0E1
+02F
+002
+012
+0EE
+0E2
+0F4
+0F2
+025
+1C3
+021
+032
+041
+020
+010
+011
+041
+020
+0E1
+1E2
+120
+1FC
+0FC
+0FB
+031
+0CE
+0D0
+03E
+00B
+11E
+00E
+03B
+0FF
+0DA
+00E
+0DD
+0E3
+000
+000
+0F0
+012
+013
+0F2
+034
+0D2
+025
+0D2
+0D4
+00F
+001
+015
+006
+022
+0FE
+0D3
+026
+003
+0D2
+0F2
+0F4
+023
+0E3
+00F
+012
+0F4
+0D5
+0E0
+042
+0D3
+02F
+0D3
+0C0
+01F
+012
+013
+002
+0E2
+0F5
+0E5
+01E
+0D1
+0C0
+01E
+01D
+000
+022
+00C
+0B0
+019
+020
+01D
+011
+0EE
+00F
+0D0
+0A0
+001
+0CD
+010
+0F0
+011
+0C1
+02E
+00F
+0CF
+00F
+0E1
+0D4
+0C0
+1CE
+020
+00E
+00F
+020
+0E1
+0FD
+0DF
+04C
+01E
+0FE
+001
+0FB
+012
+02E
+04F
+10F
+02B
+0D1
+000
+01F
+00F
+000
+0F1
+00E
+01E
+0C2
+0D1
+010
+0BD
+0F0
+0F1
+0F1
+001
+010
+0DD
+024
+004
+013
+014
+012
+002
+021
+021
+015
+002
+0E5
+021
+0F0
+0D2
+004
+00F
+0D2
+0CD
+010
+0BE
+003
+0FD
+0DF
+01F
+0E0
+01F
+002
+0DC
+0F0
+01E
+0C1
+0F2
+002
+0DF
+001
+0BF
+020
+0C1
+01F
+0F2
+01F
+0F2
+01D
+0C0
+0B2
+0FE
+000
+010
+00E
+030
+010
+010
+03C
+00D
+00B
+011
+0DF
+0FF
+0D0
+0FF
+0DF
+0FE
+0FF
+0EE
+1AE
+01F
+0E0
+01E
+03E
+00E
+0EE
+0FC
+0FB
+0EE
+0E1
+0F0
+0FE
+02E
+0F0
+1FF
+0F0
+0B1
+001
+010
+03F
+0DE
+0DF
+0E2
+010
+0D2
+0FE
+022
+09F
+0C0
+01F
+0EE
+031
+02C
+0F0
+002
+060
+05D
+002
+01F
+020
+020
+022
+011
+01F
+031
+01F
+041
+041
+020
+013
+040
+02F
+023
+041
+0F0
+00D
+020
+032
+021
+023
+012
+010
+030
+00F
+000
+0FE
+022
+001
+001
+02F
+0F2
+010
+0F2
+03F
+022
+0F2
+0F3
+0F1
+0D2
+0C1
+0F2
+0D0
+011
+003
+023
+021
+00D
+042
+060
+024
+00C
+03E
+00F
+001
+0EF
+0FB
+0C0
+0F3
+001
+0E0
+000
+00F
+0E0
+001
+042
+02E
+000
+010
+01D
+03F
+04E
+00F
+0FD
+0EF
+0EE
+00B
+00D
+0EE
+01F
+00D
+011
+00F
+00B
+0C0
+00F
+00B
+0D0
+0C1
+0FF
+0EE
+021
+05F
+016
+001
+013
+0F4
+0E4
+0F1
+0E3
+0D0
+0EE
+015
+011
+0F3
+0F5
+0DF
+005
+015
+040
+031
+000
+0EE
+031
+001
+00F
+0F3
+00C
+0BC
+002
+00F
+0E0
+0E2
+05F
+00B
+011
+0EA
+021
+030
+01F
+00E
+011
+011
+031
+01F
+0F3
+020
+011
+025
+025
+0F4
+021
+0FE
+006
+0F1
+025
+043
+003
+003
+014
+0C1
+0ED
+0FE
+03B
+01D
+00C
+021
+0ED
+0EE
+023
+0EF
+0EC
+02E
+0F0
+01C
+0E0
+00B
+0DE
+030
+02C
+02F
+0E1
+0F5
+0DF
+0B0
+001
+0F1
+0F0
+0F3
+022
+02F
+010
+121
+112
+000
+031
+02F
+023
+03D
+04D
+012
+002
+001
+041
+110
+031
+0F2
+020
+0F1
+03F
+022
+0F2
+00E
+002
+0F2
+010
+032
+0E4
+035
+011
+01F
+0E2
+016
+002
+002
+012
+050
+05E
+003
+013
+010
+041
+022
+0F3
+0F3
+0F4
+022
+0F4
+00E
+0F0
+0EF
+0CE
+02F
+041
+02E
+0FE
+0E0
+01D
+0EF
+01E
+0EB
+01C
+0FE
+023
+0D2
+0F2
+00F
+020
+00E
+00F
+0E1
+0F3
+0F1
+0F3
+0B3
+0F2
+000
+005
+0C2
+01D
+0F2
+002
+01F
+016
+0F2
+025
+0D0
+0E3
+016
+033
+0C0
+032
+023
+020
+021
+0F1
+022
+051
+0F1
+02E
+052
+0E2
+022
+0D0
+0FE
+00E
+020
+050
+01D
+0FF
+0C0
+011
+011
+041
+01D
+001
+00F
+001
+0F0
+031
+00E
+010
+012
+012
+025
+000
+04F
+04E
+040
+050
+0E0
+0FF
+040
+000
+0C1
+000
+003
+0F3
+020
+0E0
+001
+0E6
+0E3
+0E3
+0D1
+0E2
+005
+01F
+0E0
+02E
+0F1
+00E
+0F1
+00E
+0FB
+01C
+03C
+03C
+03D
+0E0
+00E
+0F0
+0DD
+0DF
+0DC
+0C0
+040
+0CF
+001
+0ED
+002
+022
+036
+044
+012
+010
+051
+012
+024
+01E
+020
+00F
+040
+0D0
+021
+0F1
+0D3
+0D1
+0C1
+002
+020
+0E0
+0F5
+00F
+011
+001
+01B
+012
+020
+031
+0EE
+005
+022
+051
+0F2
+001
+033
+04C
+02F
+014
+041
+01E
+02E
+020
+022
+002
+02F
+0DF
+011
+021
+024
+04E
+00F
+0D0
+013
+0D1
+022
+0F5
+0F2
+0F2
+013
+00F
+0C2
+0FD
+02D
+0FC
+0E0
+0E0
+0FE
+0C0
+0DF
+013
+0EC
+01E
+0FC
+00F
+011
+0C1
+0C1
+00C
+0C1
+030
+0E0
+051
+003
+0E0
+024
+002
+002
+01E
+005
+056
+0EF
+0F3
+004
+0E3
+011
+0F4
+0DF
+0D3
+014
+0D2
+00E
+011
+022
+054
+042
+0F1
+014
+0ED
+001
+03F
+003
+012
+01D
+042
+061
+0EF
+033
+01F
+01E
+001
+0F0
+011
+00E
+0FD
+0EF
+009
+01B
+01E
+0F0
+05F
+01C
+0FF
+0CD
+011
+0E0
+0DF
+0DE
+0D1
+0D0
+0D1
+001
+035
+005
+014
+0E1
+015
+013
+0E0
+0D3
+010
+0D2
+0F2
+00D
+0FE
+001
+02E
+04F
+021
+0FF
+012
+02D
+001
+021
+012
+0A2
+0F3
+006
+0D1
+013
+0E0
+010
+0F0
+020
+0E2
+013
+0F3
+001
+021
+0E3
+0BE
+0A1
+0EC
+0E1
+0BF
+010
+00F
+0AE
+0DE
+01C
+0C4
+0ED
+0BF
+0BF
+0DE
+0F1
+0D1
+0F3
+0C1
+0D0
+0E3
+0FE
+0FB
+01E
+00D
+00D
+031
+030
+01E
+040
+029
+0EC
+000
+0EE
+0E1
+0C2
+0FF
+02E
+0B1
+0FD
+0B0
+0CE
+00D
+0FF
+0DF
+01C
+03C
+0DC
+0FB
+02F
+01C
+00D
+0D0
+00B
+0EF
+000
+0DD
+01F
+0DD
+0DD
+0E0
+0D2
+024
+021
+032
+02E
+00E
+031
+0F4
+0F2
+01F
+011
+000
+031
+066
+0FE
+031
+014
+044
+04F
+03F
+01F
+04E
+00F
+03E
+01E
+02E
+02F
+021
+0F3
+012
+0F4
+030
+0F1
+0E3
+0E0
+0EF
+0EF
+032
+006
+0D1
+032
+006
+0F4
+0C2
+023
+011
+024
+001
+017
+020
+012
+011
+0C3
+013
+0DC
+0F2
+0F1
+023
+000
+020
+0F1
+0D0
+03F
+0D1
+0F1
+0EF
+042
+0F1
+002
+001
+0F1
+012
+024
+0FF
+033
+0E1
+015
+0F3
+0F1
+0C3
+0DA
+0FF
+04F
+000
+0ED
+0C1
+0B3
+0EE
+0A3
+023
+0E2
+0DD
+1BB
+10C
+1D0
+1C2
+1EF
+102
+1F2
+1B0
+1F0
+15E
+1F2
+1EE
+110
+1FD
+110
+1ED
+1FC
+10E
+120
+130
+1E4
+10F
+11F
+1EE
+1D2
+1ED
+1E2
+1DD
+1FB
+100
+011
+00F
+0DF
+00F
+00D
+00E
+0EF
+011
+03F
+0DF
+0E1
+00D
+0EE
+01D
+0E1
+0CE
+0F3
+01E
+011
+020
+01F
+05E
+054
+0E0
+001
+031
+02F
+063
+0E3
+04D
+040
+0EE
+002
+020
+06F
+014
+022
+02F
+0F0
+0E3
+013
+0E3
+0E0
+005
+001
+011
+012
+0D3
+0E0
+030
+05E
+01F
+03E
+002
+04D
+052
+04F
+01E
+00B
+0DE
+00F
+00E
+02E
+0FC
+01C
+0E1
+001
+0FF
+032
+0CD
+0E1
+0DE
+0DF
+0CE
+01E
+0B0
+0DF
+00E
+0F4
+0D0
+003
+0E0
+0E0
+02D
+0F1
+0E4
+010
+0F1
+0D2
+0F1
+014
+05E
+021
+02F
+034
+050
+04F
+01F
+0E2
+032
+0F1
+0E1
+0E0
+0EE
+0EF
+0EE
+0E1
+09E
+0D0
+000
+0DE
+02F
+0DC
+0B0
+0BC
+01E
+020
+0FE
+00F
+0F1
+000
+053
+022
+010
+033
+0C0
+00E
+0D1
+021
+051
+023
+051
+011
+001
+024
+00D
+052
+013
+042
+01E
+0DD
+02F
+07F
+012
+0F1
+054
+02C
+024
+035
+012
+01F
+031
+05F
+004
+033
+01D
+043
+023
+010
+0D4
+0E3
+0D2
+013
+001
+025
+0E1
+023
+013
+002
+041
+033
+010
+0F4
+041
+02E
+01D
+01F
+0EA
+0EB
+0EE
+0DD
+002
+0F0
+0C3
+0D2
+0D0
+011
+0E2
+0E0
+0EF
+0F1
+0D1
+0F0
+0D2
+0C1
+0D0
+00E
+041
+0FF
+0DF
+003
+0CE
+016
+011
+0E3
+002
+0D3
+02F
+02F
+0E5
+0C5
+011
+002
+0E3
+0D2
+0E5
+024
+011
+010
+0F4
+012
+012
+000
+000
+0F1
+023
+000
+021
+041
+04E
+021
+0E1
+014
+0C2
+006
+020
+010
+0C3
+0F4
+0F5
+030
+011
+020
+000
+051
+0E2
+051
+0E1
+043
+001
+042
+0EE
+0E0
+002
+012
+021
+0B1
+0F2
+003
+047
+0C2
+012
+010
+0D1
+013
+0F1
+0E3
+02E
+0E1
+062
+043
+02D
+001
+023
+0FC
+0F6
+032
+0F3
+0EF
+01E
+0C2
+0F3
+0EF
+0CE
+010
+0C0
+01E
+0E2
+0E1
+0F0
+01F
+00B
+0C1
+0F3
+0F1
+00C
+013
+0D1
+0D0
+0B1
+010
+021
+0C1
+02F
+0AF
+0EB
+011
+0D1
+0DD
+0F0
+0F2
+00E
+02E
+0F1
+03D
+00E
+011
+020
+023
+032
+01F
+024
+052
+01E
+022
+021
+040
+0EF
+015
+04D
+01F
+011
+05E
+033
+0D1
+0F3
+03D
+041
+03E
+0E2
+001
+011
+0FF
+00F
+003
+003
+0A2
+0F1
+004
+022
+01C
+020
+000
+032
+010
+0F1
+001
+0EC
+03C
+03F
+0FC
+00D
+00B
+000
+00F
+00E
+04D
+000
+00D
+0F3
+0ED
+0F3
+0FF
+0FF
+0DB
+0CD
+010
+011
+0E1
+043
+020
+0F2
+014
+034
+00F
+0F2
+02F
+01E
+02E
+0D3
+02F
+013
+0D3
+011
+0E2
+014
+0D0
+025
+0D2
+00D
+02F
+042
+040
+060
+030
+02F
+003
+023
+061
+0F1
+023
+011
+011
+010
+0A2
+0F2
+001
+0E2
+0D1
+03D
+02E
+03F
+02F
+01D
+05E
+01E
+0F3
+000
+02B
+011
+01E
+010
+016
+0F4
+015
+000
+021
+0F6
+011
+0E2
+01F
+0F1
+0FE
+023
+01F
+0F2
+042
+00C
+00F
+030
+030
+0F3
+0F2
+040
+012
+02F
+011
+022
+05E
+0D0
+005
+001
+032
+014
+011
+034
+000
+01E
+0FE
+014
+043
+01D
+0D2
+0E1
+0C5
+02E
+001
+000
+0F2
+0DD
+0FF
+04E
+01F
+02E
+02C
+032
+021
+01E
+000
+00E
+0D0
+00E
+0F1
+04F
+0EF
+04E
+000
+0CE
+00E
+00D
+00F
+00F
+02F
+0FF
+0FD
+01F
+0FD
+0ED
+0FE
+030
+003
+01B
+01D
+0F3
+0D0
+00D
+01D
+0FC
+0FC
+0F0
+011
+01F
+010
+0FC
+0F1
+00C
+0E3
+01D
+02F
+0CD
+0BE
+0F1
+0E0
+01B
+0C3
+0ED
+0F1
+011
+000
+021
+042
+01F
+00D
+0F3
+001
+03E
+02C
+010
+0F0
+041
+0DD
+03E
+03E
+02F
+034
+012
+02E
+0EF
+003
+0FE
+023
+010
+001
+026
+015
+0E0
+0DF
+012
+013
+0E2
+001
+002
+0E2
+03F
+032
+05E
+02F
+02E
+0FF
+02C
+03D
+0EE
+00F
+00C
+00F
+010
+04E
+02E
+010
+01F
+000
+0D1
+0F1
+0F2
+0ED
+0C0
+0FC
+0F2
+0FF
+0E0
+005
+0F1
+0F6
+023
+0E5
+023
+042
+0CE
+017
+033
+0FF
+000
+0F5
+0E3
+0CF
+0E0
+0ED
+0EB
+0FE
+0CE
+0D0
+0EF
+0DE
+012
+00F
+0DE
+011
+0A0
+0D0
+0F1
+0D1
+0FC
+002
+0C2
+0AE
+00F
+041
+0CF
+0F3
+021
+0C1
+014
+043
+000
+00D
+020
+003
+0DF
+0D2
+031
+043
+010
+0FE
+0FE
+011
+0F1
+010
+003
+0F0
+004
+0FD
+00E
+0F6
+0F4
+012
+0FF
+0E1
+022
+0F2
+041
+0E4
+00F
+021
+0CF
+0F2
+02F
+012
+0DE
+0EF
+0FB
+0FF
+021
+0F2
+00F
+01E
+0E0
+00F
+0CD
+001
+0C0
+01A
+0DF
+001
+0CA
diff -ruN a/tests/cases/holdoff/setup.hex b/tests/cases/holdoff/setup.hex
--- a/tests/cases/holdoff/setup.hex
+++ b/tests/cases/holdoff/setup.hex
@@ -0,0 +1,21 @@
+10000002E200
+10010CCCCD47
+1002001F40DF
+100300000141
+10047C25BEE7
+1005001A63D8
+100600000000
+100700000000
+1108FFFDC200
+1109199998D9
+110A001F39F8
+110B00000141
+110C8B9291BB
+110D0008ECEC
+110EFFFFFFFF
+110F00000007
+000720000000
+001000000001
+001100000002
+000100000001
+FFFFFFFFFFFF
