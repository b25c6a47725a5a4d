// Four-state check after reset

`timescale 1ns / 1ps

module xcheck_tb;

  // clocks and reset lengths in ps, as in the interface specification
  localparam int APB_PERIOD_PS = 5000;
  localparam int APB_PHASE_PS = 1337;
  localparam int RESET_ASSERT_EDGES = 3;
  localparam int RESET_RELEASE_EDGES = 4;
  localparam int CONFIG_WORDS = 36;

  int clk_period_ps = 709;
  string order = "together";
  string case_name = "ramp";
  string vcd_file = "";
  int errors = 0;
  int checked_samples = 0;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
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
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks, with a sample event shortly before every rising edge

  event clk_sample;
  event apb_sample;

  initial begin
    if ($value$plusargs("period_ps=%d", clk_period_ps)) begin
    end
    forever begin
      clk = 1'b1;
      #((clk_period_ps / 2) * 1ps);
      clk = 1'b0;
      #((clk_period_ps - clk_period_ps / 2 - clk_period_ps / 10) * 1ps);
      -> clk_sample;
      #((clk_period_ps / 10) * 1ps);
    end
  end

  initial begin
    #(APB_PHASE_PS * 1ps);
    forever begin
      apb_clk = 1'b1;
      #((APB_PERIOD_PS / 2) * 1ps);
      apb_clk = 1'b0;
      #((APB_PERIOD_PS / 2 - 500) * 1ps);
      -> apb_sample;
      #(500ps);
    end
  end

  // Reset edge counts, as the ports see them

  int clk_low_edges = 0;
  int clk_high_edges = 0;
  bit clk_reset_seen = 1'b0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      clk_low_edges = 0;
      clk_high_edges++;
    end else begin
      clk_high_edges = 0;
      clk_low_edges++;
      if (clk_low_edges >= RESET_ASSERT_EDGES)
        clk_reset_seen = 1'b1;
    end
  end

  int clk_release_apb_edges = 0;

  always @(posedge apb_clk) begin
    if (rst_n === 1'b1)
      clk_release_apb_edges++;
    else
      clk_release_apb_edges = 0;
    if (apb_rst_n === 1'b1) begin
      apb_low_edges = 0;
      apb_high_edges++;
    end else begin
      apb_high_edges = 0;
      apb_low_edges++;
      if (apb_low_edges >= RESET_ASSERT_EDGES)
        apb_reset_seen = 1'b1;
    end
  end

  // Check the control outputs just before every edge of their clock, once the reset has
  // reached the logic behind them. In reset they must also be 0.
  always @(clk_sample) begin
    if (clk_reset_seen) begin
      checked_samples++;
      if ($isunknown({llr_ready, res_out_valid, stat_busy, stat_done, stat_err}))
        fail($sformatf("unknown output: llr_ready %b res_out_valid %b stat_busy %b stat_done %b stat_err %b",
                       llr_ready, res_out_valid, stat_busy, stat_done, stat_err));
      if ((rst_n !== 1'b1 || clk_high_edges < RESET_RELEASE_EDGES) && clk_low_edges != 1 && clk_low_edges != 2 &&
          {llr_ready, stat_busy, stat_done, stat_err} !== 4'b0000)
        fail($sformatf("in reset: llr_ready %b stat_busy %b stat_done %b stat_err %b",
                       llr_ready, stat_busy, stat_done, stat_err));
    end
  end

  always @(apb_sample) begin
    if (apb_reset_seen) begin
      checked_samples++;
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("unknown output: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      if ((apb_rst_n !== 1'b1 || apb_high_edges < RESET_RELEASE_EDGES) && apb_low_edges != 1 &&
          apb_low_edges != 2 && {apb_pready, apb_pslverr} !== 2'b00)
        fail($sformatf("in reset: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
    end
  end

  // Resets at their minimum low times: rst_n 4 apb_clk plus 4 clk periods, apb_rst_n 4 apb_clk periods

  task automatic pulse(bit clk_reset, bit apb_reset);
    int clk_length;
    int apb_length;
    clk_length = 4 * APB_PERIOD_PS + 4 * clk_period_ps;
    apb_length = 4 * APB_PERIOD_PS;
    #(113ps);
    if (clk_reset)
      rst_n = 1'b0;
    if (apb_reset)
      apb_rst_n = 1'b0;
    if (clk_reset && apb_reset) begin
      #(apb_length * 1ps);
      apb_rst_n = 1'b1;
      #((clk_length - apb_length) * 1ps);
      rst_n = 1'b1;
    end else if (clk_reset) begin
      #(clk_length * 1ps);
      rst_n = 1'b1;
    end else begin
      #(apb_length * 1ps);
      apb_rst_n = 1'b1;
    end
  endtask

  // APB accesses

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(posedge apb_clk);
    #(700ps);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #(700ps);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(apb_sample);
      if (apb_pready === 1'b1 || waits > 64)
        break;
      waits++;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("access to %h never ended", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    if (error !== 1'b0)
      fail($sformatf("access to %h ended with apb_pslverr %b", address, error));
    if (!write && $isunknown(read_data))
      fail($sformatf("read of %h returned %h", address, read_data));
    #(700ps);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One frame decoded from the unknown start state, checked against the reference model

  localparam int MAX_FRAMES = 256;
  localparam int MAX_CONFIGS = 16;

  logic [31:0] lengths [0:1];
  logic [31:0] configs [0:MAX_CONFIGS * CONFIG_WORDS - 1];
  logic [31:0] map [0:MAX_FRAMES - 1];
  logic [191:0] beats [0:MAX_FRAMES * 32 - 1];
  logic [127:0] expected [0:MAX_FRAMES * 8 - 1];
  int result_beats = 0;
  int done_pulses = 0;

  always @(clk_sample) begin
    if (res_out_valid === 1'b1 && clk_high_edges > RESET_RELEASE_EDGES) begin
      if (res_out_tag[2:0] !== 3'(result_beats) || res_out_tag[10:3] !== 8'd0 || res_out_tag[14:11] !== 4'd6)
        fail($sformatf("result beat %0d has tag %h", result_beats, res_out_tag));
      else if (res_out_data !== expected[result_beats])
        fail($sformatf("result beat %0d is %h, expected %h", result_beats, res_out_data, expected[result_beats]));
      result_beats++;
    end
    if (stat_done === 1'b1)
      done_pulses++;
  end

  task automatic decode_one_frame();
    string prefix;
    logic [31:0] value;
    bit error;
    prefix = {"tests/cases/", case_name};
    lengths[0] = 'x;
    $readmemh({prefix, ".len.hex"}, lengths);
    if ($isunknown(lengths[0]) || lengths[0] == 0 || lengths[0] > MAX_FRAMES || lengths[1] > MAX_CONFIGS) begin
      fail($sformatf("the vectors of case %s cannot be read", case_name));
      return;
    end
    $readmemh({prefix, ".cfg.hex"}, configs, 0, lengths[1] * CONFIG_WORDS - 1);
    $readmemh({prefix, ".map.hex"}, map, 0, lengths[0] - 1);
    $readmemh({prefix, ".llr.hex"}, beats, 0, lengths[0] * 32 - 1);
    $readmemh({prefix, ".out.hex"}, expected, 0, lengths[0] * 8 - 1);
    if ($isunknown(map[0]) || $isunknown(beats[31]) || $isunknown(expected[7]) ||
        $isunknown(configs[map[0] * CONFIG_WORDS + CONFIG_WORDS - 1])) begin
      fail($sformatf("the vectors of case %s cannot be read", case_name));
      return;
    end

    // frame 0 under its own tables
    for (int w = 0; w < CONFIG_WORDS; w++)
      apb_access(1'b1, (w < 32) ? 12'(12'h100 + 4 * w) : 12'(12'h200 + 4 * (w - 32)),
                 configs[map[0] * CONFIG_WORDS + w], value, error);
    apb_access(1'b1, 12'h000, 32'h0000_0601, value, error);

    for (int b = 0; b < 32; b++) begin
      @(posedge clk);
      #(100ps);
      llr_valid = 1'b1;
      llr_data = beats[b];
      llr_last = (b == 31);
      do
        @(clk_sample);
      while (llr_ready !== 1'b1);
      @(posedge clk);
      #(100ps);
      llr_valid = 1'b0;
      llr_last = 1'b0;
    end
    for (int cycle = 0; cycle < 2000 && result_beats < 8; cycle++)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
    if (result_beats != 8 || done_pulses != 1)
      fail($sformatf("%0d result beats and %0d stat_done pulses, expected 8 and 1", result_beats, done_pulses));
    else
      $display("xcheck: frame 0 of %s decoded from the unknown start, 8 beats right", case_name);
  endtask

  // Take a picture of every signal while the decoder clock's reset holds, in a low phase
  // of the clock, where each clock gate's latch follows its enable.
  task automatic take_reset_picture();
    wait (rst_n !== 1'b1 && clk_low_edges == RESET_ASSERT_EDGES + 3);
    @(clk_sample);
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
      #(1ps);
      $dumpoff;
      $display("xcheck: values in reset in %s", vcd_file);
    end
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    if ($value$plusargs("order=%s", order)) begin
    end
    if ($value$plusargs("case=%s", case_name)) begin
    end
    if ($value$plusargs("vcd=%s", vcd_file)) begin
    end

    // Let the unknown start state run for a while before any reset.
    repeat (20)
      @(posedge clk);
    fork
      take_reset_picture();
    join_none
    if (order == "together") begin
      $display("xcheck: both resets together at their minimum length");
      pulse(1'b1, 1'b1);
    end else begin
      $display("xcheck: apb_rst_n, then rst_n, each alone at its minimum length");
      pulse(1'b0, 1'b1);
      repeat (3)
        @(posedge apb_clk);
      pulse(1'b1, 1'b0);
    end

    // Take a picture of every register once both domains are out of reset. The
    // first picture was taken in reset.
    wait (clk_high_edges >= RESET_RELEASE_EDGES + 2 && apb_high_edges >= RESET_RELEASE_EDGES + 2);
    #(100ps);
    if (vcd_file != "") begin
      $dumpon;
      #(1ps);
      $dumpoff;
      $display("xcheck: values after reset in %s", vcd_file);
    end

    // The APB side sees the decoder clock out of reset by its eighth edge.
    wait (clk_release_apb_edges >= 8 && apb_high_edges >= RESET_RELEASE_EDGES);
    apb_access(1'b0, 12'h004, 32'h0, value, error);
    if (value !== 32'h1)
      fail($sformatf("STATUS reads %h after reset, expected 1", value));
    decode_one_frame();

    $display("xcheck: %0d output samples checked", checked_samples);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("%0d check(s) failed", errors);
      $display("XCHECK FAIL");
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
