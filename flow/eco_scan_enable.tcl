# setup in shift on the routed design after the clock step, at SS alone: the
# paths from scan_en to the SE pins and the clock gates, bounded to 1 ns,
# grow once their placement estimates become routed wires. The buffers and
# sizes go in among the routed cells; the repair stage routes every net that
# they touched.
source flow/common.tcl
source flow/route_settings.tcl
source flow/clock_balance.tcl

if {![info exists ::env(ECO_SPEF)]} {
  error "eco scan enable: ECO_SPEF is not set"
}
# margin for the full detailed route that follows the repair stage
set eco_scan_enable_margin_ps 30
set corner SS
read_db $build/8_repair_clock.odb
read_libraries
set ::clock_tree_built 1
# parasitics before constraints, as in the shift hold step
read_spef $::env(ECO_SPEF)
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
check_shift_gate_clocks

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $place_dont_use]
foreach layer $signal_layer_list adjustment $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set summary [open $reports/eco_scan_enable.txt w]
proc report_scan_enable {summary label} {
  puts $summary [format "%s shift SS setup WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max]]
  flush $summary
}
report_scan_enable $summary "routed"
report_checks -from [get_ports scan_en] -path_delay max -fields {fanout cap slew} -digits 1 > $reports/eco_scan_enable_routed.txt

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# two calls, as in the shift hold stage
foreach call {1 2} {
  repair_timing -setup -sequence "buffer,sizeup,clone" -skip_last_gasp -setup_margin $eco_scan_enable_margin_ps \
    -max_buffer_percent 1 -max_utilization $max_utilization -verbose
}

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
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "eco scan enable: [llength $unguided] nets without global routes: [lrange $unguided 0 9]"
}
puts $summary "instances added [expr {[llength [$block getInsts]] - [dict size $masters]}]"
read_spef $::env(ECO_SPEF)
report_scan_enable $summary "repaired (new nets without parasitics)"
close $summary
report_checks -from [get_ports scan_en] -path_delay max -fields {fanout cap slew} -digits 1 > $reports/eco_scan_enable_repaired.txt

write_db $build/8_repair_scan_enable.odb
