set corners {slow fast}
source [file dirname [info script]]/setup.tcl

# ECO SETTINGS
set start_db $::env(METAL_START_DB)
set start_spef $::env(METAL_START_SPEF)
set patch_file $::env(METAL_PATCH)
set extraction_rules $platform/rcx_patterns.rules
set final_dir $flow_dir/final

# DESIGN
read_db $start_db
read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints_on_wires [list read_spef $start_spef]
set block [ord::get_db_block]
puts [format "metal: start, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

proc placement_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [placement_of $inst]
}

# PATCH
# Only spare cells take new logic. A register keeps its cell and only its data pin moves to the
# spare's output, so the gate that drove it stays in place with no load and its inputs connected.
set handle [open $patch_file]
set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
global_route -start_incremental
set touched [dict create]
set used_spares [dict create]
set held [dict create]
foreach row $rows {
  lassign [split $row "\t"] inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "patch: no cell $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "patch: $inst_name has no pin $pin_name" }
  if {[string match spare_* $inst_name]} {
    dict set used_spares $inst_name 1
  } elseif {![[$inst getMaster] isSequential] || $pin_name ne "D"} {
    error "patch: $inst_name/$pin_name is neither a spare pin nor a register's data pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match metal_* $net_name]} { error "patch: no net $net_name" }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict set touched [$old getName] $old }
  dict set touched $net_name $net
  # The marks of release 1.1 hold its cells and nets against repair, and also refuse a new connection.
  $inst setDoNotTouch 0
  foreach marked [list $old $net] {
    if {$marked ne "NULL" && [$marked isDoNotTouch]} {
      $marked setDoNotTouch 0
      dict set held [$marked getName] $marked
    }
  }
  $iterm disconnect
  $iterm connect $net
}
dict for {name value} $used_spares { [$block findInst $name] setDoNotTouch 1 }
dict for {name net} $held { $net setDoNotTouch 1 }
puts "metal: [llength $rows] pins connected on [dict size $used_spares] spare cells and [dict size $touched] nets"

# Every net whose pins changed loses its wires; all other wires stay as they are.
set handle [open $flow_dir/metal_rerouted.txt w]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $handle $name
}
close $handle
global_route -end_incremental

# ROUTING
# Antennas are cured by metal bridges alone, since a diode or repeater would be a new cell.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -bridge_antennas -output_drc $flow_dir/route_drc.rpt -verbose 1

# BASE LAYERS
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne [placement_of $inst]} {
    puts "metal: cell $name differs from the start"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_places]} {
  error "metal: $changed cells added, moved or changed; the base layers must stay as they are"
}

# SAVE
write_db $flow_dir/route.odb
file mkdir $final_dir
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
write_verilog $final_dir/$top.v
write_sdc $final_dir/$top.sdc
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$top.spef

# CHECKS AND REPORTS
set drc_report $flow_dir/route_drc_check.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "metal: the router's check left $markers markers"
read_constraints_on_wires [list read_spef $final_dir/$top.spef]
set report $flow_dir/metal_timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "metal: after, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
