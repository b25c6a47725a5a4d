// Child address proof environment

// Both copies of the lane share every input, including the read data of their
// register files. The clock toggles on every step of the model, and every other input
// comes from a register on the clock, as in the loader proof. The copies start from
// the same state with the clock high, so that no register of either copy can see an
// edge in the first step, the reset is held for the first four edges, and the
// copies are compared in every step after the first.
module scd_child_address_env;

  reg         clk = 1'b1;
  reg         first = 1'b1;
  reg  [2:0]  edges = 3'd0;
  wire [290:0] free;
  reg  [290:0] held = 291'd0;
  wire [255:0] read_data;
  wire        trigger;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

  always @(posedge clk)
    held <= free;

  always @(posedge clk)
    if (edges != 3'd7)
      edges <= edges + 3'd1;

  miter u_miter (
    .in_clk        (clk),
    .in_checked    (edges != 3'd0),
    .in_rst        (held[0] | (edges < 3'd4)),
    .in_scan_en    (1'b0),
    .in_load_claim (held[1]),
    .in_load_we    (held[2]),
    .in_load_addr  (held[7:3]),
    .in_load_data  (held[263:8]),
    .in_load_frame (held[271:264]),
    .in_cfg_type   (held[273:272]),
    .in_cfg_frozen (held[289:274]),
    .in_res_ready  (held[290]),
    .in_macro_read_data (read_data),
    .trigger       (trigger)
  );

  // Start both copies in the same state, and compare them from then on.
  always @* begin
    if (first)
      same_start: assume (!trigger);
    else
      same_lane: assert (!trigger);
  end

endmodule
