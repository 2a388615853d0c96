# Macro enable screen: the worst setup path into each macro enable pin of a layout, in one mode at SS,
# with its capture clock path expanded. Reads DB, SPEF (empty before routing: placement estimates),
# SDC (a mode's entry file) and OUT.
# scripts/enable_screen.py reads the reports and works out the slack that each path would have at a
# clock gate fed where the macro's clock buffer is fed.
set corners slow
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(DB)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  set ::sdc_file $::env(SDC)
  read_constraints_on_wires {estimate_parasitics -placement}
}

# read enable, write enable (register files), chip enable (filter RAMs)
set enable_pins {ren_in wen_in ce_in}
file delete -force $::env(OUT)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni $enable_pins || [$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins "[$inst getName]/$pin_name"]
    set handle [open $::env(OUT) a]
    puts $handle "=== [$inst getName]/$pin_name"
    close $handle
    report_checks -path_delay max -to $pin -format full_clock_expanded -digits 1 -fields {input_pin} >> $::env(OUT)
    incr count
  }
}
if {$count == 0} { error "no macro enable pin found in $::env(DB)" }

# enables of the clock gates that drive a macro clock pin through one buffer
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[$inst getMaster] ne "" && [[$inst getMaster] isBlock]} { return 1 }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [drives_macro [$output getNet]]} { return 1 }
    }
  }
  return 0
}

set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL" || ![drives_macro [$output getNet]]} { continue }
  set handle [open $::env(OUT) a]
  puts $handle "=== [$inst getName]/ENA"
  close $handle
  report_checks -path_delay max -to [get_pins "[$inst getName]/ENA"] -format full_clock_expanded -digits 1 \
    -fields {input_pin} >> $::env(OUT)
  incr gates
}
puts "enable screen: $count macro pins and $gates gates written to $::env(OUT)"
