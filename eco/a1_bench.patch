--- a/tb/vc1_vlc_tb.sv
+++ b/tb/vc1_vlc_tb.sv
@@ -27,6 +27,7 @@
   localparam int BOTH_RESET = 5;
   localparam int MEASURE = 6;
   localparam int WATCHDOG = 7;
+  localparam int STALL_CHECK = 8;
   localparam int AFTER_TAKEN = 0;
   localparam int IN_HANDSHAKE = 1;
   localparam int WHEN_STALLED = 2;
@@ -86,6 +87,7 @@
   logic [63:0]  ctl_mem [CTL_MAX];
 
   string test_name;
+  string case_dir;
   int    n_in;
   int    n_phases;
   int    phase_start [PHASES];
@@ -169,6 +171,14 @@
   int    n_measure;
   bit    mb_trace;
 
+  // macroblocks taken in an f_tready gap, which the stall limit sets
+  int    stall_state;
+  int    stall_expect;
+  int    stall_settle;
+  int    stall_count;
+  int    stall_last_cycle;
+  bit    stall_gap_seen;
+
   // core-side presentation
   int    rec;
   bit    core_running;
@@ -207,13 +217,13 @@
       pic_mem[k] = '0;
     for (k = 0; k < CTL_MAX; k++)
       ctl_mem[k] = '0;
-    path = {"tests/cases/", test_name, "_in.hex"};
+    path = {case_dir, "/", test_name, "_in.hex"};
     $readmemh(path, in_mem);
-    path = {"tests/cases/", test_name, "_exp.hex"};
+    path = {case_dir, "/", test_name, "_exp.hex"};
     $readmemh(path, exp_mem);
-    path = {"tests/cases/", test_name, "_pic.hex"};
+    path = {case_dir, "/", test_name, "_pic.hex"};
     $readmemh(path, pic_mem);
-    path = {"tests/cases/", test_name, "_ctl.hex"};
+    path = {case_dir, "/", test_name, "_ctl.hex"};
     $readmemh(path, ctl_mem);
 
     for (p = 0; p < PHASES; p++) begin
@@ -448,6 +458,16 @@
             measure_start_cycle[j] = core_cycle;
           end
         end
+        // argument a: macroblocks taken after this record while the gap that starts
+        // here lasts; b: cycles with none taken before the gap ends
+        STALL_CHECK: begin
+          stall_state = 1;
+          stall_expect = ev_a[e];
+          stall_settle = ev_b[e];
+          stall_count = 0;
+          stall_last_cycle = core_cycle;
+          stall_gap_seen = 1'b0;
+        end
         default: ;
       endcase
     end
@@ -456,6 +476,10 @@
   task automatic mb_beat_taken();
     int j;
     mb_taken++;
+    if (stall_state == 1) begin
+      stall_count++;
+      stall_last_cycle = core_cycle;
+    end
     if (mb_trace)
       $display("INFO macroblock %0d taken in core cycle %0d", mb_taken, core_cycle);
     for (j = 0; j < n_measure; j++) begin
@@ -558,6 +582,12 @@
     core_handshake = 1'b0;
     core_running = 1'b0;
     n_measure = 0;
+    stall_state = 0;
+    stall_expect = 0;
+    stall_settle = 0;
+    stall_count = 0;
+    stall_last_cycle = 0;
+    stall_gap_seen = 1'b0;
     q_low_cycles = 0;
     for (int j = 0; j < MEASURES; j++) begin
       measure_state[j] = 0;
@@ -675,6 +705,19 @@
     end
   endtask
 
+  task automatic stall_check_end();
+    stall_state = 2;
+    $display("INFO stall check: %0d macroblocks taken in the f_tready gap (expected %0d), %0d %s",
+             stall_count, stall_expect, core_cycle - stall_last_cycle,
+             "cycles before its end");
+    if (stall_count != stall_expect)
+      fail($sformatf("stall check: %0d macroblocks taken in the f_tready gap, expected %0d",
+                     stall_count, stall_expect));
+    if (core_cycle - stall_last_cycle < stall_settle)
+      fail($sformatf("stall check: a macroblock taken %0d cycles before the gap ended",
+                     core_cycle - stall_last_cycle));
+  endtask
+
   task automatic next_ready();
     if (fab_forced_high > 0) begin
       fab_forced_high--;
