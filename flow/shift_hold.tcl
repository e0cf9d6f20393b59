source flow/common.tcl
source flow/route_settings.tcl
source flow/clock_balance.tcl

# one corner a session: with both loaded, the shift groups' generated clocks
# took the slow corner's latency up to their gates at the fast corner too, and
# the stage chased hold misses of up to 190 ps that sign-off, one corner at a
# time, does not see
set corner $::env(SHIFT_CORNER)
read_db $::env(SHIFT_IN)
read_libraries
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
check_shift_gate_clocks

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $place_dont_use]
# the macros take no clock edge while scan_en is high (their gates force the
# enable low, which the chain flush simulation checks), so their inputs have
# no hold in shift; the flip-flops' D inputs stay timed, since the kit's
# Liberty gives D a hold arc whatever SE is, and sign-off times it
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"]
estimate_parasitics -placement

# hold in shift, where each chain link runs from one flip-flop's output to
# the next one's scan input; the functional session does not time these
set summary [open $reports/shift_hold_$corner.txt w]

# setup in shift: scan_en reaches every clock gate's enable and test enable
# and every SE pin through the tree that repair_design built for slew alone,
# which took 1.06 ns at SS against the 1 ns bound; only these paths are close
# in shift, so the repair buffers, sizes and clones them, with a margin for
# routing. The default move sequence stopped with a segmentation fault in this
# session. One call stops when no move helps the worst path, here about 5 ps
# short of the bound; a second call from there goes on to about +70 ps.
if {$corner eq "SS"} {
  puts $summary [format "shift setup WNS %.1f ps before repair" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  foreach call {1 2} {
    repair_timing -setup -sequence "buffer,sizeup,clone" -skip_last_gasp -setup_margin $shift_setup_margin_ps -max_buffer_percent 1
    estimate_parasitics -placement
    puts $summary [format "shift setup WNS %.1f ps after setup repair call %d" [sta::time_sta_ui [sta::worst_slack_cmd max]] $call]
  }
  report_checks -from [get_ports scan_en] -path_delay max -fields {fanout cap slew} -digits 1 > $reports/shift_scan_en_path.txt
}

puts $summary [format "shift hold WNS %.1f ps before repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# worst links first, capped at 2% of the instances; at the cap the resizer
# stops with RSZ-0060, and the stage then goes on with the slack reported
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_utilization -max_buffer_percent 2 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts $summary "hold repair stopped at its buffer cap: $message"
}
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
puts $summary [format "shift hold WNS %.1f ps, setup WNS %.1f ps after repair" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $summary
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/shift_hold_paths_$corner.txt

write_db $::env(SHIFT_OUT)
