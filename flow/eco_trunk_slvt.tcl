# ECO outside the build, for run 27's routed database (its 8_eco.odb): the
# buffers of the vclk trunk take the SLVT cell of their size.
#
# The trunk is every buffer between the vclk port and the clock gates: the
# port buffer and the tree builder's buffers. Each vclk sink's clock passes
# through one branch of it, so a faster trunk takes about the same time off
# every sink, and the port budgets, which follow the tree's mean, move with
# it. The cells keep their footprint and pins, so every wire stays as routed;
# the clock gates, the delay buffers, the macro clock buffers, the trees
# below the gates and the hclk trunk are left as they are.
#
# Usage, from the checkout with the build's libraries unpacked:
#   BUILD=build/rysyn_mvm THREADS=6 ECO_IN=<routed odb> ECO_OUT=<odb> \
#     openroad -exit -no_init -threads 6 flow/eco_trunk_slvt.tcl
# It writes the swapped instances to $build/reports/eco_trunk_slvt.txt and
# stops on a buffer whose SLVT cell is missing or has another size.

source flow/common.tcl

foreach name {ECO_IN ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco trunk: $name is not set"
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# the trunk: from the vclk port through the buffers that the flow put on it
# (the port buffers vclk_main and vclk_deep and the tree builder's clkbuf_
# cells), down to the first cell that is none of them
set trunk {}
set visited {}
set nets [list [[$block findBTerm vclk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![regexp {^(vclk_main|vclk_deep)[0-9]*$|^clkbuf_} $name]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "eco trunk: $name on the vclk trunk is a [[$inst getMaster] getName]"
    }
    lappend trunk $inst
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
  }
}
if {[llength $trunk] < 2} {
  error "eco trunk: [llength $trunk] buffers found on the vclk trunk"
}

set report [open $build/reports/eco_trunk_slvt.txt w]
puts $report "vclk trunk buffers to SLVT, [file tail $::env(ECO_IN)] to [file tail $::env(ECO_OUT)]"
set counts {}
foreach inst $trunk {
  set master [$inst getMaster]
  set old [$master getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $old -> base flavour]} {
    error "eco trunk: [$inst getName] has an unknown cell $old"
  }
  if {$flavour eq "SL"} continue
  set new [$db findMaster ${base}_ASAP7_75t_SL]
  if {$new eq "NULL"} {
    error "eco trunk: no SLVT cell for $old"
  }
  if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
    error "eco trunk: ${base}_ASAP7_75t_SL differs in size from $old"
  }
  if {![$inst swapMaster $new]} {
    error "eco trunk: [$inst getName] did not take ${base}_ASAP7_75t_SL"
  }
  puts $report "[$inst getName] $old -> [$new getName]"
  dict incr counts $old
}
dict for {old count} $counts {
  puts $report "$old: $count"
  puts "eco trunk: $count $old to SLVT"
}
close $report
write_db $::env(ECO_OUT)
