// Clock gate checks

package scd_gate_check_pkg;

  int judged_frames = 0;
  int cut_frames = 0;
  int open_edges = 0;

  // Take the index that follows "g_lane[" in an instance path, or -1.
  function automatic int lane_of(string path);
    int lane;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_lane[") begin
        lane = 0;
        for (int j = i + 7; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
          lane = 10 * lane + (path[j] - "0");
        return lane;
      end
    end
    return -1;
  endfunction

endpackage

// Every clock gate: a rising edge of the gated clock needs the enable or the test enable
// at 1 while the clock was low.
module scd_gate_open_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  logic latched_open;

  // track the kit cell's latch
  always @(clk or enable or test_enable) begin
    if (clk === 1'b0)
      latched_open = enable | test_enable;
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      scd_gate_check_pkg::open_edges++;
      if (latched_open === 1'b0)
        $error("gate check: %m: the gated clock rose with its enable 0 and scan_en 0");
    end
  end

endmodule

bind scd_clock_gate scd_gate_open_check u_open_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

// Lane gates: rising edges of each gated clock in one frame, from the claim to the lane's
// return to idle, against the lane schedule
module scd_lane_gate_check #(
  parameter int GATES = 13
) (
  input logic             clk,
  input logic             rst,
  input logic             scan_en,
  input logic             load_claim,
  input logic [7:0]       load_frame,
  input logic             lane_idle,
  input logic             res_valid,
  input logic             res_ready,
  input logic [GATES-1:0] gated_clk
);

  localparam string NAMES [GATES] = '{
    "g_slice[0].u_slice.u_operand_gate", "g_slice[1].u_slice.u_operand_gate",
    "g_slice[2].u_slice.u_operand_gate", "g_slice[3].u_slice.u_operand_gate",
    "g_slice[0].u_slice.u_result_gate", "g_slice[1].u_slice.u_result_gate",
    "g_slice[2].u_slice.u_result_gate", "g_slice[3].u_slice.u_result_gate",
    "u_node32.u_low_gate", "u_node32.u_leaf_gate", "u_decoder.u_stage_gate",
    "u_result.u_frozen_gate", "u_result.u_data_gate"
  };

  // A frame reads 62 row words for the first 32-node and 2^(l+2) - 2 for each later one
  // that starts at level l, 320 in all. Each 32-node loads the low half once, and each of
  // its two leaves takes one f32 or g32, one first decoder stage and one decision.
  localparam int EXPECTED [GATES] = '{320, 320, 320, 320, 320, 320, 320, 320, 32, 64, 64, 64, 64};
  localparam int BEATS = 8;

  int    lane;
  int    edges [GATES];
  int    first_edges [GATES];
  int    lowest [GATES];
  int    highest [GATES];
  int    beats = 0;
  int    first_beat = 0;
  int    frame = 0;
  int    judged = 0;
  int    cut = 0;
  int    cycles = 0;
  int    mismatches = 0;
  bit    active = 1'b0;
  bit    busy_seen = 1'b0;
  bit    frame_cut = 1'b0;
  int    tag = 0;

  initial begin
    lane = scd_gate_check_pkg::lane_of($sformatf("%m"));
    for (int g = 0; g < GATES; g++) begin
      edges[g] = 0;
      lowest[g] = 0;
      highest[g] = 0;
    end
  end

  // count the gated clocks
  for (genvar g = 0; g < GATES; g++) begin : g_count
    always @(posedge gated_clk[g]) begin
      if (gated_clk[g] === 1'b1)
        edges[g]++;
    end
  end

  function automatic void judge();
    int seen;
    judged++;
    scd_gate_check_pkg::judged_frames++;
    for (int g = 0; g < GATES; g++) begin
      seen = edges[g] - first_edges[g];
      if (judged == 1 || seen < lowest[g])
        lowest[g] = seen;
      if (judged == 1 || seen > highest[g])
        highest[g] = seen;
      if (seen != EXPECTED[g]) begin
        mismatches++;
        $error("gate check: %s of lane %0d, frame %0d (tag %0d): expected %0d rising edges, seen %0d",
               NAMES[g], lane, frame, tag, EXPECTED[g], seen);
      end
    end
    if (beats - first_beat != BEATS) begin
      mismatches++;
      $error("gate check: beats of lane %0d, frame %0d (tag %0d): expected %0d, seen %0d",
             lane, frame, tag, BEATS, beats - first_beat);
    end
    $display("gate check: lane %0d frame %0d (tag %0d) judged, %0d cycles from the claim", lane, frame, tag,
             cycles);
  endfunction

  // Keep the books away from the rising edge, where the gated clocks race with it.
  always @(negedge clk) begin
    if (active) begin
      cycles++;
      if (rst !== 1'b0 || scan_en !== 1'b0)
        frame_cut = 1'b1;
      if (lane_idle === 1'b0)
        busy_seen = 1'b1;
      else if (busy_seen || frame_cut) begin
        active = 1'b0;
        if (frame_cut) begin
          cut++;
          scd_gate_check_pkg::cut_frames++;
          $display("gate check: lane %0d frame %0d (tag %0d) cut by a reset, not judged", lane, frame, tag);
        end else begin
          judge();
        end
      end
    end

    if (res_valid === 1'b1 && res_ready === 1'b1)
      beats++;

    // open a frame on the claim
    if (!active && load_claim === 1'b1 && rst === 1'b0) begin
      active = 1'b1;
      busy_seen = 1'b0;
      frame_cut = scan_en !== 1'b0;
      frame++;
      tag = load_frame;
      cycles = 0;
      first_beat = beats;
      for (int g = 0; g < GATES; g++)
        first_edges[g] = edges[g];
    end
  end

  final begin
    string counts;
    counts = "";
    for (int g = 0; g < GATES; g++)
      counts = {counts, $sformatf(", %s %0d..%0d", NAMES[g], lowest[g], highest[g])};
    $display("gate check: lane %0d judged %0d frame(s), %0d cut, %0d mismatch(es); edges a frame%s", lane, judged,
             cut, mismatches, counts);
  end

endmodule

bind scd_lane scd_lane_gate_check u_gate_check (
  .clk        (clk),
  .rst        (rst),
  .scan_en    (scan_en),
  .load_claim (load_claim),
  .load_frame (load_frame),
  .lane_idle  (lane_idle),
  .res_valid  (res_valid),
  .res_ready  (res_ready),
  .gated_clk  ({u_result.u_data_gate.gated_clk,
                u_result.u_frozen_gate.gated_clk,
                u_decoder.u_stage_gate.gated_clk,
                u_node32.u_leaf_gate.gated_clk,
                u_node32.u_low_gate.gated_clk,
                g_slice[3].u_slice.u_result_gate.gated_clk,
                g_slice[2].u_slice.u_result_gate.gated_clk,
                g_slice[1].u_slice.u_result_gate.gated_clk,
                g_slice[0].u_slice.u_result_gate.gated_clk,
                g_slice[3].u_slice.u_operand_gate.gated_clk,
                g_slice[2].u_slice.u_operand_gate.gated_clk,
                g_slice[1].u_slice.u_operand_gate.gated_clk,
                g_slice[0].u_slice.u_operand_gate.gated_clk})
);

// Result FIFO entries: each entry gate opens exactly at the edges that push into its entry,
// and every push takes one beat that leaves a lane.
module scd_result_gate_check #(
  parameter int LANES = 4
) (
  input logic             clk,
  input logic             scan_en,
  input logic             push,
  input logic [2:0]       write_pointer,
  input logic [LANES-1:0] transfer,
  input logic [3:0]       entry_clk
);

  int opened [4] = '{0, 0, 0, 0};
  int opened_before [4] = '{0, 0, 0, 0};
  int pushed [4] = '{0, 0, 0, 0};
  bit expect_open [4];
  bit known = 1'b0;
  int cycle = 0;
  int judged_cycles = 0;
  int pushes = 0;
  int beats = 0;
  int mismatches = 0;

  for (genvar e = 0; e < 4; e++) begin : g_count
    always @(posedge entry_clk[e]) begin
      if (entry_clk[e] === 1'b1)
        opened[e]++;
    end
  end

  always @(negedge clk) begin
    // judge the edge that has just passed
    if (known) begin
      judged_cycles++;
      for (int e = 0; e < 4; e++) begin
        if (opened[e] - opened_before[e] != int'(expect_open[e])) begin
          mismatches++;
          $error("gate check: g_entry[%0d].u_gate opened %0d time(s) at the edge after cycle %0d, expected %0d",
                 e, opened[e] - opened_before[e], cycle, int'(expect_open[e]));
        end
      end
    end
    for (int e = 0; e < 4; e++)
      opened_before[e] = opened[e];

    // expect the next edge
    cycle++;
    known = !$isunknown({scan_en, push, write_pointer, transfer}) && scan_en == 1'b0;
    for (int e = 0; e < 4; e++)
      expect_open[e] = known && push && write_pointer[1:0] == 2'(e);
    if (known) begin
      beats += $countones(transfer);
      if (push) begin
        pushes++;
        pushed[write_pointer[1:0]]++;
      end
      if ($countones(transfer) != int'(push)) begin
        mismatches++;
        $error("gate check: push is %0d in cycle %0d, but %0d beat(s) leave the lanes", push, cycle,
               $countones(transfer));
      end
    end
  end

  final begin
    $display("gate check: result FIFO, %0d cycles judged, %0d pushes (%0d %0d %0d %0d into entries 0 to 3), %0d beats from the lanes, %0d mismatch(es)",
             judged_cycles, pushes, pushed[0], pushed[1], pushed[2], pushed[3], beats, mismatches);
    $display("gate check: %0d gated clock edges checked against their enables", scd_gate_check_pkg::open_edges);
    $display("gate check: %0d frame(s) judged, %0d cut by a reset", scd_gate_check_pkg::judged_frames,
             scd_gate_check_pkg::cut_frames);
    if (scd_gate_check_pkg::judged_frames == 0)
      $error("gate check: no frame was judged");
    if (pushes == 0)
      $error("gate check: no push into the result FIFO was judged");
  end

endmodule

bind scd_result scd_result_gate_check #(
  .LANES (LANES)
) u_gate_check (
  .clk           (clk),
  .scan_en       (scan_en),
  .push          (push),
  .write_pointer (write_pointer),
  .transfer      (transfer),
  .entry_clk     ({g_entry[3].u_gate.gated_clk,
                   g_entry[2].u_gate.gated_clk,
                   g_entry[1].u_gate.gated_clk,
                   g_entry[0].u_gate.gated_clk})
);
