set level $::env(LEVEL)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# LIBRARIES
# The first Liberty file sets the units. Flops, clock gates and latches come
# from the sequential library of each Vt, the rest from the four logic ones.
set vt_list [split $::env(VT_LIST)]
foreach vt $vt_list {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      if {![string match *FAKE* $lib]} {
        read_liberty $lib
      }
    }
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and scan flops and lockup latches are placed by the
# layout flow, so neither may come from synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_thread_count $::env(THREADS)

# DESIGN
read_rtl -top $level -ignore_assertions {*}$::env(RTL_FILES)
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_reset_inputs rst_n
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers once the tree
# is built, so the ports are timed here against registers clocked at zero.
set_clock_latency 0 [get_clocks clk]

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_check_types > $out/check_types.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$level.v
file mkdir $out/reference
write_reference $out/reference/$level.v
