# PIN PLAN SETTINGS
# Pins stand two tracks apart on every edge, one track for the pin and one free beside it. The east edge
# sets this: 619 egress pins in the 87.7 um below the keep-out allow 0.142 um a pin, and three tracks
# (0.144 um) would not fit.
set pin_track_pitch 0.048
set pin_pitch [expr {2 * $pin_track_pitch}]
set pin_group_gap 0.96               ;# between groups of one edge
set clock_pin_spacing 2.0            ;# between the clock pins at the middle of the north edge

# Ports of a bus in bit order, or the one port of that name. A name that matches no port stops the flow,
# so the plan cannot drop a port without notice.
proc plan_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
    lappend bits "$name\[$index\]"
  }
  if {[llength $bits] == 0} { error "pin plan: no port $name" }
  return $bits
}

proc plan_group {args} {
  set names {}
  foreach name $args { lappend names {*}[plan_bits $name] }
  return $names
}

# GROUPS
# Each edge lists its groups in order along the edge: west and east from south to north, north and south
# from west to east. Payload macro k holds bytes 8k to 8k+7 of the egress data, so each byte goes out
# with its enable, and the bytes of macros 0 to 3 (the lower payload row) come before those of 4 to 7.
proc pin_plan_groups {} {
  set egress_low {}
  set egress_high {}
  for {set byte 0} {$byte < 64} {incr byte} {
    set lane [list "egr_be\[$byte\]"]
    for {set bit 0} {$bit < 8} {incr bit} { lappend lane "egr_data\[[expr {8 * $byte + $bit}]\]" }
    if {$byte < 32} { lappend egress_low {*}$lane } else { lappend egress_high {*}$lane }
  }
  set scan [plan_group scan_mode scan_en]
  for {set chain 0} {$chain < 16} {incr chain} { lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
  dict create \
    west [list ingress [plan_group ing_valid ing_ready ing_data]] \
    east [list egress_low $egress_low egress_high $egress_high \
      egress_control [plan_group egr_addr egr_valid egr_credit egr_active]] \
    south [list acknowledges [plan_group dev_ack_valid dev_ack_tag dev_ack_ready] \
      invalidations [plan_group dev_inv_valid dev_inv_addr dev_inv_tag dev_inv_credit] \
      notices [plan_group dev_ntc_valid dev_ntc_evict dev_ntc_way dev_ntc_addr dev_ntc_credit]] \
    north [list axi_write [plan_group axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb \
        axi_bvalid axi_bready axi_bresp] \
      axi_read [plan_group axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready axi_rdata axi_rresp] \
      axi_reset [plan_group rst_axi_n] \
      clocks [plan_group clk_axi clk_core tck] \
      core_reset [plan_group rst_core_n] \
      tap [plan_group trst_n tms tdi tdo] \
      scan $scan]
}

# Every port of the block must stand in exactly one group.
proc pin_plan_complete {groups} {
  set planned [dict create]
  dict for {edge edge_groups} $groups {
    foreach {group names} $edge_groups {
      foreach name $names {
        if {[dict exists $planned $name]} { error "pin plan: $name is in two groups" }
        dict set planned $name $group
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {![dict exists $planned [$bterm getName]]} { error "pin plan: port [$bterm getName] is in no group" }
  }
  return [dict size $planned]
}

# Pins from a list of shapes: port, layer, rectangle in database units and status a line, as
# scripts/pin_shapes.py writes it. Every signal port must be listed once, and every listed name must be
# a port.
proc place_pins_from_shapes {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set handle [open $file]
  set placed [dict create]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
    if {[llength $line] != 7} { error "pin shapes: unread line in $file: $line" }
    lassign $line name layer_name x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin shapes: $name is not a port" }
    if {[dict exists $placed $name]} { error "pin shapes: $name is listed twice" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "pin shapes: no layer $layer_name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    # The database calls a fixed place firm.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    dict set placed $name 1
  }
  close $handle
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {![dict exists $placed [$bterm getName]]} { error "pin shapes: port [$bterm getName] is not in $file" }
  }
  puts "pin plan: [dict size $placed] pins placed from the shapes in $file"
}
