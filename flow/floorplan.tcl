source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

# DESIGN
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints $sdc_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SCAN FLOPS
scan_swap_flops

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} { set site [$lib findSite asap7sc7p5t] }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# The outline was fixed at RTL freeze from run S-full-1, whose final layout held 10,017 um2 of cells,
# taps and macros. At 54% that needs 18,550 um2 of core beside the keep-out, so 19,450 um2 of core with
# the die at width 1.4 times height. The height is rounded to whole rows and the width to whole sites.
set core_height 117.720              ;# 436 rows
set core_width 165.456               ;# 3064 sites
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
  error "the fixed core of $core_width x $core_height um is off the row and site grid"
}
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {round($aspect_ratio * $die_height * 1000.0) / 1000.0}]
set side_margin [expr {($die_width - $core_width) / 2.0}]
if {abs($side_margin / $site_width - round($side_margin / $site_width)) > 1e-6} {
  error "the side margin of $side_margin um is not a whole number of sites"
}
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $core_margin [expr {$side_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

proc macros_like {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] { lappend ordered [lindex $pair 1] }
  return $ordered
}

set payload [macros_like *payload_ram*]
set filter [macros_like *filter_ram*]
set header [macros_like *header_ram*]
if {[llength $payload] != 8 || [llength $filter] != 4 || [llength $header] != 2} {
  error "expected 8 payload, 4 filter and 2 header macros, found [llength $payload], [llength $filter], [llength $header]"
}

set channel [snap_up $channel_width $site_width]
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macro pins lie on M4 at the macro's edge. A macro is moved up and right to the next position at
# which its pins are centred on M4 tracks and their outer edge lies on an M5 track. With an M5 track
# further inside the pin, the via into it and its area patch reach past the pin and break the spacing
# to the macro's own supply stripes beside it. A macro on the core edge then stands a few nanometres
# inside it.
proc on_pin_tracks {inst x y orient} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$tech getDbUnitsPerMicron]
  set pin_layer [$tech findLayer $::pin_layer_horizontal]
  set via_layer [$tech findLayer $::pin_layer_vertical]
  set rows [[$block findTrackGrid $pin_layer] getGridY]
  set columns [[$block findTrackGrid $via_layer] getGridX]
  set pin ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$pin eq "" && [$box getTechLayer] eq $pin_layer} { set pin $box }
      }
    }
  }
  if {$pin eq ""} { error "[[$inst getMaster] getName] has no pin on $::pin_layer_horizontal" }
  set pin_x [$pin xMin]
  if {$orient eq "MY"} { set pin_x [expr {[[$inst getMaster] getWidth] - $pin_x}] }
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set result {}
  foreach value [list $x $y] offset [list $pin_x $pin_y] tracks [list $columns $rows] {
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set position [expr {round($value * $dbu)}]
    set miss [expr {($position + $offset - $origin) % $step}]
    if {$miss != 0} { incr position [expr {$step - $miss}] }
    lappend result [expr {$position / double($dbu)}]
  }
  return $result
}

# A facing pair puts the mirrored macro on the left, so both pin edges face the channel between them.
proc place_pair {left right x y channel site_width} {
  lassign [macro_size $left] width height
  lassign [on_pin_tracks $left $x $y MY] x y
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
  lassign [on_pin_tracks $right [snap_up [expr {$x + $width + $channel}] $site_width] $y R0] right_x
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0 -exact
  return [expr {$right_x + $width}]
}

lassign [macro_size [lindex $payload 0]] payload_width payload_height
lassign [macro_size [lindex $filter 0]] filter_width filter_height
lassign [macro_size [lindex $header 0]] header_width header_height
set payload_pair [expr {[snap_up [expr {$payload_width + $channel}] $site_width] + $payload_width}]
set filter_pair [expr {[snap_up [expr {$filter_width + $channel}] $site_width] + $filter_width}]
set header_pair [expr {[snap_up [expr {$header_width + $channel}] $site_width] + $header_width}]

