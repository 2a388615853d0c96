set flow_dir $::env(FLOW_DIR)
set top $::env(FLOW_TOP)
set handoff_dir $::env(HANDOFF_DIR)

read_db $flow_dir/final/$top.odb

# SUPPLY PINS
# The bumps land on the M9 straps, which the grid stage makes the VDD and VSS pins. An abstract
# without them cannot be joined to the top's bumps, so their absence stops the hand-off.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "the final layout has no $name pin" }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts "supply pin $name: [llength $layers] shapes on [lsort -unique $layers]"
}

# ABSTRACT
# Every occupied layer is closed over the die, so the top routes nothing through the block.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
