// Configuration block with the loader flags masked

// The loader flags are replaced by fixed values while any lane is busy. Equal to the
// plain block, this shows that the block reads them only while every lane is idle.
module scd_config_masked #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   request,
  input  logic                   request_write,
  input  logic [9:0]             request_address,
  input  logic [31:0]            request_data,
  output logic                   acknowledge,
  output logic [31:0]            response_data,
  output logic                   response_error,
  input  logic                   frame_error,
  input  logic                   loader_idle,
  input  logic                   input_busy,
  input  logic                   fifo_empty,
  input  logic [LANES-1:0]       lane_idle,
  output logic                   enable,
  output logic [3:0]             instance_number,
  output logic                   stat_busy,
  output logic                   stat_err,
  input  logic [LANES-1:0][5:0]  cfg_node,
  output logic [LANES-1:0][1:0]  cfg_type,
  output logic [LANES-1:0][15:0] cfg_frozen
);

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
    .loader_idle     (loader_idle & (&lane_idle)),
    .input_busy      (input_busy | ~(&lane_idle)),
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

endmodule
