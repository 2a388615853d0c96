# MODE SETTINGS
# The entry file of each mode sets mode before it reads this file.
set constraints [file dirname [info script]]
# GRADE
# The functional periods of the grade. The 900 MHz releases take the values below; the entry files
# of a faster grade set both before they read this file. Every bound below that is stated as one
# core or AXI period follows them.
if {![info exists grade_core_period]} { set grade_core_period 1111 }
if {![info exists grade_axi_period]} { set grade_axi_period 2222 }
switch -- $mode {
  func - capture - bist - tap - flow {
    set core_period $grade_core_period
    set axi_period $grade_axi_period
  }
  shift {
    set core_period 10000
    set axi_period 10000
  }
  default {
    error "srob.sdc: unknown mode '$mode'"
  }
}

source [file join $constraints srob_clocks.sdc]

# CASE ANALYSIS
if {$mode in {func capture bist tap}} {
  # scan_en is low outside shift. In shift it is a timed input, and the flow
  # leaves it free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

if {$mode in {func bist tap}} {
  # scan_mode is a static test pin, low in functional use. The flow leaves it
  # free, so that both sides of the muxes that it selects get repair.
  set_case_analysis 0 [get_ports scan_mode]
}

if {$mode in {shift capture}} {
  # scan_mode is high for the whole scan test.
  set_case_analysis 1 [get_ports scan_mode]
}

if {$mode eq "bist"} {
  set bist_registers [get_cells u_mbist.bist_mode*]
  if {[llength $bist_registers] != 1} {
    error "srob.sdc: expected one register u_mbist.bist_mode, found [llength $bist_registers]"
  }
  foreach pin [get_pins -of_objects $bist_registers -filter "direction == output"] {
    # A running BIST holds bist_mode high, which turns every macro wrapper to
    # its BIST ports. Functional paths into the macros are timed in func. The
    # kit's flops mostly give QN only, so the value follows the pin.
    set_case_analysis [expr {[$pin port_name] eq "QN" ? 0 : 1}] $pin
  }
}

# INTERFACES
source [file join $constraints srob_ports.sdc]
source [file join $constraints srob_resets.sdc]
source [file join $constraints srob_ingress.sdc]
source [file join $constraints srob_egress.sdc]
source [file join $constraints srob_device.sdc]
source [file join $constraints srob_axi.sdc]
source [file join $constraints srob_test.sdc]
