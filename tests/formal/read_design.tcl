yosys -import

# BOXES
# Only the pin directions are taken from the libraries and from the sources in FORMAL_BOXES (the macro
# models, then any wrappers), in that order, so that a wrapper finds its macro as a box. They are read
# without initial blocks, which hold the simulator's fault plusargs.
foreach lib $::env(FORMAL_LIBS) {
  read_liberty -lib $lib
}
set boxes [lmap source $::env(FORMAL_BOXES) {file rootname [file tail $source]}]
set sources [lmap source $::env(FORMAL_FILES) {
  if {[file rootname [file tail $source]] in $boxes} continue
  set source
}]
foreach box $boxes source $::env(FORMAL_BOXES) {
  read_slang --ignore-initial --ignore-assertions --top $box $source {*}$sources
  blackbox $box
}

# DESIGN
# The RTL's own concurrent assertions are left out, since read_slang takes no implication.
read_slang --ignore-assertions --top $::env(FORMAL_TOP) {*}$sources
hierarchy -check -top $::env(FORMAL_TOP)
