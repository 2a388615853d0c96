yosys -import

read_rtlil $::env(FORMAL_OUT)/gold.il
delete =A:blackbox
read_rtlil $::env(FORMAL_OUT)/gate.il
delete =A:blackbox

# LEFT OUT
# The ports named in FORMAL_DROP_GOLD and FORMAL_DROP_GATE stop being ports, and the blacklist keeps
# their wires from being paired by name.
foreach port $::env(FORMAL_DROP_GOLD) {
  delete -port gold/w:$port
}
foreach port $::env(FORMAL_DROP_GATE) {
  delete -port gate/w:$port
}

equiv_make -blacklist $::env(FORMAL_OUT)/dropped.txt gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o $::env(FORMAL_OUT)/status.txt equiv_status
