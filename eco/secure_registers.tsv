instance	register
spare_reg_core_SDFHx1_0	u_reg_core.secure$_DFFE_PP_
spare_axi_writer_SDFHx1_0	u_axi_writer.write_secure$_DFF_P_
