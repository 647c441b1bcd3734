# Synthesis with the units kept apart, for the cell breakdown only
yosys -import

# libraries, as the flow takes them
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend cell_libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach lib [concat $cell_libs [list $nldm/fakeram_256x128.lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set lib_args {}
foreach lib [concat $cell_libs [list $nldm/fakeram_256x128.lib]] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  lappend dont_use_args -dont_use $pattern
}

# design
set top $::env(UNIT_TOP)
set blackboxes {fakeram_256x128 ICGx1_ASAP7_75t_R}
if {$top eq "damodar_peg"} { lappend blackboxes peg_shard }
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(UNIT_FILES)
setattr -unset init
hierarchy -check -top $top

# The flow's steps, without flattening
synth -top $top -run :fine -noabc
synth -top $top -run fine: -noabc
splitnets
opt -purge
techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_latch_L.v
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# constraints for ABC
set constraints $::env(UNIT_WORK)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D 1250
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -q -o $::env(UNIT_OUTPUT) stat -json -top $top {*}$lib_args
