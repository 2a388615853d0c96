set corners {slow fast}
source [file dirname [info script]]/setup.tcl

# ECO SETTINGS
set extraction_rules $platform/rcx_patterns.rules
set setup_margin 5
set hold_margin 12
# Routing takes a few ps of hold from the global route's 15 ps, and the scan inputs came out of routing
# with 6 ps, so hold below 10 ps is repaired here too.
set hold_floor 10
apply_grade_settings
set final_dir $flow_dir/final

# DESIGN
# The routed layout is timed on the routing stage's own extraction, since extracting here would
# drop the router's patches from a database that may be written unchanged.
read_db $flow_dir/route.odb
read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
read_constraints_on_wires [list read_spef $flow_dir/route.spef]
set block [ord::get_db_block]

# TIMING OF THE ROUTED LAYOUT
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
  $setup_slack $hold_slack $limit_violations]
set handle [open $flow_dir/route_drc_check.rpt]
set route_markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco: the router's check left $route_markers markers"
set repaired [expr {$setup_slack < 0 || $hold_slack < $hold_floor || $limit_violations > 0 || $route_markers > 0}]

# REPAIR
# Cells that the repair adds, resizes or moves lose the wires of all their nets, and the router
# takes those nets again from the incremental global route. Everything else keeps its wires.
if {$repaired} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  # Only the plain fillers go, since the decap cells are fillers to the placer too.
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  global_route -start_incremental

  # Each repair runs only for its own kind of violation, since a repair of met paths resizes
  # thousands of cells for area and would send their nets back to the router.
  if {$limit_violations > 0} { repair_design }
  if {$setup_slack < 0} { repair_timing -setup -setup_margin $setup_margin }
  if {$hold_slack < $hold_floor} { repair_timing -hold -hold_margin $hold_margin }
  detailed_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  set rerouted 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [dict size $touched] nets touched, $rerouted wires removed"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/eco_drc.rpt -verbose 1
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  require_supplies eco
}

# SAVE
file mkdir $final_dir
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
write_verilog $final_dir/$top.v
write_sdc $final_dir/$top.sdc

# CHECKS AND REPORTS
set drc_report $flow_dir/eco_drc_check.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$repaired} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $final_dir/$top.spef
  read_constraints_on_wires [list read_spef $final_dir/$top.spef]
} else {
  file copy -force $flow_dir/route.spef $final_dir/$top.spef
}
set report $flow_dir/eco_timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1
report_tns -digits 1
report_design_area
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d router markers" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $markers]
