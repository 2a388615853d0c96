set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# BUMP PADS
# A 16 um pad is taken, smaller than usual at a 50 um pitch, so the drop is
# not understated.
set pad_width 16.0
set pad_steps 4

# M9 STRAPS
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# FEED POINTS
# The flow lists one site for each bump. The pad lies over every M9 strap of
# its net that it crosses (three at the present pitch), so the feed points are
# spread along each of them over the pad width.
set points [dict create VDD {} VSS {}]
set handle [open $::env(BUMPS)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 4} continue
  lassign $line name layer x y
  set pad_left [expr {round(($x - $pad_width / 2) * $units)}]
  set pad_right [expr {round(($x + $pad_width / 2) * $units)}]
  set covered 0
  foreach strap [dict get $straps $name] {
    lassign $strap x0 y0 x1 y1
    if {$x1 < $pad_left || $x0 > $pad_right} continue
    incr covered
    set centre [expr {($x0 + $x1) / 2.0 / $units}]
    for {set step -$pad_steps} {$step <= $pad_steps} {incr step} {
      set along [expr {$y + $step * $pad_width / (2 * $pad_steps)}]
      if {$along * $units < $y0 || $along * $units > $y1} continue
      dict lappend points $name [list $centre $along]
    }
  }
  if {$covered == 0} { error "the $name bump at ($x, $y) covers no M9 strap of its net" }
}
close $handle

# The lines go to a file, because the console breaks lines longer than 4096 characters.
set handle [open $::env(SOURCES) w]
foreach name {VDD VSS} {
  set sorted [lsort -real -index 0 [lsort -real -index 1 [lsort -unique [dict get $points $name]]]]
  set text [lmap point $sorted { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $handle "sources.$name = \[[join $text {, }]\]"
  puts "sources.$name: [llength $sorted] points"
}
close $handle
