# repair on the routed design, before the threshold swaps of the ECO stage:
# hold buffers at every corner and slew repair in func, placed among the
# routed cells; then every signal net loses its wires, and the routing step
# (flow/eco_reroute.tcl) routes them again in full. Threshold swaps alone
# leave what needs a buffer: run 16 ended its ECO with hold -6.2 ps at FF on 16 AHB data inputs
# into u_config.u_ahb, and 9 pins over the slew limit, worst 341.0 ps.
source flow/common.tcl
source flow/route_settings.tcl

# margins of this stage: hold as in the ECO's swaps; slew and capacitance on
# extracted wires, which no longer grow when they are routed
set repair_hold_margin_ps $eco_hold_margin_ps
set repair_setup_margin_ps $eco_setup_margin_ps
set repair_slew_margin_percent 10
set repair_cap_margin_percent 10

if {![info exists ::env(ECO_SPEF)]} {
  error "eco repair: ECO_SPEF is not set"
}
read_db $build/8_repair_shift.odb
read_corner_libraries

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $place_dont_use]
foreach layer $signal_layer_list adjustment $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# the constraints after the parasitics, so that the port budgets count from
# the reference register that sign-off chooses (see the ECO stage)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set summary [open $reports/eco_repair.txt w]
proc report_repair {summary label} {
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s %s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $label $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
      [sta::endpoint_violation_count $side]]
  }
  puts $summary [format "%s slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $summary
}
report_repair $summary "routed"

# the routed design before any repair of this, the clock or the shift step: each
# instance's master and place, and each net's pins, so that every net that a
# change touches is found afterwards
set block [ord::get_db_block]
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/8_route.odb
set routed_block [[$routed getChip] getBlock]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_insts [dict create]
foreach inst [$routed_block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
set before_wired [dict create]
foreach net [$routed_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before_nets [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set before_wired [$net getName] 1
  }
}
odb::dbDatabase_destroy $routed

global_route -start_incremental

# slew and capacitance, shift paths included, since scan_en is free in shift
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin_percent -cap_margin $repair_cap_margin_percent
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $repair_hold_margin_ps -setup_margin $repair_setup_margin_ps \
  -max_utilization $max_utilization

# only new and resized cells move into place: the rest are held where the
# router left them
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    continue
  }
  if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed, or that meet a new, resized or moved cell, lose
# their wires and are routed again
set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name]
      && [dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set removed 0
foreach name [dict keys $before_insts] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts $summary "instances changed or added $changed_insts, removed $removed, nets routed again $rerouted"
puts $summary "instances [llength [$block getInsts]]"
flush $summary

global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
check_placement -verbose
global_connect
check_supplies

# every signal net loses its wires and is routed again in full, in a session
# of its own (the repair stage's routing step), from a full pin access and
# global route of the repaired placement, as in the routing stage
set all_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  dict set touched [$net getName] 1
  incr all_nets
}
puts $summary "wires removed from $all_nets nets; every signal net routed again in the routing step"

# the nets that must have wires after the routing step: every net that had
# wires, and every net that this step touched, of two pins or more
set must_route 0
set names [open $build/8_repair_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {([dict exists $before_wired $name] || [dict exists $touched $name])
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $names $name
    incr must_route
  }
}
close $names
puts $summary "nets to be routed $must_route"
close $summary

write_db $build/8_repair_placed.odb
