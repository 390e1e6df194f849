# Sign-off configuration of the rendezvous datatype engine, 1.1 GHz grade
include = "signoff/rndv_engine.release.toml"
design = "design_1g1.json"

# Build folder of the layout, the default make run's unless given by -D build=...
[vars]
build = "build/1g1"

# The DEF and GDS of the final stage, written before any extraction
[files]
synth = "$build/synth/rndv_engine.v"
def   = "$build/layout/9_final.def"
gds   = "$build/layout/9_final.gds"

# Targets of the 1.1 GHz grade. Power is the 24.0 mW assumed for the SRAMs
# plus the rest of the 1.0 GHz goal scaled by the clock. The rates are
# release 1.3's RTL in the testbench at this period, since the transport
# model's draws at another period are a new draw and not a scaled one.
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

# Modes, with the grade's core_clk period in ps
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }
