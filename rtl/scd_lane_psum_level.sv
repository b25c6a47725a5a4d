// Lane partial-sum level

module scd_lane_psum_level #(
    parameter int WORDS = 2
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     scan_en,
    input  logic                     enable,
    input  logic                     clear,
    input  logic [WORDS-1:0]         contain,
    input  logic [3:0]               decision,
    input  logic [$clog2(WORDS)-1:0] word,
    output logic [3:0]               selected
);

    logic                  gated_clk;
    logic [WORDS-1:0][3:0] sums;

    scd_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Not reset: the first leaf of every node clears the level before any g step reads it.
    always_ff @(posedge gated_clk) begin
        for (int q = 0; q < WORDS; q++)
            sums[q] <= (sums[q] & {4{~clear}}) ^ (decision & {4{contain[q]}});
    end

    assign selected = sums[word];

endmodule
