diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -88,12 +88,134 @@
 functional clocks, apb_rst_n: 20 ns), except in the one test that holds
 ``rst_n`` low to make accesses during it.
 
+Frame count
+===========
+
+``FRAMECNT`` (release 1.1) is checked against a model that the bench keeps from
+the ports alone. Every own beat 7 on ``res_out`` marks its frame's insertion
+edge, the ``clk`` edge after which ``res_out`` shows it. A reset of the ``clk``
+domain empties the list, so the frames whose beat 7 leaves between the fall of
+``rst_n`` and the domain's reset are dropped with it. West beats never enter
+the list, whatever their tag.
+
+The bench cannot see the ``clk`` edge that takes an access. It is no earlier
+than the first ``clk`` edge after the rise of ``apb_psel`` and no later than the
+last ``clk`` edge before ``apb_pready`` is sampled at 1. Every ``FRAMECNT`` read
+is therefore checked against a range:
+
+* at least the frames inserted at least three edges before the first edge that
+  can take the read and not before the last edge that can have taken the last
+  write,
+* at most the frames inserted at least three edges before the last edge that
+  can take the read and not before the first edge that can have taken the last
+  write.
+
+Where no frame is inserted inside those windows, the range is one value and the
+check is exact. That holds for every read on a quiet block, for the read that
+ends every run, and for the reads after each reset. Reads while frames leave are
+bounded, and each run prints how many of its reads were exact and how many
+bounded. A read that completes across a fall of ``rst_n`` may return the count
+from before the reset. A write that ``apb_rst_n`` cut off may have cleared the
+count or not.
+
+The same-edge rules (interface specification, section Where requests meet) are
+checked by a sweep in ``+test=framecnt``. A frame is queued on a quiet block and
+one access is started so that an event of the frame lands a chosen number of
+``clk`` edges (the offset) after the first ``clk`` edge that follows the
+access's setup edge. The clocks are generated in whole picoseconds, so the bench
+computes that edge exactly. It starts accesses only on ``apb_clk`` edges after
+which the next four ``apb_clk`` edges come the same numbers of ``clk`` edges later
+in every trial, so that the offset is the same whichever of them starts the
+crossing. Where the ``apb_clk`` period is not a whole number of ``clk`` periods,
+those numbers change with the time from the ``apb_clk`` edge to the next ``clk``
+edge (at 645 ps one ``apb_clk`` period spans 7 or 8 ``clk`` edges). The
+remainders of one to four ``apb_clk`` periods over the ``clk`` period split that
+time into windows with numbers of their own, and the sweep takes its starts from
+the widest window: 7, 14, 21 and 28 edges at 709 ps, and 7, 15, 23 and 31 edges
+at 645 ps. There are three kinds of trial:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 22 56
+
+   * - Access
+     - Event of the frame
+     - Outcome
+   * - ``STATUS`` read
+     - the edge after which ``stat_busy`` shows 0
+     - busy or not
+   * - ``FRAMECNT`` read
+     - insertion edge
+     - 1 when the read includes the frame (the count is cleared first)
+   * - ``FRAMECNT`` write
+     - insertion edge
+     - 1 when a read on the quiet block finds the frame kept
+
+``STATUS.busy`` is the signal on ``stat_busy``, so a ``STATUS`` read shows busy
+exactly when it is taken no later than the edge after which ``stat_busy`` falls.
+The ``STATUS`` reads therefore place the edge that takes an access. The offsets
+are swept every four edges over the whole access, then filled in around the
+change of the ``STATUS`` reads and at the offsets of the rules. With that edge
+known, every ``FRAMECNT`` trial is checked exactly:
+
+* a read taken on the insertion edge or on either of the two edges after it
+  misses the frame, and a read on the third edge or later includes it,
+* a write taken on the insertion edge keeps the frame (it reads 1), and a write
+  one or two edges after it loses the frame (it reads 0).
+
+This rests on one assumption that the ports cannot show, that the ``clk``
+domain takes every register access on the same edge after its setup edge. A
+design that took a ``STATUS`` read on another edge than a ``FRAMECNT`` access
+would fail the sweep with a correct count, and only the bounds above would then
+hold.
+
+Failing copies
+--------------
+
+The ``FRAMECNT`` checks were run on copies of the release 1.1 sources from
+``make eco-src`` with one fault each at the count's input in ``baalbek_scd``
+(its ``frame_done`` connection), built with Verilator as ``tb/run_bench.py``
+builds them. The copies were made before the release 1.1 RTL patch gave the APB
+slave's own address map 0x00C, so each also had that decode mended. Every copy
+failed:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 15 55
+
+   * - Fault
+     - Runs failed
+     - First failure of ``+test=framecnt +seed=9``
+   * - input tied to 0, so no frame is counted
+     - 10 of 11
+     - ``FRAMECNT reads 0, expected 4``
+   * - ``stat_done`` through one more register, so a frame enters the count
+       one edge late
+     - 1 of 11
+     - ``a FRAMECNT read taken 3 edges after the frame's event misses the
+       frame``, then a write one edge after it that keeps the frame
+   * - own beat 7 on ``res_out`` in place of ``stat_done``, so a frame enters
+       the count one edge early
+     - 1 of 11
+     - ``a FRAMECNT read taken 2 edges after the frame's event includes the
+       frame``
+   * - every beat 7 on ``res_out``, west beats included, one cycle later
+     - 6 of 11
+     - ``FRAMECNT reads 9, expected 0``
+
+The run without faults passes on the same copy. ``+test=reset_handshake``
+decodes no frame, so only the west fault shows there. Before the ``STATUS``
+reads were added to the sweep, the copies with the late and the early input
+passed every run, because they move the read and the write rules by the same
+edge.
+
 Runs
 ====
 
 Each run is selected by plusargs, and its last line is ``BENCH PASS`` or, after
 the failures, ``BENCH FAIL``. A watchdog ends a run after 200,000 ``clk``
