set corners {slow fast}
source [file dirname [info script]]/setup.tcl

# ECO SETTINGS
set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set patch_file $::env(ECO_PATCH)
set extraction_rules $platform/rcx_patterns.rules
set setup_margin 125                  ;# ps: the new counter cones keep release 1.0's margin of 109.5 ps at sign-off
set hold_margin 0                     ;# ps: hold repair would otherwise pad old paths that meet hold narrowly
set decap_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}

# DESIGN
# The start is the final database of release 1.0. Unchanged nets are timed on its extraction until
# the new cells are placed.
read_db $start_db
read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
read_constraints_on_wires [list read_spef $start_spef]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: start, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# START STATE
proc placement_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}
set start_places [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [placement_of $inst]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set start_pins [$net getName] [pins_of $net] }
}

# Plain fillers go now and come back at the end. Decap cells stay, except where spares take their sites.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fillers removed"
global_route -start_incremental

# PATCH
# The table lists the copied cells, their connections, and the registers whose data pin moves to a
# new cone. Nets of kind old are the layout's own.
set new_insts {}
set handle [open $patch_file]
set lines [split [read $handle] "\n"]
close $handle
proc patch_net {kind name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} { error "patch: net $name is not in the layout" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}
foreach line $lines {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "cell"} { continue }
  lassign $fields kind name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "patch: no master $master_name" }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
set dropped_nets {}
set rewired 0
foreach line $lines {
  set fields [split $line "\t"]
  lassign $fields kind name pin net_kind net_name
  if {$kind ni {pin register}} { continue }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "patch: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: $name has no pin $pin" }
  if {$kind eq "register"} {
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} { lappend dropped_nets $old_net }
    $iterm disconnect
    incr rewired
  }
  $iterm connect [patch_net $net_kind $net_name]
}
puts "eco: [llength $new_insts] cells added, $rewired registers rewired"

# DEAD LOGIC
# Gates that drove only the old data pins go, and then whatever drove only them.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
set removed_insts {}
set work {}
foreach net $dropped_nets { lappend work [$net getName] }
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [has_loads [$iterm getNet]]} { set live 1 }
  }
  if {$live} { continue }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isInputSignal] && ![$other isSpecial]} { lappend inputs [$other getName] }
  }
  lappend removed_insts [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  lappend work {*}$inputs
}
puts "eco: [llength $removed_insts] cells removed as dead logic"
set handle [open $flow_dir/eco_removed.txt w]
puts $handle [join [lsort $removed_insts] "\n"]
close $handle

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of what it connects to, found by a few rounds of averaging: the
# drivers of its layout inputs, the registers that it feeds and its new neighbours.
proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set is_new [dict create]
foreach inst $new_insts { dict set is_new [$inst getName] 1 }
set anchors [dict create]
set links [dict create]
foreach inst $new_insts {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set old_net [dict exists $start_pins [$net getName]]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} { continue }
      if {[dict exists $is_new [$peer getName]]} {
        lappend moving [$peer getName]
      } elseif {!$old_net || [$other isOutputSignal]} {
        lappend fixed [center_of $peer]
      }
    }
  }
  dict set anchors [$inst getName] $fixed
  dict set links [$inst getName] $moving
}
set die [$block getDieArea]
set die_center [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
proc mean_of {points fallback} {
  if {[llength $points] == 0} { return $fallback }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set position [dict create]
dict for {name fixed} $anchors { dict set position $name [mean_of $fixed $die_center] }
for {set round 0} {$round < 20} {incr round} {
  # Shared logic is tied to every bit, and full averaging would draw the whole cone into one spot.
  # Cells with layout neighbours of their own stay on those, and only the others follow their peers.
  set next [dict create]
  dict for {name fixed} $anchors {
    if {[llength $fixed] > 0} {
      dict set next $name [dict get $position $name]
      continue
    }
    set points {}
    foreach peer [dict get $links $name] { lappend points [dict get $position $peer] }
    dict set next $name [mean_of $points [dict get $position $name]]
  }
  set position $next
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
  $inst setPlacementStatus PLACED
}

set handle [open $flow_dir/eco_targets.txt w]
foreach inst $new_insts { puts $handle "[$inst getName] [$inst getLocation]" }
close $handle

# SITES FOR THE NEW CELLS
# Decap cells fill three quarters of the free sites, so the new cells would be pushed far from their
# places. The new cells' widths are summed in bins of one row by 5 um, and decap cells give way in
# each bin, and in the rings of bins round it where it has too few, until twice the bin's demand is
# free, which keeps the new cells' own routing out of overflow.
set decap_spare_width 2.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bucket_width [expr {5 * $dbu}]
set decap_buckets [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $decap_masters [[$inst getMaster] getName]] < 0} { continue }
  set box [$inst getBBox]
  dict lappend decap_buckets "[expr {[$box yMin] / $row_height}],[expr {([$box xMin] + [$box xMax]) / 2 / $bucket_width}]" $inst
}
set decap_gone {}
proc take_bucket {key} {
  global decap_buckets decap_gone
  set width 0
  set count 0
  if {[dict exists $decap_buckets $key]} {
    foreach inst [dict get $decap_buckets $key] {
      incr width [[$inst getMaster] getWidth]
      incr count
      lappend decap_gone [$inst getName]
      odb::dbInst_destroy $inst
    }
    dict set decap_buckets $key {}
  }
  list $width $count
}
set demand [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  set key "[expr {[$box yMin] / $row_height}],[expr {([$box xMin] + [$box xMax]) / 2 / $bucket_width}]"
  dict incr demand $key [[$inst getMaster] getWidth]
}
# The bins nearest to a place give way first, ring by ring. Returns the decap cells taken and the
# mean place of the bins that gave way.
proc take_near {row column need} {
  global bucket_width row_height
  set count 0
  set bins {}
  for {set ring 0} {$need > 0 && $ring < 12} {incr ring} {
    for {set dr -$ring} {$dr <= $ring} {incr dr} {
      for {set dc -$ring} {$dc <= $ring} {incr dc} {
        if {max(abs($dr), abs($dc)) != $ring || $need <= 0} { continue }
        lassign [take_bucket "[expr {$row + $dr}],[expr {$column + $dc}]"] taken number
        if {$number == 0} { continue }
        set need [expr {$need - $taken}]
        incr count $number
        lappend bins [list [expr {($column + $dc + 0.5) * $bucket_width}] [expr {($row + $dr + 0.5) * $row_height}]]
      }
    }
  }
  list $count [mean_of $bins {}]
}
set decap_removed 0
dict for {key width} $demand {
  lassign [split $key ,] row column
  incr decap_removed [lindex [take_near $row $column [expr {$decap_spare_width * $width}]] 0]
}
puts "eco: $decap_removed decap cells removed for the new cells"

