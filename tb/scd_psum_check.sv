// Partial-sum level check

// Bound into every partial-sum level. Each word must hold the XOR of the decisions that
// the level folded into it since its last clear. The level has no reset, so the check
// starts at the first clear, which the reset itself gives.
module scd_psum_check #(
  parameter int WORDS = 2
) (
  input logic                    gated_clk,
  input logic                    clear,
  input logic [WORDS-1:0]        contain,
  input logic [3:0]              decision,
  input logic [WORDS-1:0][3:0]   sums
);

  logic [WORDS-1:0][3:0] folded;
  bit                    started = 1'b0;

  // Compare the stored level, then fold this edge's decisions.
  always @(posedge gated_clk) begin
    if (started && sums != folded)
      $error("level holds %h, but the decisions folded since its clear give %h", sums, folded);
    for (int word = 0; word < WORDS; word++) begin
      if (clear)
        folded[word] = '0;
      if (contain[word])
        folded[word] = folded[word] ^ decision;
    end
    if (clear === 1'b1)
      started = 1'b1;
  end

endmodule

bind scd_lane_psum_level scd_psum_check #(
  .WORDS (WORDS)
) u_psum_check (
  .gated_clk (gated_clk),
  .clear     (clear),
  .contain   (contain),
  .decision  (decision),
  .sums      (sums)
);
