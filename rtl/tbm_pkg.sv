// Tile buffer shared definitions

package tbm_pkg;

  localparam int NUM_PORTS = 4;
  localparam int NUM_ATTACH = 5;
  localparam int PAGES = 32;
  localparam int WORD_BITS = 128;
  localparam int BEAT_BITS = 256;
  localparam int BANK_WORDS = 256;
  localparam int WORD_ADDR_BITS = 8;

  // Page states
  localparam logic [1:0] PAGE_ABSENT = 2'd0;
  localparam logic [1:0] PAGE_FILLING = 2'd1;
  localparam logic [1:0] PAGE_RESIDENT = 2'd2;
  localparam logic [1:0] PAGE_SPILLING = 2'd3;

  // Page table write mask bits
  localparam int FIELD_STATE = 0;
  localparam int FIELD_FRAME = 1;
  localparam int FIELD_DIRTY = 2;
  localparam int FIELD_IN_MEMORY = 3;
  localparam int FIELD_REFERENCED = 4;

  // Descriptor operations
  localparam logic [1:0] OP_ATTACH = 2'd0;
  localparam logic [1:0] OP_BEGIN = 2'd1;
  localparam logic [1:0] OP_END = 2'd2;

endpackage
