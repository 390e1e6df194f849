# -----------------------------------------------------------------------------
# func.sdc : functional constraints with a clock slew limit no tree meets
# -----------------------------------------------------------------------------

source constraints/func.sdc

# A 5 ps limit on the clock pins, far under any built tree
set_max_transition -clock_path 5 [get_clocks core_clk]
