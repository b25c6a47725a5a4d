// Level synchroniser

module scd_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic level_in,
  output logic level_out
);

  logic first_stage;

  // sample then resample
  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= RESET_VALUE;
      level_out <= RESET_VALUE;
    end else begin
      first_stage <= level_in;
      level_out <= first_stage;
    end
  end

endmodule
