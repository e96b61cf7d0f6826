`timescale 1ns / 1ps

package qpe_tb_pkg;

  localparam int PAIRS = 2048;
  localparam int RECORDS = 1024;
  localparam int FIFO_ENTRIES = 128;
  localparam int LANE_CREDIT_MAX = 63;
  localparam int ERROR_CLEAR_CYCLES = 2048;

  // EVENT TYPES
  localparam logic [3:0] EVT_ACK = 4'd0;
  localparam logic [3:0] EVT_NAK = 4'd1;
  localparam logic [3:0] EVT_RETRY = 4'd2;
  localparam logic [3:0] EVT_RETRY_LIMIT = 4'd3;
  localparam logic [3:0] EVT_FORCE_ERROR = 4'd4;
  localparam logic [3:0] EVT_READ_ERROR = 4'd5;
  localparam logic [3:0] EVT_READ_COUNTERS = 4'd6;

  // COMPLETION STATUS
  localparam logic [1:0] ST_SUCCESS = 2'd0;
  localparam logic [1:0] ST_FLUSH = 2'd1;
  localparam logic [1:0] ST_RETRY_EXCEEDED = 2'd2;
  localparam logic [1:0] ST_REMOTE_NAK = 2'd3;

  // ERROR RECORD CAUSES
  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_NAK = 2'd1;
  localparam logic [1:0] CAUSE_RETRY = 2'd2;
  localparam logic [1:0] CAUSE_FORCED = 2'd3;

  // WORD KINDS
  localparam logic [1:0] KIND_COMPLETION = 2'd0;
  localparam logic [1:0] KIND_ERROR_RECORD = 2'd1;
  localparam logic [1:0] KIND_COUNTERS = 2'd2;

  // Reserved bits carry random values to show that the block ignores them.
  function automatic logic [63:0] event_word(logic [3:0] kind, logic [10:0] pair, logic [23:0] psn,
                                             logic [7:0] synd = 8'd0, logic [2:0] limit = 3'd0);
    logic [12:0] reserved_low;
    logic reserved_high;
    reserved_low = 13'($urandom);
    reserved_high = 1'($urandom);
    return {kind, reserved_high, pair, psn, synd, reserved_low, limit};
  endfunction

  function automatic logic [127:0] post_word(logic [63:0] wr_id, logic [10:0] pair, logic [23:0] psn,
                                             logic [7:0] opcode);
    logic [20:0] reserved;
    reserved = 21'($urandom);
    return {reserved, opcode, psn, pair, wr_id};
  endfunction

  function automatic logic [127:0] completion_word(logic [1:0] status, logic [10:0] pair, logic [7:0] opcode,
                                                   logic [23:0] psn, logic [63:0] wr_id);
    return {KIND_COMPLETION, status, pair, opcode, psn, 17'd0, wr_id};
  endfunction

  // Serial order of 24-bit PSNs with a window of 2^23
  function automatic bit psn_after(logic [23:0] a, logic [23:0] b);
    logic [23:0] distance;
    distance = a - b;
    return distance != 24'd0 && distance < 24'h800000;
  endfunction

  function automatic bit psn_at_or_below(logic [23:0] a, logic [23:0] b);
    return !psn_after(a, b);
  endfunction

  function automatic string status_name(logic [1:0] status);
    case (status)
      ST_SUCCESS: return "SUCCESS";
      ST_FLUSH: return "FLUSH";
      ST_RETRY_EXCEEDED: return "RETRY_EXCEEDED";
      default: return "REMOTE_NAK";
    endcase
  endfunction

  // One letter per status, as used by the directed checks
  function automatic byte status_letter(logic [1:0] status);
    case (status)
      ST_SUCCESS: return "S";
      ST_FLUSH: return "F";
      ST_RETRY_EXCEEDED: return "R";
      default: return "N";
    endcase
  endfunction

endpackage
