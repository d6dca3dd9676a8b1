# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of weidenbach_cmp (or a derivative) to ASAP7 gates
# ----------------------------------------------------------------------------

set out_dir        $::env(SYNTH_DIR)
set blend_channels $::env(BLEND_CHANNELS)
set lib_dir        $::env(PLATFORM_DIR)/lib/NLDM

# A derivative names its own top module, a renamed copy of the block's
set top weidenbach_cmp
if {[info exists ::env(SYNTH_TOP)]} {
    set top $::env(SYNTH_TOP)
}

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Flops and clock gates come from the LVT sequential library alone, so every
# register is LVT. The macros come last, since the first file sets the units.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach flavour {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Every flop must be DFFHQN, which the layout swaps for SDFH. DFFHQx4 and the
# negative-edge, set-reset and latch cells have no scan twin. The small xp
# cells and SDF and ICG follow the platform's own list. ICGx1 stays free for
# the wrapper that instantiates it; synthesis infers no clock gates.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
}
unset_dont_use ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter BLEND_CHANNELS=$blend_channels {*}$::env(RTL_FILES)
set_reset_inputs {rst_core_n rst_reg_n}

# Each unit stays a module, so the flat netlist names every cell by its unit
set_keep_hierarchy {cmp_decoder cmp_tint cmp_lane cmp_planes cmp_flush cmp_regs cmp_core_cmd}

# Equal pipeline registers in separate lanes must stay apart, and every
# register must store the value that the RTL names for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates are instances of the library cell, kept also where an enable
# turns out constant
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results               > $out_dir/results.txt
report_cell_usage            > $out_dir/cell_usage.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record          $out_dir/registers.tsv
write_netlist -flat -paths     $out_dir/$top.v
