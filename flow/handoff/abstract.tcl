source flow/common.tcl

read_physical
read_db $::env(FINAL).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  return [string trimright [string trimright $text 0] .]
}

proc rect {box} {
  return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

set lef [open $::env(OUT) w]
puts $lef "# written by flow/handoff/abstract.tcl from [file tail $::env(FINAL)].odb"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

# signal pins, then the supply pins on the M9 straps under the bumps
set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
foreach bterm $bterms {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [[$box getTechLayer] getName] [rect $box]
    }
  }
  if {![llength $shapes]} {
    error "pin $name has no shape"
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  puts $lef "    PORT"
  foreach {layer box} $shapes {
    puts $lef "      LAYER $layer ;"
    puts $lef "        $box"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# routing below M8 is the block's own, so the whole die is blocked there. On
# M8 only the block's straps are blocked, and M9 holds nothing but the pins.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      [rect $die]"
}
puts $lef "    LAYER M8 ;"
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} continue
      puts $lef "      [rect $sbox]"
      incr straps
    }
  }
}
if {!$straps} {
  error "no M8 strap found"
}
puts $lef "  END"
puts $lef "END $design\n"
puts $lef "END LIBRARY"
close $lef
puts "abstract: [llength $bterms] pins, $straps M8 straps blocked, written to $::env(OUT)"
