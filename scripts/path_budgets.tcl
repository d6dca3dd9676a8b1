# ----------------------------------------------------------------------------
# path_budgets.tcl  Worst setup path of each budgeted path group at SS
# ----------------------------------------------------------------------------

# Runs in the router on a layout database, with placement parasitics (or the
# SPEF that PATH_SPEF names), at the clk_core period of CORE_PERIOD, so that
# an arrangement is judged on the paths that it stretches: the flush reads
# of each plane, the read data of each tint table, and the signals that
# cross the table column. PATH_DB names the database and PATH_REPORT the
# report; flow/settings.tcl gives the libraries (and FLOW_SETTINGS a
# derivative's settings).
source flow/session.tcl
source scripts/path_table.tcl
set_thread_count $::env(THREADS)

read_libraries SS
read_db $::env(PATH_DB)
source $platform_dir/setRC.tcl
if {[info exists ::env(PATH_SPEF)]} {
  set parasitics [list read_spef $::env(PATH_SPEF)]
  set ::clock_tree_built 1
} else {
  set parasitics {estimate_parasitics -placement}
}
eval $parasitics
read_sdc constraints/func.sdc
run_hook constraints
eval $parasitics

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Name, start pins and end pins, each a pattern on the full pin name
set groups {
  {"Lane multiply, difference to product"   {^g_lane\[\d\]\.u_lane\.g_blend\.difference5.*/CLK$}   {^g_lane\[\d\]\.u_lane\.g_blend\.scaled_(high|low)6.*/D$}}
  {"Plane read data to lanes"               {^u_planes\..*u_macro/rdata_out}                       {^g_lane\[\d\]\..*/D$}}
  {"Tint fan-out to the eight lanes"        {^u_tint\.g_pair.*/CLK$}                               {^g_lane\[\d\]\..*/D$}}
  {"Opacity and mode copies to the lanes"   {^u_decoder\.g_lane\[\d\]\.lane_(opacity|mode).*/CLK$} {^g_lane\[\d\]\..*/D$}}
  {"Lane result to plane write"             {^g_lane\[\d\]\..*/CLK$}                               {^u_planes\..*u_macro/(wdata|wmask|wen|waddr)}}
  {"Flush read address to planes"           {^u_flush\..*/CLK$}                                    {^u_planes\..*u_macro/(raddr|ren)}}
  {"Pixel input to the decoder"             {^pix_}                                                {^u_decoder\..*/D$}}
  {"Decoder to table address"               {^u_decoder\..*/CLK$}                                  {^u_tint\..*u_macro/(addr_in|ce_in)}}
}
for {set plane 0} {$plane < 8} {incr plane} {
  lappend groups [list "Plane $plane read data to tile buffer" "^u_planes\\.g_plane\\\[$plane\\\]\\..*u_macro/rdata_out" {^u_flush\..*/D$}]
}
for {set table 0} {$table < 4} {incr table} {
  lappend groups [list "Table $table read data" "^u_tint\\.g_table\\\[$table\\\]\\..*u_macro/rd_out" {/D$}]
}

write_path_table $::env(PATH_REPORT) $groups "path budgets"
