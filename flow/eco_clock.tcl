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
source flow/clock_balance.tcl

set clock_slew_target_ss 66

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

puts $summary "target $clock_slew_target_ss ps at SS on the routed parasitics"
lassign [repair_gate_slew $clock_slew_target_ss $gate_sizes $summary] over worst sized cloned
puts $summary [format "clock gates over %.0f ps at SS: %d, worst %.1f ps" $clock_slew_target_ss $over $worst]
puts $summary "gates sized up $sized, cloned $cloned"
# the clones' nets have no parasitics until they are routed
puts $summary [format "worst clock gate slew at SS after: %.1f ps (new nets without parasitics)" [worst_gate_slew]]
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
