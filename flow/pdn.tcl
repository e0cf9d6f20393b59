source flow/common.tcl

read_db $build/2_floorplan.odb
read_libraries

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $power_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {5.4 - 0.544}] -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing [expr {5.0 - $top_strap_width}] -pitch 10.0 -offset 2.0

# M9 under the bump columns: VSS at x = 50i and VDD at x = 25 + 50i from the
# die origin, each column with straps at 3 and 8 um on both sides of its
# centre, so that every 20 um pad, edge pads included, covers two straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set half_pitch [expr {$bump_pitch / 2}]
foreach offset $top_strap_offsets {
  foreach {side nets} {1 {VSS VDD} -1 {VDD VSS}} {
    set centre [expr {$side > 0 ? $offset : $half_pitch - $offset}]
    add_pdn_stripe -grid core -layer M9 -nets $nets -width $top_strap_width \
      -spacing [expr {$half_pitch - $top_strap_width}] -pitch $bump_pitch \
      -offset [expr {$centre - $core_x}]
  }
}

# vias; the cut pitches above M6 keep the kit's via spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# every SRAM's M4 supply pins joined by M5 straps. The core grid stops at
# the macro grid's halo; with the full halo above and below a macro, the
# core's M5 straps began 9 nm under the first rail past it, pdngen removed
# that rail's M2 to M5 vias (PDN-0195, 98 vias), and in run 19 the rail
# above queue macro 1 reached the grid only 40 um to its west, which gave
# 9.997% shift IR drop in group 3 on VDD. The halo is 0.2 um shorter above
# and below (left, bottom, right, top), so the straps cover those rails.
set pdn_halo [list $macro_halo [expr {$macro_halo - 0.2}] $macro_halo [expr {$macro_halo - 0.2}]]
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo $pdn_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# the platform gives M8 and M9 no resistance, which stops any drop analysis;
# these are the kit's extraction figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_supplies floorplan
write_db $build/3_pdn.odb
