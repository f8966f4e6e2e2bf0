eco2_clear_request
net3716
net3871
spare_regs_tielo_5_out
