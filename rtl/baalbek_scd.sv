// BAALBEK-SCD polar decoder

module baalbek_scd #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         llr_valid,
  input  logic         llr_last,
  input  logic [191:0] llr_data,
  output logic         llr_ready,

  input  logic         res_in_valid,
  input  logic [14:0]  res_in_tag,
  input  logic [127:0] res_in_data,
  output logic         res_out_valid,
  output logic [14:0]  res_out_tag,
  output logic [127:0] res_out_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         stat_busy,
  output logic         stat_done,
  output logic         stat_err,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Chains are stitched in layout.
  assign scan_out = '0;

  // Resets

  logic rst;
  logic rst_next;
  logic chain_reset;
  logic apb_rst;
  logic core_reset_early;

  scd_reset_sync #(
    .COPIES (2)
  ) u_rst_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_next (rst_next),
    .reset_out  ({chain_reset, rst})
  );

  scd_reset_sync u_apb_rst_sync (
    .clk        (apb_clk),
    .reset_n_in (apb_rst_n),
    .reset_next (),
    .reset_out  (apb_rst)
  );

  // Decoder reset as seen by the bus side, asserted as soon as rst_n falls.
  scd_reset_sync u_core_rst_apb_sync (
    .clk        (apb_clk),
    .reset_n_in (rst_n),
    .reset_next (),
    .reset_out  (core_reset_early)
  );

  // Input and loader

  logic                   enable;
  logic                   frame_error;
  logic                   loader_idle;
  logic                   input_busy;
  logic [LANES-1:0]       load_claim;
  logic [LANES-1:0]       load_we;
  logic [4:0]             load_addr;
  logic [255:0]           load_data;
  logic [7:0]             load_frame;
  logic [LANES-1:0]       lane_idle;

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
    .llr_ready   (llr_ready),
    .enable      (enable),
    .frame_error (frame_error),
    .loader_idle (loader_idle),
    .input_busy  (input_busy),
    .load_claim  (load_claim),
    .load_we     (load_we),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .load_frame  (load_frame),
    .lane_idle   (lane_idle)
  );

  // Lanes

  logic [LANES-1:0][5:0]   cfg_node;
  logic [LANES-1:0][1:0]   cfg_type;
  logic [LANES-1:0][15:0]  cfg_frozen;
  logic [LANES-1:0]        res_valid;
  logic [LANES-1:0]        res_ready;
  logic [LANES-1:0][127:0] res_data;
  logic [LANES-1:0][7:0]   res_frame;
  logic [LANES-1:0][2:0]   res_beat;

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
      .cfg_node   (cfg_node[i]),
      .cfg_type   (cfg_type[i]),
      .cfg_frozen (cfg_frozen[i]),
      .res_valid  (res_valid[i]),
      .res_ready  (res_ready[i]),
      .res_data   (res_data[i]),
      .res_frame  (res_frame[i]),
      .res_beat   (res_beat[i])
    );
  end

  // Configuration and bus

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        fifo_empty;
  logic [3:0]  instance_number;

  scd_config #(
    .LANES (LANES)
  ) u_config (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .frame_error     (frame_error),
    .loader_idle     (loader_idle),
    .input_busy      (input_busy),
    .fifo_empty      (fifo_empty),
    .lane_idle       (lane_idle),
    .enable          (enable),
    .instance_number (instance_number),
    .stat_busy       (stat_busy),
    .stat_err        (stat_err),
    .cfg_node        (cfg_node),
    .cfg_type        (cfg_type),
    .cfg_frozen      (cfg_frozen)
  );

  scd_apb u_apb (
    .apb_clk          (apb_clk),
    .apb_rst          (apb_rst),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_reset_early (core_reset_early),
    .core_reset       (rst),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error)
  );

  // Result chain

  scd_result #(
    .LANES (LANES)
  ) u_result (
    .clk             (clk),
    .rst             (rst),
    .chain_reset     (chain_reset),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_frame       (res_frame),
    .res_beat        (res_beat),
    .instance_number (instance_number),
    .fifo_empty      (fifo_empty),
    .stat_done       (stat_done),
    .res_in_valid    (res_in_valid),
    .res_in_tag      (res_in_tag),
    .res_in_data     (res_in_data),
    .res_out_valid   (res_out_valid),
    .res_out_tag     (res_out_tag),
    .res_out_data    (res_out_data)
  );

endmodule
