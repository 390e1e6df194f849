# -----------------------------------------------------------------------------
# shift_below_limit.sdc : shift constraints, clock limit under the root's slew
# -----------------------------------------------------------------------------

source constraints/shift.sdc

# The root mux drives the gates and enable flops at 34 ps or more at every
# corner, while the leaf buffers stay under this limit
set clock_transition 30
set_max_transition -clock_path $clock_transition [all_clocks]
