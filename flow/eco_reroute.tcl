# the repair stage's routing step, in a session of its own: a full pin access
# and global route of the repaired placement, then every signal net routed in
# full. The repair step's own incremental global routing does not repeat from
# run to run (see the routing stage), so its guides are not used here.
# Routing only the changed nets around the kept wires stopped in the
# router's third pass with DRT-1231 (a scan input of a flip-flop that the
# repair had not changed, found without an access point) once in run 17 and
# three times in run 18, also after pin_access for every pin and after
# routing the named pins' nets again; the full route of the same repaired
# database in run 18 passed every pass and ended with 0 violations.
source flow/common.tcl
source flow/route_settings.tcl

read_db $build/8_repair_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach layer $signal_layer_list adjustment $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/eco_repair_congestion_full.rpt
write_guides $build/8_repair.guide

set summary [open $reports/eco_repair.txt a]
detailed_route \
  -output_drc $reports/eco_repair_drc.rpt \
  -droute_end_iter $route_iterations \
  -save_guide_updates \
  -verbose 1
set violations 0
if {[file exists $reports/eco_repair_drc.rpt]} {
  set report [open $reports/eco_repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts $summary "detailed route violations $violations"

# every net that the repair step named has wires
set names [open $build/8_repair_nets.txt]
set must_route [split [string trim [read $names]] "\n"]
close $names
if {[llength $must_route] == 0} {
  error "eco reroute: the repair step named no net"
}
set open_nets {}
foreach name $must_route {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco reroute: net $name of the repair step is not in the database"
  }
  if {[$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
if {[llength $open_nets] > 0} {
  error "eco reroute: [llength $open_nets] nets have no wires: [lrange $open_nets 0 9]"
}
puts $summary "nets routed [llength $must_route], without wires 0"
close $summary

write_db $build/8_repair.odb
