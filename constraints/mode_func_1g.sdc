# 1 GHz GRADE: clk_core 1000 ps and clk_axi 2000 ps in the functional and test modes; shift and tck
# keep their periods. The 900 MHz entry files leave the periods to srob.sdc.
set grade_core_period 1000
set grade_axi_period 2000
set mode func
source [file join [file dirname [info script]] srob.sdc]
