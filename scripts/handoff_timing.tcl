set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# One corner per session, because a generated view takes its clock-to-output from every corner
# that is loaded.
set corners [list $corner]
source flow/setup.tcl
set process [dict get {slow SS typical TT fast FF} $corner]

# DESIGN AND PARASITICS
# The SDC is the final one less its set_driving_cell lines. A driving cell on the clock port
# would be counted into every arc of the model, and the top drives the pins itself.
read_db $flow_dir/final/$top.odb
read_constraints $::env(HANDOFF_SDC)
read_spef $flow_dir/final/$top.spef
set clocks [lsort [lmap clock [all_clocks] { get_property $clock name }]]
if {$clocks ne {clk_axi clk_core tck}} { error "the view SDC defines the clocks {$clocks}" }

# TIMING MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${top}_[string tolower $process] -cell_name $top \
  $handoff_dir/${top}_[string tolower $process].lib
