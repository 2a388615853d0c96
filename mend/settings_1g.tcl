# RELEASE 1.6: SETTINGS OF THE LAYOUT
# Read by every stage of the flow after its own settings (flow/setup.tcl, apply_grade_settings).

# RELEASE 1.4
source lp/settings.tcl

# CLOCK TREE
# With the tree builder's own cluster span, the tree of clk_core stacks its level-3 buffers side by
# side, each driving a single buffer, and the port registers clock later than the 223.1 ps that the
# top allows at SS. Clusters of at most 60 um keep one level fewer on most paths.
set clock_cluster_diameter 60

# TIMING REPAIR
# Setup is repaired to 10 ps at the tree and global-route stages, against the grade's 20 ps. The
# clear notes put the layout at 55.1% of the free core with 20 ps, over the utilization band. The
# flow's setup reads about 30 ps under the sign-off's.
if {$flow_stage in {cts global_route}} {
  set setup_margin 10
}
