# ----------------------------------------------------------------------------
# settings.tcl  Settings of the portrait derivative, weidenbach_cmp_portrait
# ----------------------------------------------------------------------------

# Read last by flow/settings.tcl when FLOW_SETTINGS names this file, so
# every value here overrides the landscape block's. The derivative is the
# 1.0 GHz part of revision A laid out anew in an outline 1.4:1 north-south
# (Weidenbach-CMP Floorplan, Section 9).

set top_module         weidenbach_cmp_portrait

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Width over height, so the die is 1.4 times as tall as it is wide. The
# utilization target and the core margin are the base's. As in the base,
# the outline is sized with the growth from the scan netlist to the placed
# design of the last full placement, here the derivative's own: 4,872.0 um2
# placed against 4,594.4 um2 in trial T1 (runs/portrait.rst), which leaves
# the core area within 0.2 % of the base's.
set die_aspect         [expr {1.0 / 1.4}]

# The floorplan stage stops on a die off the slot's outline, which the
# controller fixes at 1.4:1 north-south, by more than 0.5 %
set outline_aspect     [expr {1.0 / 1.4}]
set aspect_tolerance   0.005
set placement_growth   1.060

# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------

# The four tint tables stand as two face-to-face pairs stacked north-south
# against the west core edge, each pair around its own pin channel. The
# north pair stands one macro step above the M4 spacing from the south one.
set table_stack_gap    0.072

# The eight tile planes stand as one face-to-face pair of columns of four
# against the east core edge, around the base's shared plane channel
# (442 sites, 23.87 um). plane_band says whether the columns stand against
# the north or the south core edge; the flush unit, its output buffer and
# the tile pins take the band on the other side.
set plane_band         north
set plane_shared_sites 442

# The east column's pin edge stands on an M5 track, as that of the base's
# unmirrored column does. Flush with the core edge it lay a quarter track
# off, and the router's access vias on two of its pins then stood past the
# start of the macro's M4 ground pin (six markers in layout run PR1). Two
# sites west put the edge on a track.
set plane_east_inset   2

# The lanes take the band between the tables and the planes, and the
# register block the north edge above it, where its pins stand.
set register_pins_over lanes

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The pixel pins stand on the west edge above the table column. Between the
# tables' halo and clearance and the corner keep-off there are about 13.5 um
# of edge, which hold 140 pins two M4 tracks apart but 280 one track apart,
# so the derivative's pins keep one track between centres (the base: two).
set pin_min_tracks     1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The base's straps and pitches. On the base's offsets the last M7 and M9
# pairs end 1 to 9 um west of the east plane column, which stands against
# the core's east edge, so each of its planes fed its current along the M6
# straps to the M7 pair west of it. Its planes dropped 21 mV on VSS against
# 9 mV in the west column, 3.03 % of the supply (sign-off run PS1), and 23 mV
# with the M9 pairs alone moved east (PS2). The M7 and M9 pairs stand half a
# pitch further east instead, so that a pair of each crosses every plane
# column and every table.
#                      width  spacing  pitch  offset
set strap(M7)         {0.544  0.544   10.80   6.400}
set strap(M9)         {1.600  1.600   10.80   7.400}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# The round keeps the block's hold margin. On this layout the router's timer
# reads the lanes' multiplies up to 17 ps slower than sign-off, through an
# inverter that drives 19 loads at a 129 ps slew, so with the block's setup
# margin of 5 ps the round left its worst path at +14.4 ps against sign-off's
# +27.6 ps (layout run PR6), outside the 10 ps within which the flow's
# figures are taken to track sign-off. The round therefore repairs setup up
# to 20 ps by the router's timer.
#                      ps
set repair_setup_margin 20.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_settings     flow/portrait/spare_settings.tcl

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------

# An arrangement trial names a file of overrides in PORTRAIT_TRIAL
# (flow/portrait/trials), read after these.
if {[info exists ::env(PORTRAIT_TRIAL)]} {
  source $::env(PORTRAIT_TRIAL)
}
