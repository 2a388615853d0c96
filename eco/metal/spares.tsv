instance	pin	net	term
spare_csr_0_oai21_0	A1	_11718_	core read value, bit 1
spare_csr_0_oai21_0	A2	_11734_	ID address decode, or no read
spare_csr_0_oai21_0	B	_11735_	mapped read, not CONTROL, out of reset
spare_csr_0_oai21_0	Y	metal_rdata_1_load_n	read data bit 1 taken, inverted
spare_csr_0_aoi21_0	A1	_04512_	no read (read_busy inverted)
spare_csr_0_aoi21_0	A2	_00006_	read data bit 1 held, inverted
spare_csr_0_aoi21_0	B	metal_rdata_1_load_n	read data bit 1 taken, inverted
spare_csr_0_aoi21_0	Y	metal_rdata_1_next	next read data bit 1
u_csr.axi_rdata[1]$_SDFFE_PP0P_	D	metal_rdata_1_next	next read data bit 1
spare_test_0_aoi21_0	A1	_15876_	Capture-DR
spare_test_0_aoi21_0	A2	_15873_	IDCODE instruction
spare_test_0_aoi21_0	B	_21949_	old next IDCODE bit 28, inverted
spare_test_0_aoi21_0	Y	metal_idcode_28_next	next IDCODE bit 28, 0 at capture
u_tap.data_shift[28]$_DFFE_PN0P_	D	metal_idcode_28_next	next IDCODE bit 28, 0 at capture
spare_test_0_mux_0	A1	_15876_	Capture-DR
spare_test_0_mux_0	A2	_15873_	IDCODE instruction
spare_test_0_mux_0	B1	_15946_	old next IDCODE bit 29
spare_test_0_mux_0	B2	_15946_	old next IDCODE bit 29
spare_test_0_mux_0	Y	metal_idcode_29_next	next IDCODE bit 29, 1 at capture
u_tap.data_shift[29]$_DFFE_PN0P_	D	metal_idcode_29_next	next IDCODE bit 29, 1 at capture
