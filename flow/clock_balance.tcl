proc clock_gates {} {
  return [get_cells -filter "ref_name=~ICG*"]
}

proc gate_pin {gate name} {
  return [get_pins -of_objects $gate -filter "lib_pin_name==$name"]
}

proc is_clock_buffer {inst} {
  return [string match BUF* [get_property $inst ref_name]]
}

# register and macro clock pins below a gate, through the tree buffers
proc gate_sinks {gate} {
  set sinks {}
  set drivers [list [gate_pin $gate GCLK]]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      set inst [$load instance]
      if {[is_clock_buffer $inst]} {
        lappend drivers [get_pins -of_objects $inst -filter "direction==output"]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc gate_clock {gate} {
  return [get_name [lindex [get_property [gate_pin $gate CLK] clocks] 0]]
}

# slow-corner late arrival, the worst of the corners loaded
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# each gate beside the centre of its sinks, so that its own tree stays compact
proc place_clock_gates {} {
  foreach gate [clock_gates] {
    set x 0
    set y 0
    set sinks [[sta::sta_to_db_net [get_nets -of_objects [gate_pin $gate GCLK]]] getITerms]
    set count 0
    foreach iterm $sinks {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr count
    }
    set inst [sta::sta_to_db_inst $gate]
    set master [$inst getMaster]
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
  }
}

# gates of a clock up to a stronger cell of the same function, since the
# wrapper's ICGx2 RVT gives about 40 ps into one buffer at SS
proc size_clock_gates {clock cell} {
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach gate [clock_gates] {
    if {[gate_clock $gate] ne $clock} continue
    [sta::sta_to_db_inst $gate] swapMaster $master
    incr count
  }
  return $count
}

# one micron above the pin, inside the core
proc move_beside_port {inst port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [$box xCenter] [expr {[$box yMax] + $dbu}]
  $inst setPlacementStatus PLACED
}

# a chain of delay buffers ahead of a gate's clock pin, built in the database
# directly, because insert_buffer rebuilds the clock network after every
# buffer and took over half an hour for a tree of this size
proc add_delay_buffers {gate count cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [sta::sta_to_db_inst $gate]
  set clock_pin [$inst findITerm CLK]
  set box [$inst getBBox]
  for {set i 0} {$i < $count} {incr i} {
    while {[$block findInst "clock_delay_$::clock_delay_index"] ne "NULL"} {
      incr ::clock_delay_index
    }
    set name "clock_delay_$::clock_delay_index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}
set ::clock_delay_index 0

# delay buffers ahead of each gate of a clock until the mean arrival at its
# sinks comes within one buffer of the latest gate's; in rounds, since each
# buffer also loads the tree above it
proc balance_clock_gates {clock delay_cell step rounds} {
  set gates {}
  foreach gate [clock_gates] {
    if {[gate_clock $gate] eq $clock} {
      lappend gates [list $gate [gate_sinks $gate]]
    }
  }
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach entry $gates {
      lappend arrivals [mean_arrival [lindex $entry 1]]
    }
    set target [tcl::mathfunc::max {*}$arrivals]
    set added 0
    foreach entry $gates arrival $arrivals {
      set count [expr {int(($target - $arrival) / $step)}]
      add_delay_buffers [lindex $entry 0] $count $delay_cell
      incr added $count
    }
    puts [format "balance %s round %d: mean arrivals %.1f to %.1f ps, %d delay buffers" \
      $clock $round [tcl::mathfunc::min {*}$arrivals] $target $added]
    incr inserted $added
    if {!$added} break
  }
  return $inserted
}

# halves of a sink list, split at the median across the longer side of their
# bounding box, until each part fits within span and holds at most largest
# sinks, or is too small to split
proc split_sinks {iterms span smallest largest} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {($width <= $span && $height <= $span && [llength $iterms] <= $largest) || [llength $iterms] < 2 * $smallest} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $smallest $largest] \
    [split_sinks [lrange $sorted $half end] $span $smallest $largest]]
}

# a gate whose registers spread wider than span gets a copy for each part,
# on the same clock, enable and test enable; the copies keep the gate's
# shift group in their names, which the shift constraints select by
proc split_spread_gates {clock span smallest largest} {
  set block [ord::get_db_block]
  set added 0
  foreach gate [clock_gates] {
    if {[gate_clock $gate] ne $clock} continue
    set inst [sta::sta_to_db_inst $gate]
    set output [$inst findITerm GCLK]
    set gated [$output getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set parts [split_sinks $sinks $span $smallest $largest]
    if {[llength $parts] < 2} continue
    set name [$inst getName]
    if {![regexp {^(.*)(\.[a-z0-9_]+\.u_icg)$} $name -> prefix suffix]} {
      error "clock gate $name is not named as a wrapper's gate"
    }
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$inst getMaster] "${prefix}_part${index}${suffix}"]
      $copy setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_part${index}"]
      $net setSigType [$gated getSigType]
      [$copy findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
  }
  return $added
}
