# Synthesis of tanglang_l1t

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT_DIR)
set lib_dir   $::env(SYNTH_LIB_DIR)
set threads   $::env(SYNTH_THREADS)
file mkdir $out_dir

# Read the slow-corner cells, every threshold, macros last
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells the layout will not take
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the layout swaps to SDFH.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Read the design
set rtl_args {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_args -parameter $parameter
}
read_rtl -top $top {*}$rtl_args {*}$::env(SYNTH_RTL)
# Let the constraints source the sign-off SDC procedures
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 30 > $out_dir/estimate.txt
write_netlist $out_dir/$top.v
