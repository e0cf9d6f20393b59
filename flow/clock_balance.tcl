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
    $buffer setSourceType TIMING
  }
}
set ::clock_delay_index 0

# the delay buffer next to a gate's clock pin taken out again: the clock pin
# goes back to the buffer's input net
proc remove_delay_buffer {gate} {
  set clock_pin [[sta::sta_to_db_inst $gate] findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

# delay buffers ahead of each gate of a clock, in rounds, since each buffer
# also loads the tree above it. The target is the latest gate's mean sink
# arrival in the first round and stays fixed, since a target taken from each
# round's latest gate rises with every overshoot. In each round a gate under
# the target takes one buffer for each whole step that it lies under, and a
# gate more than half a step over it loses one for each step, rounded, that
# it lies over, and at least one. A buffer delays more than the step ahead of a large gate, so such a
# gate can end over the target in the round that adds its buffers; when the
# rounds end with no change, every gate lies between one step under the
# target and half a step over it.
proc balance_clock_gates {clock delay_cell step rounds} {
  set gates {}
  foreach gate [clock_gates] {
    if {[gate_clock $gate] eq $clock} {
      lappend gates [list $gate [gate_sinks $gate]]
    }
  }
  set inserted 0
  set target ""
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach entry $gates {
      lappend arrivals [mean_arrival [lindex $entry 1]]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$target eq ""} {
      set target $latest
    }
    if {$round > $rounds} {
      break
    }
    set added 0
    set removed 0
    foreach entry $gates arrival $arrivals {
      set gate [lindex $entry 0]
      if {$arrival > $target + $step / 2.0} {
        set count [expr {max(1, int(round(($arrival - $target) / $step)))}]
        for {set i 0} {$i < $count} {incr i} {
          incr removed [remove_delay_buffer $gate]
        }
      } else {
        set count [expr {int(($target - $arrival) / $step)}]
        add_delay_buffers $gate $count $delay_cell
        incr added $count
      }
    }
    puts [format "balance %s round %d: mean arrivals %.1f to %.1f ps against %.1f ps, %d delay buffers added, %d removed" \
      $clock $round $earliest $latest $target $added $removed]
    incr inserted [expr {$added - $removed}]
    if {!$added && !$removed} break
  }
  puts [format "balance %s: mean arrivals %.1f to %.1f ps, target %.1f ps, %d delay buffers" \
    $clock $earliest $latest $target $inserted]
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
      $copy setSourceType TIMING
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

# worst slew at the inputs that a database net drives, the worst of the
# corners loaded; the database's names carry the escapes that the timer's
# patterns need
proc worst_sink_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc gate_output {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] drives no net"
  }
  return $net
}

# the worst slew at the inputs that any clock gate drives
proc worst_gate_slew {} {
  set worst 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set worst [expr {max($worst, [worst_sink_slew [gate_output $inst]])}]
    }
  }
  return $worst
}

# each clock gate whose direct loads see more slew than target: sized up to
# the smallest of sizes that meets it, and where the largest is not enough,
# cloned: the clone takes the half of the loads on the far side of the gate,
# split at the median along the longer side of their box, and sits at their
# centre. A clone keeps the wrapper's gate name up to its shift group, which
# the shift constraints select the gates by. Lines go to summary; returns
# {gates over, worst slew, sized, cloned}. The caller gives the parasitics;
# a clone's new net has none until they are estimated or extracted again.
proc repair_gate_slew {target sizes summary} {
  set block [ord::get_db_block]
  set gates {}
  set worst_before 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set slew [worst_sink_slew [gate_output $inst]]
    set worst_before [expr {max($worst_before, $slew)}]
    if {$slew > $target} {
      lappend gates [list $inst $slew]
    }
  }
  if {$worst_before == 0} {
    error "clock gate slew: no slew was read"
  }
  set sized 0
  set cloned 0
  foreach entry $gates {
    lassign $entry inst slew_before
    set name [$inst getName]
    set net [gate_output $inst]
    set master_before [[$inst getMaster] getName]
    set start [lsearch -exact $sizes $master_before]
    set slew $slew_before
    set larger [lrange $sizes [expr {$start + 1}] end]
    foreach size $larger {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set slew [worst_sink_slew $net]
      if {$slew <= $target} {
        break
      }
    }
    if {[llength $larger] > 0} {
      incr sized
    }
    set line [format "%s %s %.1f ps -> %s %.1f ps" $name $master_before $slew_before [[$inst getMaster] getName] $slew]
    if {$slew > $target} {
      if {![regexp {^(.*)(\.[a-z0-9_]+\.u_icg)$} $name -> prefix suffix]} {
        if {[string match *shift_g* $name]} {
          error "clock gate $name is not named as a wrapper's gate"
        }
        set prefix $name
        set suffix ""
      }
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
        }
      }
      if {[llength $sinks] < 2} {
        puts $summary "$line, one load: not cloned"
        continue
      }
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                      >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
      set sorted [lsort -integer -index $axis $sinks]
      set half [expr {[llength $sorted] / 2}]
      set gate_position [lindex [$inst getLocation] [expr {$axis - 1}]]
      set median [lindex [lindex $sorted $half] $axis]
      if {$gate_position < $median} {
        set moved [lrange $sorted $half end]
      } else {
        set moved [lrange $sorted 0 [expr {$half - 1}]]
      }
      while {[$block findInst "${prefix}_clone$::gate_clone_index$suffix"] ne "NULL"} {
        incr ::gate_clone_index
      }
      set clone_name "${prefix}_clone$::gate_clone_index$suffix"
      set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
      $clone setSourceType TIMING
      set clone_net [odb::dbNet_create $block "[$net getName]_clone$::gate_clone_index"]
      incr ::gate_clone_index
      $clone_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        set pin_net [[$inst findITerm $pin] getNet]
        if {$pin_net eq "NULL"} {
          error "clock gate $name/$pin is not connected"
        }
        [$clone findITerm $pin] connect $pin_net
      }
      [$clone findITerm GCLK] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach sink $moved {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $clone_net
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
      $clone setPlacementStatus PLACED
      # the gate moves to the centre of the loads it keeps
      set sum_x 0
      set sum_y 0
      set kept 0
      foreach sink $sorted {
        if {[lsearch -exact $moved $sink] < 0} {
          incr sum_x [lindex $sink 1]
          incr sum_y [lindex $sink 2]
          incr kept
        }
      }
      $inst setLocation [expr {$sum_x / $kept}] [expr {$sum_y / $kept}]
      incr cloned
      append line ", cloned as $clone_name with [llength $moved] of [llength $sinks] loads"
    }
    puts $summary $line
    flush $summary
  }
  return [list [llength $gates] $worst_before $sized $cloned]
}
set ::gate_clone_index 0

