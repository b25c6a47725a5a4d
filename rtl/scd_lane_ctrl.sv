// Lane controller

module scd_lane_ctrl (
    input  logic        clk,
    input  logic        rst,
    input  logic        load_claim,
    input  logic        load_we,
    input  logic        stall,
    input  logic [1:0]  cfg_type,
    output logic        lane_enable,
    output logic        loading,
    output logic        read_enable,
    output logic [5:0]  read_address,
    output logic [2:0]  select_level,
    output logic [4:0]  select_word,
    output logic        select_clear,
    output logic        select_toggle,
    output logic        unit_mode,
    output logic        result_load,
    output logic        write_enable,
    output logic [5:0]  write_address,
    output logic        write_high,
    output logic        node32_low_load,
    output logic        right_child,
    output logic        first_stage,
    output logic        decision_valid,
    output logic [4:0]  sum_enable,
    output logic [4:0]  sum_clear,
    output logic [61:0] sum_contain,
    output logic [5:0]  leaf_index,
    output logic [5:0]  cfg_node
);

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        RUN,
        FINISH
    } state_t;

    state_t     state;
    logic [4:0] node32_index;
    logic [2:0] level;
    logic       right;
    logic [4:0] word;
    logic [1:0] wait_count;
    logic       node32_wait;
    logic       node32_release;
    logic       quick_type;

    logic       issue;
    logic       last_word;
    logic [4:0] next_index;
    logic [2:0] next_level;
    logic [5:0] issue_address;

    logic       issue_right;
    logic [2:0] issue_level;
    logic [4:0] issue_word;
    logic       fetch_valid;
    logic       fetch_right;
    logic [2:0] fetch_level;
    logic [4:0] fetch_word;
    logic       compute_valid;
    logic [2:0] compute_level;
    logic [4:0] compute_word;
    logic [5:0] child_address;
    logic       child_high;

    logic       node32_full;
    logic       left_stage1;
    logic       left_stage2;
    logic       left_done;
    logic       right_stage1;
    logic       right_stage2;
    logic       right_done;
    logic [4:0] sum_update;
    logic       select_update;
    logic       select_empty;

    // Node levels count from 0 (64 LLRs) to 4 (1024). Level l holds 2^(l+1) words at
    // address 64 - 2^(l+2), which puts the channel frame at 0 and the 64-node at 60.
    function automatic logic [5:0] buffer_address(input logic [2:0] node_level, input logic [4:0] node_word);
        case (node_level)
            3'd0:    return {5'b11110, node_word[0]};
            3'd1:    return {4'b1110, node_word[1:0]};
            3'd2:    return {3'b110, node_word[2:0]};
            3'd3:    return {2'b10, node_word[3:0]};
            default: return {1'b0, node_word};
        endcase
    endfunction

    function automatic logic [4:0] last_words(input logic [2:0] node_level);
        case (node_level)
            3'd0:    return 5'd1;
            3'd1:    return 5'd3;
            3'd2:    return 5'd7;
            3'd3:    return 5'd15;
            default: return 5'd31;
        endcase
    endfunction

    // step sequence
    assign issue = (state == RUN) & (wait_count == 2'd0) & (~node32_wait | node32_release);
    assign last_word = word == last_words(level);
    assign next_index = node32_index + 5'd1;
    assign issue_address = buffer_address(level, word);

    // A new 32-node starts with a g step at the level of its lowest set index bit.
    always_comb begin
        if (next_index[0])
            next_level = 3'd0;
        else if (next_index[1])
            next_level = 3'd1;
        else if (next_index[2])
            next_level = 3'd2;
        else if (next_index[3])
            next_level = 3'd3;
        else
            next_level = 3'd4;
    end

    // tree walk
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            node32_index <= 5'd0;
            level <= 3'd4;
            right <= 1'b0;
            word <= 5'd0;
            wait_count <= 2'd0;
            node32_wait <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (load_claim) begin
                        state <= LOAD;
                        node32_index <= 5'd0;
                        level <= 3'd4;
                        right <= 1'b0;
                        word <= 5'd0;
                        wait_count <= 2'd0;
                        node32_wait <= 1'b0;
                    end
                end
                LOAD: begin
                    if (load_we) begin
                        word <= word + 5'd1;
                        if (word == 5'd31)
                            state <= RUN;
                    end
                end
                RUN: begin
                    if (wait_count != 2'd0) begin
                        wait_count <= wait_count - 2'd1;
                    end else if (issue & ~last_word) begin
                        node32_wait <= 1'b0;
                        word <= word + 5'd1;
                    end else if (issue & (level != 3'd0)) begin
                        // The 64-node's words are written two cycles too late for a read
                        // straight after its parent's last one.
                        node32_wait <= 1'b0;
                        word <= 5'd0;
                        level <= level - 3'd1;
                        right <= 1'b0;
                        wait_count <= (level == 3'd1) ? 2'd2 : 2'd0;
                    end else if (issue) begin
                        // The 32-node stage releases the next step.
                        node32_wait <= 1'b1;
                        word <= 5'd0;
                        if (node32_index == 5'd31) begin
                            state <= FINISH;
                        end else begin
                            node32_index <= next_index;
                            level <= next_level;
                            right <= 1'b1;
                        end
                    end
                end
                default: begin
                    if (right_done & (leaf_index == 6'd63))
                        state <= IDLE;
                end
            endcase
        end
    end

    // Row pipeline: issue, fetch, compute, store. Only the valid bits are reset, because
    // the other fields are read only alongside them.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable <= 1'b0;
            fetch_valid <= 1'b0;
            compute_valid <= 1'b0;
            write_enable <= 1'b0;
            node32_low_load <= 1'b0;
            node32_full <= 1'b0;
        end else begin
            read_enable <= issue;
            fetch_valid <= read_enable;
            compute_valid <= fetch_valid;
            write_enable <= compute_valid & (compute_level != 3'd0);
            node32_low_load <= compute_valid & (compute_level == 3'd0) & ~compute_word[0];
            node32_full <= compute_valid & (compute_level == 3'd0) & compute_word[0];
        end
    end

    always_ff @(posedge clk) begin
        read_address <= issue_address;
        issue_right <= right;
        issue_level <= level;
        issue_word <= word;
        fetch_right <= issue_right;
        fetch_level <= issue_level;
        fetch_word <= issue_word;
        unit_mode <= fetch_right;
        compute_level <= fetch_level;
        compute_word <= fetch_word;
        write_address <= child_address;
        write_high <= child_high;
    end

    assign select_level = fetch_level;
    assign select_word = fetch_word;
    assign result_load = compute_valid;

    // Child word in the next lower level's buffer: the first half of the reads fills the
    // low halves, the second half the high halves.
    assign child_address = buffer_address(compute_level - 3'd1, compute_word);
    assign child_high = ((compute_word >> compute_level) & 5'd1) == 5'd1;

    // 32-node stage: f32, decoder, g32, decoder. Rate-0 and rate-1 leaves decide in one
    // cycle, repetition and SPC leaves in two.
    assign quick_type = ~cfg_type[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            left_stage1 <= 1'b0;
            left_stage2 <= 1'b0;
            left_done <= 1'b0;
            right_stage1 <= 1'b0;
            right_stage2 <= 1'b0;
            right_done <= 1'b0;
        end else begin
            left_stage1 <= node32_full;
            left_stage2 <= left_stage1 & ~quick_type;
            left_done <= (left_stage1 & quick_type) | left_stage2;
            right_stage1 <= left_done;
            right_stage2 <= right_stage1 & ~quick_type;
            right_done <= (right_stage1 & quick_type) | right_stage2;
        end
    end

    assign right_child = left_done;
    assign first_stage = left_stage1 | right_stage1;
    assign decision_valid = left_done | right_done;

    // The next step's first read is taken on the edge that registers the right leaf's
    // decisions, so it issues one cycle before, by the right leaf's type.
    assign node32_release = (left_done & quick_type) | (right_stage1 & ~quick_type);

    // Configuration reads run one leaf ahead: the right leaf's type is on cfg_type from the
    // left leaf's first decoder cycle on, and the frozen flags are captured in that cycle.
    always_ff @(posedge clk) begin
        if (rst)
            cfg_node <= 6'd0;
        else if (state == IDLE)
            cfg_node <= 6'd0;
        else if (node32_full | right_stage1)
            cfg_node <= cfg_node + 6'd1;
    end

    always_ff @(posedge clk) begin
        if (rst)
            leaf_index <= 6'd0;
        else if (state == IDLE)
            leaf_index <= 6'd0;
        else if (decision_valid)
            leaf_index <= leaf_index + 6'd1;
    end

    // Partial sums: a leaf updates a level while it lies in the left half of that level's
    // node, and adds into every word whose index is a subset of its own.
    for (genvar l = 0; l < 5; l++) begin : g_level
        assign sum_update[l] = decision_valid & ~leaf_index[l+1];
        assign sum_clear[l] = leaf_index[l:0] == '0;
        for (genvar q = 0; q < (2 << l); q++) begin : g_word
            localparam logic [4:0] WORD = q;
            assign sum_contain[(2 << l) - 2 + q] = (leaf_index[l:0] & WORD[l:0]) == WORD[l:0];
        end
    end

    assign sum_enable = sum_update & {5{~stall}};
    always_comb begin
        if (select_level > 3'd4) begin
            select_update = sum_update[4];
            select_empty = sum_clear[4];
        end else begin
            select_update = sum_update[select_level];
            select_empty = sum_clear[select_level];
        end
    end

    assign select_clear = select_empty & select_update;
    assign select_toggle = select_update & ((leaf_index[4:0] & select_word) == select_word);

    // The load bus owns the write port for the whole load, so the select comes from the state
    // and not from load_we, which arrives late from the loader.
    assign loading = state == LOAD;

    // clock enables
    assign lane_enable = ((state != IDLE) & ~stall) | load_claim | rst;

endmodule
