// Stripe of twelve abutted decoders

`timescale 1ns / 1ps

module stripe_tb;

  import scd_tb_pkg::*;

  localparam int COPIES = 12;
  localparam logic [3:0] WEST_INSTANCE = 4'd15;

  // An own beat can still be inserted on the third edge after rst_n falls, and
  // a beat with valid at 0 then needs one edge per copy to reach the east end.
  localparam int STRIPE_RESET_EDGES = RESET_ASSERT_EDGES + COPIES;

  // run options
  string test_name = "stripe";
  string clocks = "func";
  string late_sync = "none";
  string cases_dir = "tests/cases";
  string case_name = "sustained";
  int seed = 1;
  int reset_ps_override = 0;
  int shorten_edges = 0;
  int error_limit = 8;
  int watchdog_cycles = 60000;

  // clock timing in ps
  int clk_period_ps = 709;
  int apb_period_ps = 5000;
  int apb_phase_ps = 1337;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  int clk_cycle = 0;

  // ------------------------------------------------------------------
  // Ports of the copies

  logic [COPIES-1:0] port_rst_n = '1;
  logic [COPIES-1:0] late_hold = '0;
  logic [COPIES-1:0] pin_rst_n;
  logic [COPIES-1:0] apb_rst_n = '1;

  logic llr_valid [COPIES];
  logic llr_last [COPIES];
  logic [191:0] llr_data [COPIES];
  logic [COPIES-1:0] llr_ready;

  logic apb_psel [COPIES];
  logic apb_penable [COPIES];
  logic apb_pwrite [COPIES];
  logic [11:0] apb_paddr [COPIES];
  logic [31:0] apb_pwdata [COPIES];
  logic [31:0] apb_prdata [COPIES];
  logic [COPIES-1:0] apb_pready;
  logic [COPIES-1:0] apb_pslverr;

  // chain segment k is the west input of copy k, segment COPIES the east end
  logic chain_valid [COPIES + 1];
  logic [14:0] chain_tag [COPIES + 1];
  logic [127:0] chain_data [COPIES + 1];

  logic west_valid = 1'b0;
  logic [14:0] west_tag = '0;
  logic [127:0] west_data = '0;

  assign chain_valid[0] = west_valid;
  assign chain_tag[0] = west_tag;
  assign chain_data[0] = west_data;
  assign pin_rst_n = port_rst_n | late_hold;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    baalbek_scd dut (
      .clk           (clk),
      .rst_n         (pin_rst_n[c]),
      .apb_clk       (apb_clk),
      .apb_rst_n     (apb_rst_n[c]),
      .llr_valid     (llr_valid[c]),
      .llr_last      (llr_last[c]),
      .llr_data      (llr_data[c]),
      .llr_ready     (llr_ready[c]),
      .res_in_valid  (chain_valid[c]),
      .res_in_tag    (chain_tag[c]),
      .res_in_data   (chain_data[c]),
      .res_out_valid (chain_valid[c + 1]),
      .res_out_tag   (chain_tag[c + 1]),
      .res_out_data  (chain_data[c + 1]),
      .apb_psel      (apb_psel[c]),
      .apb_penable   (apb_penable[c]),
      .apb_pwrite    (apb_pwrite[c]),
      .apb_paddr     (apb_paddr[c]),
      .apb_pwdata    (apb_pwdata[c]),
      .apb_prdata    (apb_prdata[c]),
      .apb_pready    (apb_pready[c]),
      .apb_pslverr   (apb_pslverr[c]),
      .stat_busy     (),
      .stat_done     (),
      .stat_err      (),
      .scan_en       (1'b0),
      .scan_in       ('0),
      .scan_out      ()
    );
  end

  // ------------------------------------------------------------------
  // Verdict

  int error_count = 0;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("STRIPE PASS");
    end else begin
      $display("stripe: %0d check(s) failed in test %s", error_count, test_name);
      $display("STRIPE FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, clk_cycle, message);
    if (error_count >= error_limit)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("stripe: [%0.3f ns] %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  task automatic run_clk();
    #((clk_period_ps / 2) * 1ps);
    forever begin
      clk = 1'b1;
      #((clk_period_ps / 2) * 1ps);
      clk = 1'b0;
      #((clk_period_ps - clk_period_ps / 2) * 1ps);
    end
  endtask

  task automatic run_apb_clk();
    #(apb_phase_ps * 1ps);
    forever begin
      apb_clk = 1'b1;
      #((apb_period_ps / 2) * 1ps);
      apb_clk = 1'b0;
      #((apb_period_ps - apb_period_ps / 2) * 1ps);
    end
  endtask

  // Inputs change a seventh of a period after the edge, away from both edges.
  task automatic clk_step();
    @(posedge clk);
    #((clk_period_ps / 7) * 1ps);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #((clk_period_ps / 7) * 1ps);
  endtask

  task automatic apb_step();
    @(posedge apb_clk);
    #((apb_period_ps / 7) * 1ps);
  endtask

  task automatic apb_edges(int count);
    repeat (count) @(posedge apb_clk);
    #((apb_period_ps / 7) * 1ps);
  endtask

  // ------------------------------------------------------------------
  // Random numbers

  logic [63:0] main_random = 64'h1;
  logic [63:0] west_random = 64'h3;

  function automatic int random_below(int limit);
    return int'(next_random(main_random) % 32'(limit));
  endfunction

  // ------------------------------------------------------------------
  // Vectors of one case

  localparam int MAX_FRAMES = 64;

  logic [191:0] llr_pool [0:MAX_FRAMES * FRAME_BEATS - 1];
  logic [127:0] out_pool [0:MAX_FRAMES * RESULT_BEATS - 1];
  logic [31:0] config_pool [0:CONFIG_WORDS - 1];
  logic [31:0] length_words [0:1];
  int pool_frames = 0;

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(handle);
  endfunction

  // Read a case with one table, and mark the last words so that a short file shows.
  function automatic void load_case();
    string prefix;
    prefix = {cases_dir, "/", case_name};
    foreach (length_words[i])
      length_words[i] = 32'hFFFF_FFFF;
    require_file({prefix, ".len.hex"});
    $readmemh({prefix, ".len.hex"}, length_words);
    pool_frames = int'(length_words[0]);
    if ($isunknown(length_words[0]) || pool_frames <= 0 || pool_frames > MAX_FRAMES || length_words[1] != 1) begin
      fail($sformatf("case %s: %0d frames and %0d tables, expected 1 to %0d frames and one table", case_name,
                     length_words[0], length_words[1], MAX_FRAMES));
      finish_run();
    end
    foreach (llr_pool[i])
      llr_pool[i] = 'x;
    foreach (out_pool[i])
      out_pool[i] = 'x;
    foreach (config_pool[i])
      config_pool[i] = 'x;
    require_file({prefix, ".llr.hex"});
    require_file({prefix, ".out.hex"});
    require_file({prefix, ".cfg.hex"});
    $readmemh({prefix, ".llr.hex"}, llr_pool, 0, pool_frames * FRAME_BEATS - 1);
    $readmemh({prefix, ".out.hex"}, out_pool, 0, pool_frames * RESULT_BEATS - 1);
    $readmemh({prefix, ".cfg.hex"}, config_pool);
    if ($isunknown(llr_pool[pool_frames * FRAME_BEATS - 1]) || $isunknown(out_pool[pool_frames * RESULT_BEATS - 1]) ||
        $isunknown(config_pool[CONFIG_WORDS - 1])) begin
      fail($sformatf("case %s: a vector file is short", case_name));
      finish_run();
    end
    note($sformatf("loaded case %s: %0d frames", case_name, pool_frames));
  endfunction

  // ------------------------------------------------------------------
  // Reset ports

  bit stripe_low = 1'b0;
  bit stripe_done_once = 1'b0;
  int stripe_low_edges = 0;
  int copy_fall_edges [COPIES];
  bit copy_single_low [COPIES];
  int passed_in_reset [COPIES];

  // Copies in late_mask see rst_n fall just after the next clk edge instead of
  // just before it. That is the synchroniser resolving one edge late, which the
  // specification allows, and it moves the last own insertion to the third edge.
  logic [COPIES-1:0] late_mask = '0;

  always @(posedge clk)
    if (late_hold != '0)
      late_hold <= '0;

  function automatic logic [COPIES-1:0] draw_late_mask();
    if (late_sync == "all")
      return '1;
    if (late_sync == "random")
      return COPIES'(next_random(main_random));
    return '0;
  endfunction

  // Move a reset edge to the middle of a clk cycle, clear of the apb_clk edges.
  task automatic to_mid_cycle();
    int apb_phase;
    @(posedge clk);
    #((clk_period_ps / 2) * 1ps);
    apb_phase = (int'($realtime * 1000.0) - apb_phase_ps) % apb_period_ps;
    if (apb_phase < 20 || apb_phase > apb_period_ps - 20)
      #(40ps);
  endtask

  function automatic int rst_minimum_ps();
    return 4 * apb_period_ps + 4 * clk_period_ps;
  endfunction

  function automatic int stripe_minimum_ps();
    int minimum;
    minimum = rst_minimum_ps();
    if (minimum < STRIPE_RESET_EDGES * clk_period_ps)
      minimum = STRIPE_RESET_EDGES * clk_period_ps;
    return minimum;
  endfunction

  // ------------------------------------------------------------------
  // LLR streams

  int llr_queue [COPIES][$];
  bit stream_hold [COPIES];
  bit stream_abandon [COPIES];
  bit frame_open [COPIES];
  int frame_source [COPIES];
  int frame_beat [COPIES];
  bit llr_taken [COPIES];
  int frames_queued = 0;

  task automatic run_llr_driver(int c);
    forever begin
      clk_step();
      if (llr_valid[c] && llr_taken[c]) begin
        frame_beat[c]++;
        if (frame_beat[c] == FRAME_BEATS)
          frame_open[c] = 1'b0;
      end
      llr_valid[c] = 1'b0;
      llr_last[c] = 1'b0;

      // A reset cuts the frame being sent, and its rest is never sent.
      if (stream_abandon[c]) begin
        stream_abandon[c] = 1'b0;
        frame_open[c] = 1'b0;
      end
      if (stream_hold[c])
        continue;
      if (!frame_open[c] && llr_queue[c].size() > 0) begin
        frame_source[c] = llr_queue[c].pop_front();
        frame_beat[c] = 0;
        frame_open[c] = 1'b1;
      end
      if (!frame_open[c])
        continue;
      llr_data[c] = llr_pool[frame_source[c] * FRAME_BEATS + frame_beat[c]];
      llr_last[c] = (frame_beat[c] == FRAME_BEATS - 1);
      llr_valid[c] = 1'b1;
    end
  endtask

  function automatic void queue_frames(int c, int count);
    for (int k = 0; k < count; k++) begin
      llr_queue[c].push_back((5 * c + frames_queued) % pool_frames);
      frames_queued++;
    end
  endfunction

  function automatic bit streams_idle();
    for (int c = 0; c < COPIES; c++)
      if (llr_queue[c].size() > 0 || frame_open[c])
        return 1'b0;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // West traffic

  int west_percent = 0;
  int last_west_edge = 0;
  logic [142:0] west_queue [$];

  task automatic run_west_driver();
    logic [31:0] draw;
    forever begin
      clk_step();
      draw = next_random(west_random);
      west_valid = !stripe_low && int'(draw % 100) < west_percent;
      west_tag = {WEST_INSTANCE, draw[26:16]};
      for (int i = 0; i < 4; i++)
        west_data[32 * i +: 32] = next_random(west_random);
    end
  endtask

  // ------------------------------------------------------------------
  // Scoreboard

  typedef enum int {IDLE, ACTIVE, CUT} frame_state_t;

  frame_state_t frame_state [COPIES][256];
  int frame_reference [COPIES][256];
  int frame_next_beat [COPIES][256];
  int cut_total [COPIES];
  int cut_beats [COPIES];
  int cut_last_edge [COPIES];
  int accepted [COPIES];
  int frames_done = 0;
  int frames_accepted = 0;
  int own_beats = 0;
  int west_beats = 0;
  int beats_in_reset = 0;
  bit await_first = 1'b0;
  int first_wait_edges = 0;

  function automatic int outstanding();
    int count;
    count = 0;
    for (int c = 0; c < COPIES; c++)
      for (int n = 0; n < 256; n++)
        if (frame_state[c][n] == ACTIVE)
          count++;
    return count;
  endfunction

  // A stripe reset drops every frame in flight. No beat of them may leave
  // once rst_n is high again.
  function automatic void drop_all_frames();
    for (int c = 0; c < COPIES; c++) begin
      for (int n = 0; n < 256; n++)
        frame_state[c][n] = IDLE;
      accepted[c] = 0;
    end
    west_queue.delete();
  endfunction

  // A reset of one copy cuts its frames. Each may still leave a first part of
  // its beats, inserted on the first three edges after rst_n falls.
  function automatic void cut_frames(int c);
    cut_total[c] = 0;
    cut_beats[c] = 0;
    cut_last_edge[c] = 0;
    for (int n = 0; n < 256; n++) begin
      if (frame_state[c][n] == ACTIVE) begin
        frame_state[c][n] = CUT;
        cut_total[c]++;
      end
    end
    accepted[c] = 0;
  endfunction

  function automatic void accept_frame(int c);
    int number;
    number = accepted[c] % 256;
    if (frame_state[c][number] != IDLE)
      fail($sformatf("copy %0d: frame number %0d reused while still outstanding", c, number));
    frame_state[c][number] = ACTIVE;
    frame_reference[c][number] = frame_source[c];
    frame_next_beat[c][number] = 0;
    accepted[c]++;
    frames_accepted++;
  endfunction

  function automatic string tag_text(logic [14:0] tag);
    return $sformatf("tag %h (instance %0d, frame %0d, beat %0d)", tag, tag[14:11], tag[10:3], tag[2:0]);
  endfunction

  function automatic void unexpected_beat(string what, logic [14:0] tag);
    if (await_first)
      fail($sformatf("stale beat at the east end %0d edges after rst_n rose, before any decoded beat: %s, %s",
                     first_wait_edges, tag_text(tag), what));
    else
      fail($sformatf("unexpected beat at the east end: %s, %s", tag_text(tag), what));
  endfunction

  function automatic void check_own_beat(int c, logic [7:0] number, logic [2:0] beat, logic [127:0] data,
                                         bit allowed_cut, int insert_edge);
    logic [127:0] expected;
    frame_state_t state;
    state = frame_state[c][number];
    if (state == IDLE || (state == CUT && !allowed_cut)) begin
      unexpected_beat(state == CUT ? "a beat of a frame cut by a reset, past the insertion window" :
                      "no such frame is outstanding (stale, repeated or foreign)", {4'(c), number, beat});
      return;
    end
    if (int'(beat) != frame_next_beat[c][number] || frame_next_beat[c][number] >= RESULT_BEATS) begin
      unexpected_beat($sformatf("beat %0d was due", frame_next_beat[c][number]), {4'(c), number, beat});
      return;
    end
    expected = out_pool[frame_reference[c][number] * RESULT_BEATS + int'(beat)];
    if (data !== expected)
      fail($sformatf("copy %0d frame %0d beat %0d (%s frame %0d): data %h, expected %h", c, number, beat, case_name,
                     frame_reference[c][number], data, expected));
    frame_next_beat[c][number]++;
    own_beats++;
    if (state == CUT) begin
      cut_beats[c]++;
      if (insert_edge > cut_last_edge[c])
        cut_last_edge[c] = insert_edge;
    end
    if (beat == 3'd7 && state == ACTIVE) begin
      frame_state[c][number] = IDLE;
      frames_done++;
    end
    if (await_first && state == ACTIVE) begin
      note($sformatf("first beat at the east end after the stripe reset, %0d edges after rst_n rose: %s",
                     first_wait_edges, tag_text({4'(c), number, beat})));
      await_first = 1'b0;
    end
  endfunction

  function automatic void observe_east();
    logic [14:0] tag;
    logic [127:0] data;
    logic [142:0] head;
    int c;
    int window;

    tag = chain_tag[COPIES];
    data = chain_data[COPIES];
    if (chain_valid[COPIES] !== 1'b1) begin
      if (chain_valid[COPIES] !== 1'b0)
        fail("res_out_valid of the east copy is unknown");
      return;
    end

    if (tag[14:11] == WEST_INSTANCE) begin
      if (west_queue.size() == 0) begin
        unexpected_beat("no west beat is in flight", tag);
        return;
      end
      head = west_queue.pop_front();
      if ({tag, data} !== head)
        unexpected_beat($sformatf("the next west beat due was %s", tag_text(head[142:128])), tag);
      else
        west_beats++;
      return;
    end

    c = int'(tag[14:11]);
    if (c >= COPIES) begin
      unexpected_beat("no copy has that instance number", tag);
      return;
    end

    // The beat sampled at edge k after the fall of rst_n of copy c entered
    // the register of copy c at edge k - 1 - (COPIES - 1 - c).
    window = copy_fall_edges[c] - COPIES + c;
    check_own_beat(c, tag[10:3], tag[2:0], data, copy_fall_edges[c] >= 0 && window <= RESET_ASSERT_EDGES, window);
  endfunction

  // Sample every port on the rising edge, before the design's registers change.
  always @(posedge clk) begin
    clk_cycle++;
    if (clk_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
      finish_run();
    end

    if (stripe_low)
      stripe_low_edges++;
    if (await_first)
      first_wait_edges++;
    for (int c = 0; c < COPIES; c++) begin
      if (copy_fall_edges[c] >= 0)
        copy_fall_edges[c]++;
      if (copy_single_low[c] && chain_valid[c] === 1'b1)
        passed_in_reset[c]++;
    end

    // east end
    if (stripe_low || !stripe_done_once) begin
      if (chain_valid[COPIES] === 1'b1)
        beats_in_reset++;
    end else begin
      observe_east();
    end

    // west end
    if (west_valid === 1'b1) begin
      if (stripe_low)
        fail("res_in_valid of the westmost copy is 1 during the stripe reset");
      west_queue.push_back({west_tag, west_data});
      last_west_edge = clk_cycle;
    end

    // LLR transfers
    for (int c = 0; c < COPIES; c++) begin
      llr_taken[c] = llr_valid[c] === 1'b1 && llr_ready[c] === 1'b1;
      if (llr_taken[c] && !stripe_low && pin_rst_n[c] === 1'b1 && port_rst_n[c] === 1'b1 &&
          frame_beat[c] == FRAME_BEATS - 1)
        accept_frame(c);
    end
  end

  // ------------------------------------------------------------------
  // Resets

  // Hold every rst_n low together for low_ps with the westmost res_in_valid
  // at 0, and apb_rst_n for its own minimum when with_apb is set.
  task automatic stripe_reset(int low_ps, bit with_apb);
    int minimum;
    late_mask = draw_late_mask();
    if (!stripe_done_once) begin
      #(((clk_period_ps / 4) + random_below(clk_period_ps / 4)) * 1ps);
    end else begin
      to_mid_cycle();
    end
    minimum = stripe_minimum_ps();
    note($sformatf("stripe reset: rst_n low for %0d ps (the stripe minimum is %0d ps), late synchronisers %h%s",
                   low_ps, minimum, late_mask, with_apb ? ", apb_rst_n too" : ""));

    late_hold = late_mask;
    west_valid = 1'b0;
    stripe_low = 1'b1;
    stripe_low_edges = 0;
    port_rst_n = '0;
    if (with_apb)
      apb_rst_n = '0;
    for (int c = 0; c < COPIES; c++) begin
      stream_hold[c] = 1'b1;
      stream_abandon[c] = 1'b1;
    end
    drop_all_frames();
    await_first = 1'b0;

    fork
      begin
        if (with_apb) begin
          #((4 * apb_period_ps) * 1ps);
          apb_rst_n = '1;
        end
      end
      begin
        #(low_ps * 1ps);
        port_rst_n = '1;
        stripe_low = 1'b0;
      end
    join
    note($sformatf("stripe reset: rst_n rose after %0d clk edges low, %0d beats left the east end meanwhile",
                   stripe_low_edges, beats_in_reset));
    beats_in_reset = 0;
    stripe_done_once = 1'b1;
    await_first = 1'b1;
    first_wait_edges = 0;
  endtask

  // Reset one copy alone for the single-block minimum of rst_n, from the
  // middle of a cycle. West beats resume after the third edge, in west_during
  // percent of the cycles, so that they leave the insertion window free.
  task automatic single_reset(int c, bit late, int west_during);
    realtime rise_time;
    note($sformatf("reset of copy %0d alone for %0d ps%s, %0d of its frames outstanding", c, rst_minimum_ps(),
                   late ? ", late synchroniser" : "", count_active(c)));
    late_hold[c] = late;
    stream_hold[c] = 1'b1;
    stream_abandon[c] = 1'b1;
    copy_fall_edges[c] = 0;
    copy_single_low[c] = 1'b1;
    passed_in_reset[c] = 0;
    port_rst_n[c] = 1'b0;
    rise_time = $realtime + rst_minimum_ps() * 1ps;
    cut_frames(c);
    clk_cycles(RESET_ASSERT_EDGES);
    west_percent = west_during;
    #(rise_time - $realtime);
    port_rst_n[c] = 1'b1;
    copy_single_low[c] = 1'b0;
    note($sformatf("copy %0d: rst_n rose after %0d clk edges, %0d beats from the west passed it meanwhile", c,
                   copy_fall_edges[c], passed_in_reset[c]));
  endtask

  function automatic int count_active(int c);
    int count;
    count = 0;
    for (int n = 0; n < 256; n++)
      if (frame_state[c][n] == ACTIVE)
        count++;
    return count;
  endfunction

  // Close the insertion window of a copy reset alone and count what its cut frames gave.
  function automatic void report_cut(int c);
    for (int n = 0; n < 256; n++)
      if (frame_state[c][n] == CUT)
        frame_state[c][n] = IDLE;
    if (cut_beats[c] > 0)
      note($sformatf("copy %0d: its %0d cut frames gave %0d more beats in order, the last inserted on edge %0d after rst_n fell",
                     c, cut_total[c], cut_beats[c], cut_last_edge[c]));
    else
      note($sformatf("copy %0d: its %0d cut frames gave no more beats", c, cut_total[c]));
    copy_fall_edges[c] = -1;
  endfunction

  // ------------------------------------------------------------------
  // APB

  task automatic apb_access(input int c, input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_data, output bit error);
    int waits;
    apb_psel[c] = 1'b1;
    apb_penable[c] = 1'b0;
    apb_pwrite[c] = write;
    apb_paddr[c] = address;
    apb_pwdata[c] = value;
    apb_step();
    apb_penable[c] = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready[c] === 1'b1)
        break;
      waits++;
      if (waits > 64) begin
        fail($sformatf("copy %0d: APB access to %h never ended", c, address));
        break;
      end
    end
    read_data = apb_prdata[c];
    error = apb_pslverr[c];
    #((apb_period_ps / 7) * 1ps);
    apb_psel[c] = 1'b0;
    apb_penable[c] = 1'b0;
  endtask

  task automatic reg_write(int c, logic [11:0] address, logic [31:0] value);
    logic [31:0] read_data;
    bit error;
    apb_access(c, 1'b1, address, value, read_data, error);
    if (error !== 1'b0)
      fail($sformatf("copy %0d: write of %h to %h ended with an error", c, value, address));
  endtask

  task automatic reg_read(int c, logic [11:0] address, logic [31:0] expected);
    logic [31:0] read_data;
    bit error;
    apb_access(c, 1'b0, address, '0, read_data, error);
    if (error !== 1'b0 || read_data !== expected)
      fail($sformatf("copy %0d: read of %h gave %h (error %b), expected %h", c, address, read_data, error, expected));
  endtask

  // Program a copy from its reset state: drained, tables, instance number, enable.
  task automatic configure(int c);
    reg_read(c, ADDR_STATUS, 32'h1);
    reg_write(c, ADDR_CTRL, {20'd0, 4'(c), 8'd0});
    for (int w = 0; w < CONFIG_WORDS; w++)
      reg_write(c, config_word_address(w), config_pool[w]);
    reg_write(c, ADDR_CTRL, {20'd0, 4'(c), 8'd1});
    reg_read(c, ADDR_CTRL, {20'd0, 4'(c), 8'd1});
  endtask

  // Wait for the eighth apb_clk edge after rst_n rose, then program every copy at once.
  task automatic configure_all();
    apb_edges(8);

    // Isolate the wait from the clock and driver processes.
    fork
      begin
        for (int c = 0; c < COPIES; c++) begin
          fork
            automatic int copy = c;
            configure(copy);
          join_none
        end
        wait fork;
      end
    join
    for (int c = 0; c < COPIES; c++)
      stream_hold[c] = 1'b0;
    note("every copy programmed");
  endtask

  // ------------------------------------------------------------------
  // Waits

  task automatic wait_drained(int limit_cycles, string what);
    int start;
    start = clk_cycle;
    while (!(streams_idle() && outstanding() == 0 && west_queue.size() == 0)) begin
      clk_step();
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d frames and %0d west beats still outstanding after %0d cycles", what, outstanding(),
                       west_queue.size(), limit_cycles));
        finish_run();
      end
    end
    note($sformatf("%s: every frame left (%0d of %0d decoded so far, %0d west beats passed)", what, frames_done,
                   frames_accepted, west_beats));
  endtask

  // Wait until the copies west of c have no frame left and their streams are held.
  task automatic wait_drained_west_of(int c, int limit_cycles);
    int start;
    bit busy;
    start = clk_cycle;
    do begin
      clk_step();
      busy = 1'b0;
      for (int k = 0; k < c; k++)
        if (count_active(k) > 0 || frame_open[k])
          busy = 1'b1;
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("the copies west of copy %0d still hold frames after %0d cycles", c, limit_cycles));
        finish_run();
      end
    end while (busy);
  endtask

  task automatic wait_streams(int limit_cycles);
    int start;
    start = clk_cycle;
    while (!streams_idle()) begin
      clk_step();
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("the LLR streams are still busy after %0d cycles", limit_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(int count, int limit_cycles);
    int start;
    start = clk_cycle;
    while (frames_accepted < count) begin
      clk_step();
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("only %0d of %0d frames accepted after %0d cycles", frames_accepted, count, limit_cycles));
        finish_run();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Tests

  function automatic int stripe_low_ps();
    if (reset_ps_override > 0)
      return reset_ps_override;
    return stripe_minimum_ps() - shorten_edges * clk_period_ps;
  endfunction

  // The chain registers have no reset, so their first values show whether the
  // simulator gave the copies a random two-state start.
  task automatic check_random_start();
    int valid;
    int unknown;
    valid = 0;
    unknown = 0;
    for (int c = 1; c <= COPIES; c++) begin
      if ($isunknown(chain_valid[c]))
        unknown++;
      else if (chain_valid[c])
        valid++;
    end
    if (unknown > 0 || valid == 0) begin
      fail($sformatf("the start state is not random (%0d chain registers unknown, %0d valid): the simulator must start the copies from random two-state values",
                     unknown, valid));
      finish_run();
    end
    note($sformatf("random start: %0d of the %0d chain registers hold a valid beat", valid, COPIES));
  endtask

  task automatic random_start();
    #1ps;
    check_random_start();
    stripe_reset(stripe_low_ps(), 1'b1);
    configure_all();
  endtask

  // (a) and (c): a stripe reset from the random start state, traffic, and a
  // second stripe reset while every copy holds own beats behind a full chain.
  task automatic test_stripe();
    random_start();

    note("four frames to every copy, west beats in 20% of the cycles");
    west_percent = 20;
    for (int c = 0; c < COPIES; c++)
      queue_frames(c, 4);
    wait_streams(20000);
    west_percent = 0;
    wait_drained(20000, "traffic after the random start");

    // West beats in every cycle keep every copy from inserting, so each
    // result FIFO fills and the copies hold own beats when the reset comes.
    note("four frames to every copy behind west beats in every cycle");
    west_percent = 100;
    for (int c = 0; c < COPIES; c++)
      queue_frames(c, 4);
    wait_accepted(frames_accepted + 4 * COPIES, 8000);
    clk_cycles(1000);
    note($sformatf("%0d frames outstanding, none inserted; stripe reset in mid-traffic", outstanding()));
    west_percent = 0;
    stripe_reset(stripe_low_ps(), 1'b0);
    configure_all();

    note("two frames to every copy, west beats in 20% of the cycles");
    west_percent = 20;
    for (int c = 0; c < COPIES; c++)
      queue_frames(c, 2);
    wait_streams(20000);
    west_percent = 0;
    wait_drained(20000, "traffic after the stripe reset in mid-traffic");
  endtask

  // (b): one copy reset alone in mid-traffic, at the west end, in the middle
  // and at the east end. Before each reset the copies west of it are drained,
  // then west beats in every cycle fill the result FIFOs, and the last west
  // beat is timed so that the copy finds its input free from the first edge
  // after rst_n falls. Its own beats can then leave on the first edges, and
  // beats from the west follow during its reset.
  task automatic test_single();
    int order [3] = '{0, 6, 11};
    random_start();

    note("sixteen frames to every copy, west beats in 40% of the cycles");
    west_percent = 40;
    for (int c = 0; c < COPIES; c++)
      queue_frames(c, 16);
    clk_cycles(800);
    foreach (order[i]) begin
      automatic int c = order[i];
      for (int k = 0; k < c; k++)
        stream_hold[k] = 1'b1;
      west_percent = 0;
      wait_drained_west_of(c, 8000);
      queue_frames(c, 4);
      west_percent = 100;
      clk_cycles(900);
      @(posedge clk);
      #((clk_period_ps / 2) * 1ps);
      west_percent = 0;
      do begin
        @(posedge clk);
        #((clk_period_ps / 2) * 1ps);
      end while (clk_cycle < last_west_edge + c);
      single_reset(c, i != 1, 60);
      for (int k = 0; k < c; k++)
        stream_hold[k] = 1'b0;
      clk_cycles(STRIPE_RESET_EDGES + 2);
      report_cut(c);
      apb_edges(8);
      configure(c);
      queue_frames(c, 3);
      stream_hold[c] = 1'b0;
      west_percent = 40;
      note($sformatf("copy %0d programmed again, three more frames queued", c));
    end
    wait_streams(20000);
    west_percent = 0;
    wait_drained(20000, "traffic around the single resets");
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("clocks=%s", clocks));
    void'($value$plusargs("late_sync=%s", late_sync));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_ps=%d", reset_ps_override));
    void'($value$plusargs("shorten_edges=%d", shorten_edges));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("error_limit=%d", error_limit));
    main_random = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    west_random = 64'hC2B2_AE3D_27D4_EB4F ^ 64'(seed);
    void'(next_random(main_random));
    void'(next_random(west_random));

    if (clocks == "shift") begin
      clk_period_ps = 10000;
      apb_period_ps = 10000;
      apb_phase_ps = 3100;
    end else if (clocks != "func") begin
      fail($sformatf("unknown clocks '%s' (func or shift)", clocks));
      finish_run();
    end
    if (late_sync != "none" && late_sync != "all" && late_sync != "random") begin
      fail($sformatf("unknown late_sync '%s' (none, all or random)", late_sync));
      finish_run();
    end
    note($sformatf("test %s, clocks %s (clk %0d ps, apb_clk %0d ps), seed %0d, %0d copies", test_name, clocks,
                   clk_period_ps, apb_period_ps, seed, COPIES));

    for (int c = 0; c < COPIES; c++) begin
      llr_valid[c] = 1'b0;
      llr_last[c] = 1'b0;
      llr_data[c] = '0;
      apb_psel[c] = 1'b0;
      apb_penable[c] = 1'b0;
      apb_pwrite[c] = 1'b0;
      apb_paddr[c] = '0;
      apb_pwdata[c] = '0;
      stream_hold[c] = 1'b1;
      stream_abandon[c] = 1'b0;
      frame_open[c] = 1'b0;
      frame_beat[c] = 0;
      llr_taken[c] = 1'b0;
      accepted[c] = 0;
      copy_fall_edges[c] = -1;
      copy_single_low[c] = 1'b0;
      passed_in_reset[c] = 0;
      for (int n = 0; n < 256; n++)
        frame_state[c][n] = IDLE;
    end
    load_case();

    fork
      run_clk();
      run_apb_clk();
      run_west_driver();
    join_none
    for (int c = 0; c < COPIES; c++) begin
      fork
        automatic int copy = c;
        run_llr_driver(copy);
      join_none
    end

    if (test_name == "stripe")
      test_stripe();
    else if (test_name == "single")
      test_single();
    else
      fail($sformatf("unknown test '%s' (stripe or single)", test_name));
    note($sformatf("%0d frames decoded, %0d own beats and %0d west beats checked at the east end", frames_done,
                   own_beats, west_beats));
    finish_run();
  end

endmodule
