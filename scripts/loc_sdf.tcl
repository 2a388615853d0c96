set corners [list $::env(LOC_CORNER)]
source [file join [file dirname [info script]] .. flow setup.tcl]

read_def $::env(LOC_DEF)
read_constraints $sdc_file
read_spef $::env(LOC_SPEF)
write_sdf -divider . -digits 4 $::env(LOC_SDF)
