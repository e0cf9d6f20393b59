# the model and its early companion at the top, in a wrapper of their own,
# with the block's budgets against virtual clocks that stand for the
# neighbours' trees, and each port's slack set against the flat figures of
# the session that wrote the model
set design rysyn_mvm
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set tolerance $::env(TOLERANCE_PS)
set work $handoff/work
set model $handoff/${design}_${mode}_$corner.lib
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc lines {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [split $text "\n"]
}

# flat figures
set flat_setup [dict create]
set flat_hold [dict create]
set reference [dict create]
set unconnected {}
set generated {}
foreach line [lines $work/${mode}_${corner}_flat.txt] {
  if {[regexp {^reference (\S+) \S+ (\S+) (\S+)$} $line -> clock late early]} {
    dict set reference $clock [list $late $early]
  } elseif {[regexp {^port underated (\S+) (\S+) (\S+)$} $line -> port setup hold]} {
    dict set flat_setup $port $setup
    dict set flat_hold $port $hold
  } elseif {[regexp {^port unconnected (\S+)$} $line -> port]} {
    lappend unconnected $port
  } elseif {[regexp {^port generated (\S+)$} $line -> port]} {
    lappend generated $port
  } elseif {[regexp {^port derated (\S+) (\S+) (\S+)$} $line -> port setup hold]} {
    dict set derated_setup $port $setup
    dict set derated_hold $port $hold
  }
}
if {![dict size $flat_setup] || ![dict size $reference]} {
  error "$work/${mode}_${corner}_flat.txt holds no port or reference figures"
}

# wrapper with every port of the block
read_liberty -max $model
read_liberty -min [file rootname $model]_min.lib
set widths [dict create]
foreach port [concat [dict keys $flat_setup] $unconnected] {
  regsub {\[[0-9]+\]$} $port {} base
  if {[regexp {\[([0-9]+)\]$} $port -> bit]} {
    set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
    dict set widths $base [expr {max($bit + 1, $width)}]
  } else {
    dict set widths $base 0
  }
}
set top $work/${mode}_${corner}_top.v
set file [open $top w]
puts $file "module ${design}_top ("
puts $file "  [join [dict keys $widths] ",\n  "]"
puts $file ");"
set connections {}
dict for {base width} $widths {
  set direction [get_property [lindex [get_lib_pins */$design/$base*] 0] direction]
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $file "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
puts $file "  $design u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design ${design}_top

# clocks on the ports, propagated, since the model's check and output arcs
# already hold its own tree. The budgets count from the reference register
# of the block's SDC, whose late arrival sets a late input and a setup
# output check, so inputs and outputs each get a virtual clock with that
# register's arrivals, the outputs' with early and late swapped.
set outside [dict create]
foreach line [lines $work/${mode}_${corner}_undriven.sdc] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) (?:-waveform \{([^\}]*)\} )?\[get_ports \{([^\}]+)\}\]} $line -> clock period waveform port]} {
    create_clock -name $clock -period $period {*}[expr {$waveform ne "" ? [list -waveform $waveform] : {}}] [get_ports $port]
    set_propagated_clock [get_clocks $clock]
    if {[dict exists $reference $clock]} {
      lassign [dict get $reference $clock] late early
      create_clock -name launch_$clock -period $period {*}[expr {$waveform ne "" ? [list -waveform $waveform] : {}}]
      set_clock_latency -source -late $late [get_clocks launch_$clock]
      set_clock_latency -source -early $early [get_clocks launch_$clock]
      create_clock -name capture_$clock -period $period {*}[expr {$waveform ne "" ? [list -waveform $waveform] : {}}]
      set_clock_latency -source -late $early [get_clocks capture_$clock]
      set_clock_latency -source -early $late [get_clocks capture_$clock]
      dict set outside $clock 1
    }
  } elseif {[regexp {^set_clock_uncertainty (.*) (\S+)$} $line -> options clock] && [llength [get_clocks -quiet $clock]]} {
    set_clock_uncertainty {*}$options [get_clocks $clock]
    if {[dict exists $outside $clock]} {
      set_clock_uncertainty {*}$options [get_clocks [list launch_$clock capture_$clock]]
    }
  }
}

