# Static drop estimate of one supply net, for planning the grid. It is not the sign-off's check: that
# one judges the final layout with its own workload. This one reads a layout (DB), instance powers from
# a table (POWER_TSV: instance, cell, ..., total watts in the last column), scales the cells' power by
# CELL_SCALE and adds MACRO_MW (master=mW pairs) to each macro of that master, feeds the net at the
# bump sites of BUMPS (net, layer, x, y a line) over three straps of a 16 um pad, nine points 2 um
# apart on each, and writes the worst drop. LOW_LAYERS names layers and cut layers whose resistance is
# set near zero, to find how much of the drop each layer takes.
set corners {typical}
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(NET)
set volts 0.7

# The kit's sheet and cut resistances, in ohms a square and ohms a cut
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
set low_layers [expr {[info exists ::env(LOW_LAYERS)] ? $::env(LOW_LAYERS) : ""}]
dict for {layer value} $ohms {
  if {$layer in $low_layers} { set value 1e-4 }
  [$tech findLayer $layer] setResistance $value
}

# POWERS
set cell_scale $::env(CELL_SCALE)
set macro_mw [dict create {*}[string map {= " "} $::env(MACRO_MW)]]
set handle [open $::env(POWER_TSV)]
gets $handle
set total 0.0
set set_count 0
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  set watts [expr {[lindex $fields end] * $cell_scale}]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} { set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}] }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr set_count
}
close $handle
puts [format "ir estimate: %d instances, %.2f mW" $set_count [expr {$total * 1e3}]]

# SOURCES
set vsrc $::env(OUT_DIR)/$net_name.vsrc
set out [open $vsrc w]
set handle [open $::env(BUMPS)]
set pitch [expr {50.0 / 9}]
while {[gets $handle line] >= 0} {
  lassign $line net layer x y
  if {$net ne $net_name} { continue }
  foreach dx [list [expr {-$pitch}] 0 $pitch] {
    for {set i -4} {$i <= 4} {incr i} {
      puts $out [format "%.3f, %.3f, 1.75, %.3f" [expr {$x + $dx}] [expr {$y + 2 * $i}] [expr {$net eq "VSS" ? 0 : $volts}]]
    }
  }
}
close $handle
close $out

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $::env(OUT_DIR)/$net_name.voltage.csv
