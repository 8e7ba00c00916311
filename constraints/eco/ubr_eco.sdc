# ECO TARGETS
# The outdoor-cabinet stepping is read with a mode's own SDC, after it: every clock keeps its
# setup uncertainty and takes 60 ps for hold, and core nets are held to 0.8 ns.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
