set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_MODE_SDC)
set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set misses 0

proc miss {rule text} {
  incr ::misses
  puts "MISS $rule: $text"
}

# STANDALONE TEXT
# The file may hold SDC commands only. Anything that reads a file, calls a procedure or takes a
# variable would tie it to the project or to an installation.
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_disable_timing set_timing_derate set_driving_cell set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout
}
set handle [open $sdc_file]
set text [read $handle]
close $handle
set statements {}
set statement ""
foreach line [split $text \n] {
  if {$statement eq "" && [regexp {^\s*(#|$)} $line]} { continue }
  append statement $line \n
  if {[string index $line end] eq "\\"} { continue }
  set name [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
  # Names in braces, such as u_csr.axi_rdata[25]$_SDFFE_PP0P_, are taken literally.
  regsub -all {\{[^{}]*\}} $statement {{}} bare
  if {$name ni $sdc_commands} {
    miss text "$name is no SDC command: [string range [string trim $statement] 0 120]"
  } elseif {[regexp {\$|/opt/|\.tcl|\.sdc|\[(?!get_ports |get_pins |get_clocks |get_cells |get_nets |get_lib_cells |list )} $bare]} {
    miss text "a variable, file or call: [string range [string trim $statement] 0 120]"
  } elseif {$name eq "set_driving_cell" && [regexp -- {-library } $statement]} {
    miss text "a driving cell names a library of one corner: [string range [string trim $statement] 0 120]"
  }
  lappend statements [regsub -all {\\\n\s*} [string trim $statement] { }]
  set statement ""
}
puts "sdc $mode: [llength $statements] commands"

# LIBRARIES AT SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
# The SDC is in ps like the cell libraries, so the macros' Liberty in ns comes last.
foreach flavour {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLIST, CONSTRAINTS AND PARASITICS
read_verilog $::env(HANDOFF_DIR)/$top.v
link_design $top
if {[catch {tee -variable sdc_messages [list read_sdc $sdc_file]} failure]} {
  miss read "read_sdc stopped: $failure"
  set sdc_messages ""
}
foreach line [split $sdc_messages \n] {
  if {[regexp -nocase {warning|error|not found|matched no|no objects} $line]} { miss read "$line" }
}
read_spef $::env(HANDOFF_DIR)/$top.spef

set clocks [lsort [lmap clock [all_clocks] { get_property $clock name }]]
puts "sdc $mode: clocks $clocks"
if {$clocks ne {clk_axi clk_core tck}} { miss clocks "the mode defines {$clocks}, expected {clk_axi clk_core tck}" }

# GAPS
# An unconstrained endpoint is an output port or a data pin of a register, clock gate or macro that
# no clock times for setup, with the constants of the mode's case analysis left out. Recovery and
# removal pins are not counted. The resets change at any time and have no input delay, and the SDC
# must bound each of them with set_max_delay instead.
proc read_gaps {label} {
  tee -variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -generated_clocks -loops}
  set endpoints {}
  set heading ""
  foreach line [split $gaps \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count heading]} {
      if {[regexp {^unconstrained endpoints?} $heading]} {
        set stated $count
      } elseif {[regexp {^unclocked register/latch pins?} $heading]} {
        set unclocked_stated $count
      } elseif {![regexp {^input ports? missing set_input_delay} $heading]} {
        miss gaps "$label: [string trim $line]"
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      if {[regexp {^unconstrained endpoints?} $heading]} {
        lappend endpoints $name
      } elseif {[regexp {^unclocked register/latch pins?} $heading]} {
        lappend unclocked $name
      } elseif {![regexp {^input ports? missing} $heading]} {
        continue
      } elseif {$name ni $::env(FLOW_RESETS)} {
        miss gaps "$label: input $name has no input delay"
      } elseif {[llength [lsearch -all -glob $::statements "set_max_delay *-from *get_ports {$name}*"]] != 1} {
        miss gaps "$label: reset $name has neither an input delay nor one bound"
      }
    } elseif {[regexp {^\[WARNING STA-1521\] .* on pin (\S+)\.$} $line -> pin] && $pin in $::held_open} {
      continue
    } elseif {[string trim $line] ne ""} {
      miss gaps "$label: unread line '$line'"
    }
  }
  if {[info exists stated] && $stated != [llength $endpoints]} {
    miss gaps "$label: check_setup states $stated unconstrained endpoints and lists [llength $endpoints]"
  }

  # Spare flops have their clock pins tied low until a fix uses them, so they are the only
  # registers that may have no clock.
  if {[info exists unclocked_stated]} {
    if {![info exists unclocked] || $unclocked_stated != [llength $unclocked]} {
      miss gaps "$label: check_setup states $unclocked_stated unclocked register pins and lists [llength [expr {[info exists unclocked] ? $unclocked : {}}]]"
    } else {
      foreach pin $unclocked {
        if {![string match spare_*_flop_*/CLK $pin]} { miss gaps "$label: register pin $pin has no clock" }
      }
      puts "$label: [llength $unclocked] spare flops with their clock pins tied low"
    }
  }
  return $endpoints
}
set held_open {}
set as_read [read_gaps "as read"]
puts "sdc $mode: [llength $as_read] unconstrained endpoints as read"

# CLOCK GATES HELD OPEN
# OpenSTA passes no rising edge through an integrated clock gate whose enable the mode holds at 1,
# so the registers behind it launch and capture nothing in this session, although the gate passes
# every edge in the hardware. Such enables are taken as unknown here, which lets the edges through,
# and the gaps are read again. Only the endpoints still open then count.
sta::worst_slack_cmd max
foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
  foreach pin_name {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$pin_name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held_open [get_full_name $pin] }
  }
}
if {[llength $held_open] > 0} {
  puts "sdc $mode: clock gate enables held at 1: $held_open"
  set_logic_dc [get_pins $held_open]
  set unconstrained [lmap name [read_gaps "gates open"] { expr {$name in $held_open ? [continue] : $name} }]
} else {
  set unconstrained $as_read
}
puts "sdc $mode: [llength $unconstrained] unconstrained endpoints"
if {[llength $unconstrained] > 0} {
  miss gaps "[llength $unconstrained] unconstrained endpoints, among them [lrange $unconstrained 0 9]"
}

# PORTS THAT THE MODEL LEAVES OUT
# The timing model of the mode has no setup or hold check on these inputs and no clock-to-output arc
# on these outputs. The flat timing must have no such path either, or the model hides it.
if {[info exists ::env(HANDOFF_WITHOUT_ARCS)]} {
  set handle [open $::env(HANDOFF_WITHOUT_ARCS)]
  set left_out [lsearch -all -inline -not -exact [split [read $handle] \n] {}]
  close $handle
  foreach entry $left_out {
    if {![regexp {^(input|output) (\S+) (min|max)$} $entry -> direction name side]} {
      miss model "unread line '$entry'"
      continue
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      miss model "the model has a port $name that the netlist lacks"
    } elseif {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {$port ne "" && [llength $paths] > 0} {
      miss model "the model has no [dict get {min hold max setup} $side] arc on $name, but the flat timing has a path [expr {$direction eq "input" ? "from" : "to"}] it"
    }
  }
  puts "sdc $mode: [llength $left_out] port checks that the model leaves out, looked up in the flat timing"
}

# SLACK AT SS
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "sdc %s: worst slack at SS, setup %.1f ps, hold %.1f ps" $mode $setup_slack $hold_slack]

if {$misses > 0} { error "$misses misses in the $mode constraints" }
puts "PASS sdc $mode: standalone, every name found, no unconstrained endpoint"
