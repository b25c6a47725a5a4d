// Lane result assembly

module scd_lane_result (
    input  logic         clk,
    input  logic         lane_clk,
    input  logic         rst,
    input  logic         load_claim,
    input  logic [7:0]   load_frame,
    input  logic         first_stage,
    input  logic         decision_valid,
    input  logic [15:0]  decision,
    input  logic [15:0]  frozen,
    input  logic [2:0]   leaf_slot,
    output logic         stall,
    output logic         lane_idle,
    output logic         res_valid,
    input  logic         res_ready,
    output logic [127:0] res_data,
    output logic [7:0]   res_frame,
    output logic [2:0]   res_beat
);

    logic [15:0] transform [5];
    logic [15:0] message;
    logic        transfer;
    logic [15:0] frozen_held;

    // polar transform of the decisions, frozen bits forced to zero
    assign transform[0] = decision;

    for (genvar stage = 0; stage < 4; stage++) begin : g_stage
        for (genvar i = 0; i < 16; i++) begin : g_bit
            if ((i & (1 << stage)) == 0) begin : g_fold
                assign transform[stage+1][i] = transform[stage][i] ^ transform[stage][i + (1 << stage)];
            end else begin : g_pass
                assign transform[stage+1][i] = transform[stage][i];
            end
        end
    end

    // The configuration port moves on to the next leaf before this one decides.
    always_ff @(posedge lane_clk) begin
        if (first_stage)
            frozen_held <= frozen;
    end

    assign message = transform[4] & ~frozen_held;

    // Shift each leaf in from the top, so that leaf 8b+7 ends in bits 127:112. The beat data
    // is not reset, since res_valid qualifies it.
    always_ff @(posedge lane_clk) begin
        if (decision_valid)
            res_data <= {message, res_data[127:16]};
    end

    always_ff @(posedge lane_clk) begin
        if (rst)
            res_frame <= 8'd0;
        else if (load_claim)
            res_frame <= load_frame;
    end

    // A leaf may not be shifted in while a finished beat waits, so the lane clock stops.
    assign stall = decision_valid & res_valid & ~res_ready;
    assign transfer = res_valid & res_ready;

    // handshake, on the free-running clock so that it runs through a stall
    always_ff @(posedge clk) begin
        if (rst)
            res_valid <= 1'b0;
        else
            res_valid <= (res_valid & ~res_ready) | (decision_valid & ~stall & (leaf_slot == 3'd7));
    end

    always_ff @(posedge clk) begin
        if (rst)
            res_beat <= 3'd0;
        else if (transfer)
            res_beat <= res_beat + 3'd1;
    end

    always_ff @(posedge clk) begin
        if (rst)
            lane_idle <= 1'b1;
        else if (load_claim)
            lane_idle <= 1'b0;
        else if (transfer & (res_beat == 3'd7))
            lane_idle <= 1'b1;
    end

endmodule
