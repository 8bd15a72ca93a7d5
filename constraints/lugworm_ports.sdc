# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set bus_arrival [at_mean_arrival bus_clk]
set tck_arrival [at_mean_arrival tck]

# PIXEL AND CORRECTED STREAMS
# In shift the stream budgets keep their share of the core_clk period.
set pixel_delay [expr {3.3 * $core_period / 8.333}]
set pixel_inputs [get_ports {s_pix_tdata* s_pix_tvalid s_pix_tlast s_pix_tuser* m_cor_tready}]
set pixel_outputs [get_ports {s_pix_tready m_cor_tdata* m_cor_tvalid m_cor_tlast m_cor_tuser*}]
set_input_delay {*}$core_arrival -max $pixel_delay $pixel_inputs
set_input_delay {*}$core_arrival -min 0.0 $pixel_inputs
set_output_delay {*}$core_arrival -max $pixel_delay $pixel_outputs
set_output_delay {*}$core_arrival -min 0.0 $pixel_outputs

# REFERENCE STREAM
set reference_delay [expr {3.8 * $core_period / 8.333}]
set reference_inputs [get_ports {s_ref_tdata* s_ref_tvalid s_ref_tlast s_ref_tuser*}]
set reference_outputs [get_ports s_ref_tready]
set_input_delay {*}$core_arrival -max $reference_delay $reference_inputs
set_input_delay {*}$core_arrival -min 0.0 $reference_inputs
set_output_delay {*}$core_arrival -max $reference_delay $reference_outputs
set_output_delay {*}$core_arrival -min 0.0 $reference_outputs

# REGISTER BUS
set register_delay [expr {7.5 * $bus_period / 16.666}]
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$bus_arrival -max $register_delay $register_inputs
set_input_delay {*}$bus_arrival -min 0.0 $register_inputs
set_output_delay {*}$bus_arrival -max $register_delay $register_outputs
set_output_delay {*}$bus_arrival -min 0.0 $register_outputs

# JTAG
# TDO and its enable leave falling-edge flops and are sampled outside on the next rising edge of tck.
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set jtag_outputs [get_ports {jtag_tdo jtag_tdo_en}]
set_input_delay {*}$tck_arrival -max 16.0 $jtag_inputs
set_input_delay {*}$tck_arrival -min 0.0 $jtag_inputs
set_output_delay {*}$tck_arrival -max 16.0 $jtag_outputs
set_output_delay {*}$tck_arrival -min 0.0 $jtag_outputs

# SCAN
# Chains start and end on core_clk and bus_clk flops, which share edges, so the scan ports are timed on core_clk.
set scan_delay [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_arrival -max $scan_delay $scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_inputs
set_output_delay {*}$core_arrival -max $scan_delay $scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $scan_outputs

# RESETS
# The resets are asynchronous. Each gets an input delay on its own clock only so that its paths start from a clock
# and stay checked, and the bounds below then replace the setup and hold checks.
set_input_delay {*}$core_arrival 0.0 [get_ports core_rst_n]
set_input_delay {*}$bus_arrival 0.0 [get_ports bus_rst_n]
set_input_delay {*}$tck_arrival 0.0 [get_ports jtag_trst_n]

# core_rst_n meets its reset synchronizer, and in test mode the core flops' reset pins, within one core_clk period.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports core_rst_n]

# core_rst_n is asynchronous, so hold from it has no meaning.
set_false_path -hold -from [get_ports core_rst_n]

# bus_rst_n meets its reset synchronizer, and in test mode the bus flops' reset pins and the core's reference record
# clear, within one core_clk period.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports bus_rst_n]

# bus_rst_n is asynchronous, so hold from it has no meaning.
set_false_path -hold -from [get_ports bus_rst_n]

# jtag_trst_n resets the TAP flops directly and is bounded to one core_clk period like the port resets.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports jtag_trst_n]

# jtag_trst_n is asynchronous, so hold from it has no meaning.
set_false_path -hold -from [get_ports jtag_trst_n]
