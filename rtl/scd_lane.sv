// Decoder lane

module scd_lane (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         load_claim,
    input  logic         load_we,
    input  logic [4:0]   load_addr,
    input  logic [255:0] load_data,
    input  logic [7:0]   load_frame,
    output logic         lane_idle,
    output logic [5:0]   cfg_node,
    input  logic [1:0]   cfg_type,
    input  logic [15:0]  cfg_frozen,
    output logic         res_valid,
    input  logic         res_ready,
    output logic [127:0] res_data,
    output logic [7:0]   res_frame,
    output logic [2:0]   res_beat
);

    logic         lane_clk;
    logic         lane_enable;
    logic         stall;
    logic         loading;
    logic         read_enable;
    logic [5:0]   read_address;
    logic [2:0]   select_level;
    logic [4:0]   select_word;
    logic         select_clear;
    logic         select_toggle;
    logic         unit_mode;
    logic         result_load;
    logic         write_enable;
    logic [5:0]   write_address;
    logic         write_high;
    logic         node32_low_load;
    logic         right_child;
    logic         first_stage;
    logic         decision_valid;
    logic [4:0]   sum_enable;
    logic [4:0]   sum_clear;
    logic [61:0]  sum_contain;
    logic [5:0]   leaf_index;
    logic [127:0] row_result;
    logic [127:0] leaf;
    logic [15:0]  decision;

    // lane clock gate
    scd_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    scd_lane_ctrl u_ctrl (
        .clk             (lane_clk),
        .rst             (rst),
        .load_claim      (load_claim),
        .load_we         (load_we),
        .stall           (stall),
        .cfg_type        (cfg_type),
        .lane_enable     (lane_enable),
        .loading         (loading),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .select_level    (select_level),
        .select_word     (select_word),
        .select_clear    (select_clear),
        .select_toggle   (select_toggle),
        .unit_mode       (unit_mode),
        .result_load     (result_load),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_high      (write_high),
        .node32_low_load (node32_low_load),
        .right_child     (right_child),
        .first_stage     (first_stage),
        .decision_valid  (decision_valid),
        .sum_enable      (sum_enable),
        .sum_clear       (sum_clear),
        .sum_contain     (sum_contain),
        .leaf_index      (leaf_index),
        .cfg_node        (cfg_node)
    );

    // Slice m holds positions 4m to 4m+3 of both halves of every word.
    for (genvar m = 0; m < 4; m++) begin : g_slice
        scd_lane_slice u_slice (
            .clk           (clk),
            .lane_clk      (lane_clk),
            .rst           (rst),
            .scan_en       (scan_en),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .select_level  (select_level),
            .select_word   (select_word),
            .select_clear  (select_clear),
            .select_toggle (select_toggle),
            .unit_mode     (unit_mode),
            .result_load   (result_load),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_high    (write_high),
            .loading       (loading),
            .load_we       (load_we),
            .load_addr     (load_addr),
            .load_data     ({load_data[128 + 32*m +: 32], load_data[32*m +: 32]}),
            .sum_enable    (sum_enable),
            .sum_clear     (sum_clear),
            .sum_contain   (sum_contain),
            .decision      (decision[4*m +: 4]),
            .result        (row_result[32*m +: 32])
        );
    end

    scd_lane_node32 u_node32 (
        .clk           (lane_clk),
        .low_load      (node32_low_load),
        .right_child   (right_child),
        .high_half     (row_result),
        .left_decision (decision),
        .leaf          (leaf)
    );

    scd_lane_decoder u_decoder (
        .clk         (lane_clk),
        .leaf        (leaf),
        .first_stage (first_stage),
        .node_type   (cfg_type),
        .decision    (decision)
    );

    scd_lane_result u_result (
        .clk            (clk),
        .lane_clk       (lane_clk),
        .rst            (rst),
        .load_claim     (load_claim),
        .load_frame     (load_frame),
        .first_stage    (first_stage),
        .decision_valid (decision_valid),
        .decision       (decision),
        .frozen         (cfg_frozen),
        .leaf_slot      (leaf_index[2:0]),
        .stall          (stall),
        .lane_idle      (lane_idle),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_frame      (res_frame),
        .res_beat       (res_beat)
    );

endmodule
