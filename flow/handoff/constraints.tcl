source flow/common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)

read_db $::env(FINAL).odb
read_libraries
read_spef $::env(FINAL).spef

# the port budgets follow the built tree, and the port loads are timed only
# once the parasitics are read again
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
read_spef $::env(FINAL).spef

# the written copy names the reference registers that the SDC chose on this
# tree, so it needs none of the sign-off procedures that the SDC sources
set written $::env(OUT)
write_sdc -no_timestamp -digits 4 $written

# the values are in the session's ps and fF, which write_sdc does not state
set file [open $written]
set constraints [read $file]
close $file
set file [open $written w]
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $constraints
close $file

# figures for the read-back in sta
set figures [open $written.figures w]
foreach side {max min} {
  puts $figures "worst $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] violators [sta::endpoint_violation_count $side]"
}
close $figures
