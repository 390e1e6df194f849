# -----------------------------------------------------------------------------
# func_no_limit.sdc : functional constraints without the clock limit variable
# -----------------------------------------------------------------------------

source constraints/func.sdc

unset -nocomplain clock_transition
