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
    logic              subtract;
    logic signed [8:0] first_wide;
    logic signed [8:0] second_wide;
    logic signed [8:0] sum;
    logic              first_smaller;
    logic        [7:0] first_signed;
    logic        [7:0] second_signed;
    logic        [7:0] f_result;
    logic        [7:0] g_result;

    // One adder serves g and the magnitude comparison of f. For f it forms b - a when the
    // signs agree and b + a when they differ, so its sign against b's sign tells whether
    // |a| <= |b|. On a tie both operands give the same result.
    assign first_negative = first[7];
    assign second_negative = second[7];
    assign subtract = mode ? partial_sum : (first_negative == second_negative);
    assign first_wide = signed'({first[7], first});
    assign second_wide = signed'({second[7], second});
    assign sum = subtract ? second_wide - first_wide : second_wide + first_wide;
    assign first_smaller = sum[8] == second_negative;

    // f takes the smaller operand and flips it by the other one's sign
    assign first_signed = second_negative ? 8'd0 - first : first;
    assign second_signed = first_negative ? 8'd0 - second : second;
    assign f_result = first_smaller ? first_signed : second_signed;

    // g saturates at +-127
    always_comb begin
        if (sum > 9'sd127)
            g_result = 8'd127;
        else if (sum < -9'sd127)
            g_result = 8'h81;
        else
            g_result = sum[7:0];
    end

    assign result = mode ? g_result : f_result;

endmodule