# Payload pairs sit back to back with one egress channel to the east edge. The filter block goes one
# channel west of them, and the header pair one channel in from the west edge. Where the south band is
# too short for that, the filter block abuts the payload block and then the header moves to the edge,
# since a gap under a channel would leave rows without taps. On the frozen outline even that leaves
# less than a full channel between the header pair and the filter block. No macro pin faces that
# channel, so it may shrink to the narrower width, which still holds rows with a tap at each end.
# Each macro of the row may move right by up to one track when it is put on the pin tracks.
set payload_left [snap_down [expr {$core_right - $channel - 2 * $payload_pair - 4 * $track_pitch_slack}] $site_width]
set layout ""
foreach {filter_gap header_inset least_gap} [list $channel $channel $channel_width 0 $channel $channel_width \
    $channel 0 $channel_width 0 0 $channel_width 0 0 $pinless_channel_width] {
  set filter_left [snap_down [expr {$payload_left - $filter_gap - $filter_pair - 2 * $track_pitch_slack}] $site_width]
  set header_left [expr {$core_left + $header_inset}]
  set header_gap [expr {$filter_left - ($header_left + $header_pair)}]
  if {$header_gap >= $least_gap} {
    set layout [format "filter gap %g um, header inset %g um, %.3f um from header to filter" \
      $filter_gap $header_inset $header_gap]
    break
  }
}
if {$layout eq ""} { error "the south band is too short for the filter block and the header pair" }
puts "macro layout: $layout"

# Stacked macros stand one stack gap apart. The filter macro's supply stripes run to its top and bottom
# edges, so two of them abutting would put VDD of one against VSS of the other.
foreach row {0 1} {
  set y [expr {$core_bottom + $row * ($payload_height + $macro_stack_gap)}]
  set x $payload_left
  foreach pair {0 1} {
    set first [expr {4 * $row + 2 * $pair}]
    set x [place_pair [lindex $payload $first] [lindex $payload [expr {$first + 1}]] $x $y $channel $site_width]
  }
}
set payload_top [expr {$core_bottom + 2 * $payload_height + $macro_stack_gap}]

foreach row {0 1} {
  set y [expr {$core_bottom + $row * ($filter_height + $macro_stack_gap)}]
  place_pair [lindex $filter [expr {2 * $row}]] [lindex $filter [expr {2 * $row + 1}]] $filter_left $y $channel $site_width
}

set header_y [snap_down [expr {($core_bottom + $core_top - $header_height) / 2.0}] $row_height]
place_pair [lindex $header 0] [lindex $header 1] $header_left $header_y $channel $site_width

foreach inst [concat $payload $filter $header] { $inst setPlacementStatus FIRM }

# KEEP-OUT
set keepout [list [expr {$core_right - $keepout_size}] [expr {$core_top - $keepout_size}] $core_right $core_top]
if {[lindex $keepout 1] - $payload_top < $channel_width} {
  error "the payload macros reach within $channel_width um of the keep-out"
}
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1

