# Registers of release 1.1 whose logic the patch changes: the read data that the ring handshake takes from the
# register file, whose multiplexer gains addresses 0x0004 and 0x0005 on bits 15:0.
u_ring.u_handshake.hold_rdata[0]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[1]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[2]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[3]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[4]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[5]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[6]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[7]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[8]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[9]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[10]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[11]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[12]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[13]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[14]$_DFFE_PP_
u_ring.u_handshake.hold_rdata[15]$_DFFE_PP_
