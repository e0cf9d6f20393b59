source flow/common.tcl

# one corner a session, because with several loaded the fast model takes the
# slow corner's clock to output
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF)

read_db $::env(FINAL).odb
read_libraries
read_spef $::env(FINAL).spef

# the model adds an input's driving cell to every arc from it, the clock's
# too, so it is written from the SDC without the drivers
set file [open constraints/$mode.sdc]
set constraints [read $file]
close $file
set drivers [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {$drivers == 0} {
  error "constraints/$mode.sdc sets no driving cell"
}
set undriven $handoff/work/${mode}_undriven.sdc
file mkdir [file dirname $undriven]
set file [open $undriven w]
puts -nonewline $file $constraints
close $file

# the port budgets follow the built tree, and the port loads are timed only
# once the parasitics are read again
set ::clock_tree_built 1
read_constraints $undriven
read_spef $::env(FINAL).spef

# flat figures for the model check: each port's worst slack, and the clock
# arrival at the reference register that the budgets count from
write_sdc -no_timestamp -digits 4 $handoff/work/${mode}_${corner}_undriven.sdc
set figures [open $handoff/work/${mode}_${corner}_flat.txt w]
foreach derated {1 0} {
  if {!$derated} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells [list */$bank_macro */$queue_macro]]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells [list */$bank_macro */$queue_macro]]
    foreach key [array names ::clock_arrival::chosen] {
      lassign [split $key ,] clock
      set pin [get_pins [sta::get_full_name $::clock_arrival::chosen($key)]]
      puts $figures "reference $clock [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      puts $figures "port unconnected $name"
      continue
    }
    puts $figures "port [expr {$derated ? "derated" : "underated"}] $name [get_property $port slack_max] [get_property $port slack_min]"
  }
}

# In shift every scan flip-flop takes its group's clock, generated at a gate
# inside the block, and the model would give its arcs the port clock's edges
# instead. Ports whose worst paths start or end on such a clock therefore get
# no arc in the model.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set generated {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $sources} continue
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    foreach path [find_timing_paths $direction $port -path_delay $side] {
      foreach end {startpoint_clock endpoint_clock} {
        set clock [get_property $path $end]
        if {$clock ni {"" NULL} && [get_property $clock is_generated]} {
          lappend generated $name
        }
      }
    }
  }
}
set generated [lsort -unique $generated]
foreach name $generated {
  puts $figures "port generated $name"
}
close $figures

# flat arrivals at the outputs, latest and earliest, with the SDC's load
set arrivals [dict create]
set loads [dict create]
foreach output [all_outputs] {
  set port [get_full_name $output]
  foreach edge {rise fall} {
    foreach side {max min} {
      set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side]
      if {[llength $path]} {
        dict set arrivals $port $edge $side [get_property [lindex [get_property $path points] end] arrival]
      }
    }
  }
}
set file [open $handoff/work/${mode}_${corner}_undriven.sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} $line -> load port]} {
    dict set loads $port $load
  }
}
close $file

# the model sets every derate aside itself
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $handoff/${design}_${mode}_$corner.lib

# write_timing_model keeps only the latest clock to output, and its tables
# read about 30 ps high at the SDC's load, since they add the load once more
# to arrivals that already hold it. Each output table is therefore moved so
# that at the port's own capacitance and the SDC's load it gives the flat
# latest arrival, and a companion model for the early side gives the
# earliest arrival the same way.
proc interpolate {axis values load} {
  set count [llength $axis]
  for {set index 1} {$index < $count - 1 && [lindex $axis $index] < $load} {incr index} {}
  set x0 [lindex $axis [expr {$index - 1}]]
  set x1 [lindex $axis $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set file [open $handoff/${design}_${mode}_$corner.lib]
set lines [split [read $file] "\n"]
close $file
set late {}
set early {}
set pin ""
set type ""
set table ""
set moved 0
set expected 0
set stripped 0
set depth 0
foreach line $lines {
  if {$depth} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  set early_line $line
  if {[regexp {^\s*timing\(\) \{} $line] && $pin in $generated} {
    set depth 1
    incr stripped
    continue
  } elseif {[regexp {^\s*library\s*\("?([^")]+)"?\)} $line -> name]} {
    set early_line [string map [list $name ${name}_min] $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
  } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> axis]} {
    set axis [lmap value [split $axis ,] {string trim $value}]
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] && $table ne ""
            && $type in {rising_edge falling_edge} && [incr expected] && [dict exists $arrivals $pin $table max]} {
    set values [lmap value [split $values ,] {string trim $value}]
    set load [expr {$capacitance + ([dict exists $loads $pin] ? [dict get $loads $pin] : 0)}]
    set reading [interpolate $axis $values $load]
    foreach side {max min} {
      set shift [expr {[dict get $arrivals $pin $table $side] - $reading}]
      set shifted [lmap value $values {format %.5f [expr {$value + $shift}]}]
      set moved_line "$head[join $shifted ,]$tail"
      if {$side eq "max"} {
        set line $moved_line
      } else {
        set early_line $moved_line
      }
    }
    set table ""
    incr moved
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  }
  lappend late $line
  lappend early $early_line
}
if {!$moved || $moved != $expected} {
  error "$moved of $expected clock to output tables were moved"
}
foreach {suffix content} [list "" $late _min $early] {
  set file [open $handoff/${design}_${mode}_${corner}$suffix.lib w]
  puts $file "/* written by flow/handoff/timing_model.tcl from [file tail $::env(FINAL)].odb, $mode at $corner */"
  puts -nonewline $file [join $content "\n"]
  close $file
}
puts "models: $moved clock to output tables moved on [dict size $arrivals] outputs, $stripped arcs left out on [llength $generated] ports of generated clocks"
