set handoff_dir $::env(HANDOFF_DIR)
set misses 0

proc miss {rule text} {
  incr ::misses
  puts "MISS $rule: $text"
}

# LIBRARIES AT SS
set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# The first Liberty read sets the time unit, and the SDC is in ps like the cell libraries, so the
# macros' Liberty in ns must come last.
foreach flavour {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLIST, CONSTRAINTS AND PARASITICS
read_verilog $handoff_dir/$top.v
link_design $top
tee -variable sdc_messages [list read_sdc $handoff_dir/$top.sdc]
if {[regexp -nocase {not found|matched no|no objects|error} $sdc_messages]} { miss sdc "the SDC names missing objects" }
read_spef $handoff_dir/$top.spef
set block [ord::get_db_block]
puts "netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Outputs that drive no load, such as the unused carry outputs of full adders, have no parasitics
# either and count as unannotated. Only a driver with a load is a miss.
tee -variable annotation {report_parasitic_annotation -report_unannotated}
set open_outputs 0
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} { continue }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net]]
  }
  if {$loads == 0} {
    incr open_outputs
  } else {
    incr unannotated
    if {$unannotated <= 10} { puts "driver without parasitics: $name" }
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported] || $reported != $open_outputs + $unannotated} {
  miss spef "the annotation report was not read in full"
}
puts "spef: $unannotated drivers with loads and no parasitics, $open_outputs outputs that drive no load"
if {$unannotated > 0} { miss spef "$unannotated nets without parasitics" }
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "netlist: worst setup slack %.1f ps at SS with the hand-off SDC and SPEF" $setup_slack]

# SCAN CHAINS
# Every entry must be a scan flop or lockup latch of the netlist, and the stated lengths must hold.
set chain_file [expr {[info exists ::env(HANDOFF_CHAINS)] ? $::env(HANDOFF_CHAINS) : "$handoff_dir/scan_chains.txt"}]
set handle [open $chain_file]
set chain -1
set chains {}
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)$} $line -> chain input output length]} {
    if {$input != $chain || $output != $chain} { miss chains "chain $chain uses scan_in\[$input\] and scan_out\[$output\]" }
    dict set stated $chain $length
    dict set counted $chain 0
    lappend chains $chain
    continue
  }
  if {$chain < 0 || ![regexp {^  (\S+)( \(lockup latch on (\S+)\))?$} $line -> name lockup lockup_clock]} {
    miss chains "unread line '$line'"
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss chains "chain $chain: $name is not in the netlist"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$lockup ne ""} {
    if {![string match DLL* $master]} { miss chains "chain $chain: lockup $name is a $master" }
    continue
  }
  if {![string match SDF* $master]} { miss chains "chain $chain: $name is a $master, not a scan flop" }
  dict incr counted $chain
}
close $handle
if {[llength $chains] != 16} { miss chains "[llength $chains] chains listed" }
foreach chain $chains {
  if {[dict get $counted $chain] != [dict get $stated $chain]} {
    miss chains "chain $chain lists [dict get $counted $chain] flops and states [dict get $stated $chain]"
  }
}
set lengths [lmap chain $chains { dict get $counted $chain }]
puts "chains: [llength $chains] chains, [tcl::mathop::+ {*}$lengths] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

if {$misses > 0} { error "$misses misses in the hand-off netlist" }
puts "PASS netlist: netlist, SDC, SPEF and chain list read back"
