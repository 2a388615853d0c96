set flow_dir $::env(FLOW_DIR)
set top $::env(FLOW_TOP)

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# SUPPLY PINS
# The bumps land on the M9 straps, which the grid stage makes the VDD and VSS pins. An abstract
# without them cannot be joined to the top's bumps, so their absence stops the hand-off.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "the final layout has no $name pin" }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts "supply pin $name: [llength $layers] shapes on [lsort -unique $layers]"
}

# KEEP-OUT
# The keep-out is the hard placement blockage at the north-east corner of the core, and the open
# region runs from it to the north and east die edges.
set die [$block getDieArea]
set core [$block getCoreArea]
set corner {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} { lappend corner $box }
}
if {[llength $corner] != 1} {
  error "[llength $corner] hard placement blockages end at the north-east corner of the core, expected the keep-out alone"
}
set keepout [lindex $corner 0]
set region [list [$keepout xMin] [$keepout yMin] [$die xMax] [$die yMax]]
lassign $region region_x0 region_y0 region_x1 region_y1

proc in_region {x0 y0 x1 y1} {
  expr {$x1 > $::region_x0 && $x0 < $::region_x1 && $y1 > $::region_y0 && $y0 < $::region_y1}
}

# Only the layers below M5 are open in the abstract.
proc low_layer {layer} {
  expr {[$layer getRoutingLevel] > 0 ? [$layer getRoutingLevel] < 5 : [string match {V[0-3]} [$layer getName]]}
}

set handle [open $flow_dir/handoff_keepout.txt w]
puts $handle "units [$block getDbUnitsPerMicron]"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $handle "keepout [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]"
puts $handle "region $region"

# SHAPES IN THE OPEN REGION
# Each shape of the block below M5 in the open region is listed, so the abstract can close the layer
# over it. A via closes the metal below and above it.
set found 0
proc list_shape {handle layers box source} {
  foreach layer $layers {
    puts $handle "shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $source"
    incr ::found
  }
}
proc via_layers {box} {
  if {[$box getTechVia] ne "NULL"} {
    set via [$box getTechVia]
  } else {
    set via [$box getBlockVia]
  }
  list [$via getBottomLayer] [$via getTopLayer]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![in_region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { continue }
      set layers [expr {[$box isVia] ? [via_layers $box] : [list [$box getTechLayer]]}]
      list_shape $handle [lmap layer $layers { expr {[low_layer $layer] ? $layer : [continue]} }] $box \
        "[$net getName]:special"
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![in_region [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { continue }
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    list_shape $handle [lmap layer $layers { expr {[low_layer $layer] ? $layer : [continue]} }] $shape \
      "[$net getName]:wire"
  }
}
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![in_region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { continue }
  list_shape $handle [lmap name {M1 M2 M3 M4} { $tech findLayer $name }] $box "[$inst getName]:cell"
}
close $handle
set dbu [$block getDbUnitsPerMicron]
puts [format "keep-out: %.3f x %.3f um, %d block shapes below M5 in the open region" \
  [expr {[$keepout dx] / double($dbu)}] [expr {[$keepout dy] / double($dbu)}] $found]

# ABSTRACT
# The router closes every layer in use over the die. Its OBS is written again from the keep-out
# file, and its PINs are kept.
write_abstract_lef -bloat_occupied_layers $flow_dir/handoff_router.lef
