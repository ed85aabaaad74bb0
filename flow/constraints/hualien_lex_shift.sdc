current_design hualien_lex

# clocks
# the tester drives both clock pins from one 100 MHz source in shift, so the clocks are timed as synchronous
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

# scan on, synchronizers bypassed
# scan_mode is static through a scan test. scan_en is not held, because it falls for capture and rises for shift
# and its tree to every scan flop and clock gate must settle within one tester cycle. It is timed like scan_in, so
# the capture cycle is timed too, the paths between the two clocks included.
set_case_analysis 1 [get_ports scan_mode]

# boundary cells
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram models have a typical view only, so their arcs get 10% instead of 5%, and their setup check 10% more
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -cell_check -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

# scan pins
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 4000 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# resets
# with scan_mode high the reset pins drive the flops' synchronous resets directly, so they are tester inputs
set_input_delay {*}$core -max 4000 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$fab -max 4000 [get_ports rst_fab_n]
set_input_delay {*}$fab -min 0 [get_ports rst_fab_n]

# scan_mode also deselects both reset synchronizers, whose flops then drive only each other, so removal at their
# asynchronous pins is not checked
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}] -to [get_cells {u_core_reset.* u_fab_reset.*}]

# capture
# the tester pulses clk_core and clk_fab in separate capture cycles, so a functional crossing between the two
# never launches and captures in one cycle. The crossings end on the register file's configuration copies,
# snapshot copies and the first stages of its synchronizers. They keep the func bound of 1.25 ns without clock
# latency and hold check, well inside the tester period, because the limits allow no longer set_max_delay. The
# chain's own crossing ends on an SI pin behind the lockup latch and keeps its checks.
set to_core [get_pins {u_regs.cfg_lane_enable*/D u_regs.cfg_depth_limit*/D u_regs.cfg_valid*/D
  u_regs.u_cfg_req_sync.first_stage*/D u_regs.u_snap_req_sync.first_stage*/D u_regs.u_bist_req_sync.first_stage*/D}]
set to_fab [get_pins {u_regs.copy_*/D u_regs.u_cfg_ack_sync.first_stage*/D u_regs.u_snap_ack_sync.first_stage*/D
  u_regs.u_bist_ack_sync.first_stage*/D u_regs.u_core_ready_sync.first_stage*/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_fab] -to $to_core
set_false_path -hold -from [get_clocks clk_fab] -to $to_core
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to $to_fab
set_false_path -hold -from [get_clocks clk_core] -to $to_fab

# functional ports
# the specification budgets them in func and bist only. In shift they take 40% of the tester period like the
# test pins, since the tester drives and strobes them too.

# west stream
set west_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core -max 4000 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 4000 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# east stream
set east_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core -max 4000 $east_out
set_output_delay {*}$core -min 0 $east_out
set_input_delay {*}$core -max 4000 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# bist pins
set_input_delay {*}$core -max 4000 [get_ports bist_start]
set_input_delay {*}$core -min 0 [get_ports bist_start]
set_output_delay {*}$core -max 4000 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core -min 0 [get_ports {bist_done bist_fail}]

# ahb slave
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
  ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab -max 4000 $ahb_in
set_input_delay {*}$fab -min 0 $ahb_in
set_output_delay {*}$fab -max 4000 $ahb_out
set_output_delay {*}$fab -min 0 $ahb_out
