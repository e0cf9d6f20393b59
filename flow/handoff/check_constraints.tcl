# the hand-off SDC read by sta on the netlist with supplies and the hand-off
# SPEF; the worst slacks must equal those of the session that wrote it
set design rysyn_mvm
set mode $::env(MODE)
set handoff $::env(HANDOFF)
set written $handoff/${design}_$mode.sdc

foreach lib [lsort [glob $::env(BUILD)/lib/asap7sc7p5t_*_SS_*.lib]] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_SS.spef

# any message while the SDC is read is an error
sta::redirect_string_begin
set failed [catch {read_sdc $written} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp {(Warning|Error)} $messages]} {
  puts "FAIL sdc read: $written [expr {$failed ? $message : "was not read cleanly"}]"
  exit 1
}

set file [open $written.figures]
set failures 0
set compared 0
foreach line [split [read $file] "\n"] {
  if {![regexp {^worst (max|min) (\S+) violators (\d+)$} $line -> side slack violators]} continue
  set read [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  set ok [expr {abs($read - $slack) <= 0.5 && $count == $violators}]
  puts [format "%s %s slack: %.2f ps and %d violating endpoints in sta, %.2f ps and %d in openroad" \
    [expr {$ok ? "PASS" : "FAIL"}] [expr {$side eq "max" ? "setup" : "hold"}] $read $count $slack $violators]
  incr failures [expr {!$ok}]
  incr compared
}
close $file
if {$compared != 2} {
  puts "FAIL figures: $compared of 2 worst slacks found in $written.figures"
  exit 1
}
if {$failures} {
  exit 1
}
puts "check_constraints: $mode read back with equal slacks"
