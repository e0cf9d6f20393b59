# the ECO stage's last step, on its routed database: the slew routing step
# routes its nets again with the detailed router over the whole die, which
# may move the wires of nets that it did not open and raise the slew of
# their pins after the slew step has read them. Each pin over the slew
# target on the extracted wires has its driver made one threshold step
# faster, as long as that lowers the pin's slew and costs neither setup nor
# hold beyond the ECO margins; the swap keeps the cell's footprint and pins,
# so every wire stays as routed. The swaps go onto a fresh copy of the
# database, since extraction drops the router's patch wires from the
# database in memory.
source flow/common.tcl
source flow/route_settings.tcl

set slew_limit_ps 320.0
set slew_margin_percent 5
set slew_target_ps [expr {$slew_limit_ps * (100 - $slew_margin_percent) / 100.0}]

read_db $build/8_eco.odb
read_corner_libraries
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_slew.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/8_slew.spef
}
# the constraints after the parasitics, as in the ECO stage's swaps
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/8_slew.spef
}

proc setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc hold_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
proc pin_slew {name} {
  set pin [get_pins $name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins [list $pin $slew]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco slew swap: slew line not read: $line"
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco slew swap: [llength $pins] slew violators read, [sta::max_slew_violation_count] counted"
  }
  return $pins
}
proc find_eco_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco slew swap: $name is not in the database"
  }
  return $inst
}
proc clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set flavour_faster [dict create R L L SL]
proc faster_master {inst table} {
  if {![regexp {^(.+)_(R|L|SL)$} [[$inst getMaster] getName] -> cell flavour]
      || ![dict exists $table $flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${cell}_[dict get $table $flavour]]
}

set summary [open $reports/eco_slew_swap.txt w]
set_max_transition $slew_target_ps [current_design]
set over_limit 0
foreach entry [slew_violators] {
  if {[pin_slew [lindex $entry 0]] > $slew_limit_ps} {
    incr over_limit
  }
}
puts $summary [format "routed: setup WNS %.1f ps, hold WNS %.1f ps; pins over the slew target %.1f ps %d, over the limit %d" \
  [setup_wns] [hold_wns] $slew_target_ps [sta::max_slew_violation_count] $over_limit]

set swaps 0
foreach entry [slew_violators] {
  lassign $entry name slew_read
  set pin [get_pins $name]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    puts $summary "slew: $name has no single driving cell, left as it is"
    continue
  }
  set inst [find_eco_inst $block [get_full_name [get_cells -of_objects $drivers]]]
  if {[clock_cell $inst] || [[$inst getMaster] getType] ne "CORE"} {
    puts $summary "slew: $name driven by [$inst getName] ([[$inst getMaster] getName]), a clock or non-core cell, left as it is"
    continue
  }
  while {[pin_slew $name] > $slew_target_ps} {
    set faster [faster_master $inst $flavour_faster]
    if {$faster eq "NULL"} {
      break
    }
    set before [pin_slew $name]
    set slower [$inst getMaster]
    set setup_before [setup_wns]
    set hold_before [hold_wns]
    $inst swapMaster $faster
    set after [pin_slew $name]
    if {$after >= $before
        || ([setup_wns] < $eco_setup_margin_ps && [setup_wns] < $setup_before)
        || ([hold_wns] < $eco_hold_margin_ps && [hold_wns] < $hold_before)} {
      $inst swapMaster $slower
      puts $summary [format "slew: %s %.1f ps, %s to %s kept back (%.1f ps)" $name $before [$inst getName] [$faster getName] $after]
      break
    }
    incr swaps
    puts $summary [format "slew: %s %.1f ps, %s to %s: %.1f ps" $name $before [$inst getName] [$faster getName] $after]
  }
}
set over_limit 0
set worst 0.0
foreach entry [slew_violators] {
  set slew [pin_slew [lindex $entry 0]]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $slew_limit_ps} {
    incr over_limit
  }
}
puts $summary [format "swapped %d: setup WNS %.1f ps, hold WNS %.1f ps; pins over the target %d, over the limit %d, worst %.1f ps" \
  $swaps [setup_wns] [hold_wns] [sta::max_slew_violation_count] $over_limit $worst]
set_max_transition $slew_limit_ps [current_design]
file delete $build/8_slew.spef

# every change is a threshold swap of one cell
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco slew swap: $name was added"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  regsub {_(R|L|SL)$} $before {} before_cell
  regsub {_(R|L|SL)$} $after {} after_cell
  if {$before_cell ne $after_cell} {
    error "eco slew swap: $name went from $before to $after, which is not a threshold swap"
  }
  lappend changed [list $name $after]
}

# the swaps onto a fresh copy of the routed database, whose wires must stay
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/8_eco.odb
set routed_block [[$routed getChip] getBlock]
set wired {}
foreach net [$routed_block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  }
}
foreach entry $changed {
  lassign $entry name after
  set copy [$routed_block findInst $name]
  set master [$routed findMaster $after]
  if {$copy eq "NULL" || $master eq "NULL" || ![$copy swapMaster $master]} {
    error "eco slew swap: $name could not take $after in the routed database"
  }
}
foreach name $wired {
  if {[[$routed_block findNet $name] getWire] eq "NULL"} {
    error "eco slew swap: net $name lost its wires"
  }
}
puts $summary "threshold swaps written [llength $changed]; every net with wires before keeps them: [llength $wired]"
close $summary
odb::write_db $routed $build/8_slew.odb
