// Flit, link and vertex-word formats shared by the tile's units
package douse_pkg;

  // request flit types, noc_in_data[255:252]
  localparam logic [3:0] FLIT_DESC = 4'h1;
  localparam logic [3:0] FLIT_EDGE = 4'h2;
  localparam logic [3:0] FLIT_GET = 4'h3;
  localparam logic [3:0] FLIT_SET = 4'h4;
  localparam logic [3:0] FLIT_FENCE = 4'h5;

  // result flit types, noc_out_data[255:252]
  localparam logic [3:0] RESULT_DONE = 4'h9;
  localparam logic [3:0] RESULT_GET = 4'hA;
  localparam logic [3:0] RESULT_FENCE = 4'hB;

  // update operations
  localparam logic OP_ADD = 1'b0;
  localparam logic OP_MIN = 1'b1;

  // field positions in a flit
  localparam int TYPE_LSB = 252;
  localparam int TAG_LSB = 236;
  localparam int DESC_U_LSB = 32;
  localparam int DESC_V_LSB = 42;
  localparam int DESC_OP_BIT = 52;
  localparam int EDGE_ADDR_LSB = 128;
  localparam int EDGE_BANK_LSB = 136;
  localparam int SET_VERTEX_LSB = 64;
  localparam int GETR_VERTEX_LSB = 64;

  // list pointer in vertex word bits [63:32]
  localparam int POINTER_COUNT_LSB = 0;
  localparam int POINTER_START_LSB = 11;
  localparam int POINTER_BANK_LSB = 19;

  // link message
  localparam int LINK_OPERAND_LSB = 32;
  localparam int LINK_OP_BIT = 64;

  // key layout
  localparam int OWNER_LSB = 10;

  localparam int OPERAND_FIFO_DEPTH = 6;
  localparam int TABLE_ENTRIES = 16;
  localparam int LINK_CREDITS = 8;

  localparam logic [31:0] TILE_IDENT = 32'h0D05_E5D5;

endpackage
