# the ECO stage's slew routing step, in a session of its own: the drivers
# that the slew step chose (flow/eco_slew.tcl, $build/8_eco_slew.txt) take
# their larger cell on a fresh copy of the swapped database, the hold
# endpoints that it chose ($build/8_eco_hold.txt) take their delay buffers,
# these cells move to the nearest legal place with every other cell held,
# and their nets lose their wires and are routed again with every other wire
# in place. With no choice the swapped database is written as it is.
# The router's first pass still visits the whole die (run 27: 62 minutes and
# 49 GB for 8 nets), and its later passes may move other nets' wires near a
# violation (16 nets in run 27). Routing only changed nets stopped with
# DRT-1231 in runs 17 and 18, where some 1500 nets (900 of them without
# guides) were routed again, so the step stops the stage on any violation or
# on a net left without wires.
source flow/common.tcl
source flow/route_settings.tcl

read_db $build/8_eco_swap.odb
set block [ord::get_db_block]
set summary [open $reports/eco_slew.txt a]

set choices {}
set list [open $build/8_eco_slew.txt]
foreach line [split [string trim [read $list]] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "eco slew route: line not read: $line"
  }
  lappend choices $line
}
close $list

# the hold step's endpoints: instance, pin, buffer count and cell
set hold_choices {}
set list [open $build/8_eco_hold.txt]
foreach line [split [string trim [read $list]] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4 || ![string is integer -strict [lindex $line 2]]} {
    error "eco slew route: hold line not read: $line"
  }
  lappend hold_choices $line
}
close $list

if {[llength $choices] == 0 && [llength $hold_choices] == 0} {
  puts $summary "routing step: no cell resized and no buffer added, the swapped database is written as it is"
  close $summary
  write_db $build/8_eco.odb
  exit
}

# every net with wires before the step, which must have wires after it
set wired_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired_before [$net getName]
  }
}

set changed {}
foreach choice $choices {
  lassign $choice name from to
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $to]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco slew route: $name or $to is not in the database"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "eco slew route: $name is [[$inst getMaster] getName], not $from"
  }
  if {![$inst swapMaster $master]} {
    error "eco slew route: $name could not take $to"
  }
  lappend changed $inst
}

# delay buffers ahead of each hold endpoint's pin, in a chain from the net's
# driver side, each first put on the pin's place
set added 0
foreach choice $hold_choices {
  lassign $choice inst_name pin_name count cell
  set inst [$block findInst $inst_name]
  set master [[ord::get_db] findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco slew route: $inst_name or $cell is not in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco slew route: $inst_name has no connected pin $pin_name"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set net [$iterm getNet]
  for {set i 0} {$i < $count} {incr i} {
    incr added
    set buffer [odb::dbInst_create $block $master eco_hold_$added]
    set output [odb::dbNet_create $block eco_hold_net_$added]
    if {$buffer eq "NULL" || $output eq "NULL"} {
      error "eco slew route: eco_hold_$added or its net could not be made"
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed $buffer
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
  puts $summary "routing step: $count of $cell ahead of $inst_name/$pin_name"
}

# only the resized and added cells move: the rest are held where the router
# left them
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set before_place [dict create]
foreach inst $changed {
  dict set before_place [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the resized cells' nets lose their wires
set touched [dict create]
foreach inst $changed {
  lassign [dict get $before_place [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  puts $summary [format "routing step: %s now %s, moved %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "routing step: nets routed again [dict size $touched]: [dict keys $touched]"
flush $summary

# guides for every net from a full pin access and global route, as in the
# routing stages
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach layer $signal_layer_list adjustment $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/eco_slew_congestion.rpt
file delete $reports/eco_slew_drc.rpt
detailed_route \
  -output_drc $reports/eco_slew_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
set violations 0
if {[file exists $reports/eco_slew_drc.rpt]} {
  set report [open $reports/eco_slew_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts $summary "routing step: detailed route violations $violations"
if {$violations > 0} {
  error "eco slew route: $violations violations after routing"
}

set open_nets {}
foreach name [concat $wired_before [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco slew route: net $name is not in the database"
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets $name
  }
}
if {[llength $open_nets] > 0} {
  error "eco slew route: [llength $open_nets] nets have no wires: [lrange $open_nets 0 9]"
}
puts $summary "routing step: every net of two pins or more that had wires, and every net routed again, has wires"
close $summary

global_connect
check_supplies
write_db $build/8_eco.odb