-cycles.
+cycles. Every run ends with a ``FRAMECNT`` read on the quiet block, and the
+register reads after each reset include it.
 
 .. list-table::
    :header-rows: 1
@@ -104,7 +226,8 @@
      - Review items
    * - ``+test=workload``
      - The 60 frames of ``sustained`` back to back with the enable set, no stall
-       and no west traffic. Frames k and k + 4 complete at most 768 cycles apart.
+       and no west traffic, with a ``FRAMECNT`` read every 509 cycles.
+       Frames k and k + 4 complete at most 768 cycles apart.
        Prints ``FIGURE cycles_per_frame`` over the second half of the frames and
        fails above 192. Its activity is the one for power (``FIGURE
        steady_from_ns`` and ``steady_to_ns`` bound the steady state).
@@ -125,14 +248,16 @@
      - R1, R2
    * - ``+test=stalls +seed=3``
      - Random gaps in ``llr_valid`` with west traffic in 85% of the cycles, then
-       west traffic in every cycle for 3,000 cycles with frames in flight, and a
+       west traffic in every cycle for 3,000 cycles with frames in flight, each
+       with ``FRAMECNT`` reads every few hundred cycles, and a
        full input buffer: four frames wait with the enable at 0, beat 0 of the
        fifth does not transfer, ``STATUS`` reads drained and busy, and all six
        frames decode once the enable is set.
      - R2
    * - ``+test=apb +seed=4``
      - Reset values, every register written and read back (also with
-       ``paddr[1:0]`` set), unmapped addresses and ``STATUS`` writes, table
+       ``paddr[1:0]`` set), ``FRAMECNT`` cleared by a write, unmapped
+       addresses (0x00C no longer among them) and ``STATUS`` writes, table
        writes refused while enabled and while frames are in the lanes, frames
        waiting in the input buffer across a table change (they must decode with
        the new tables), and a new instance number while beats leave.
@@ -164,6 +289,15 @@
        ``+verilator+rand+reset+2 +verilator+seed+8``
      - The same with ``apb_rst_n`` and then ``rst_n``, each alone.
      - R2, R4, R7
+   * - ``+test=framecnt +seed=9``
+     - ``FRAMECNT`` from reset, cleared by writes of several values with no
+       traffic, counting frames between west beats with a read every 97 cycles,
+       cleared by writes while frames leave, the edge sweep of ``FRAMECNT``
+       writes and reads and ``STATUS`` reads (section Frame count), and
+       ``rst_n`` alone, ``apb_rst_n`` alone and both, each twice while a beat 7
+       is due, with a ``FRAMECNT`` read in the first cycle after the first and
+       a write after the second.
+     - R6
 
 Running it
 ==========
@@ -180,6 +314,12 @@
 ``+period_ns=0.709``, from the project root, because the vectors are read from
 tests/cases.
 
+For release 1.1, ``make eco-src`` copies the sources into build/eco/src and
+applies the patches of eco/. Run the copy's script from the project root with
+the vectors of the checkout::
+
+    build/eco/src/tb/run_bench.py --cases tests/cases --folder build/eco/tb
+
 ``--edit FILE::OLD::NEW`` builds the bench on a copy of the design with one
 text replaced. ``make mutant-checks`` uses it to run the bench on a copy with
 each former sign-off survivor (see Known misses), and fails unless every copy
@@ -200,11 +340,41 @@
   have their own simulations (tests/README.rst).
 * ``LANES`` below 4: the bench assumes four lanes for the lane interval.
 * A clear of ``ERRCNT`` on the very edge of a new frame error.
+* The wrap of ``FRAMECNT`` from 0xFFFF_FFFF to 0, which would take 2^32 frames.
+* A ``FRAMECNT`` write cut off by ``apb_rst_n``: the model allows both outcomes,
+  and no test makes one.
 * The stripe reset rule for twelve abutted copies.
 
 Known misses
 ------------
 
