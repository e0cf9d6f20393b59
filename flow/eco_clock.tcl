# clock slew at the leaves of the routed tree, first of the repair steps on
# the routed design. Sign-off limits the slew at every clock pin to 60 ps at
# TT. On run 16's final database 1003 of 18,050 clock pins were over, worst
# 108.4 ps, all of them behind 78 clock gates that drive their registers
# directly: 13 ICGx2_ASAP7_75t_R gates of u_config.u_ahb, which synthesis
# sized and the tree stage left, with 16 to 20 registers each, and 65 split
# vclk gates (ICGx5_ASAP7_75t_L) with 20 to 24 registers spread over up to
# 67 um. Timed again at TT on that database's parasitics with a larger gate,
# ICGx5_ASAP7_75t_L brought every ICGx2 net under 45 ps, and ICGx8DC left 15
# of the vclk nets over 60 ps, whose wires are too long for any one gate.
# So each gate over the target is sized up, and where the largest gate is
# not enough, cloned: the clone takes the half of the registers on the far
# side of the gate, and sits at their centre.
#
# The session times SS alone, since its slews are the largest; sign-off's
# TT slews on run 16 were 0.64 to 0.83 of SS at the same pins, so a target
# of 66 ps at SS keeps TT under 55 ps at the highest ratio.
source flow/common.tcl
source flow/route_settings.tcl

set clock_slew_target_ss 66
set gate_sizes {ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

if {![info exists ::env(ECO_SPEF)]} {
  error "eco clock: ECO_SPEF is not set"
}
set corner SS
read_db $build/8_route.odb
read_libraries
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(ECO_SPEF)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# the step's new nets get their global routes in this session, as the
# repair stage's own do: the repair stage's incremental global routing sees
# only the changes of its own session, and the detailed router skips a net
# without a guide (run 18's full re-route left 900 nets of the clock and
# shift steps without wires)
foreach layer $signal_layer_list adjustment $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set block [ord::get_db_block]
set summary [open $reports/eco_clock.txt w]

# the database's names carry the escapes that the timer's patterns need
proc worst_sink_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc gate_output {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "eco clock: [$inst getName] drives no net"
  }
  return $net
}

# every clock gate, with the worst slew at its registers
set gates {}
set worst_before 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set slew [worst_sink_slew [gate_output $inst]]
  set worst_before [expr {max($worst_before, $slew)}]
  if {$slew > $clock_slew_target_ss} {
    lappend gates [list $inst $slew]
  }
}
puts $summary [format "clock gates over %.0f ps at SS: %d, worst %.1f ps" $clock_slew_target_ss [llength $gates] $worst_before]
if {[llength $gates] == 0 && $worst_before == 0} {
  error "eco clock: no clock gate slew was read"
}

# the database edits reach the timer through its callbacks
set sized 0
set cloned 0
set clone_index 0
foreach entry $gates {
  lassign $entry inst slew_before
  set name [$inst getName]
  set net [gate_output $inst]
  set master_before [[$inst getMaster] getName]
  # the smallest larger gate that meets the target, else the largest
  set start [lsearch -exact $gate_sizes $master_before]
  set slew $slew_before
  set larger [lrange $gate_sizes [expr {$start + 1}] end]
  foreach size $larger {
    $inst swapMaster [[ord::get_db] findMaster $size]
    set slew [worst_sink_slew $net]
    if {$slew <= $clock_slew_target_ss} {
      break
    }
  }
  if {[llength $larger] > 0} {
    incr sized
  }
  set line [format "%s %s %.1f ps -> %s %.1f ps" $name $master_before $slew_before [[$inst getMaster] getName] $slew]
  if {$slew > $clock_slew_target_ss} {
    # clone: the registers are split at the median along the longer side of
    # their box, and the half on the far side from the gate moves to the
    # clone, placed at their centre
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set gate_position [lindex [$inst getLocation] [expr {$axis - 1}]]
    set median [lindex [lindex $sorted $half] $axis]
    if {$gate_position < $median} {
      set moved [lrange $sorted $half end]
    } else {
      set moved [lrange $sorted 0 [expr {$half - 1}]]
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "${name}_eco_clone$clone_index"]
    set clone_net [odb::dbNet_create $block "[$net getName]_eco_clone$clone_index"]
    incr clone_index
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      set pin_net [[$inst findITerm $pin] getNet]
      if {$pin_net eq "NULL"} {
        error "eco clock: $name/$pin is not connected"
      }
      [$clone findITerm $pin] connect $pin_net
    }
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $clone setPlacementStatus PLACED
    incr cloned
    append line ", cloned with [llength $moved] of [llength $sinks] registers"
  }
  puts $summary $line
  flush $summary
}
puts $summary "gates sized up $sized, cloned $cloned"

# the clones' nets have no parasitics until they are routed
set worst_after 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set worst_after [expr {max($worst_after, [worst_sink_slew [gate_output $inst]])}]
  }
}
puts $summary [format "worst clock gate slew at SS after: %.1f ps (new nets without parasitics)" $worst_after]
close $summary

# the resized gates and the clones are legalized among the routed cells,
# which stay where they are
set held {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
# every net of two pins or more has a guide for the detailed router
set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "eco clock: [llength $unguided] nets without global routes: [lrange $unguided 0 9]"
}

write_db $build/8_repair_clock.odb
