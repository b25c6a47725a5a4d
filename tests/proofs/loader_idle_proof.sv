// Loader idle flag proof

// The loader drives one real lane, number LANE, and sees free idle flags from the other
// lanes, which covers every behaviour of theirs. The result handshake, tables and scan
// enable of the lane are free. A load write must never reach the lane while it is idle,
// which is what lets the loader's flags leave out the load write term.
module scd_loader_idle_proof #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input logic                        clk,
  input logic                        checked,
  input logic                        rst,
  input logic                        rst_next,
  input logic                        scan_en,
  input logic                        llr_valid,
  input logic                        llr_last,
  input logic [191:0]                llr_data,
  input logic                        enable,
  input logic [LANES-1:0]            other_idle,
  input logic                        res_ready,
  input logic [1:0]                  cfg_type,
  input logic [15:0]                 cfg_frozen
);

  // Loader

  logic [LANES-1:0] load_claim;
  logic [LANES-1:0] load_we;
  logic [4:0]       load_addr;
  logic [255:0]     load_data;
  logic [7:0]       load_frame;
  logic [LANES-1:0] lane_idle;
  logic             idle;

  always_comb begin
    lane_idle = other_idle;
    lane_idle[LANE] = idle;
  end

  scd_llr_in #(
    .LANES (LANES)
  ) u_llr_in (
    .clk         (clk),
    .rst         (rst),
    .rst_next    (rst_next),
    .scan_en     (scan_en),
    .llr_valid   (llr_valid),
    .llr_last    (llr_last),
    .llr_data    (llr_data),
    .llr_ready   (),
    .enable      (enable),
    .frame_error (),
    .loader_idle (),
    .input_busy  (),
    .load_claim  (load_claim),
    .load_we     (load_we),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .load_frame  (load_frame),
    .lane_idle   (lane_idle)
  );

  // Lane under proof

  scd_lane u_lane (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .load_claim (load_claim[LANE]),
    .load_we    (load_we[LANE]),
    .load_addr  (load_addr),
    .load_data  (load_data),
    .load_frame (load_frame),
    .lane_idle  (idle),
    .cfg_node   (),
    .cfg_type   (cfg_type),
    .cfg_frozen (cfg_frozen),
    .res_valid  (),
    .res_ready  (res_ready),
    .res_data   (),
    .res_frame  (),
    .res_beat   ()
  );

  // Property

  always_comb begin
    if (checked)
      no_idle_write: assert (!(load_we[LANE] && idle));
  end

  // Helper invariants, each asserted. The loader reads a frame for the lane in the 32
  // cycles of loading, claims the lane three cycles after the first read and writes word
  // k of the frame k + 4 cycles after it.

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic [1:0] state;
  logic [4:0] word;
  logic       lane_quiet;
  logic [2:0] beat;
  logic [5:0] leaves;
  logic       res_valid;

  assign state = u_lane.u_ctrl.state;
  assign word = u_lane.u_ctrl.word;
  assign beat = u_lane.u_result.res_beat;
  assign leaves = u_lane.u_ctrl.leaf_index;
  assign res_valid = u_lane.u_result.res_valid;
  assign lane_quiet = !(u_lane.u_ctrl.read_enable | u_lane.u_ctrl.fetch_valid | u_lane.u_ctrl.compute_valid |
                        u_lane.u_ctrl.write_enable | u_lane.u_ctrl.node32_low_load | u_lane.u_ctrl.node32_full |
                        u_lane.u_ctrl.left_stage1 | u_lane.u_ctrl.left_stage2 | u_lane.u_ctrl.left_done |
                        u_lane.u_ctrl.right_stage1 | u_lane.u_ctrl.right_stage2 | u_lane.u_ctrl.right_done);

  // Decisions of a lane that runs: with n 32-nodes read, the stage holds the left or right
  // leaf of node n-1, or the right leaf of node n-2, and the leaf count is 2n-2 to 2n.
  logic       active;
  logic       left_token;
  logic       right_token;
  logic [7:0] nodes_twice;
  logic [6:0] stage;
  logic       read_last;
  logic       fetch_last;
  logic       compute_last;
  logic [2:0] first_level;

  assign active = state == RUN || state == FINISH;
  assign left_token = u_lane.u_ctrl.left_stage1 | u_lane.u_ctrl.left_stage2 | u_lane.u_ctrl.left_done;
  assign right_token = u_lane.u_ctrl.right_stage1 | u_lane.u_ctrl.right_stage2 | u_lane.u_ctrl.right_done;
  assign stage = {u_lane.u_ctrl.node32_full, u_lane.u_ctrl.left_stage1, u_lane.u_ctrl.left_stage2, u_lane.u_ctrl.left_done,
                  u_lane.u_ctrl.right_stage1, u_lane.u_ctrl.right_stage2, u_lane.u_ctrl.right_done};
  assign read_last = u_lane.u_ctrl.read_enable && u_lane.u_ctrl.issue_level == 3'd0 && u_lane.u_ctrl.issue_word[0];
  assign fetch_last = u_lane.u_ctrl.fetch_valid && u_lane.u_ctrl.fetch_level == 3'd0 && u_lane.u_ctrl.fetch_word[0];
  assign compute_last = u_lane.u_ctrl.compute_valid && u_lane.u_ctrl.compute_level == 3'd0 && u_lane.u_ctrl.compute_word[0];

  // Find the level of the first g step of the next 32-node.
  always_comb begin
    first_level = 3'd4;
    for (int b = 3; b >= 0; b--)
      if (u_lane.u_ctrl.node32_index[b])
        first_level = 3'(b);
  end

  assign nodes_twice = (state == FINISH) ? 8'd64 : {2'b00, u_lane.u_ctrl.node32_index, 1'b0};

  // Loader stages that hold a read for the lane

  logic [4:0] read_index;
  logic       loading;
  logic       issued_valid;
  logic [4:0] issued_index;
  logic       held_valid;
  logic [4:0] held_index;
  logic       odd_pending;
  logic [4:0] odd_addr;
  logic       read_own;
  logic       issued_own;
  logic       held_own;
  logic       odd_own;

  assign loading = u_llr_in.loading;
  assign read_index = u_llr_in.read_index;
  assign issued_valid = u_llr_in.issued_valid;
  assign issued_index = u_llr_in.issued_index;
  assign held_valid = u_llr_in.held_valid;
  assign held_index = u_llr_in.held_index;
  assign odd_pending = u_llr_in.odd_pending;
  assign odd_addr = u_llr_in.odd_addr;
  assign read_own = loading && u_llr_in.read_lane == LANE;
  assign issued_own = issued_valid && u_llr_in.issued_lane == LANE;
  assign held_own = held_valid && u_llr_in.held_lane == LANE;
  assign odd_own = odd_pending && u_llr_in.odd_lane == LANE;

  always_comb begin
    if (checked) begin
      // loader read pipeline
      assert (u_llr_in.final_read == (loading && read_index == 5'd31));
      assert (loading || read_index == 5'd0);
      assert (!issued_valid || read_index == issued_index + 5'd1);
      assert (!(issued_valid && loading) || u_llr_in.issued_lane == u_llr_in.read_lane);
      assert (!(issued_valid && !loading) || issued_index == 5'd31);
      assert (!(held_valid && held_index != 5'd31) ||
              (issued_valid && issued_index == held_index + 5'd1 && u_llr_in.issued_lane == u_llr_in.held_lane));
      assert (!(held_valid && held_index == 5'd31) || !issued_valid);
      assert (!odd_pending || odd_addr[0]);
      assert (!(odd_pending && odd_addr != 5'd31) ||
              (held_valid && held_index == odd_addr + 5'd1 && u_llr_in.held_lane == u_llr_in.odd_lane));
      assert (!(odd_pending && odd_addr == 5'd31) || !held_valid);
      assert (!loading || u_llr_in.next_lane == u_llr_in.read_lane + 1'b1);

      // loader against the lane
      assert (!(read_own && read_index <= 5'd3) || (idle && state == IDLE));
      assert (!(read_own && read_index >= 5'd4) || (state == LOAD && word == read_index - 5'd4));
      assert (!(issued_own && issued_index <= 5'd2) || (idle && state == IDLE));
      assert (!(issued_own && issued_index >= 5'd3) || (state == LOAD && word == issued_index - 5'd3));
      assert (!(held_own && held_index <= 5'd1) || (idle && state == IDLE));
      assert (!(held_own && held_index >= 5'd2) || (state == LOAD && word == held_index - 5'd2));
      assert (!odd_own || (state == LOAD && word == odd_addr - 5'd1));
      assert (!load_claim[LANE] || (idle && state == IDLE));
      assert (!load_we[LANE] || (state == LOAD && word == load_addr));

      // lane state and result handshake
      assert (!idle || (state == IDLE && !res_valid && beat == 3'd0));
      assert (state != LOAD || (!idle && !res_valid && beat == 3'd0));
      assert (state != LOAD || (u_lane.u_ctrl.level == 3'd4 && u_lane.u_ctrl.node32_index == 5'd0 &&
                                u_lane.u_ctrl.wait_count == 2'd0 && !u_lane.u_ctrl.node32_wait));
      assert (!(state == IDLE || state == LOAD) || (lane_quiet && leaves == 6'd0));
      assert (!res_valid || (leaves[2:0] == 3'd0 && beat == leaves[5:3] - 3'd1));
      assert (res_valid || beat == leaves[5:3]);

      // leaf count of a running lane
      assert ((stage & (stage - 7'd1)) == 7'd0);
      assert (!active || {2'b00, leaves} <= nodes_twice);
      assert (!(active && (left_token || u_lane.u_ctrl.node32_full)) || {2'b00, leaves} + 8'd2 == nodes_twice);
      assert (!(active && right_token) ||
              {2'b00, leaves} + 8'd1 == nodes_twice || {2'b00, leaves} + 8'd3 == nodes_twice);
      assert (!(active && res_valid) || leaves != 6'd0);
      assert (!(state == RUN && u_lane.u_ctrl.node32_wait) || (word == 5'd0 && u_lane.u_ctrl.level == first_level));
      assert (!(state == RUN && {2'b00, leaves} + 8'd2 == nodes_twice) || u_lane.u_ctrl.node32_wait);
      assert (!active || (u_lane.u_ctrl.level <= 3'd4 && word <= (5'd2 << u_lane.u_ctrl.level) - 5'd1));
      assert (!(active && stage == 7'd0) || {2'b00, leaves} + 8'd2 == nodes_twice || {2'b00, leaves} == nodes_twice);

      // last level 0 read against the 32-node stage
      assert (!read_last || (stage & 7'b1111100) == 7'd0);
      assert (!fetch_last || (stage & 7'b1111110) == 7'd0);
      assert (!compute_last || stage == 7'd0);
      assert (!(active && (read_last || fetch_last || compute_last)) ||
              {2'b00, leaves} + ((stage == 7'd0) ? 8'd2 : 8'd3) == nodes_twice);
    end
  end

endmodule
