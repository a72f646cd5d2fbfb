instance	pin	net
spare_reg_core_NAND2x1_0	A	u_reg_core._0719_
spare_reg_core_NAND2x1_0	B	u_reg_core._0945_
spare_reg_core_NAND2x1_0	Y	secure_ctrl_write_n
spare_reg_core_NAND2x2_0	A	u_reg_core._0551_
spare_reg_core_NAND2x2_0	B	u_reg_core._0546_
spare_reg_core_NAND2x2_0	Y	secure_allowed_n
spare_reg_core_NOR2x1_0	A	secure_ctrl_write_n
spare_reg_core_NOR2x1_0	B	secure_allowed_n
spare_reg_core_NOR2x1_0	Y	secure_load
spare_reg_core_OR2x2_0	A	secure_ctrl_write_n
spare_reg_core_OR2x2_0	B	secure_allowed_n
spare_reg_core_OR2x2_0	Y	secure_load_n
spare_reg_core_INVx2_0	A	_13694_
spare_reg_core_INVx2_0	Y	wdata1_n
spare_reg_core_OAI22x1_0	A1	secure_load_n
spare_reg_core_OAI22x1_0	A2	wdata1_n
spare_reg_core_OAI22x1_0	B1	secure_load
spare_reg_core_OAI22x1_0	B2	spare_reg_core_SDFHx1_0_qn
spare_reg_core_OAI22x1_0	Y	secure_hold
spare_reg_core_AND2x2_0	A	secure_hold
spare_reg_core_AND2x2_0	B	net18095
spare_reg_core_AND2x2_0	Y	secure_next
spare_reg_core_SDFHx1_0	D	secure_next
spare_reg_core_XOR2x1_0	A	_13694_
spare_reg_core_XOR2x1_0	B	spare_reg_core_SDFHx1_0_qn
spare_reg_core_XOR2x1_0	Y	secure_same
spare_reg_core_NOR2x2_0	A	secure_ctrl_write_n
spare_reg_core_NOR2x2_0	B	secure_same
spare_reg_core_NOR2x2_0	Y	secure_change
spare_reg_core_AOI22x1_0	A1	u_reg_core._1282_
spare_reg_core_AOI22x1_0	A2	u_reg_core._1282_
spare_reg_core_AOI22x1_0	B1	secure_change
spare_reg_core_AOI22x1_0	B2	secure_allowed_n
spare_reg_core_AOI22x1_0	Y	access_err_next_n
spare_reg_core_INVx1_0	A	access_err_next_n
spare_reg_core_INVx1_0	Y	access_err_next
u_reg_core.access_err$_DFFE_PP_	D	access_err_next
spare_miss_tracker_AOI22x1_11	A1	u_reg_core._0925_
spare_miss_tracker_AOI22x1_11	A2	u_reg_core._0925_
spare_miss_tracker_AOI22x1_11	B1	u_reg_core._0945_
spare_miss_tracker_AOI22x1_11	B2	secure_east1
spare_miss_tracker_AOI22x1_11	Y	read_bit1_clear
spare_miss_tracker_NAND2x1_11	A	u_reg_core._0539_
spare_miss_tracker_NAND2x1_11	B	_10445_
spare_miss_tracker_NAND2x1_11	Y	read_capture_n
spare_miss_tracker_INVx1_11	A	u_reg_core._1303_
spare_miss_tracker_INVx1_11	Y	access_rdata1_old_n
spare_miss_tracker_OAI22x1_11	A1	access_rdata1_old_n
spare_miss_tracker_OAI22x1_11	A2	access_rdata1_old_n
spare_miss_tracker_OAI22x1_11	B1	read_capture_n
spare_miss_tracker_OAI22x1_11	B2	read_bit1_clear
spare_miss_tracker_OAI22x1_11	Y	access_rdata1_next
u_reg_core.access_rdata[1]$_DFFE_PP_	D	access_rdata1_next
spare_miss_tracker_INVx2_11	A	spare_reg_core_SDFHx1_0_qn
spare_miss_tracker_INVx2_11	Y	secure_east1
spare_st_cache_BUFx2_0	A	secure_east1
spare_st_cache_BUFx2_0	Y	secure_east2
spare_cd_cache_BUFx2_0	A	secure_east2
spare_cd_cache_BUFx2_0	Y	secure_east3
spare_axi_writer_SDFHx1_0	D	secure_east3
spare_axi_writer_BUFx2_0	A	spare_axi_writer_SDFHx1_0_qn
gqr_top_20	L	gqr_top_20_low
spare_axi_writer_BUFx2_0	Y	axi_awprot[1]
