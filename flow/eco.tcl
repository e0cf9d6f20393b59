source flow/common.tcl
source flow/route_settings.tcl

read_db $build/8_repair.odb
read_corner_libraries

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $place_dont_use]

# parasitics of the routed wires, read at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco_routed.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/8_eco_routed.spef
}
# the constraints after the parasitics, as in the final stage and sign-off:
# the port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), chosen while the constraints are read. Read before the
# parasitics, run 23's ECO stage read setup +12.8 ps where its final stage
# and sign-off read -0.68 ps on hint_ready. The parasitics are read again
# so that the ports' loads are timed with them.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/8_eco_routed.spef
}

set summary [open $reports/eco.txt w]
proc report_eco {summary label} {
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
report_eco $summary "routed"

# setup by threshold swaps alone: an RVT and an LVT cell of one size share
# their outline and pins, so the routing stays as it is. Buffers and resized
# cells come from the repair stage before this one, which routes the nets
# that it touched again (on run 5's database a full detailed route after such
# a repair showed 1.8 million violations a third of the way through its
# first pass, at 48 GB, and was stopped there). The swaps go through dbInst swapMaster, which keeps
# the wires: in run 13 the resizer's vt_swap move, with the global router
# started to take its changes, left both nets of its one swapped cell without
# wires, and sign-off found them open.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed_nets [$net getName]
  }
}

proc setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc hold_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
proc find_eco_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: $name is not in the database"
  }
  return $inst
}

# an RVT cell on a setup path at SS within the margin becomes LVT, and goes
# back when that brings hold below its margin or below where it stood
set setup_swaps 0
for {set round 0} {$round < 5 && [setup_wns] < $eco_setup_margin_ps} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 200 -slack_max $eco_setup_margin_ps] {
    foreach pin [[$path_end path] pins] {
      set cells [get_cells -quiet -of_objects $pin]
      if {[llength $cells] == 1 && [string match *_R [get_property $cells ref_name]]} {
        lappend candidates [get_full_name $cells]
      }
    }
  }
  set swapped 0
  foreach name [lsort -unique $candidates] {
    set inst [find_eco_inst $block $name]
    if {![regexp {^(.+)_R$} [[$inst getMaster] getName] -> cell]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${cell}_L]
    if {$faster eq "NULL"} {
      continue
    }
    set setup_before [setup_wns]
    set hold_before [hold_wns]
    set slower [$inst getMaster]
    $inst swapMaster $faster
    set hold_after [hold_wns]
    if {[setup_wns] < $setup_before
        || ($hold_after < $eco_hold_margin_ps && $hold_after < $hold_before)} {
      $inst swapMaster $slower
    } else {
      incr swapped
    }
    if {[setup_wns] >= $eco_setup_margin_ps} {
      break
    }
  }
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts $summary "setup swaps $setup_swaps"

