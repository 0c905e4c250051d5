package mce_pkg;

  // sizes
  localparam int NUM_BOOKS = 32;
  localparam int BOOK_BITS = 5;
  localparam int NUM_INSTRUMENTS = 256;
  localparam int INSTR_BITS = 8;
  localparam int ORDER_SLOTS = 1024;
  localparam int SLOT_BITS = 10;
  localparam int LEVELS_PER_SIDE = 256;
  localparam int LEVEL_BITS = 8;
  localparam int NODE_BITS = 8;
  localparam int KEY_BITS = 21;
  localparam int PRICE_BITS = 16;
  localparam int QTY_BITS = 16;
  localparam int AGG_BITS = 26;
  localparam int PART_BITS = 12;
  localparam int SEQ_BITS = 32;
  localparam int ID_BITS = 32;
  localparam int TAG_BITS = 22;

  // link depths
  localparam int CMDQ_DEPTH = 8;
  localparam int RPT_CREDITS = 8;
  localparam int UPD_CREDITS = 8;
  localparam int BOOK_CREDITS = 8;

  // command opcodes, cmd[127:125]
  localparam logic [2:0] OP_NEW = 3'd1;
  localparam logic [2:0] OP_CANCEL = 3'd2;
  localparam logic [2:0] OP_MODIFY = 3'd3;

  // command fields
  localparam int CMD_OP_HI = 127;
  localparam int CMD_OP_LO = 125;
  localparam int CMD_SIDE = 124;
  localparam int CMD_INSTR_HI = 123;
  localparam int CMD_INSTR_LO = 116;
  localparam int CMD_ID_HI = 115;
  localparam int CMD_ID_LO = 84;
  localparam int CMD_PRICE_HI = 83;
  localparam int CMD_PRICE_LO = 68;
  localparam int CMD_QTY_HI = 67;
  localparam int CMD_QTY_LO = 52;
  localparam int CMD_PART_HI = 51;
  localparam int CMD_PART_LO = 40;

  // core order bus, ord_data[164:0]
  localparam int ORD_BOOK_HI = 132;
  localparam int ORD_BOOK_LO = 128;
  localparam int ORD_SEQ_HI = 164;
  localparam int ORD_SEQ_LO = 133;

  // report types, rpt[127:125]
  localparam logic [2:0] RPT_ACK = 3'd1;
  localparam logic [2:0] RPT_EXEC = 3'd2;
  localparam int RPT_TYPE_HI = 127;
  localparam int RPT_TYPE_LO = 125;

  // acknowledge fields
  localparam int ACK_SIDE = 124;
  localparam int ACK_INSTR_HI = 123;
  localparam int ACK_INSTR_LO = 116;
  localparam int ACK_ID_HI = 115;
  localparam int ACK_ID_LO = 84;
  localparam int ACK_STATUS_HI = 83;
  localparam int ACK_STATUS_LO = 80;
  localparam int ACK_LEAVES_HI = 79;
  localparam int ACK_LEAVES_LO = 64;
  localparam int ACK_FILLED_HI = 63;
  localparam int ACK_FILLED_LO = 48;
  localparam int ACK_SEQ_HI = 47;
  localparam int ACK_SEQ_LO = 16;
  localparam int ACK_PART_HI = 15;
  localparam int ACK_PART_LO = 4;
  localparam int ACK_REASON_HI = 3;
  localparam int ACK_REASON_LO = 0;

  // execution fields
  localparam int EXE_SIDE = 124;
  localparam int EXE_INSTR_HI = 123;
  localparam int EXE_INSTR_LO = 116;
  localparam int EXE_AGGR_ID_HI = 115;
  localparam int EXE_AGGR_ID_LO = 84;
  localparam int EXE_REST_ID_HI = 83;
  localparam int EXE_REST_ID_LO = 52;
  localparam int EXE_PRICE_HI = 51;
  localparam int EXE_PRICE_LO = 36;
  localparam int EXE_QTY_HI = 35;
  localparam int EXE_QTY_LO = 20;
  localparam int EXE_REST_LEAVES_HI = 19;
  localparam int EXE_REST_LEAVES_LO = 4;

  // top-of-book update fields, upd[95:0]
  localparam int UPD_INSTR_HI = 95;
  localparam int UPD_INSTR_LO = 88;
  localparam int UPD_BID_PRICE_HI = 87;
  localparam int UPD_BID_PRICE_LO = 72;
  localparam int UPD_BID_QTY_HI = 71;
  localparam int UPD_BID_QTY_LO = 46;
  localparam int UPD_ASK_PRICE_HI = 45;
  localparam int UPD_ASK_PRICE_LO = 30;
  localparam int UPD_ASK_QTY_HI = 29;
  localparam int UPD_ASK_QTY_LO = 4;

  // acknowledge status codes
  localparam logic [3:0] ST_RESTING = 4'd0;
  localparam logic [3:0] ST_FILLED = 4'd1;
  localparam logic [3:0] ST_CANCELLED = 4'd2;
  localparam logic [3:0] ST_MODIFIED = 4'd3;
  localparam logic [3:0] ST_REMAINDER_DROPPED = 4'd4;
  localparam logic [3:0] REJ_HALTED = 4'd5;
  localparam logic [3:0] REJ_BOOK_IN_USE = 4'd6;
  localparam logic [3:0] REJ_OPCODE = 4'd8;
  localparam logic [3:0] REJ_INSTRUMENT = 4'd9;
  localparam logic [3:0] REJ_DUPLICATE_ID = 4'd10;
  localparam logic [3:0] REJ_HASH_FULL = 4'd11;
  localparam logic [3:0] REJ_STORE_FULL = 4'd12;
  localparam logic [3:0] REJ_NO_LEVEL = 4'd13;
  localparam logic [3:0] REJ_UNKNOWN_ID = 4'd14;
  localparam logic [3:0] REJ_BAD_FIELD = 4'd15;

  // core registers, cfg_addr[5:0]
  localparam logic [5:0] CREG_HALT = 6'h00;
  localparam logic [5:0] CREG_STATUS = 6'h01;
  localparam logic [5:0] CREG_COMMANDS = 6'h02;
  localparam logic [5:0] CREG_FILLS = 6'h03;
  localparam logic [5:0] CREG_REJECTS = 6'h04;
  localparam logic [5:0] CREG_ERROR = 6'h05;
  localparam logic [5:0] CREG_BOOK_SELECT = 6'h06;
  localparam logic [5:0] CREG_BOOK_INFO = 6'h07;

  // cluster registers, ctl_addr[11:0]
  localparam logic [11:0] TREG_INFO = 12'h100;
  localparam logic [11:0] TREG_SEQUENCE = 12'h101;
  localparam logic [11:0] TREG_REJECTS = 12'h102;
  localparam logic [11:0] TREG_STATUS = 12'h103;
  localparam logic [11:0] TREG_ERROR = 12'h104;

endpackage
