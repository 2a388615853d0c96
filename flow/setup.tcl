set flow_dir $::env(FLOW_DIR)
set top $::env(FLOW_TOP)
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(FLOW_SDC)

# FLOORPLAN SETTINGS
set target_utilization 0.54
set aspect_ratio 1.4                 ;# die width over height
set channel_width 14.0               ;# between facing macros and from macros to the core edge
set pinless_channel_width 10.0       ;# between macro edges without pins
set track_pitch_slack 0.048          ;# largest move that puts a macro's pins on the M4 and M5 tracks
set macro_stack_gap 0.096            ;# two M4 tracks between stacked macros, over the 0.072 wide-metal spacing
set keepout_row_gap 0.108            ;# two sites between the row ends and the keep-out
set keepout_size 30.0                ;# north-east corner, no cells
set keepout_open_layer M5            ;# lowest layer that may cross the keep-out
set core_margin 1.08
set row_halo 1.08                    ;# rows kept off macro edges
set macro_grid_halo 0.27             ;# inside the row halo, so the straps reach the rails beside a macro
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_shapes {}                    ;# a list of pin shapes to keep, else the pin plan of flow/pins.tcl

# ROUTING SETTINGS
set signal_layers M2-M7
set clock_layers M4-M7
set supply_only_layers {M8 M9}
# Each threshold flavour sits in its own implant, so every flavour needs fillers of its own.
set filler_masters {}
foreach flavour {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# SCAN SETTINGS
set scan_chain_count 16
set scan_boundary_chains 4
set scan_flop_map {DFFHQNx SDFHx DFFLQNx SDFLx}
set scan_excluded {u_tap.* u_tap/* *sync_stage1*}
set lockup_master DLLx1_ASAP7_75t_R
set scan_chain_file $flow_dir/scan_chains.txt

# SPARE SETTINGS
# The set of each spare cluster, its tie cell, and the clusters: units, label and count. The clusters
# are empty unless a grade's settings name them, since releases 1.0 to 1.2 got theirs by ECO.
set spare_set {
  INVx2_ASAP7_75t_R inv 2
  BUFx2_ASAP7_75t_R buf 2
  NAND2x1_ASAP7_75t_R nand2 2
  NOR2x1_ASAP7_75t_R nor2 2
  AOI21x1_ASAP7_75t_R aoi21 1
  OAI21x1_ASAP7_75t_R oai21 1
  AO22x1_ASAP7_75t_R mux 1
  XOR2x1_ASAP7_75t_R xor2 1
  DFFHQNx1_ASAP7_75t_R flop 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clusters {}

# GRADE SETTINGS
# A grade built in a flow folder of its own names a settings file in FLOW_SETTINGS, which changes
# values above and those that a stage sets for itself. Each stage calls apply_grade_settings after
# its own settings, and flow_stage names the stage's script for settings of one stage only.
proc apply_grade_settings {} {
  set ::flow_stage [file rootname [file tail [info script]]]
  if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(FLOW_SETTINGS)]
  }
}
apply_grade_settings

# LIBRARIES
# Floorplan and placement time the slow corner alone. From the clock tree on, a stage sets corners to
# {slow fast} before it sources this file, so repair sees hold at FF too. The macros have one view,
# which serves every corner.
if {![info exists corners]} { set corners {slow} }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
set corner_option {}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  if {[llength $corners] > 1} { set corner_option [list -corner $corner] }
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty {*}$corner_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(FLOW_MACROS) {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}

# Constraints are read strictly: a name that matches nothing stops the flow.
proc read_constraints {file} {
  tee -variable ::sdc_messages [list read_sdc $file]
  set misses [regexp -all -line -inline {^.*(?:not found|matched no|no objects).*$} $::sdc_messages]
  if {[llength $misses] > 0} {
    error "constraints name objects that do not exist:\n[join $misses \n]"
  }
}

# Behind the tree, port delays count from a register near the mean clock arrival, which the SDC
# picks when it is read. So it is read once the wires are known, and the wires are taken again after
# it, because the SDC also sets the port loads.
proc read_constraints_on_wires {parasitics} {
  {*}$parasitics
  set ::clock_tree_built 1
  read_constraints $::sdc_file
  set_propagated_clock [all_clocks]
  {*}$parasitics
}

# An unconstrained endpoint or unclocked register stops the flow.
proc require_constrained {} {
  tee -variable ::setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  if {[regexp -nocase {warning|unconstrained|unclocked} $::setup_messages]} {
    error "check_setup found gaps:\n$::setup_messages"
  }
}

# Every supply pin must be on its net, and both nets must be whole.
proc require_supplies {stage} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open > 0} { error "$open supply pins are unconnected" }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# Macros lie inside the die, on the manufacturing grid, unrotated and apart.
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} { error "macro [$inst getName] is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX MY}} { error "macro [$inst getName] is rotated ([$inst getOrient])" }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
}

# PARASITICS
# The platform gives M8 and M9 no resistance, and the supply straps there would then look ideal.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.15
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.15
