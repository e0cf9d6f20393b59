source flow/common.tcl

read_db $::env(FINAL).odb
set block [ord::get_db_block]
set handoff $::env(HANDOFF)

# the scan data inputs that a net reaches through buffers and inverters, and
# the scan_out port behind the output gate. Other output ports are left out,
# because a flip-flop of a chain may also reach one through the buffers and
# inverters of the functional logic.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match AND2* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# the shift gate behind a flip-flop's clock buffers
proc group_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {shift_g([0-3])\.u_icg} [$driver getName] -> group]} {
      return $group
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# chains as the final database has them
set chains [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  if {$net eq "NULL"} {
    error "scan_in\[$chain\] has no net"
  }
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain branches or stops after [llength $flops] flip-flops, at [lmap load $loads {lindex $load 0}]"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $object"
      }
      break
    }
    set group [group_of $object]
    if {$group ne [expr {$chain / 4}]} {
      error "chain $chain holds [$object getName] of shift group '$group'"
    }
    lappend flops [string map {\\ {}} [$object getName]]
    set net [[$object findITerm QN] getNet]
  }
  dict set chains $chain $flops
}

# port slacks of the shift sessions that wrote the models, derated as
# sign-off times them
set slacks [dict create]
foreach corner {SS FF} {
  set file [open $handoff/work/shift_${corner}_flat.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^port derated (scan_\S+) (\S+) (\S+)$} $line -> port setup hold]} {
      dict set slacks $corner $port [list $setup $hold]
    }
  }
  close $file
}

set definition [open $::env(OUT) w]
puts $definition "# written by flow/handoff/scan_definition.tcl from [file tail $::env(FINAL)].odb, the chains traced port to port"
puts $definition "design $design"
puts $definition "scan_enable scan_en active_high"
puts $definition "test_mode scan_mode active_high"
puts $definition "shift_clock vclk period_ns 2.5"
puts $definition "group_period_ns 10.0"
puts $definition "rule scan_en changes only while vclk and hclk are both held low, from 1 ns before the change to 2.5 ns after it"
puts $definition "rule the phase ring loads while scan_en is low, so vclk edge 4m + g + 1 after scan_en rises shifts group g"
puts $definition "rule phase_ns is the group's rising edge in the 10 ns group period, from the first vclk edge after scan_en rises"
puts $definition "rule scan_phase\[g\] is high in the vclk cycle whose rising edge ends it shifts group g, and low while scan_en is low"
puts $definition "rule scan_out\[k\] is scan_en AND the last flip-flop's QN"
puts $definition "rule every flip-flop inverts: flip-flop i of a chain holds scan_in inverted i - 1 times, scan_out is scan_in inverted length times"
puts $definition "rule scan_in and scan_out budgets are 4 ns outside the block against the group's edge at the mean clock arrival of its flip-flops"
puts $definition "rule slack_ns is setup then hold at each corner against those budgets, with 5% derates, no driving cell and 4 fF on scan_out"
puts $definition "chains [dict size $chains]"
dict for {chain flops} $chains {
  set group [expr {$chain / 4}]
  puts $definition ""
  puts $definition "chain $chain"
  puts $definition "  scan_in scan_in\[$chain\]"
  puts $definition "  scan_out scan_out\[$chain\]"
  puts $definition "  group $group"
  puts $definition "  phase_ns [format %.1f [expr {2.5 * $group}]]"
  puts $definition "  length [llength $flops]"
  puts $definition "  inverting [expr {[llength $flops] % 2}]"
  foreach corner {SS FF} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      if {![dict exists $slacks $corner $port]} {
        error "no $corner slack for $port"
      }
      lassign [dict get $slacks $corner $port] setup hold
      puts $definition [format "  slack_ns %s %s %.3f %.3f" $corner $port [expr {$setup / 1000.0}] [expr {$hold / 1000.0}]]
    }
  }
  set position 0
  foreach flop $flops {
    puts $definition "  [incr position] $flop"
  }
}
close $definition
puts "scan definition: [dict size $chains] chains, [tcl::mathop::+ {*}[lmap chain [dict values $chains] {llength $chain}]] flip-flops"
