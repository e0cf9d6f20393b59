source flow/common.tcl

read_db $::env(FINAL).odb

# every instance with its supplies, fill, decap and taps left out
set fill_masters [list $tap_cell]
foreach flavour {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$flavour
  }
}
write_verilog -include_pwr_gnd -remove_cells $fill_masters $::env(OUT)
