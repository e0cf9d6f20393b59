set design rysyn_mvm
set platform $::env(FLOW_HOME)/platforms/asap7

# corner and libraries
set corner SS
set vt_flavours {R L}
set bank_macro fakeram_256x128
set queue_macro fakeram7_64x256
set macro_masters [list $bank_macro $queue_macro]

# synthesis
set synth_period_ps 1000
set scan_flop SDFHx1_ASAP7_75t_R
set plain_flop DFFHQNx1_ASAP7_75t_R
set tie_low {TIELOx1_ASAP7_75t_R L}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# floorplan
# the outline is fixed at RTL freeze, so that a later netlist change cannot move it
set core_width 273.456
set core_height 227.880
set core_margin 2.16
set macro_halo 2.0
set bank_channel 14.0
set queue_gap 40.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  src_ west
  hint_ east
  ahb_ south
  scan_ south
  vclk south
  hclk south
  vrst_n south
  hrst_n south
}
set middle_pins {vclk hclk vrst_n hrst_n}

# power grid
set rail_width 0.018
set bump_pitch 50.0
set bump_pad 20.0
set top_strap_width 1.6
set top_strap_offsets {3.0 8.0}
set power_layers {M8 M9}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# placement
set place_density 0.60
set port_buffer BUFx4f_ASAP7_75t_R
set place_dont_use {*_SL}
