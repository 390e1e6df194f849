# -----------------------------------------------------------------------------
# iterator_idle_proof.sby : idle iterator changes no flop at closed edges
# -----------------------------------------------------------------------------
# hold: three steps, the idle cycle whose edge still reaches the unit and two
# edges that its gate takes away, at each of which every flop must hold.
# invariant: the state condition that hold assumes, by induction from reset.

[tasks]
hold
invariant

[options]
hold:
mode bmc
depth 3
invariant:
mode prove
depth 2
--

[engines]
smtbmc z3

[script]
plugin -i flop_hold.py
hold: read_slang rndv_pkg.sv clock_gate.sv ICGx2_ASAP7_75t_L.sv layout_iterator.sv iterator_idle_proof.sv --top iterator_idle_proof
invariant: read_slang rndv_pkg.sv clock_gate.sv ICGx2_ASAP7_75t_L.sv layout_iterator.sv iterator_idle_invariant.sv --top iterator_idle_invariant
hold: hierarchy -top iterator_idle_proof
invariant: hierarchy -top iterator_idle_invariant
memory_collect

# Keep every flop, used or not, then clock the fine gates' banks by enables
setattr -set keep 1 t:$dff t:$mem_v2
opt -noff -keepdc
formalff -declockgate
memory_map
dffunmap
hold: flop_hold hold_check
prep

[files]
rtl/rndv_pkg.sv
rtl/clock_gate.sv
sim/ICGx2_ASAP7_75t_L.sv
layout_iterator.sv ${ITERATOR_IDLE_UNIT}
formal/iterator_idle_proof.sv
formal/iterator_idle_invariant.sv
formal/flop_hold.py
