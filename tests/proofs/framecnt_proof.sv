// Frame count proof

// The patched configuration block beside a plain 32-bit count that is cleared by a write
// of FRAMECNT and steps on every frame_done pulse, except the one in the cycle after such
// a write. The block's count must equal it byte by byte.
module scd_framecnt_proof (
  input logic            clk,
  input logic            checked,
  input logic            rst,
  input logic            scan_en,
  input logic            request,
  input logic            request_write,
  input logic [9:0]      request_address,
  input logic [31:0]     request_data,
  input logic            frame_error,
  input logic            frame_done,
  input logic            loader_idle,
  input logic            input_busy,
  input logic            fifo_empty,
  input logic [3:0]      lane_idle,
  input logic [3:0][5:0] cfg_node
);

  scd_config #(
    .LANES (4)
  ) u_config (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (),
    .response_data   (),
    .response_error  (),
    .frame_error     (frame_error),
    .frame_done      (frame_done),
    .loader_idle     (loader_idle),
    .input_busy      (input_busy),
    .fifo_empty      (fifo_empty),
    .lane_idle       (lane_idle),
    .enable          (),
    .instance_number (),
    .stat_busy       (),
    .stat_err        (),
    .cfg_node        (cfg_node),
    .cfg_type        (),
    .cfg_frozen      ()
  );

  // Reference count

  // Decode the write here from the access registers, so that the reference shares
  // no logic of the count with the block.
  logic        write;
  logic        write_before;
  logic [31:0] count;

  assign write = u_config.access_pending & u_config.access_write & (u_config.access_address == 10'h003);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_before <= 1'b0;
      count <= 32'd0;
    end else begin
      write_before <= write;
      if (write)
        count <= 32'd0;
      else if (frame_done & ~write_before)
        count <= count + 32'd1;
    end
  end

  // Property

  logic [31:0] frame_count;

  assign frame_count = u_config.frame_count;

  always_comb begin
    if (checked) begin
      count_byte0: assert (frame_count[7:0] == count[7:0]);
      count_byte1: assert (frame_count[15:8] == count[15:8]);
      count_byte2: assert (frame_count[23:16] == count[23:16]);
      count_top_byte: assert (frame_count[31:24] == count[31:24]);
    end
  end

  // Helper invariants, each asserted

  always_comb begin
    if (checked) begin
      full_byte0: assert (u_config.byte_full[0] == (frame_count[7:0] == 8'hff));
      full_byte1: assert (u_config.byte_full[1] == (frame_count[15:8] == 8'hff));
      full_byte2: assert (u_config.byte_full[2] == (frame_count[23:16] == 8'hff));
      write_seen: assert (u_config.write_seen == write_before);
    end
  end

endmodule
