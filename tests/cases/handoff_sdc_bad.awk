# Written mode SDC with one fault: fault=port adds an input delay on a port that the block does not
# have, fault=clock drops the definition of tck.
fault == "clock" && /^create_clock -name tck / { next }
{ print }
END {
  if (fault == "port") print "set_input_delay 100.0000 -clock [get_clocks {clk_core}] -max [get_ports {egr_spare}]"
}
