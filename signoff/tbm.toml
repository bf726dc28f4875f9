# Lionrock-TBM sign-off configuration

include = ["signoff/tbm.limits.toml", "signoff/power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/tbm_synth.v"
def = "build/flow/results/tbm_final.def"
gds = "build/flow/results/tbm_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Pool and staging SRAMs, simulated by the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Scan ports in functional mode, where scan_en holds the chains still. The
# limits budget them in shift only; functional mode times them like their
# neighbours: the pixel budget for the clk chains, the ring's for chain 7.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Constant AXI fields: every burst is 16 beats of 32 bytes, INCR, on a page
[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awaddr[0]", "m_axi_araddr[0]", "m_axi_awaddr[1]", "m_axi_araddr[1]", "m_axi_awaddr[2]", "m_axi_araddr[2]", "m_axi_awaddr[3]", "m_axi_araddr[3]", "m_axi_awaddr[4]", "m_axi_araddr[4]", "m_axi_awaddr[5]", "m_axi_araddr[5]", "m_axi_awaddr[6]", "m_axi_araddr[6]", "m_axi_awaddr[7]", "m_axi_araddr[7]", "m_axi_awaddr[8]", "m_axi_araddr[8]"]
reason = "len 15, size 5 and INCR are fixed, and bursts start on 512-byte pages, so address bits 8:0 are zero"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the engine counts the 16 beats of each read burst by its ID, so rlast adds nothing"

# Resets: each raw reset reaches only its synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stage1", "u_main_reset.stage2", "u_ring.u_main_release_sync.stage1", "u_ring.u_main_release_sync.stage2"]
modes = ["func"]
reason = "the main reset is synchronized into clk, and its release is also seen in ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2", "u_ring.u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "the ring reset is synchronized into ring_clk, and the synchronized ring reset is taken into clk through two flops"

# Each synchronized reset enters the other domain only at a synchronizer
[[crossing]]
scheme = "reset"
from = ["u_main_reset.stage2"]
to = ["u_ring.u_main_release_sync.stage1", "u_ring.u_main_release_sync.stage2"]
modes = ["func"]
reason = "the synchronized main reset clears the ring side's synchronizer of the main reset release at once, so that even a short rst_n pulse is seen in ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage2"]
to = ["u_ring.u_ring_reset_sync.stage1"]
modes = ["func"]
reason = "the synchronized ring reset is taken into clk through two flops, which hold off the load of the main copy"

# Assertion through the synchronizers' clears into the synchronous resets
# of their own domain
[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring.update_stage", "u_ring.update_toggle", "u_ring.toggle_reset_n", "u_ring.main_released_last"]
modes = ["func"]
reason = "the ring reset asserts at once through u_ring_reset's asynchronous clear into the synchronous resets of the ring_clk registers, and releases only through that synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_page_table.*", "u_allocator.*", "u_engine.*", "gen_port*", "gen_bank*", "u_ring.cfg_copy", "u_ring.u_copy_gate.*", "u_ring.snapshot", "u_ring.gen_snapshot*", "u_ring.toggle_seen", "u_ring.settle", "u_ring.u_toggle_sync.*", "u_ring.u_ring_reset_sync.*", "u_ring.u_status.*"]
modes = ["func"]
reason = "the main reset asserts at once through u_main_reset's asynchronous clear into the synchronous resets of the clk registers, and releases only through that synchronizer"

# Scan mode hands both resets to the tester
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets still while it shifts"

# Ring update into the main copy
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle"]
reason = "the update toggle, one change per update"

[[crossing]]
scheme = "qualified"
from = ["u_ring.update_stage"]
reason = "held configuration, loaded into the main copy only when the synchronized update toggle changes"

[[crossing]]
scheme = "other"
from = ["u_ring.snapshot"]
to = ["u_ring.shift_stage"]
reason = "status snapshot, taken within four clk cycles of an update and held until the next one; the ring master captures it at the second ring_clk edge after the update or later"
