package strsort_pkg;

  // engine size
  localparam int LANES = 4;

  // record, descriptor and index widths
  localparam int INDEX_W = 10;
  localparam int COUNT_W = 11;
  localparam int ROW_W = 8;
  localparam int ADDR_W = 40;
  localparam int DEPTH_W = 24;
  localparam int RECORD_W = 128;
  localparam int DESC_W = 46;
  localparam int STACK_DEPTH = 32;

  // axi
  localparam int FETCH_IDS = 48;
  localparam int POINTER_ID = 48;
  localparam int WRITE_ID = 49;
  localparam int AXI_ID_W = 6;
  localparam int AXI_DATA_W = 256;

  // test
  localparam int SCAN_CHAINS = 16;
  localparam int MACROS = 9;

endpackage
