// Shared widths, codes and field helpers of the timer slice
package timer_pkg;

  localparam int HANDLE_W = 12;
  localparam int TIME_W = 40;
  localparam int WINDOW_W = 32;
  localparam int SLOT_W = 9;
  localparam int BIN_W = 6;
  localparam int REC_W = 64;

  // Command operations
  localparam logic [1:0] OP_ARM = 2'b01;
  localparam logic [1:0] OP_CANCEL = 2'b10;

  // Timer types
  localparam logic [1:0] TYPE_RETRANSMIT = 2'b00;
  localparam logic [1:0] TYPE_KEEPALIVE = 2'b01;

  // Record status
  localparam logic [1:0] ST_ON_TIME = 2'b00;
  localparam logic [1:0] ST_LATE = 2'b01;
  localparam logic [1:0] ST_SLOT_FULL = 2'b10;
  localparam logic [1:0] ST_BIN_FULL = 2'b11;

  // Handle-table entry states in bits 15:14; 10 and 11 are FAR with the type in bit 14
  localparam logic [1:0] ENT_IDLE_OR_FARX = 2'b00;
  localparam logic [1:0] ENT_NEAR = 2'b01;

  // Each field function reads only its own bits of the word it is given.
  /* verilator lint_off UNUSEDSIGNAL */

  // Command fields
  function automatic logic [1:0] cmd_op(input logic [63:0] command);
    return command[63:62];
  endfunction

  function automatic logic [1:0] cmd_type(input logic [63:0] command);
    return command[61:60];
  endfunction

  function automatic logic [HANDLE_W-1:0] cmd_handle(input logic [63:0] command);
    return command[59:48];
  endfunction

  // Timeouts of 2^39 us or more are taken as 2^39 - 1
  function automatic logic [TIME_W-1:0] cmd_timeout(input logic [63:0] command);
    return command[39] ? {1'b0, {(TIME_W - 1){1'b1}}} : command[39:0];
  endfunction

  // Record fields
  function automatic logic [REC_W-1:0] make_record(input logic [HANDLE_W-1:0] handle,
                                                   input logic [1:0] timer_type,
                                                   input logic [1:0] status,
                                                   input logic [TIME_W-1:0] deadline);
    return {handle, timer_type, status, 8'h00, deadline};
  endfunction

  function automatic logic [HANDLE_W-1:0] rec_handle(input logic [REC_W-1:0] record);
    return record[63:52];
  endfunction

  function automatic logic [1:0] rec_type(input logic [REC_W-1:0] record);
    return record[51:50];
  endfunction

  function automatic logic [1:0] rec_status(input logic [REC_W-1:0] record);
    return record[49:48];
  endfunction

  function automatic logic [TIME_W-1:0] rec_deadline(input logic [REC_W-1:0] record);
    return record[39:0];
  endfunction

  // Handle-table entry fields
  function automatic logic ent_is_idle(input logic [15:0] entry);
    return entry[15:14] == ENT_IDLE_OR_FARX && !entry[13];
  endfunction

  function automatic logic ent_is_farx(input logic [15:0] entry);
    return entry[15:14] == ENT_IDLE_OR_FARX && entry[13];
  endfunction

  function automatic logic ent_is_near(input logic [15:0] entry);
    return entry[15:14] == ENT_NEAR;
  endfunction

  function automatic logic ent_is_far(input logic [15:0] entry);
    return entry[15];
  endfunction

  function automatic logic [SLOT_W-1:0] ent_slot(input logic [15:0] entry);
    return entry[10:2];
  endfunction

  function automatic logic [1:0] ent_way(input logic [15:0] entry);
    return entry[1:0];
  endfunction

  // Bin of a FAR entry is in 13:8, of a FARX entry in 5:0
  function automatic logic [BIN_W-1:0] ent_bin(input logic [15:0] entry);
    return entry[15] ? entry[13:8] : entry[5:0];
  endfunction

  function automatic logic [7:0] ent_offset(input logic [15:0] entry);
    return entry[7:0];
  endfunction

  function automatic logic [15:0] make_near(input logic [SLOT_W-1:0] slot, input logic [1:0] way);
    return {ENT_NEAR, 3'b000, slot, way};
  endfunction

  function automatic logic [15:0] make_far(input logic keepalive, input logic [BIN_W-1:0] bin,
                                           input logic [7:0] offset);
    return {1'b1, keepalive, bin, offset};
  endfunction

  function automatic logic [15:0] make_farx(input logic [BIN_W-1:0] bin);
    return {ENT_IDLE_OR_FARX, 1'b1, 7'b0000000, bin};
  endfunction

  // Word placement of a handle's entry
  function automatic logic [1:0] table_bank(input logic [HANDLE_W-1:0] handle);
    return handle[1:0];
  endfunction

  function automatic logic [7:0] table_index(input logic [HANDLE_W-1:0] handle);
    return handle[11:4];
  endfunction

  function automatic logic [1:0] table_lane(input logic [HANDLE_W-1:0] handle);
    return handle[3:2];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
