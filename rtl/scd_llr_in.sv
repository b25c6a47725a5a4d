// LLR stream input and loader

module scd_llr_in #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_next,
  input  logic               scan_en,

  input  logic               llr_valid,
  input  logic               llr_last,
  input  logic [191:0]       llr_data,
  output logic               llr_ready,

  input  logic               enable,
  output logic               frame_error,
  output logic               loader_idle,
  output logic               input_busy,

  output logic [LANES-1:0]   load_claim,
  output logic [LANES-1:0]   load_we,
  output logic [4:0]         load_addr,
  output logic [255:0]       load_data,
  output logic [7:0]         load_frame,
  input  logic [LANES-1:0]   lane_idle
);

  localparam int LANE_BITS = $clog2(LANES);

  // Clamp -32 and sign-extend
  function automatic logic [7:0] widen(input logic [5:0] llr);
    if (llr == 6'b100000)
      return 8'b1110_0001;
    return {{2{llr[5]}}, llr};
  endfunction

  // Framing

  // The frame state is updated on the edge that transfers a beat, so that
  // the registered ready already knows whether the next beat is a beat 0.
  logic       accept;
  logic [4:0] beat_count;
  logic       discarding;
  logic       frame_open;
  logic [1:0] write_slot;
  logic [2:0] full_count;
  logic [1:0] read_slot;
  logic       store;
  logic       frame_complete;
  logic       frame_drop;
  logic       slot_release;
  logic       discarding_next;
  logic       frame_open_next;
  logic [2:0] full_count_next;

  assign accept = llr_valid & llr_ready;
  assign store = accept & ~discarding;
  assign frame_complete = store & llr_last & (beat_count == 5'd31);
  assign frame_drop = store & (llr_last ^ (beat_count == 5'd31));

  always_comb begin
    discarding_next = discarding;
    frame_open_next = frame_open;
    if (accept & discarding & llr_last)
      discarding_next = 1'b0;
    if (store)
      frame_open_next = ~llr_last & (beat_count != 5'd31);
    if (store & ~llr_last & (beat_count == 5'd31))
      discarding_next = 1'b1;
  end

  always_comb begin
    full_count_next = full_count;
    if (frame_complete & ~slot_release)
      full_count_next = full_count + 3'd1;
    if (slot_release & ~frame_complete)
      full_count_next = full_count - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 5'd0;
      discarding <= 1'b0;
      frame_open <= 1'b0;
      write_slot <= 2'd0;
      full_count <= 3'd0;
      frame_error <= 1'b0;
      llr_ready <= 1'b0;
    end else begin
      discarding <= discarding_next;
      frame_open <= frame_open_next;
      full_count <= full_count_next;
      frame_error <= frame_drop;
      // Fall on the edge at which the reset asserts, so that no gate is
      // needed behind this register for the reset mask.
      llr_ready <= ~rst_next & (discarding_next | frame_open_next | (full_count_next != 3'd4));
      if (store)
        beat_count <= frame_open_next ? beat_count + 5'd1 : 5'd0;
      if (frame_complete)
        write_slot <= write_slot + 2'd1;
    end
  end

  // Beat registers

  logic         beat_clk;
  logic         beat_write;
  logic [6:0]   beat_address;
  logic [191:0] beat_data;

  // Load only while ready is high, so the data pins go straight into flops.
  scd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (llr_ready | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_address <= {write_slot, beat_count};
    beat_data <= llr_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat_write <= 1'b0;
    else
      beat_write <= store;
  end

  // Input buffer

  logic         read_enable;
  logic [6:0]   read_address;
  logic [191:0] read_data;

  for (genvar k = 0; k < 3; k++) begin : g_buffer
    scd_ram_128x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*k +: 64]),
      .write_enable  (beat_write),
      .write_address (beat_address),
      .write_data    (beat_data[64*k +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // Dispatch and buffer reads

  logic                 loading;
  logic                 final_read;
  logic [4:0]           read_index;
  logic [LANE_BITS-1:0] next_lane;
  logic [LANE_BITS-1:0] read_lane;
  logic                 start;

  assign start = enable & ~loading & (full_count != 3'd0) & lane_idle[next_lane];
  assign slot_release = final_read;
  assign read_enable = loading;
  assign read_address = {read_slot, read_index[0], read_index[4:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      final_read <= 1'b0;
      read_index <= 5'd0;
      read_slot <= 2'd0;
      next_lane <= '0;
      read_lane <= '0;
    end else begin
      if (start) begin
        loading <= 1'b1;
        read_lane <= next_lane;
        next_lane <= (next_lane == LANE_BITS'(LANES - 1)) ? '0 : next_lane + 1'b1;
      end
      // Flag the last read a cycle ahead to keep the compare off the ready path.
      final_read <= loading & (read_index == 5'd30);
      if (loading)
        read_index <= read_index + 5'd1;
      if (slot_release) begin
        loading <= 1'b0;
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  // Read pipeline control

  logic                 issued_valid;
  logic [4:0]           issued_index;
  logic [LANE_BITS-1:0] issued_lane;
  logic                 held_valid;
  logic [4:0]           held_index;
  logic [LANE_BITS-1:0] held_lane;
  logic                 odd_pending;
  logic [4:0]           odd_addr;
  logic [LANE_BITS-1:0] odd_lane;
  logic [7:0]           frame_number;
  logic                 pair_first;
  logic                 pair_second;

  assign pair_first = held_valid & ~held_index[0];
  assign pair_second = held_valid & held_index[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
      issued_index <= 5'd0;
      issued_lane <= '0;
      held_valid <= 1'b0;
      held_index <= 5'd0;
      held_lane <= '0;
      odd_pending <= 1'b0;
      odd_addr <= 5'd0;
      odd_lane <= '0;
      frame_number <= 8'd0;
      load_claim <= '0;
      load_we <= '0;
      load_addr <= 5'd0;
      load_frame <= 8'd0;
    end else begin
      issued_valid <= loading;
      issued_index <= read_index;
      issued_lane <= read_lane;
      held_valid <= issued_valid;
      held_index <= issued_index;
      held_lane <= issued_lane;
      odd_pending <= pair_second;
      odd_addr <= held_index;
      odd_lane <= held_lane;
      load_claim <= '0;
      load_we <= '0;
      if (pair_first & (held_index == 5'd0)) begin
        load_claim[held_lane] <= 1'b1;
        load_frame <= frame_number;
        frame_number <= frame_number + 8'd1;
      end
      if (pair_second) begin
        load_we[held_lane] <= 1'b1;
        load_addr <= {held_index[4:1], 1'b0};
      end else if (odd_pending) begin
        load_we[odd_lane] <= 1'b1;
        load_addr <= odd_addr;
      end
    end
  end

  // Read data and pair registers

  logic [191:0] read_held;
  logic [191:0] low_beat;
  logic [95:0]  high_upper;
  logic         read_clk;
  logic         low_clk;
  logic         high_clk;

  scd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issued_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_held <= read_data;

  scd_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (pair_first | rst),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  scd_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (pair_second | rst),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk)
    low_beat <= read_held;

  always_ff @(posedge high_clk)
    high_upper <= read_held[191:96];

  // Word assembly

  logic [255:0] even_word;
  logic [255:0] odd_word;

  for (genvar p = 0; p < 16; p++) begin : g_word
    assign even_word[8*p +: 8] = widen(low_beat[6*p +: 6]);
    assign even_word[128 + 8*p +: 8] = widen(read_held[6*p +: 6]);
    assign odd_word[8*p +: 8] = widen(low_beat[96 + 6*p +: 6]);
    assign odd_word[128 + 8*p +: 8] = widen(high_upper[6*p +: 6]);
  end

  // Only meaningful with load_we, so it has no reset.
  always_ff @(posedge clk)
    load_data <= pair_second ? even_word : odd_word;

  // Status

  assign loader_idle = ~(loading | issued_valid | held_valid | odd_pending | (|load_we) | (|load_claim));
  assign input_busy = frame_open | beat_write | (full_count != 3'd0) | ~loader_idle;

endmodule
