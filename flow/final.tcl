source flow/common.tcl

read_db $build/8_slew.odb
read_libraries

# a net named like an instance stops netlist readers, and the tree stage of
# earlier runs gave its inserted buffers and their nets the same names
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# fill and decap
# the placer fills each gap with masters of the implant beside it, so every
# flavour is offered. A decap's only metal besides its rails is M1 inside the
# cell, and signals are routed from M2 up, so the fill can follow routing.
set fill_masters {}
foreach flavour {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies

# the database and the DEF for the GDS are written before extraction,
# because extraction drops the router's patches
write_db $build/9_final.odb
write_def $build/9_final.def

# abstract and netlist for integration, without the cells that have no logic
write_abstract_lef -bloat_occupied_layers $build/9_final.lef
write_verilog -remove_cells [concat $fill_masters $tap_cell] $build/9_final.v

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
read_spef $build/9_final.spef

# the SDC measures the port budgets from the built tree, and its port loads
# are timed only once the parasitics are read again
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef $build/9_final.spef

# timing at the slow corner in func
set summary [open $reports/final.txt w]
foreach {label side} {setup max hold min} {
  puts $summary [format "%s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
report_checks -path_delay max -group_path_count 20 -format end > $reports/final_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/final_hold_ends.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew > $reports/final_skew.txt
report_power > $reports/final_power.txt
report_design_area > $reports/final_area.txt
report_cell_usage -file $reports/final_cells.txt

# static drop with the analyzer's own sources on the top straps, which reads
# lower than at the bumps
# M8 and M9 have no resistance in the platform, which stops the analysis, so
# they get the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -error_file $reports/final_ir_$net.txt
}
