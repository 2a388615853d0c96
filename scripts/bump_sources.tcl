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

foreach name {VDD VSS} {
  set columns {}
  set rows {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq "M9"} { lappend columns $span }
      if {$layer eq "M8"} { lappend rows $span }
    }
  }

  # A bump sits where an M8 and an M9 strap of its net cross.
  set points {}
  foreach column $columns {
    lassign $column x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      if {$x >= $rx0 && $x <= $rx1 && $y >= $y0 && $y <= $y1} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $units}] [expr {double($y) / $units}]]
      }
    }
  }
  puts "sources.$name = \[[join [lsort -unique $points] {, }]\]"
}
