source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

set def_file [expr {[info exists ::env(FLOW_CHECK_DEF)] ? $::env(FLOW_CHECK_DEF) : "$flow_dir/place.def"}]
set chain_file [expr {[info exists ::env(FLOW_CHECK_CHAINS)] ? $::env(FLOW_CHECK_CHAINS) : $scan_chain_file}]
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set misses 0

proc miss {rule text} {
  global misses
  incr misses
  puts "MISS $rule: $text"
}
proc pass {rule text} { puts "PASS $rule: $text" }
proc um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

set core [$block getCoreArea]
set die [$block getDieArea]
if {[$core dx] == 0 || [$core dy] == 0} {
  miss outline "the layout has no core rows"
  set core $die
}

# KEEP-OUT
set keep_x0 [expr {[$core xMax] - round($keepout_size * $dbu)}]
set keep_y0 [expr {[$core yMax] - round($keepout_size * $dbu)}]
set keep_x1 [$core xMax]
set keep_y1 [$core yMax]
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} { set blocked 1 }
}
if {!$blocked} { miss keepout "no placement blockage covers the $keepout_size um square at the north-east corner" }
# M1 to M4 are blocked from the keep-out to the north and east die edges, which the top uses to reach it.
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer_name {M1 M2 M3 M4} {
  if {$layer_name ni $obstructed} {
    miss keepout "routing on $layer_name is not blocked from the keep-out to the north and east die edges"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $keep_x0 && [$box xMin] < $keep_x1 && [$box yMax] > $keep_y0 && [$box yMin] < $keep_y1} {
    incr intruders
    if {$intruders <= 5} { miss keepout "[$inst getName] lies in the keep-out" }
  }
}
if {$blocked && $intruders == 0} { pass keepout "no cell in the $keepout_size x $keepout_size um corner" }

# UTILIZATION
# Taps count as cells and fillers do not. A routed layout is filled, and only that one is held to the
# target, within one point. A placed layout lacks the clock tree and the hold buffers, so it may lie up
# to four points under the target, but never more than one over it.
set cell_area 0.0
set macro_area 0.0
set macros {}
set filled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isFiller]} {
    set filled 1
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_core [expr {[um [$core dx]] * [um [$core dy]] - $keepout_size * $keepout_size}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_core}]
set target [expr {100.0 * $target_utilization}]
if {$filled} {
  set stage routed
  set lowest [expr {$target - 1.0}]
} else {
  set stage placed
  set lowest [expr {$target - 4.0}]
}
set text [format "%.1f%% of %.1f um2 (core less keep-out) as %s, %.0f%% to %.0f%% allowed" \
  $utilization $free_core $stage $lowest [expr {$target + 1.0}]]
if {$utilization < $lowest || $utilization > $target + 1.0} { miss utilization $text } else { pass utilization $text }

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.01} {
  miss outline [format "width over height is %.3f, not %.2f" $ratio $aspect_ratio]
} else {
  pass outline [format "%.3f x %.3f um, width over height %.3f" [um [$die dx]] [um [$die dy]] $ratio]
}

# MACROS
set bad_macros 0
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY}} {
    miss macros "[$inst getName] is rotated ([$inst getOrient])"
    incr bad_macros
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss macros "[$inst getName] lies outside the die"
    incr bad_macros
  }
}
if {[llength $macros] != 14} {
  miss macros "[llength $macros] macros placed, 14 expected"
} elseif {$bad_macros == 0} {
  pass macros "14 macros unrotated and inside the die"
}

# PINS
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set wrong_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] { set layer [[$shape getTechLayer] getName] }
  }
  set side none
  if {[$box xMin] <= [$die xMin]} { set side west }
  if {[$box xMax] >= [$die xMax]} { set side east }
  if {[$box yMin] <= [$die yMin]} { set side south }
  if {[$box yMax] >= [$die yMax]} { set side north }
  switch -glob $name {
    ing_* { set wanted west }
    egr_* { set wanted east }
    dev_* { set wanted south }
    default { set wanted north }
  }
  set fault ""
  if {$side ne $wanted} {
    set fault "on the $side edge, not $wanted"
  } elseif {$wanted eq "east" && [$box yMax] > $keep_y0} {
    set fault "beside the keep-out"
  } elseif {$wanted eq "north" && [$box xMax] > $keep_x0} {
    set fault "east of the keep-out's west side"
  } elseif {$wanted in {west east} && $layer ne $pin_layer_horizontal} {
    set fault "on $layer, not $pin_layer_horizontal"
  } elseif {$wanted in {north south} && $layer ne $pin_layer_vertical} {
    set fault "on $layer, not $pin_layer_vertical"
  }
  if {$fault ne ""} {
    incr wrong_pins
    if {$wrong_pins <= 10} { miss pins "$name $fault" }
  }
}
if {$wrong_pins == 0} { pass pins "[llength [$block getBTerms]] ports on the edges of their neighbours" }

