// Page table

module tbm_page_table #(
  parameter int FRAME_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,

  // Four lookup ports, selected one-hot by attachment and page
  input  logic [19:0] lookup_attach_select,
  input  logic [127:0] lookup_page_select,
  output logic [7:0] lookup_state,
  output logic [4*FRAME_BITS-1:0] lookup_frame,

  // Four bit-set ports
  input  logic [3:0] set_valid,
  input  logic [3:0] set_dirty,
  input  logic [11:0] set_attach,
  input  logic [19:0] set_page,

  // Engine read-write port
  input  logic access_valid,
  input  logic access_write,
  input  logic [2:0] access_attach,
  input  logic [4:0] access_page,
  input  logic [4:0] access_mask,
  input  logic [1:0] write_state,
  input  logic [FRAME_BITS-1:0] write_frame,
  input  logic write_dirty,
  input  logic write_in_memory,
  input  logic write_referenced,
  output logic [1:0] read_state,
  output logic [FRAME_BITS-1:0] read_frame,
  output logic read_dirty,
  output logic read_in_memory,
  output logic read_referenced,
  input  logic clear_all,

  // Whole-table view for the victim search and pass end
  output logic [319:0] all_state,
  output logic [159:0] all_dirty,
  output logic [159:0] all_in_memory,
  output logic [159:0] all_referenced
);

  import tbm_pkg::*;

  localparam int ENTRIES = NUM_ATTACH * PAGES;

  logic [1:0] state [ENTRIES];
  logic [FRAME_BITS-1:0] frame [ENTRIES];
  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] in_memory;
  logic [ENTRIES-1:0] referenced;

  // Hold the entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    localparam logic [2:0] ATTACH = 3'(entry / PAGES);
    localparam logic [4:0] PAGE = 5'(entry % PAGES);

    logic write_hit;
    logic [NUM_PORTS-1:0] set_hit;
    logic [NUM_PORTS-1:0] dirty_hit;

    assign write_hit = access_valid & access_write & (access_attach == ATTACH) & (access_page == PAGE);

    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_set
      assign set_hit[port] = set_valid[port] & (set_attach[3*port +: 3] == ATTACH) & (set_page[5*port +: 5] == PAGE);
      assign dirty_hit[port] = set_hit[port] & set_dirty[port];
    end

    // Apply the engine's write, then the ports' sets, so a set is never lost
    always_ff @(posedge clk) begin
      if (!rst_n || clear_all) begin
        state[entry] <= PAGE_ABSENT;
        dirty[entry] <= 1'b0;
        in_memory[entry] <= 1'b0;
        referenced[entry] <= 1'b0;
      end else begin
        if (write_hit && access_mask[FIELD_STATE]) begin
          state[entry] <= write_state;
        end
        if (write_hit && access_mask[FIELD_IN_MEMORY]) begin
          in_memory[entry] <= write_in_memory;
        end
        if (|dirty_hit) begin
          dirty[entry] <= 1'b1;
        end else if (write_hit && access_mask[FIELD_DIRTY]) begin
          dirty[entry] <= write_dirty;
        end
        if (|set_hit) begin
          referenced[entry] <= 1'b1;
        end else if (write_hit && access_mask[FIELD_REFERENCED]) begin
          referenced[entry] <= write_referenced;
        end
      end
    end

    // Keep the frame number, meaningful only while the page holds a frame
    always_ff @(posedge clk) begin
      if (write_hit && access_mask[FIELD_FRAME]) begin
        frame[entry] <= write_frame;
      end
    end

    assign all_state[2*entry +: 2] = state[entry];
  end

  assign all_dirty = dirty;
  assign all_in_memory = in_memory;
  assign all_referenced = referenced;

  // Look up for the ports
  // The ports decode attachment and page when a request enters the skid buffer, so a lookup is a
  // flat AND-OR over the table. Attachments 5 to 7 select nothing and read as absent.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_lookup
    logic [NUM_ATTACH-1:0] attach_select;
    logic [PAGES-1:0] page_select;
    logic [1:0] row_state [NUM_ATTACH];
    logic [FRAME_BITS-1:0] row_frame [NUM_ATTACH];
    logic [1:0] found_state;
    logic [FRAME_BITS-1:0] found_frame;

    assign attach_select = lookup_attach_select[NUM_ATTACH*port +: NUM_ATTACH];
    assign page_select = lookup_page_select[PAGES*port +: PAGES];

    always_comb begin
      found_state = '0;
      found_frame = '0;
      for (int attach = 0; attach < NUM_ATTACH; attach++) begin
        row_state[attach] = '0;
        row_frame[attach] = '0;
        for (int page = 0; page < PAGES; page++) begin
          row_state[attach] = row_state[attach] | ({2{page_select[page]}} & state[attach*PAGES+page]);
          row_frame[attach] = row_frame[attach] | ({FRAME_BITS{page_select[page]}} & frame[attach*PAGES+page]);
        end
        found_state = found_state | ({2{attach_select[attach]}} & row_state[attach]);
        found_frame = found_frame | ({FRAME_BITS{attach_select[attach]}} & row_frame[attach]);
      end
    end

    assign lookup_state[2*port +: 2] = found_state;
    assign lookup_frame[FRAME_BITS*port +: FRAME_BITS] = found_frame;
  end

  // Read for the engine
  // Each attachment's row is read at a constant offset, so that every index
  // lies inside the table; attachment numbers 5 to 7 read an absent page.
  always_comb begin
    read_state = PAGE_ABSENT;
    read_frame = '0;
    read_dirty = 1'b0;
    read_in_memory = 1'b0;
    read_referenced = 1'b0;
    for (int attach = 0; attach < NUM_ATTACH; attach++) begin
      if (access_attach == 3'(attach)) begin
        read_state = state[attach * PAGES + int'(access_page)];
        read_frame = frame[attach * PAGES + int'(access_page)];
        read_dirty = dirty[attach * PAGES + int'(access_page)];
        read_in_memory = in_memory[attach * PAGES + int'(access_page)];
        read_referenced = referenced[attach * PAGES + int'(access_page)];
      end
    end
  end

endmodule
