# clock tree, insertion and delays in ps
set clock_wire_unit 10
set leaf_root_buffer BUFx12f_ASAP7_75t_L
set leaf_buffers {BUFx12f_ASAP7_75t_L}
set leaf_cluster_size 20
set leaf_cluster_diameter 30
set leaf_buffer_distance 100
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set deep_gate_insertion 120
set clock_gate_cell ICGx5_ASAP7_75t_L
set gate_split_span 40
set gate_split_smallest 12
set gate_split_largest 24
set leaf_direct_limit 24
# clock gate sizes, smallest first, for the gate slew steps at the tree stage
# and after routing
set gate_sizes {ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
# the tree stage's target for the slew at a gate's direct loads at SS, on
# placement parasitics: below the routed step's 66 ps, since run 19 counted
# 192 gates over 66 ps at the tree stage, 266 at global routing and 217
# routed, so that the routed step has little left to change
set tree_gate_slew_target_ss 56
# a worst gate slew above this before the step means the gates' input slew
# is not the tree's (run 19's balanced tree read 164.2 ps at worst)
set tree_gate_slew_sane_ss 250
set clock_port_buffer BUFx24_ASAP7_75t_R
# the port buffer's cell stays out of the trunk's list, since the tree
# builder skips a net whose driver is one of its own buffers (CTS-0105)
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trunk_cluster_size 8
set trunk_cluster_diameter 30
set trunk_buffer_distance 60
# levels of the vclk trunk, from the port, that take SLVT after the tree
# builder and before the balancing: 2 is the port buffer and the root, which
# every vclk sink passes through. They lower the balancing target and so the
# number of delay buffers; the ECO stage takes further levels on the routed
# wires, where the arrivals that the port registers' window judges are known.
set trunk_slvt_depth 2
# the balancing's delay buffer and step: a gate takes one buffer for each
# whole step that its mean sink arrival lies under the target, and when it
# lies more than half a step over, loses one for each step over, rounded,
# and at least one. The step is the buffer's delay at SS ahead of a small
# gate; ahead of a large gate it delays up to about 37 ps, so such a gate can
# end over the target in the round that adds its buffers, and the next round
# takes one back.
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_delay_step 22

# timing repair, margins in ps
set setup_margin_ps 0
# scan_en's paths in shift are repaired after the tree on placement parasitics, with this margin for routing
set shift_setup_margin_ps 100
set hold_margin_ps 10
# global routes underestimate the detailed router's wires: run 13 met slew at
# global routing and missed it on 218 pins after detailed routing, by up to 22%
set slew_margin_percent 25
set cap_margin_percent 10
set groute_setup_margin_ps 10
# the ECO stage leaves this much at every corner for the difference between
# the flow's extraction and sign-off's
set eco_setup_margin_ps 10
set eco_hold_margin_ps 10
set setup_repair_tns 20
set max_utilization 75

# global and detailed routing; M2 keeps more of its tracks for pin access
# beside the rails
set signal_layer_list {M2 M3 M4 M5 M6 M7}
set routing_adjustments {0.40 0.25 0.25 0.25 0.25 0.25}
set route_iterations 64

# both corners for the stages from the clock tree on: setup is repaired at SS
# and hold at both; the macros have a typical view only, used at both corners
proc read_corner_libraries {} {
  global build platform macro_masters
  define_corners SS FF
  foreach corner {SS FF} {
    foreach flavour {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $build/lib/asap7sc7p5t_${group}_${flavour}_${corner}_*.lib]] 0]
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}
