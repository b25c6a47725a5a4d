// Lane with its register file pins

// The lane under comparison, with the pins of its four register files brought out
// as ports and their read data taken from a port. Each macro's write address is shown only while its write enable is 1,
// and 0 otherwise, so that the comparison leaves the address of an idle write port
// free. The register that drives it is shown in the same way.
module scd_lane_pins (
  input  logic         clk,
  input  logic         checked,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load_claim,
  input  logic         load_we,
  input  logic [4:0]   load_addr,
  input  logic [255:0] load_data,
  input  logic [7:0]   load_frame,
  output logic         lane_idle,
  output logic [5:0]   cfg_node,
  input  logic [1:0]   cfg_type,
  input  logic [15:0]  cfg_frozen,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [7:0]   res_frame,
  output logic [2:0]   res_beat,
  output logic [3:0]   macro_clock,
  output logic [3:0]   macro_read_enable,
  output logic [23:0]  macro_read_address,
  output logic [3:0]   macro_write_enable,
  output logic [23:0]  macro_write_address,
  output logic [255:0] macro_write_data,
  output logic [255:0] macro_write_mask,
  output logic [5:0]   ctrl_write_address,
  input  logic [255:0] macro_read_data
);

  scd_lane u_lane (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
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

  // Drive the read data of the register file stubs
  assign u_lane.g_slice[0].u_slice.u_ram.u_macro.read_value = macro_read_data[63:0];
  assign u_lane.g_slice[1].u_slice.u_ram.u_macro.read_value = macro_read_data[127:64];
  assign u_lane.g_slice[2].u_slice.u_ram.u_macro.read_value = macro_read_data[191:128];
  assign u_lane.g_slice[3].u_slice.u_ram.u_macro.read_value = macro_read_data[255:192];

  // Show the register file pins
  assign macro_clock = {u_lane.g_slice[3].u_slice.u_ram.clk, u_lane.g_slice[2].u_slice.u_ram.clk,
                        u_lane.g_slice[1].u_slice.u_ram.clk, u_lane.g_slice[0].u_slice.u_ram.clk};
  assign macro_read_enable = {u_lane.g_slice[3].u_slice.u_ram.read_enable, u_lane.g_slice[2].u_slice.u_ram.read_enable,
                              u_lane.g_slice[1].u_slice.u_ram.read_enable, u_lane.g_slice[0].u_slice.u_ram.read_enable};
  assign macro_read_address = {u_lane.g_slice[3].u_slice.u_ram.read_address, u_lane.g_slice[2].u_slice.u_ram.read_address,
                               u_lane.g_slice[1].u_slice.u_ram.read_address, u_lane.g_slice[0].u_slice.u_ram.read_address};
  assign macro_write_enable = {u_lane.g_slice[3].u_slice.u_ram.write_enable, u_lane.g_slice[2].u_slice.u_ram.write_enable,
                               u_lane.g_slice[1].u_slice.u_ram.write_enable, u_lane.g_slice[0].u_slice.u_ram.write_enable};
  assign macro_write_data = {u_lane.g_slice[3].u_slice.u_ram.write_data, u_lane.g_slice[2].u_slice.u_ram.write_data,
                             u_lane.g_slice[1].u_slice.u_ram.write_data, u_lane.g_slice[0].u_slice.u_ram.write_data};
  assign macro_write_mask = {u_lane.g_slice[3].u_slice.u_ram.write_mask, u_lane.g_slice[2].u_slice.u_ram.write_mask,
                             u_lane.g_slice[1].u_slice.u_ram.write_mask, u_lane.g_slice[0].u_slice.u_ram.write_mask};

  // Show each write address only while its enable is 1
  for (genvar m = 0; m < 4; m++) begin : g_address
    logic [5:0] address;
    if (m == 0) assign address = u_lane.g_slice[0].u_slice.u_ram.write_address;
    if (m == 1) assign address = u_lane.g_slice[1].u_slice.u_ram.write_address;
    if (m == 2) assign address = u_lane.g_slice[2].u_slice.u_ram.write_address;
    if (m == 3) assign address = u_lane.g_slice[3].u_slice.u_ram.write_address;
    assign macro_write_address[6*m +: 6] = macro_write_enable[m] ? address : 6'd0;
  end

  assign ctrl_write_address = u_lane.u_ctrl.write_enable ? u_lane.u_ctrl.write_address : 6'd0;

  // Load writes arrive only while the lane is in LOAD, which proof-loader-idle proves
  // for the block's loader.
  always_comb begin
    if (checked)
      load_in_load: assume (!load_we || u_lane.u_ctrl.state == 2'd1);
  end

  // Helper invariants: every level in the tree walk and its row pipeline is 0 to 4.
  always_comb begin
    if (checked) begin
      level_range: assert (u_lane.u_ctrl.level <= 3'd4);
      issue_range: assert (!u_lane.u_ctrl.read_enable || u_lane.u_ctrl.issue_level <= 3'd4);
      fetch_range: assert (!u_lane.u_ctrl.fetch_valid || u_lane.u_ctrl.fetch_level <= 3'd4);
      compute_range: assert (!u_lane.u_ctrl.compute_valid || u_lane.u_ctrl.compute_level <= 3'd4);
    end
  end

endmodule
