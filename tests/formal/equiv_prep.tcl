yosys -import
source [file join [file dirname [info script]] read_design.tcl]

yosys proc
flatten
memory
opt_clean
write_json $::env(FORMAL_OUT)/$::env(FORMAL_NAME)_boxes.json

# CUT POINTS
# Every register becomes an input for its state and an output for its next state, and every box an
# output for each of its inputs and an input for each of its outputs.
async2sync
dffunmap
expose -evert-dff t:\$dff
expose -evert t:*
opt_clean
yosys rename $::env(FORMAL_TOP) $::env(FORMAL_NAME)
write_rtlil $::env(FORMAL_OUT)/$::env(FORMAL_NAME).il
