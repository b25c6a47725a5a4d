// Loader idle flag proof environment

// The clock toggles on every step of the model. Every free input is taken from a register
// on the clock, as from the block's own input flops, because the clock gates sample their
// enables in the low phase and an input that moved on the falling edge would open them a
// cycle late. Scan enable is 0, as in the functional mode.
module scd_loader_idle_env;

  reg         clk = 1'b0;
  reg  [2:0]  edges = 3'd0;
  wire [28:0] free;
  reg  [28:0] held;

  always @($global_clock)
    clk <= !clk;

  always @(posedge clk)
    held <= free;

  // Hold the reset for the first four edges and check from the seventh on, once the
  // reset has reached every register.
  always @(posedge clk)
    if (edges != 3'd7)
      edges <= edges + 3'd1;

  scd_loader_idle_proof u_proof (
    .clk        (clk),
    .checked    (edges == 3'd7),
    .rst        (held[0] | (edges < 3'd4)),
    .rst_next   (held[1]),
    .scan_en    (1'b0),
    .llr_valid  (held[2]),
    .llr_last   (held[3]),
    .llr_data   ({192{held[4]}}),
    .enable     (held[5]),
    .other_idle (held[9:6]),
    .res_ready  (held[10]),
    .cfg_type   (held[12:11]),
    .cfg_frozen (held[28:13])
  );

endmodule
