# Lionrock-TBM sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is the ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Static IR load of the macros
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x256 = 3.0 }

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Main clock, the memory controller's
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

# Configuration ring, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Boundary conditions of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Pixel ports
[[timing.port]]
name = ["px*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Descriptor port
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# AXI4 master
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift ports, 40% of the shift period like the ring
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Peak crossbar rate: four accesses per cycle without bank conflicts
[[goal]]
figure = "bench_pixel_accesses_per_kcycle"
min = 3980

# Uncontended pixel read latency, the blend units' pipeline depth
[[goal]]
figure = "bench_read_latency_cycles"
max = 7

# Outline fixed at RTL freeze: 2:1 core at 48% utilization, 297.00 x 148.50 um in a 301.32 x 152.82 um die
[[goal]]
figure = "die_area_um2"
min = 46047
max = 46049
