# ----------------------------------------------------------------------------
# interfaces.tcl  Port environment, budgets, crossings and derates
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------

set_load 5  [all_outputs]
set_load 10 [get_ports {tile_valid tile_data[*] tile_last}]

# The block's timing views are written with ideal drivers (IDEAL_PORT_DRIVE
# set), because a driving cell would be counted into every arc of the model.
if {![info exists ::env(IDEAL_PORT_DRIVE)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside  [at_mean_arrival clk_reg]

# Pixel input, west edge
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_last}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $pixel_inputs
set_input_delay  {*}$core_outside -min 0                            $pixel_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0                            [get_ports pix_ready]

# Tile output, east edge
set tile_outputs [get_ports {tile_valid tile_data[*] tile_last}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $tile_outputs
set_output_delay {*}$core_outside -min 0                            $tile_outputs
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports tile_ready]
set_input_delay  {*}$core_outside -min 0                            [get_ports tile_ready]

# Register port, north edge
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -max [expr {0.40 * $reg_period}] $register_inputs
set_input_delay  {*}$reg_outside -min 0                           $register_inputs
set_output_delay {*}$reg_outside -max [expr {0.40 * $reg_period}] $register_outputs
set_output_delay {*}$reg_outside -min 0                           $register_outputs

# Test ports: chains 0 to 7 on clk_core, chain 8 on clk_reg
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0                            $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0                            $core_scan_outputs
set_input_delay  {*}$reg_outside  -max [expr {0.40 * $reg_period}]  [get_ports {scan_in[8]}]
set_input_delay  {*}$reg_outside  -min 0                            [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside  -max [expr {0.40 * $reg_period}]  [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside  -min 0                            [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin is asynchronous and reaches only the first stage of its own
# three-flop synchronizer. The pin gets an arrival at its own clock's edge only
# so that the bound on the wire to that stage is timed. Hold is dropped, since
# the synchronizer makes it meaningless.
set_input_delay  {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay  {*}$reg_outside  0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold                             -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $reg_period  -from [get_ports rst_reg_n]
set_false_path -hold                             -from [get_ports rst_reg_n]

# ----------------------------------------------------------------------------
# Command crossing
# ----------------------------------------------------------------------------

# The clocks meet only at the four-phase command handshake: request and
# acknowledge through two-flop synchronizers, and the command bundle and reply
# held stable while the far side copies them. One core period bounds skew
# between the bundle and its request; hold has no meaning between the clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold                             -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold                             -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The macros have a typical view only, so they carry 10 % in place of 5 %
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
