# -----------------------------------------------------------------------------
# func_not_number.sdc : functional constraints, clock limit with its unit
# -----------------------------------------------------------------------------

source constraints/func.sdc

set clock_transition 75ps
