# Witham-BTS limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling, twice the 32,000-cell estimate
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

# Scan shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# Packet input from the host link
[[timing.port]]
name = ["in_valid", "in_data"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 4.3]

# Particle output to the force pipelines
[[timing.port]]
name = ["out_valid", "out_data"]
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 3.4]

# Return bus
[[timing.port]]
name = ["rbus_in_valid", "rbus_in_data"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["rbus_out_valid", "rbus_out_data"]
modes = ["func"]
output_ns = [0.0, 4.3]

# Scan ports, in both modes
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput of the sustained workload with ready held high
[[goal]]
figure = "bench_j_cycles_per_kparticle"
max = 1000

[[goal]]
figure = "bench_wb_cycles_per_kparticle"
max = 4000

# Outline fixed at RTL freeze: 2:1 die of 2,494.80 x 1,247.40 um, from 53%
# starting utilization of the frozen netlist with its seven macros
[[goal]]
figure = "die_area_um2"
min = 3111900
max = 3112100
