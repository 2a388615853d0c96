# CLOCKS
# clk_axi is divided from clk_core outside the block, and the two rise
# together at the pins. Both are primary clocks on their own ports with the
# same origin, so paths between them are timed as synchronous. A generated
# clock would find no path from its master inside the block.
create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk_core]
create_clock -name clk_axi -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports clk_axi]
create_clock -name tck -period 20000 -waveform {0 10000} [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, which is timed at every corner with a
# wider derate.
set typical_only_macros [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late 1.10 -cell_delay $typical_only_macros
