# RELEASE 1.5: SETTINGS OF THE LAYOUT
# Read by every stage of the flow after its own settings (flow/setup.tcl, apply_grade_settings). The
# grid and constraints are release 1.0's at 900 MHz.

# PINS
# Release 1.2's pin shapes, as in the 1 GHz grade, so that the top floorplan does not change.
set pin_shapes grade/pins_release_1.2.txt

# SPARES
# Release 1.1's clusters, placed with the logic as in the 1 GHz grade.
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

# TIMING REPAIR
# The tree and global-route stages repair setup to 20 ps and hold to 10 ps, as in the 1 GHz grade.
# With release 1.0's 85 ps and 15 ps, the repair and hold buffers put the layout with the clear notes
# at 55.1% of the free core, over the utilization band. The flow's setup reads about 30 ps under the
# sign-off's, and the ECO stage still repairs hold below 10 ps on the routed layout.
if {$flow_stage in {cts global_route}} {
  set setup_margin 20
  set hold_margin 10
}
