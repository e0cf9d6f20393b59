source flow/common.tcl
source flow/route_settings.tcl

read_db $build/6_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $place_dont_use]
set_max_fanout 24 [current_design]

foreach layer $signal_layer_list adjustment $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $reports/groute_congestion.rpt -congestion_iterations 100 -verbose

# timing on the global routes, repaired as in the tree stage
estimate_parasitics -global_routing
set summary [open $reports/groute.txt w]
proc report_slack {summary label} {
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s %s WNS %.1f ps, TNS %.1f ps" $label $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  flush $summary
}
report_slack $summary "routed"

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $groute_setup_margin_ps -repair_tns $setup_repair_tns -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt

check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_slack $summary "repaired"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/groute_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF > $reports/groute_hold_paths.txt

write_guides $build/7_groute.guide
write_db $build/7_groute.odb
