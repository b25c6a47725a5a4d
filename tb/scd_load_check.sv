// Lane load check

// Bound into every lane. A load write must never reach a lane that shows itself idle,
// since the loader's idle flag and the drained status rely on the claimed lane being busy
// for the whole load.
module scd_load_check (
  input logic clk,
  input logic load_we,
  input logic lane_idle
);

  always @(posedge clk) begin
    if (load_we === 1'b1 && lane_idle === 1'b1)
      $error("load write to a lane that is idle");
  end

endmodule

bind scd_lane scd_load_check u_load_check (
  .clk       (clk),
  .load_we   (load_we),
  .lane_idle (lane_idle)
);
