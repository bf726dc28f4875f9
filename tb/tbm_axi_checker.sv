// AXI4 master protocol checks

module tbm_axi_checker
  import tbm_model_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic checks_on,
  input  logic [10:0] attributes_now,
  input  logic [10:0] attributes_before,
  input  logic attributes_settling,
  input  logic [1:0] m_axi_awid,
  input  logic [39:0] m_axi_awaddr,
  input  logic [7:0] m_axi_awlen,
  input  logic [2:0] m_axi_awsize,
  input  logic [1:0] m_axi_awburst,
  input  logic [3:0] m_axi_awcache,
  input  logic [2:0] m_axi_awprot,
  input  logic [3:0] m_axi_awqos,
  input  logic m_axi_awvalid,
  input  logic m_axi_awready,
  input  logic [255:0] m_axi_wdata,
  input  logic m_axi_wlast,
  input  logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic m_axi_bready,
  input  logic [1:0] m_axi_arid,
  input  logic [39:0] m_axi_araddr,
  input  logic [7:0] m_axi_arlen,
  input  logic [2:0] m_axi_arsize,
  input  logic [1:0] m_axi_arburst,
  input  logic [3:0] m_axi_arcache,
  input  logic [2:0] m_axi_arprot,
  input  logic [3:0] m_axi_arqos,
  input  logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic m_axi_rready
);

  logic [71:0] aw_payload;
  logic [71:0] ar_payload;
  logic [256:0] w_payload;
  logic [71:0] aw_held;
  logic [71:0] ar_held;
  logic [256:0] w_held;
  bit aw_waiting;
  bit ar_waiting;
  bit w_waiting;
  bit was_running;
  int w_beat;
  int edges_since_release;
  int edges_in_reset;

  assign aw_payload = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot, m_axi_awqos};
  assign ar_payload = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot, m_axi_arqos};
  assign w_payload = {m_axi_wlast, m_axi_wdata};

  initial begin
    aw_waiting = 0;
    ar_waiting = 0;
    w_waiting = 0;
    was_running = 0;
    w_beat = 0;
    edges_since_release = 0;
    edges_in_reset = 0;
  end

  // Name the address, ID, attribute and wlast outputs that are not zero
  function automatic string not_cleared();
    string names;
    names = "";
    if (m_axi_awid !== '0) names = {names, $sformatf(" awid %h", m_axi_awid)};
    if (m_axi_awaddr !== '0) names = {names, $sformatf(" awaddr %h", m_axi_awaddr)};
    if (m_axi_awcache !== '0) names = {names, $sformatf(" awcache %h", m_axi_awcache)};
    if (m_axi_awprot !== '0) names = {names, $sformatf(" awprot %h", m_axi_awprot)};
    if (m_axi_awqos !== '0) names = {names, $sformatf(" awqos %h", m_axi_awqos)};
    if (m_axi_wlast !== 1'b0) names = {names, $sformatf(" wlast %b", m_axi_wlast)};
    if (m_axi_arid !== '0) names = {names, $sformatf(" arid %h", m_axi_arid)};
    if (m_axi_araddr !== '0) names = {names, $sformatf(" araddr %h", m_axi_araddr)};
    if (m_axi_arcache !== '0) names = {names, $sformatf(" arcache %h", m_axi_arcache)};
    if (m_axi_arprot !== '0) names = {names, $sformatf(" arprot %h", m_axi_arprot)};
    if (m_axi_arqos !== '0) names = {names, $sformatf(" arqos %h", m_axi_arqos)};
    return names;
  endfunction

  function automatic void check_request(string channel, logic [39:0] address, logic [7:0] len, logic [2:0] size,
                                        logic [1:0] burst, logic [10:0] attributes);
    if (len != 8'd15 || size != 3'd5 || burst != 2'b01)
      fail($sformatf("%s len %0d size %0d burst %0d, expected 15, 5 and INCR", channel, len, size, burst));
    if (address[8:0] != 0) fail($sformatf("%s address %h is not aligned to 512 bytes", channel, address));
    if (attributes != attributes_now && !(attributes_settling && attributes == attributes_before))
      fail($sformatf("%s qos, prot and cache %h, expected %h from the ring", channel, attributes, attributes_now));
  endfunction

  always @(posedge clk) begin
    if (checks_on) begin
      // Nothing moves in reset
      if (!rst_n && (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_arvalid !== 1'b0 ||
                     m_axi_bready !== 1'b0 || m_axi_rready !== 1'b0))
        fail("an AXI valid or ready is not low while rst_n is asserted");

      // The address, ID, attribute and wlast outputs clear at the first edge in reset
      if (!rst_n && edges_in_reset > 0 && not_cleared() != "")
        fail($sformatf("AXI outputs not cleared at edge %0d in reset:%s", edges_in_reset + 1, not_cleared()));

      if (rst_n) begin
        if ($isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready}))
          fail("an AXI valid or ready is unknown after reset");
        if (edges_since_release > 4 && m_axi_bready !== 1'b1) fail("bready low with rst_n released");

        // Payload holds until taken
        if (was_running && aw_waiting && (m_axi_awvalid !== 1'b1 || aw_payload !== aw_held))
          fail("write address changed or withdrawn before awready");
        if (was_running && ar_waiting && (m_axi_arvalid !== 1'b1 || ar_payload !== ar_held))
          fail("read address changed or withdrawn before arready");
        if (was_running && w_waiting && (m_axi_wvalid !== 1'b1 || w_payload !== w_held))
          fail("write data changed or withdrawn before wready");

        // Burst shape, and attributes when an address is first presented
        if (m_axi_awvalid && !aw_waiting) check_request("write burst", m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
                                         {m_axi_awqos, m_axi_awprot, m_axi_awcache});
        if (m_axi_arvalid && !ar_waiting) check_request("read burst", m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
                                         {m_axi_arqos, m_axi_arprot, m_axi_arcache});
        if (m_axi_wvalid && m_axi_wready) begin
          if (m_axi_wlast !== (w_beat == 15)) fail($sformatf("wlast %0d on write beat %0d", m_axi_wlast, w_beat + 1));
          w_beat = (w_beat + 1) % 16;
        end
      end
    end

    // Remember what waits
    if (!rst_n) w_beat = 0;
    edges_since_release = rst_n ? edges_since_release + 1 : 0;
    edges_in_reset = rst_n ? 0 : edges_in_reset + 1;
    was_running = rst_n;
    aw_waiting = rst_n && m_axi_awvalid && !m_axi_awready;
    ar_waiting = rst_n && m_axi_arvalid && !m_axi_arready;
    w_waiting = rst_n && m_axi_wvalid && !m_axi_wready;
    aw_held = aw_payload;
    ar_held = ar_payload;
    w_held = w_payload;
  end

endmodule
