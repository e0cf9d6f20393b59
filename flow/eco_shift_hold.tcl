# the ECO stage's hold step in shift, after the slew step and in a session
# of its own at FF alone, since with both corners loaded the shift groups'
# generated clocks take the slow corner's latency at the fast one too. It
# reads the swapped database on the slew step's extracted wires, and adds
# to the slew step's hold list ($build/8_eco_hold.txt) each shift endpoint
# under the ECO margin, with the delay buffers that it lacks by the same
# steps; an endpoint on both lists takes the larger count. The routing step
# (flow/eco_slew_route.tcl) adds and routes them. The repair stage's shift
# step ran on the wires before that stage's full route, and this stage's
# swaps change clock and data cells after it, so shift hold is timed again
# here on the wires that the stage keeps.
source flow/common.tcl
source flow/route_settings.tcl
source flow/clock_balance.tcl

set corner FF
read_db $build/8_eco_swap.odb
read_libraries
set ::clock_tree_built 1
# the parasitics before the constraints, as in the repair stage's shift
# step: the scan ports' delays count from the register nearest the mean
# arrival of their group, chosen while the constraints are read
read_spef $build/8_eco_swap.spef
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
check_shift_gate_clocks
# as in the shift hold stage: the macros take no clock edge in shift
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"]

# the slew step's hold list and its buffer cell and steps
set hold_cell BUFx2_ASAP7_75t_R
set hold_step_ff_ps 12.0
set hold_buffers_max 3
# setup in shift is read here at FF alone: an endpoint takes buffers only
# where its FF setup slack keeps the margin after three times their delay at
# FF, since a cell at SS is slower than at FF by about that much at most
set setup_factor 3.0

set hold_counts [dict create]
set list [open $build/8_eco_hold.txt]
foreach line [split [string trim [read $list]] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4 || ![string is integer -strict [lindex $line 2]] || [lindex $line 3] ne $hold_cell} {
    error "eco shift hold: hold line not read: $line"
  }
  lassign $line inst_name pin_name count cell
  dict set hold_counts [list $inst_name $pin_name] $count
}
close $list
set from_func [dict size $hold_counts]

set summary [open $reports/eco_slew.txt a]
puts $summary [format "shift at FF: hold WNS %.1f ps, %d violating endpoints; setup WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# the endpoints are read out first, since each search frees the paths of the
# one before it
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max [expr {$eco_hold_margin_ps - 0.05}]] {
  lappend hold_ends [list [$path_end pin] [sta::time_sta_ui [$path_end slack]]]
}
set added 0
set raised 0
foreach end $hold_ends {
  lassign $end pin slack
  set name [get_full_name $pin]
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    puts $summary [format "shift hold: %s %.1f ps at FF is a port, left to its budget" $name $slack]
    continue
  }
  set count [expr {int(ceil(($eco_hold_margin_ps - $slack) / $hold_step_ff_ps))}]
  set setup_path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  set setup [expr {$setup_path eq "" ? 1e9 : [sta::time_sta_ui [$setup_path slack]]}]
  if {$count > $hold_buffers_max || $setup - $count * $hold_step_ff_ps * $setup_factor < $eco_setup_margin_ps} {
    puts $summary [format "shift hold: %s %.1f ps at FF, setup %.1f ps at FF: %d buffers would be needed, left as it is" \
      $name $slack $setup $count]
    continue
  }
  set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  if {[dict exists $hold_counts $key]} {
    if {[dict get $hold_counts $key] >= $count} {
      continue
    }
    incr raised
  } else {
    incr added
  }
  dict set hold_counts $key $count
  puts $summary [format "shift hold: %s %.1f ps at FF, setup %.1f ps at FF: %d of %s ahead of it" \
    $name $slack $setup $count $hold_cell]
}
puts $summary "shift hold: $added endpoints added to the $from_func of func, $raised raised"
close $summary

set out [open $build/8_eco_hold.txt w]
dict for {key count} $hold_counts {
  puts $out [list {*}$key $count $hold_cell]
}
close $out
file delete $build/8_eco_swap.spef
