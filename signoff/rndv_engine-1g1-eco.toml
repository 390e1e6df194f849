# Sign-off configuration of release 1.5 in the 1.1 GHz grade, the register
# interface fixes as an ECO on the routed release 1.4 layout
include = "signoff/rndv_engine.common.toml"
design = "$build/eco/design.json"

# Build folder of the grade's release layout, the default make run's unless given by -D build=...
[vars]
build = "build/1g1"

# The patched RTL's netlist, and the DEF and GDS of the ECO's final stage
[files]
synth = "$build/eco/synth/rndv_engine.v"
def   = "$build/eco/layout/9_final.def"
gds   = "$build/eco/layout/9_final.gds"

# Release 1.4's final layout. The fix adds cells beside the changed
# registers' logic, and no cell of release 1.4 moves or goes. The base
# layers change under the new cells, and M1 gains the vias down to their
# pins. M8, M9 and the vias to them stay as they were.
[frozen]
start  = "$build/layout/9_final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.5 changes the next state of seven csr_rdata bits and of the 64 slot_active bits only, inside the routed release 1.4 block"

# Release 1.4's targets of this grade, which the fix keeps
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "power_mw"
max = 63.0

[[goal]]
figure = "bench_payload_gbps"
min = 558.5

[[goal]]
figure = "bench_single_section_vector_gbps"
min = 561.3

[[goal]]
figure = "bench_single_section_indexed_gbps"
min = 560.7

[[goal]]
figure = "bench_single_section_vector_unaligned_gbps"
min = 449.3

# The directed cases of the two register interface defects, in the patched
# testbench
[[extra_bench]]
top      = "rndv_engine_tb"
files    = ["$build/eco/tb/rndv_tb_pkg.sv", "$build/eco/tb/transport_model.sv", "$build/eco/tb/host_model.sv",
            "$build/eco/tb/descriptor_model.sv", "$build/eco/tb/port_checker.sv", "$build/eco/tb/rndv_engine_tb.sv"]
plusargs = ["+test=completion"]

# Modes, with the grade's core_clk period in ps
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }
