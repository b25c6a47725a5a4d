// Lane partial sums of one slice

module scd_lane_psum (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [4:0]  enable,
    input  logic [4:0]  clear,
    input  logic [61:0] contain,
    input  logic [3:0]  decision,
    input  logic [2:0]  select_level,
    input  logic [4:0]  select_word,
    input  logic        select_clear,
    input  logic        select_toggle,
    output logic [3:0]  beta
);

    logic [3:0] selected [5];
    logic [3:0] stored;

    // levels 64 to 1024
    scd_lane_psum_level #(.WORDS(2)) u_level64 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .enable   (enable[0]),
        .clear    (clear[0]),
        .contain  (contain[1:0]),
        .decision (decision),
        .word     (select_word[0]),
        .selected (selected[0])
    );

    scd_lane_psum_level #(.WORDS(4)) u_level128 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .enable   (enable[1]),
        .clear    (clear[1]),
        .contain  (contain[5:2]),
        .decision (decision),
        .word     (select_word[1:0]),
        .selected (selected[1])
    );

    scd_lane_psum_level #(.WORDS(8)) u_level256 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .enable   (enable[2]),
        .clear    (clear[2]),
        .contain  (contain[13:6]),
        .decision (decision),
        .word     (select_word[2:0]),
        .selected (selected[2])
    );

    scd_lane_psum_level #(.WORDS(16)) u_level512 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .enable   (enable[3]),
        .clear    (clear[3]),
        .contain  (contain[29:14]),
        .decision (decision),
        .word     (select_word[3:0]),
        .selected (selected[3])
    );

    scd_lane_psum_level #(.WORDS(32)) u_level1024 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .enable   (enable[4]),
        .clear    (clear[4]),
        .contain  (contain[61:30]),
        .decision (decision),
        .word     (select_word),
        .selected (selected[4])
    );

    // Select from the stored sums and fold in a decision registered this cycle, so that a g
    // step can read on the edge that registers its left sibling's last decisions.
    always_comb begin
        case (select_level)
            3'd0:    stored = selected[0];
            3'd1:    stored = selected[1];
            3'd2:    stored = selected[2];
            3'd3:    stored = selected[3];
            default: stored = selected[4];
        endcase
    end

    assign beta = (stored & {4{~select_clear}}) ^ (decision & {4{select_toggle}});

endmodule
