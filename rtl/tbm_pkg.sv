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

  // Bank map
  localparam int MAX_FRAME_BITS = 7;
  localparam int BANK_BITS = 4;
  localparam logic [7:0] REMAINDER_BASE = 8'd240;

  // Word rows that a frame fills in every bank
  function automatic int rows_per_frame(input int num_banks);
    return 32 / num_banks;
  endfunction

  // With six or ten banks, 30 quads of a page fill whole rows and two are left over.
  // Those two quads sit at x 0 and 1 of the page's odd row and are stored in the remainder area.
  function automatic logic in_remainder(input int num_banks, input logic odd_row, input logic [2:0] x_pair);
    return (num_banks != 8) && odd_row && (x_pair == 3'd0);
  endfunction

  // Bank of a quad
  function automatic logic [BANK_BITS-1:0] bank_of(
    input int num_banks,
    input logic [2:0] attach,
    input logic [1:0] sample,
    input logic [7:0] quad,
    input logic [MAX_FRAME_BITS-1:0] frame
  );
    logic [3:0] x;
    logic [3:0] y;
    logic [6:0] skew;
    logic [2:0] pair;

    x = quad[3:0];
    y = quad[7:4];

    // Place remainder quads by frame, num_banks / 2 frames to a remainder word
    if (in_remainder(num_banks, y[0], x[3:1])) begin
      pair = 3'(frame % 7'(num_banks / 2));
      return BANK_BITS'({pair, x[0]});
    end

    // Skew the bank by row, sample and attachment
    case (num_banks)
      6: skew = 7'(x) + 7'({y[0], 1'b0}) + 7'(y[1]) + 7'(sample) + 7'(attach);
      10: skew = 7'(x) + 7'({y, 2'b00}) + 7'({sample, 1'b0}) + 7'(attach);
      default: skew = 7'(x) + 7'({y, 1'b0}) + 7'({sample, 1'b0}) + 7'(attach);
    endcase
    return BANK_BITS'(skew % 7'(num_banks));
  endfunction

  // Word of a quad within its bank
  function automatic logic [WORD_ADDR_BITS-1:0] word_of(
    input int num_banks,
    input logic [4:0] quad_in_page,
    input logic [MAX_FRAME_BITS-1:0] frame
  );
    logic [4:0] position;
    logic [7:0] row;

    // Four rows a frame: {y[0], x[3]} picks the row
    if (num_banks == 8) begin
      return {frame[5:0], quad_in_page[4], quad_in_page[3]};
    end

    // Remainder area at the top of every bank
    if (in_remainder(num_banks, quad_in_page[4], quad_in_page[3:1])) begin
      return REMAINDER_BASE + 8'(frame / 7'(num_banks / 2));
    end

    // Number the quads of a page so that each run of num_banks fills one row
    position = quad_in_page[4] ? 5'(quad_in_page[3:0]) + 5'd14 : 5'(quad_in_page[3:0]);
    row = 8'(position / 5'(num_banks));
    return 8'(frame) * 8'(rows_per_frame(num_banks)) + row;
  endfunction

  // Return chains: the west part of a chain ends at this bank, the east part at the next one.
  // Port p ends at the east edge of its quarter of the bank row, the engine at the centre.
  function automatic int return_split(input int num_banks, input int chain);
    if (chain < NUM_PORTS) begin
      return ((chain + 1) * num_banks) / NUM_PORTS - 1;
    end
    return num_banks / 2 - 1;
  endfunction

endpackage
