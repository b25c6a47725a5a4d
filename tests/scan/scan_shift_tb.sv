// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int APB_CHAIN = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int PERIOD_PS = 10000;
  localparam int APB_PHASE_PS = 3300;
  localparam int DRIVE_PS = 2000;
  localparam int SAMPLE_PS = 8000;

  // chain lengths from the stitching report, and the run length
  int chain_length [CHAINS];
  int flush_cycles = 128;
  int shift_cycles;
  int seed = 1;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [16:0] scan_in = 'x;
  logic [16:0] scan_out;
  logic llr_ready;
  logic res_out_valid;
  logic [14:0] res_out_tag;
  logic [127:0] res_out_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic stat_busy;
  logic stat_done;
  logic stat_err;

  baalbek_scd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .llr_valid     (1'b0),
    .llr_last      (1'b0),
    .llr_data      (192'd0),
    .llr_ready     (llr_ready),
    .res_in_valid  (1'b0),
    .res_in_tag    (15'd0),
    .res_in_data   (128'd0),
    .res_out_valid (res_out_valid),
    .res_out_tag   (res_out_tag),
    .res_out_data  (res_out_data),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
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

  // Patterns in and responses out, one bit a chain and a cycle
  logic pattern [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];
  int clk_shifts = 0;
  int apb_shifts = 0;

  function automatic logic [31:0] next_random(ref logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  // Drive the next bit after each edge of a chain's clock and sample scan_out before the next edge.
  task automatic shift_clk();
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      clk = 1'b1;
      #(DRIVE_PS * 1ps);
      for (int k = 0; k < CHAINS; k++)
        if (k != APB_CHAIN)
          scan_in[k] = pattern[k][cycle];
      #((PERIOD_PS / 2 - DRIVE_PS) * 1ps);
      clk = 1'b0;
      #((SAMPLE_PS - PERIOD_PS / 2) * 1ps);
      for (int k = 0; k < CHAINS; k++)
        if (k != APB_CHAIN)
          response[k][cycle] = scan_out[k];
      clk_shifts++;
      #((PERIOD_PS - SAMPLE_PS) * 1ps);
    end
  endtask

  task automatic shift_apb_clk();
    #(APB_PHASE_PS * 1ps);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      apb_clk = 1'b1;
      #(DRIVE_PS * 1ps);
      scan_in[APB_CHAIN] = pattern[APB_CHAIN][cycle];
      #((PERIOD_PS / 2 - DRIVE_PS) * 1ps);
      apb_clk = 1'b0;
      #((SAMPLE_PS - PERIOD_PS / 2) * 1ps);
      response[APB_CHAIN][cycle] = scan_out[APB_CHAIN];
      apb_shifts++;
      #((PERIOD_PS - SAMPLE_PS) * 1ps);
    end
  endtask

  // A chain of L stages shows the bit driven in cycle t at cycle t + L, inverted when L is odd,
  // because every SDFH stage passes on QN. Before that it shows the unknown start state.
  function automatic int check_chain(int k);
    int length;
    int first_known;
    int matched;
    int errors;
    logic expected;
    length = chain_length[k];
    first_known = -1;
    for (int t = 0; t < shift_cycles; t++)
      if (first_known < 0 && !$isunknown(response[k][t]))
        first_known = t;
    matched = 0;
    errors = 0;
    for (int t = length; t < shift_cycles; t++) begin
      expected = pattern[k][t - length] ^ length[0];
      if (response[k][t] === expected) begin
        matched++;
      end else begin
        if (errors < 4)
          $display("  chain %0d: cycle %0d shows %b, expected %b (bit of cycle %0d)", k, t, response[k][t],
                   expected, t - length);
        errors++;
      end
    end
    $display("chain %0d: %0d stages, %s, first known bit after %0d shifts, %0d of %0d bits right",
             k, length, length[0] ? "inverting" : "not inverting", first_known, matched, shift_cycles - length);

    // The unknown start state leaves scan_out unknown until the first driven bit arrives.
    if (first_known != length) begin
      $display("  chain %0d: the first known bit came after %0d shifts, not %0d", k, first_known, length);
      errors++;
    end
    return errors;
  endfunction

  initial begin
    logic [63:0] random_state;
    int longest;
    int failures;
    string key;

    // read the chain lengths
    longest = 0;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      key = $sformatf("chain_length_%0d=%%d", k);
      if (!$value$plusargs(key, chain_length[k]) || chain_length[k] <= 0) begin
        $display("no length given for chain %0d", k);
        failures++;
        chain_length[k] = 1;
      end
      if (chain_length[k] > longest)
        longest = chain_length[k];
    end
    if ($value$plusargs("flush_cycles=%d", flush_cycles)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    shift_cycles = longest + flush_cycles;
    if (shift_cycles > MAX_CYCLES) begin
      $display("chains of %0d stages exceed the bench's %0d cycles", longest, MAX_CYCLES);
      failures++;
      shift_cycles = MAX_CYCLES;
    end

    // draw the patterns
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int k = 0; k < CHAINS; k++)
      for (int t = 0; t < shift_cycles; t++)
        pattern[k][t] = next_random(random_state)[7];
    $display("shift: %0d cycles on 17 chains, both clocks at %0d ps, scan_en 1", shift_cycles, PERIOD_PS);

    fork
      shift_clk();
      shift_apb_clk();
      begin
        forever begin
          #(100000 * 1ns);
          $display("shift: %0d clk and %0d apb_clk cycles done", clk_shifts, apb_shifts);
        end
      end
    join_any
    wait (clk_shifts == shift_cycles && apb_shifts == shift_cycles);

    for (int k = 0; k < CHAINS; k++)
      if (check_chain(k) != 0)
        failures++;
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("%0d chain(s) failed", failures);
      $display("SCAN FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
