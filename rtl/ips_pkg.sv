package ips_pkg;

  // sizes
  localparam int PORTS          = 4;
  localparam int BANKS          = 16;
  localparam int BANK_LINES     = 512;
  localparam int REGION_LINES   = 2048;
  localparam int LINE_BYTES     = 16;
  localparam int THREADS        = 8;
  localparam int SLOT_WORDS     = 64;
  localparam int HIT_CAP        = 32;
  localparam int FPID_BITS      = 12;
  localparam int MATCH_ENTRIES  = 1024;
  localparam int STEP_BUDGET    = 4096;
  localparam int RD_LATENCY     = 4;
  localparam int STORE_BANKS    = 8;
  localparam int FLOW_BUCKETS   = 65536;
  localparam int SRAM_WORDS     = 524288;
  localparam int GUARD_DEFAULT  = 4750;
  localparam int MAX_FRAME_LINES = 100;

  function automatic int clusters(input bit sensor);
    return sensor ? 10 : 8;
  endfunction

  function automatic int store_words(input bit sensor);
    return sensor ? 32768 : 24576;
  endfunction

  // flow key
  typedef struct packed {
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  proto;
  } tuple_t;

  // flow record fields, R[287:0]
  localparam int R_SRC_IP    = 0;
  localparam int R_DST_IP    = 32;
  localparam int R_SRC_PORT  = 64;
  localparam int R_DST_PORT  = 80;
  localparam int R_STAMP     = 96;
  localparam int R_RX_PORT   = 104;
  localparam int R_VALID     = 106;
  localparam int R_BLOCKED   = 107;
  localparam int R_AGE       = 108;
  localparam int R_TAIL_LEN  = 114;
  localparam int R_FLOWBITS  = 119;
  localparam int R_NEXT_SEQ  = 128;
  localparam int R_TAIL      = 160;

  typedef enum logic [2:0] {
    FLOW_LOOKUP    = 3'd0,
    FLOW_WRITEBACK = 3'd1,
    FLOW_RELEASE   = 3'd2,
    FLOW_BLOCK     = 3'd3
  } flow_op_e;

  typedef enum logic [2:0] {
    FS_NONE     = 3'd0,
    FS_HIT      = 3'd1,
    FS_NEW      = 3'd2,
    FS_BUSY     = 3'd3,
    FS_REFUSED  = 3'd4,
    FS_CLEARING = 3'd5
  } flow_status_e;

  typedef struct packed {
    flow_op_e     op;
    logic [15:0]  frame_no;
    tuple_t       tuple;
    logic [31:0]  next_seq;
    logic [127:0] tail;
    logic [4:0]   tail_len;
    logic         blocked;
    logic         restart;
  } flow_req_t;

  typedef struct packed {
    flow_status_e status;
    logic         way;
    logic [31:0]  next_seq;
    logic [127:0] tail;
    logic [4:0]   tail_len;
    logic         blocked;
  } flow_rsp_t;

  // one line of the flow-engine operation log
  typedef struct packed {
    flow_op_e     op;
    logic         clear_begin;
    logic         clear_end;
    logic [1:0]   port;
    logic [15:0]  frame_no;
    flow_status_e status;
    logic         way;
  } flow_log_t;

  // receive fifo word kinds
  localparam logic [1:0] RXK_DATA  = 2'd0;
  localparam logic [1:0] RXK_GOOD  = 2'd1;
  localparam logic [1:0] RXK_BAD   = 2'd2;
  localparam logic [1:0] RXK_FLUSH = 2'd3;

  typedef struct packed {
    logic [1:0]   port;
    logic [15:0]  frame_no;
    logic [10:0]  start_line;
    logic [6:0]   lines;
    logic [10:0]  frame_len;
    logic [10:0]  hdr_len;
    logic [10:0]  pfx_line;
    logic [4:0]   pfx_len;
    logic [10:0]  payload_len;
    tuple_t       tuple;
    logic         tcp;
    logic         syn;
    logic         good;
    logic         inspect;
    flow_status_e flow_status;
    logic         in_order;
    logic         blocked;
    logic [5:0]   hit_count;
    logic         hit_overflow;
    logic [15:0]  timestamp;
  } frame_desc_t;

  // again: a window of the same fingerprint ends later in the frame, so
  // the fast content may match somewhere after this hit as well
  typedef struct packed {
    logic        again;
    logic [11:0] fpid;
    logic [10:0] hit_end;
  } hit_t;

  typedef struct packed {
    logic [1:0]   port;
    logic [15:0]  frame_no;
    logic [10:0]  pfx_line;
    logic [4:0]   pfx_len;
    logic [10:0]  payload_len;
    logic [10:0]  hit_end;
    logic         hit_once;
    tuple_t       tuple;
    logic         tcp;
  } verify_ctx_t;

  typedef enum logic [1:0] {
    OUT_NOMATCH    = 2'd0,
    OUT_MATCH      = 2'd1,
    OUT_INCOMPLETE = 2'd2,
    OUT_CANCELLED  = 2'd3
  } outcome_e;

  typedef struct packed {
    logic [2:0]  thread;
    logic [1:0]  port;
    logic [15:0] frame_no;
    outcome_e    outcome;
    logic [23:0] sid;
    logic        drop;
  } verify_result_t;

  typedef struct packed {
    logic [1:0]  port;
    logic [15:0] frame_no;
    logic        drop;
    logic        alerted;
    logic        incomplete;
    logic        guarded;
  } verdict_t;

  typedef struct packed {
    logic [1:0]  port;
    logic [15:0] frame_no;
    logic [23:0] sid;
    logic        drop;
    logic        incomplete;
  } alert_t;

  typedef struct packed {
    logic [1:0]  port;
    logic [15:0] frame_no;
  } cancel_t;

  // program opcodes
  localparam logic [3:0] OP_RULE  = 4'd1;
  localparam logic [3:0] OP_HDR   = 4'd2;
  localparam logic [3:0] OP_CONT  = 4'd3;
  localparam logic [3:0] OP_CONTV = 4'd4;
  localparam logic [3:0] OP_BTEST = 4'd5;
  localparam logic [3:0] OP_BEXT  = 4'd6;
  localparam logic [3:0] OP_BJUMP = 4'd7;

  // register bus
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } reg_req_t;

  typedef struct packed {
    logic        error;
    logic [31:0] rdata;
  } reg_rsp_t;

  typedef struct packed {
    logic [7:0]  table_id;
    logic [23:0] addr;
    logic [63:0] data;
  } table_write_t;

  // payload line address {port, line}
  function automatic logic [3:0] line_bank(input logic [1:0] port, input logic [10:0] line);
    return 4'(line[3:0] + {port, 2'b00});
  endfunction

  function automatic logic [8:0] line_index(input logic [1:0] port, input logic [10:0] line);
    return {port, line[10:4]};
  endfunction

endpackage
