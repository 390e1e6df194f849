# Sign-off configuration of the rendezvous datatype engine, compact derivative
include = "signoff/rndv_engine.release.toml"
design = "design.json"

# Build folder of the layout, the default make run's unless given by -D build=...
[vars]
build = "build/compact"

# The DEF and GDS of the final stage, written before any extraction
[files]
synth = "$build/synth/rndv_engine.v"
def   = "$build/layout/9_final.def"
gds   = "$build/layout/9_final.gds"

# Targets of the compact derivative: a chip slot of at most 32,500 um2, and
# the 1.0 GHz grade's power and rates of release 1.5
[[goal]]
figure = "die_area_um2"
max = 32500

[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "power_mw"
max = 59.5

[[goal]]
figure = "bench_payload_gbps"
min = 508.4

[[goal]]
figure = "bench_single_section_vector_gbps"
min = 510.0

[[goal]]
figure = "bench_single_section_indexed_gbps"
min = 509.5

[[goal]]
figure = "bench_single_section_vector_unaligned_gbps"
min = 408.2

# Modes, with the core_clk period in ps
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }
