source flow/common.tcl
source flow/route_settings.tcl
source flow/clock_balance.tcl

read_db $build/5_scan.odb
read_corner_libraries
read_constraints constraints/func.sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $place_dont_use]
set_max_fanout 24 [current_design]

# ports that the chains reach, buffered now that they are stitched
puts "ports: [buffer_bare_ports $port_buffer] buffered after stitching"

# gates whose registers spread wide, split into copies among them, so that
# each copy's own tree stays one level deep
puts "vclk: [split_spread_gates vclk $gate_split_span $gate_split_smallest $gate_split_largest] gate copies added"

# clock gates beside their registers
place_clock_gates
puts "vclk: [size_clock_gates vclk $clock_gate_cell] gates sized to $clock_gate_cell"

# macro clock pins
# a buffer at each macro clock pin, since the pin loads 25 fF and the gate
# alone gives it about 150 ps of slew
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~fakeram*"] -filter "lib_pin_name==clk"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -load_pins $pin -buffer_cell $macro_clock_buffer \
    -buffer_name macro_clock -net_name macro_clock_net -location [list [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]]
}

# trees below the gates; a gate with few sinks drives them itself
set gated_nets {}
foreach gate [clock_gates] {
  set net [get_nets -of_objects [gate_pin $gate GCLK]]
  if {[llength [get_pins -of_objects $net -filter "direction==input"]] > $leaf_direct_limit} {
    lappend gated_nets [[sta::sta_to_db_net $net] getName]
  }
}
if {[llength $gated_nets]} {
  clock_tree_synthesis \
    -clk_nets [join $gated_nets " "] \
    -root_buf $leaf_root_buffer \
    -buf_list $leaf_buffers \
    -wire_unit $clock_wire_unit \
    -sink_clustering_enable \
    -sink_clustering_size $leaf_cluster_size \
    -sink_clustering_max_diameter $leaf_cluster_diameter \
    -distance_between_buffers $leaf_buffer_distance \
    -dont_use_dummy_load
}

# deep gates on a trunk of their own
# gates whose own tree is deep take their clock from a second trunk with few
# sinks, so that it arrives early; the rest are balanced to them later
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set deep_pins {}
set main_pins {}
foreach gate [clock_gates] {
  if {[gate_clock $gate] ne "vclk"} continue
  set clock_pin [gate_pin $gate CLK]
  set insertion [expr {[mean_arrival [gate_sinks $gate]] - [get_property [gate_pin $gate GCLK] arrival_max_rise]}]
  if {$insertion > $deep_gate_insertion} {
    lappend deep_pins $clock_pin
  } else {
    lappend main_pins $clock_pin
  }
}
puts "vclk: [llength $deep_pins] gates on the deep trunk, [llength $main_pins] on the main trunk"

# trunk drivers
set trunk_nets {}
foreach {pins name} [list $deep_pins vclk_deep $main_pins vclk_main] {
  if {![llength $pins]} continue
  insert_buffer -net [get_nets vclk] -load_pins $pins -buffer_cell $clock_port_buffer \
    -buffer_name $name -net_name ${name}_net
  lappend trunk_nets [[sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] getName]
}
set clock_mux [[get_pins -of_objects [get_nets hclk] -filter "direction==input"] instance]

# trees above the gates
# the wire unit is given, since a second run of the tree builder in one
# session otherwise stops with CTS-0065
proc build_vclk_trunks {nets} {
  global clock_root_buffer clock_buffers clock_wire_unit trunk_cluster_size trunk_cluster_diameter trunk_buffer_distance
  clock_tree_synthesis \
    -clk_nets [join $nets " "] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -wire_unit $clock_wire_unit \
    -sink_clustering_enable \
    -sink_clustering_size $trunk_cluster_size \
    -sink_clustering_max_diameter $trunk_cluster_diameter \
    -distance_between_buffers $trunk_buffer_distance \
    -no_insertion_delay \
    -dont_use_dummy_load
}
build_vclk_trunks $trunk_nets

# the hclk trunk starts at the clock mux, which passes hclk in functional
# mode, with a port buffer after the mux, whose AO22 gave 282 ps of slew into
# the wire to the tree's root in run 16; the vclk trunk's clustering and
# repeaters are left out here
set muxed [get_nets -of_objects [get_pins -of_objects $clock_mux -filter "direction==output"]]
set hclk_loads [get_pins -of_objects $muxed -filter "direction==input"]
insert_buffer -net $muxed -load_pins $hclk_loads -buffer_cell $clock_port_buffer -buffer_name hclk_main -net_name hclk_main_net
set hclk_trunk [[sta::sta_to_db_net [get_nets -of_objects [lindex $hclk_loads 0]]] getName]
proc build_hclk_trunk {net} {
  global clock_root_buffer clock_buffers clock_wire_unit
  clock_tree_synthesis \
    -clk_nets $net \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -wire_unit $clock_wire_unit \
    -sink_clustering_enable \
    -no_insertion_delay \
    -dont_use_dummy_load
}
build_hclk_trunk $hclk_trunk

# trunk drivers and the clock mux at the clock pins
# the tree builder leaves the drivers of its root nets among their loads, so
# they are moved to the ports, to keep the port nets short
proc place_trunk_drivers {trunk_nets clock_mux hclk_trunk} {
  foreach net $trunk_nets {
    move_beside_port [[[[ord::get_db_block] findNet $net] getFirstOutput] getInst] vclk
  }
  move_beside_port [sta::sta_to_db_inst $clock_mux] hclk
  move_beside_port [[[[ord::get_db_block] findNet $hclk_trunk] getFirstOutput] getInst] hclk
}
place_trunk_drivers $trunk_nets $clock_mux $hclk_trunk

# gate slew at the tree stage
# each gate over the target at its direct loads is sized up or cloned here,
# once the trunks drive the gates and before the balancing, so that the
# balancing and every later repair time the final gates. Before the trunks
# are built the port drives every gate directly, and the gates' input slew
# makes the measure meaningless (a first try there read 780 ps at worst).
# Run 19 sized them only after routing, after the balancing and the hold
# repair: the resized capture gates added up to 48 ps of clock delay at FF
# that no repair had timed, and hold ended at -50.3 ps at FF. A second
# round takes the clones, whose nets have no parasitics in the first.
set gate_slew [open $reports/cts_gate_slew.txt w]
puts $gate_slew "target $tree_gate_slew_target_ss ps at SS on placement parasitics"
foreach round {1 2} {
  estimate_parasitics -placement
  lassign [repair_gate_slew $tree_gate_slew_target_ss $gate_sizes $gate_slew] over worst sized cloned
  if {$round == 1 && $worst > $tree_gate_slew_sane_ss} {
    error "gate slew: worst $worst ps at SS before the step, over $tree_gate_slew_sane_ss ps: the gates' input slew is not yet that of the tree"
  }
  puts $gate_slew [format "round %d: %d gates over, worst %.1f ps; %d sized up, %d cloned" $round $over $worst $sized $cloned]
  puts [format "gate slew round %d: %d gates over %d ps, worst %.1f ps; %d sized up, %d cloned" \
    $round $over $tree_gate_slew_target_ss $worst $sized $cloned]
}
estimate_parasitics -placement
puts $gate_slew [format "after: worst %.1f ps" [worst_gate_slew]]

# trunks again, for the gates as the step left them
# the step moves each cloned gate and its clone to the centres of their
# loads and adds clones, after the trunks were clustered: in run 20's tree
# a trunk leaf buffer drove 11 gates over 105 um of net (clustered for 8
# within 30 um), with 105 ps of slew and 80 ps of delay at the latest gate,
# and the mean arrival at the gates' clock pins rose from 347.5 to 376.2 ps.
# The trunks' buffers are taken out and the trunks built again on the final
# gates; a last round of the step takes what the new trunks' slew moves.
set removed 0
foreach net $trunk_nets {
  incr removed [remove_trunk_buffers $net]
}
incr removed [remove_trunk_buffers $hclk_trunk]
puts $gate_slew "trunks rebuilt: $removed buffers taken out"
build_vclk_trunks $trunk_nets
build_hclk_trunk $hclk_trunk
place_trunk_drivers $trunk_nets $clock_mux $hclk_trunk

# vclk trunk buffers at the centres of their loads; the hclk trunk's five
# buffers are left where the tree builder put them, since centring them
# raised its balancing target. Then the vclk trunk's top levels in SLVT
# (settings).
foreach net $trunk_nets {
  lassign [centre_trunk_buffers $net] moved longest
  puts $gate_slew [format "trunk %s: %d buffers centred on their loads, longest move %.1f um" $net $moved $longest]
  puts [format "trunk %s: %d buffers centred on their loads, longest move %.1f um" $net $moved $longest]
}
set swapped [trunk_to_slvt vclk $trunk_slvt_depth]
puts $gate_slew "vclk trunk: $swapped buffers of its top $trunk_slvt_depth levels to SLVT"
puts "vclk trunk: $swapped buffers of its top $trunk_slvt_depth levels to SLVT"
estimate_parasitics -placement
lassign [repair_gate_slew $tree_gate_slew_target_ss $gate_sizes $gate_slew] over worst sized cloned
puts $gate_slew [format "after the new trunks: %d gates over, worst %.1f ps; %d sized up, %d cloned" $over $worst $sized $cloned]
puts [format "gate slew after the new trunks: %d gates over %d ps, worst %.1f ps; %d sized up, %d cloned" \
  $over $tree_gate_slew_target_ss $worst $sized $cloned]
estimate_parasitics -placement
puts $gate_slew [format "after: worst %.1f ps" [worst_gate_slew]]
close $gate_slew

# balance at the gates
balance_clock_gates vclk $clock_delay_cell $clock_delay_step 3
balance_clock_gates hclk $clock_delay_cell $clock_delay_step 3
estimate_parasitics -placement
write_db $build/6_tree.odb
repair_clock_nets
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set summary [open $reports/cts.txt w]
proc report_slack {summary label} {
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s %s WNS %.1f ps, TNS %.1f ps" $label $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  flush $summary
}
report_slack $summary "tree"

# electrical repair with scan_en released, so that its tree is buffered;
# timing repair with scan_en low, since a free scan_en also passes vclk
# through the hclk mux and times the hclk registers at the vclk period
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $setup_repair_tns -max_utilization $max_utilization -verbose
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_utilization -verbose

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_slack $summary "repaired"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary

report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF > $reports/cts_hold_paths.txt
report_design_area > $reports/cts_area.txt

write_db $build/6_cts_func.odb
