# -----------------------------------------------------------------------------
# completion_accept_proof.sby : slot_active clears at every completion accept
# -----------------------------------------------------------------------------
# accept: the accept goals and the invariants that carry them, by induction.
# trace: the same checks with short messages alone, so that a unit which
# breaks them shows its failure as a trace from reset.
# reach: with short messages alone, an assertion that no offer the queue held
# back is accepted, which must fail with a trace of such an accept.
# Yices can pass a false property on the model's 64-bit subtraction, so accept
# runs on Z3, and trace and reach on PDR, whose traces Z3 replays.

[tasks]
accept
trace short
reach short

[options]
mode prove
accept: depth 8
aigsmt z3

[engines]
accept: smtbmc z3
short: abc pdr

[script]
accept: read_slang rndv_pkg.sv clock_gate.sv ICGx2_ASAP7_75t_L.sv sram_256x64.sv fakeram_256x64_free.sv message_control.sv completion_accept_proof.sv --top completion_accept_proof
trace: read_slang -D SHORT_MESSAGES rndv_pkg.sv clock_gate.sv ICGx2_ASAP7_75t_L.sv sram_256x64.sv fakeram_256x64_free.sv message_control.sv completion_accept_proof.sv --top completion_accept_proof
reach: read_slang -D SHORT_MESSAGES -D REACH rndv_pkg.sv clock_gate.sv ICGx2_ASAP7_75t_L.sv sram_256x64.sv fakeram_256x64_free.sv message_control.sv completion_accept_proof.sv --top completion_accept_proof
hierarchy -top completion_accept_proof
memory_collect

# Clock the gated banks by their enables, then make the macros' read data
# and the unit's don't-care values free
opt -noff -keepdc
formalff -declockgate
memory_map
dffunmap
flatten
setundef -undriven -anyseq
prep

[files]
rtl/rndv_pkg.sv
rtl/clock_gate.sv
sim/ICGx2_ASAP7_75t_L.sv
rtl/sram_256x64.sv
formal/fakeram_256x64_free.sv
message_control.sv ${COMPLETION_ACCEPT_UNIT}
formal/completion_accept_proof.sv
