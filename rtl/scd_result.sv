// Result FIFO and chain register

module scd_result #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    chain_reset,

  input  logic [LANES-1:0]        res_valid,
  output logic [LANES-1:0]        res_ready,
  input  logic [LANES-1:0][127:0] res_data,
  input  logic [LANES-1:0][7:0]   res_frame,
  input  logic [LANES-1:0][2:0]   res_beat,

  input  logic [3:0]              instance_number,
  output logic                    fifo_empty,
  output logic                    stat_done,

  input  logic                    res_in_valid,
  input  logic [14:0]             res_in_tag,
  input  logic [127:0]            res_in_data,
  output logic                    res_out_valid,
  output logic [14:0]             res_out_tag,
  output logic [127:0]            res_out_data
);

  localparam int LANE_BITS = $clog2(LANES);

  // Lane arbitration

  logic [LANES-1:0]     transfer;
  logic                 push;
  logic                 pop;
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [2:0]           count;
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] pick;
  logic                 pick_valid;
  logic [LANES-1:0]     candidates;
  logic [127:0]         push_data;
  logic [7:0]           push_frame;
  logic [2:0]           push_beat;

  assign transfer = res_valid & res_ready;
  assign push = |transfer;
  assign count = write_pointer - read_pointer;

  // Leave out a lane that transfers now, since its next beat is not yet valid.
  assign candidates = res_valid & ~transfer;

  // Take the lowest candidate above the last grant, else the lowest one.
  always_comb begin
    pick = last_lane;
    pick_valid = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (candidates[lane] & (LANE_BITS'(lane) <= last_lane)) begin
        pick = LANE_BITS'(lane);
        pick_valid = 1'b1;
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (candidates[lane] & (LANE_BITS'(lane) > last_lane)) begin
        pick = LANE_BITS'(lane);
        pick_valid = 1'b1;
      end
    end
  end

  // Grant one cycle ahead, so that res_ready leaves a register. The room
  // check leaves out this cycle's pop to keep res_in_valid off the path.
  always_ff @(posedge clk) begin
    if (rst) begin
      res_ready <= '0;
      last_lane <= LANE_BITS'(LANES - 1);
    end else begin
      res_ready <= '0;
      if (pick_valid & ((count + {2'd0, push}) != 3'd4)) begin
        res_ready[pick] <= 1'b1;
        last_lane <= pick;
      end
    end
  end

  always_comb begin
    push_data = '0;
    push_frame = '0;
    push_beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (res_ready[lane]) begin
        push_data = push_data | res_data[lane];
        push_frame = push_frame | res_frame[lane];
        push_beat = push_beat | res_beat[lane];
      end
    end
  end

  // Result FIFO

  logic [3:0][127:0] entry_data;
  logic [3:0][7:0]   entry_frame;
  logic [3:0][2:0]   entry_beat;
  logic              own_waiting;
  logic [127:0]      head_data;
  logic [7:0]        head_frame;
  logic [2:0]        head_beat;

  // The pointers carry a wrap bit and no count is kept, so that res_in_valid
  // reaches only the read pointer and the chain register.
  assign fifo_empty = write_pointer == read_pointer;
  assign own_waiting = ~fifo_empty & ~chain_reset;
  assign pop = own_waiting & ~res_in_valid;
  assign head_data = entry_data[read_pointer[1:0]];
  assign head_frame = entry_frame[read_pointer[1:0]];
  assign head_beat = entry_beat[read_pointer[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  // Entries are read only while counted, so they have no reset.
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer[1:0]] <= push_data;
      entry_frame[write_pointer[1:0]] <= push_frame;
      entry_beat[write_pointer[1:0]] <= push_beat;
    end
  end

  // Chain register

  // No reset, so that beats from the west keep passing while this block is
  // in reset. A beat from the west always wins over an own beat.
  always_ff @(posedge clk) begin
    res_out_valid <= res_in_valid | own_waiting;
    res_out_tag <= res_in_valid ? res_in_tag : {instance_number, head_frame, head_beat};
    res_out_data <= res_in_valid ? res_in_data : head_data;
  end

  // Pulse in the cycle after beat 7 shows on the chain.
  logic last_beat_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_beat_out <= 1'b0;
      stat_done <= 1'b0;
    end else begin
      last_beat_out <= pop & (head_beat == 3'd7);
      stat_done <= last_beat_out;
    end
  end

endmodule
