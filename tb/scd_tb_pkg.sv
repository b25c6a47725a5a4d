// Testbench constants and helpers

`timescale 1ns / 1ps

package scd_tb_pkg;

  // block geometry
  localparam int LANES = 4;
  localparam int FRAME_BEATS = 32;
  localparam int RESULT_BEATS = 8;
  localparam int CONFIG_WORDS = 36;

  // frame time limits
  localparam int LANE_FRAME_CYCLES = 768;
  localparam int FRAME_PERIOD_GOAL = 192;

  // A lane's budget is the reference schedule's worst case, every 16-node a
  // repetition or SPC node, from the claim to beat 7 entering the result FIFO.
  localparam int LANE_BUDGET_CYCLES = 616;

  // The isolated-frame allowance covers what lies outside a lane: the stream
  // register and framer, the loader's first reads before the claim, the result
  // FIFO and the chain register.
  localparam int QUEUE_ALLOWANCE = 8;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERRCNT = 12'h008;
  localparam logic [11:0] ADDR_FROZEN = 12'h100;
  localparam logic [11:0] ADDR_NODETYPE = 12'h200;

  localparam logic [31:0] CTRL_MASK = 32'h0000_0F01;
  localparam int STATUS_DRAINED = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_ENABLE = 3;

  // reset synchroniser depths, in edges of the domain's clock
  localparam int RESET_ASSERT_EDGES = 3;
  localparam int RESET_RELEASE_EDGES = 4;

  // pool of loaded vectors
  localparam int POOL_FRAMES = 256;
  localparam int POOL_CONFIGS = 16;
  localparam int MAX_CASES = 16;

  // expected result of a frame
  localparam int NO_RESULT = -1;
  localparam int ZERO_RESULT = -2;

  // llr_last on every beat of a job
  localparam int EVERY_BEAT = -2;

  typedef struct packed {
    int source;
    int expected;
    int beats;
    int last_beat;
  } llr_job_t;

  // Return the configuration word index of a register address, or -1.
  function automatic int config_word_index(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (word >= (ADDR_FROZEN >> 2) && word < (ADDR_FROZEN >> 2) + 32)
      return word - (ADDR_FROZEN >> 2);
    if (word >= (ADDR_NODETYPE >> 2) && word < (ADDR_NODETYPE >> 2) + 4)
      return 32 + word - (ADDR_NODETYPE >> 2);
    return -1;
  endfunction

  function automatic logic [11:0] config_word_address(int index);
    if (index < 32)
      return ADDR_FROZEN + 12'(4 * index);
    return ADDR_NODETYPE + 12'(4 * (index - 32));
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    return word_address == ADDR_CTRL || word_address == ADDR_STATUS ||
           word_address == ADDR_ERRCNT || config_word_index(address) >= 0;
  endfunction

  // Step a xorshift generator so that both simulators draw the same numbers.
  function automatic logic [31:0] next_random(ref logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

endpackage