# PIN ORDER
# The pins of each edge must stand in the order of the pin plan, and the pins of a group at its pitch.
source [file join [file dirname [info script]] .. flow pins.tcl]
proc pin_position {bterm edge} {
  set box [$bterm getBBox]
  if {$edge in {west east}} { return [expr {([$box yMin] + [$box yMax]) / 2}] }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  return north
}
if {[catch {pin_plan_groups} plan] || [catch {pin_plan_complete $plan} planned_count]} {
  miss order "no pin plan for this layout: [expr {[info exists planned_count] ? $planned_count : $plan}]"
} else {
  set order_misses 0
  set pitch_units [expr {round($pin_pitch * $dbu)}]
  dict for {edge groups} $plan {
    set planned {}
    set group_of [dict create]
    foreach {group names} $groups {
      lappend planned {*}$names
      foreach name $names { dict set group_of $name $group }
    }
    set placed {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || [pin_edge $bterm] ne $edge} { continue }
      lappend placed [list [pin_position $bterm $edge] [$bterm getName]]
    }
    set placed [lsort -integer -index 0 $placed]
    set found [lmap pair $placed {lindex $pair 1}]
    if {$found ne $planned} {
      incr order_misses
      for {set index 0} {$index < [llength $planned]} {incr index} {
        if {[lindex $found $index] ne [lindex $planned $index]} { break }
      }
      miss order [format "%s edge: %s stands where the plan puts %s (pin %d of %d planned, %d found)" $edge \
        [lindex $found $index] [lindex $planned $index] [expr {$index + 1}] [llength $planned] [llength $found]]
      continue
    }
    for {set index 1} {$index < [llength $placed]} {incr index} {
      lassign [lindex $placed [expr {$index - 1}]] previous_position previous_name
      lassign [lindex $placed $index] position name
      set group [dict get $group_of $name]
      if {$group eq [dict get $group_of $previous_name] && $group ne "clocks" && $position - $previous_position != $pitch_units} {
        incr order_misses
        miss order [format "%s edge: %s stands %.3f um after %s, not %.3f um" $edge $name \
          [um [expr {$position - $previous_position}]] $previous_name $pin_pitch]
        break
      }
    }
  }
  if {$order_misses == 0} {
    pass order [format "%d ports in the planned order, groups at %.3f um pitch" $planned_count $pin_pitch]
  }
}

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
if {$top_level > [[$tech findLayer M7] getRoutingLevel]} {
  miss layers "signals may route up to $top_signal"
}
# Signal wiring is read from the NETS section of the DEF, since supplies stand in SPECIALNETS.
set high_signals 0
set handle [open $def_file]
set text [read $handle]
close $handle
if {[regexp {\nNETS [0-9]+ ;(.*?)\nEND NETS} $text -> nets_section]} {
  foreach layer_name $supply_only_layers {
    set found [regexp -all "\[+ \]\\s*$layer_name\\s" $nets_section]
    if {$found > 0} {
      incr high_signals $found
      miss layers "$found signal wire segments on $layer_name"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] in $supply_only_layers} {
        incr high_signals
        miss layers "port [$bterm getName] is on [[$shape getTechLayer] getName]"
      }
    }
  }
}
if {$high_signals == 0 && $top_level <= [[$tech findLayer M7] getRoutingLevel]} {
  pass layers "signals on $signal_layers, [join $supply_only_layers " and "] for supplies"
}

# SCAN CHAINS
set chains [dict create]
if {![file exists $chain_file]} {
  miss chains "no chain list at $chain_file"
} else {
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) } $line -> current]} {
      dict set chains $current {}
    } elseif {[regexp {^  (\S+)} $line -> name]} {
      dict lappend chains $current $name
    }
  }
  close $handle
}
# Repair may put buffers or inverter pairs between the last cell and the port.
proc drives_port {net port_name} {
  set frontier [list $net]
  for {set hop 0} {$hop < 6 && [llength $frontier] > 0} {incr hop} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port_name} { return 1 }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { continue }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set lengths {}
set chain_misses $misses
set listed [dict create]
dict for {k members} $chains {
  set flops 0
  set broken ""
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} {
    miss chains "chain $k: the layout has no port scan_in\[$k\]"
    lappend lengths 0
    continue
  }
  set source [$port getNet]
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set broken "$name is not in the layout"; break }
    dict set listed $name 1
    if {[string match DLL* [[$inst getMaster] getName]]} {
      if {[[$inst findITerm D] getNet] ne $source} { set broken "lockup $name is not fed by the cell before it"; break }
      set source [[$inst findITerm Q] getNet]
      continue
    }
    # Setup repair can split a boundary cell's output into a string of four inverters, so the next scan
    # input may lie eight cells on.
    if {$inst ni [scan_si_reached $source 8]} { set broken "$name does not follow the cell before it"; break }
    incr flops
    set source [[$inst findITerm QN] getNet]
  }
  if {$broken eq "" && ![drives_port $source "scan_out\[$k\]"]} { set broken "the last cell does not drive scan_out\[$k\]" }
  if {$broken eq "" && [string match *sync_stage1* [lindex $members end]]} { set broken "it ends on a synchronizer's first stage" }
  if {$broken ne ""} { miss chains "chain $k: $broken" }
  lappend lengths $flops
}
set unlisted 0
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst] && ![dict exists $listed [$inst getName]]} { incr unlisted }
}
if {$unlisted > 0} { miss chains "$unlisted scan cells are in no chain" }
if {$misses > $chain_misses} {
  puts "chains: lengths $lengths"
} elseif {[dict size $chains] != $scan_chain_count} {
  miss chains "[dict size $chains] chains, $scan_chain_count wanted"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  miss chains "lengths differ by more than one flop: $lengths"
} else {
  pass chains "$scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, traced in the layout"
}

if {$misses > 0} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: all targets met"
