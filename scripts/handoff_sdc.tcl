set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

# The ECO stage's two corners, so that each port delay takes its reference register as the final
# SDC does
set corners {slow fast}
source flow/setup.tcl
# A grade names the suffix of its own entry files, as in mode_func_1g.sdc.
set sdc_file constraints/mode_$mode$::env(HANDOFF_SDC_SUFFIX).sdc

# DESIGN AND CONSTRAINTS
read_db $::env(HANDOFF_ODB)
read_constraints_on_wires [list read_spef $::env(HANDOFF_SPEF)]

# FLAT CONSTRAINTS
# The driving cells are written with the library of the slow corner, which a session at another
# corner does not have. They lose that library name, so each corner finds the cell in its own.
set written $handoff_dir/${top}_$mode.sdc
write_sdc -digits 4 $written.tmp
set handle [open $written.tmp]
set text [read $handle]
close $handle
set handle [open $written w]
puts -nonewline $handle [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
close $handle
file delete $written.tmp
puts "sdc $mode: [regexp -all -line {^set_driving_cell } $text] driving cells, [regexp -all -line {^set_case_analysis } $text] constants"
