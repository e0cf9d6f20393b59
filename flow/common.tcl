source flow/settings.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_physical {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# kit cells first, so that the session keeps their ps and fF units
proc read_libraries {} {
  global build corner platform macro_masters
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $build/lib/asap7sc7p5t_${group}_${flavour}_${corner}_*.lib] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# every message while the constraints are read is an error, so that a name
# that matches nothing stops the flow
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "$sdc: $result"
  }
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    error "$sdc was not read cleanly"
  }
}

# registers behind the hclk mux are left out of the multiple-clock check,
# because OpenSTA's clock network ignores the case analysis on its select
proc check_constrained {} {
  sta::redirect_string_begin
  set failed [catch {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "check_setup: $result"
  }
  if {[string trim $messages] ne ""} {
    error "timing setup is incomplete"
  }
}

proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# the first index in the instance path; the database escapes the brackets
proc bank_index {inst} {
  if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "[$inst getName] carries no index"
  }
  return $index
}

# the edge that carries a macro's pins: the kit's macros have them on the west edge
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    return [list east [$box xMax]]
  }
  return [list west [$box xMin]]
}

# legal macros: placed and fixed, on the row and track grid, inside the core
# and apart from each other
proc macro_problems {} {
  global bank_macro queue_macro
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [expr {round(2.16 * $dbu)}]
  set site [expr {round(0.054 * $dbu)}]
  set problems {}
  set macros [concat [macro_instances $bank_macro] [macro_instances $queue_macro]]
  if {[llength $macros] != 10} {
    lappend problems "[llength $macros] macros found, 10 expected"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {([$box yMin] - [$core yMin]) % $grid != 0 || ([$box xMin] - [$core xMin]) % $site != 0} {
      lappend problems "$name is off the row and track grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  return $problems
}

# queue macros at the east edge unturned, and each bank's pin edge facing
# another bank's pin edge across a channel
proc orientation_problems {} {
  global bank_macro queue_macro bank_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round(0.054 * $dbu)}]
  set problems {}
  foreach inst [macro_instances $queue_macro] {
    if {[$inst getOrient] ne "R0" || [$core xMax] - [[$inst getBBox] xMax] >= $site} {
      lappend problems "[$inst getName] is not at the east edge in default orientation"
    }
  }
  set banks [macro_instances $bank_macro]
  foreach inst $banks {
    lassign [pin_edge $inst] side edge
    set facing 0
    foreach other $banks {
      if {$other eq $inst || [[$other getBBox] yMin] != [[$inst getBBox] yMin]} continue
      lassign [pin_edge $other] other_side other_edge
      set gap [expr {$side eq "east" ? $other_edge - $edge : $edge - $other_edge}]
      if {$other_side ne $side && abs($gap - $bank_channel * $dbu) < $site} {
        set facing 1
      }
    }
    if {!$facing || [$inst getOrient] ni {R0 MY}} {
      lappend problems "[$inst getName] ([$inst getOrient]) has no bank facing its pins across a channel"
    }
  }
  return $problems
}

proc check_macros {} {
  set problems [concat [macro_problems] [orientation_problems]]
  foreach problem $problems {
    puts "illegal macro: $problem"
  }
  if {[llength $problems]} {
    error "[llength $problems] macro problems"
  }
}

# every supply pin on its rail, and each rail one connected grid; before
# placement only the grid itself is checked, since cells are not on rows yet
proc check_supplies {{stage placed}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are not on their rail"
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# ports whose net meets anything but one buffer; the clock ports are left to
# the tree, whose drivers stand beside them
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {vclk hclk}} continue
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]] || [llength [$net getBTerms]] > 1} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  return $bare
}

# a buffer at each bare port, for those that buffer_ports skips
proc buffer_bare_ports {cell} {
  set added 0
  foreach port [bare_ports] {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [get_nets [[$bterm getNet] getName]]
    if {[$bterm getIoType] eq "OUTPUT"} {
      insert_buffer -net $net -load_pins [get_ports $port] -buffer_cell $cell -buffer_name port_buffer -net_name port_buffer_net
    } else {
      insert_buffer -net $net -buffer_cell $cell -buffer_name port_buffer -net_name port_buffer_net
    }
    incr added
  }
  set left [bare_ports]
  if {[llength $left]} {
    error "ports without a buffer: $left"
  }
  return $added
}