# hold at FF by the opposite swap: an LVT cell on the data part of a path
# within the hold margin becomes RVT, and goes back when that costs setup or
# hold; the clock tree's cells are left alone, since the paths start at the
# clock port and a slower clock buffer moves every register below it (run
# 16's first ECO swapped 717 cells and made hold worse)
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
set hold_swaps 0
for {set round 0} {$round < 5} {incr round} {
  # the paths are read out before any swap, which makes them stale
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 200 -slack_max $eco_hold_margin_ps] {
    foreach pin [[$path_end path] pins] {
      set cells [get_cells -quiet -of_objects $pin]
      if {[llength $cells] == 1 && [string match *_L [get_property $cells ref_name]]
          && ![clock_cell [find_eco_inst $block [get_full_name $cells]]]} {
        lappend candidates [get_full_name $cells]
        break
      }
    }
  }
  set swapped 0
  foreach name [lsort -unique $candidates] {
    set inst [find_eco_inst $block $name]
    regexp {^(.+)_L$} [[$inst getMaster] getName] -> cell
    set slower [[ord::get_db] findMaster ${cell}_R]
    if {$slower eq "NULL"} {
      continue
    }
    set faster [$inst getMaster]
    set setup_before [setup_wns]
    set hold_before [hold_wns]
    $inst swapMaster $slower
    if {([setup_wns] < $eco_setup_margin_ps && [setup_wns] < $setup_before) || [hold_wns] < $hold_before} {
      $inst swapMaster $faster
    } else {
      incr swapped
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts $summary "hold swaps $hold_swaps"

# slew at SS by the same kind of swap: the driver of each net with a pin
# over the slew limit becomes LVT where it is RVT, and goes back when that
# leaves the pin's slew as it was or costs setup or hold beyond the margins.
# Run 21's repair stage ended with 3 pins over 320 ps after its full route
# (worst 332.0 ps), which the swaps above do not look at.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins [list $pin $slew]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: slew line not read: $line"
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco: [llength $pins] slew violators read, [sta::max_slew_violation_count] counted"
  }
  return $pins
}
proc pin_slew {name} {
  set pin [get_pins $name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set slew_swaps 0
set slew_swapped {}
foreach entry [slew_violators] {
  lassign $entry name slew_before
  set pin [get_pins $name]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    puts $summary "slew: $name has no single driving cell, left as it is"
    continue
  }
  set inst [find_eco_inst $block [get_full_name [get_cells -of_objects $drivers]]]
  if {[lsearch -exact $slew_swapped [$inst getName]] >= 0} {
    puts $summary [format "slew: %s %.1f ps before, its driver %s swapped above: %.1f ps" $name $slew_before [$inst getName] [pin_slew $name]]
    continue
  }
  if {[clock_cell $inst] || ![regexp {^(.+)_R$} [[$inst getMaster] getName] -> cell]} {
    puts $summary "slew: $name driven by [$inst getName] ([[$inst getMaster] getName]), not an RVT data cell, left as it is"
    continue
  }
  set faster [[ord::get_db] findMaster ${cell}_L]
  if {$faster eq "NULL"} {
    continue
  }
  set slower [$inst getMaster]
  set before [pin_slew $name]
  set setup_before [setup_wns]
  set hold_before [hold_wns]
  $inst swapMaster $faster
  set after [pin_slew $name]
  if {$after >= $before
      || ([setup_wns] < $eco_setup_margin_ps && [setup_wns] < $setup_before)
      || ([hold_wns] < $eco_hold_margin_ps && [hold_wns] < $hold_before)} {
    $inst swapMaster $slower
    puts $summary [format "slew: %s %.1f ps, %s to %s kept back (%.1f ps)" $name $before [$inst getName] ${cell}_L $after]
  } else {
    incr slew_swaps
    lappend slew_swapped [$inst getName]
    puts $summary [format "slew: %s %.1f ps, %s to %s: %.1f ps" $name $before [$inst getName] ${cell}_L $after]
  }
}
puts $summary "slew swaps $slew_swaps"

# every change must be a swap between flavours of one cell
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name was added by the repair"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    regsub {_(R|L|SL)$} $before {} before_cell
    regsub {_(R|L|SL)$} $after {} after_cell
    set before_master [[ord::get_db] findMaster $before]
    if {$before_cell ne $after_cell
        || [$before_master getWidth] != [[$inst getMaster] getWidth]
        || [$before_master getHeight] != [[$inst getMaster] getHeight]} {
      error "eco: $name went from $before to $after, which is not a threshold swap"
    }
    incr swaps
  }
}
if {[llength [dict keys $masters]] != [llength [$block getInsts]]} {
  error "eco: the repair removed cells"
}
puts $summary "threshold swaps $swaps"

# no routed net may lose its wires, since nothing here routes again
set lost {}
foreach name $routed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend lost $name
  }
}
if {[llength $lost] > 0} {
  error "eco: [llength $lost] routed nets lost their wires: [lrange $lost 0 9]"
}
puts $summary "routed nets kept their wires: [llength $routed_nets]"

report_eco $summary "eco"
close $summary
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF > $reports/eco_hold_paths.txt
file delete $build/8_eco_routed.spef

# extract_parasitics drops the router's patch wires from the database in
# memory, which left run 13 and 14 with V1 enclosure, corner spacing and
# missing-shape errors in sign-off; so the swaps go onto a fresh copy of the
# repaired database, and that copy is written
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/8_repair.odb
set routed_block [[$routed getChip] getBlock]
set applied 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set after [[$inst getMaster] getName]
  if {[dict get $masters $name] eq $after} {
    continue
  }
  set copy [$routed_block findInst $name]
  set master [$routed findMaster $after]
  if {$copy eq "NULL" || $master eq "NULL"} {
    error "eco: $name or $after is not in the routed database"
  }
  if {![$copy swapMaster $master]} {
    error "eco: $name could not take $after in the routed database"
  }
  incr applied
}
if {$applied != $swaps} {
  error "eco: $applied of $swaps swaps reached the routed database"
}
set lost {}
foreach name $routed_nets {
  set net [$routed_block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend lost $name
  }
}
if {[llength $lost] > 0} {
  error "eco: [llength $lost] routed nets of the written database lost their wires: [lrange $lost 0 9]"
}
odb::write_db $routed $build/8_eco.odb
