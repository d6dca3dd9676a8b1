# ----------------------------------------------------------------------------
# path_groups.tcl  Worst setup path of each path group at SS
# ----------------------------------------------------------------------------

# Runs in OpenROAD on the final DEF with sign-off's slow-corner parasitics,
# so that each path is timed as sign-off times it.
source flow/session.tcl
source scripts/path_table.tcl

read_libraries SS
read_def $::env(PATH_DEF)
read_signoff_constraints constraints/func.sdc $::env(PATH_SPEF) -no_hook

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Name, start pins and end pins, each a pattern on the full pin name
set groups {
  {"Lane multiply, difference to product"   {^g_lane\[\d\]\.u_lane\.g_blend\.difference5.*/CLK$}   {^g_lane\[\d\]\.u_lane\.g_blend\.scaled_(high|low)6.*/D$}}
  {"Plane read data to lanes"               {^u_planes\..*u_macro/rdata_out}                       {^g_lane\[\d\]\..*/D$}}
  {"Tint fan-out to the eight lanes"        {^u_tint\.g_pair.*/CLK$}                               {^g_lane\[\d\]\..*/D$}}
  {"Opacity and mode copies to the lanes"   {^u_decoder\.g_lane\[\d\]\.lane_(opacity|mode).*/CLK$} {^g_lane\[\d\]\..*/D$}}
  {"Opacity fan-out to the multipliers"     {^g_lane\[\d\]\.u_lane\.g_blend\.opacity5.*/CLK$}      {^g_lane\[\d\]\..*/D$}}
  {"Mode fan-out to the blend"              {^g_lane\[\d\]\.u_lane\.g_blend\.mode4.*/CLK$}         {^g_lane\[\d\]\..*/D$}}
  {"Lane result to plane write"             {^g_lane\[\d\]\..*/CLK$}                               {^u_planes\..*u_macro/(wdata|wmask|wen|waddr)}}
  {"Plane read data to tile buffer"         {^u_planes\..*u_macro/rdata_out}                       {^u_flush\..*/D$}}
  {"Flush read address to planes"           {^u_flush\..*/CLK$}                                    {^u_planes\..*u_macro/(raddr|ren)}}
}

write_path_table $::env(PATH_REPORT) $groups "path groups"
