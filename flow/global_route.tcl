set corners {slow fast}
source [file dirname [info script]]/setup.tcl

# GLOBAL ROUTE SETTINGS
set setup_margin 85
set hold_margin 15
set setup_gate -20                 ;# ps of setup slack below which detailed routing is not worth starting
set hold_gate -5
apply_grade_settings

# DESIGN
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
# Pin access crowds the lower layers, so the detailed router gets more room kept back there.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# ROUTE
global_route -congestion_report_file $flow_dir/global_route_congestion.rpt -verbose
read_constraints_on_wires {estimate_parasitics -global_routing}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/global_route_congestion.rpt
check_placement -verbose
global_connect
require_supplies global_route

# REPORTS
estimate_parasitics -global_routing
set report $flow_dir/global_route_timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1
report_tns -digits 1
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
report_design_area

# SAVE
# A route that is far from timing is kept for diagnosis under another name, and the flow stops.
if {$setup_slack < $setup_gate || $hold_slack < $hold_gate} {
  write_db $flow_dir/global_route_rejected.odb
  error "global route: setup $setup_slack ps or hold $hold_slack ps is too far from met to start detailed routing"
}
write_db $flow_dir/global_route.odb
write_def $flow_dir/global_route.def
