yosys -import
source flow/settings.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# libraries at the slow corner
set cell_libs {}
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs [lindex [glob $build/lib/asap7sc7p5t_${group}_${flavour}VT_${corner}_*.lib] 0]
  }
}
set seq_lib [lindex [glob $build/lib/asap7sc7p5t_SEQ_RVT_${corner}_*.lib] 0]
set macro_libs {}
foreach macro $macro_masters {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -ignore_miss_dir $lib
}

# rtl, with kit cells and macros as black boxes
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# register arrays are mapped to flip-flops word by word before synth, because
# its memory passes join the words of table_key and port_select into wider
# ones, whose flip-flops the sign-off then cannot pair with the rtl registers
yosys proc
memory_collect
memory_map

# generic synthesis, adders as Kogge-Stone trees for delay
synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# flip-flops keep the names of their registers
splitnets
yosys rename -wire {t:$_*DFF*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# logic mapped for delay over RVT and LVT; buffering is left to placement
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set area_args $liberty_args
foreach lib $macro_libs {
  lappend area_args -liberty $lib
}
abc -D $synth_period_ps -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map {D} -B 0.9;topo;stime -c;upsize -c;dnsize -c"
opt_clean -purge

# the phase ring picks each shift group's edge, so it stays out of the chains
select -assert-min 1 mvm_phase_ring*/t:$plain_flop
setattr -set scan_exempt 1 mvm_phase_ring*/t:$plain_flop

tee -o $reports/synth_modules.txt stat -top $design {*}$area_args

flatten
opt_clean -purge

# scan flip-flops, enable from scan_en, data in tied low until the chains are stitched
set plain [tee -q -s result.string select -list t:$plain_flop a:scan_exempt %d]
chtype -set $scan_flop t:$plain_flop a:scan_exempt %d
foreach path [split [string trim $plain] "\n"] {
  set cell [lindex [split $path /] end]
  connect -nomap -port $cell SE scan_en
  connect -nomap -port $cell SI 1'b0
}
log "scan flip-flops: [llength [split [string trim $plain] "\n"]]"

setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

tee -o $reports/synth_check.txt check -mapped -assert
tee -o $reports/synth_stat.txt stat {*}$area_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