@@ -688,6 +731,8 @@
     end
     if (low_left > 1 && low_until > 0 && q_low_cycles >= low_until)
       low_left = 1;
+    if (stall_state == 1 && low_active)
+      stall_gap_seen = 1'b1;
     if (low_left > 0) begin
       low_left--;
       if (low_left == 0) begin
@@ -696,6 +741,8 @@
         if (low_until > 0 && q_low_cycles < low_until)
           fail($sformatf("f_tready gap ended before q_tready was low %0d cycles", low_until));
         low_until = 0;
+        if (stall_state == 1 && stall_gap_seen)
+          stall_check_end();
       end
       f_tready = 1'b0;
       return;
@@ -1014,6 +1061,8 @@
         fail($sformatf("fab reset %0d lost %0d words", e, fab_event_words[e]));
     end
     check_status_order();
+    if (stall_state == 1)
+      fail("stall check did not complete");
     $display("INFO received %0d header, %0d data, %0d status words; %0d beats taken",
              n_by_dest[0], n_by_dest[1], n_by_dest[2], q_taken);
     if (n_measure > 0) begin
@@ -1051,6 +1100,8 @@
     started = 1'b0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "tests/cases";
     mb_trace = $test$plusargs("mb_trace");
     load_case();
     started = 1'b1;