+The first release 1.1 RTL patch left the APB slave's own address map ending at
+``ERRCNT`` (0x008), so every run failed at its first ``FRAMECNT`` access, which
+ended at once with ``apb_pslverr`` (``read of 00c ended with pslverr after 0
+wait states``). The RTL patch now maps 0x00C on the bus side too, and the whole
+release 1.1 sign-off run recorded in runs/eco_1.1.rst passes every run of this
+bench, with its coverage and mutant checks.
+
+Before that fix, the release 1.1 settings were run on a copy that also decoded
+0x00C. The default draw caught 26 of 30 mutants over all modules and 20 of 20 in
+control logic. Its two mutants in the new logic, a bit of the ``FRAMECNT``
+address match inverted and the count's write flag stuck at 0, were caught, the
+second only by the sweep of ``+test=framecnt`` (a write one edge after the
+insertion edge keeps the frame). Its four survivors are release 1.0 survivors in
+the table below. The draws with ``--seed 1`` and ``--seed 2`` hold no mutant of
+the count, and every survivor of theirs is in the table too.
+
+The whole release 1.1 sign-off run's draw, on the patched RTL with the 0x00C map,
+catches 26 of 30 mutants over all modules and 19 of 20 in control logic. The
+four survivors of the 30 are of release 1.0's kinds in the table below (the input
+buffer's write clock, the child address and two partial-sum bits). The survivor
+of the 20 is in the new logic: bit 2 of the top byte's increment
+(``frame_count[31:24] + 8'd1``) stuck at 1. The top byte first counts after 2^24 frames, about 2.4 billion cycles, so no
+run from the ports reaches it. ``make proof-framecnt`` proves by k-induction that
+the count is a 32-bit counter modulo 2^32 from reset on, and
+``make proof-framecnt-broken`` shows that the same proof fails on exactly this
+mutant (tests/proofs/README.rst).
+
 Sign-off runs its mutants with the bench of design.json alone, so the bound
 checks never see them (and they could not act on most of them anyway, because
 sign-off simulates a flattened copy of the RTL in which only the kit cells and
diff -ruN a/tb/baalbek_scd_tb.sv b/tb/baalbek_scd_tb.sv
--- a/tb/baalbek_scd_tb.sv
+++ b/tb/baalbek_scd_tb.sv
@@ -274,6 +274,28 @@
   endfunction
 
   // ------------------------------------------------------------------
+  // Clock edge record
+
+  // Number the rising clk edges from 1, the edge at time 0. The clocks are
+  // generated in whole picoseconds, so the bench knows which clk edge follows
+  // any apb_clk edge without reading the simulation time, which one simulator
+  // rounds to nanoseconds.
+  int clk_edge = 0;
+
+  always @(posedge clk)
+    clk_edge++;
+
+  // Return the first clk edge after apb_clk edge number, or -1 when the two
+  // edges coincide and their order is a race.
+  function automatic int clk_edge_after_apb(int number);
+    int edge_ps;
+    edge_ps = APB_PHASE_PS + (number - 1) * APB_PERIOD_PS;
+    if (edge_ps % clk_period_ps == 0)
+      return -1;
+    return edge_ps / clk_period_ps + 2;
+  endfunction
+
+  // ------------------------------------------------------------------
   // Reset state seen from the ports
 
   int clk_low_edges = 0;
@@ -547,6 +569,95 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Frame count model
+
+  // The insertion edge of a frame is the clk edge after which res_out shows
+  // its beat 7. The edge that takes a FRAMECNT access in the clk domain is
+  // seen only from outside, between the first clk edge after apb_psel rises
+  // and the last clk edge before apb_pready is sampled at 1, so the model
+  // keeps the clear edge as a range and gives every read a lowest and a
+  // highest count.
+  int framecnt_edges [$];
+  int framecnt_clear_first = 0;
+  int framecnt_clear_last = 0;
+  int framecnt_before_reset = 0;
+  int framecnt_exact_reads = 0;
+  int framecnt_bounded_reads = 0;
+  int framecnt_frames = 0;
+  int framecnt_resets = 0;
+
+  // last clk edge after which stat_busy fell
+  logic busy_before = 1'b0;
+  int busy_fall_edge = 0;
+
+  // gap between beats 6 and 7 of the last own frame, to aim a reset at a beat 7
+  int beat6_edge [256];
+  int beat6_count = 0;
+  int beat7_gap = 0;
+
+  // edges of the last APB access, and the bounds of the last FRAMECNT read
+  int apb_request_edge = 0;
+  int apb_request_cycle = 0;
+  int apb_response_edge = 0;
+  int framecnt_low = 0;
+  int framecnt_high = 0;
+
+  // Count the own frames inserted on the edges from first to last.
+  function automatic int framecnt_between(int first, int last);
+    int count;
+    count = 0;
+    foreach (framecnt_edges[i])
+      if (framecnt_edges[i] >= first && framecnt_edges[i] <= last)
+        count++;
+    return count;
+  endfunction
+
+  function automatic void framecnt_insert();
+    framecnt_edges.push_back(clk_edge);
+    framecnt_frames++;
+  endfunction
+
+  // A reset of the clk domain empties the count. A read that completes across
+  // the reset may still return the count from before it.
+  function automatic void framecnt_reset();
+    framecnt_resets++;
+    framecnt_before_reset = framecnt_between(framecnt_clear_first, clk_edge);
+    framecnt_edges.delete();
+    framecnt_clear_first = clk_edge;
+    framecnt_clear_last = clk_edge;
+  endfunction
+
+  // A write clears the count on an edge between its request and its response.
+  // One that apb_rst_n cut off may have cleared it or not.
+  function automatic void framecnt_write(bit certain);
+    if (certain)
+      framecnt_clear_first = apb_request_edge + 1;
+    framecnt_clear_last = apb_response_edge;
+  endfunction
+
+  // Check a read against the frames that the edge which took it must and may see.
+  function automatic void framecnt_read(logic [31:0] value, int low, bit purged);
+    int high;
+    if (purged)
+      high = framecnt_before_reset;
+    else
+      high = framecnt_between(framecnt_clear_first, apb_response_edge - FRAMECNT_READ_EDGES);
+    framecnt_low = low;
+    framecnt_high = high;
+    if (low == high && !purged)
+      framecnt_exact_reads++;
+    else
+      framecnt_bounded_reads++;
+    if ($isunknown(value) || int'(value) < low || int'(value) > high) begin
+      if (low == high)
+        fail($sformatf("FRAMECNT reads %0d, expected %0d", value, low));
+      else
+        fail($sformatf("FRAMECNT reads %0d, expected %0d to %0d (clk edges %0d to %0d take the read)",
+                       value, low, high, apb_request_edge + 1, apb_response_edge));
+    end
+  endfunction
+
+  // ------------------------------------------------------------------
   // Framing model and result scoreboard
 
   int frame_beat = 0;
@@ -600,6 +711,7 @@
     discarding = 1'b0;
     recent_accepts = '0;
     clear_shadow();
+    framecnt_reset();
   endfunction
 
   function automatic void accept_frame(int expected);
@@ -705,7 +817,12 @@
                      res_out_data ^ expected_data));
     expect_next_beat[number]++;
 
