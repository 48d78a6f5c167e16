kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0 }
workload = "test=workload"

[timing]
max_delay_ns = 1.25

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# APB CLOCK
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

# ISSUE, WEST
[[timing.port]]
name = "iss_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.563]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# OPERANDS, EAST
[[timing.port]]
name = "opnd_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# LANE RESULTS, EAST
[[timing.port]]
name = "lres_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# LOAD RETURNS, NORTH
[[timing.port]]
name = "ldr_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.688]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# APB, SOUTH
[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SCAN, SOUTH
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# CLOCKS, RESETS AND TEST CONTROLS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT AND LATENCY OF THE SUSTAINED WORKLOAD
[[goal]]
figure = "bench_issue_rate"
min = 1.0

[[goal]]
figure = "bench_issue_to_operand_cycles"
max = 8

# OUTLINE, FIXED AT RTL FREEZE
# 48% starting utilization of the frozen netlist at 1.2:1: die 234.306 x 280.80 um
[[goal]]
figure = "die_area_um2"
max = 65800

# POWER OF THE SUSTAINED WORKLOAD
# 15% below release 1.0 (117.3 mW), with the same workload and macro assumption
[[goal]]
figure = "power_mw"
max = 100
