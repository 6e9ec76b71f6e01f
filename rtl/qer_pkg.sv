// Enforcer constants

package qer_pkg;

  // table geometry
  localparam int SLICES = 8;
  localparam int ROWS = 256;
  localparam int LOCAL_INDEX_BITS = 9;
  localparam int INDEX_BITS = 12;

  // time base
  localparam int TIME_BITS = 32;
  localparam int TICK_SHIFT = 14;
  localparam int STAMP_BITS = 18;

  // key and policy word
  localparam int POLICY_BITS = 128;
  localparam int P_VALID = 127;
  localparam int P_KEY_HI = 126;
  localparam int P_KEY_LO = 95;
  localparam int P_GATE = 94;
  localparam int P_AGG_HI = 93;
  localparam int P_AGG_LO = 88;
  localparam int P_CIR_HI = 87;
  localparam int P_CIR_LO = 66;
  localparam int P_PIR_HI = 65;
  localparam int P_PIR_LO = 44;
  localparam int P_CBS_HI = 43;
  localparam int P_CBS_LO = 31;
  localparam int P_PBS_HI = 30;
  localparam int P_PBS_LO = 18;
  localparam int P_TH_HI = 17;
  localparam int P_TH_LO = 0;

  localparam int RATE_BITS = 22;
  localparam int BURST_BITS = 13;
  localparam int TH_BITS = 18;
  localparam int AGG_SEL_BITS = 6;
  localparam logic [AGG_SEL_BITS-1:0] AGG_NONE = 6'd63;

  // bucket word
  localparam int TOKEN_BITS = 23;
  localparam int B_TC_HI = 63;
  localparam int B_TC_LO = 41;
  localparam int B_TP_HI = 40;
  localparam int B_TP_LO = 18;
  localparam int B_STAMP_HI = 17;
  localparam int B_STAMP_LO = 0;

  // counter word
  localparam int BYTE_COUNT_BITS = 40;
  localparam int PACKET_COUNT_BITS = 24;

  // verdict codes
  localparam logic [1:0] CODE_PASS = 2'd0;
  localparam logic [1:0] CODE_MARK = 2'd1;
  localparam logic [1:0] CODE_DROP = 2'd2;

  // report reasons
  localparam logic [1:0] REASON_CROSSED = 2'd1;
  localparam logic [1:0] REASON_DEFERRED = 2'd2;
  localparam logic [1:0] REASON_INSTALLED = 2'd3;

  // slice operations, staged control word bits [2:0]
  localparam logic [2:0] SOP_LOOKUP = 3'd1;
  localparam logic [2:0] SOP_INIT = 3'd2;
  localparam logic [2:0] SOP_UPDATE = 3'd3;
  localparam logic [2:0] SOP_REMOVE = 3'd4;
  localparam logic [2:0] SOP_READ = 3'd5;
  localparam logic [2:0] SOP_MOVE = 3'd6;

  // control-spine beat kinds towards a slice
  localparam logic [2:0] CTL_POLICY0 = 3'd0;
  localparam logic [2:0] CTL_CONTROL = 3'd4;

  // register-port commands, CMD[2:0]
  localparam logic [2:0] OP_INSTALL = 3'd1;
  localparam logic [2:0] OP_REMOVE = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;
  localparam logic [2:0] OP_MOVE = 3'd4;
  localparam logic [2:0] OP_AGG_WRITE = 3'd5;
  localparam logic [2:0] OP_AGG_READ = 3'd6;

  // command status codes
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_FULL = 4'd1;
  localparam logic [3:0] ST_ABSENT = 4'd2;
  localparam logic [3:0] ST_BUSY = 4'd3;
  localparam logic [3:0] ST_POLICY = 4'd4;
  localparam logic [3:0] ST_TAKEN = 4'd5;
  localparam logic [3:0] ST_ILLEGAL = 4'd6;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_TIME = 16'h0008;
  localparam logic [15:0] REG_CMD_DATA0 = 16'h0010;
  localparam logic [15:0] REG_CMD = 16'h0020;
  localparam logic [15:0] REG_CMD_STATUS = 16'h0024;
  localparam logic [15:0] REG_RESULT_LO = 16'h0028;
  localparam logic [15:0] REG_RESULT_HI = 16'h002C;

  // slice internals
  localparam int SLICE_SESSIONS = 512;
  localparam int STATE_ROW_BITS = 7;
  localparam int FORWARD_DEPTH = 6;
  localparam int REPORT_QUEUE_DEPTH = 4;
  // reports of a slice that may be on their way to rpt_data
  localparam int REPORT_SENT_DEPTH = 8;
  localparam int CREDIT_BITS = 24;
  localparam int CONTROL_WORD_BITS = 23;

  // staged control word fields
  localparam int C_OP_HI = 2;
  localparam int C_OP_LO = 0;
  localparam int C_WAY = 3;
  localparam int C_ROW_A_HI = 11;
  localparam int C_ROW_A_LO = 4;
  localparam int C_ROW_B_HI = 19;
  localparam int C_ROW_B_LO = 12;
  localparam int C_WORD_HI = 21;
  localparam int C_WORD_LO = 20;
  localparam int C_TH_CHANGED = 22;

  // top scan chains
  localparam int SCAN_CHAINS = 22;

  // slot kinds from the command engine to the ingress
  localparam logic [1:0] SLOT_SLICE = 2'd0;
  localparam logic [1:0] SLOT_AGG_WRITE = 2'd1;
  localparam logic [1:0] SLOT_AGG_READ = 2'd2;

  // aggregate meter fields, CMD[25:24]
  localparam logic [1:0] AGG_FIELD_RATE = 2'd0;
  localparam logic [1:0] AGG_FIELD_BURST = 2'd1;
  localparam logic [1:0] AGG_FIELD_TOKENS = 2'd2;
  localparam logic [1:0] AGG_FIELD_CLEAR = 2'd3;
  localparam int AGG_RATE_BITS = 20;
  localparam int AGG_TOKEN_BITS = 24;
  localparam int AGG_PACKET_BITS = 32;
  localparam int AGG_BYTE_BITS = 40;

  // report in the merge chain: reason, index, byte count
  localparam int REPORT_BITS = 54;

  // register-port identity, plus the meter count
  localparam logic [31:0] ID_BASE = 32'h5145_0100;

endpackage
