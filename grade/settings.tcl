# 1 GHZ GRADE: SETTINGS OF THE LAYOUT
# Read by every stage of the flow after its own settings (flow/setup.tcl, apply_grade_settings). The
# plan's section "1 GHz grade (release 1.3)" derives each value.

# PINS
# Release 1.2's pin shapes, so that the top floorplan does not change and a macro may move without
# moving a pin. The list is written by scripts/pin_shapes.py from release 1.2's final DEF.
set pin_shapes grade/pins_release_1.2.txt

# GRID
# M8 and M9 stay as in release 1.2, under the same bump sites. The drop at the 1 GHz current is taken
# mostly in spreading sideways from the bumps, so M7 and M6 carry more of it. M7 takes 28% of its
# area for each net in place of 6%, as straps of 0.6 um every 2.16 um, since the deck allows M7 no
# wider than 0.64 um. M6 straps are 0.576 um wide in place of 0.288, on the same pitch. The VSS strap
# stands half a pitch from the VDD strap on both. M5 stays as it is.
set core_straps {
  M5 0.12 0.072 2.16 1.0
  M6 0.576 1.584 4.32 1.0
  M7 0.6 0.48 2.16 2.0
}

# TIMING REPAIR
# The tree and global-route stages repair setup to 85 ps and hold to 15 ps over their bounds in
# release 1.2. At 1 GHz that took 1,474 endpoints into setup repair at the tree, and the buffers of
# both repairs put the grade over the utilization band (runs grade-route-2 and grade-route-3, 55.1%
# and 55.0%). The flow's setup reads about 30 ps under the sign-off's, so 20 ps is enough there, and
# the ECO stage still repairs hold below 10 ps on the routed layout.
if {$flow_stage in {cts global_route}} {
  set setup_margin 20
  set hold_margin 10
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
