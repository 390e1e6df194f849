# -----------------------------------------------------------------------------
# completion_accept_proof.sby : slot_active clears at every completion accept
# -----------------------------------------------------------------------------
# accept: the accept goals and the invariants that carry them, by induction.
# trace: the same checks from reset with short messages alone, deep enough
# that a unit which breaks them shows its failure as a trace.
# reach: an accept of an offer that the queue held back, from reset with
# short messages alone. No step before 51 reaches one, so the search skips
# the first 50.

[tasks]
accept
trace short
reach short

[options]
accept:
mode prove
depth 8
trace:
mode bmc
depth 56
reach:
mode cover
depth 56
skip 50
--

[engines]
smtbmc yices

[script]
accept: read_slang rndv_pkg.sv clock_gate.sv ICGx2_ASAP7_75t_L.sv sram_256x64.sv fakeram_256x64_free.sv message_control.sv completion_accept_proof.sv --top completion_accept_proof
short: read_slang -D SHORT_MESSAGES rndv_pkg.sv clock_gate.sv ICGx2_ASAP7_75t_L.sv sram_256x64.sv fakeram_256x64_free.sv message_control.sv completion_accept_proof.sv --top completion_accept_proof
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
