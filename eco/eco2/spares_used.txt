spare_regs_buf_0 A=net3716 X=eco2_clear_request