# with the shift constraints read: every clock gate named for a shift group
# carries that group's generated clock at its output. The constraints select
# the gates by name, and run 19's routed clock step named 32 clones outside
# that pattern, so that their registers were timed on vclk in shift.
proc check_shift_gate_clocks {} {
  set checked 0
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![regexp {\.shift_g([0-9]+)\.} $name -> group]} continue
    set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name==GCLK"]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {[lsearch -exact $clocks shift_g$group] < 0} {
      lappend missing "$name ($clocks)"
    }
    incr checked
  }
  if {$checked == 0} {
    error "shift gate clocks: no gate named for a shift group"
  }
  if {[llength $missing]} {
    error "shift gate clocks: [llength $missing] of $checked gates without their group's clock: [lrange $missing 0 4]"
  }
  puts "shift gate clocks: all $checked gates carry their group's clock"
  return $checked
}

# the buffers that the tree builder put on a net's tree above the clock
# gates taken out again, every load below them joined back to the net; the
# gates, the macro clock buffers and the trees below the gates stay. Returns
# the number of buffers taken out.
proc remove_trunk_buffers {net_name} {
  set block [ord::get_db_block]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "trunk net $net_name not found"
  }
  set nets [list $root]
  set buffers {}
  set loads {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  if {![llength $loads]} {
    error "trunk net $net_name: no loads below its tree"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $root} {
      odb::dbNet_destroy $output
    }
  }
  return [llength $buffers]
}

# the buffers that the tree builder put on a trunk net's tree, by level from
# the net down
proc trunk_levels {net_name} {
  set block [ord::get_db_block]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "trunk net $net_name not found"
  }
  set levels {}
  set nets [list $root]
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
          lappend level $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

# each trunk buffer at the centre of the box of its loads, the lowest level
# first, so that a level moves to where the level below it ended. The tree
# builder leaves a buffer where its H-tree branches, which can lie at one
# end of its loads; the long wire from there makes its gates the latest, and
# since the balancing raises every gate to the latest one, it delays the
# whole tree. The buffers are legalized with the rest after the balancing.
# Returns the number of buffers moved and the longest move in um.
proc centre_trunk_buffers {net_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  set longest 0.0
  foreach level [lreverse [trunk_levels $net_name]] {
    foreach inst $level {
      set xs {}
      set ys {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      set box [$inst getBBox]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$box getDX] / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$box getDY] / 2}]
      set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
      set longest [expr {max($longest, $distance)}]
      $inst setLocation $x $y
      incr moved
    }
  }
  return [list $moved $longest]
}

# the buffers of a clock's trunk down to the given depth from the port (1:
# the port buffers, 2: the trunk's root as well, and so on) to the SLVT cell
# of their size. Every sink of the clock passes through one buffer of each
# level, so the swap moves them all by about the same amount. The tree
# builder is given LVT cells, and the port buffers a cell outside its list
# (CTS-0105), so the swap comes once the trunks are built. The cells keep
# their footprint. Returns the number of buffers swapped.
proc trunk_to_slvt {port depth} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set visited {}
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    if {$level >= $depth} continue
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp "^(${port}_main|${port}_deep)\[0-9\]*\$|^clkbuf_" [$inst getName]]} continue
      set master [$inst getMaster]
      if {![regexp {^(BUF.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
        error "trunk [$inst getName] is a [$master getName]"
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets [list $output [expr {$level + 1}]]
      }
      if {$flavour eq "SL"} continue
      set new [$db findMaster ${base}_ASAP7_75t_SL]
      if {$new eq "NULL" || [$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
        error "no SLVT cell of [$master getName]'s size"
      }
      if {![$inst swapMaster $new]} {
        error "[$inst getName] did not take [$new getName]"
      }
      incr swapped
    }
  }
  return $swapped
}
