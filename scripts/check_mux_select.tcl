source flow/common.tcl

set odb $::env(ODB)
set corner $::env(CORNER)
set bound_ps [expr {[info exists ::env(BOUND_PS)] ? $::env(BOUND_PS) : 1000.0}]
if {![file exists $odb]} {
  puts "FAIL mux select: $odb is missing"
  exit 1
}

read_db $odb
read_libraries
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
read_constraints constraints/shift.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_pins u_hclk_mux.u_select_inv/A]

# the select pins of the hclk clock mux are no timing endpoint, so sign-off's
# shift mode leaves them out; each is held here to the bound that the shift
# constraints put on every path from scan_en. OpenSTA warns that such a pin is
# no valid endpoint (STA-1551) and then times it as an internal one
puts "check_mux_select: [file tail $odb], $corner, parasitics $parasitics, bound $bound_ps ps"
set ok 1
foreach pin {u_hclk_mux.u_mux/A2 u_hclk_mux.u_mux/B2} {
  if {[get_pins -quiet $pin] eq ""} {
    puts "FAIL mux select: $pin is missing"
    exit 1
  }
  set_max_delay $bound_ps -ignore_clock_latency -from [get_ports scan_en] -to [get_pins $pin]
  foreach edge {rise fall} {
    set paths [find_timing_paths -from [get_ports scan_en] -${edge}_to [get_pins $pin] -path_delay max]
    if {![llength $paths]} {
      puts "FAIL mux select: no path from scan_en to $pin ($edge)"
      exit 1
    }
    set arrival [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]
    set pass [expr {$arrival <= $bound_ps}]
    set ok [expr {$ok && $pass}]
    puts [format "check_mux_select: %s %s arrives at %.1f ps" $pin $edge $arrival]
  }
}
puts [format "%s mux select: scan_en reaches the mux select pins within %.0f ps at %s" [expr {$ok ? "PASS" : "FAIL"}] $bound_ps $corner]
exit [expr {!$ok}]
