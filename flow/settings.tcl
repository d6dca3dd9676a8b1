# ----------------------------------------------------------------------------
# settings.tcl  Sizes, margins and names of the layout stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set flow_dir      $::env(FLOW_DIR)
set platform_dir  $::env(PLATFORM_DIR)
set report_dir    $flow_dir/reports
set top_module    weidenbach_cmp
set sdc_file      constraints/flow.sdc
set hook_dir      tools/hooks

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list \
    $platform_dir/lef/fakeregfile_128x64.lef \
    $platform_dir/lef/fakeram_256x128.lef]

# The macros have a typical view only, which serves both corners.
set lib_dir       $platform_dir/lib/NLDM
set macro_libs    [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib]
foreach corner {SS FF} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  set corner_libs($corner) [concat $libs $macro_libs]
}

# Repairs take no scan flop, clock gate or Q-output flop of their own, and
# none of the platform's fractional drives.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Hold repair may take the RVT and LVT hold buffers, which the pattern above
# bars with the fractional drives. Each gives the delay of three or four
# plain buffers, so the scan links need far fewer cells.
set hold_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                   HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set slvt_pattern  {*_ASAP7_75t_SL}

# The base revision keeps SLVT to about 24 % of the cells, so that the ECO
# revision has room below the specification's 32 %.
set slvt_share_limit 0.24

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.270

# The margin is a whole number of rows, sites and M4 tracks (0.048), so that a
# macro set flush with the core edge has its pins on track.
set core_margin        2.16
set target_utilization 0.53
set die_aspect         1.4

# Taps and repair grow the cell area between the scan netlist and the placed
# design, which the check holds to the target. The outline is sized with the
# growth of the last full placement, and the band covers its spread.
set placement_growth   1.065
set utilization_band   0.015

set keepout_size       12.0
set keepout_x_share    0.60
set keepout_y_share    0.45
set keepout_layers     {M1 M2 M3 M4}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set plane_master       fakeregfile_128x64
set table_master       fakeram_256x128
set macro_pin_edge     west
set macro_halo         1.08
set macro_halo_rows    0.54

# Macros stand on a step of eight rows, which is also 45 M4 tracks, so that
# their pins lie on track.
set macro_y_step       2.16

# Each table channel carries the pins of two tables (2 x 268). The vertical
# layers M3, M5 and M7 give 64 tracks per micron, of which half is left for
# the channel's own cells and the grid: 536 / 32 = 16.8 um.
set table_channel      17.28

# The tables' obstruction covers M4 over the whole macro, and M4 wider than
# 0.025 um keeps 0.072 um from other metal. The two table pairs, which stand
# back to back, are at least that far apart, rounded up to whole sites.
set table_pair_gap     0.072

# Rows under 14 um beside a macro can miss their taps, so every channel in
# front of a pin edge keeps at least that much inside its halos. The shared
# plane channel takes the width east of the keep-out that the columns leave,
# and must not fall under the minimum.
set min_row_width      14.0
set plane_channel      16.20
set flush_strip        15.12

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5

set edge_ports(west)   {pix_*}
set edge_ports(east)   {tile_*}
set edge_ports(north)  {reg_* clk_reg rst_reg_n}
set edge_ports(south)  {clk_core rst_core_n scan_*}

# Pixel pins stay above the tint tables, whose obstruction covers M4 there.
set pixel_pin_clearance 2.16

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 holds the cell pins and rails, so signals start on M2
set signal_layers      M2-M7
set clock_layers       M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net          VDD
set ground_net         VSS
set grid_pin_layers    {M9}

set rail_width         0.018
set rail_pitch         0.54

#                      width  spacing  pitch  offset
set strap(M5)         {0.120  0.072    5.40   0.300}
set strap(M6)         {0.288  0.096    5.40   0.513}
set strap(M7)         {0.544  0.544   10.80   1.000}
set strap(M8)         {1.600  1.600   10.80   2.000}
set strap(M9)         {1.600  1.600   10.80   2.000}
set macro_strap(M5)   {0.120  0.072    1.08   0.300}

set cut_pitch(M6_M7)  {0.34 0.08}
set cut_pitch(M8_M9)  0.114

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_flop_pattern  {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$}
set scan_flop_master   {SDFHx%s_ASAP7_75t_%s}

# A flop whose D comes from these is a synchronizer's first stage
set asynchronous_inputs {rst_core_n rst_reg_n}

# Chains by clock port, numbered from scan_in[0]
set scan_chains(clk_core) 8
set scan_chains(clk_reg)  1
set scan_clock_order   {clk_core clk_reg}

# An even number of columns per chain ends it near its start
set scan_chain_passes  4

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density      0.60

# Setup repair aims at the 1.0 GHz revision, whose constraints differ only
# in the clk_core period.
set eco_core_period    1000.0
set eco_reg_period     10000.0
set max_slvt_share     0.24

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# A hook holds the router's own commands, and a stage runs without it
proc run_hook {name} {
  set path [file join $::hook_dir $name.tcl]
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

# ============================================================================
# Clock tree, routing and finishing
# ============================================================================

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

# Sign-off judges the clock-pin slew at the typical corner
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
set corner_libs(TT) [concat $libs $macro_libs]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The macros' clock pins stay off the tree while it is built. Each macro then
# gets a leaf buffer of its own, fed from the ungated tree.
set macro_clock_pins($plane_master) {rclk wclk}
set macro_clock_pins($table_master) {clk}

# The trunk from the south-edge root crosses the die on M5, whose resistance
# per micron is well under the platform's estimate for clock wires.
set clock_wire_layer       M5
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_port_buffer      BUFx12_ASAP7_75t_L
set clock_macro_buffer     BUFx12_ASAP7_75t_L
set macro_buffer_sizes     {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_feed_candidates  6

# A lane band is about 15 um high, so a leaf cluster stays within one band
#                          um
set clock_cluster_size     24
set clock_cluster_diameter 20.0
set clock_buffer_distance  60.0

#                          ps
# The tables take pix_data straight from the port, with no minimum input
# delay, against 50 ps of hold, so they are clocked well ahead of the
# registers. Their read data has the whole cycle less 240 ps to the E1 register.
# The lead is measured at SS, where the gated branches stretch the register
# mean more than at FF, so 100 ps at SS keeps the tables ahead at FF too.
set macro_clock_lead($plane_master) 15.0
set macro_clock_lead($table_master) 100.0
set macro_buffer_delay     15.0
set clock_max_skew         25.0
set clock_max_slew         50.0

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# The tree stage repairs hold on placement estimates and keeps 5 ps in
# hand, of which the routes take about 2 ps. Routing then mends misses
# only: the router pads narrowly met ends for crosstalk unless the margin
# is just under zero, and sign-off times no crosstalk. The timer reads hold
# within about 1 ps of sign-off on the final layout.
#                          ps
set cts_hold_margin        5.0
set route_hold_margin     -0.1

# The cap on hold cells stays far above the few percent that repair adds,
# so that repair never stops short of the margin.
set hold_buffer_percent    40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

#                          layer share
set route_adjustment       {M2 0.40 M3 0.30 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set route_iterations       64

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Each flavour has fillers of its own implant
set fill_masters           {}
foreach flavour {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set extraction_rules       $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_settings         flow/spare_settings.tcl

# ============================================================================
# Derivative
# ============================================================================

# A derivative's layout names its own settings in FLOW_SETTINGS. They are
# read last, so they override the values above; without it the stages lay
# out the landscape block.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
