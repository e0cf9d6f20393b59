# the M2 to M5 via stacks of one VDD rail removed east of the core's middle,
# as pdngen left the rail above queue macro 1 in run 19
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set net [$block findNet VDD]
set rail_y ""
set removed 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    set name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
    if {![string match VIA23* $name]} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$rail_y eq ""} {
      set rail_y $y
    }
    if {$y == $rail_y && [$box xMin] > $middle} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "no via stack of a VDD rail found east of the middle"
}
puts "removed $removed via stacks of the VDD rail at y $rail_y"
write_db $::env(OUT)
