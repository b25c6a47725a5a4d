// Decoder top-level testbench

`timescale 1ns / 1ps

module baalbek_scd_tb;

  import scd_tb_pkg::*;

  // run options
  string test_name = "workload";
  string start_mode = "together";
  string cases_dir = "tests/cases";
  int seed = 1;
  real period_ns = 0.709;
  int watchdog_cycles = 200000;

  // clock timing in ps
  int clk_period_ps = 709;
  int clk_high_ps = 354;
  int clk_lead_ps = 70;
  int clk_drive_ps = 100;
  localparam int APB_PERIOD_PS = 5000;
  localparam int APB_PHASE_PS = 1337;
  localparam int APB_LEAD_PS = 500;
  localparam int APB_DRIVE_PS = 700;

  int clk_cycle = 0;
  int apb_cycle = 0;

  // stimulus and response
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic clk_sample = 1'b0;
  logic apb_sample = 1'b0;
  logic rst_n;
  logic apb_rst_n;
  logic llr_valid = 1'b0;
  logic llr_last = 1'b0;
  logic [191:0] llr_data = '0;
  logic llr_ready;
  logic res_in_valid = 1'b0;
  logic [14:0] res_in_tag = '0;
  logic [127:0] res_in_data = '0;
  logic res_out_valid;
  logic [14:0] res_out_tag;
  logic [127:0] res_out_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic stat_busy;
  logic stat_done;
  logic stat_err;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  baalbek_scd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_data      (llr_data),
    .llr_ready     (llr_ready),
    .res_in_valid  (res_in_valid),
    .res_in_tag    (res_in_tag),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_tag   (res_out_tag),
    .res_out_data  (res_out_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .stat_busy     (stat_busy),
    .stat_done     (stat_done),
    .stat_err      (stat_err),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Failure reporting

  int error_count = 0;
  int error_limit = 12;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed in test %s", error_count, test_name);
      $display("BENCH FAIL");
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
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  // Sample strobes rise shortly before each rising clock edge, so that every
  // output is read in its settled state and every input changes after the edge.
  task automatic run_clk();
    forever begin
      clk = 1'b1;
      clk_sample = 1'b0;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
      #((clk_period_ps - clk_high_ps - clk_lead_ps) * 1ps);
      clk_sample = 1'b1;
      #(clk_lead_ps * 1ps);
    end
  endtask

  task automatic run_apb_clk();
    #(APB_PHASE_PS * 1ps);
    forever begin
      apb_clk = 1'b1;
      apb_sample = 1'b0;
      #((APB_PERIOD_PS / 2) * 1ps);
      apb_clk = 1'b0;
      #((APB_PERIOD_PS / 2 - APB_LEAD_PS) * 1ps);
      apb_sample = 1'b1;
      #(APB_LEAD_PS * 1ps);
    end
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(clk_drive_ps * 1ps);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
    #(APB_DRIVE_PS * 1ps);
  endtask

  function automatic int now_ps();
    return int'($realtime * 1000.0);
  endfunction

  // ------------------------------------------------------------------
  // Random numbers

  logic [63:0] main_random_state = 64'h1;
  logic [63:0] llr_random_state = 64'h2;
  logic [63:0] west_random_state = 64'h3;

  function automatic int random_below(int limit);
    logic [31:0] value;
    value = next_random(main_random_state);
    return int'(value % 32'(limit));
  endfunction

  // ------------------------------------------------------------------
  // Vector pool

  logic [191:0] llr_pool [0:POOL_FRAMES * FRAME_BEATS - 1];
  logic [127:0] out_pool [0:POOL_FRAMES * RESULT_BEATS - 1];
  logic [31:0] config_pool [0:POOL_CONFIGS * CONFIG_WORDS - 1];
  logic [31:0] map_pool [0:POOL_FRAMES - 1];
  logic [31:0] length_words [0:1];

  string case_name [MAX_CASES];
  int case_first_frame [MAX_CASES];
  int case_frames [MAX_CASES];
  int case_first_config [MAX_CASES];
  int case_count = 0;
  int pool_frames_used = 0;
  int pool_configs_used = 0;

  function automatic string frame_label(int reference);
    for (int c = 0; c < case_count; c++)
      if (reference >= case_first_frame[c] && reference < case_first_frame[c] + case_frames[c])
        return $sformatf("%s frame %0d", case_name[c], reference - case_first_frame[c]);
    if (reference == ZERO_RESULT)
      return "frame under the reset tables";
    return "unknown frame";
  endfunction

  // Load one case behind the others and return its index.
  function automatic int load_case(string name);
    string prefix;
    int frames;
    int configs;
    int first_frame;
    int first_config;
    logic [191:0] llr_marker;
    logic [127:0] out_marker;

    for (int c = 0; c < case_count; c++)
      if (case_name[c] == name)
        return c;

    prefix = {cases_dir, "/", name};
    length_words[0] = 32'hFFFF_FFFF;
    length_words[1] = 32'hFFFF_FFFF;
    $readmemh({prefix, ".len.hex"}, length_words);
    frames = int'(length_words[0]);
    configs = int'(length_words[1]);
    if ($isunknown(length_words[0]) || $isunknown(length_words[1]) || frames <= 0 || configs <= 0 ||
        pool_frames_used + frames > POOL_FRAMES || pool_configs_used + configs > POOL_CONFIGS ||
        case_count == MAX_CASES) begin
      fail($sformatf("cannot load case %s (%s.len.hex unreadable or too large)", name, prefix));
      finish_run();
      return 0;
    end

    // Mark the last entries, so that a short or missing file shows.
    first_frame = pool_frames_used;
    first_config = pool_configs_used;
    llr_marker = {6{32'hA5C3_0F96}};
    out_marker = {4{32'h5A3C_F069}};
    llr_pool[(first_frame + frames) * FRAME_BEATS - 1] = llr_marker;
    out_pool[(first_frame + frames) * RESULT_BEATS - 1] = out_marker;
    config_pool[(first_config + configs) * CONFIG_WORDS - 1] = 32'hA5C3_0F96;
    map_pool[first_frame + frames - 1] = 32'hFFFF_FFFF;
    $readmemh({prefix, ".llr.hex"}, llr_pool, first_frame * FRAME_BEATS, (first_frame + frames) * FRAME_BEATS - 1);
    $readmemh({prefix, ".out.hex"}, out_pool, first_frame * RESULT_BEATS, (first_frame + frames) * RESULT_BEATS - 1);
    $readmemh({prefix, ".cfg.hex"}, config_pool, first_config * CONFIG_WORDS, (first_config + configs) * CONFIG_WORDS - 1);
    $readmemh({prefix, ".map.hex"}, map_pool, first_frame, first_frame + frames - 1);
    if (llr_pool[(first_frame + frames) * FRAME_BEATS - 1] === llr_marker ||
        out_pool[(first_frame + frames) * RESULT_BEATS - 1] === out_marker ||
        config_pool[(first_config + configs) * CONFIG_WORDS - 1] === 32'hA5C3_0F96 ||
        map_pool[first_frame + frames - 1] === 32'hFFFF_FFFF ||
        $isunknown(llr_pool[first_frame * FRAME_BEATS]) ||
        $isunknown(out_pool[(first_frame + frames) * RESULT_BEATS - 1])) begin
      fail($sformatf("case %s: a vector file is missing or short", name));
      finish_run();
      return 0;
    end

    // Turn map entries into pool-wide configuration numbers.
    for (int f = 0; f < frames; f++) begin
      if (int'(map_pool[first_frame + f]) >= configs) begin
        fail($sformatf("case %s: frame %0d names configuration %0d of %0d", name, f, map_pool[first_frame + f], configs));
        finish_run();
      end
      map_pool[first_frame + f] = map_pool[first_frame + f] + 32'(first_config);
    end

    case_name[case_count] = name;
    case_first_frame[case_count] = first_frame;
    case_frames[case_count] = frames;
    case_first_config[case_count] = first_config;
    pool_frames_used += frames;
    pool_configs_used += configs;
    note($sformatf("loaded case %s: %0d frames, %0d configurations", name, frames, configs));
    case_count++;
    return case_count - 1;
  endfunction

  // ------------------------------------------------------------------
  // Reset state seen from the ports

  int clk_low_edges = 0;
  int clk_high_edges = 1000;
  bit clk_reset_taken = 1'b0;
  int apb_low_edges = 0;
  int apb_high_edges = 1000;
  bit apb_reset_taken = 1'b0;
  int clk_reset_apb_edges = 0;
  int clk_release_apb_edges = 1000;
  int clk_reset_falls = 0;
  bit clk_judging = 1'b0;
  bit chain_judging = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      clk_low_edges = 0;
      if (clk_high_edges < 1000000)
        clk_high_edges++;
    end else begin
      clk_high_edges = 0;
      if (clk_low_edges < 1000000)
        clk_low_edges++;
      if (clk_low_edges >= RESET_ASSERT_EDGES)
        clk_reset_taken = 1'b1;
    end
  end

  always @(posedge apb_clk) begin
    apb_cycle++;
    if (apb_rst_n === 1'b1) begin
      apb_low_edges = 0;
      if (apb_high_edges < 1000000)
        apb_high_edges++;
    end else begin
      apb_high_edges = 0;
      if (apb_low_edges < 1000000)
        apb_low_edges++;
      if (apb_low_edges >= RESET_ASSERT_EDGES)
        apb_reset_taken = 1'b1;
    end
    if (rst_n === 1'b1) begin
      clk_reset_apb_edges = 0;
      if (clk_release_apb_edges < 1000000)
        clk_release_apb_edges++;
    end else begin
      clk_release_apb_edges = 0;
      if (clk_reset_apb_edges < 1000000)
        clk_reset_apb_edges++;
    end
  end

  always @(negedge rst_n)
    clk_reset_falls++;

  // The logic behind a reset port is in reset from the third edge after the
  // port falls until the fourth edge after it rises.
  function automatic bit clk_logic_in_reset();
    return (rst_n !== 1'b1 && clk_low_edges >= RESET_ASSERT_EDGES) ||
           (rst_n === 1'b1 && clk_reset_taken && clk_high_edges < RESET_RELEASE_EDGES);
  endfunction

  function automatic bit apb_logic_in_reset();
    return (apb_rst_n !== 1'b1 && apb_low_edges >= RESET_ASSERT_EDGES) ||
           (apb_rst_n === 1'b1 && apb_reset_taken && apb_high_edges < RESET_RELEASE_EDGES);
  endfunction

  // Note the phase of every apb_rst_n fall. A fall at least half an apb_clk period
  // before the next rising edge counts that edge as the first after it.
  bit apb_fall_early = 1'b1;

  always @(negedge apb_rst_n) begin
    int to_edge;
    to_edge = APB_PERIOD_PS - (now_ps() + APB_PERIOD_PS - APB_PHASE_PS) % APB_PERIOD_PS;
    apb_fall_early = to_edge >= APB_PERIOD_PS / 2;
  end

  // apb_pready and apb_pslverr are 0 from the second edge after an early fall, or the
  // third after a late one, until the logic leaves the reset.
  function automatic bit apb_outputs_masked();
    int edges;
    edges = apb_fall_early ? RESET_ASSERT_EDGES - 1 : RESET_ASSERT_EDGES;
    return (apb_rst_n !== 1'b1 && apb_low_edges >= edges) ||
           (apb_rst_n === 1'b1 && apb_reset_taken && apb_high_edges < RESET_RELEASE_EDGES);
  endfunction

  // The APB side sees the decoder clock in reset from the third of its own
  // edges after rst_n falls, and out of it from the eighth after rst_n rises.
  function automatic bit apb_sees_clk_reset();
    return rst_n !== 1'b1 && clk_reset_apb_edges >= RESET_ASSERT_EDGES;
  endfunction

  function automatic bit apb_may_see_clk_reset();
    return rst_n !== 1'b1 || clk_release_apb_edges < 8;
  endfunction

  // Move a reset edge off the clock edges, to keep the edge counts exact.
  task automatic clear_of_edges();
    int phase;
    phase = now_ps() % clk_period_ps;
    if (phase < 5 || phase > clk_period_ps - 5)
      #(11ps);
    phase = (now_ps() + APB_PERIOD_PS - APB_PHASE_PS) % APB_PERIOD_PS;
    if (phase < 5 || phase > APB_PERIOD_PS - 5)
      #(11ps);
  endtask

  task automatic set_resets(bit clk_value, bit apb_value);
    clear_of_edges();
    rst_n = clk_value;
    apb_rst_n = apb_value;
  endtask

  // Minimum low times: rst_n 4 APB plus 4 decoder clock periods, apb_rst_n
  // 4 APB periods.
  function automatic int clk_reset_min_ps();
    return 4 * APB_PERIOD_PS + 4 * clk_period_ps;
  endfunction

  function automatic int apb_reset_min_ps();
    return 4 * APB_PERIOD_PS;
  endfunction

  // ------------------------------------------------------------------
  // Register shadow

  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_config [CONFIG_WORDS];
  bit shadow_unsure [CONFIG_WORDS + 1];
  logic [31:0] shadow_other [CONFIG_WORDS + 1];
  int config_in_force = -1;
  int expected_drops = 0;
  bit expected_error = 1'b0;
  int error_settle = 0;
  bit errcnt_write_open = 1'b0;
  bit ctrl_write_open = 1'b0;
  logic [3:0] pending_instance = '0;

  function automatic void clear_shadow();
    shadow_ctrl = '0;
    for (int w = 0; w < CONFIG_WORDS; w++)
      shadow_config[w] = '0;
    for (int w = 0; w <= CONFIG_WORDS; w++)
      shadow_unsure[w] = 1'b0;
    config_in_force = -1;
    expected_drops = 0;
    expected_error = 1'b0;
    error_settle = 0;
  endfunction

  function automatic logic [3:0] own_instance();
    return shadow_ctrl[11:8];
  endfunction

  // ------------------------------------------------------------------
  // LLR stream driver

  llr_job_t llr_jobs [$];
  llr_job_t llr_job;
  bit llr_job_open = 1'b0;
  int llr_beat = 0;
  int llr_job_serial = 0;
  int llr_gap_percent = 0;
  bit llr_resume = 1'b0;
  bit llr_taken = 1'b0;

  // beat identity for the monitor
  int drive_serial = -1;
  int drive_expected = NO_RESULT;
  int drive_beat = 0;

  function automatic logic [191:0] random_beat();
    logic [191:0] value;
    for (int i = 0; i < 6; i++)
      value[32 * i +: 32] = next_random(llr_random_state);
    return value;
  endfunction

  // A frame that meets rst_n is dropped, or with llr_resume its remaining
  // beats follow the reset as an upstream source that is not reset would send them.
  task automatic run_llr_driver();
    logic [31:0] draw;
    forever begin
      @(posedge clk);
      #(clk_drive_ps * 1ps);

      // advance after a transfer
      if (llr_valid && llr_taken) begin
        llr_beat++;
        if (llr_beat >= llr_job.beats)
          llr_job_open = 1'b0;
        llr_valid = 1'b0;
        llr_last = 1'b0;
      end

      if (rst_n !== 1'b1 && !llr_resume) begin
        llr_valid = 1'b0;
        llr_last = 1'b0;
        llr_job_open = 1'b0;
        continue;
      end

      if (llr_valid)
        continue;

      if (!llr_job_open && llr_jobs.size() > 0) begin
        llr_job = llr_jobs.pop_front();
        llr_job_open = 1'b1;
        llr_beat = 0;
        llr_job_serial++;
      end
      if (!llr_job_open)
        continue;

      draw = next_random(llr_random_state);
      if (int'(draw % 100) < llr_gap_percent)
        continue;

      if (llr_job.source >= 0 && llr_beat < FRAME_BEATS)
        llr_data = llr_pool[llr_job.source * FRAME_BEATS + llr_beat];
      else
        llr_data = random_beat();
      llr_last = (llr_beat == llr_job.last_beat) || (llr_job.last_beat == EVERY_BEAT);
      llr_valid = 1'b1;
      drive_serial = llr_job_serial;
      drive_expected = llr_job.expected;
      drive_beat = llr_beat;
    end
  endtask

  function automatic bit llr_driver_idle();
    return llr_jobs.size() == 0 && !llr_job_open && !llr_valid;
  endfunction

  function automatic void queue_beats(int source, int expected, int beats, int last_beat);
    llr_job_t job;
    job.source = source;
    job.expected = expected;
    job.beats = beats;
    job.last_beat = last_beat;
    llr_jobs.push_back(job);
  endfunction

  function automatic void queue_frame(int reference);
    queue_beats(reference, reference, FRAME_BEATS, FRAME_BEATS - 1);
  endfunction

  // ------------------------------------------------------------------
  // Result chain traffic from the west

  int west_percent = 0;
  int west_beats = 0;

  task automatic run_west_driver();
    logic [31:0] draw;
    forever begin
      @(posedge clk);
      #(clk_drive_ps * 1ps);
      draw = next_random(west_random_state);
      if (int'(draw % 100) < west_percent) begin
        res_in_valid = 1'b1;
        res_in_tag = {4'(draw[27:24]), draw[10:0]};
        for (int i = 0; i < 4; i++)
          res_in_data[32 * i +: 32] = next_random(west_random_state);
      end else begin
        res_in_valid = 1'b0;
        res_in_tag = 15'(next_random(west_random_state));
        res_in_data = {4{next_random(west_random_state)}};
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Framing model and result scoreboard

  int frame_beat = 0;
  bit discarding = 1'b0;
  int frame_serial = -1;
  int frame_expected = NO_RESULT;
  bit frame_intact = 1'b0;
  int accepted_frames = 0;
  int completed_frames = 0;
  int active_frames = 0;
  int llr_transfers = 0;
  int drops_seen = 0;

  bit expect_active [256];
  int expect_reference [256];
  int expect_next_beat [256];
  int expect_accept_cycle [256];
  int expect_index [256];
  bit expect_isolated [256];
  int expect_west_mark [256];
  int expect_enable_mark [256];

  localparam int HISTORY = 4096;
  int completion_cycle [HISTORY];
  int max_isolated_latency = 0;
  int isolated_checked = 0;
  int enable_changes = 0;

  bit west_previous_valid = 1'b0;
  logic [14:0] west_previous_tag = '0;
  logic [127:0] west_previous_data = '0;
  logic [2:0] done_history = '0;
  int busy_quiet = 0;
  logic [3:0] recent_accepts = '0;
  bit slot_free_before = 1'b0;
  bit ready_reported = 1'b0;
  int own_beats = 0;

  // stat_done marks the cycle after the one that shows beat 7 on res_out.
  localparam int DONE_LAG = 1;

  // The error and the count change within two edges after the transfer edge.
  localparam int ERROR_SETTLE = 4;

  function automatic void purge_after_reset();
    for (int n = 0; n < 256; n++)
      expect_active[n] = 1'b0;
    active_frames = 0;
    accepted_frames = 0;
    frame_beat = 0;
    discarding = 1'b0;
    recent_accepts = '0;
    clear_shadow();
  endfunction

  function automatic void accept_frame(int expected);
    int number;
    number = accepted_frames % 256;
    if (expect_active[number])
      fail($sformatf("frame number %0d still outstanding when it is reused", number));
    expect_active[number] = 1'b1;
    expect_reference[number] = expected;
    expect_next_beat[number] = 0;
    expect_accept_cycle[number] = clk_cycle;
    expect_index[number] = accepted_frames;
    expect_isolated[number] = (active_frames == 0) && shadow_ctrl[0];
    expect_west_mark[number] = west_beats;
    expect_enable_mark[number] = enable_changes;
    completion_cycle[accepted_frames % HISTORY] = -1;
    accepted_frames++;
    active_frames++;
    recent_accepts[0] = 1'b1;
  endfunction

  function automatic void drop_frame(string reason);
    if (drops_seen < 40)
      note($sformatf("frame dropped: %s", reason));
    drops_seen++;
    if (expected_drops < 32'hFFFF)
      expected_drops++;
    expected_error = 1'b1;
    error_settle = 0;
  endfunction

  // Follow the framing rules on every transfer.
  function automatic void observe_llr_transfer();
    llr_transfers++;
    if (discarding) begin
      if (llr_last)
        discarding = 1'b0;
      return;
    end
    if (frame_beat == 0) begin
      frame_serial = drive_serial;
      frame_expected = drive_expected;
      frame_intact = 1'b1;
    end
    if (drive_serial != frame_serial || drive_beat != frame_beat)
      frame_intact = 1'b0;
    if (llr_last) begin
      if (frame_beat == FRAME_BEATS - 1) begin
        if (!frame_intact || frame_expected == NO_RESULT)
          fail("the testbench sent a good frame with no expected result");
        else
          accept_frame(frame_expected);
      end else begin
        drop_frame($sformatf("llr_last on beat %0d", frame_beat));
      end
      frame_beat = 0;
    end else if (frame_beat == FRAME_BEATS - 1) begin
      drop_frame("no llr_last on beat 31");
      discarding = 1'b1;
      frame_beat = 0;
    end else begin
      frame_beat++;
    end
  endfunction

  function automatic void observe_own_beat();
    logic [7:0] number;
    logic [2:0] beat;
    logic [127:0] expected_data;
    int reference;
    int latency;

    own_beats++;
    number = res_out_tag[10:3];
    beat = res_out_tag[2:0];
    if (rst_n !== 1'b1 && clk_low_edges > RESET_ASSERT_EDGES) begin
      fail($sformatf("own beat (frame %0d beat %0d) inserted while rst_n is asserted", number, beat));
      return;
    end
    if (rst_n === 1'b1 && clk_reset_taken && clk_high_edges <= RESET_RELEASE_EDGES) begin
      fail($sformatf("own beat (frame %0d beat %0d) inserted before the reset released", number, beat));
      return;
    end
    if (res_out_tag[14:11] !== own_instance() && !(ctrl_write_open && res_out_tag[14:11] === pending_instance))
      fail($sformatf("own beat carries instance %0d, CTRL holds %0d", res_out_tag[14:11], own_instance()));
    if (!expect_active[number]) begin
      fail($sformatf("beat %0d of frame %0d, which is not outstanding (a duplicate or a wrong frame number)", beat, number));
      return;
    end
    if (int'(beat) != expect_next_beat[number]) begin
      fail($sformatf("frame %0d: beat %0d arrived where beat %0d was due", number, beat, expect_next_beat[number]));
      expect_next_beat[number] = int'(beat);
    end

    reference = expect_reference[number];
    if (reference == ZERO_RESULT)
      expected_data = '0;
    else
      expected_data = out_pool[reference * RESULT_BEATS + int'(beat)];
    if (res_out_data !== expected_data)
      fail($sformatf("frame %0d beat %0d (%s): data %h, expected %h, differs in %h",
                     number, beat, frame_label(reference), res_out_data, expected_data,
                     res_out_data ^ expected_data));
    expect_next_beat[number]++;

    if (beat == 3'd7) begin
      expect_active[number] = 1'b0;
      active_frames--;
      completed_frames++;
      completion_cycle[expect_index[number] % HISTORY] = clk_cycle;
      latency = clk_cycle - expect_accept_cycle[number];
      if (expect_isolated[number] && expect_west_mark[number] == west_beats &&
          expect_enable_mark[number] == enable_changes) begin
        isolated_checked++;
        if (latency > max_isolated_latency)
          max_isolated_latency = latency;
        if (latency > LANE_BUDGET_CYCLES + QUEUE_ALLOWANCE)
          fail($sformatf("isolated frame %0d took %0d cycles from its last LLR beat to its last result beat (limit %0d)",
                         number, latency, LANE_BUDGET_CYCLES + QUEUE_ALLOWANCE));
      end
    end
  endfunction

  // Check the decoder clock outputs once per cycle, just before the edge.
  always @(posedge clk_sample) begin
    bit own_last;
    bit in_reset;
    bit slot_free;
    clk_cycle++;
    recent_accepts = recent_accepts << 1;
    in_reset = clk_logic_in_reset();
    if (clk_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: the test is still running after %0d cycles", watchdog_cycles));
      finish_run();
    end

    // Start judging once reset has reached the logic.
    if (rst_n !== 1'b1 && clk_low_edges >= RESET_ASSERT_EDGES)
      chain_judging = 1'b1;
    if (rst_n !== 1'b1 && clk_low_edges == RESET_ASSERT_EDGES + 1) begin
      purge_after_reset();
      clk_judging = 1'b1;
    end

    // chain register
    own_last = 1'b0;
    if (chain_judging) begin
      if (west_previous_valid) begin
        if (res_out_valid !== 1'b1 || res_out_tag !== west_previous_tag || res_out_data !== west_previous_data)
          fail($sformatf("west beat with tag %h did not pass through one register (res_out valid %b tag %h)",
                         west_previous_tag, res_out_valid, res_out_tag));
      end else if (clk_judging && res_out_valid === 1'b1) begin
        observe_own_beat();
        own_last = (res_out_tag[2:0] == 3'd7);
      end else if (clk_judging && res_out_valid !== 1'b0) begin
        fail("res_out_valid is unknown");
      end
    end
    west_previous_valid = (res_in_valid === 1'b1);
    west_previous_tag = res_in_tag;
    west_previous_data = res_in_data;
    if (res_in_valid === 1'b1)
      west_beats++;

    // LLR stream
    llr_taken = 1'b0;
    if (clk_judging && $isunknown(llr_ready))
      fail("llr_ready is unknown");
    if (in_reset && llr_ready !== 1'b0)
      fail($sformatf("llr_ready is high in reset (%0d edges after rst_n fell, %0d after it rose)",
                     clk_low_edges, clk_high_edges));
    slot_free = (active_frames + (frame_beat != 0 ? 1 : 0)) < 4;
    if (clk_judging && !in_reset && rst_n === 1'b1 && clk_high_edges >= 6 && llr_ready !== 1'b1 && !ready_reported) begin
      ready_reported = 1'b1;
      if (frame_beat != 0 || discarding)
        fail($sformatf("llr_ready is low in the middle of a frame (beat %0d, %0d good frames so far, %0d outstanding)",
                       frame_beat, accepted_frames, active_frames));
      else if (slot_free && slot_free_before)
        fail($sformatf("llr_ready is low with at most %0d frames holding slots", active_frames));
    end
    slot_free_before = slot_free;
    if (llr_valid && llr_ready === 1'b1) begin
      llr_taken = 1'b1;
      ready_reported = 1'b0;
      if (clk_judging)
        observe_llr_transfer();
    end

    // status outputs in reset
    if (clk_judging && ((rst_n !== 1'b1 && clk_low_edges > RESET_ASSERT_EDGES) ||
                        (rst_n === 1'b1 && clk_high_edges <= RESET_RELEASE_EDGES)) &&
        {stat_busy, stat_done, stat_err} !== 3'b000)
      fail($sformatf("status outputs busy %b done %b err %b in reset", stat_busy, stat_done, stat_err));

    // stat_done
    done_history = {done_history[1:0], own_last};
    if (clk_judging && rst_n === 1'b1 && clk_high_edges > 6 && stat_done !== done_history[DONE_LAG])
      fail($sformatf("stat_done is %b, expected %b", stat_done, done_history[DONE_LAG]));

    // stat_busy
    if (active_frames != 0 || frame_beat != 0 || discarding || llr_taken)
      busy_quiet = 0;
    else if (busy_quiet < 1000000)
      busy_quiet++;
    if (clk_judging && rst_n === 1'b1 && clk_high_edges > 6) begin
      if ((active_frames > $countones(recent_accepts) || (frame_beat >= 4 && !discarding)) && stat_busy !== 1'b1)
        fail($sformatf("stat_busy is %b with %0d frames in the block and %0d beats of the next", stat_busy,
                       active_frames, frame_beat));
      if (busy_quiet >= 3 && stat_busy !== 1'b0)
        fail($sformatf("stat_busy is %b with no frame in the block", stat_busy));
    end

    // stat_err
    if (errcnt_write_open || in_reset || rst_n !== 1'b1)
      error_settle = 0;
    else if (error_settle < 1000000)
      error_settle++;
    if (clk_judging && error_settle >= ERROR_SETTLE && stat_err !== expected_error)
      fail($sformatf("stat_err is %b, expected %b", stat_err, expected_error));
  end

  // ------------------------------------------------------------------
  // APB master

  int apb_accesses = 0;
  bit apb_aborted = 1'b0;
  bit apb_hung = 1'b0;

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // One transfer: a setup phase, then the access phase until apb_pready. A
  // master reset by apb_rst_n drops the transfer at its next edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output int waits);
    bit late_reported;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    apb_aborted = 1'b0;
    apb_hung = 1'b0;
    late_reported = 1'b0;
    read_data = '0;
    error = 1'b0;
    waits = 0;
    @(posedge apb_clk);
    #(APB_DRIVE_PS * 1ps);
    if (apb_rst_n !== 1'b1) begin
      apb_aborted = 1'b1;
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_sample);
      if (apb_rst_n !== 1'b1) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0 && !apb_logic_in_reset())
        fail("apb_pready is unknown during an access");

      // A mapped access must end at once once the APB side sees rst_n.
      if (rst_n !== 1'b1 && clk_reset_apb_edges > RESET_ASSERT_EDGES && !late_reported) begin
        fail($sformatf("access to %h still waiting %0d apb_clk edges after rst_n fell", address, clk_reset_apb_edges));
        late_reported = 1'b1;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB %s of %h never ended", access_name(write), address));
        apb_hung = 1'b1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #(APB_DRIVE_PS * 1ps);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
  endtask

  always @(posedge apb_sample) begin
    if (apb_outputs_masked() && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_pready %b apb_pslverr %b at edge %0d after apb_rst_n fell %s", apb_pready, apb_pslverr,
                     apb_low_edges + 1, apb_fall_early ? "early" : "late"));
  end

  typedef enum int {EXPECT_OK, EXPECT_ERROR, EXPECT_EITHER} outcome_t;

  function automatic int shadow_slot(logic [11:0] address);
    if ({address[11:2], 2'b00} == ADDR_CTRL)
      return CONFIG_WORDS;
    return config_word_index(address);
  endfunction

  function automatic logic [31:0] shadow_value(logic [11:0] address);
    logic [11:0] word_address;
    int index;
    word_address = {address[11:2], 2'b00};
    index = config_word_index(address);
    if (word_address == ADDR_CTRL)
      return shadow_ctrl & CTRL_MASK;
    if (word_address == ADDR_ERRCNT)
      return 32'(expected_drops);
    if (index >= 0)
      return shadow_config[index];
    return '0;
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data);
    int index;
    index = config_word_index(address);
    if ({address[11:2], 2'b00} == ADDR_CTRL) begin
      if (shadow_ctrl[0] != data[0])
        enable_changes++;
      shadow_ctrl = data & CTRL_MASK;
    end else if ({address[11:2], 2'b00} == ADDR_ERRCNT) begin
      expected_drops = 0;
      expected_error = 1'b0;
      error_settle = 0;
    end else if (index >= 0) begin
      shadow_config[index] = data;
      config_in_force = -1;
    end
  endfunction

  // One register access, checked against the register map, the reset rules
  // and the expected outcome. A read returns its data in data.
  task automatic serve_access(input bit write, input logic [11:0] address, inout logic [31:0] data,
                              input outcome_t outcome, output bit error);
    logic [11:0] word_address;
    logic [31:0] read_data;
    logic [31:0] expected;
    int waits;
    int slot;
    int falls_before;
    bit at_once;
    bit in_reset;
    bit relaxed;
    bit reset_met;

    word_address = {address[11:2], 2'b00};
    slot = shadow_slot(address);
    at_once = !is_mapped(address) || (write && word_address == ADDR_STATUS);
    in_reset = apb_sees_clk_reset();
    relaxed = apb_may_see_clk_reset() && !in_reset;
    falls_before = clk_reset_falls - (rst_n !== 1'b1 ? 1 : 0);
    expected = shadow_value(address);
    if (word_address == ADDR_ERRCNT && write)
      errcnt_write_open = 1'b1;
    if (word_address == ADDR_CTRL && write) begin
      ctrl_write_open = 1'b1;
      pending_instance = data[11:8];
    end
    apb_access(write, address, data, read_data, error, waits);
    errcnt_write_open = 1'b0;
    ctrl_write_open = 1'b0;
    reset_met = clk_reset_falls != falls_before;

    if (apb_hung)
      return;

    // dropped by apb_rst_n: a write took effect whole or not at all
    if (apb_aborted) begin
      if (write && slot >= 0 && !reset_met) begin
        shadow_unsure[slot] = 1'b1;
        shadow_other[slot] = (slot == CONFIG_WORDS) ? (data & CTRL_MASK) : data;
      end
      return;
    end

    if (at_once || in_reset) begin
      if (!error || waits != 0)
        fail($sformatf("%s of %h: pslverr %b after %0d wait states, expected an error at once",
                       access_name(write), address, error, waits));
      if (!write && read_data !== 32'h0)
        fail($sformatf("read of %h with an error returned %h, expected 0", address, read_data));
      if (!write)
        data = read_data;
      return;
    end
    if (!reset_met && !relaxed && waits > 15)
      fail($sformatf("access to %h took %0d wait states, more than 15", address, waits));

    // A reset met in flight, or one that the APB side may still see, allows an error.
    if (reset_met || relaxed) begin
      if (error)
        return;
    end else if (outcome == EXPECT_OK && error) begin
      fail($sformatf("%s of %h ended with pslverr", access_name(write), address));
      return;
    end else if (outcome == EXPECT_ERROR && !error) begin
      fail($sformatf("write of %h to %h accepted where it must be refused", data, address));
    end

    if (write) begin
      if (!error && !reset_met)
        apply_write(address, data);
      if (!error && slot >= 0)
        shadow_unsure[slot] = 1'b0;
      return;
    end

    data = read_data;
    if (error)
      return;
    if ($isunknown(read_data))
      fail($sformatf("read of %h returned unknown bits %h", address, read_data));
    if (word_address == ADDR_STATUS)
      return;
    if (slot >= 0 && shadow_unsure[slot] && read_data === shadow_other[slot]) begin
      apply_write(address, read_data);
      shadow_unsure[slot] = 1'b0;
    end else if (read_data !== expected) begin
      if (reset_met)
        fail($sformatf("read of %h returned %h without pslverr after %0d wait states, expected %h, its value before rst_n fell during the read",
                       address, read_data, waits, expected));
      else
        fail($sformatf("read of %h returned %h without pslverr after %0d wait states, expected %h", address, read_data,
                       waits, expected));
    end else if (slot >= 0) begin
      shadow_unsure[slot] = 1'b0;
    end
  endtask

  // Every access goes through one master process, which keeps the access
  // code in one place.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    outcome_t outcome;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_requests_made = 0;
  int apb_requests_done = 0;
  logic [31:0] apb_reply_data = '0;
  bit apb_reply_error = 1'b0;

  task automatic run_apb_master();
    apb_request_t request;
    logic [31:0] data;
    bit error;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests.pop_front();
      data = request.data;
      serve_access(request.write, request.address, data, request.outcome, error);
      apb_reply_data = data;
      apb_reply_error = error;
      apb_requests_done++;
    end
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, inout logic [31:0] data,
                            input outcome_t outcome, output bit error);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.outcome = outcome;
    apb_requests.push_back(request);
    apb_requests_made++;
    ticket = apb_requests_made;
    wait (apb_requests_done >= ticket);
    data = apb_reply_data;
    error = apb_reply_error;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, outcome_t outcome = EXPECT_OK);
    logic [31:0] data;
    bit error;
    data = value;
    reg_access(1'b1, address, data, outcome, error);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    data = '0;
    reg_access(1'b0, address, data, EXPECT_OK, error);
  endtask

  task automatic write_ctrl(bit enable, logic [3:0] instance_number);
    reg_write(ADDR_CTRL, {20'h0, instance_number, 7'h0, enable});
  endtask

  // Read STATUS and check the bits that the shadow decides.
  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:4] !== '0)
      fail($sformatf("STATUS reads %h, bits 31:4 must be 0", status));
    if (status[STATUS_ENABLE] !== shadow_ctrl[0])
      fail($sformatf("STATUS.enable is %b, CTRL.enable is %b", status[STATUS_ENABLE], shadow_ctrl[0]));
    if (error_settle >= ERROR_SETTLE && status[STATUS_ERROR] !== expected_error)
      fail($sformatf("STATUS.error is %b, expected %b", status[STATUS_ERROR], expected_error));
    if (status[STATUS_DRAINED] && shadow_ctrl[0])
      fail("STATUS.drained is set while enable is set");
  endtask

  task automatic wait_drained();
    logic [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_status(status);
      if (status[STATUS_DRAINED])
        return;
    end
    fail("STATUS.drained never rose");
  endtask

  task automatic load_config(int config_number);
    for (int w = 0; w < CONFIG_WORDS; w++)
      reg_write(config_word_address(w), config_pool[config_number * CONFIG_WORDS + w]);
    config_in_force = config_number;
  endtask

  // ------------------------------------------------------------------
  // Sequences

  task automatic wait_frames_done(int limit_cycles = 20000);
    int start;
    start = clk_cycle;
    while (!(llr_driver_idle() && active_frames == 0)) begin
      @(posedge clk_sample);
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("%0d frames still outstanding after %0d cycles (%0d jobs queued)",
                       active_frames, limit_cycles, llr_jobs.size()));
        for (int n = 0; n < 256; n++)
          if (expect_active[n])
            note($sformatf("outstanding frame %0d (%s), next beat %0d, accepted at cycle %0d",
                           n, frame_label(expect_reference[n]), expect_next_beat[n], expect_accept_cycle[n]));
        return;
      end
    end
    #(clk_drive_ps * 1ps);
  endtask

  // Wait until nothing is left to arrive, then a while for stray beats.
  task automatic wait_quiet(int limit_cycles = 20000);
    wait_frames_done(limit_cycles);
    clk_cycles(24);
  endtask

  // Reset both domains together and bring the block up with an instance number.
  task automatic start_block(logic [3:0] instance_number);
    set_resets(1'b0, 1'b0);
    #(clk_reset_min_ps() * 1ps);
    set_resets(1'b1, 1'b1);
    while (clk_release_apb_edges < 8)
      apb_cycles(1);
    write_ctrl(1'b0, instance_number);
  endtask

  // Bring a configuration into force: stop dispatch, wait for the block to
  // drain, write the tables and start dispatch again.
  task automatic use_config(int config_number);
    if (config_in_force != config_number) begin
      if (shadow_ctrl[0])
        write_ctrl(1'b0, own_instance());
      wait_drained();
      load_config(config_number);
    end
    if (!shadow_ctrl[0])
      write_ctrl(1'b1, own_instance());
  endtask

  // Send every frame of a case, bringing in each configuration as it is needed.
  // A rotation starts the case that many frames in, which moves each frame to
  // another lane.
  task automatic send_case(int case_index, bit isolate_first = 1'b0, int rotation = 0);
    int reference;
    int config_number;
    for (int f = 0; f < case_frames[case_index]; f++) begin
      reference = case_first_frame[case_index] + (f + rotation) % case_frames[case_index];
      config_number = int'(map_pool[reference]);
      if (config_number != config_in_force || !shadow_ctrl[0]) begin
        if (config_number != config_in_force)
          wait_frames_done();
        use_config(config_number);
      end
      queue_frame(reference);
      if (isolate_first && f == 0)
        wait_frames_done();
    end
  endtask

  // Wait until a given number of beats have transferred since a mark.
  task automatic wait_transfers(int mark, int count);
    while (llr_transfers - mark < count)
      @(posedge clk_sample);
    #(clk_drive_ps * 1ps);
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int c;
    int first;
    int last;
    int interval;
    int worst_interval;
    real per_frame;
    c = load_case("sustained");
    if (case_frames[c] < 48)
      fail($sformatf("the sustained case has %0d frames, at least 48 are needed", case_frames[c]));
    start_block(4'd5);
    use_config(int'(map_pool[case_first_frame[c]]));
    note($sformatf("workload: %0d frames back to back", case_frames[c]));
    for (int f = 0; f < case_frames[c]; f++) begin
      if (int'(map_pool[case_first_frame[c] + f]) != config_in_force)
        fail("the sustained case must use one configuration");
      queue_frame(case_first_frame[c] + f);
    end
    wait_frames_done(case_frames[c] * LANE_FRAME_CYCLES);
    if (completed_frames != case_frames[c]) begin
      fail($sformatf("only %0d of %0d frames completed, no figure", completed_frames, case_frames[c]));
      return;
    end

    // Frames k and k+LANES are decoded by one lane.
    worst_interval = 0;
    for (int k = 0; k + LANES < accepted_frames; k++) begin
      interval = completion_cycle[k + LANES] - completion_cycle[k];
      if (interval > worst_interval)
        worst_interval = interval;
      if (interval > LANE_FRAME_CYCLES)
        fail($sformatf("frames %0d and %0d completed %0d cycles apart on one lane (limit %0d)",
                       k, k + LANES, interval, LANE_FRAME_CYCLES));
    end

    first = accepted_frames / 2;
    last = accepted_frames - 1;
    per_frame = real'(completion_cycle[last] - completion_cycle[first]) / real'(last - first);
    note($sformatf("frames %0d to %0d: %0.2f cycles per frame, lane interval at most %0d cycles",
                   first, last, per_frame, worst_interval));
    $display("FIGURE cycles_per_frame %0d", int'($ceil(per_frame)));
    $display("FIGURE lane_interval_max %0d", worst_interval);
    $display("FIGURE steady_from_ns %0d", int'(real'(completion_cycle[first]) * period_ns));
    $display("FIGURE steady_to_ns %0d", int'(real'(completion_cycle[last]) * period_ns));
    if (per_frame > real'(FRAME_PERIOD_GOAL))
      fail($sformatf("%0.2f cycles per frame, the goal is at most %0d", per_frame, FRAME_PERIOD_GOAL));
  endtask

  task automatic test_nodes();
    string names [9] = '{"rate0", "rate1", "repetition", "spc", "mixed_types",
                         "llr_limits", "ties", "saturation", "frozen_mask"};
    string corners [5] = '{"ties", "llr_limits", "saturation", "spc", "frozen_mask"};
    int c;
    start_block(4'd9);
    foreach (names[i]) begin
      c = load_case(names[i]);
      note($sformatf("nodes: case %s, its first frame alone", names[i]));
      send_case(c, 1'b1);
    end
    wait_quiet();

    // Every lane has its own decoders, so the rare minima, ties and limits
    // must pass through each of them, and each lane is timed on its own.
    note("nodes: an SPC frame alone in every lane, against the lane budget");
    c = load_case("spc");
    use_config(int'(map_pool[case_first_frame[c]]));
    for (int lane = 0; lane < LANES; lane++) begin
      queue_frame(case_first_frame[c]);
      wait_frames_done();
    end
    foreach (corners[i]) begin
      c = load_case(corners[i]);
      note($sformatf("nodes: case %s, each frame in every lane", corners[i]));
      for (int rotation = 0; rotation < LANES; rotation++)
        send_case(c, 1'b0, rotation);
    end
    wait_quiet();
    if (isolated_checked == 0)
      fail("no isolated frame was timed");
    $display("FIGURE frame_latency_cycles %0d", max_isolated_latency);
  endtask

  task automatic test_ramp();
    int c;
    int ramp;
    ramp = load_case("ramp");
    c = load_case("mixed_types");

    // The first frames after reset go to fresh lanes in turn.
    start_block(4'd3);
    note("ramp: ramp frames back to back into every lane after reset");
    send_case(ramp);
    wait_quiet();

    start_block(4'd12);
    note("ramp: again after a second reset, then more frames back to back");
    send_case(ramp);
    send_case(c);
    wait_quiet();
  endtask

  task automatic test_stalls();
    int c;
    int d;
    int mark;
    logic [31:0] status;
    c = load_case("mixed_types");
    d = load_case("saturation");
    start_block(4'd6);

    note("stalls: gaps on the LLR stream and dense traffic from the west");
    llr_gap_percent = 30;
    west_percent = 85;
    send_case(c);
    wait_quiet(60000);

    note("stalls: the west takes every chain slot for a while");
    llr_gap_percent = 10;
    west_percent = 100;
    send_case(d);
    clk_cycles(3000);
    west_percent = 95;
    clk_cycles(1000);
    west_percent = 0;
    wait_quiet(60000);

    note("stalls: a full input buffer while enable is low");
    llr_gap_percent = 0;
    west_percent = 40;
    write_ctrl(1'b0, own_instance());
    mark = llr_transfers;
    for (int f = 0; f < 6; f++)
      queue_frame(case_first_frame[c] + f);
    wait_transfers(mark, 4 * FRAME_BEATS);
    clk_cycles(200);
    if (llr_transfers - mark != 4 * FRAME_BEATS)
      fail($sformatf("%0d beats of a fifth frame accepted with four frames waiting", llr_transfers - mark - 4 * FRAME_BEATS));
    if (llr_ready !== 1'b0)
      fail("llr_ready is high with four frames waiting");
    if (stat_busy !== 1'b1)
      fail("stat_busy is low with four frames waiting");
    read_status(status);
    if (status[3:0] !== 4'b0011)
      fail($sformatf("STATUS is %h with four frames waiting and enable low, expected 3", status));
    write_ctrl(1'b1, own_instance());
    wait_quiet(60000);
    west_percent = 0;
  endtask

  task automatic test_framing();
    int c;
    int good;
    int mark;
    logic [31:0] value;
    c = load_case("mixed_types");
    start_block(4'd2);
    use_config(int'(map_pool[case_first_frame[c]]));

    note("framing: llr_last on every beat from 0 to 32, each followed by a good frame");
    good = 0;
    for (int position = 0; position <= FRAME_BEATS; position++) begin
      if (position != FRAME_BEATS - 1)
        queue_beats(case_first_frame[c] + good, NO_RESULT, position + 1, position);
      queue_frame(case_first_frame[c] + good);
      good = (good + 1) % case_frames[c];
    end
    wait_quiet(80000);
    reg_read(ADDR_ERRCNT, value);
    if (value !== 32'd32)
      fail($sformatf("ERRCNT is %0d after 32 bad frames", value));
    if (stat_err !== 1'b1)
      fail("stat_err is low after framing errors");

    note("framing: a write to ERRCNT clears the count and the sticky error");
    reg_write(ADDR_ERRCNT, 32'h1234_5678);
    clk_cycles(8);
    reg_read(ADDR_ERRCNT, value);

    note("framing: a long frame with no llr_last and frames with gaps");
    llr_gap_percent = 25;
    queue_beats(case_first_frame[c], NO_RESULT, 45, 44);
    for (int f = 0; f < 4; f++)
      queue_frame(case_first_frame[c] + f);
    queue_beats(case_first_frame[c], NO_RESULT, 1, 0);
    queue_beats(case_first_frame[c], NO_RESULT, 40, -1);
    queue_beats(case_first_frame[c], NO_RESULT, 1, 0);
    queue_frame(case_first_frame[c] + 5);
    wait_quiet(20000);
    reg_read(ADDR_ERRCNT, value);
    llr_gap_percent = 0;

    note("framing: the count holds at 0xFFFF");
    mark = llr_transfers;
    queue_beats(NO_RESULT, NO_RESULT, 65540, EVERY_BEAT);
    wait_transfers(mark, 65540);
    clk_cycles(4);
    reg_read(ADDR_ERRCNT, value);
    if (value !== 32'hFFFF)
      fail($sformatf("ERRCNT is %h after 65545 bad frames", value));
    queue_frame(case_first_frame[c] + 6);
    wait_quiet();
  endtask

  // Table writes with frames in flight are refused, and each frame decodes
  // with the table in force when the loader claims it.
  task automatic test_apb();
    int c;
    int first_config;
    int old_frames [$];
    int new_frames [$];
    int reference;
    logic [31:0] value;
    logic [31:0] status;
    int done_before;
    outcome_t outcome;
    logic [11:0] unmapped [10] = '{12'h00C, 12'h010, 12'h0FC, 12'h180, 12'h1FC,
                                   12'h210, 12'h300, 12'h800, 12'hFFC, 12'h0A4};
    c = load_case("two_configs");
    start_block(4'd7);

    note("apb: reset values");
    reg_read(ADDR_CTRL, value);
    reg_read(ADDR_ERRCNT, value);
    for (int w = 0; w < CONFIG_WORDS; w++)
      reg_read(config_word_address(w), value);
    read_status(status);
    if (status !== 32'h1)
      fail($sformatf("STATUS is %h after reset, expected 1", status));

    note("apb: every register written and read back");
    for (int w = 0; w < CONFIG_WORDS; w++)
      reg_write(config_word_address(w), next_random(main_random_state));
    for (int w = CONFIG_WORDS - 1; w >= 0; w--)
      reg_read(config_word_address(w) | 12'(w % 4), value);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_read(ADDR_CTRL, value);
    reg_write(ADDR_CTRL, 32'h0000_0A00);
    reg_read(ADDR_CTRL | 12'h3, value);
    reg_write(ADDR_ERRCNT, 32'hFFFF_FFFF);
    reg_read(ADDR_ERRCNT, value);

    note("apb: unmapped addresses and STATUS writes end at once with an error");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, EXPECT_ERROR);
      reg_read(unmapped[i], value);
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, EXPECT_ERROR);
    read_status(status);
    reg_read(ADDR_CTRL, value);
    for (int w = 0; w < CONFIG_WORDS; w++)
      reg_read(config_word_address(w), value);

    note("apb: table writes while enable is set are refused");
    write_ctrl(1'b1, 4'd7);
    reg_write(config_word_address(3), 32'h0BAD_0BAD, EXPECT_ERROR);
    reg_write(config_word_address(33), 32'h0BAD_0BAD, EXPECT_ERROR);
    reg_read(config_word_address(3), value);
    reg_read(config_word_address(33), value);

    // Split the frames by configuration.
    first_config = case_first_config[c];
    for (int f = 0; f < case_frames[c]; f++) begin
      reference = case_first_frame[c] + f;
      if (int'(map_pool[reference]) == first_config)
        old_frames.push_back(reference);
      else
        new_frames.push_back(reference);
    end
    if (old_frames.size() < 6 || new_frames.size() < 6) begin
      fail("two_configs needs six frames of each configuration");
      return;
    end

    note("apb: rewrite the tables with frames in the lanes");
    use_config(first_config);
    for (int i = 0; i < 4; i++)
      queue_frame(old_frames[i]);
    while (accepted_frames < 4)
      @(posedge clk_sample);

    // Give the loader time to claim all four. The next four then wait in the
    // input buffer, because no lane is free until the first old frame ends.
    clk_cycles(120);
    done_before = completed_frames;
    for (int i = 0; i < 4; i++)
      queue_frame(new_frames[i]);
    write_ctrl(1'b0, own_instance());

    // A write is certain to be refused only while an old frame is in a lane.
    for (int w = 0; w < CONFIG_WORDS; w += 12) begin
      outcome = (completed_frames == done_before) ? EXPECT_ERROR : EXPECT_EITHER;
      reg_write(config_word_address(w), config_pool[(first_config + 1) * CONFIG_WORDS + w] ^ 32'h1, outcome);
    end
    if (completed_frames == done_before) begin
      read_status(status);
      if (status[STATUS_DRAINED] && completed_frames == done_before)
        fail("STATUS.drained is set with frames in the lanes");
    end else begin
      note("apb: the old frames ended before all refusals were made");
    end
    reg_read(config_word_address(12), value);

    wait_drained();
    if (active_frames != 4)
      fail($sformatf("drained with %0d frames outstanding, expected only the 4 waiting ones", active_frames));
    load_config(first_config + 1);
    for (int w = 0; w < CONFIG_WORDS; w += 5)
      reg_read(config_word_address(w), value);
    write_ctrl(1'b1, own_instance());
    queue_frame(new_frames[4]);
    clk_cycles(100);
    reg_write(config_word_address(0), 32'h0, EXPECT_ERROR);
    wait_quiet();

    note("apb: back to the first table, with refusals while the lanes run");
    write_ctrl(1'b0, own_instance());
    wait_drained();
    load_config(first_config);
    write_ctrl(1'b1, own_instance());
    for (int i = 4; i < old_frames.size(); i++)
      queue_frame(old_frames[i]);
    for (int i = 0; i < 6; i++) begin
      clk_cycles(150);
      reg_write(config_word_address(random_below(CONFIG_WORDS)), 32'h0, EXPECT_ERROR);
      reg_read(config_word_address(random_below(CONFIG_WORDS)), value);
    end

    note("apb: a new instance number while beats leave");
    for (int i = 0; i < 4; i++)
      queue_frame(old_frames[i]);
    while (completed_frames < old_frames.size() + 6)
      @(posedge clk_sample);
    write_ctrl(1'b1, 4'd11);
    wait_quiet();
  endtask

  // ------------------------------------------------------------------
  // Reset tests

  // Assert rst_n, apb_rst_n or both for their minimum low times.
  task automatic pulse_resets(bit clk_reset, bit apb_reset);
    int clk_length;
    int apb_length;
    clk_length = clk_reset ? clk_reset_min_ps() : 0;
    apb_length = apb_reset ? apb_reset_min_ps() : 0;
    set_resets(clk_reset ? 1'b0 : rst_n, apb_reset ? 1'b0 : apb_rst_n);
    if (clk_reset && apb_reset) begin
      #(apb_length * 1ps);
      set_resets(1'b0, 1'b1);
      #((clk_length - apb_length) * 1ps);
      set_resets(1'b1, 1'b1);
    end else begin
      #((clk_reset ? clk_length : apb_length) * 1ps);
      set_resets(1'b1, 1'b1);
    end
  endtask

  // After rst_n: enable and instance again, tables and frames as given.
  task automatic restart_after_clk_reset(logic [3:0] instance_number, int config_number);
    while (clk_release_apb_edges < 8)
      apb_cycles(1);
    if (config_number >= 0)
      load_config(config_number);
    write_ctrl(1'b1, instance_number);
  endtask

  // Read back every register that the shadow knows.
  task automatic check_registers();
    logic [31:0] value;
    reg_read(ADDR_CTRL, value);
    reg_read(ADDR_ERRCNT, value);
    for (int w = 0; w < CONFIG_WORDS; w += 3)
      reg_read(config_word_address(w), value);
  endtask

  task automatic test_resets();
    int c;
    int config_number;
    int mark;
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    c = load_case("mixed_types");
    config_number = int'(map_pool[case_first_frame[c]]);
    start_block(4'd4);
    use_config(config_number);
    llr_resume = 1'b1;

    note("resets: rst_n alone in mid-traffic, then an access in the first cycle after it");
    west_percent = 30;
    for (int f = 0; f < 8; f++)
      queue_frame(case_first_frame[c] + f);
    while (accepted_frames < 5)
      @(posedge clk_sample);
    clk_cycles(random_below(40));
    pulse_resets(1'b1, 1'b0);
    @(posedge apb_clk);
    #(APB_DRIVE_PS * 1ps);
    value = 32'h0000_0400;
    reg_access(1'b1, ADDR_CTRL, value, EXPECT_EITHER, error);
    note($sformatf("resets: the first write after rst_n ended with pslverr %b", error));
    while (clk_release_apb_edges < 8)
      apb_cycles(1);
    check_registers();
    restart_after_clk_reset(4'd4, config_number);
    for (int f = 8; f < 12; f++)
      queue_frame(case_first_frame[c] + f);
    wait_quiet();
    reg_read(ADDR_ERRCNT, value);

    note("resets: apb_rst_n alone in mid-traffic, with a write in flight");
    for (int f = 0; f < 8; f++)
      queue_frame(case_first_frame[c] + f);
    while (accepted_frames < 3)
      @(posedge clk_sample);
    fork
      reg_write(config_word_address(2), 32'h1357_9BDF, EXPECT_ERROR);
      begin
        #((APB_PERIOD_PS + random_below(2 * APB_PERIOD_PS)) * 1ps);
        pulse_resets(1'b0, 1'b1);
      end
    join
    wait (apb_rst_n === 1'b1);
    @(posedge apb_clk);
    #(APB_DRIVE_PS * 1ps);
    reg_read(ADDR_CTRL, value);
    check_registers();
    wait_quiet();

    note("resets: both together in mid-traffic");
    for (int f = 8; f < 16; f++)
      queue_frame(case_first_frame[c] + f);
    while (accepted_frames < 12)
      @(posedge clk_sample);
    clk_cycles(random_below(300));
    pulse_resets(1'b1, 1'b1);
    @(posedge apb_clk);
    #(APB_DRIVE_PS * 1ps);
    reg_read(ADDR_STATUS, value);
    restart_after_clk_reset(4'd8, config_number);
    wait_quiet();

    note("resets: a long rst_n with every kind of access during it");
    queue_frame(case_first_frame[c]);
    wait_transfers(llr_transfers, 10);
    set_resets(1'b0, 1'b1);
    apb_cycles(4);
    reg_read(ADDR_CTRL, value);
    reg_read(ADDR_STATUS, value);
    reg_read(ADDR_ERRCNT, value);
    reg_read(config_word_address(5), value);
    reg_read(config_word_address(34), value);
    reg_write(ADDR_CTRL, 32'h0000_0F01);
    reg_write(ADDR_ERRCNT, 32'h1);
    reg_write(config_word_address(5), 32'hFFFF_FFFF);
    reg_write(config_word_address(34), 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_read(12'h400, value);
    reg_write(12'h400, 32'hFFFF_FFFF);
    set_resets(1'b1, 1'b1);
    while (clk_release_apb_edges < 8)
      apb_cycles(1);
    check_registers();
    read_status(status);
    if (status[STATUS_DRAINED] !== 1'b1)
      fail($sformatf("STATUS is %h after the reset, expected drained", status));

    // The cut frame's rest was a short frame, and the whole frame that
    // follows waits for the enable.
    restart_after_clk_reset(4'd8, config_number);
    wait_quiet();

    note("resets: rst_n at every beat of a frame, the reset tables decoding after it");
    for (int position = 0; position <= FRAME_BEATS; position++) begin
      mark = llr_transfers;
      queue_frame(case_first_frame[c] + position % case_frames[c]);
      if (position > 0)
        wait_transfers(mark, position);
      clk_cycles(random_below(2));
      pulse_resets(1'b1, 1'b0);
      restart_after_clk_reset(4'd1, -1);
      wait_frames_done();
      queue_beats(case_first_frame[c], ZERO_RESULT, FRAME_BEATS, FRAME_BEATS - 1);
      wait_frames_done();
      if (position % 4 == 0)
        reg_read(ADDR_ERRCNT, value);
    end
    llr_resume = 1'b0;
    west_percent = 0;
    wait_quiet();
  endtask

  // Assert a reset at every decoder clock cycle of a read and of a write
  // handshake to a decoder-clock register.
  task automatic test_reset_handshake();
    int duration_ps;
    int start_ps;
    int steps;
    int checked;
    logic [31:0] value;
    logic [31:0] data;
    logic [11:0] address;
    bit error;
    bit clk_reset;
    bit apb_reset;
    string reset_name [3] = '{"rst_n", "apb_rst_n", "both resets"};
    start_block(4'd13);
    address = config_word_address(9);
    west_percent = 20;

    // Time one undisturbed write.
    @(posedge apb_clk);
    #(APB_DRIVE_PS * 1ps);
    start_ps = now_ps();
    reg_write(address, 32'h0000_0001);
    duration_ps = now_ps() - start_ps;
    steps = duration_ps / clk_period_ps + 2;
    note($sformatf("reset_handshake: a write takes %0d ps, %0d reset times per access", duration_ps, steps));

    checked = 0;
    for (int kind = 0; kind < 3; kind++) begin
      clk_reset = (kind != 1);
      apb_reset = (kind != 0);
      for (int write = 0; write < 2; write++) begin
        note($sformatf("reset_handshake: %s during a %s",
                       reset_name[kind], access_name(write[0])));
        for (int step = 0; step < steps; step++) begin
          // known value before the access
          reg_write(address, 32'hC0DE_0000 | 32'(step));
          @(posedge apb_clk);
          #(APB_DRIVE_PS * 1ps);
          data = 32'hA000_0000 | 32'(step << 8) | 32'(kind);
          fork
            reg_access(write[0], address, data, EXPECT_EITHER, error);
            begin
              #((step * clk_period_ps + 100) * 1ps);
              pulse_resets(clk_reset, apb_reset);
            end
          join
          wait (rst_n === 1'b1 && apb_rst_n === 1'b1);
          while (clk_release_apb_edges < 8 || apb_high_edges < 2)
            apb_cycles(1);

          // Nothing started before a reset of the registers may act after it.
          reg_read(address, value);
          reg_read(ADDR_CTRL, value);
          if (clk_reset)
            write_ctrl(1'b0, 4'd13);
          checked++;
        end
      end
    end
    note($sformatf("reset_handshake: %0d resets in flight", checked));
    west_percent = 0;
  endtask

  // Start from whatever state the simulator gives, then reset at minimum length.
  task automatic test_random_start();
    int c;
    logic [31:0] status;
    logic [31:0] value;
    c = load_case("ramp");
    west_percent = 50;
    clk_cycles(20 + random_below(20));
    if (start_mode == "together") begin
      note("random_start: both resets together at their minimum length");
      pulse_resets(1'b1, 1'b1);
    end else begin
      note("random_start: apb_rst_n, then rst_n, each alone at its minimum length");
      pulse_resets(1'b0, 1'b1);
      apb_cycles(3);
      pulse_resets(1'b1, 1'b0);
    end
    while (clk_release_apb_edges < 8)
      apb_cycles(1);
    read_status(status);
    if (status !== 32'h1)
      fail($sformatf("STATUS is %h after reset, expected 1", status));
    check_registers();
    write_ctrl(1'b0, 4'd10);
    send_case(c);
    wait_quiet();
    west_percent = 0;
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    int value;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("start=%s", start_mode)) begin
    end
    if ($value$plusargs("cases=%s", cases_dir)) begin
    end
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("error_limit=%d", value))
      error_limit = value;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = clk_period_ps / 2;
    clk_lead_ps = clk_period_ps / 10;
    clk_drive_ps = clk_period_ps / 7;
    main_random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    llr_random_state = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    west_random_state = 64'h8CB9_2BA7_2F3D_8DD7 ^ 64'(seed);
    clear_shadow();

    // Both resets start asserted unless the start state is under test.
    if (test_name == "random_start") begin
      rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      apb_rst_n = 1'b0;
    end

    note($sformatf("test %s, seed %0d, clk period %0d ps", test_name, seed, clk_period_ps));
    fork
      run_clk();
      run_apb_clk();
      run_llr_driver();
      run_west_driver();
      run_apb_master();
    join_none

    case (test_name)
      "workload": test_workload();
      "nodes": test_nodes();
      "ramp": test_ramp();
      "stalls": test_stalls();
      "framing": test_framing();
      "apb": test_apb();
      "resets": test_resets();
      "reset_handshake": test_reset_handshake();
      "random_start": test_random_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    note($sformatf("%0d frames decoded, %0d frames dropped, %0d own beats, %0d west beats, %0d APB accesses, %0d cycles",
                   completed_frames, drops_seen, own_beats, west_beats, apb_accesses, clk_cycle));
    finish_run();
  end

endmodule
