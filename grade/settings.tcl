# 1 GHZ GRADE: SETTINGS OF THE LAYOUT
# Read by every stage of the flow after its own settings (flow/setup.tcl, apply_grade_settings). The
# plan's section "1 GHz grade (release 1.3)" derives each value.

# PINS
# Release 1.2's pin shapes, so that the top floorplan does not change and a macro may move without
# moving a pin. The list is written by scripts/pin_shapes.py from release 1.2's final DEF.
set pin_shapes grade/pins_release_1.2.txt

# GRID
# M8 and M9 stay as in release 1.2, under the same bump sites. The drop at the 1 GHz current is taken
# mostly in spreading sideways from the bumps, so M7 and M6 carry more of it: M7 straps 2.4 um wide
# in place of 0.544, M6 straps 0.576 um in place of 0.288, on the same pitches and with the VSS strap
# half a pitch from the VDD strap. M5 stays, since the cells' rails reach the grid through it.
set core_straps {
  M5 0.12 0.072 2.16 1.0
  M6 0.576 1.584 4.32 1.0
  M7 2.4 1.92 8.64 2.0
}

# SPARES
# Release 1.1's clusters: the same set, tie cell, units and counts, placed with the logic in this
# build rather than by ECO.
set spare_clusters {
  u_pending_table pending_table 3
  u_release release 2
  u_ingress ingress 1
  u_slot_table slot_table 1
  u_filter filter 1
  u_csr csr 1
  {u_tap u_mbist u_wrapper_control} test 1
  {u_egress u_device_port} ports 1
}
