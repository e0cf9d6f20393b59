source flow/common.tcl
source $::env(SETTINGS)

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# utilization: the synthesized cells and macros over the fixed core must come
# to the planned 54% within one point; taps, ties and repair buffers come on top
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set netlist_area 0.0
set added_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$inst getSourceType] in {NONE NETLIST}} {
    set netlist_area [expr {$netlist_area + $area}]
  } else {
    set added_area [expr {$added_area + $area}]
  }
}
set starting [expr {($netlist_area + $macro_area) / $core_area}]
set placed [expr {($netlist_area + $added_area + $macro_area) / $core_area}]
result utilization [expr {abs($starting - 0.54) <= 0.01}] \
  [format "%.1f%% synthesized, %.1f%% placed" [expr {100 * $starting}] [expr {100 * $placed}]]

# outline
set aspect [expr {double([$core dx]) / [$core dy]}]
result aspect [expr {abs($aspect - 1.2) <= 0.01}] \
  [format "core %.2f x %.2f um, %.3f:1" [microns [$core dx]] [microns [$core dy]] $aspect]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
result outline [expr {abs([microns [$core dx]] - $core_width) < 0.001 && abs([microns [$core dy]] - $core_height) < 0.001 && $die_area <= 65000.0}] \
  [format "die %.2f x %.2f um, %.0f um2 (at most 65000), core as set" [microns [$die dx]] [microns [$die dy]] $die_area]

# keep-outs: no row and no standard cell within a halo of a macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set xlo [expr {[$box xMin] - $halo}]
  set ylo [expr {[$box yMin] - $halo}]
  set xhi [expr {[$box xMax] + $halo}]
  set yhi [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $xhi && $xlo < [$area xMax] && [$area yMin] < $yhi && $ylo < [$area yMax]} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] && [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result keep-outs [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] intrusions, first [lindex $intruders 0]" : "[llength $macros] macros clear by $macro_halo um"}]

# pin sides by prefix, clocks and resets within 10 um of the south middle
set misplaced {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set side ""
  foreach {prefix planned} $pin_sides {
    if {[string match $prefix* $name]} {
      set side $planned
      break
    }
  }
  set box [$bterm getBBox]
  set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$side eq "" || $found ne $side} {
    lappend misplaced "$name on $found"
  } elseif {$name in $middle_pins && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 10 * $dbu} {
    lappend misplaced "$name away from the middle"
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : "$ports ports on their edges"}]

# macros
set legal [macro_problems]
result "macro placement" [expr {[llength $legal] == 0}] [expr {[llength $legal] ? [lindex $legal 0] : "fixed, on grid, inside the core, no overlap"}]
set turned [orientation_problems]
set orients {}
foreach inst $macros {
  lappend orients [$inst getOrient]
}
result "macro orientation" [expr {[llength $turned] == 0}] [expr {[llength $turned] ? [lindex $turned 0] : "banks face their channels, queues R0 at the east edge ([join [lsort $orients] { }])"}]

# routing layers: signals on M1 to M7, supplies on M8 and M9
set tech [ord::get_db_tech]
proc level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set top_signal [level M7]
set layer_problems {}
foreach layer [concat $signal_layers $clock_layers $pin_layer_horizontal $pin_layer_vertical] {
  if {[level $layer] > $top_signal} {
    lappend layer_problems "setting uses $layer for signals"
  }
}
if {[lsort $power_layers] ne {M8 M9}} {
  lappend layer_problems "power layers are $power_layers"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend layer_problems "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend layer_problems "[$net getName] is already routed"
  }
}
foreach name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer $power_layers {
    if {$layer ni $layers} {
      lappend layer_problems "$name has no straps on $layer"
    }
  }
}
result "routing layers" [expr {[llength $layer_problems] == 0}] \
  [expr {[llength $layer_problems] ? [lindex $layer_problems 0] : "signals [join $signal_layers -], clock [join $clock_layers -], supplies to [join $power_layers { and }]"}]

# scan: every flip-flop a scan flip-flop except the reset synchronizers and
# the phase ring, enables from scan_en, and four shift groups of about a quarter
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}
proc from_port {iterm port} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [driver_of $iterm]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
}
set groups {0 0 0 0}
set scan_flops 0
set exempt 0
set scan_problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![from_port [$inst findITerm SE] scan_en]} {
      lappend scan_problems "[$inst getName] has no enable from scan_en"
    }
    set gate [driver_of [$inst findITerm CLK]]
    if {$gate eq "" || ![regexp {shift_g([0-3])\.} [[$gate getInst] getName] -> group]} {
      lappend scan_problems "[$inst getName] is clocked by no shift group"
    } else {
      lset groups $group [expr {[lindex $groups $group] + 1}]
    }
  } elseif {[string match DFFASRHQN* $master] || ([string match DFF* $master] && [string match *phase_ring* [$inst getName]])} {
    incr exempt
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    lappend scan_problems "[$inst getName] ($master) is not a scan flip-flop"
  }
}
set shares {}
foreach count $groups {
  set share [expr {$scan_flops ? double($count) / $scan_flops : 0}]
  lappend shares [format "%.1f%%" [expr {100 * $share}]]
  if {abs($share - 0.25) > 0.05} {
    lappend scan_problems "a group holds [format %.1f [expr {100 * $share}]]% of the scan flip-flops"
  }
}
result scan [expr {[llength $scan_problems] == 0}] \
  [expr {[llength $scan_problems] ? "[llength $scan_problems] problems, first [lindex $scan_problems 0]" : "$scan_flops scan flip-flops, groups [join $groups /] ([join $shares /]), $exempt exempt; chains not stitched yet"}]

# supply rails: every point of every M2 rail lies within two M5 strap
# pitches (10.8 um) of a via stack to the straps; in run 19 two VDD rails
# above the queue macros reached the grid only 40.8 um away
set rail_reach_limit [expr {2 * 5.4 * $dbu}]
set rail_count 0
set far_rails {}
foreach netname {VDD VSS} {
  set net [$block findNet $netname]
  set rails {}
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set via_name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
        if {[string match VIA23* $via_name]} {
          dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDY] < [$box getDX]} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail x0 x1 y
    incr rail_count
    set xs {}
    if {[dict exists $vias $y]} {
      foreach x [dict get $vias $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    set xs [lsort -integer $xs]
    if {[llength $xs] == 0} {
      lappend far_rails [list [expr {$x1 - $x0}] $netname $y]
      continue
    }
    set reach [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set reach [expr {max($reach, ([lindex $xs $i] - [lindex $xs $i-1]) / 2)}]
    }
    if {$reach > $rail_reach_limit} {
      lappend far_rails [list $reach $netname $y]
    }
  }
}
set far_rails [lsort -integer -index 0 -decreasing $far_rails]
result "rail vias" [expr {$rail_count > 0 && [llength $far_rails] == 0}] \
  [expr {$rail_count == 0 ? "no M2 rail found" : [llength $far_rails] ?
    [format "%d of %d rails reach a via only after more than 10.8 um, worst %s at y %.3f um, %.1f um" \
      [llength $far_rails] $rail_count [lindex $far_rails 0 1] [microns [lindex $far_rails 0 2]] [microns [lindex $far_rails 0 0]]] :
    "$rail_count M2 rails, each within 10.8 um of a via stack to M5"}]

# threshold voltage mix: SLVT at most a quarter of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getSourceType] eq "DIST"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
result "threshold voltage" [expr {$cells && $slvt <= 0.25 * $cells}] \
  [format "%d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
