source flow/common.tcl

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints constraints/func.sdc

# utilization of the fixed core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set site_width 0.054
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set summary [open $reports/floorplan.txt w]
puts $summary [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $summary [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $summary [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro positions snap to 2.16 um, the common multiple of the row height and
# the M4 pitch, so that rows end at macro edges and macro pins sit on M4 tracks
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc put_macro {inst x y orient} {
  global core_margin
  place_macro -macro_name [$inst getName] -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]] -orientation $orient -exact
}

# banks in two rows of four in the western half, north row 0 to 3 and south
# row 4 to 7 from west to east, mirrored in pairs so that their pins face a
# shared channel; the backs of the middle pair abut
set bank_master [[lindex [macro_instances $bank_macro] 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set column_x [list 0.0 [expr {$bank_width + $bank_channel}] [expr {2 * $bank_width + $bank_channel}] [expr {3 * $bank_width + 2 * $bank_channel}]]
set column_orient {MY R0 MY R0}
set north_y [snap [expr {$core_height - $bank_height}] 2.16]
foreach inst [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} [macro_instances $bank_macro]] {
  set index [bank_index $inst]
  set column [expr {$index % 4}]
  set y [expr {$index < 4 ? $north_y : 0.0}]
  put_macro $inst [snap [lindex $column_x $column] $site_width] $y [lindex $column_orient $column]
}
set bank_east [expr {[snap [lindex $column_x 3] $site_width] + $bank_width}]
set channel_low [expr {$bank_height + $macro_halo}]
set channel_high [expr {$north_y - $macro_halo}]
puts $summary [format "horizontal channel %.2f um, bank channels %.2f um" [expr {$channel_high - $channel_low}] $bank_channel]

# queue macros at the east edge with their pins toward resolve, and a gap
# between them for the output register and the hint pins
set queue_master [[lindex [macro_instances $queue_macro] 0] getMaster]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set queue_x [snap [expr {$core_width - $queue_width}] $site_width]
set middle [expr {$core_height / 2}]
set queue_y [list [snap [expr {$middle + $queue_gap / 2}] 2.16] [snap [expr {$middle - $queue_gap / 2 - $queue_height}] 2.16]]
foreach inst [macro_instances $queue_macro] {
  put_macro $inst $queue_x [lindex $queue_y [bank_index $inst]] R0
}
set gap_low [expr {[lindex $queue_y 1] + $queue_height + $macro_halo}]
set gap_high [expr {[lindex $queue_y 0] - $macro_halo}]
check_macros

# keep-outs: rows stop a halo short of every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ties near their loads
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

# pins: the source stream enters the channel between the bank rows, the hint
# stream leaves between the queue macros, clocks and resets sit mid-south
proc edge_region {side low high} {
  global core_margin
  set edge [dict get {west left east right south bottom north top} $side]
  return [format "%s:%.3f-%.3f" $edge [expr {$core_margin + $low}] [expr {$core_margin + $high}]]
}
set regions [dict create \
  src_ [edge_region west $channel_low $channel_high] \
  hint_ [edge_region east $gap_low $gap_high] \
  scan_ [edge_region south [expr {$bank_east + $macro_halo}] [expr {$core_width / 2 - 6}]] \
  ahb_ [edge_region south [expr {$core_width / 2 + 6}] [expr {$core_width - 4}]] \
  middle [edge_region south [expr {$core_width / 2 - 4}] [expr {$core_width / 2 + 4}]]]
foreach prefix {src_ hint_ scan_ ahb_} {
  set_io_pin_constraint -pin_names [get_ports $prefix*] -region [dict get $regions $prefix]
}
set_io_pin_constraint -pin_names [get_ports $middle_pins] -region [dict get $regions middle]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.192
dict for {group region} $regions {
  puts $summary "pins $group $region"
}
close $summary

write_db $build/2_floorplan.odb