+    if (beat == 3'd6) begin
+      beat6_edge[number] = clk_edge;
+      beat6_count++;
+    end
     if (beat == 3'd7) begin
+      beat7_gap = clk_edge - beat6_edge[number];
       expect_active[number] = 1'b0;
       active_frames--;
       completed_frames++;
@@ -754,6 +871,8 @@
       end else if (clk_judging && res_out_valid === 1'b1) begin
         observe_own_beat();
         own_last = (res_out_tag[2:0] == 3'd7);
+        if (own_last)
+          framecnt_insert();
       end else if (clk_judging && res_out_valid !== 1'b0) begin
         fail("res_out_valid is unknown");
       end
@@ -800,6 +919,9 @@
       fail($sformatf("stat_done is %b, expected %b", stat_done, done_history[DONE_LAG]));
 
     // stat_busy
+    if (busy_before === 1'b1 && stat_busy === 1'b0)
+      busy_fall_edge = clk_edge;
+    busy_before = stat_busy;
     if (active_frames != 0 || frame_beat != 0 || discarding || llr_taken)
       busy_quiet = 0;
     else if (busy_quiet < 1000000)
@@ -839,6 +961,8 @@
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                             output logic [31:0] read_data, output bit error, output int waits);
     bit late_reported;
+    apb_request_edge = clk_edge;
+    apb_request_cycle = apb_cycle;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite = write;
@@ -853,6 +977,7 @@
     @(posedge apb_clk);
     #(APB_DRIVE_PS * 1ps);
     if (apb_rst_n !== 1'b1) begin
+      apb_response_edge = clk_edge;
       apb_aborted = 1'b1;
       apb_psel = 1'b0;
       return;
@@ -860,6 +985,7 @@
     apb_penable = 1'b1;
     forever begin
       @(posedge apb_sample);
+      apb_response_edge = clk_edge;
       if (apb_rst_n !== 1'b1) begin
         apb_aborted = 1'b1;
         break;
@@ -929,6 +1055,8 @@
       expected_drops = 0;
       expected_error = 1'b0;
       error_settle = 0;
+    end else if ({address[11:2], 2'b00} == ADDR_FRAMECNT) begin
+      framecnt_write(1'b1);
     end else if (index >= 0) begin
       shadow_config[index] = data;
       config_in_force = -1;
@@ -949,6 +1077,8 @@
     bit in_reset;
     bit relaxed;
     bit reset_met;
+    int framecnt_floor;
+    int resets_before;
 
     word_address = {address[11:2], 2'b00};
     slot = shadow_slot(address);
@@ -957,6 +1087,8 @@
     relaxed = apb_may_see_clk_reset() && !in_reset;
     falls_before = clk_reset_falls - (rst_n !== 1'b1 ? 1 : 0);
     expected = shadow_value(address);
+    framecnt_floor = framecnt_between(framecnt_clear_last, clk_edge + 1 - FRAMECNT_READ_EDGES);
+    resets_before = framecnt_resets;
     if (word_address == ADDR_ERRCNT && write)
       errcnt_write_open = 1'b1;
     if (word_address == ADDR_CTRL && write) begin
@@ -973,6 +1105,8 @@
 
     // dropped by apb_rst_n: a write took effect whole or not at all
     if (apb_aborted) begin
+      if (write && word_address == ADDR_FRAMECNT && !reset_met)
+        framecnt_write(1'b0);
       if (write && slot >= 0 && !reset_met) begin
         shadow_unsure[slot] = 1'b1;
         shadow_other[slot] = (slot == CONFIG_WORDS) ? (data & CTRL_MASK) : data;
@@ -998,7 +1132,7 @@
       if (error)
         return;
     end else if (outcome == EXPECT_OK && error) begin
-      fail($sformatf("%s of %h ended with pslverr", access_name(write), address));
+      fail($sformatf("%s of %h ended with pslverr after %0d wait states", access_name(write), address, waits));
       return;
     end else if (outcome == EXPECT_ERROR && !error) begin
       fail($sformatf("write of %h to %h accepted where it must be refused", data, address));
@@ -1019,6 +1153,10 @@
       fail($sformatf("read of %h returned unknown bits %h", address, read_data));
     if (word_address == ADDR_STATUS)
       return;
+    if (word_address == ADDR_FRAMECNT) begin
+      framecnt_read(read_data, framecnt_floor, framecnt_resets != resets_before);
+      return;
+    end
     if (slot >= 0 && shadow_unsure[slot] && read_data === shadow_other[slot]) begin
       apply_write(address, read_data);
       shadow_unsure[slot] = 1'b0;
@@ -1224,7 +1362,10 @@
         fail("the sustained case must use one configuration");
       queue_frame(case_first_frame[c] + f);
     end
-    wait_frames_done(case_frames[c] * LANE_FRAME_CYCLES);
+    fork
+      wait_frames_done(case_frames[c] * LANE_FRAME_CYCLES);
+      poll_framecnt(509);
+    join
     if (completed_frames != case_frames[c]) begin
       fail($sformatf("only %0d of %0d frames completed, no figure", completed_frames, case_frames[c]));
       return;
@@ -1320,17 +1461,25 @@
     llr_gap_percent = 30;
     west_percent = 85;
     send_case(c);
-    wait_quiet(60000);
+    fork
+      wait_quiet(60000);
+      poll_framecnt(211);
+    join
 
     note("stalls: the west takes every chain slot for a while");
     llr_gap_percent = 10;
     west_percent = 100;
     send_case(d);
-    clk_cycles(3000);
-    west_percent = 95;
-    clk_cycles(1000);
-    west_percent = 0;
-    wait_quiet(60000);
+    fork
+      begin
+        clk_cycles(3000);
+        west_percent = 95;
+        clk_cycles(1000);
+        west_percent = 0;
+        wait_quiet(60000);
+      end
+      poll_framecnt(307);
+    join
 
     note("stalls: a full input buffer while enable is low");
     llr_gap_percent = 0;
@@ -1421,7 +1570,7 @@
     logic [31:0] status;
     int done_before;
     outcome_t outcome;
-    logic [11:0] unmapped [10] = '{12'h00C, 12'h010, 12'h0FC, 12'h180, 12'h1FC,
+    logic [11:0] unmapped [10] = '{12'h014, 12'h010, 12'h0FC, 12'h180, 12'h1FC,
                                    12'h210, 12'h300, 12'h800, 12'hFFC, 12'h0A4};
     c = load_case("two_configs");
     start_block(4'd7);
@@ -1429,6 +1578,7 @@
     note("apb: reset values");
     reg_read(ADDR_CTRL, value);
     reg_read(ADDR_ERRCNT, value);
+    reg_read(ADDR_FRAMECNT, value);
     for (int w = 0; w < CONFIG_WORDS; w++)
       reg_read(config_word_address(w), value);
     read_status(status);
@@ -1446,6 +1596,8 @@
     reg_read(ADDR_CTRL | 12'h3, value);
     reg_write(ADDR_ERRCNT, 32'hFFFF_FFFF);
     reg_read(ADDR_ERRCNT, value);
+    reg_write(ADDR_FRAMECNT, 32'hFFFF_FFFF);
+    reg_read(ADDR_FRAMECNT | 12'h3, value);
 
     note("apb: unmapped addresses and STATUS writes end at once with an error");
     foreach (unmapped[i]) begin
@@ -1577,6 +1729,7 @@
     logic [31:0] value;
     reg_read(ADDR_CTRL, value);
     reg_read(ADDR_ERRCNT, value);
+    reg_read(ADDR_FRAMECNT, value);
     for (int w = 0; w < CONFIG_WORDS; w += 3)
       reg_read(config_word_address(w), value);
   endtask
@@ -1792,6 +1945,419 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Frame count tests
+
+  // One access of the edge sweep: a FRAMECNT write or read, or a STATUS read.
+  // Its offset is the frame's insertion edge, or for STATUS the edge after
+  // which stat_busy fell, less the first clk edge after the access's setup edge.
+  typedef enum int {SWEEP_WRITE, SWEEP_READ, SWEEP_STATUS} sweep_kind_t;
+
+  typedef struct {
+    sweep_kind_t kind;
+    bit counted;
+    int offset;
+  } framecnt_trial_t;
+
+  framecnt_trial_t framecnt_trials [$];
+  string sweep_name [3] = '{"FRAMECNT write", "FRAMECNT read", "STATUS read"};
+
+  // clk edges from queueing a frame on a quiet block to its insertion edge,
+  // for each lane in turn, and from that edge to the fall of stat_busy
+  int framecnt_frame_delay [LANES];
+  int framecnt_busy_lag = 1;
+
+  // Where the next apb_clk edges fall the same numbers of clk edges after
+  // every start of the sweep, the clk edge that takes an access lies the same
+  // number of edges after the setup edge's, whichever of them starts the
+  // crossing. Unless the apb_clk period is a whole number of clk periods, those
+  // numbers change with the phase of the start (at 645 ps an apb_clk period
+  // spans 7 or 8 clk edges), so the sweep takes its starts from one phase window.
+  localparam int SWEEP_SPAN_EDGES = 4;
+
+  // Return the clk edges from the first clk edge after a start to the first
+  // after the apb_clk edge m periods later. The apb_clk edge m periods on
+  // gains one clk edge on floor(m * 5000 / T) where its remainder, m * 5000
+  // modulo T, exceeds the time from the start to its next clk edge. The
+  // remainders for m = 1 to 4 split the clk period into windows of that time,
+  // and the starts of the sweep are those in the widest window.
+  function automatic int sweep_span(int m);
+    int remainder;
+    int lower;
+    int upper;
+    int low;
+    int high;
+    low = 0;
+    high = 0;
+    for (int i = 0; i <= SWEEP_SPAN_EDGES; i++) begin
+      lower = (i * APB_PERIOD_PS) % clk_period_ps;
+      upper = clk_period_ps;
+      for (int k = 1; k <= SWEEP_SPAN_EDGES; k++) begin
+        remainder = (k * APB_PERIOD_PS) % clk_period_ps;
+        if (remainder > lower && remainder < upper)
+          upper = remainder;
+      end
+      if (upper - lower > high - low) begin
+        low = lower;
+        high = upper;
+      end
+    end
+    remainder = (m * APB_PERIOD_PS) % clk_period_ps;
+    return (m * APB_PERIOD_PS) / clk_period_ps + (remainder >= high ? 1 : 0);
+  endfunction
+
+  function automatic bit apb_edges_alike(int number);
+    for (int m = 0; m <= SWEEP_SPAN_EDGES; m++)
+      if (clk_edge_after_apb(number + m) < 0)
+        return 1'b0;
+    for (int m = 1; m <= SWEEP_SPAN_EDGES; m++)
+      if (clk_edge_after_apb(number + m) - clk_edge_after_apb(number) != sweep_span(m))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Measure the clk edges from queueing a frame on a quiet block to its
+  // insertion edge, once in every lane.
+  task automatic measure_frame_delay(int reference);
+    int queued;
+    int lane;
+    int insertion;
+    for (int i = 0; i < LANES; i++) begin
+      clk_cycles(1);
+      queued = clk_edge;
+      lane = accepted_frames % LANES;
+      queue_frame(reference);
+      wait_quiet();
+      insertion = framecnt_edges[framecnt_edges.size() - 1];
+      framecnt_frame_delay[lane] = insertion - queued;
+      framecnt_busy_lag = busy_fall_edge - insertion;
+      note($sformatf("framecnt: a frame queued on a quiet block is inserted %0d clk edges later (lane turn %0d), and stat_busy falls %0d edges after that",
+                     framecnt_frame_delay[lane], lane, framecnt_busy_lag));
+    end
+  endtask
+
+  // Queue a frame and start one access so that the frame's event lands a
+  // chosen number of clk edges after the first clk edge that follows the
+  // access's setup edge. A FRAMECNT read clears the count first, so that it
+  // reads 1 exactly when it includes the frame. A FRAMECNT write reads the
+  // count once the block is quiet again, and reads 1 when it kept the frame.
+  // A STATUS read counts when it shows busy.
+  task automatic framecnt_trial(sweep_kind_t kind, int target, int reference);
+    int wait_edges;
+    int setup_cycle;
+    int event_edge;
+    int first_cycle;
+    int number;
+    int lane;
+    int queued;
+    int lag;
+    logic [31:0] value;
+    framecnt_trial_t trial;
+
+    if (kind == SWEEP_READ)
+      reg_write(ADDR_FRAMECNT, next_random(main_random_state));
+    clk_cycles(1 + random_below(8));
+
+    // Find a start for the frame and an apb_clk edge that give the offset.
+    wait_edges = -1;
+    setup_cycle = 0;
+    first_cycle = apb_cycle + 8;
+    lane = accepted_frames % LANES;
+    lag = kind == SWEEP_STATUS ? framecnt_busy_lag : 0;
+    for (int j = 0; j < 128 && wait_edges < 0; j++) begin
+      event_edge = clk_edge + j + framecnt_frame_delay[lane] + lag;
+      for (int n = first_cycle; n < first_cycle + framecnt_frame_delay[lane]; n++) begin
+        number = clk_edge_after_apb(n);
+        if (number > event_edge - target)
+          break;
+        if (number == event_edge - target && apb_edges_alike(n)) begin
+          wait_edges = j;
+          setup_cycle = n;
+          break;
+        end
+      end
+    end
+    if (wait_edges < 0) begin
+      fail($sformatf("framecnt: no start gives offset %0d", target));
+      return;
+    end
+
+    clk_cycles(wait_edges);
+    queued = clk_edge;
+    queue_frame(reference);
+    wait (apb_cycle >= setup_cycle - 1);
+    #(APB_DRIVE_PS * 1ps);
+    case (kind)
+      SWEEP_WRITE: reg_write(ADDR_FRAMECNT, next_random(main_random_state));
+      SWEEP_READ: reg_read(ADDR_FRAMECNT, value);
+      default: read_status(value);
+    endcase
+    if (apb_request_cycle != setup_cycle - 1)
+      fail("framecnt: the access of a sweep trial started late");
+    trial.kind = kind;
+    trial.counted = (kind == SWEEP_READ && value == 32'd1) || (kind == SWEEP_STATUS && value[STATUS_BUSY]);
+    wait_frames_done();
+    clk_cycles(8);
+    event_edge = framecnt_edges[framecnt_edges.size() - 1];
+    framecnt_frame_delay[lane] = event_edge - queued;
+    if (kind == SWEEP_STATUS)
+      event_edge = busy_fall_edge;
+    trial.offset = event_edge - clk_edge_after_apb(setup_cycle);
+    reg_read(ADDR_FRAMECNT, value);
+    if (kind == SWEEP_WRITE)
+      trial.counted = value == 32'd1;
+    else if (kind == SWEEP_READ && value !== 32'd1)
+      fail($sformatf("framecnt: FRAMECNT reads %0d after one frame on a cleared count", value));
+    note($sformatf("framecnt: %s at offset %0d %s", sweep_name[kind], trial.offset, sweep_outcome(kind, trial.counted)));
+    framecnt_trials.push_back(trial);
+  endtask
+
+  function automatic string sweep_outcome(sweep_kind_t kind, bit counted);
+    if (kind == SWEEP_WRITE)
+      return counted ? "keeps the frame" : "loses the frame";
+    if (kind == SWEEP_READ)
+      return counted ? "includes the frame" : "misses the frame";
+    return counted ? "shows busy" : "shows not busy";
+  endfunction
+
+  // Return the highest offset of a kind with the given outcome, or the lowest.
+  function automatic int sweep_edge(sweep_kind_t kind, bit counted, bit highest);
+    int found;
+    found = highest ? -1000 : 1000;
+    foreach (framecnt_trials[i])
+      if (framecnt_trials[i].kind == kind && framecnt_trials[i].counted == counted)
+        if (highest ? framecnt_trials[i].offset > found : framecnt_trials[i].offset < found)
+          found = framecnt_trials[i].offset;
+    return found;
+  endfunction
+
+  function automatic bit sweep_tried(sweep_kind_t kind, int offset);
+    foreach (framecnt_trials[i])
+      if (framecnt_trials[i].kind == kind && framecnt_trials[i].offset == offset)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Return the first offset from first to last that a kind has not tried, or 1000.
+  function automatic int sweep_missing(sweep_kind_t kind, int first, int last);
+    for (int offset = first; offset <= last; offset++)
+      if (!sweep_tried(kind, offset))
+        return offset;
+    return 1000;
+  endfunction
+
+  // Return the edge that takes an access, as its offset: the first offset at
+  // which a STATUS read still shows busy. It is -1000 until the STATUS reads
+  // change at one offset.
+  function automatic int sweep_taken();
+    int busy;
+    int idle;
+    busy = sweep_edge(SWEEP_STATUS, 1'b1, 1'b0);
+    idle = sweep_edge(SWEEP_STATUS, 1'b0, 1'b1);
+    if (busy == 1000 || idle == -1000 || busy != idle + 1)
+      return -1000;
+    return busy;
+  endfunction
+
+  // Return the next trial that the sweep needs, as a kind and an offset, or 0
+  // when it has them all: every offset between the last STATUS read of one
+  // outcome and the first of the other, then the reads and writes around the
+  // edge that takes an access.
+  function automatic bit sweep_next(output sweep_kind_t kind, output int offset);
+    int taken;
+    kind = SWEEP_STATUS;
+    offset = sweep_missing(SWEEP_STATUS, sweep_edge(SWEEP_STATUS, 1'b0, 1'b1) + 1,
+                           sweep_edge(SWEEP_STATUS, 1'b1, 1'b0) - 1);
+    if (offset != 1000 && offset > -1000)
+      return 1'b1;
+    taken = sweep_taken();
+    if (taken == -1000)
+      return 1'b0;
+    kind = SWEEP_READ;
+    offset = sweep_missing(SWEEP_READ, taken - FRAMECNT_READ_EDGES, taken);
+    if (offset != 1000)
+      return 1'b1;
+    kind = SWEEP_WRITE;
+    offset = sweep_missing(SWEEP_WRITE, taken - 2, taken);
+    return offset != 1000;
+  endfunction
+
+  // Sweep FRAMECNT writes and reads and STATUS reads coarsely across the
+  // frame's events, then fill in the offsets around each change. STATUS.busy
+  // is the signal on stat_busy, so the STATUS reads place the edge that takes
+  // an access exactly. By the rules of the frame count, a FRAMECNT read on
+  // that edge includes the frame when its insertion edge lies at least three
+  // edges earlier, and a write on that edge keeps the frame when it was
+  // inserted on that edge or later.
+  task automatic framecnt_sweep(int reference, int first, int last);
+    sweep_kind_t kind;
+    int offset;
+    int taken;
+    bit expected;
+    for (int target = first; target <= last; target += 4) begin
+      framecnt_trial(SWEEP_STATUS, target, reference);
+      if ((target - first) % 8 == 0) begin
+        framecnt_trial(SWEEP_WRITE, target, reference);
+        framecnt_trial(SWEEP_READ, target, reference);
+      end
+    end
+    for (int pass = 0; pass < 24; pass++) begin
+      if (!sweep_next(kind, offset))
+        break;
+      framecnt_trial(kind, offset, reference);
+    end
+
+    taken = sweep_taken();
+    note($sformatf("framecnt: %0d trials, STATUS shows busy from offset %0d, a FRAMECNT read includes the frame up to offset %0d, a write keeps it from offset %0d",
+                   framecnt_trials.size(), sweep_edge(SWEEP_STATUS, 1'b1, 1'b0), sweep_edge(SWEEP_READ, 1'b1, 1'b1),
+                   sweep_edge(SWEEP_WRITE, 1'b1, 1'b0)));
+    if (taken == -1000) begin
+      fail("framecnt: the STATUS reads of the sweep do not change at one offset");
+      return;
+    end
+    if (sweep_next(kind, offset))
+      fail($sformatf("framecnt: the sweep has no %s at offset %0d", sweep_name[kind], offset));
+    note($sformatf("framecnt: the clk edge that takes an access is %0d edges after the setup edge's", taken));
+    foreach (framecnt_trials[i]) begin
+      offset = framecnt_trials[i].offset;
+      case (framecnt_trials[i].kind)
+        SWEEP_WRITE: expected = offset >= taken;
+        SWEEP_READ: expected = offset <= taken - FRAMECNT_READ_EDGES;
+        default: expected = offset >= taken;
+      endcase
+      if (framecnt_trials[i].counted != expected)
+        fail($sformatf("framecnt: a %s taken %0d edges after the frame's event %s (expected: %s)",
+                       sweep_name[framecnt_trials[i].kind], taken - offset,
+                       sweep_outcome(framecnt_trials[i].kind, framecnt_trials[i].counted),
+                       sweep_outcome(framecnt_trials[i].kind, expected)));
+    end
+  endtask
+
+  // Read FRAMECNT every so many cycles until the queued frames have left.
+  task automatic poll_framecnt(int interval_cycles);
+    logic [31:0] value;
+    while (!(llr_driver_idle() && active_frames == 0)) begin
+      clk_cycles(interval_cycles);
+      reg_read(ADDR_FRAMECNT, value);
+    end
+  endtask
+
+  // Queue frames and return once a few of them have left, a given number of
+  // cycles before the next beat 7 is due, so that a reset meets a frame
+  // leaving the chain.
+  task automatic start_leaving_frames(int case_index, int frames, int lead_cycles);
+    int mark;
+    mark = completed_frames;
+    for (int f = 0; f < frames; f++)
+      queue_frame(case_first_frame[case_index] + f % case_frames[case_index]);
+    while (completed_frames < mark + 2)
+      @(posedge clk_sample);
+    mark = beat6_count;
+    wait (beat6_count != mark);
+    clk_cycles(beat7_gap > lead_cycles ? beat7_gap - lead_cycles : 0);
+  endtask
+
+  // Make a FRAMECNT read or write in the first apb_clk cycle after a reset ends.
+  task automatic framecnt_first_access(bit write);
+    logic [31:0] value;
+    bit error;
+    @(posedge apb_clk);
+    #(APB_DRIVE_PS * 1ps);
+    value = next_random(main_random_state);
+    reg_access(write, ADDR_FRAMECNT, value, EXPECT_OK, error);
+    note($sformatf("framecnt: %s in the first cycle after the reset ended with pslverr %b%s", access_name(write), error,
+                   write ? "" : $sformatf(", value %0d", value)));
+  endtask
+
+  task automatic test_framecnt();
+    int c;
+    int reference;
+    int config_number;
+    int window;
+    int mark;
+    int sweep;
+    logic [31:0] value;
+    logic [31:0] clear_values [4] = '{32'h0, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000};
+    string reset_name [3] = '{"rst_n", "apb_rst_n", "both resets"};
+    c = load_case("mixed_types");
+    reference = case_first_frame[c];
+    config_number = int'(map_pool[reference]);
+    start_block(4'd6);
+
+    note("framecnt: reset value, and writes of several values with no traffic");
+    reg_read(ADDR_FRAMECNT, value);
+    foreach (clear_values[i]) begin
+      reg_write(ADDR_FRAMECNT | 12'(i), clear_values[i]);
+      reg_read(ADDR_FRAMECNT | 12'(3 - i), value);
+    end
+
+    note("framecnt: frames between west beats, read every 97 cycles");
+    use_config(config_number);
+    west_percent = 60;
+    send_case(c);
+    fork
+      wait_quiet();
+      poll_framecnt(97);
+    join
+    reg_read(ADDR_FRAMECNT, value);
+
+    note("framecnt: writes while frames leave");
+    send_case(c);
+    fork
+      wait_quiet();
+      for (int i = 0; i < 6; i++) begin
+        clk_cycles(100 + random_below(200));
+        reg_write(ADDR_FRAMECNT, next_random(main_random_state));
+        reg_read(ADDR_FRAMECNT, value);
+      end
+    join
+    reg_read(ADDR_FRAMECNT, value);
+    west_percent = 0;
+
+    // The sweep covers offsets from before the request to after the response.
+    note("framecnt: writes and reads swept across the insertion edge of a frame");
+    sweep = load_case("rate0");
+    use_config(int'(map_pool[case_first_frame[sweep]]));
+    measure_frame_delay(case_first_frame[sweep]);
+    reg_read(ADDR_FRAMECNT, value);
+    window = apb_response_edge - apb_request_edge;
+    framecnt_sweep(case_first_frame[sweep], -4, window + 4);
+    use_config(config_number);
+
+    // Each reset twice in mid-traffic: a read in the first cycle after the
+    // first, a write after the second.
+    west_percent = 30;
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int write = 0; write < 2; write++) begin
+        note($sformatf("framecnt: %s while frames leave, then a %s", reset_name[kind], access_name(write[0])));
+        start_leaving_frames(c, 8, kind == 1 ? 8 : 1 + 2 * write);
+        mark = framecnt_frames;
+        pulse_resets(kind != 1, kind != 0);
+        note($sformatf("framecnt: %0d frames inserted during the reset", framecnt_frames - mark));
+        framecnt_first_access(write[0]);
+        if (kind != 1) begin
+          while (clk_release_apb_edges < 8)
+            apb_cycles(1);
+          reg_read(ADDR_FRAMECNT, value);
+          restart_after_clk_reset(4'd6, config_number);
+        end
+        wait_quiet();
+        reg_read(ADDR_FRAMECNT, value);
+      end
+    end
+    west_percent = 0;
+  endtask
+
+  // Read FRAMECNT once the block is quiet, where the count is exact.
+  task automatic check_framecnt_end();
+    logic [31:0] value;
+    reg_read(ADDR_FRAMECNT, value);
+    note($sformatf("FRAMECNT reads %0d at the end, %0d own frames inserted in all, %0d exact and %0d bounded FRAMECNT reads",
+                   value, framecnt_frames, framecnt_exact_reads, framecnt_bounded_reads));
+    if (framecnt_low != framecnt_high)
+      fail($sformatf("FRAMECNT is not exact at the end (%0d to %0d)", framecnt_low, framecnt_high));
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
 
   initial begin
@@ -1845,9 +2411,11 @@
       "resets": test_resets();
       "reset_handshake": test_reset_handshake();
       "random_start": test_random_start();
+      "framecnt": test_framecnt();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
+    check_framecnt_end();
     note($sformatf("%0d frames decoded, %0d frames dropped, %0d own beats, %0d west beats, %0d APB accesses, %0d cycles",
                    completed_frames, drops_seen, own_beats, west_beats, apb_accesses, clk_cycle));
     finish_run();
diff -ruN a/tb/run_bench.py b/tb/run_bench.py
--- a/tb/run_bench.py
+++ b/tb/run_bench.py
@@ -23,6 +23,7 @@
     "+test=reset_handshake +seed=6",
     "+test=random_start +start=together +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
     "+test=random_start +start=separate +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
+    "+test=framecnt +seed=9",
 ]
 PERIOD_NS = "0.709"
 
@@ -106,10 +107,12 @@
     return os.path.join(folder, "obj", "bench")
 
 
-def run(binary, plusargs, folder):
+def run(binary, plusargs, folder, cases=None):
     name = plusargs.replace("+", "").replace(" ", ",")
     log = os.path.join(folder, name.replace("=", "_").replace(",", "_") + ".log")
     command = [binary] + plusargs.split() + [f"+period_ns={PERIOD_NS}"]
+    if cases:
+        command.append(f"+cases={cases}")
     started = time.time()
     with open(log, "w") as handle:
         result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
@@ -130,7 +133,10 @@
     parser.add_argument("--threads", type=int, default=4)
     parser.add_argument("--list", action="store_true", help="only write the file list, bench.f, for other simulators")
     parser.add_argument("--edit", help="FILE::OLD::NEW: run on a copy of the design with one text replaced")
+    parser.add_argument("--cases", help="vector folder, for a copy of the sources without tests/cases")
     args = parser.parse_args()
+    cases = os.path.abspath(args.cases) if args.cases else None
+    args.folder = os.path.abspath(args.folder)
 
     if args.list:
         print(write_file_list(os.path.join(ROOT, "build", "tb"), [KIT_CELLS] + design_files() + bench_files()))
@@ -144,7 +150,7 @@
     for plusargs in RUNS:
         if args.only and args.only not in plusargs:
             continue
-        passed, seconds, first_error, figures, log = run(binary, plusargs, args.folder)
+        passed, seconds, first_error, figures, log = run(binary, plusargs, args.folder, cases)
         total += seconds
         failures += 0 if passed else 1
         print(f"{'pass' if passed else 'FAIL'} {seconds:6.1f} s  {plusargs}", flush=True)
diff -ruN a/tb/scd_tb_pkg.sv b/tb/scd_tb_pkg.sv
--- a/tb/scd_tb_pkg.sv
+++ b/tb/scd_tb_pkg.sv
@@ -27,6 +27,7 @@
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_ERRCNT = 12'h008;
+  localparam logic [11:0] ADDR_FRAMECNT = 12'h00C;
   localparam logic [11:0] ADDR_FROZEN = 12'h100;
   localparam logic [11:0] ADDR_NODETYPE = 12'h200;
 
@@ -36,6 +37,10 @@
   localparam int STATUS_ERROR = 2;
   localparam int STATUS_ENABLE = 3;
 
+  // A read of FRAMECNT returns the frames inserted at least this many edges
+  // before the edge that takes it.
+  localparam int FRAMECNT_READ_EDGES = 3;
+
   // reset synchroniser depths, in edges of the domain's clock
   localparam int RESET_ASSERT_EDGES = 3;
   localparam int RESET_RELEASE_EDGES = 4;
@@ -80,7 +85,7 @@
     logic [11:0] word_address;
     word_address = {address[11:2], 2'b00};
     return word_address == ADDR_CTRL || word_address == ADDR_STATUS ||
-           word_address == ADDR_ERRCNT || config_word_index(address) >= 0;
+           word_address == ADDR_ERRCNT || word_address == ADDR_FRAMECNT || config_word_index(address) >= 0;
   endfunction
 
   // Step a xorshift generator so that both simulators draw the same numbers.
