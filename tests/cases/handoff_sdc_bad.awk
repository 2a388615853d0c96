# Written mode SDC with faults: fault=port adds an input delay on a port that the block does not
# have, fault=clock drops the definition of tck, and fault=rules sources a file, computes a load,
# names the slow library in a driving cell and drops the bound of rst_axi_n.
fault == "clock" && /^create_clock -name tck / { next }
fault == "rules" && /^set_max_delay .*\\$/ { held = $0; next }
held != "" {
  if ($0 !~ /get_ports \{rst_axi_n\}/) print held
  held = ""
  if ($0 ~ /get_ports \{rst_axi_n\}/) next
}
fault == "rules" && /^set_driving_cell / && !named {
  sub(/^set_driving_cell /, "set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 ")
  named = 1
}
{ print }
END {
  if (fault == "port") print "set_input_delay 100.0000 -clock [get_clocks {clk_core}] -max [get_ports {egr_spare}]"
  if (fault == "rules") {
    print "source /opt/signoff/sdc.tcl"
    print "set_load [expr {2 * 2.5}] [get_ports {egr_valid}]"
  }
}
