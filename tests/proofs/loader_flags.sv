// Loader flags outside load writes

// The idle flag is taken only with no load write in flight, and the busy flag is forced
// high during one. A loader whose flags change only during load writes then gives the
// same ports and registers as the original.
module scd_llr_in_flags #(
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

  logic idle;
  logic busy;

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
    .loader_idle (idle),
    .input_busy  (busy),
    .load_claim  (load_claim),
    .load_we     (load_we),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .load_frame  (load_frame),
    .lane_idle   (lane_idle)
  );

  assign loader_idle = idle & ~(|load_we);
  assign input_busy = busy | (|load_we);

endmodule
