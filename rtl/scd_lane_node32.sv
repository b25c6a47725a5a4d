// Lane 32-node stage

module scd_lane_node32 (
    input  logic         clk,
    input  logic         low_load,
    input  logic         right_child,
    input  logic [127:0] high_half,
    input  logic [15:0]  left_decision,
    output logic [127:0] leaf
);

    logic [127:0] low_half;
    logic [127:0] unit_result;

    // hold the first 16 LLRs while the row computes the rest
    always_ff @(posedge clk) begin
        if (low_load)
            low_half <= high_half;
    end

    // f32 for the left leaf, g32 for the right one
    for (genvar unit = 0; unit < 16; unit++) begin : g_unit
        scd_lane_fg u_fg (
            .mode        (right_child),
            .partial_sum (left_decision[unit]),
            .first       (low_half[8*unit +: 8]),
            .second      (high_half[8*unit +: 8]),
            .result      (unit_result[8*unit +: 8])
        );
    end

    // Loaded every cycle, because the decoder reads it only in the cycle after an f32 or g32.
    always_ff @(posedge clk) begin
        leaf <= unit_result;
    end

endmodule
