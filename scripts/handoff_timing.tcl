set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# One corner per session, because a generated model takes its clock-to-output from every corner
# that is loaded.
set corners [list $corner]
source flow/setup.tcl
set process [string tolower [dict get {slow SS typical TT fast FF} $corner]]
set library ${top}_${mode}_$process

# DESIGN AND PARASITICS
# The SDC is the mode's flat one less its set_driving_cell lines. A driving cell on the clock port
# would be counted into every arc of the model, and the top drives the pins itself.
read_db $::env(HANDOFF_ODB)
read_constraints $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)
set clocks [lsort [lmap clock [all_clocks] { get_property $clock name }]]
if {$clocks ne {clk_axi clk_core tck}} { error "the model SDC defines the clocks {$clocks}" }

# TIMING MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $library -cell_name $top $handoff_dir/$library.lib
