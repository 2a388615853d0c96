yosys -import
source [file join [file dirname [info script]] read_design.tcl]

yosys proc
flatten
opt_clean
write_json $::env(FORMAL_OUT)/srob_flat.json
write_rtlil $::env(FORMAL_OUT)/srob_flat.il
