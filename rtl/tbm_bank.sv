// Pool bank channel

module tbm_bank #(
  parameter int BANK_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,
  input  logic [1:0] cfg_engine_weight,

  // Pixel port request registers
  input  logic [3:0] port_valid,
  input  logic [3:0] port_write,
  input  logic [31:0] port_word,
  input  logic [511:0] port_wdata,
  output logic [3:0] port_grant,

  // Engine request; the bank serves the half that selects it
  input  logic engine_valid,
  input  logic engine_half,
  input  logic engine_write,
  input  logic [7:0] engine_word_low,
  input  logic [7:0] engine_word_high,
  input  logic [127:0] engine_wdata_low,
  input  logic [127:0] engine_wdata_high,
  output logic engine_grant,

  // Return chains: four ports, then the engine's low and high halves
  input  logic [5:0] return_valid_in,
  input  logic [767:0] return_data_in,
  output logic [5:0] return_valid_out,
  output logic [767:0] return_data_out,

  // East part of the engine's chains, joined at the centre bank and tied off elsewhere
  input  logic [1:0] engine_join_valid,
  input  logic [255:0] engine_join_data
);

  import tbm_pkg::*;

  localparam int REQUESTERS = NUM_PORTS + 1;
  localparam int CHAINS = NUM_PORTS + 2;

  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:0] request_write;
  logic [7:0] request_word [REQUESTERS];
  logic [127:0] request_wdata [REQUESTERS];

  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;

  logic [CHAINS-1:0] grant_destination;
  logic [CHAINS-1:0] sram_destination;
  logic [CHAINS-1:0] read_destination;
  logic read_clk;
  logic [127:0] read_data;

  // Gather the five requesters
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_request
    assign request[port] = port_valid[port];
    assign request_write[port] = port_write[port];
    assign request_word[port] = port_word[8*port +: 8];
    assign request_wdata[port] = port_wdata[128*port +: 128];
  end

  assign request[NUM_PORTS] = engine_valid;
  assign request_write[NUM_PORTS] = engine_write;
  assign request_word[NUM_PORTS] = engine_half ? engine_word_high : engine_word_low;
  assign request_wdata[NUM_PORTS] = engine_half ? engine_wdata_high : engine_wdata_low;

  // Arbitrate
  tbm_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_engine_weight(cfg_engine_weight),
    .request(request),
    .engine_write(engine_write),
    .grant(grant)
  );

  assign port_grant = grant[NUM_PORTS-1:0];
  assign engine_grant = grant[NUM_PORTS];

  // Drive the SRAM pins from the winner
  always_comb begin
    sram_we = 1'b0;
    sram_addr = '0;
    sram_wdata = '0;
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      sram_we = sram_we | (grant[requester] & request_write[requester]);
      sram_addr = sram_addr | ({8{grant[requester]}} & request_word[requester]);
      sram_wdata = sram_wdata | ({128{grant[requester]}} & request_wdata[requester]);
    end
  end

  // Enable the SRAM on any request, since some requester always wins
  assign sram_ce = |request;

  tbm_pool_sram u_sram (
    .clk(clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // Name the return chain of a granted read
  always_comb begin
    grant_destination = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      grant_destination[port] = grant[port] & ~request_write[port];
    end
    grant_destination[NUM_PORTS] = grant[NUM_PORTS] & ~engine_write & ~engine_half;
    grant_destination[NUM_PORTS+1] = grant[NUM_PORTS] & ~engine_write & engine_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_destination <= '0;
    end else begin
      sram_destination <= grant_destination;
    end
  end

  // Load the read register the edge after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_destination <= '0;
    end else begin
      read_destination <= sram_destination;
    end
  end

  tbm_clock_gate u_read_gate (
    .clk(clk),
    .enable((|sram_destination) | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_rdata;
  end

  // Merge the read register into its chain
  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    logic join_valid;
    logic [127:0] join_data;

    if (chain < NUM_PORTS) begin : gen_port_chain
      assign join_valid = 1'b0;
      assign join_data = '0;
    end else begin : gen_engine_chain
      assign join_valid = engine_join_valid[chain-NUM_PORTS];
      assign join_data = engine_join_data[128*(chain-NUM_PORTS) +: 128];
    end

    assign return_valid_out[chain] = return_valid_in[chain] | join_valid | read_destination[chain];
    assign return_data_out[128*chain +: 128] = return_data_in[128*chain +: 128] | join_data | ({128{read_destination[chain]}} & read_data);
  end

endmodule
