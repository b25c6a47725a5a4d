// Lane memory slice

module scd_lane_slice (
    input  logic        clk,
    input  logic        lane_clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    input  logic [2:0]  select_level,
    input  logic [4:0]  select_word,
    input  logic        select_clear,
    input  logic        select_toggle,
    input  logic        unit_mode,
    input  logic        result_load,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic        write_high,
    input  logic        loading,
    input  logic        load_we,
    input  logic [4:0]  load_addr,
    input  logic [63:0] load_data,
    input  logic [4:0]  sum_enable,
    input  logic [4:0]  sum_clear,
    input  logic [61:0] sum_contain,
    input  logic [3:0]  decision,
    output logic [31:0] result
);

    logic [63:0] read_data;
    logic [63:0] operands;
    logic [3:0]  beta_next;
    logic [3:0]  beta;
    logic [31:0] unit_result;
    logic        memory_write;
    logic [5:0]  memory_address;
    logic [63:0] memory_data;
    logic [63:0] memory_mask;

    // memory macro
    scd_ram_64x64 u_ram (
        .clk           (lane_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (memory_write),
        .write_address (memory_address),
        .write_data    (memory_data),
        .write_mask    (memory_mask)
    );

    // partial sums
    scd_lane_psum u_psum (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .enable        (sum_enable),
        .clear         (sum_clear),
        .contain       (sum_contain),
        .decision      (decision),
        .select_level  (select_level),
        .select_word   (select_word),
        .select_clear  (select_clear),
        .select_toggle (select_toggle),
        .beta          (beta_next)
    );

    // Operand registers are pure datapath and not reset.
    always_ff @(posedge lane_clk) begin
        operands <= read_data;
        beta <= beta_next;
    end

    // four f/g units
    for (genvar unit = 0; unit < 4; unit++) begin : g_unit
        scd_lane_fg u_fg (
            .mode        (unit_mode),
            .partial_sum (beta[unit]),
            .first       (operands[8*unit +: 8]),
            .second      (operands[32 + 8*unit +: 8]),
            .result      (unit_result[8*unit +: 8])
        );
    end

    always_ff @(posedge lane_clk) begin
        if (result_load)
            result <= unit_result;
    end

    // write port, shared with the load bus
    assign memory_write = load_we | write_enable;
    assign memory_address = loading ? {1'b0, load_addr} : write_address;
    assign memory_data = loading ? load_data : {result, result};
    assign memory_mask = loading ? {64{1'b1}} : {{32{write_high}}, {32{~write_high}}};

endmodule