# Rows are cut back from the keep-out, so neither cells, taps nor rails lie there. They end a little
# short of it, because a rail that ends right at the keep-out's obstruction breaks the M2 end-of-line
# keep-out rule.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $keep_y0 && [$box yMin] < $keep_y1 && [$box xMax] > $keep_x0} {
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set row_site [$row getSite]
    set spacing [$row getSpacing]
    set sites [expr {($keep_x0 - round($keepout_row_gap * $dbu) - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  }
}
set blockage [odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1]

# The top reaches the sensor in the keep-out on M1 to M4 across the core margin, so the block routes
# nothing on those layers from the keep-out to the north and east die edges.
set die [$block getDieArea]
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $keep_x0 $keep_y0 [$die xMax] [$die yMax]
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $row_halo -halo_width_y $row_halo

# PINS
# Every port is placed by the pin plan, bus bits in order along their edge and groups in the order of the
# data flow. The north edge east of the keep-out's west side and the east edge beside the keep-out stay
# empty, and no pin stands in front of a macro that is flush with the edge.
source [file dirname [info script]]/pins.tcl
set pin_groups [pin_plan_groups]
puts "pin plan: [pin_plan_complete $pin_groups] ports"

if {$pin_shapes ne ""} {
  # A grade that keeps another layout's pins takes their shapes from a list, whatever the places of
  # the macros, so that a macro may move without moving a pin.
  place_pins_from_shapes $pin_shapes
} else {
  proc macro_span {macros axis} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set low {}
    set high {}
    foreach inst $macros {
      set box [$inst getBBox]
      if {$axis eq "y"} {
        lappend low [expr {[$box yMin] / double($dbu)}]
        lappend high [expr {[$box yMax] / double($dbu)}]
      } else {
        lappend low [expr {[$box xMin] / double($dbu)}]
        lappend high [expr {[$box xMax] / double($dbu)}]
      }
    }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
  }

  proc run_length {names} { expr {([llength $names] - 1) * $::pin_pitch} }

  # Pins go at pitch from a first position on the layer's track grid, upwards or eastwards.
  proc place_run {edge names first} {
    set layer [expr {$edge in {west east} ? $::pin_layer_horizontal : $::pin_layer_vertical}]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {$edge in {west east}} {
      set origin [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
    } else {
      set origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
    }
    set first [expr {$origin + round(($first - $origin) / $::pin_track_pitch) * $::pin_track_pitch}]
    set index 0
    foreach name $names {
      set position [expr {$first + $index * $::pin_pitch}]
      switch $edge {
        west { set location [list 0 $position] }
        east { set location [list $::die_width $position] }
        south { set location [list $position 0] }
        north { set location [list $position $::die_height] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr index
    }
    expr {$first + ($index - 1) * $::pin_pitch}
  }

  # Groups of one edge follow each other a gap apart, starting from the given position.
  proc place_groups {edge groups first} {
    set position $first
    foreach {group names} $groups {
      set position [expr {[place_run $edge $names $position] + $::pin_group_gap}]
    }
    expr {$position - $::pin_group_gap}
  }

  proc groups_length {groups} {
    set length [expr {-$::pin_group_gap}]
    foreach {group names} $groups { set length [expr {$length + [run_length $names] + $::pin_group_gap}] }
    return $length
  }

  proc require_inside {edge group low high from to} {
    if {$low < $from || $high > $to} {
      error [format "pin plan: %s pins at %.3f to %.3f um leave the %s segment %.3f to %.3f um" $group $low $high $edge $from $to]
    }
    puts [format "pin plan: %s %s from %.3f to %.3f um" $edge $group $low $high]
  }

  # West: the ingress bus below the header pair, centred in the free edge.
  lassign [macro_span $header y] header_bottom header_top
  set west_groups [dict get $pin_groups west]
  set west_from $core_bottom
  set west_to [expr {$header_bottom - $row_halo}]
  set west_first [expr {($west_from + $west_to - [groups_length $west_groups]) / 2.0}]
  require_inside west ingress $west_first [place_groups west $west_groups $west_first] $west_from $west_to

  # East: the bytes of each payload row centred on that row, and the address and handshake above them.
  set keepout_bottom [lindex $keepout 1]
  set east_to [expr {$keepout_bottom - $row_halo}]
  set east_end 0
  foreach {group macros} [list egress_low [lrange $payload 0 3] egress_high [lrange $payload 4 7]] {
    set names [dict get $pin_groups east $group]
    lassign [macro_span $macros y] row_bottom row_top
    set first [expr {($row_bottom + $row_top - [run_length $names]) / 2.0}]
    set east_end [place_run east $names $first]
    require_inside east $group $first $east_end $row_bottom $row_top
  }
  set first [expr {$east_end + $pin_group_gap}]
  require_inside east egress_control $first [place_run east [dict get $pin_groups east egress_control] $first] \
    $first $east_to

  # South: the device port west of the filter block, centred in the free edge.
  lassign [macro_span $filter x] filter_left filter_right
  set south_groups [dict get $pin_groups south]
  set south_from $core_left
  set south_to [expr {$filter_left - $row_halo}]
  set south_first [expr {($south_from + $south_to - [groups_length $south_groups]) / 2.0}]
  require_inside south device $south_first [place_groups south $south_groups $south_first] $south_from $south_to

  # North: the three clocks at the middle, so the trunk reaches the port registers of the west, south and
  # east edges over about the same length. AXI lies west of them, the core reset, TAP and scan east.
  set clock_x [expr {$die_width / 2.0}]
  set clock_first [expr {$clock_x - $clock_pin_spacing}]
  foreach name [dict get $pin_groups north clocks] {
    place_run north [list $name] $clock_first
    set clock_first [expr {$clock_first + $clock_pin_spacing}]
  }
  set axi_groups [list axi_write [dict get $pin_groups north axi_write] axi_read [dict get $pin_groups north axi_read] \
    axi_reset [dict get $pin_groups north axi_reset]]
  set axi_first [expr {$clock_x - $clock_pin_spacing - $pin_group_gap - [groups_length $axi_groups]}]
  require_inside north axi $axi_first [place_groups north $axi_groups $axi_first] $core_left $clock_x
  set test_groups [list core_reset [dict get $pin_groups north core_reset] tap [dict get $pin_groups north tap] \
    scan [dict get $pin_groups north scan]]
  set test_first [expr {$clock_x + $clock_pin_spacing + $pin_group_gap}]
  require_inside north test $test_first [place_groups north $test_groups $test_first] $clock_x \
    [expr {[lindex $keepout 0] - $row_halo}]
}

# POWER GRID
source [file dirname [info script]]/pdn.tcl
require_supplies floorplan

# MACRO LEGALITY
require_legal_macros

# SAVE
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
