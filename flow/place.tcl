source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

# DESIGN
read_db $flow_dir/floorplan.odb
read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# FIRST PLACEMENT
# Only the positions of the flops matter here: the chains are stitched by them.
global_placement -skip_io -density 0.62 -pad_left 1 -pad_right 1

# SCAN CHAINS
scan_stitch_chains
global_connect
require_constrained

# PORT BUFFERS
# Every port that switches meets a buffer or an inverter first. Where an input reaches other cells,
# or an output leaves another cell, a buffer goes in beside the port and is kept out of later
# repairs. Clock ports are left to the tree.
set port_buffer_master BUFx4_ASAP7_75t_R
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} { continue }
  set bare 0
  set clock 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK"} { set clock 1 }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$direction && ![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare || $clock} { continue }
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_master \
    -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "port buffers: $port_buffers"

# FINAL PLACEMENT
global_placement -skip_io -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# SPARES
# A grade that names spare clusters gets them beside their units' registers before legalization.
if {[llength $spare_clusters] > 0} {
  source [file dirname [info script]]/spares.tcl
  insert_spare_clusters
}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
global_connect
require_supplies place
require_legal_macros

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $flow_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $flow_dir/place_timing.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# SAVE
write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
