// Page table

module tbm_page_table #(
  parameter int FRAME_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,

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
  localparam int GROUP_ENTRIES = 4;
  localparam int GROUPS = ENTRIES / GROUP_ENTRIES;

  logic [ENTRIES-1:0][1:0] state;
  logic [ENTRIES-1:0][FRAME_BITS-1:0] frame;
  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] in_memory;
  logic [ENTRIES-1:0] referenced;
  logic table_clear;

  assign table_clear = ~rst_n | clear_all;

  // Hold the entries, four pages of an attachment behind each pair of gates
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [GROUP_ENTRIES-1:0] frame_load;
    logic [GROUP_ENTRIES-1:0] bits_load;
    logic frame_clk;
    logic bits_clk;

    tbm_clock_gate u_frame_gate (
      .clk(clk),
      .enable((|frame_load) | ~cfg_cg_enable),
      .test_enable(scan_en),
      .gated_clk(frame_clk)
    );

    tbm_clock_gate u_bits_gate (
      .clk(clk),
      .enable(table_clear | (|bits_load) | ~cfg_cg_enable),
      .test_enable(scan_en),
      .gated_clk(bits_clk)
    );

    for (genvar member = 0; member < GROUP_ENTRIES; member++) begin : gen_entry
      localparam int ENTRY = GROUP_ENTRIES * group + member;
      localparam logic [2:0] ATTACH = 3'(ENTRY / PAGES);
      localparam logic [4:0] PAGE = 5'(ENTRY % PAGES);

      logic write_hit;
      logic [NUM_PORTS-1:0] set_hit;
      logic [NUM_PORTS-1:0] dirty_hit;
      logic state_load;
      logic in_memory_load;
      logic dirty_load;
      logic referenced_load;

      assign write_hit = access_valid & access_write & (access_attach == ATTACH) & (access_page == PAGE);

      for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_set
        assign set_hit[port] = set_valid[port] & (set_attach[3*port +: 3] == ATTACH) & (set_page[5*port +: 5] == PAGE);
        assign dirty_hit[port] = set_hit[port] & set_dirty[port];
      end

      assign state_load = write_hit & access_mask[FIELD_STATE];
      assign in_memory_load = write_hit & access_mask[FIELD_IN_MEMORY];
      assign dirty_load = (|dirty_hit) | (write_hit & access_mask[FIELD_DIRTY]);
      assign referenced_load = (|set_hit) | (write_hit & access_mask[FIELD_REFERENCED]);
      assign bits_load[member] = state_load | in_memory_load | dirty_load | referenced_load;
      assign frame_load[member] = write_hit & access_mask[FIELD_FRAME];

      // Apply the engine's write, then the ports' sets, so a set is never lost
      always_ff @(posedge bits_clk) begin
        if (table_clear) begin
          state[ENTRY] <= PAGE_ABSENT;
          dirty[ENTRY] <= 1'b0;
          in_memory[ENTRY] <= 1'b0;
          referenced[ENTRY] <= 1'b0;
        end else begin
          if (state_load) begin
            state[ENTRY] <= write_state;
          end
          if (in_memory_load) begin
            in_memory[ENTRY] <= write_in_memory;
          end
          if (dirty_load) begin
            dirty[ENTRY] <= (|dirty_hit) | write_dirty;
          end
          if (referenced_load) begin
            referenced[ENTRY] <= (|set_hit) | write_referenced;
          end
        end
      end

      // Keep the frame number, meaningful only while the page holds a frame
      always_ff @(posedge frame_clk) begin
        if (frame_load[member]) begin
          frame[ENTRY] <= write_frame;
        end
      end

      assign all_state[2*ENTRY +: 2] = state[ENTRY];
    end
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
