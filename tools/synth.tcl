set top $::env(FLOW_TOP)
set out_dir $::env(FLOW_SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# LIBRARIES
# RVT first, so the time unit is picoseconds. The macros come last.
foreach flavour {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    read_liberty [lindex [lsort $lib] 0]
  }
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and scan flops, bare latches and the small x1p/xp sizes stay out of the mapping.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# SLVT on the critical paths only. A higher leakage price keeps it under its share of cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_PRICE)]

# SOURCES
# The make include passes the list it read from design.json or the list file, since the synthesis
# shell has no JSON package.
set files $::env(FLOW_RTL_FILES)
# Behavioural macro models are for simulation. The Liberty views stand for them here.
set sources {}
foreach file $files {
  if {![string match */models/* $file]} { lappend sources $file }
}
read_rtl -top $top {*}$sources

# REGISTERS
# Registers keep their RTL names and are never merged, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $::env(FLOW_RESETS)
if {$::env(SYNTH_CLOCK_GATING)} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}
set_thread_count $::env(THREADS)

# CONSTRAINTS AND MAPPING
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(FLOW_SDC)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.txt
report_cell_usage -flat
report_design_area