# SPARE CELLS
# Each cluster holds a small set for metal-only fixes, placed beside the registers of its unit on sites
# taken from the decap cells. Inputs are tied low, and the cells are kept from removal and resizing.
set spare_set {
  INVx2_ASAP7_75t_R inv 2
  BUFx2_ASAP7_75t_R buf 2
  NAND2x1_ASAP7_75t_R nand2 2
  NOR2x1_ASAP7_75t_R nor2 2
  AOI21x1_ASAP7_75t_R aoi21 1
  OAI21x1_ASAP7_75t_R oai21 1
  AO22x1_ASAP7_75t_R mux 1
  XOR2x1_ASAP7_75t_R xor2 1
  DFFHQNx1_ASAP7_75t_R flop 1
}
set spare_tie TIELOx1_ASAP7_75t_R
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
set spare_clear_factor 2.0           ;# decap width taken for each unit of the set's width
set unit_points [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { continue }
  set prefix [lindex [split [$inst getName] .] 0]
  dict lappend unit_points $prefix [center_of $inst]
}
set spare_insts {}
set spare_decap_removed 0
foreach {prefixes label count} $spare_clusters {
  set points {}
  foreach prefix $prefixes {
    if {![dict exists $unit_points $prefix]} { error "spares: no registers of $prefix" }
    lappend points {*}[dict get $unit_points $prefix]
  }
  # The unit's registers are split into equal groups from west to east, one cluster each.
  set points [lsort -real -index 0 $points]
  set size [expr {int(ceil([llength $points] / double($count)))}]
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    lassign [mean_of [lrange $points [expr {$cluster * $size}] [expr {($cluster + 1) * $size - 1}]] {}] x y
    set cells {}
    set area 0
    foreach {master_name function number} $spare_set {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $number} {incr index} {
        lappend cells [list spare_${label}_${cluster}_${function}_$index $master]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      }
    }
    set tie_master [$db findMaster $spare_tie]
    lappend cells [list spare_${label}_${cluster}_tie $tie_master]
    set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight]}]

    # Decap cells give way in the bins nearest to the cluster's place, and the cluster goes to the
    # middle of what they left, so that a place over a macro still gives one compact cluster.
    lassign [take_near [expr {int($y) / $row_height}] [expr {int($x) / $bucket_width}] \
      [expr {$spare_clear_factor * $area / $row_height}]] spare_decap place
    lassign $place x y
    incr spare_decap_removed $spare_decap
    set tie_net [odb::dbNet_create $block spare_${label}_${cluster}_tie_low]
    foreach cell $cells {
      lassign $cell name master
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} { continue }
        if {[$iterm isOutputSignal]} {
          if {[string match *_tie $name]} { $iterm connect $tie_net }
        } else {
          $iterm connect $tie_net
        }
      }
      lappend spare_insts $inst
    }
  }
}
set handle [open $flow_dir/eco_decap_removed.txt w]
puts $handle [join [lsort $decap_gone] "\n"]
close $handle
puts "eco: [llength $spare_insts] spare cells in [expr {[llength $spare_clusters] / 3}] units, $spare_decap_removed decap cells removed for them"


