// Lane f/g unit

module scd_lane_fg (
    input  logic       mode,
    input  logic       partial_sum,
    input  logic [7:0] first,
    input  logic [7:0] second,
    output logic [7:0] result
);

    logic              first_negative;
    logic              second_negative;
    logic        [7:0] first_negated;
    logic        [7:0] second_negated;
    logic        [6:0] first_magnitude;
    logic        [6:0] second_magnitude;
    logic              first_smaller;
    logic        [7:0] f_result;
    logic signed [8:0] first_wide;
    logic signed [8:0] second_wide;
    logic signed [8:0] g_sum;
    logic        [7:0] g_result;

    // magnitudes
    assign first_negative = first[7];
    assign second_negative = second[7];
    assign first_negated = 8'd0 - first;
    assign second_negated = 8'd0 - second;
    assign first_magnitude = first_negative ? first_negated[6:0] : first[6:0];
    assign second_magnitude = second_negative ? second_negated[6:0] : second[6:0];
    assign first_smaller = first_magnitude <= second_magnitude;

    // f takes the smaller operand and flips it by the other one's sign
    always_comb begin
        if (first_smaller)
            f_result = second_negative ? first_negated : first;
        else
            f_result = first_negative ? second_negated : second;
    end

    // g with saturation at +-127
    assign first_wide = signed'({first[7], first});
    assign second_wide = signed'({second[7], second});
    assign g_sum = partial_sum ? second_wide - first_wide : second_wide + first_wide;

    always_comb begin
        if (g_sum > 9'sd127)
            g_result = 8'd127;
        else if (g_sum < -9'sd127)
            g_result = 8'h81;
        else
            g_result = g_sum[7:0];
    end

    assign result = mode ? g_result : f_result;

endmodule
