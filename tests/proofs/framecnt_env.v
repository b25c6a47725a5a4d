// Frame count proof environment

// The clock toggles on every step of the model, and every other input comes from a
// register on the clock, as in the loader proof. Scan enable is 0, as in the functional
// mode. The reset is held for the first edge and free after it, and the checks start
// once that edge has reset the block and the reference.
module scd_framecnt_env;

  reg         clk = 1'b0;
  reg         started = 1'b0;
  wire [77:0] free;
  reg  [77:0] held;

  always @($global_clock)
    clk <= !clk;

  always @(posedge clk)
    held <= free;

  always @(posedge clk)
    started <= 1'b1;

  scd_framecnt_proof u_proof (
    .clk             (clk),
    .checked         (started),
    .rst             (held[0] | !started),
    .scan_en         (1'b0),
    .request         (held[1]),
    .request_write   (held[2]),
    .request_address (held[12:3]),
    .request_data    (held[44:13]),
    .frame_error     (held[45]),
    .frame_done      (held[46]),
    .loader_idle     (held[47]),
    .input_busy      (held[48]),
    .fifo_empty      (held[49]),
    .lane_idle       (held[53:50]),
    .cfg_node        (held[77:54])
  );

endmodule