--- a/tests/a1_cases.py
+++ b/tests/a1_cases.py
@@ -0,0 +1,462 @@
+"""Writes revision A1's bench cases from the reference model."""
+
+import argparse
+import json
+import os
+import sys
+
+GENERATED = "generated by tests/a1_cases.py"
+
+# control event beyond those of scripts/gen_cases.py
+STALL_CHECK = 8
+
+cases = None
+model = None
+
+
+def load(root, status):
+    global cases, model
+    sys.path.insert(0, os.path.join(root, "scripts"))
+    sys.path.insert(0, os.path.join(root, "model"))
+    import gen_cases
+    import vc1_vlc_model
+    cases = gen_cases
+    model = vc1_vlc_model
+    model.REVISION = status
+    cases.GENERATED = GENERATED
+
+
+# macroblocks
+
+def empty_blocks():
+    return [[0] * 64 for _ in range(6)]
+
+
+def coef_modes(cfg, beat, blocks):
+    mb = model.Macroblock(beat, model.coef_beats(blocks))
+    model.code_macroblock(mb, cfg, model.EscapeState())
+    return [code.mode for code in mb.codes if code.kind == "coef"]
+
+
+def clean_mb(rng, cfg, styles=("sparse", "medium")):
+    """A random inter macroblock whose codes use no escape mode 3."""
+    while True:
+        beat, blocks = cases.random_mb(rng, cfg, 0, list(styles), intra_share=0.0)
+        if 3 not in coef_modes(cfg, beat, blocks):
+            return beat, blocks
+
+
+def escape_level(ac, run, last):
+    for level in range(2047, 0, -97):
+        if cases.classify(ac, run, level, last) == 3:
+            return level
+    raise ValueError("no escape mode 3 level at run %d" % run)
+
+
+def pair_mb(rng, cfg, lanes, others=True):
+    """An inter macroblock whose block 5 holds two levels, coded in one cycle on lanes 0
+    and 1; lanes names those that carry escape mode 3. Blocks 0 to 4 hold codes without
+    escape mode 3 when others is set, and nothing otherwise."""
+    ac = model.AC_SETS[cfg.inter_set]
+    if others:
+        beat, blocks = clean_mb(rng, cfg)
+        beat &= ~(3 << (72 + 10))
+    else:
+        beat = model.make_mb(rng.getrandbits(64), rng.randint(1, 40), 0)
+        blocks = empty_blocks()
+    order = model.SCAN_ORDERS[3]
+    levels = [0] * 64
+    for lane in range(2):
+        last = lane
+        if lane in lanes:
+            level = escape_level(ac, 0, last)
+        else:
+            level = 1
+        levels[order[lane]] = -level if rng.random() < 0.5 else level
+    blocks[5] = levels
+    modes = coef_modes(cfg, beat, blocks)
+    assert modes[-2:] == [3 if lane in lanes else 0 for lane in range(2)]
+    assert modes[:-2].count(3) == 0
+    return beat, blocks
+
+
+def p_config(rng, width, height, **fixed):
+    values = dict(ptype=1, pqindex=rng.randint(1, 31), transacfrm=rng.randint(0, 2),
+                  width=width, height=height, plane_enable=0,
+                  esc_level_bits=rng.randint(1, 11), esc_run_code=rng.randint(0, 3))
+    values.update(fixed)
+    return model.make_config(**values)
+
+
+def planes_of(rng, width, height):
+    return [cases.plane_pattern(rng, width, height, "random") for _ in range(4)]
+
+
+def with_flags(beat, flags):
+    return (beat & ~(15 << 96)) | (flags & 15) << 96
+
+
+def quiet(run, index, cycles):
+    """Idle cycles before record index."""
+    run.records[index] |= min(cycles, 255) << 136
+
+
+# runs
+
+def run_flags():
+    run = cases.Run("a1_flags", 91, "escape mode 3 flag: one code on either lane in the last "
+                    "block, pictures that follow, late status words, a core reset")
+    rng = run.rng
+    run.event(cases.READY_RANDOM, 0, 100, 1)
+    run.event(cases.WATCHDOG, 0, 300)
+
+    # one code in the last block, alone on lane 1, then on lane 0, then on both; each
+    # followed by a picture with none
+    for lanes in ((1,), (0,), (0, 1)):
+        cfg_word = p_config(rng, 2, 1)
+        cfg = model.Config(cfg_word)
+        mbs = [clean_mb(rng, cfg), pair_mb(rng, cfg, lanes)]
+        run.picture(cfg_word, [cases.codeword(rng.getrandbits(64), 24)], mbs)
+        cfg_word = p_config(rng, 2, 1)
+        cfg = model.Config(cfg_word)
+        run.picture(cfg_word, [cases.codeword(rng.getrandbits(64), 9)],
+                    [clean_mb(rng, cfg) for _ in range(2)])
+
+    # The plane codes keep a picture's header, and so its status word, open while
+    # the next tiny picture's codes reach the packer.
+    for first, second in (((1,), ()), ((), (0,))):
+        width, height = 8, 6
+        planes = planes_of(rng, width, height)
+        cfg_word = p_config(rng, width, height, plane_enable=15)
+        cfg = model.Config(cfg_word)
+        mbs = []
+        for k in range(width * height):
+            if k == width * height - 1 and first:
+                beat, blocks = pair_mb(rng, cfg, first, others=False)
+            else:
+                beat = model.make_mb(rng.getrandbits(64), rng.randint(1, 20), 0)
+                blocks = empty_blocks()
+            mbs.append((with_flags(beat, cases.flags_of(planes, k // width, k % width)), blocks))
+        header = [cases.codeword(rng.getrandbits(64), 40)] + [cases.mark(p) for p in range(4)]
+        run.picture(cfg_word, header, mbs)
+        cfg_word = p_config(rng, 1, 1)
+        cfg = model.Config(cfg_word)
+        if second:
+            mb = pair_mb(rng, cfg, second, others=False)
+        else:
+            mb = clean_mb(rng, cfg)
+        run.picture(cfg_word, [cases.codeword(rng.getrandbits(64), 0)], [mb])
+
+    # A core reset in a picture whose escape mode 3 codes have reached the packer,
+    # while the picture before it, with codes of its own, waits for its plane codes.
+    width, height = 8, 6
+    planes = planes_of(rng, width, height)
+    cfg_word = p_config(rng, width, height, plane_enable=15)
+    cfg = model.Config(cfg_word)
+    mbs = []
+    for k in range(width * height):
+        if k == width * height - 1:
+            beat, blocks = pair_mb(rng, cfg, (0, 1), others=False)
+        else:
+            beat = model.make_mb(rng.getrandbits(64), rng.randint(1, 20), 0)
+            blocks = empty_blocks()
+        mbs.append((with_flags(beat, cases.flags_of(planes, k // width, k % width)), blocks))
+    run.picture(cfg_word, [cases.mark(p) for p in range(4)], mbs)
+    cfg_word = p_config(rng, 4, 1)
+    cfg = model.Config(cfg_word)
+    mbs = [pair_mb(rng, cfg, (1,)), pair_mb(rng, cfg, (0,)), clean_mb(rng, cfg),
+           clean_mb(rng, cfg)]
+    start = run.here()
+    run.picture(cfg_word, [cases.codeword(rng.getrandbits(64), 30)], mbs)
+    mb_records = [k for k in range(start, run.here())
+                  if (run.records[k] >> 128) & 15 == model.MB]
+    run.event(cases.CORE_RESET, mb_records[2], cases.AFTER_TAKEN, 20)
+
+    # after the reset both tags start clear
+    run.new_phase()
+    for lanes in ((), (), (1,), ()):
+        cfg_word = p_config(rng, 2, 1)
+        cfg = model.Config(cfg_word)
+        mbs = [clean_mb(rng, cfg), pair_mb(rng, cfg, lanes) if lanes else clean_mb(rng, cfg)]
+        header = [cases.codeword(0xC0DE1 + run.here(), 20)]
+        run.picture(cfg_word, header, mbs)
+    cfg_word = p_config(rng, 1, 1)
+    run.picture(cfg_word, [cases.codeword(0xA1F1A9, 24)], [clean_mb(rng, model.Config(cfg_word))])
+    return run
+
+
+def one_word_picture(run, width, height, header):
+    """A P picture whose macroblocks each send one 64-bit header codeword."""
+    rng = run.rng
+    cfg_word = p_config(rng, width, height)
+    mbs = [(model.make_mb(rng.getrandbits(64), 64, 0), empty_blocks())
+           for _ in range(width * height)]
+    start = run.here()
+    run.picture(cfg_word, header, mbs)
+    return start, [k for k in range(start, run.here()) if (run.records[k] >> 128) & 15 == model.MB]
+
+
+# Words past the memory with f_tready low: 32 in the crossing buffer and one in
+# the f_ register.
+PAST_MEMORY = 33
+
+# Macroblocks taken in the gap of the stall check, counted from 0. The words of
+# macroblocks 1 to 137 fill the crossing buffer, the f_ register and the 104 words
+# in use, the word of macroblock 138 is held in the merge, and four more are taken
+# before q_tready stays low. Macroblocks 1 to 3 came before the gap.
+STALL_MACROBLOCKS = 104 + PAST_MEMORY + 1 + 4 - 3
+
+
+def words(bit_string):
+    return (len(bit_string) + 63) // 64
+
+
+def code_picture(cfg_word, header, mbs):
+    beats = [(model.CONFIG, 1, cfg_word)]
+    beats += [(kind, 1 if n == len(header) - 1 else 0, data)
+              for n, (kind, data) in enumerate(header)]
+    for beat, blocks in mbs:
+        beats.append((model.MB, 0, beat))
+        beats += [(model.COEF, 1 if n == 47 else 0, data)
+                  for n, data in enumerate(model.coef_beats(blocks))]
+    beats.append((model.PICTURE_END, 1, 0))
+    return model.parse_pictures(beats)[0]
+
+
+def queued_pair(run, flags):
+    """Two pictures whose status words are formed while the stall is up, so that both
+    wait in the status queue; flags gives their escape mode 3 use. The first waits for
+    its plane codes, and the second has no header bits and a short data segment. With
+    f_tready low from the first's CONFIG beat, the first's last header word brings the
+    words in use to exactly 104."""
+    rng = run.rng
+    width, height = 16, 12
+    planes = planes_of(rng, width, height)
+    first_cfg = p_config(rng, width, height, plane_enable=15)
+    cfg = model.Config(first_cfg)
+    header = [cases.mark(p) for p in range(4)]
+    if flags[0]:
+        last_mb = pair_mb(rng, cfg, (1,), others=False)
+    else:
+        last_mb = clean_mb(rng, cfg, ("sparse",))
+    second_cfg = p_config(rng, 1, 1)
+    second_header = [cases.codeword(0, 0)]
+    if flags[1]:
+        second_mb = pair_mb(rng, model.Config(second_cfg), (0,), others=False)
+    else:
+        second_mb = clean_mb(rng, model.Config(second_cfg), ("sparse",))
+    second = code_picture(second_cfg, second_header, [second_mb])
+
+    # Each of the first macroblocks sends one 64-bit word, and their count sets the
+    # words of the gap.
+    def first_mbs(count):
+        mbs = []
+        for k in range(width * height - 1):
+            beat = model.make_mb(rng.getrandbits(64), 64 if k < count else 0, 0)
+            mbs.append((beat, empty_blocks()))
+        mbs.append(last_mb)
+        return [(with_flags(beat, cases.flags_of(planes, k // width, k % width)), blocks)
+                for k, (beat, blocks) in enumerate(mbs)]
+
+    first = code_picture(first_cfg, header, first_mbs(0))
+    count = 104 + PAST_MEMORY - words(first.header_bits) - words(first.data_bits)
+    count -= words(second.data_bits)
+    mbs = first_mbs(count)
+    first = code_picture(first_cfg, header, mbs)
+    total = words(first.data_bits) + words(first.header_bits) + words(second.data_bits)
+    assert 0 <= count < width * height and total == 104 + PAST_MEMORY
+    assert first.esc3_used == bool(flags[0]) and second.esc3_used == bool(flags[1])
+    start = run.here()
+    run.picture(first_cfg, header, mbs)
+    quiet(run, start, 255)
+    run.event(cases.READY_LOW, start, 9600, 0)
+    run.picture(second_cfg, second_header, [second_mb])
+    # a picture with no data words while the gap ends and the memory empties
+    empty = [(model.make_mb(rng.getrandbits(64), 0, 0), empty_blocks()) for _ in range(30)]
+    run.picture(p_config(rng, 6, 5), [cases.codeword(rng.getrandbits(64), 12)], empty)
+
+
+def run_stall():
+    run = cases.Run("a1_stall", 92, "stall at 104 words in use, two status words queued with "
+                    "different escape mode 3 flags")
+    rng = run.rng
+    run.event(cases.READY_RANDOM, 0, 100, 1)
+    run.event(cases.WATCHDOG, 0, 300)
+
+    # One data word a macroblock. The gap starts with the memory empty, so the words
+    # in use are counted by the macroblocks taken until the input stops.
+    start, mb_records = one_word_picture(run, 16, 9, [cases.codeword(0xA1A1, 16)])
+    quiet(run, start, 200)
+    run.event(cases.READY_LOW, mb_records[3], 6000, 0)
+    run.event(STALL_CHECK, mb_records[3], STALL_MACROBLOCKS, 400)
+
+    queued_pair(run, (1, 0))
+    queued_pair(run, (0, 1))
+    cfg_word = p_config(rng, 1, 1)
+    run.picture(cfg_word, [cases.codeword(0xA1D0E, 20)], [clean_mb(rng, model.Config(cfg_word))])
+    return run
+
+
+def run_rate():
+    run = cases.Run("a1_rate", 93, "worst-case macroblocks with f_tready withheld: the memory at "
+                    "the stall limit, then random gaps")
+    rng = run.rng
+    run.event(cases.READY_RANDOM, 0, 100, 1)
+    run.event(cases.WATCHDOG, 0, 200)
+    width, height = 6, 7
+    cfg_word = model.make_config(ptype=2, pqindex=20, transacfrm=2, transacfrm2=1, transdctab=0,
+                                 width=width, height=height, plane_enable=15,
+                                 esc_level_bits=11, esc_run_code=3)
+    cfg = model.Config(cfg_word)
+    planes = [cases.plane_pattern(rng, width, height) for _ in range(4)]
+    header = [cases.codeword(rng.getrandbits(64), 33), cases.mark(2), cases.mark(0),
+              cases.codeword(rng.getrandbits(64), 64), cases.mark(1), cases.mark(3)]
+    mbs = [cases.worst_mb(rng, cfg, cases.flags_of(planes, i, j), 7150) for i in range(height)
+           for j in range(width)]
+    start = run.here()
+    run.picture(cfg_word, header, mbs)
+    mb_records = [k for k in range(start, run.here()) if (run.records[k] >> 128) & 15 == model.MB]
+    run.event(cases.MEASURE, mb_records[4], 6, 0)
+    # a gap long enough to hold the memory at the stall limit, then the fabric takes
+    # every word again
+    run.event(cases.READY_LOW, mb_records[11], 2500, 0)
+    run.event(cases.MEASURE, mb_records[11], 24, 1 | 208 << 8)
+    # the next picture under random gaps
+    cfg_word = model.make_config(ptype=1, pqindex=6, transacfrm=0, width=width, height=height,
+                                 plane_enable=5, esc_level_bits=9, esc_run_code=2)
+    cfg = model.Config(cfg_word)
+    planes = [cases.plane_pattern(rng, width, height) for _ in range(4)]
+    mbs = [cases.worst_mb(rng, cfg, cases.flags_of(planes, i, j), 7150) for i in range(height)
+           for j in range(width)]
+    start = run.here()
+    run.picture(cfg_word, [cases.mark(0), cases.codeword(rng.getrandbits(64), 52),
+                           cases.mark(2)], mbs)
+    run.event(cases.READY_RANDOM, start + 1, 70, 6)
+    cfg_word = model.make_config(ptype=0, pqindex=3, width=2, height=2)
+    cfg = model.Config(cfg_word)
+    mbs = [cases.random_mb(rng, cfg, 0, ["medium"]) for _ in range(4)]
+    start = run.here()
+    run.picture(cfg_word, [cases.codeword(0x5EED, 16)], mbs)
+    run.event(cases.READY_RANDOM, start, 100, 1)
+    return run
+
+
+def joined(name, parts):
+    """One run made of whole single-phase runs, one after another with no reset
+    between them: their records and pictures in order, their control events on the
+    same records, and a watchdog that is the sum of theirs. The expected words come
+    from the model over the joined beats, as for any run."""
+    run = cases.Run(name, 0, "%s joined: %s" % (" and ".join(part.name for part in parts),
+                                                   parts[-1].note))
+    watchdog = 0
+    for part in parts:
+        if len(part.phases) != 1 or part.unchecked:
+            raise ValueError("%s: run %s has more than one phase" % (name, part.name))
+        offset = run.here()
+        run.records.extend(part.records)
+        run.phases[0].extend(part.phases[0])
+        for word in part.events:
+            kind = word & 15
+            record = (word >> 4) & 0xFFFFF
+            if kind == cases.WATCHDOG:
+                watchdog += (word >> 24) & 0xFFFFF
+                continue
+            if record + offset >= 1 << 20:
+                raise ValueError("%s: record %d out of the event field" % (name, record + offset))
+            run.events.append((word & ~(0xFFFFF << 4)) | (record + offset) << 4)
+    run.event(cases.WATCHDOG, 0, watchdog)
+    return run
+
+
+def runs():
+    """Every run by name: A1's own, the A0 runs of scripts/gen_cases.py, and the
+    joined runs of the sign-off bench."""
+    return {
+        "a1_stall": run_stall,
+        "a1_rate": run_rate,
+        "a1_flags": run_flags,
+        "workload": cases.run_workload,
+        "codes_a": lambda: cases.run_codes("codes_a", 1, 40, 70),
+        "codes_b": lambda: cases.run_codes("codes_b", 2, 40, 90),
+        "escape": cases.run_escape,
+        "bitplane": cases.run_bitplane,
+        "bigplane": lambda: cases.run_bigplane(120, 20),
+        "fifo": cases.run_fifo,
+        "reset_core": lambda: cases.reset_run("reset_core", 71, cases.CORE_RESET),
+        "reset_fab": lambda: cases.reset_run("reset_fab", 72, cases.FAB_RESET),
+        "reset_both": lambda: cases.reset_run("reset_both", 73, cases.BOTH_RESET),
+        "mixed": cases.run_mixed,
+        "tiny": cases.run_tiny,
+        "codes": lambda: joined("codes", [cases.run_codes("codes_a", 1, 40, 70),
+                                          cases.run_codes("codes_b", 2, 40, 90)]),
+        "planes": lambda: joined("planes", [cases.run_bitplane(),
+                                            cases.run_bigplane(120, 20)]),
+        "fabric": lambda: joined("fabric", [cases.run_fifo(),
+                                            cases.reset_run("reset_fab", 72,
+                                                            cases.FAB_RESET)]),
+    }
+
+
+# The runs of the sign-off bench, at most twelve within its time: A1's three, and
+# every A0 run, codes_a with codes_b, bitplane with bigplane and fifo with
+# reset_fab joined into one run each, so that the bitplane coder and the fab reset
+# are in sign-off's bench, mutants and gate-level runs as they are in A0's.
+SIGNOFF_RUNS = ["a1_stall", "a1_rate", "a1_flags", "workload", "codes", "escape", "planes",
+                "fabric", "reset_core", "reset_both", "mixed", "tiny"]
+
+
+def write_design(root, source, path):
+    """design.json of the A1 copy: its RTL, bench and cases under source, which is
+    relative to the repository."""
+    with open(os.path.join(root, "design.json")) as handle:
+        design = json.load(handle)
+    design["files"] = [source + "/" + name for name in design["files"]]
+    bench = design["bench"]
+    bench["files"] = [source + "/" + name for name in bench["files"]]
+    bench["data"] = [source + "/tests/cases"]
+    bench["plusargs"] = ["+test=%s +cases=%s/tests/cases" % (name, source)
+                         for name in SIGNOFF_RUNS]
+    with open(path, "w") as handle:
+        json.dump(design, handle, indent=2)
+        handle.write("\n")
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--root", required=True, help="the repository, for model/ and scripts/")
+    parser.add_argument("--out", required=True, help="folder of the case files")
+    parser.add_argument("--only", help="write this run alone")
+    parser.add_argument("--status", choices=["A0", "A1"], default="A1",
+                        help="status words of this revision, A0 for A1 without its flag")
+    parser.add_argument("--design", nargs=2, metavar=("SOURCE", "PATH"),
+                        help="also write PATH, the design.json of the copy at SOURCE")
+    args = parser.parse_args()
+    root = os.path.abspath(args.root)
+    load(root, args.status)
+    os.makedirs(args.out, exist_ok=True)
+    readme = ["Bench case files of revision A1, %s, with the status words" % GENERATED,
+              "of revision %s." % args.status, "",
+              "The formats are those of the A0 cases. Event kind 8 counts the macroblocks",
+              "taken in the f_tready gap that starts at its record: 43:24 the count, 63:44",
+              "the cycles with none taken before the gap ends.", ""]
+    for name, make in runs().items():
+        if args.only and name != args.only:
+            continue
+        run = make()
+        cases.mark_phase_starts(run)
+        results = run.write(args.out)
+        escape = sum(1 for _, pictures in results for picture in pictures if picture.esc3_used)
+        pictures = sum(len(p) for _, p in results)
+        words = sum(len(s[t]) for s, _ in results for t in range(3))
+        line = "%-11s %3d pictures, %3d with escape mode 3, %6d words: %s" % (
+            run.name, pictures, escape, words, run.note)
+        print(line)
+        readme.append(line)
+    if not args.only:
+        cases.write_lines(os.path.join(args.out, "README"), readme, "")
+    if args.design:
+        write_design(root, *args.design)
+
+
+if __name__ == "__main__":
+    main()
