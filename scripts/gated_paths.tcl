# Gated macro paths: the worst path of each class at one corner, setup at SS (slow) or hold at FF
# (fast), in one mode, one corner a session. Reads DB, SPEF (empty before routing: placement
# estimates), SDC (a mode's entry file), CORNER (slow or fast) and OUT, and writes one line a macro
# or gate: class, object, startpoint, endpoint, slack in ps.
#   read_data    from a macro's read data pins into the logic
#   macro_inputs into a macro's enable, address, data and mask pins
#   gate_enable  into the enable of a clock gate that drives a macro clock pin through one buffer
#   clock_arrival the latest rising arrival of clk_core at each macro clock pin (in place of a slack)
# scripts/gated_paths.py compares two layouts' files.
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. flow setup.tcl]
set path_delay [dict get {slow max fast min} $::env(CORNER)]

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

set handle [open $::env(OUT) w]
set rows 0
proc worst {class object from to} {
  global handle rows path_delay
  set args [list -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  if {$from ne ""} { lappend args -from $from }
  if {$to ne ""} { lappend args -to $to }
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    puts $handle [format "%s\t%s\tnone\tnone\tunconstrained" $class $object]
  } else {
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    puts $handle [format "%s\t%s\t%s\t%s\t%.1f" $class $object \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack]
  }
  incr rows
}

set block [ord::get_db_block]
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set outputs {}
  set inputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin_name [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || $pin_name in {clk rclk wclk}} { continue }
    if {[$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} { continue }
    if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs "$name/$pin_name" } else { lappend inputs "$name/$pin_name" }
  }
  if {[llength $outputs] == 0 || [llength $inputs] == 0} { error "macro $name has no connected data pins" }
  worst read_data $name [get_pins $outputs] ""
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin_name [$mterm getName]
    if {$pin_name ni {clk rclk wclk}} { continue }
    set arrival [get_property [get_pins "$name/$pin_name"] arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at $name/$pin_name" }
    puts $handle [format "clock_arrival\t%s/%s\tclk_core\t%s/%s\t%.1f" $name $pin_name $name $pin_name $arrival]
    incr rows
  }
  worst macro_inputs $name "" [get_pins $inputs]
  incr macros
}

proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [drives_macro [$output getNet]]} { return 1 }
    }
  }
  return 0
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL" || ![drives_macro [$output getNet]]} { continue }
  worst gate_enable [$inst getName] "" [get_pins "[$inst getName]/ENA"]
  incr gates
}
close $handle
if {$macros == 0} { error "no macro found in $::env(DB)" }
puts "gated paths: $macros macros and $gates gates, $rows rows written to $::env(OUT)"
