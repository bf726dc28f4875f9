// SRAM access counts of a bench run

// Count a pool bank's accesses
module tbm_bank_access_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic [4:0] request,
  input  logic [4:0] grant,
  input  logic sram_ce,
  input  logic sram_we,
  input  logic [7:0] sram_addr,
  input  logic [127:0] sram_wdata
);

  longint unsigned cycles = 0;
  longint unsigned reset_cycles = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned unrequested = 0;
  longint unsigned unknown = 0;
  longint unsigned address_flips = 0;
  longint unsigned address_flips_unused = 0;
  longint unsigned data_flips = 0;
  longint unsigned data_flips_unused = 0;
  logic [7:0] last_addr = '0;
  logic [127:0] last_wdata = '0;
  int unsigned address_change;
  int unsigned data_change;

  // An access is asked for when the arbiter grants a requester that requests it
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
    end
    if ($isunknown({sram_ce, sram_we, request, grant}) && rst_n === 1'b1) begin
      unknown <= unknown + 1;
    end else if (sram_ce === 1'b1) begin
      if (sram_we === 1'b1) begin
        writes <= writes + 1;
      end else begin
        reads <= reads + 1;
      end
      if ((grant & request) == '0) begin
        unrequested <= unrequested + 1;
      end
    end
  end

  // Count pin changes that the SRAM does not use: the address outside an access, the write
  // data outside a write
  always @(posedge clk) begin
    address_change = $countones(sram_addr ^ last_addr);
    data_change = $countones(sram_wdata ^ last_wdata);
    last_addr <= sram_addr;
    last_wdata <= sram_wdata;
    if (rst_n === 1'b1) begin
      address_flips <= address_flips + address_change;
      data_flips <= data_flips + data_change;
      if (sram_ce !== 1'b1) begin
        address_flips_unused <= address_flips_unused + address_change;
      end
      if (!(sram_ce === 1'b1 && sram_we === 1'b1)) begin
        data_flips_unused <= data_flips_unused + data_change;
      end
    end
  end

  final begin
    $display("SRAM ACCESS %m cycles %0d reset %0d reads %0d writes %0d unrequested %0d unknown %0d",
             cycles, reset_cycles, reads, writes, unrequested, unknown);
    $display("SRAM PINS %m address_flips %0d unused %0d data_flips %0d unused %0d",
             address_flips, address_flips_unused, data_flips, data_flips_unused);
  end

endmodule

// Count the staging SRAMs' accesses
module tbm_staging_access_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic spill_ce,
  input  logic spill_we,
  input  logic copy_write,
  input  logic send_read,
  input  logic send_grant,
  input  logic refill_ce,
  input  logic refill_we,
  input  logic beat_write,
  input  logic fetch_read,
  input  logic fetch_grant
);

  longint unsigned cycles = 0;
  longint unsigned reset_cycles = 0;
  longint unsigned spill_reads = 0;
  longint unsigned spill_writes = 0;
  longint unsigned spill_unrequested = 0;
  longint unsigned refill_reads = 0;
  longint unsigned refill_writes = 0;
  longint unsigned refill_unrequested = 0;
  longint unsigned unknown = 0;

  // The spill buffer is written by the copy from the banks and read for the W channel; the
  // refill buffer is written by R beats and read for the copy into the banks
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
    end
    if ($isunknown({spill_ce, spill_we, copy_write, send_read, send_grant,
                    refill_ce, refill_we, beat_write, fetch_read, fetch_grant}) && rst_n === 1'b1) begin
      unknown <= unknown + 1;
    end else begin
      if (spill_ce === 1'b1) begin
        if (spill_we === 1'b1) begin
          spill_writes <= spill_writes + 1;
        end else begin
          spill_reads <= spill_reads + 1;
        end
        if (!(copy_write || (send_read && send_grant))) begin
          spill_unrequested <= spill_unrequested + 1;
        end
      end
      if (refill_ce === 1'b1) begin
        if (refill_we === 1'b1) begin
          refill_writes <= refill_writes + 1;
        end else begin
          refill_reads <= refill_reads + 1;
        end
        if (!(beat_write || (fetch_read && fetch_grant))) begin
          refill_unrequested <= refill_unrequested + 1;
        end
      end
    end
  end

  final begin
    $display("SRAM ACCESS %m.u_spill_buffer cycles %0d reset %0d reads %0d writes %0d unrequested %0d unknown %0d",
             cycles, reset_cycles, spill_reads, spill_writes, spill_unrequested, unknown);
    $display("SRAM ACCESS %m.u_refill_buffer cycles %0d reset %0d reads %0d writes %0d unrequested %0d unknown %0d",
             cycles, reset_cycles, refill_reads, refill_writes, refill_unrequested, unknown);
  end

endmodule

// Count a port's bank selects with no request pending, and changes of its lookup and write data
module tbm_port_request_monitor #(
  parameter int BANKS = 8,
  parameter int FRAME_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request_pending,
  input  logic request_write,
  input  logic [BANKS-1:0] request_select,
  input  logic [127:0] bank_req_wdata,
  input  logic head_valid,
  input  logic [4:0] lookup_attach_select,
  input  logic [31:0] lookup_page_select,
  input  logic [1:0] lookup_state,
  input  logic [FRAME_BITS-1:0] lookup_frame
);

  longint unsigned unrequested = 0;
  longint unsigned select_flips = 0;
  longint unsigned select_flips_unused = 0;
  longint unsigned lookup_flips = 0;
  longint unsigned lookup_flips_unused = 0;
  longint unsigned data_flips = 0;
  longint unsigned data_flips_unused = 0;
  logic [36:0] last_select = '0;
  logic [FRAME_BITS+1:0] last_lookup = '0;
  logic [127:0] last_wdata = '0;
  int unsigned select_change;
  int unsigned lookup_change;
  int unsigned data_change;

  // A lookup is used while the translate stage holds an access, write data while a write is pending
  always @(posedge clk) begin
    select_change = $countones({lookup_attach_select, lookup_page_select} ^ last_select);
    lookup_change = $countones({lookup_state, lookup_frame} ^ last_lookup);
    data_change = $countones(bank_req_wdata ^ last_wdata);
    last_select <= {lookup_attach_select, lookup_page_select};
    last_lookup <= {lookup_state, lookup_frame};
    last_wdata <= bank_req_wdata;
    if (rst_n === 1'b1) begin
      if (request_pending !== 1'b1 && request_select != '0) begin
        unrequested <= unrequested + 1;
      end
      select_flips <= select_flips + select_change;
      lookup_flips <= lookup_flips + lookup_change;
      data_flips <= data_flips + data_change;
      if (head_valid !== 1'b1) begin
        select_flips_unused <= select_flips_unused + select_change;
        lookup_flips_unused <= lookup_flips_unused + lookup_change;
      end
      if (!(request_pending === 1'b1 && request_write === 1'b1)) begin
        data_flips_unused <= data_flips_unused + data_change;
      end
    end
  end

  final begin
    $display("PORT SELECT %m unrequested %0d", unrequested);
    $display("PORT PINS %m select_flips %0d unused %0d lookup_flips %0d unused %0d data_flips %0d unused %0d",
             select_flips, select_flips_unused, lookup_flips, lookup_flips_unused, data_flips, data_flips_unused);
  end

endmodule

bind tbm_bank tbm_bank_access_monitor u_access_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .request(request),
  .grant(grant),
  .sram_ce(sram_ce),
  .sram_we(sram_we),
  .sram_addr(sram_addr),
  .sram_wdata(sram_wdata)
);

bind tbm_engine tbm_staging_access_monitor u_access_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .spill_ce(spill_ce),
  .spill_we(spill_we),
  .copy_write(copy_write),
  .send_read(send_read),
  .send_grant(send_grant),
  .refill_ce(refill_ce),
  .refill_we(refill_we),
  .beat_write(beat_write),
  .fetch_read(fetch_read),
  .fetch_grant(fetch_grant)
);

bind tbm_port tbm_port_request_monitor #(.BANKS(NUM_BANKS), .FRAME_BITS(FRAME_BITS)) u_request_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .request_pending(request_pending),
  .request_write(request_write),
  .request_select(request_select),
  .bank_req_wdata(bank_req_wdata),
  .head_valid(head_valid),
  .lookup_attach_select(lookup_attach_select),
  .lookup_page_select(lookup_page_select),
  .lookup_state(lookup_state),
  .lookup_frame(lookup_frame)
);
