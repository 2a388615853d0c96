# Worst setup and hold paths into the changed registers of an ECO, in the func mode, one corner a
# session. Reads DB, SPEF, CORNER (slow or fast), ENDPOINTS (register name patterns) and REPORT.
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints [file join [file dirname [info script]] .. constraints mode_func.sdc]
set_propagated_clock [all_clocks]

set pins {}
foreach pattern $::env(ENDPOINTS) {
  set found [get_pins -quiet $pattern/D]
  if {[llength $found] == 0} { error "no register data pin matches $pattern" }
  lappend pins {*}$found
}
set delay [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
set handle [open $::env(REPORT) w]
puts $handle "# [llength $pins] endpoints, func mode, $::env(CORNER) corner, $::env(DB)"
close $handle
report_checks -path_delay $delay -to $pins -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 >> $::env(REPORT)
report_checks -path_delay $delay -to $pins -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $::env(REPORT)
