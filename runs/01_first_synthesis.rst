======================================
Run 01: first synthesis and the size
======================================

The whole RTL was synthesized at the slow corner against a 1,000 ps clock with
``NUM_ITERATORS`` at 2. The counts are from ``build/synth/counts.rpt``.

============  ========
Figure        Value
============  ========
Cells         71,874
Flops         19,064
Cell area     9,918 um2
SLVT cells    8.3%
Clock gates   4
Macros        8
============  ========

The planned size was about 50,000 placed cells. Two iterators already exceed
it by 44%, so ``NUM_ITERATORS`` stays at 2, the lowest value that reaches line
rate, and the planned size is corrected to the synthesized count. The reply
path alone (scatter, reply buffer and tag table) takes about 25,500 cells and
the two iterators about 16,000. The locked ceiling of 100,000 cells is not
reached.

A gated-flop share of 90.4% was counted on this netlist (15,988 of 17,686
``core_clk`` flops behind the four regional gates). The share on the final
netlist is not measured yet.
