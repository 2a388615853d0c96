# GRID SETTINGS
set bump_pitch 50.0                  ;# between bumps of one net
set strap_pitch [expr {$bump_pitch / 9}]
# M8 and M9 want two cuts a via from 1.805 um of width, and 1.0 um between wide straps.
set strap_width 1.75
# The VDD crossing nearest this point takes the first VDD bump, which gives 8 VDD and 9 VSS bumps.
set vdd_bump_origin {11.0 36.0}
# M5 to M7 straps of each net: width, spacing from the VDD strap to the VSS strap, pitch and offset
set core_straps {
  M5 0.12 0.072 2.16 1.0
  M6 0.288 0.096 4.32 1.0
  M7 0.544 0.32 8.64 2.0
}
apply_grade_settings

# NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The bumps stand 50 um apart for each net, VDD and VSS alternating, so the VSS bumps sit 25 um off
# the VDD bumps in x and y. Under them M8 and M9 carry a mesh with a strap of each net every ninth of
# the bump pitch, VSS half a pitch from VDD, which puts a strap of the right net under every bump.
# M8 and M9 carry no signals, so the straps take as much of them as the spacing rule for wide metal
# leaves. A strap under the bumps alone (one per net every 50 um) would leave M9, at 0.4 ohm a square,
# with about 12 ohm a square for each net. The strap ends on M9 are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer_name width spacing pitch offset} $core_straps {
  add_pdn_stripe -grid core -layer $layer_name -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach layer_name {M8 M9} {
  add_pdn_stripe -grid core -layer $layer_name -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset 1.0
}

# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing of the kit.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Macro supply pins run along M4 across the whole macro, so M5 straps over them join the core grid.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# BUMPS
# The VDD bumps sit on VDD strap crossings 50 um apart from the first VDD bump, and the VSS bumps on
# the VSS crossings 25 um off those in x and y. The list goes to the floorplan's folder for the power
# sources of the sign-off configuration.
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} { continue }
      if {$layer_name eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  lsort -integer -unique $centres
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bump_units [expr {round($bump_pitch * $dbu)}]
proc nearest {values target} {
  lindex [lsort -real -index 0 [lmap value $values {list [expr {abs($value - $target)}] $value}]] 0 1
}
set x_origin [nearest [strap_centres VDD M9] [expr {[lindex $vdd_bump_origin 0] * $dbu}]]
set y_origin [nearest [strap_centres VDD M8] [expr {[lindex $vdd_bump_origin 1] * $dbu}]]
# A strap counts as under a bump site when it lies within a quarter of the strap pitch of it, since
# straps snap to the M8 and M9 tracks.
proc on_bump_site {position origin shift bump_units reach} {
  set offset [expr {$position - $origin - $shift}]
  expr {abs($offset - round(double($offset) / $bump_units) * $bump_units) < $reach}
}
set reach [expr {round($strap_pitch / 4 * $dbu)}]
set bump_file [open $flow_dir/bumps.txt w]
set bump_count 0
foreach net_name {VDD VSS} shift [list 0 [expr {$bump_units / 2}]] {
  foreach x [strap_centres $net_name M9] {
    if {![on_bump_site $x $x_origin $shift $bump_units $reach]} { continue }
    foreach y [strap_centres $net_name M8] {
      if {![on_bump_site $y $y_origin $shift $bump_units $reach]} { continue }
      puts $bump_file [format "%s M9 %.3f %.3f" $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr bump_count
    }
  }
}
close $bump_file
puts "bumps: $bump_count sites in $flow_dir/bumps.txt"
