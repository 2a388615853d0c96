# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# MEAN CLOCK ARRIVAL
# Port delays count from the mean arrival of each clock at its registers once
# the tree is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]
set test_outside [at_mean_arrival tck]
