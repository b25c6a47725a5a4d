// Register file write check

// Bound into both register file models. A write must land on the rising edge of the
// read clock, which every wrapper also gives the write port, so the stored word at the
// write address still holds its old value when that edge comes.
module scd_ram_check #(
  parameter int ADDRESS_BITS = 7
) (
  input logic                    clk,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic [63:0]             write_data,
  input logic [63:0]             write_mask,
  input logic [63:0]             stored
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  logic [63:0] expected [WORDS];
  logic [63:0] known [WORDS];

  initial begin
    for (int word = 0; word < WORDS; word++)
      known[word] = '0;
  end

  // Compare the bits written before, then apply this edge's write.
  always @(posedge clk) begin
    if (write_enable === 1'b1) begin
      if (((stored ^ expected[write_address]) & known[write_address]) != 64'd0)
        $error("word %0d holds %h before the rising edge that writes it, expected %h under mask %h",
               write_address, stored, expected[write_address], known[write_address]);
      expected[write_address] = (expected[write_address] & ~write_mask) | (write_data & write_mask);
      known[write_address] = known[write_address] | write_mask;
    end
  end

endmodule

bind fakeregfile_128x64 scd_ram_check #(
  .ADDRESS_BITS (7)
) u_write_check (
  .clk           (rclk),
  .write_enable  (wen_in),
  .write_address (waddr_in),
  .write_data    (wdata_in),
  .write_mask    (wmask_in),
  .stored        (mem[waddr_in])
);

bind fakeregfile_64x64 scd_ram_check #(
  .ADDRESS_BITS (6)
) u_write_check (
  .clk           (rclk),
  .write_enable  (wen_in),
  .write_address (waddr_in),
  .write_data    (wdata_in),
  .write_mask    (wmask_in),
  .stored        (mem[waddr_in])
);
