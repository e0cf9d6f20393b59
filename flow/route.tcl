source flow/common.tcl
source flow/route_settings.tcl

read_db $build/7_groute.odb

# the tree stage leaves one copy of the same clock rule for every call of the
# tree builder; every clock net takes the first, so that the routed database
# and its DEF carry one rule in use
set clock_rules [[ord::get_db_block] getNonDefaultRules]
if {[llength $clock_rules] > 1} {
  set clock_rule [lindex $clock_rules 0]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule $clock_rule
    }
  }
}
# signals on M2 to M7; M1 only inside the cells, M8 and M9 carry the grid
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the detailed router works from a full pin access and global route of the
# final placement, made in this session. The global routing stage's
# incremental updates do not repeat: from one tree database, runs 21 and 22
# and five scratch runs of that stage gave one placement (equal DEF) but two
# versions of one net's guides, with address randomization off and with one
# thread after the first route alike; a full pin access and global route
# repeated in every trial (the run record, run 23); this
# session reads no timing before it, as in those trials
foreach layer $signal_layer_list adjustment $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/route_groute_congestion.rpt
write_guides $build/8_route.guide

read_corner_libraries
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -save_guide_updates \
  -verbose 1

# the kit has no antenna rules; the check still runs, so that its report exists
check_antennas -report_file $reports/route_antenna.rpt
global_connect
check_supplies

set summary [open $reports/route.txt w]
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set report [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts $summary "detailed route violations $violations"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary

write_db $build/8_route.odb
