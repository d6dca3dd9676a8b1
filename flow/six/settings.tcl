# ----------------------------------------------------------------------------
# settings.tcl  Settings of the six-lane derivative, weidenbach_cmp_six
# ----------------------------------------------------------------------------

# Read last by flow/settings.tcl when FLOW_SETTINGS names this file. The
# derivative is laid out anew in its own outline, 1.4:1 east-west at 53 %
# (Weidenbach-CMP Block Implementation
# Specification, Section 18), so every value not set here is
# the base's.

set top_module         weidenbach_cmp_six

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The floorplan check stops on a die off 1.4:1 by more than 0.5 %, and on a
# table row whose halo ends less than 1 um west of the keep-out
set outline_aspect     1.4
set aspect_tolerance   0.005
set keepout_clearance  1.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# On the 53 % outline (183.82 x 131.22 um) the keep-out's west edge stands at
# 104.29 um, and the base's 17.28 um table channels end the table row's halo
# at 104.79 um, inside it. Channels of 306 sites keep 14.38 um of rows inside
# the halos, above the tap rule, and end the halo 1.01 um west of the
# keep-out. Both 306 and 300 sites routed globally without overflow; 306
# started with 9 % less overflow and ended with 1 % less wire (trials
# channel_306 and channel_300, runs/six.rst), and lies nearer the pin rule
# of 16.8 um.
set table_channel      16.524

# The middle and east plane columns stand 0.216 um west of where the base's
# flush strip would put them, so that their pin edges keep the base's phase
# on the 0.048 um M5 track grid (the middle column's on a track, the east
# column's 0.026 um past one). At the base's strip the pins stood half a
# track off, and the router left 1,071 markers at the two columns' pin
# edges, most on M4 against the macros' supply pins (layout run SX1).
set flush_strip        15.336

# Row pieces under the tap rule are removed after the floorplan stage
# (flow/six/trim_rows.tcl); a stop case turns that off
set trim_short_rows    1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Revision C's form: a clock gate and a leaf buffer ahead of each macro clock
# pin, with the base's leads. The tree stage allows a gate stage on top of
# the buffer when it picks a gate's feed.
#                      ps
set macro_gate_delay   30.0

# The lead step (flow/six/leads.tcl) then chooses each gate's feed by
# arrival among the tree nets within reach, and puts delay cells ahead of a
# gate that still arrives early. It aims within 3 ps and stops the stage
# where a macro lead ends more than 10 ps off its aim. Within 60 um a table
# gate in the west channel found no net early enough and stayed 10.6 ps
# late (layout run SX4), so the reach takes in the trunk.
set lead_aim_tolerance 3.0
set lead_tolerance     10.0
set lead_delay_cells   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                        HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set lead_max_stages    4
set lead_feed_candidates 16
set lead_feed_reach    120.0
set lead_buffer_sizes   {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_settings     flow/six/spare_settings.tcl

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Revision C's margins: the router's timer reads hold on the port paths
# about 2 ps above sign-off, so the round keeps 4 ps there.
#                      ps
set repair_setup_margin     5.0
set repair_port_hold_margin 4.0

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# A trial or stop case names a file of overrides in SIX_CASE
# (flow/six/trials, flow/six/cases), read after these.
if {[info exists ::env(SIX_CASE)]} {
  source $::env(SIX_CASE)
}
