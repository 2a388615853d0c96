source [file join [file dirname [info script]] .. flow setup.tcl]

# Wire length of the signal nets on each routing layer inside a box, against the length that the
# layer's tracks offer there. The boxes are given as "name x0 y0 x1 y1" in um, separated by ";".
set def_file $::env(USAGE_DEF)
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc overlap {low high from to} {
  expr {max(0, min($high, $to) - max($low, $from))}
}

foreach entry [split $::env(USAGE_BOXES) ";"] {
  lassign [string trim $entry] name x0 y0 x1 y1
  if {$y1 eq ""} { error "box '$entry' needs a name and four coordinates" }
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
  set used [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {1} {
      set shape [odb::dbShape]
      if {![$shapes next $shape]} { break }
      if {[$shape isVia]} { continue }
      set layer [[$shape getTechLayer] getName]
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      if {$width >= $height} {
        if {[$shape yMax] <= $by0 || [$shape yMin] >= $by1} { continue }
        set length [overlap [$shape xMin] [$shape xMax] $bx0 $bx1]
      } else {
        if {[$shape xMax] <= $bx0 || [$shape xMin] >= $bx1} { continue }
        set length [overlap [$shape yMin] [$shape yMax] $by0 $by1]
      }
      dict incr used $layer $length
    }
  }
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set capacity [expr {double($by1 - $by0) / $pitch * ($bx1 - $bx0)}]
    } else {
      set capacity [expr {double($bx1 - $bx0) / $pitch * ($by1 - $by0)}]
    }
    set length [expr {[dict exists $used $layer_name] ? [dict get $used $layer_name] : 0}]
    puts [format "usage %s %s: %.1f um of wire, %.1f%% of the tracks" $name $layer_name \
      [expr {$length / double($dbu)}] [expr {100.0 * $length / $capacity}]]
  }
}
