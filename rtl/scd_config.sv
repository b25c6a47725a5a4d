// Configuration registers

module scd_config #(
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

  // Request handshake

  logic        request_seen;
  logic        armed;
  logic        access_pending;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic        access_start;

  scd_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk       (clk),
    .rst       (rst),
    .level_in  (request),
    .level_out (request_seen)
  );

  // A request that was high before a reset is not executed, because the
  // handshake arms only once the request has been seen low.
  assign access_start = armed & request_seen & ~acknowledge & ~access_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      access_pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (~request_seen)
        armed <= 1'b1;
      access_pending <= access_start;
      if (access_pending)
        acknowledge <= 1'b1;
      else if (~request_seen)
        acknowledge <= 1'b0;
    end
  end

  // Sample the request fields, which the bus side holds while the request is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_write <= 1'b0;
      access_address <= 10'd0;
      access_data <= 32'd0;
    end else if (access_start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // Address decode

  logic ctrl_select;
  logic status_select;
  logic errcnt_select;
  logic frozen_select;
  logic node_type_select;
  logic table_select;
  logic mapped;
  logic drained;
  logic refused;
  logic table_write;

  assign ctrl_select = access_address == 10'h000;
  assign status_select = access_address == 10'h001;
  assign errcnt_select = access_address == 10'h002;
  assign frozen_select = access_address[9:5] == 5'b00010;
  assign node_type_select = access_address[9:2] == 8'b0010_0000;
  assign table_select = frozen_select | node_type_select;
  assign mapped = ctrl_select | status_select | errcnt_select | table_select;

  assign drained = ~enable & (&lane_idle) & loader_idle & fifo_empty;
  assign refused = access_write & table_select & ~drained;
  assign table_write = access_pending & access_write & table_select & drained;

  // Control and error registers

  logic [15:0] error_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      instance_number <= 4'd0;
      error_count <= 16'd0;
      stat_err <= 1'b0;
    end else begin
      if (access_pending & access_write & ctrl_select) begin
        enable <= access_data[0];
        instance_number <= access_data[11:8];
      end
      // A frame error in the cycle of a clear is kept, so none is lost.
      if (access_pending & access_write & errcnt_select) begin
        error_count <= {15'd0, frame_error};
        stat_err <= frame_error;
      end else if (frame_error) begin
        stat_err <= 1'b1;
        if (error_count != 16'hffff)
          error_count <= error_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      stat_busy <= 1'b0;
    else
      stat_busy <= input_busy | ~(&lane_idle) | ~fifo_empty;
  end

  // Frozen set and node types

  logic              table_clk;
  logic [31:0][31:0] frozen;
  logic [3:0][31:0]  node_types;

  scd_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write | rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      frozen <= '0;
      node_types <= '0;
    end else if (table_write) begin
      if (frozen_select)
        frozen[access_address[4:0]] <= access_data;
      if (node_type_select)
        node_types[access_address[1:0]] <= access_data;
    end
  end

  // Register read

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (ctrl_select)
      read_value = {20'd0, instance_number, 7'd0, enable};
    if (status_select)
      read_value = {28'd0, enable, stat_err, stat_busy, drained};
    if (errcnt_select)
      read_value = {16'd0, error_count};
    if (frozen_select)
      read_value = frozen[access_address[4:0]];
    if (node_type_select)
      read_value = node_types[access_address[1:0]];
  end

  // The response has no reset. An acknowledge that the bus side has seen
  // just before a reset then still returns the value read before it.
  always_ff @(posedge clk) begin
    if (access_pending) begin
      response_data <= access_write ? 32'd0 : read_value;
      response_error <= refused | ~mapped;
    end
  end

  // Lane read ports

  for (genvar i = 0; i < LANES; i++) begin : g_port
    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_type[i] <= 2'd0;
        cfg_frozen[i] <= 16'd0;
      end else begin
        cfg_type[i] <= node_types[cfg_node[i][5:4]][2*cfg_node[i][3:0] +: 2];
        cfg_frozen[i] <= frozen[cfg_node[i][5:1]][16*cfg_node[i][0] +: 16];
      end
    end
  end

endmodule
