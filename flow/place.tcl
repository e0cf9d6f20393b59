source flow/common.tcl

read_db $build/3_pdn.odb
read_libraries

# the func constraints carry the 5% derates and the macros' 10%
read_constraints constraints/func.sdc

# wire models; the clock at the M5 figure, where the tree will run
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $place_dont_use]

check_constrained

# the synchronized resets and the pipeline hold reach thousands of registers;
# a fanout bound makes the resizer build them as trees, not as wire chains
set_max_fanout 24 [current_design]

# the resizer leaves a net under case analysis alone, and the slew of an
# unbuffered scan_en then reaches every gate that it feeds, so each repair
# runs with scan_en released and the func value is set again afterwards
proc repair_electrical {} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# buffers from synthesis go, since mapping strings them into chains on wide
# fanouts; the resizer builds its own trees from placed positions
remove_buffers

# placement without pins, pins at their final places
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.192

# a buffer at every port; buffer_ports skips an input under case analysis,
# so scan_en is released for it
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_case_analysis 0 [get_ports scan_en]
repair_electrical

# placement with timing; the resizer's changes inside it stay virtual, so the
# buffer trees built above are kept
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# electrical repair and legal positions
repair_electrical
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros

# timing at the slow corner in func
estimate_parasitics -placement
check_constrained
set summary [open $reports/place.txt w]
foreach {label side} {setup max hold min} {
  puts $summary [format "%s WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
report_design_area > $reports/place_area.txt

write_db $build/4_place.odb
