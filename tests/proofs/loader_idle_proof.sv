// Loader idle flag proof

// The loader drives four lanes whose result handshakes, tables and scan enable are free.
// A load write must never reach a lane that is idle, which is what lets the loader's flags
// leave out the load write term.
module scd_loader_idle_proof #(
  parameter int LANES = 4
) (
  input logic                        clk,
  input logic                        rst,
  input logic                        rst_next,
  input logic                        scan_en,
  input logic                        llr_valid,
  input logic                        llr_last,
  input logic [191:0]                llr_data,
  input logic                        enable,
  input logic [LANES-1:0]            res_ready,
  input logic [LANES-1:0][1:0]       cfg_type,
  input logic [LANES-1:0][15:0]      cfg_frozen
);

  // Hold the reset for the first four clock edges, then let it go free.
  logic [2:0] edges = 3'd0;

  always @(posedge clk) begin
    if (edges != 3'd7)
      edges <= edges + 3'd1;
  end

  always_comb begin
    if (edges < 3'd4)
      assume (rst);
  end

  // Loader

  logic [LANES-1:0] load_claim;
  logic [LANES-1:0] load_we;
  logic [4:0]       load_addr;
  logic [255:0]     load_data;
  logic [7:0]       load_frame;
  logic [LANES-1:0] lane_idle;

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

  // Lanes, with free result handshakes and tables

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    scd_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .load_claim (load_claim[i]),
      .load_we    (load_we[i]),
      .load_addr  (load_addr),
      .load_data  (load_data),
      .load_frame (load_frame),
      .lane_idle  (lane_idle[i]),
      .cfg_node   (),
      .cfg_type   (cfg_type[i]),
      .cfg_frozen (cfg_frozen[i]),
      .res_valid  (),
      .res_ready  (res_ready[i]),
      .res_data   (),
      .res_frame  (),
      .res_beat   ()
    );
  end

  // Check once the reset has reached every register.
  for (genvar i = 0; i < LANES; i++) begin : g_check
    always_comb begin
      if (edges == 3'd7)
        assert (!(load_we[i] && lane_idle[i]));
    end
  end

endmodule
