// APB slave

module scd_apb (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_reset_early,
  input  logic        core_reset,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // Decoder clock domain state

  logic core_reset_seen;
  logic core_in_reset;
  logic acknowledge_seen;

  scd_sync u_core_reset_sync (
    .clk       (apb_clk),
    .rst       (apb_rst),
    .level_in  (core_reset),
    .level_out (core_reset_seen)
  );

  // Start high after a bus reset, so that no request is raised before the
  // acknowledge of an earlier one is seen low.
  scd_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk       (apb_clk),
    .rst       (apb_rst),
    .level_in  (acknowledge),
    .level_out (acknowledge_seen)
  );

  assign core_in_reset = core_reset_early | core_reset_seen;

  // Address decode

  logic [9:0] word_address;
  logic       mapped;
  logic       refused;

  assign word_address = apb_paddr[11:2];
  assign mapped = (word_address <= 10'h002) | (word_address[9:5] == 5'b00010) | (word_address[9:2] == 8'b0010_0000);
  assign refused = ~mapped | (apb_pwrite & (word_address == 10'h001)) | core_in_reset;

  // Transfer control

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    WAIT_ACK_HIGH
  } state_t;

  state_t      state;
  logic        ready_q;
  logic        error_q;
  logic [31:0] read_data_q;
  logic        start;

  assign apb_pready = ready_q & ~apb_rst;
  assign apb_pslverr = error_q & ~apb_rst;
  assign apb_prdata = read_data_q;

  // A transfer whose setup phase fell inside a bus reset starts in its
  // access phase, so any selected cycle that is not the last of a transfer
  // starts one.
  assign start = (state == IDLE) & apb_psel & ~ready_q;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      state <= IDLE;
      request <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_data_q <= 32'd0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (refused) begin
              ready_q <= 1'b1;
              error_q <= 1'b1;
              read_data_q <= 32'd0;
            end else if (acknowledge_seen) begin
              state <= WAIT_ACK_LOW;
            end else begin
              request <= 1'b1;
              state <= WAIT_ACK_HIGH;
            end
          end
        end
        WAIT_ACK_LOW: begin
          if (core_in_reset) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
            read_data_q <= 32'd0;
            state <= IDLE;
          end else if (~acknowledge_seen) begin
            request <= 1'b1;
            state <= WAIT_ACK_HIGH;
          end
        end
        WAIT_ACK_HIGH: begin
          if (core_in_reset) begin
            request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            read_data_q <= 32'd0;
            state <= IDLE;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= response_error;
            read_data_q <= response_data;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the request fields from the setup phase until the next transfer.
  // They have no reset, so that a bus reset during a request cannot change
  // them while the decoder side may still be sampling them.
  always_ff @(posedge apb_clk) begin
    if (~apb_rst & start) begin
      request_write <= apb_pwrite;
      request_address <= word_address;
      request_data <= apb_pwdata;
    end
  end

endmodule
