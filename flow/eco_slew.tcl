# the ECO stage's slew step, after the threshold swaps: a pin still over the
# slew target at SS on the extracted wires has a driver that is already as
# fast as a swap makes it (run 26: wire20668/A 332.1 ps and _192560_/C
# 324.2 ps behind an SLVT INVx1 and an SLVT AO221x1, each driving about
# 100 um of wire). Such a driver takes the next drive strength of its cell in
# its own threshold flavour, as long as that brings the pin to the target and
# costs neither setup nor hold beyond the ECO margins. The larger cell is one
# or more sites wider, so its nets are routed again: this session only
# chooses, on the extracted wires, and writes its choices for the routing
# step (flow/eco_slew_route.tcl), which reads the swapped database afresh
# since extraction drops the router's patch wires from the database in memory.
source flow/common.tcl
source flow/route_settings.tcl

# the same target as the ECO stage's swaps: the cells' limit less 5%
set slew_limit_ps 320.0
set slew_margin_percent 5
set slew_target_ps [expr {$slew_limit_ps * (100 - $slew_margin_percent) / 100.0}]

read_db $build/8_eco_swap.odb
read_corner_libraries

source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco_swap.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/8_eco_swap.spef
}
# the constraints after the parasitics, as in the ECO stage's swaps
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/8_eco_swap.spef
}
set block [ord::get_db_block]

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
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [pin_slew [get_full_name $pin]])}]
  }
  return $worst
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
      error "eco slew: slew line not read: $line"
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco slew: [llength $pins] slew violators read, [sta::max_slew_violation_count] counted"
  }
  return $pins
}
proc find_eco_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco slew: $name is not in the database"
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
# the drive strengths of a cell in one flavour, weakest first: INVx1, INVx2,
# INVx3 and so on; sizes below 1 (xp33, xp67) and the f variants of buffers
# are left out, so that a step never changes the cell's function or pins
proc stronger_masters {master_name} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> cell drive flavour]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${cell}x(\[0-9\]+)_ASAP7_75t_${flavour}\$" [$master getName] -> size]
          && $size > $drive} {
        lappend found [list $size [$master getName]]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set_max_transition $slew_target_ps [current_design]
set summary [open $reports/eco_slew.txt w]
set over_limit 0
foreach entry [slew_violators] {
  if {[pin_slew [lindex $entry 0]] > $slew_limit_ps} {
    incr over_limit
  }
}
puts $summary [format "slew target %.1f ps (limit %.1f ps less %d%%), pins over it %d, over the limit %d" \
  $slew_target_ps $slew_limit_ps $slew_margin_percent [sta::max_slew_violation_count] $over_limit]
puts $summary [format "swapped setup WNS %.1f ps, hold WNS %.1f ps" [setup_wns] [hold_wns]]

set choices {}
set done_insts [dict create]
foreach entry [slew_violators] {
  lassign $entry name slew_read
  set pin [get_pins $name]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    puts $summary "slew: $name has no single driving cell, left as it is"
    continue
  }
  set inst [find_eco_inst $block [get_full_name [get_cells -of_objects $drivers]]]
  if {[dict exists $done_insts [$inst getName]]} {
    continue
  }
  dict set done_insts [$inst getName] 1
  set first [$inst getMaster]
  if {[clock_cell $inst] || [$first getType] ne "CORE"} {
    puts $summary "slew: $name driven by [$inst getName] ([$first getName]), a clock or non-core cell, left as it is"
    continue
  }
  set net [get_nets -of_objects $pin]
  set before [net_worst_slew $net]
  set chosen ""
  foreach candidate [stronger_masters [$first getName]] {
    set setup_before [setup_wns]
    set hold_before [hold_wns]
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    set after [net_worst_slew $net]
    set setup_after [setup_wns]
    set hold_after [hold_wns]
    if {$after <= $slew_target_ps
        && !($setup_after < $eco_setup_margin_ps && $setup_after < $setup_before)
        && !($hold_after < $eco_hold_margin_ps && $hold_after < $hold_before)} {
      set chosen $candidate
      break
    }
    puts $summary [format "slew: %s, %s as %s: net's worst pin %.1f ps, setup %.1f ps, hold %.1f ps, not taken" \
      $name [$inst getName] $candidate $after $setup_after $hold_after]
    $inst swapMaster $first
  }
  if {$chosen eq ""} {
    puts $summary [format "slew: %s %.1f ps, driven by %s (%s): no larger size meets the target, left as it is" \
      $name $before [$inst getName] [$first getName]]
    continue
  }
  lappend choices [list [$inst getName] [$first getName] $chosen]
  puts $summary [format "slew: %s, %s from %s to %s: net's worst pin %.1f ps to %.1f ps" \
    $name [$inst getName] [$first getName] $chosen $before [net_worst_slew $net]]
}
puts $summary [format "resized %d; pins over the target %d; setup WNS %.1f ps, hold WNS %.1f ps (on the wires before routing again)" \
  [llength $choices] [sta::max_slew_violation_count] [setup_wns] [hold_wns]]

# hold at FF still under the ECO margin after the swaps, on a path whose
# cells are RVT already, so that no swap slows it: the endpoint's pin gets
# delay buffers ahead of it, one for each step of the buffer's delay at FF
# that the slack lacks, at most hold_buffers_max, when the endpoint's setup
# at SS keeps the margin after their delay at SS. The steps are the cell's
# delays with a short wire, rounded down at FF and up at SS, so that the
# count errs towards hold and the setup test towards setup. The routing step
# places the buffers beside the pin and routes their nets; output ports are
# left to their budgets.
set hold_cell BUFx2_ASAP7_75t_R
set hold_step_ff_ps 12.0
set hold_step_ss_ps 30.0
set hold_buffers_max 3
set hold_choices {}
# the endpoints are read out first, since each search frees the paths of the
# one before it
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max [expr {$eco_hold_margin_ps - 0.05}]] {
  lappend hold_ends [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
}
foreach end $hold_ends {
  lassign $end pin slack
  set name [get_full_name $pin]
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    puts $summary [format "hold: %s %.1f ps at FF is a port, left to its budget" $name $slack]
    continue
  }
  set count [expr {int(ceil(($eco_hold_margin_ps - $slack) / $hold_step_ff_ps))}]
  set setup_path [lindex [find_timing_paths -path_delay max -corner SS -to $pin -group_path_count 1] 0]
  set setup [expr {$setup_path eq "" ? 1e9 : [sta::time_sta_ui [$setup_path slack]]}]
  if {$count > $hold_buffers_max || $setup - $count * $hold_step_ss_ps < $eco_setup_margin_ps} {
    puts $summary [format "hold: %s %.1f ps at FF, setup %.1f ps at SS: %d buffers would be needed, left as it is" \
      $name $slack $setup $count]
    continue
  }
  lappend hold_choices [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count]
  puts $summary [format "hold: %s %.1f ps at FF, setup %.1f ps at SS: %d of %s ahead of it" \
    $name $slack $setup $count $hold_cell]
}
puts $summary "hold: [llength $hold_choices] endpoints take delay buffers"
close $summary

set out [open $build/8_eco_hold.txt w]
foreach choice $hold_choices {
  puts $out [list {*}$choice $hold_cell]
}
close $out
# the extracted wires stay for the shift hold step (flow/eco_shift_hold.tcl)

set out [open $build/8_eco_slew.txt w]
foreach choice $choices {
  puts $out [join $choice " "]
}
close $out
