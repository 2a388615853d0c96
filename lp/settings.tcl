# RELEASE 1.4: SETTINGS OF THE LAYOUT
# Read by every stage of the flow after its own settings (flow/setup.tcl, apply_grade_settings). The
# plan's section "Power recovery of the 1 GHz grade (release 1.4)" derives each value.

# RELEASE 1.3
# Pins from release 1.2's shapes, release 1.3's grid, repair margins and spare clusters, unchanged.
source grade/settings.tcl

# MACRO CLOCK GATES
# A clock gate drives each macro clock pin, and the clock-tree stage keeps the buffer between gate and
# pin, which holds the clock slew at the macro pin. The gate adds about one buffer's delay, so it is
# fed one level higher than release 1.3's buffers. The gates' clock wires hang on a branch of their
# own at the tree's level: a BUFx12f, the size of the tree's own buffer there, beside that buffer and
# fed from the net above it. Hung on the tap itself, the 24 wires slowed the upper tree and put the
# port registers 11.8 ps past the arrival that the top balances to; hung on a BUFx8 a gate beside the
# tap, they clocked the macros 14.4 ps later than release 1.3 on average.
set macro_clock_gates 1
set macro_clock_lift 3
set macro_clock_branch_buffer BUFx12f_ASAP7_75t_L
