set_units -time ps -capacitance fF

# vclk at the shift rate
create_clock -name vclk -period 2500 [get_ports vclk]
set_clock_uncertainty -setup 25 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]

# shift groups, each on every fourth vclk edge, group g rising at 2500*g ps
# the phase ring opens the group 0 gates for the first vclk pulse after scan_en rises
create_generated_clock -name shift_g0 -source [get_ports vclk] -master_clock vclk -edges {1 2 9} [get_pins *.shift_g0.u_icg/GCLK]
# the phase ring opens the group 1 gates one vclk pulse after group 0
create_generated_clock -name shift_g1 -source [get_ports vclk] -master_clock vclk -edges {3 4 11} [get_pins *.shift_g1.u_icg/GCLK]
# the phase ring opens the group 2 gates two vclk pulses after group 0
create_generated_clock -name shift_g2 -source [get_ports vclk] -master_clock vclk -edges {5 6 13} [get_pins *.shift_g2.u_icg/GCLK]
# the phase ring opens the group 3 gates three vclk pulses after group 0
create_generated_clock -name shift_g3 -source [get_ports vclk] -master_clock vclk -edges {7 8 15} [get_pins *.shift_g3.u_icg/GCLK]
set_clock_uncertainty -setup 25 [get_clocks shift_g*]
set_clock_uncertainty -hold 8 [get_clocks shift_g*]

# scan_en takes no case value at the port, because OpenSTA takes a clock gate's output as constant once its ENA is
# constant, whatever the test enable, and would stop every shift clock; its paths to the SE pins and the gates
# are timed against the bound below instead
# the hclk domain takes vclk through the clock mux in shift; the value is set at the select's inverter, which
# keeps the hclk port out of the clock network, and the own mux select check times scan_en to both select pins
set_case_analysis 1 [get_pins u_hclk_mux.u_select_inv/A]
# shift holds scan_mode high
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation, and 10% on the macros, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains, four to a group
foreach group {0 1 2 3} {
  set outside [at_mean_arrival shift_g$group]
  set inputs {}
  set outputs {}
  foreach chain [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]] {
    lappend inputs [get_ports "scan_in\[$chain\]"]
    lappend outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$outside -max 4000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 4000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# shift phase on vclk
set outside [at_mean_arrival vclk]
set_output_delay {*}$outside -max 1000 [get_ports {scan_phase[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_phase[*]}]

# scan enable, set while vclk and hclk are held low
# scan_en changes only while vclk and hclk are held low, so it has no cycle relation to either clock and, like
# the resets, no input delay on a clock; its delay to every SE pin, gate enable and test enable and to the phase
# ring, with the flip-flops' setup, is bounded by the sign-off's 1 ns limit on a path delay, within the 2.5 ns
# that the clocks stay low after the change
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
# scan_en has no hold relation to either clock, for the same reason
set_false_path -hold -from [get_ports scan_en]
# scan_out follows scan_en only through its output gate, and scan_en settles while the clocks are held low, before the first shift edge
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
# scan_phase follows scan_en only through the ring's output gates, and settles while the clocks are held low after scan_en changes
set_false_path -from [get_ports scan_en] -to [get_ports {scan_phase[*]}]

# functional ports keep their budgets on vclk, which also clocks the hclk domain in shift
set source_inputs [get_ports {src_valid src_data[*]}]
set_input_delay {*}$outside -max 450 $source_inputs
set_input_delay {*}$outside -min 0 $source_inputs
set_output_delay {*}$outside -max 450 [get_ports src_ready]
set_output_delay {*}$outside -min 0 [get_ports src_ready]
set_input_delay {*}$outside -max 560 [get_ports hint_ready]
set_input_delay {*}$outside -min 0 [get_ports hint_ready]
set hint_outputs [get_ports {hint_valid hint_last hint_data[*]}]
set_output_delay {*}$outside -max 560 $hint_outputs
set_output_delay {*}$outside -min 0 $hint_outputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# asynchronous resets
# the resets are asserted asynchronously and released through two-flop synchronizers, so only their delay is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_ports {vrst_n hrst_n}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {vrst_n hrst_n}]
# hrst_n forces ahb_hreadyout high only while the fabric master is itself in reset; at release the registered terms already hold it high
set_false_path -from [get_ports hrst_n] -to [get_ports ahb_hreadyout]
