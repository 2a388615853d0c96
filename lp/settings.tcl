# RELEASE 1.4: SETTINGS OF THE LAYOUT
# Read by every stage of the flow after its own settings (flow/setup.tcl, apply_grade_settings). The
# plan's section "Power recovery of the 1 GHz grade (release 1.4)" derives each value.

# RELEASE 1.3
# Pins from release 1.2's shapes, release 1.3's grid, repair margins and spare clusters, unchanged.
source grade/settings.tcl

# MACRO CLOCK GATES
# A clock gate drives each macro clock pin. The clock-tree stage feeds each gate where the macro's
# buffer was fed in release 1.3 and keeps the buffer between gate and pin, which holds the clock slew
# at the macro pin.
set macro_clock_gates 1
set macro_clock_lift 3
