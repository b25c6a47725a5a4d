// Lane constituent decoder

module scd_lane_decoder (
    input  logic         clk,
    input  logic [127:0] leaf,
    input  logic         first_stage,
    input  logic [1:0]   node_type,
    output logic [15:0]  decision
);

    logic        [6:0] magnitude [16];
    logic        [6:0] pair_min [8];
    logic              pair_index [8];
    logic signed [9:0] group_sum_next [4];
    logic        [6:0] group_min_next [4];
    logic        [1:0] group_index_next [4];
    logic              parity_next;

    logic        [15:0] hard;
    logic               parity;
    logic               spc_leaf;
    logic        [15:0] hard_now;
    logic signed [9:0]  group_sum [4];
    logic        [6:0]  group_min [4];
    logic        [1:0]  group_index [4];

    logic signed [11:0] total;
    logic               repetition;
    logic        [6:0]  half_min [2];
    logic        [2:0]  half_index [2];
    logic        [3:0]  least;
    logic        [15:0] flip;

    // stage 1: magnitudes, group sums and group minima
    always_comb begin
        for (int i = 0; i < 16; i++)
            magnitude[i] = leaf[8*i+7] ? 7'(8'd0 - leaf[8*i +: 8]) : leaf[8*i +: 7];
    end

    // Ties keep the lower index, so the higher one wins only when strictly smaller.
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            pair_index[p] = magnitude[2*p+1] < magnitude[2*p];
            pair_min[p] = pair_index[p] ? magnitude[2*p+1] : magnitude[2*p];
        end
    end

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            group_sum_next[g] = 10'(signed'(leaf[32*g +: 8])) + 10'(signed'(leaf[32*g+8 +: 8]))
                              + 10'(signed'(leaf[32*g+16 +: 8])) + 10'(signed'(leaf[32*g+24 +: 8]));
            if (pair_min[2*g+1] < pair_min[2*g]) begin
                group_min_next[g] = pair_min[2*g+1];
                group_index_next[g] = {1'b1, pair_index[2*g+1]};
            end else begin
                group_min_next[g] = pair_min[2*g];
                group_index_next[g] = {1'b0, pair_index[2*g]};
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 16; i++)
            hard_now[i] = leaf[8*i+7];
    end

    always_comb begin
        parity_next = 1'b0;
        for (int i = 0; i < 16; i++)
            parity_next = parity_next ^ leaf[8*i+7];
    end

    // Stage and decision registers are pure datapath and not reset. The type is taken in the
    // first cycle because the configuration port then moves on to the next leaf.
    always_ff @(posedge clk) begin
        hard <= hard_now;
        spc_leaf <= node_type[0];
        parity <= parity_next;
        group_sum <= group_sum_next;
        group_min <= group_min_next;
        group_index <= group_index_next;
    end

    // stage 2: repetition sign and least reliable position
    assign total = 12'(group_sum[0]) + 12'(group_sum[1]) + 12'(group_sum[2]) + 12'(group_sum[3]);
    assign repetition = total < 12'sd0;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            if (group_min[2*h+1] < group_min[2*h]) begin
                half_min[h] = group_min[2*h+1];
                half_index[h] = {1'b1, group_index[2*h+1]};
            end else begin
                half_min[h] = group_min[2*h];
                half_index[h] = {1'b0, group_index[2*h]};
            end
        end
    end

    assign least = (half_min[1] < half_min[0]) ? {1'b1, half_index[1]} : {1'b0, half_index[0]};
    assign flip = parity ? (16'd1 << least) : 16'd0;

    // Rate-0 and rate-1 decide in the first cycle, repetition and SPC in the second.
    always_ff @(posedge clk) begin
        if (first_stage)
            decision <= hard_now & {16{node_type[0]}};
        else if (spc_leaf)
            decision <= hard ^ flip;
        else
            decision <= {16{repetition}};
    end

endmodule
