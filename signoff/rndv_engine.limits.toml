# Sign-off limits of the rendezvous datatype engine, from its specification
kind = "block"
kit = "asap7"
cells = 100000                        # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                       # static drop on each rail

[timing]
max_delay_ns = 1.0                    # bound on any crossing or asynchronous input: one core_clk period

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode
[[timing.port]]
name = "reply_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "descrsp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "readreq_*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "hostwr_*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"                            # handshakes without a stated budget: half the period
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"                      # signal routing on M1 to M7
top_supply_layer = "M9"               # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0        # each SRAM, for the IR drop limit
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# Goals
[[goal]]
figure = "bench_payload_gbps"         # FIGURE payload_gbps of the workload run, 256-byte blocks
min = 400

[[goal]]
figure = "macro_area_um2"             # all eight SRAMs placed
min = 9400

[[goal]]
figure = "die_area_um2"               # outline fixed at RTL freeze: 178.58 x 214.38 um at 53% starting utilization
max = 38284
