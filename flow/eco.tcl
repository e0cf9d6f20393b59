source flow/common.tcl
source flow/route_settings.tcl
source flow/clock_balance.tcl

# the stage's slew swaps aim this far under the cells' 320 ps limit at SS,
# and may turn at most this share of all cells into SLVT (the
# specification's limit is 25%)
set eco_slew_margin_percent 5
set eco_slvt_share_percent 1
# levels of the vclk trunk, from the port, in SLVT after routing: the tree
# stage takes the top two before its balancing, and the routed wires put the
# vclk arrivals later than the tree stage's placement estimate. Four levels
# put the port registers' arrivals inside their window at SS and FF, with the
# latest register under the 350 ps limit, on the routed parasitics. The
# buffers keep their footprint and pins, so every wire stays as routed; the
# clock gates, delay buffers and the trees below the gates are left as they are.
set eco_trunk_slvt_depth 4

read_db $build/8_repair.odb
read_corner_libraries
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# before the parasitics and the constraints, since the port budgets count
# from the register nearest the mean clock arrival when they are read
set trunk_swaps [trunk_to_slvt vclk $eco_trunk_slvt_depth]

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
puts $summary "vclk trunk: $trunk_swaps buffers of its top $eco_trunk_slvt_depth levels to SLVT"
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