# port budgets, loads and case analysis as the block reads them
set budgeted {}
set inner {}
foreach line [lines $work/${mode}_${corner}_undriven.sdc] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} $line -> direction value clock options port]} {
    if {![dict exists $outside $clock]} {
      lappend inner $port
      continue
    }
    if {$port in $unconnected || $port in $generated} continue
    regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $options {} options
    set virtual [expr {$direction eq "input" ? "launch_$clock" : "capture_$clock"}]
    set_${direction}_delay $value -clock $virtual {*}$options [get_ports $port]
    lappend budgeted $port
  } elseif {[regexp {^set_load (.*) \[get_ports \{([^\}]+)\}\]$} $line -> options port]} {
    set_load {*}$options [get_ports $port]
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
    set_case_analysis $value [get_ports $port]
  }
}
set budgeted [lsort -unique $budgeted]
set inner [lsort -unique $inner]
if {![llength $budgeted]} {
  error "no port budget was read from $work/${mode}_${corner}_undriven.sdc"
}

# each budgeted port against its flat figure, without derates on either side
set worst 0.0
set worst_port ""
set missing {}
set ocv 0.0
set compared 0
set report [open $work/${mode}_${corner}_model_check.txt w]
puts $report [format "%-22s %10s %10s %10s %10s %10s %10s" port flat_setup model_setup flat_hold model_hold derated_setup derated_hold]
foreach port $budgeted {
  set model_setup [get_property [get_ports $port] slack_max]
  set model_hold [get_property [get_ports $port] slack_min]
  set setup [dict get $flat_setup $port]
  set hold [dict get $flat_hold $port]
  puts $report [format "%-22s %10s %10s %10s %10s %10s %10s" $port $setup $model_setup $hold $model_hold \
    [dict get $derated_setup $port] [dict get $derated_hold $port]]
  if {$model_setup eq "INF" || $setup eq "INF"} {
    if {$model_setup ne $setup} {
      lappend missing $port
    }
    continue
  }
  incr compared
  foreach {flat through} [list $setup $model_setup $hold $model_hold] {
    set difference [expr {abs($through - $flat)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_port $port
    }
  }
  set ocv [expr {max($ocv, $setup - [dict get $derated_setup $port], $hold - [dict get $derated_hold $port])}]
}
close $report

result "ports through the model" [expr {$compared > 0 && ![llength $missing]}] \
  "$compared budgeted ports timed through the model[expr {[llength $missing] ? ", [llength $missing] timed flat but not through it, first [lindex $missing 0]" : ""}]"
result "budget agreement" [expr {$compared > 0 && $worst <= $tolerance}] \
  [format "worst difference %.2f ps at %s, setup and hold, within %s ps" $worst $worst_port $tolerance]
puts [format "note: the model carries no derate; the 5%% derates of the flat timing take up to %.1f ps more from a port's slack" $ocv]
if {[llength $generated]} {
  puts "note: [llength $generated] ports whose registers take a clock generated inside the block have no arc in the model, first [lindex $generated 0]"
}
if {[llength $inner]} {
  puts "note: [llength $inner] ports are budgeted against clocks generated inside the block and have no arc in the model, first [lindex $inner 0]"
}

# clock insertion of the model against the neighbours' window, which at FF
# is the SS window scaled by the tree's own FF to SS ratio; the window is a
# functional one, so shift states the insertion alone
proc insertion {lib clock} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp [format {pin\("%s"\) \{(.*?)\n    \}} $clock] $text -> body]} {
    error "$lib has no pin $clock"
  }
  set found {}
  foreach side {min max} {
    if {![regexp [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $side] $body -> value]} {
      error "$lib gives $clock no $side clock tree path"
    }
    lappend found $value
  }
  return $found
}
set clock $::env(WINDOW_CLOCK)
lassign [insertion $model $clock] earliest latest
if {$::env(WINDOW_PS) eq "none"} {
  puts [format "note: %s has no insertion window, %s in the model from %.1f to %.1f ps" $mode $clock $earliest $latest]
} else {
  lassign $::env(WINDOW_PS) low high
  if {$corner ne "SS"} {
    lassign [insertion $::env(SS_MODEL) $clock] slow_earliest slow_latest
    set ratio [expr {($earliest + $latest) / ($slow_earliest + $slow_latest)}]
    set low [expr {$low * $ratio}]
    set high [expr {$high * $ratio}]
  }
  result "insertion window" [expr {$earliest >= $low && $latest <= $high}] \
    [format "%s in the model from %.1f to %.1f ps, window %.1f to %.1f ps" $clock $earliest $latest $low $high]
}

if {$failures} {
  puts "check_model: $failures checks failed"
  exit 1
}
puts "check_model: the model agrees with the flat timing"
