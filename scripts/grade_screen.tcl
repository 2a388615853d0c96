# Screening of a routed layout against a grade's constraints, in one mode at one corner a session.
# Reads DB, SPEF, SDC (a mode's entry file), CORNER (slow: setup, fast: hold) and OUT. Writes one line
# for each timed endpoint: its worst slack in ps, the capture clock, the endpoint and the start point
# of that worst path. scripts/grade_screen.py groups the lines into path classes.
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set delay [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {[llength $paths] == 0} { error "no timed path in $::env(SDC)" }
set handle [open $::env(OUT) w]
puts $handle "# [file tail $::env(SDC)] $::env(CORNER) $delay $::env(DB)"
set count 0
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set clock [get_property $path endpoint_clock]
  set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
  puts $handle [format "%.1f\t%s\t%s\t%s" [get_property $path slack] $clock_name \
    [get_full_name $end] [get_full_name $start]]
  incr count
}
close $handle
puts "screen: $count endpoints written to $::env(OUT)"