# LEGALIZATION
# Every cell of the start is locked until the new cells are repaired, so that only the new cells,
# spares and repair buffers move to free sites.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_status $name] in {PLACED LOCKED}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
set spare_names {}
foreach inst $spare_insts { lappend spare_names [$inst getName] }
global_connect

# REPAIR OF THE NEW CELLS
# The cells and untouched nets of the start keep their sizes, places and pins: only the copied cones are
# resized, and buffers go only onto their nets and onto the layout nets that now also feed them, whose
# drivers can be far from the counters. The repair aims at release 1.0's setup margin, since the counter
# carry chains were its worst paths. Wires of the new and touched nets come from the incremental global route.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] || [$inst isDoNotTouch]} { lappend kept $inst }
}
foreach inst $kept { $inst setDoNotTouch 1 }
set kept_names {}
foreach inst $kept { lappend kept_names [$inst getName] }
set_dont_touch [get_cells $kept_names]
set kept_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $start_pins $name] && [dict get $start_pins $name] eq [pins_of $net]} {
    lappend kept_nets $name
  }
}
set_dont_touch [get_nets $kept_nets]
estimate_parasitics -placement
puts [format "eco: placed, setup %.1f ps, hold %.1f ps (placement estimate)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_design
# Pin swaps, clones, buffer removal and the clock tree moves of the last steps would reach the start's
# cells, which the dont-touch marks do not hold against them.
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin $setup_margin -sequence {size buffer vt_swap} -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
unset_dont_touch [get_cells $kept_names]
unset_dont_touch [get_nets $kept_nets]
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $start_pins [$net getName]]} { lappend kept_nets [$net getName] }
}
set_dont_touch [get_nets $kept_nets]
foreach inst $kept { $inst setDoNotTouch 0 }
set_dont_touch [get_cells $spare_names]
foreach inst $spare_insts { $inst setDoNotTouch 1 }

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed, or a cell on it moved or changed size.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [placement_of $inst]} { lappend moved $name }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  set changed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pins_of $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $moved [[$iterm getInst] getName]] >= 0} { set changed 1 }
    }
  }
  if {!$changed} { continue }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $moved] start cells moved or resized, [llength $rerouted] nets to route"
set handle [open $flow_dir/eco_moved.txt w]
foreach name $moved { puts $handle "$name [dict get $start_places $name] -> [placement_of [$block findInst $name]]" }
close $handle
set handle [open $flow_dir/eco_rerouted.txt w]
puts $handle [join [lsort $rerouted] "\n"]
close $handle
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $flow_dir/route_drc.rpt -verbose 1

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose
require_supplies eco

# SAVE
write_db $flow_dir/route.odb
write_def $flow_dir/route.def
write_verilog $flow_dir/route.v

# CHECKS AND REPORTS
set drc_report $flow_dir/route_drc_check.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco: $markers markers from the router's check"
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $flow_dir/route.spef
read_constraints_on_wires [list read_spef $flow_dir/route.spef]
set report $flow_dir/route_timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -to [get_pins -hierarchical u_csr.count*/D] -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -to [get_pins -hierarchical u_csr.count*/D] -format full_clock_expanded -digits 1 >> $report
report_tns -digits 1
report_design_area
set decap_left 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $decap_masters [[$inst getMaster] getName]] >= 0} { incr decap_left }
}
puts "eco: $decap_left decap cells remain"
puts [format "eco: routed, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
