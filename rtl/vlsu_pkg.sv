package vlsu_pkg;

  // access kinds
  localparam logic [1:0] KIND_UNIT = 2'd0;
  localparam logic [1:0] KIND_STRIDED = 2'd1;
  localparam logic [1:0] KIND_INDEXED = 2'd2;
  localparam logic [1:0] KIND_SEGMENT = 2'd3;

  // sizes
  localparam int QUEUE_ENTRIES = 16;
  localparam int SDB_ROWS = 128;
  localparam int REQ_CREDITS = 8;
  localparam int RSP_CREDITS = 4;
  localparam int LOAD_TAGS = 64;

  typedef struct packed {
    logic store;
    logic [1:0] kind;
    logic [1:0] ew;
    logic [2:0] nf;
    logic [8:0] vl;
    logic [4:0] vd;
    logic [4:0] vs;
    logic [47:0] base;
    logic [47:0] stride;
    logic [47:0] lo;
    logic [47:0] hi;
  } op_t;

  typedef struct packed {
    logic forward_en;
    logic coalesce_en;
    logic count_en;
  } ctrl_t;

endpackage
