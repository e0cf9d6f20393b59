# hold in shift on the routed design after the clock and scan enable steps, at FF alone: with both corners in one
# session the shift groups' generated clocks take the slow corner's latency
# at the fast one too (see the shift hold stage). Run 16's final database
# missed shift hold at FF by 0.4 ps on one scan input in sign-off. The
# buffers are placed among the routed cells; the repair stage that follows
# routes every net that they touched.
source flow/common.tcl
source flow/route_settings.tcl
source flow/clock_balance.tcl

if {![info exists ::env(ECO_SPEF)]} {
  error "eco shift: ECO_SPEF is not set"
}
set corner FF
read_db $build/8_repair_scan_enable.odb
read_libraries
set ::clock_tree_built 1
# the routed parasitics come before the constraints: the scan ports' delays
# take as reference the register nearest the mean arrival of their group,
# chosen while the constraints are read. On run 21's routed database at FF,
# read before the parasitics, group 0's reference arrived at 209.8 ps, read
# after them at 191.2 ps; sign-off's on the final database arrived at
# 188.1 ps. With the old order this step read scan_in[0] at +12.6 ps, left it
# alone, and sign-off read -6.0 ps
read_spef $::env(ECO_SPEF)
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
check_shift_gate_clocks

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $place_dont_use]
# as in the shift hold stage: the macros take no clock edge in shift
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"]
# the step's new nets get their global routes in this session, as the
# repair stage's own do: the repair stage's incremental global routing sees
# only the changes of its own session, and the detailed router skips a net
# without a guide (run 18's full re-route left 900 nets of the clock and
# shift steps without wires)
foreach layer $signal_layer_list adjustment $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set summary [open $reports/eco_shift.txt w]
proc report_shift {summary label} {
  puts $summary [format "%s shift FF hold WNS %.1f ps, TNS %.1f ps, %d violating endpoints; setup WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  flush $summary
}
report_shift $summary "routed"
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_shift_hold_paths_routed.txt

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $max_utilization -verbose

# only new and resized cells move into place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
# every net of two pins or more has a guide for the detailed router
set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "eco shift: [llength $unguided] nets without global routes: [lrange $unguided 0 9]"
}
puts $summary "instances added [expr {[llength [$block getInsts]] - [dict size $masters]}]"
# the resizer's own view after its changes differs from a fresh timing (on
# run 16's database it read -11.5 ps where a fresh read read +9.2 ps), so the
# parasitics are read again; the new nets have none until they are routed
read_spef $::env(ECO_SPEF)
report_shift $summary "repaired (new nets without parasitics)"
close $summary

write_db $build/8_repair_shift.odb
