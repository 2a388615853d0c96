set handoff_dir $::env(HANDOFF_DIR)
set top $::env(FLOW_TOP)
set platform $::env(PLATFORM_DIR)
set lef_file [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff_dir/$top.lef"}]
set misses 0

proc miss {rule text} {
  incr ::misses
  puts "MISS $rule: $text"
}

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "$lef_file holds no macro $top" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "lef: %s is %.3f x %.3f um, class %s" $top \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [$master getType]]
set lef_pins [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$type in {POWER GROUND}} {
    dict set supplies $name [list $type $shapes]
  } else {
    dict set lef_pins $name [list [string tolower [$mterm getIoType]] $shapes]
  }
}
puts "lef: [dict size $lef_pins] signal pins"

# SUPPLY PINS
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    miss supply "no $name pin in the abstract"
    continue
  }
  lassign [dict get $supplies $name] found shapes
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  puts "lef: $name ($found) has [llength $shapes] shapes on $layers"
  if {$found ne $type || $layers ne "M9" || [llength $shapes] == 0} {
    miss supply "$name is $found on {$layers}, expected $type on M9"
  }
}
if {[dict size $supplies] != 2} { miss supply "supply pins [dict keys $supplies]" }

# TIMING MODELS
# One model for each mode that the top times and each corner, named like srob_func_ss
foreach library $::env(HANDOFF_MODELS) {
  set lib_file $handoff_dir/$library.lib
  read_liberty $lib_file
  if {[llength [get_lib_cells -quiet $library/$top]] != 1} {
    miss liberty "$lib_file has no cell $top"
    continue
  }
  set lib_pins [dict create]
  foreach pin [get_lib_pins $library/$top/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} { continue }
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  set missing {}
  set extra {}
  set turned {}
  dict for {name entry} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      lappend missing $name
    } elseif {[dict get $lib_pins $name] ne [lindex $entry 0]} {
      lappend turned $name
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} { lappend extra $name }
  }
  puts "liberty: $library has [dict size $lib_pins] pins"
  if {[llength $missing] > 0} { miss pins "$library lacks [llength $missing] LEF pins: [lrange $missing 0 9]" }
  if {[llength $extra] > 0} { miss pins "$library has [llength $extra] pins not in the LEF: [lrange $extra 0 9]" }
  if {[llength $turned] > 0} { miss pins "$library gives other directions for [lrange $turned 0 9]" }

  # Every clock port must be a clock of the model.
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  foreach clock {clk_core clk_axi tck} {
    if {![regexp "pin\\(\"$clock\"\\) \{\\s*direction : input;\\s*clock : true;" $text]} {
      miss liberty "$clock is not a clock pin in $library"
    }
  }
  puts "liberty: $library has [regexp -all {timing\(\)} $text] timing groups"
}

# PIN ORDER
# Each row must name a LEF pin once, and its point must lie on that pin's shape and layer.
set handle [open $handoff_dir/${top}_pins.csv]
set header [gets $handle]
if {$header ne "port,direction,edge,layer,x_um,y_um"} { miss order "header is '$header'" }
set listed [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name direction edge layer x y
  if {[dict exists $listed $name]} { miss order "$name is listed twice" }
  dict set listed $name $edge
  if {![dict exists $lef_pins $name]} {
    miss order "$name is not a LEF pin"
    continue
  }
  lassign [dict get $lef_pins $name] lef_direction shapes
  if {$direction ne $lef_direction} { miss order "$name is $direction, the LEF says $lef_direction" }
  set x_units [expr {round($x * $dbu)}]
  set y_units [expr {round($y * $dbu)}]
  set on_shape 0
  foreach shape $shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$shape_layer eq $layer && $x_units >= $x0 && $x_units <= $x1 && $y_units >= $y0 && $y_units <= $y1} {
      set on_shape 1
    }
  }
  if {!$on_shape} { miss order "$name at $x $y on $layer is off its LEF shape" }
}
close $handle
dict for {name entry} $lef_pins {
  if {![dict exists $listed $name]} { miss order "$name is missing from the pin order" }
}
set per_edge [dict create]
dict for {name edge} $listed { dict incr per_edge $edge }
puts "order: [dict size $listed] pins ([join [lmap {edge count} $per_edge { list $edge $count }] {, }])"

if {$misses > 0} { error "$misses misses in the hand-off views" }
puts "PASS views: LEF, [llength $::env(HANDOFF_MODELS)] timing models and the pin order agree"
