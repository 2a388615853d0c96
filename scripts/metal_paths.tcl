# Worst paths through the logic of a metal-only ECO, in one mode at one corner a session. Reads DB,
# SPEF, MODE, CORNER (slow for setup, fast for hold), ENDPOINTS (register data pins), PORTS (outputs),
# NETS (nets that gained loads) and REPORT.
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints [file join [file dirname [info script]] .. constraints mode_$::env(MODE).sdc]
set_propagated_clock [all_clocks]

set delay [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
set handle [open $::env(REPORT) w]
puts $handle "# $::env(MODE) mode, $::env(CORNER) corner, $delay delay, $::env(DB)"

# One line an item: its kind, name, slack in ps and start point, or untimed
proc report_item {kind name option objects} {
  global delay handle
  set paths [find_timing_paths -path_delay $delay $option $objects -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $handle [format "%-8s %-40s %10s" $kind $name untimed]
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  puts $handle [format "%-8s %-40s %10.1f  from %s" $kind $name [get_property $path slack] $start]
}

foreach name $::env(ENDPOINTS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "no single pin $name" }
  report_item register $name -to $pin
}
foreach name $::env(PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} { error "no single port $name" }
  report_item port $name -to $port
}
foreach name $::env(NETS) {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} { error "no single net $name" }
  report_item net $name -through $net
}

# The worst path to each changed register, in full
foreach name $::env(ENDPOINTS) {
  puts $handle ""
  close $handle
  report_checks -path_delay $delay -to [get_pins $name] -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $::env(REPORT)
  set handle [open $::env(REPORT) a]
}
close $handle
