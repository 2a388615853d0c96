set corners {slow fast}
source [file dirname [info script]]/setup.tcl

# ROUTE SETTINGS
set extraction_rules $platform/rcx_patterns.rules

# DESIGN
read_db $flow_dir/global_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DECAP
# Decap cells take free sites before detailed routing, so that the router routes round them. They go
# where the drop map of the workload's cells is deepest, fed from the bump sites that the grid stage
# listed. The cell capacitances are the kit's cells measured at TT.
set decap_target_ff 110000.0
set decap_cells {DECAPx10_ASAP7_75t_R 5.36 DECAPx6_ASAP7_75t_R 3.248 DECAPx4_ASAP7_75t_R 2.191 DECAPx2_ASAP7_75t_R 1.134 DECAPx1_ASAP7_75t_R 0.56}
set bump_size 16.0
set supply_voltage 0.63              ;# SS, the corner of the map
apply_grade_settings
set source_file $flow_dir/route_vdd_sources.csv
set handle [open $flow_dir/bumps.txt]
set sources [open $source_file w]
foreach line [split [read $handle] "\n"] {
  lassign $line net layer x y
  if {$net eq "VDD"} { puts $sources "$x,$y,$bump_size,$supply_voltage" }
}
close $handle
close $sources
analyze_power_grid -net VDD -corner slow -vsrc $source_file
insert_decap -target_cap $decap_target_ff -cells $decap_cells -net VDD
global_connect
set decap_count 0
set decap_ff 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach {pattern value} $decap_cells {
    if {[string match $pattern $master]} {
      incr decap_count
      set decap_ff [expr {$decap_ff + $value}]
    }
  }
}
puts [format "decap: %d cells, %.1f pF placed of %.1f pF wanted" $decap_count [expr {$decap_ff / 1000.0}] \
  [expr {$decap_target_ff / 1000.0}]]

# DETAILED ROUTE
# M1 carries only the cells' own pins and rails, and M8 and M9 only the supply grid.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/route_drc.rpt -verbose 1

# ANTENNAS
# The kit's technology file has no antenna rules, so the check is expected to find nothing. It runs
# so that a kit with rules would stop here.
set antenna_violations [check_antennas -report_file $flow_dir/route_antenna.rpt]
if {$antenna_violations > 0} { error "$antenna_violations nets break the antenna rules after routing" }

# FILL
# Plain fillers close the rows that the decap cells left.
filler_placement $filler_masters
global_connect
check_placement -verbose
require_supplies route

# SAVE
# The database and DEF are written before extraction, which drops the router's patches.
write_db $flow_dir/route.odb
write_def $flow_dir/route.def
write_verilog $flow_dir/route.v

# CHECKS AND REPORTS
set drc_report $flow_dir/route_drc_check.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "route: $markers markers from the router's check"

# The extraction reaches the timer only through a SPEF file. Markers that the router left are
# mended by the ECO stage, so a short here only makes the figures of its nets rough.
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $flow_dir/route.spef
read_constraints_on_wires [list read_spef $flow_dir/route.spef]
set report $flow_dir/route_timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
