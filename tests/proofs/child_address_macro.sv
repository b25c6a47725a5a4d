// Register file stub for the child address proof

// Read data comes from a wire of its own, which the lane wrapper drives from a port
// that both copies of the lane share.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] read_value;

  assign rdata_out = read_value;

endmodule
