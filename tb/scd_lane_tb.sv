// Lane unit testbench

`timescale 1ns / 1ps

module scd_lane_tb;

    localparam int MAX_FRAMES = 256;
    localparam int MAX_CONFIGS = 16;
    localparam int FRAME_LIMIT = 768;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         load_claim = 1'b0;
    logic         load_we = 1'b0;
    logic [4:0]   load_addr = '0;
    logic [255:0] load_data = '0;
    logic [7:0]   load_frame = '0;
    logic         lane_idle;
    logic [5:0]   cfg_node;
    logic [1:0]   cfg_type;
    logic [15:0]  cfg_frozen;
    logic         res_valid;
    logic         res_ready = 1'b1;
    logic [127:0] res_data;
    logic [7:0]   res_frame;
    logic [2:0]   res_beat;

    logic [31:0]  lengths [2];
    logic [31:0]  config_words [MAX_CONFIGS * 36];
    logic [191:0] beats [MAX_FRAMES * 32];
    logic [127:0] expected [MAX_FRAMES * 8];
    logic [31:0]  config_of_frame [MAX_FRAMES];
    logic [1:0]   node_types [64];
    logic [15:0]  frozen [64];

    string        case_name;
    int           frames = 0;
    int           cycle = 0;
    int           claim_cycle [MAX_FRAMES];
    int           load_end_cycle [MAX_FRAMES];
    int           frame_cycles [MAX_FRAMES];
    int           checked_frame = 0;
    int           checked_beat = 0;
    int           errors = 0;
    int           stalls_on = 0;
    int           gaps_on = 0;
    int           reset_frame = -1;
    int           reset_delay = 300;
    int           hold_cycles = 0;
    int           refused_cycles = 0;

    scd_lane dut (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .load_claim (load_claim),
        .load_we    (load_we),
        .load_addr  (load_addr),
        .load_data  (load_data),
        .load_frame (load_frame),
        .lane_idle  (lane_idle),
        .cfg_node   (cfg_node),
        .cfg_type   (cfg_type),
        .cfg_frozen (cfg_frozen),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .res_frame  (res_frame),
        .res_beat   (res_beat)
    );

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // configuration read port, one cycle behind
    always @(posedge clk) begin
        cfg_type <= node_types[cfg_node];
        cfg_frozen <= frozen[cfg_node];
    end

    // widen one channel LLR as the loader does
    function automatic logic [7:0] widen(input logic [5:0] value);
        logic [5:0] clamped;
        clamped = (value == 6'b100000) ? 6'b100001 : value;
        return {{2{clamped[5]}}, clamped};
    endfunction

    // root word w from beats b and b+16
    function automatic logic [255:0] root_word(input int frame, input int word);
        logic [255:0] data;
        logic [191:0] low_beat;
        logic [191:0] high_beat;
        int           half;
        low_beat = beats[frame * 32 + word / 2];
        high_beat = beats[frame * 32 + word / 2 + 16];
        half = word % 2;
        for (int p = 0; p < 16; p++) begin
            data[8*p +: 8] = widen(low_beat[6 * (16 * half + p) +: 6]);
            data[128 + 8*p +: 8] = widen(high_beat[6 * (16 * half + p) +: 6]);
        end
        return data;
    endfunction

    task automatic select_config(input int index);
        for (int n = 0; n < 64; n++) begin
            frozen[n] = config_words[index * 36 + n / 2][16 * (n % 2) +: 16];
            node_types[n] = config_words[index * 36 + 32 + n / 16][2 * (n % 16) +: 2];
        end
    endtask

    // loader
    task automatic load_frame_into_lane(input int frame);
        @(negedge clk);
        while (!lane_idle)
            @(negedge clk);
        select_config(config_of_frame[frame]);
        load_claim = 1'b1;
        load_frame = 8'(frame);
        claim_cycle[frame] = cycle;
        @(negedge clk);
        load_claim = 1'b0;
        for (int word = 0; word < 32; word++) begin
            while (gaps_on != 0 && $urandom_range(3) == 0)
                @(negedge clk);
            load_we = 1'b1;
            load_addr = 5'(word);
            load_data = root_word(frame, word);
            @(negedge clk);
            load_we = 1'b0;
            load_data = 'x;
        end
        load_end_cycle[frame] = cycle;
    endtask

    // result checker
    always @(posedge clk) begin
        if (!rst && res_valid && res_ready) begin
            if (res_data !== expected[checked_frame * 8 + checked_beat] || res_frame !== 8'(checked_frame)
                || res_beat !== 3'(checked_beat)) begin
                errors++;
                $error("frame %0d beat %0d: got frame %0d beat %0d data %h, expected %h", checked_frame,
                       checked_beat, res_frame, res_beat, res_data, expected[checked_frame * 8 + checked_beat]);
            end
            if (checked_beat == 7) begin
                frame_cycles[checked_frame] = cycle - claim_cycle[checked_frame];
                checked_beat = 0;
                checked_frame++;
            end else begin
                checked_beat++;
            end
        end
    end

    // result back-pressure in bursts of up to 40 cycles
    always @(negedge clk) begin
        if (stalls_on != 0) begin
            if (hold_cycles > 0) begin
                hold_cycles--;
                res_ready <= 1'b0;
            end else if ($urandom_range(15) == 0) begin
                hold_cycles = $urandom_range(40, 1);
                res_ready <= 1'b0;
            end else begin
                res_ready <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (res_valid && !res_ready)
            refused_cycles++;
    end

    // no unknown control output after reset
    always @(posedge clk) begin
        if (!rst && $isunknown({lane_idle, res_valid, res_beat, res_frame, cfg_node})) begin
            errors++;
            $error("unknown control output after reset");
        end
    end

    // watchdog
    always @(posedge clk) begin
        if (frames > 0 && cycle > (frames + 4) * 4 * FRAME_LIMIT)
            $fatal(1, "watchdog: %0d of %0d frames checked by cycle %0d", checked_frame, frames, cycle);
    end

    // no beat outside a frame, idle only when nothing is pending
    always @(posedge clk) begin
        if (!rst && lane_idle && res_valid) begin
            errors++;
            $error("result valid while the lane is idle");
        end
    end

    initial begin
        int shortest;
        int longest;
        int decode_longest;
        if (!$value$plusargs("case=%s", case_name))
            case_name = "tests/cases/mixed_types";
        void'($value$plusargs("stall=%d", stalls_on));
        void'($value$plusargs("gaps=%d", gaps_on));
        void'($value$plusargs("reset_frame=%d", reset_frame));
        void'($value$plusargs("reset_delay=%d", reset_delay));
        $readmemh({case_name, ".len.hex"}, lengths);
        $readmemh({case_name, ".cfg.hex"}, config_words);
        $readmemh({case_name, ".llr.hex"}, beats);
        $readmemh({case_name, ".out.hex"}, expected);
        $readmemh({case_name, ".map.hex"}, config_of_frame);
        frames = int'(lengths[0]);
        if (frames < 1 || frames > MAX_FRAMES || lengths[1] > MAX_CONFIGS)
            $fatal(1, "case %s: bad lengths %0d frames, %0d configurations", case_name, frames, lengths[1]);
        $display("case %s: %0d frames, stalls %0d, load gaps %0d", case_name, frames, stalls_on, gaps_on);

        repeat (4) @(negedge clk);
        rst = 1'b0;
        for (int frame = 0; frame < frames; frame++) begin
            load_frame_into_lane(frame);

            // reset in mid-frame, then decode the same frame again from its first beat
            if (frame == reset_frame) begin
                repeat (reset_delay) @(negedge clk);
            end
            if (frame == reset_frame && checked_frame == frame) begin
                $display("reset at cycle %0d with beat %0d of frame %0d next", cycle, checked_beat, frame);
                rst = 1'b1;
                repeat (2) @(negedge clk);
                rst = 1'b0;
                checked_beat = 0;
                load_frame_into_lane(frame);
            end
            if (frame % 8 == 7)
                $display("loaded frame %0d at cycle %0d", frame, cycle);
        end
        while (checked_frame < frames && cycle < frames * 4 * FRAME_LIMIT)
            @(negedge clk);
        if (checked_frame < frames) begin
            errors++;
            $error("timeout with %0d of %0d frames checked", checked_frame, frames);
        end

        shortest = 1 << 30;
        longest = 0;
        decode_longest = 0;
        for (int frame = 0; frame < checked_frame; frame++) begin
            shortest = (frame_cycles[frame] < shortest) ? frame_cycles[frame] : shortest;
            longest = (frame_cycles[frame] > longest) ? frame_cycles[frame] : longest;
            if (claim_cycle[frame] + frame_cycles[frame] - load_end_cycle[frame] > decode_longest)
                decode_longest = claim_cycle[frame] + frame_cycles[frame] - load_end_cycle[frame];
        end
        $display("case %s: cycles per frame %0d to %0d, after the last load write at most %0d, %0d cycles refused",
                 case_name, shortest, longest, decode_longest, refused_cycles);
        if (stalls_on == 0 && gaps_on == 0 && longest > FRAME_LIMIT) begin
            errors++;
            $error("frame took %0d cycles, more than %0d", longest, FRAME_LIMIT);
        end
        $display("%0d passed, %0d failed", (errors == 0) ? checked_frame : 0, (errors == 0) ? 0 : 1);
        if (errors != 0)
            $fatal(1, "case %s failed with %0d errors", case_name, errors);
        $finish;
    end

endmodule
