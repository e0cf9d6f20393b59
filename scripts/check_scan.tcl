source flow/common.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc first {items} {
  return [expr {[llength $items] ? [lindex $items 0] : ""}]
}

# the scan data inputs that a net reaches through buffers and inverters,
# each with its inversion, and the scan_out ports that it reaches through
# the output gate
proc scan_loads {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match AND2* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output [expr {$inverted ^ [string match INV* $master]}]
        }
      }
    }
  }
  return $found
}

# the group of the gate that clocks a flip-flop, from the generate block in
# its instance name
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

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# trace every chain from its scan_in port
set member [dict create]
set lengths [dict create]
set chain_problems {}
set crossings {}
set endings {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  if {$net eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] has no net"
    continue
  }
  set expected [expr {$chain / 4}]
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    set ports [lsearch -all -inline -regexp $ports {scan_out}]
    if {[llength $flops] + [llength $ports] != 1} {
      lappend chain_problems "chain $chain branches or stops after $length flip-flops ([llength $flops] scan inputs, [llength $ports] scan outputs)"
      break
    }
    if {[llength $ports]} {
      set port [lindex $ports 0 1]
      if {$port ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends at $port"
      }
      if {$last ne "" && [string match *first_stage* [$last getName]]} {
        lappend endings "chain $chain ends on [$last getName]"
      }
      dict set lengths $chain $length
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $member $inst]} {
      lappend chain_problems "chain $chain meets [$inst getName] of chain [dict get $member $inst] again"
      break
    }
    dict set member $inst $chain
    incr length
    set group [group_of $inst]
    if {$group ne $expected} {
      lappend crossings "chain $chain (group $expected) holds [$inst getName] of group [expr {$group eq {} ? {none} : $group}]"
    }
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_problems "chain $chain stops at [$inst getName], whose QN is open"
      break
    }
  }
}
result chains [expr {[llength $chain_problems] == 0 && [dict size $lengths] == 16}] \
  [expr {[llength $chain_problems] ? "[llength $chain_problems] problems, first [first $chain_problems]" : "16 chains from scan_in to scan_out, 4 in each group"}]
result "group crossing" [expr {[dict size $member] > 0 && [llength $crossings] == 0}] \
  [expr {[llength $crossings] ? "[llength $crossings] flip-flops, first [first $crossings]" : "every flip-flop on its chain's group"}]
result "chain ends" [expr {[llength $endings] == 0}] \
  [expr {[llength $endings] ? [first $endings] : "no chain ends on a synchronizer's first stage"}]

# every scan flip-flop in exactly one chain, and nothing else outside them
set outside {}
foreach inst $scan_flops {
  if {![dict exists $member $inst]} {
    lappend outside [$inst getName]
  }
}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master] && ![string match *phase_ring* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
result membership [expr {[llength $scan_flops] > 0 && [llength $outside] == 0 && [llength $plain] == 0}] \
  [expr {[llength $outside] || [llength $plain] ? "[llength $outside] scan flip-flops outside the chains, [llength $plain] plain flip-flops, first [first [concat $outside $plain]]" : "[llength $scan_flops] scan flip-flops, each in one chain"}]

# lengths within 5%, longest against shortest
set values [dict values $lengths]
if {[llength $values] == 16} {
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  result "chain balance" [expr {$spread <= 5.0}] [format "lengths %s, longest %d, shortest %d, %.1f%% apart" [join $values /] $longest $shortest $spread]
} else {
  result "chain balance" 0 "[dict size $lengths] chains traced"
}

# the shift constraints must time every scan enable from scan_en, whatever
# the flip-flop's size or threshold flavour after repair; a pin with no
# constrained path has no finite slack
read_libraries
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
read_constraints $shift_sdc
set enables 0
set untimed {}
foreach pin [get_pins -of_objects [get_cells *] -filter "lib_pin_name == SE"] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  incr enables
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend untimed [get_full_name $pin]
  }
}
result "shift enables" [expr {$enables > 0 && [llength $untimed] == 0}] \
  [expr {[llength $untimed] ? "[llength $untimed] of $enables scan enables not timed in [file tail $shift_sdc], first [first $untimed]" : "$enables scan enables timed from scan_en in [file tail $shift_sdc]"}]

if {$failures} {
  puts "check_scan: $failures checks failed"
  exit 1
}
puts "check_scan: all checks passed"
