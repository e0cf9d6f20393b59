include = ["signoff/rysyn_mvm.limits.toml", "signoff/rysyn_mvm.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rysyn_mvm/1_synth.v"
odb = "build/rysyn_mvm/9_final.odb"
gds = "build/rysyn_mvm/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# scan output phase, a vclk-timed output in shift
[[timing.port]]
name = "scan_phase*"
modes = ["shift"]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are mapped at synthesis with SE on scan_en and SI tied low; after placement the scan stage joins each SI to the previous flip-flop's QN in sixteen chains and drives scan_out through an AND with scan_en, so both are inert with scan_en low; the chains exist only in the layout, so the synthesized netlist is not compared with it on them"

# scan data inputs outside shift, where they reach only unselected scan inputs
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan enable in shift, set while the clocks are held low
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clock and reset ports, driven like every other port
[[timing.port]]
name = "vclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "vrst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hrst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# functional ports keep their budgets in shift, where vclk runs at 400 MHz
[[timing.port]]
name = "src_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hint_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# coverage exclusions, each with its reason

[[coverage.exclude]]
module = "mvm_fetch_intake"
text = ["if (done_first & done_second) begin"]
reason = "two row ends drain in one cycle only when every word ends a row (SRC_WORDS 1), and word w of row j is held in bank (w + 2j) mod 8, so every such word lands in an even bank, while a drain of two words needs one even and one odd bank"

# clock domain crossings, as the specification's Configuration and Clocks, resets and modes sections give them
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_ahb.run_req", "u_config.u_ahb.snap_req", "u_config.u_vclk.aborted", "u_config.u_vclk.done", "u_config.u_vclk.running", "u_config.u_vclk.snap_ack"]
reason = "levels of the start and snapshot four-phase handshakes, each into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_hreset_sync.release_stage"]
reason = "hrst_n is asserted asynchronously and released through the hclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["vrst_n"]
to = ["u_hint_reset_sync.release_stage", "u_vreset_sync.release_stage"]
reason = "vrst_n is asserted asynchronously and released through the two vclk reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_ahb.rendition[*].enable_q", "u_config.u_ahb.var_thresh", "u_config.u_ahb.stripe_x0", "u_config.u_ahb.src_words", "u_config.u_ahb.src_rows", "u_config.u_ahb.rend_scale", "u_config.u_ahb.rend_rows", "u_config.u_ahb.rend_foot", "u_config.u_ahb.rend_col_last", "u_config.u_ahb.rend_col_first"]
reason = "settings are written only while no stripe runs and held while run_req is high; the vclk copies load through a clock gate enabled by the synchronized run_req"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_vclk.snap_records", "u_config.u_vclk.snap_overflow", "u_config.u_vclk.snap_contrib"]
reason = "the snapshot counts are held in vclk registers from snap_take until snap_req falls; the hclk copies load through a clock gate enabled by the synchronized snap_ack"

# inputs that the block does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word registers exist and none is wider than 26 bits, so the byte address, the SEQ/NONSEQ distinction, the burst type, the protection bits and the top write data bits have no effect (Interface, AHB-Lite)"

[[allow]]
what = "unread_input"
names = ["src_data[62]", "src_data[63]", "src_data[126]", "src_data[127]"]
reason = "bits 63:62 of each motion field entry are reserved and ignored (Interface, entry format)"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "shift is selected by scan_en alone, at the scan enables, the shift gates and the hclk clock mux; scan_mode is kept for the chip's test controller and drives no logic in this block"

# hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/rysyn_mvm.lef"
built = "build/rysyn_mvm/handoff/rysyn_mvm.lef"

[[rebuilt]]
committed = "views/rysyn_mvm_*.lib"
built = "build/rysyn_mvm/handoff/rysyn_mvm_*.lib"

[[rebuilt]]
committed = "views/rysyn_mvm.scan"
built = "build/rysyn_mvm/handoff/rysyn_mvm.scan"
