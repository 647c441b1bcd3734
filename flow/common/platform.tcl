# ASAP7 views read by the project's own stages
set platform_dir $::env(PLATFORM_DIR)
suppress_message STA 1212
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]

# Liberty by corner: SS (WC) for setup, FF (BC) for hold
set liberty_files(slow) {}
set liberty_files(fast) {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files(slow) {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    lappend liberty_files(fast) {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib*]
  }
}
set macro_liberty_files [list $platform_dir/lib/NLDM/fakeram_256x128.lib]

# Cells that no stage may add: the platform's weak cells, the flop without a scan twin,
# plain flops and clock gates, which synthesis and the scan stage place.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN* DFFLQN* ICG*}
