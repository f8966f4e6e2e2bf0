# PERIOD
# The compute clock's period: the specification's 8.5 ns, or the faster grade's 7.5 ns where the sign-off
# configuration or the flow sets CLK_PERIOD_NS. The bounds below that are one compute period follow it.
if {[info exists ::env(CLK_PERIOD_NS)]} {
    set clk_period $::env(CLK_PERIOD_NS)
} else {
    set clk_period 8.5
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: scan_en low keeps every scan flop on its functional data input and every clock gate on its own enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode low puts the reset synchronizers in the reset path and ties the scan outputs low.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# DETECTOR STREAM
set det_inputs [get_ports {det_valid det_data[*] det_first det_last}]
set_input_delay {*}$compute -max 3.8 $det_inputs
set_input_delay {*}$compute -min 0.0 $det_inputs
set_output_delay {*}$compute -max 3.8 [get_ports det_ready]
set_output_delay {*}$compute -min 0.0 [get_ports det_ready]

# FILTERED ROWS
set_input_delay {*}$compute -max 4.25 [get_ports frow_ready]
set_input_delay {*}$compute -min 0.0 [get_ports frow_ready]
set frow_outputs [get_ports {frow_valid frow_data[*] frow_first frow_last}]
set_output_delay {*}$compute -max 4.25 $frow_outputs
set_output_delay {*}$compute -min 0.0 $frow_outputs

# BAND FILL
set band_inputs [get_ports {band_valid band_data[*] band_first band_last}]
set_input_delay {*}$compute -max 4.25 $band_inputs
set_input_delay {*}$compute -min 0.0 $band_inputs
set_output_delay {*}$compute -max 4.25 [get_ports band_ready]
set_output_delay {*}$compute -min 0.0 [get_ports band_ready]

# VOXEL PORT
set vox_inputs [get_ports {vox_req_ready vox_in_valid vox_in_data[*]}]
set_input_delay {*}$compute -max 5.5 $vox_inputs
set_input_delay {*}$compute -min 0.0 $vox_inputs
set vox_outputs [get_ports {vox_req_valid vox_req_addr[*] vox_out_valid vox_out_data[*]}]
set_output_delay {*}$compute -max 5.5 $vox_outputs
set_output_delay {*}$compute -min 0.0 $vox_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# SCAN PORTS
# The chains carry no function here, so they get half of each clock's period.
set scan_compute_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$compute -max [expr {$clk_period / 2.0}] $scan_compute_in
set_input_delay {*}$compute -min 0.0 $scan_compute_in
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set scan_compute_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$compute -max [expr {$clk_period / 2.0}] $scan_compute_out
set_output_delay {*}$compute -min 0.0 $scan_compute_out
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and reach only reset synchronizers, so the path is bounded by one compute period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING TO COMPUTE CROSSING
# The request toggle enters a two-stage synchronizer on clk. One compute period bounds its skew against the request data.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_ring.u_handshake.u_req_sync.stage1*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_ring.u_handshake.u_req_sync.stage1*]
# The ring side's up flag enters a two-stage synchronizer on clk, bounded like the request toggle that the ring reset clears with it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_ring.u_handshake.u_ring_up_sync.stage1*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_ring.u_handshake.u_ring_up_sync.stage1*]
# The held request fields change only with a new request, which waits for the acknowledge, and the compute side reads them only after the synchronized toggle.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_ring.u_handshake.held_write* u_ring.u_handshake.held_addr* u_ring.u_handshake.held_wdata*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ring.u_handshake.held_write* u_ring.u_handshake.held_addr* u_ring.u_handshake.held_wdata*}] -to [get_clocks clk]

# COMPUTE TO RING CROSSING
# The acknowledge toggle enters a two-stage synchronizer on ring_clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_ring.u_handshake.u_ack_sync.stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_ring.u_handshake.u_ack_sync.stage1*]
# The compute side's up flag enters a two-stage synchronizer on ring_clk, bounded like the acknowledge toggle that the compute reset clears with it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_ring.u_handshake.u_ready_sync.stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_ring.u_handshake.u_ready_sync.stage1*]
# The held answer changes only with the next request, and the ring side loads it only after the synchronized acknowledge.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_ring.u_handshake.hold_rdata* u_ring.u_handshake.hold_refused*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_ring.u_handshake.hold_rdata* u_ring.u_handshake.hold_refused*}] -to [get_clocks ring_clk]
