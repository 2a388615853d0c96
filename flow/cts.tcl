set corners {slow fast}
source [file dirname [info script]]/setup.tcl

# CLOCK TREE SETTINGS
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_trunk_layer M5
set clock_max_slew 50              ;# ps at SS, so the typical corner stays under 60
set clock_max_skew 35              ;# ps, well inside the 55 ps that port registers may stray from the mean
set clock_cluster_diameter ""      ;# um, largest span of a sink cluster; empty leaves it to the tree builder
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_lift 2             ;# levels above the register leaves at which the macro clock buffers are fed
set macro_clock_gates 0            ;# 1 where a clock gate drives each macro clock pin (release 1.4)
set macro_clock_tap_buffer ""      ;# a buffer beside the tap that drives each gate's clock wire, if given
set macro_clock_branch_buffer ""   ;# if given, one buffer a tap, beside the tap's driver and fed from its
                                   ;# input, that drives the clock wires of all gates on that tap
set setup_margin 85
set hold_margin 15
apply_grade_settings

# DESIGN
read_db $flow_dir/place.odb
read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the 14 macros on a tree of their own and clock them far from their
# registers. They are taken off before the tree is built and hung on the register tree after it.
# Where a clock gate drives the pin (macro_clock_gates), the gate's clock input is taken off in its
# place and the gate stays on the pin: the gate is then fed where the pin's buffer would be, and the
# buffer goes between gate and pin.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} { continue }
    if {$macro_clock_gates} {
      set gate [net_driver [$iterm getNet]]
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
      }
      if {[llength [[$iterm getNet] getITerms]] != 2} {
        error "clock gate [$gate getName] drives more than the macro clock pin [$inst getName]"
      }
      set gate_clock [$gate findITerm CLK]
      lappend macro_clocks [list $iterm [[$gate_clock getNet] getName] $gate]
      $gate_clock disconnect
    } else {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName] ""]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# CLOCK TREES
# Trunk wires are planned on M5, whose resistance is a third of the platform's clock estimate.
set_wire_rc -clock -layer $clock_trunk_layer
set cluster_options {}
if {$clock_cluster_diameter ne ""} {
  set cluster_options [list -sink_clustering_max_diameter $clock_cluster_diameter]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew {*}$cluster_options

# MACROS ON THE REGISTER TREE
# A macro clock pin loads 25 fF, as much as 50 flops, so each pin gets a buffer of its own beside it.
# The buffer is fed from the tree two levels above the leaf buffer nearest to the pin, which clocks the
# macro about one buffer ahead of its registers. The earlier edge gives hold into the macro part of
# its 50 ps, and the macro's reads get the same time back. Leaves behind clock gates are not used.
proc plain_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# leaf buffers of each clock, found from the root through buffers only
set leaves [dict create]
foreach root [lsort -unique [lmap pair $macro_clocks {lindex $pair 1}]] {
  set frontier [list [$block findNet $root]]
  set found {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[plain_flop $inst] && [net_driver $net] ne ""} { lappend found [net_driver $net] }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  dict set leaves $root [lsort -unique $found]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
set branches [dict create]
foreach pair $macro_clocks {
  lassign $pair iterm root gate
  set macro [$iterm getInst]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  foreach buffer [dict get $leaves $root] {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} { error "no register clock buffer found for [$macro getName]" }
  set tap [buffer_input $nearest]
  for {set level 1} {$level < $macro_clock_lift} {incr level} {
    set driver [net_driver $tap]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
    set tap [buffer_input $driver]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  set box [$macro getBBox]
  if {$gate eq ""} {
    [$buffer findITerm A] connect $tap
  } else {
    # the gate's output net now ends at the buffer, and the gate is fed from the tap
    set gate_net [$iterm getNet]
    $gate_net setSigType CLOCK
    [$buffer findITerm A] connect $gate_net
    $iterm disconnect
    if {$macro_clock_branch_buffer ne ""} {
      # a branch of the tree's own level: the gates' wires hang on a buffer of their own beside the
      # tap's driver, which the net above feeds, so that the tree below the tap keeps its load
      if {![dict exists $branches [$tap getName]]} {
        set tap_driver [net_driver $tap]
        set branch_index [dict size $branches]
        set branch [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_branch_buffer] "macro_clock_branch_$branch_index"]
        set branch_net [odb::dbNet_create $block "macro_clock_branch_net_$branch_index"]
        $branch_net setSigType CLOCK
        [$branch findITerm A] connect [buffer_input $tap_driver]
        [$branch findITerm Y] connect $branch_net
        lassign [$tap_driver getLocation] tap_x tap_y
        $branch setLocation $tap_x $tap_y
        $branch setPlacementStatus PLACED
        dict set branches [$tap getName] $branch_net
        puts [format "macro clock branch: %s beside %s drives %s" [$branch getName] [$tap_driver getName] [$branch_net getName]]
      }
      [$gate findITerm CLK] connect [dict get $branches [$tap getName]]
    } elseif {$macro_clock_tap_buffer eq ""} {
      [$gate findITerm CLK] connect $tap
    } else {
      # the wire to the gate hangs on a small buffer beside the tap, not on the tree above it
      set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_tap_buffer] "macro_clock_tap_$index"]
      set tap_net [odb::dbNet_create $block "macro_clock_feed_$index"]
      $tap_net setSigType CLOCK
      [$tap_buffer findITerm A] connect $tap
      [$tap_buffer findITerm Y] connect $tap_net
      [$gate findITerm CLK] connect $tap_net
      lassign [[net_driver $tap] getLocation] tap_x tap_y
      $tap_buffer setLocation $tap_x $tap_y
      $tap_buffer setPlacementStatus PLACED
    }
  }
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set buffer_x [expr {[$box xMin] - round(2.0 * $dbu)}]
    set gate_x [expr {$buffer_x - round(1.5 * $dbu)}]
  } else {
    set buffer_x [expr {[$box xMax] + round(1.0 * $dbu)}]
    set gate_x [expr {$buffer_x + round(1.0 * $dbu)}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  if {$gate ne ""} {
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    puts [format "macro clock gate: %s feeds %s" [$gate getName] [$buffer getName]]
  }
  puts [format "macro clock: %s/%s by %s from %s, leaf buffer %s %.1f um away" [$macro getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$tap getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  incr index
}
detailed_placement

# CONSTRAINTS BEHIND THE TREE
read_constraints_on_wires {estimate_parasitics -placement}
report_clock_latency -digits 1
report_clock_skew -digits 1

# TIMING REPAIR AT SS AND FF
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
require_supplies cts
require_legal_macros

# REPORTS
estimate_parasitics -placement
set report $flow_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_clock_latency -digits 1
report_clock_skew -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# SAVE
write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