# flavours from slow to fast: each swap moves a cell one step
set flavour_faster [dict create R L L SL]
set flavour_slower [dict create L R SL L]
proc flavour_master {inst table} {
  if {![regexp {^(.+)_(R|L|SL)$} [[$inst getMaster] getName] -> cell flavour]
      || ![dict exists $table $flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${cell}_[dict get $table $flavour]]
}
# SLVT cells in the block; swaps into SLVT stop at the stage's share
proc slvt_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set slvt_cap [expr {int([llength [$block getInsts]] * $eco_slvt_share_percent / 100)}]
set slvt_cells [slvt_count $block]

# a cell on a setup path at SS within the margin becomes one step faster,
# and goes back when that brings hold below its margin or below where it
# stood; RVT cells go to LVT first, and LVT cells go to SLVT only once the
# RVT rounds have ended short of the margin
set setup_swaps 0
foreach from {R L} {
  for {set round 0} {$round < 5 && [setup_wns] < $eco_setup_margin_ps} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 200 -slack_max $eco_setup_margin_ps] {
      foreach pin [[$path_end path] pins] {
        set cells [get_cells -quiet -of_objects $pin]
        if {[llength $cells] == 1 && [string match *_$from [get_property $cells ref_name]]} {
          lappend candidates [get_full_name $cells]
        }
      }
    }
    set swapped 0
    foreach name [lsort -unique $candidates] {
      set inst [find_eco_inst $block $name]
      if {![string match *_$from [[$inst getMaster] getName]]
          || ($from eq "L" && [clock_cell $inst])} {
        continue
      }
      set faster [flavour_master $inst $flavour_faster]
      if {$faster eq "NULL" || ($from eq "L" && $slvt_cells >= $slvt_cap)} {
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
        if {$from eq "L"} {
          incr slvt_cells
        }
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
}
puts $summary "setup swaps $setup_swaps"

# hold at FF by the opposite swap: an LVT or SLVT cell on the data part of
# a path within the hold margin becomes one step slower, and goes back when
# that costs setup or hold; the clock tree's cells are left alone, since the
# paths start at the clock port and a slower clock buffer moves every
# register below it (run 16's first ECO swapped 717 cells and made hold worse)
set hold_swaps 0
for {set round 0} {$round < 5} {incr round} {
  # the paths are read out before any swap, which makes them stale
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 200 -slack_max $eco_hold_margin_ps] {
    foreach pin [[$path_end path] pins] {
      set cells [get_cells -quiet -of_objects $pin]
      if {[llength $cells] == 1 && [regexp {_(L|SL)$} [get_property $cells ref_name]]
          && ![clock_cell [find_eco_inst $block [get_full_name $cells]]]} {
        lappend candidates [get_full_name $cells]
        break
      }
    }
  }
  set swapped 0
  foreach name [lsort -unique $candidates] {
    set inst [find_eco_inst $block $name]
    set slower [flavour_master $inst $flavour_slower]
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
      if {[string match *_SL [$faster getName]]} {
        incr slvt_cells -1
      }
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts $summary "hold swaps $hold_swaps"

# slew at SS by the same kind of swap, aimed at the limit less the stage's
# slew margin: the driver of each net with a pin over that becomes one step
# faster, LVT and then SLVT, as long as each step lowers the pin's slew and
# costs neither setup nor hold beyond the margins. Run 21's repair stage
# ended with 3 pins over 320 ps after its full route (worst 332.0 ps), which
# the swaps above do not look at. In run 23 the full route of the repair
# stage left 7 pins over 320 ps (worst 336.8 ps), all driven by LVT cells
# (an INVx1 and AO221 cells): the same pins read 229 to 275 ps on the
# routing stage's wires, and the two full routes put their long runs on
# different layers. On a copy of run 23's repaired database, those drivers
# in SLVT brought the worst of the pins to 293.2 ps.
set slew_limit_ps 320.0
set_max_transition [expr {$slew_limit_ps * (100 - $eco_slew_margin_percent) / 100.0}] [current_design]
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
puts $summary [format "slew target %.1f ps (limit %.1f ps less %d%%), pins over it %d" \
  [expr {$slew_limit_ps * (100 - $eco_slew_margin_percent) / 100.0}] $slew_limit_ps \
  $eco_slew_margin_percent [sta::max_slew_violation_count]]
set slew_swaps 0
foreach entry [slew_violators] {
  lassign $entry name slew_before
  set pin [get_pins $name]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    puts $summary "slew: $name has no single driving cell, left as it is"
    continue
  }
  set inst [find_eco_inst $block [get_full_name [get_cells -of_objects $drivers]]]
  if {[clock_cell $inst]} {
    puts $summary "slew: $name driven by [$inst getName] ([[$inst getMaster] getName]), a clock cell, left as it is"
    continue
  }
  set first [[$inst getMaster] getName]
  set steps 0
  while {[sta::max_slew_violation_count] > 0} {
    set faster [flavour_master $inst $flavour_faster]
    if {$faster eq "NULL"} {
      break
    }
    if {[string match *_SL [$faster getName]] && $slvt_cells >= $slvt_cap} {
      puts $summary "slew: $name, [$inst getName]: the stage's SLVT share ($slvt_cap cells) is used up"
      break
    }
    set before [pin_slew $name]
    if {$before <= $slew_limit_ps * (100 - $eco_slew_margin_percent) / 100.0} {
      break
    }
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
    incr slew_swaps
    incr steps
    if {[string match *_SL [$faster getName]]} {
      incr slvt_cells
    }
    puts $summary [format "slew: %s %.1f ps, %s to %s: %.1f ps" $name $before [$inst getName] [$faster getName] $after]
  }
  if {$steps == 0 && $first eq [[$inst getMaster] getName]} {
    puts $summary [format "slew: %s %.1f ps (read %.1f ps), driven by %s (%s), no swap" $name [pin_slew $name] $slew_before [$inst getName] $first]
  }
}
puts $summary [format "pins over the slew target after the swaps %d, worst %.1f ps" \
  [sta::max_slew_violation_count] [expr {[llength [slew_violators]] ? [tcl::mathfunc::max {*}[lmap e [slew_violators] {pin_slew [lindex $e 0]}]] : 0}]]
puts $summary "SLVT cells $slvt_cells, the stage's share $slvt_cap"
puts $summary "slew swaps $slew_swaps"
# the cells' own limit again for the stage's last report
set_max_transition $slew_limit_ps [current_design]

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
odb::write_db $routed $build/8_eco_swap.odb
