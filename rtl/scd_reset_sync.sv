// Reset synchroniser

module scd_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n_in,
  output logic              reset_next,
  output logic [COPIES-1:0] reset_out
);

  logic stage1_n;
  logic stage2_n;
  logic stage3;

  assign reset_next = stage3;

  // The kit flop has only an inverted output, so the first stage is cleared
  // and the second is preset. Both assert at once and release in two edges.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .QN     (stage1_n),
    .D      (1'b1),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .QN     (stage2_n),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .CLK    (clk)
  );

  // Retime into the domain so that the reset also asserts synchronously.
  // The last stage is repeated for the port masks, which must not wait
  // for the buffer tree of the domain reset.
  always_ff @(posedge clk) begin
    stage3 <= ~stage2_n;
    reset_out <= {COPIES{stage3}};
  end

endmodule
