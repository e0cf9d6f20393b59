DESIGN := rysyn_mvm
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
RUN_LIB := $(BUILD)/lib

RTL := rtl/mvm_pkg.sv $(filter-out rtl/mvm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl flow/common.tcl

.PHONY: all libs synth floorplan pdn place cts groute route repair eco flow-ci check-floorplan check-floorplan-selftest clean-flow FORCE \
  ci bench early check-reset check-reset-selftest check-clock-tree check-clock-tree-selftest \
  check-utilization check-utilization-selftest check-slvt check-slvt-selftest \
  check-shift-ir check-shift-ir-selftest check-mux-select check-mux-select-selftest bump-sources
.DELETE_ON_ERROR:

all: flow-ci

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb
repair: $(BUILD)/8_repair.odb
eco: $(BUILD)/8_slew.odb
flow-ci: place check-floorplan

# run-time copies of the slow-corner libraries; the clock gate's falling-only
# arc loses its condition, because OpenSTA otherwise passes no rising edge
# through a gate whose enable is tied high
KIT_LIBS := $(foreach corner,SS FF,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,RVT LVT SLVT, \
  $(firstword $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_$(corner)_nldm_*.lib*))))))
LIBS := $(addprefix $(RUN_LIB)/,$(notdir $(KIT_LIBS:.gz=)))
FF_LIBS := $(subst _SS_,_FF_,$(LIBS))

libs: $(LIBS) $(FF_LIBS)

$(RUN_LIB)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(RUN_LIB)/asap7sc7p5t_SEQ_%.lib: $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# a stage runs again when the content of its inputs or settings changes
define stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@{ md5sum $(filter-out FORCE,$^); echo "$(FLOW_HOME)"; } | md5sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

TIME_FORMAT := %e s elapsed, %M kB peak
timed = $(if $(wildcard /usr/bin/time),/usr/bin/time -f '$(TIME_FORMAT)' -o $(LOGS)/$(1).time )
OPENROAD = openroad -exit -no_init -threads $(THREADS)
STAGE_ENV = BUILD=$(BUILD) THREADS=$(THREADS)

$(BUILD)/1_synth.md5: $(RTL) flow/synth.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.md5 | $(LIBS)
	$(STAGE_ENV) RTL_FILES="$(RTL)" $(call timed,1_synth)yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(BUILD)/2_floorplan.md5: $(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.md5 | $(LIBS)
	$(STAGE_ENV) $(call timed,2_floorplan)$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.md5: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.md5 | $(LIBS)
	$(STAGE_ENV) $(call timed,3_pdn)$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl

$(BUILD)/4_place.md5: $(BUILD)/3_pdn.odb flow/place.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)

$(BUILD)/4_place.odb: $(BUILD)/4_place.md5 | $(LIBS)
	$(STAGE_ENV) $(call timed,4_place)$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl

# scan chains, stitched on the placed design, with their check and flush
.PHONY: scan check-scan check-scan-selftest scan-flush scan-flush-selftest
scan: $(BUILD)/5_scan.odb
flow-ci: scan check-scan
ci: check-scan-selftest

$(BUILD)/5_scan.md5: $(BUILD)/4_place.odb flow/scan.tcl $(SETTINGS) FORCE
	$(stamp)

$(BUILD)/5_scan.odb $(BUILD)/$(DESIGN).scan &: $(BUILD)/5_scan.md5
	$(STAGE_ENV) $(call timed,5_scan)$(OPENROAD) -log $(LOGS)/5_scan.log flow/scan.tcl

check-scan: $(BUILD)/5_scan.odb
	$(STAGE_ENV) ODB=$< $(OPENROAD) -log $(LOGS)/check_scan.log scripts/check_scan.tcl

# the stage must refuse flip-flops off the shift gates, and the check a chain
# opened halfway
SCAN_SELFTEST := $(BUILD)/selftest/scan
check-scan-selftest: $(BUILD)/4_place.odb $(BUILD)/5_scan.odb
	@mkdir -p $(SCAN_SELFTEST)/reports
	ODB=$(BUILD)/4_place.odb OUT=$(SCAN_SELFTEST)/4_place.odb \
	  $(OPENROAD) -log $(SCAN_SELFTEST)/unshifted.log tests/cases/scan_unshifted_flop.tcl
	BUILD=$(SCAN_SELFTEST) THREADS=$(THREADS) $(OPENROAD) -log $(SCAN_SELFTEST)/stage.log flow/scan.tcl \
	  && { echo "error: flip-flops off the shift gates were stitched"; exit 1; } || true
	test $$(grep -c "^no shift group:" $(SCAN_SELFTEST)/stage.log) -eq 2
	ODB=$(BUILD)/5_scan.odb OUT=$(SCAN_SELFTEST)/broken.odb \
	  $(OPENROAD) -log $(SCAN_SELFTEST)/broken_link.log tests/cases/scan_broken_link.tcl
	$(STAGE_ENV) ODB=$(SCAN_SELFTEST)/broken.odb $(OPENROAD) -log $(SCAN_SELFTEST)/broken.log scripts/check_scan.tcl \
	  && { echo "error: an open chain link was accepted"; exit 1; } || true
	grep -q "FAIL chains" $(SCAN_SELFTEST)/broken.log
	grep -q "FAIL membership" $(SCAN_SELFTEST)/broken.log
	{ cat constraints/shift.sdc; echo '# scan enables held high'; \
	  echo 'set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]'; } \
	  > $(SCAN_SELFTEST)/held.sdc
	$(STAGE_ENV) ODB=$(BUILD)/5_scan.odb SHIFT_SDC=$(SCAN_SELFTEST)/held.sdc $(OPENROAD) -log $(SCAN_SELFTEST)/held.log scripts/check_scan.tcl \
	  && { echo "error: scan enables left untimed in shift were accepted"; exit 1; } || true
	grep -q "FAIL shift enables" $(SCAN_SELFTEST)/held.log
	@echo "scan stage and chain check refused their bad inputs"

# chain flush on a netlist of the stitched database, cells from Liberty
FLUSH := $(BUILD)/scan_flush
SCAN_NETLIST ?= $(BUILD)/5_scan.v
FLUSH_MODELS := $(FLUSH)/cells.v tests/scan/shift_models.sv
VERILATOR_FLUSH = verilator --binary --timing --timescale 1ps/1ps -O1 -j $(THREADS) --top-module scan_flush_tb

$(BUILD)/5_scan.v: $(BUILD)/5_scan.odb tests/scan/write_netlist.tcl
	ODB=$< OUT=$@ $(OPENROAD) -log $(LOGS)/5_scan_netlist.log tests/scan/write_netlist.tcl

# one corner only, since every corner defines the same cells
FLUSH_LIBS = $(foreach lib,$(LIBS),$(if $(findstring _SS_,$(notdir $(lib))),$(lib)))
$(FLUSH)/cells.v: $(FLUSH_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(FLUSH)/cells.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@"

$(FLUSH)/model/Vscan_flush_tb: $(SCAN_NETLIST) $(FLUSH_MODELS) tests/scan/scan_flush_tb.sv
	@mkdir -p $(LOGS)
	$(call timed,scan_flush_build)$(VERILATOR_FLUSH) -Mdir $(FLUSH)/model $^ > $(FLUSH)/build.log

scan-flush: $(FLUSH)/model/Vscan_flush_tb $(BUILD)/$(DESIGN).scan
	$(call timed,scan_flush)$(FLUSH)/model/Vscan_flush_tb +definition=$(BUILD)/$(DESIGN).scan > $(FLUSH)/flush.log; \
	  status=$$?; tail -20 $(FLUSH)/flush.log; test $$status -eq 0
	grep -q "^PASS scan flush" $(FLUSH)/flush.log

# the flush must fail on a netlist with one scan data input on scan_en
scan-flush-selftest: $(BUILD)/5_scan.v $(BUILD)/$(DESIGN).scan $(FLUSH_MODELS) tests/scan/scan_flush_tb.sv
	@mkdir -p $(FLUSH)/selftest
	awk '/\.SI\(/ && ++count == 5000 { sub(/\.SI\([^)]*\)/, ".SI(scan_en)") } { print }' $< > $(FLUSH)/selftest/broken.v
	test $$(diff $< $(FLUSH)/selftest/broken.v | grep -c "^>") -eq 1
	$(VERILATOR_FLUSH) -Mdir $(FLUSH)/selftest/model $(FLUSH_MODELS) $(FLUSH)/selftest/broken.v tests/scan/scan_flush_tb.sv > $(FLUSH)/selftest/build.log
	$(FLUSH)/selftest/model/Vscan_flush_tb +definition=$(BUILD)/$(DESIGN).scan > $(FLUSH)/selftest/flush.log \
	  && { echo "error: a broken chain link passed the flush"; exit 1; } || true
	grep -q "^FAIL scan flush" $(FLUSH)/selftest/flush.log
	@echo "scan flush refused the broken link"

ROUTE_SETTINGS := $(SETTINGS) flow/route_settings.tcl constraints/func.sdc

$(BUILD)/6_cts.md5: $(BUILD)/5_scan.odb flow/cts.tcl flow/clock_balance.tcl flow/shift_hold.tcl constraints/shift.sdc $(ROUTE_SETTINGS) FORCE
	$(stamp)

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.md5 | $(LIBS)
	$(STAGE_ENV) $(call timed,6_cts)$(OPENROAD) -log $(LOGS)/6_cts.log flow/cts.tcl
	$(STAGE_ENV) SHIFT_CORNER=SS SHIFT_IN=$(BUILD)/6_cts_func.odb SHIFT_OUT=$(BUILD)/6_shift_SS.odb \
	  $(call timed,6_shift_SS)$(OPENROAD) -log $(LOGS)/6_shift_SS.log flow/shift_hold.tcl
	$(STAGE_ENV) SHIFT_CORNER=FF SHIFT_IN=$(BUILD)/6_shift_SS.odb SHIFT_OUT=$(BUILD)/6_cts.odb \
	  $(call timed,6_shift_FF)$(OPENROAD) -log $(LOGS)/6_shift_FF.log flow/shift_hold.tcl

$(BUILD)/7_groute.md5: $(BUILD)/6_cts.odb flow/groute.tcl $(ROUTE_SETTINGS) FORCE
	$(stamp)

$(BUILD)/7_groute.odb: $(BUILD)/7_groute.md5 | $(LIBS)
	$(STAGE_ENV) $(call timed,7_groute)$(OPENROAD) -log $(LOGS)/7_groute.log flow/groute.tcl

$(BUILD)/8_route.md5: $(BUILD)/7_groute.odb flow/route.tcl $(ROUTE_SETTINGS) FORCE
	$(stamp)

$(BUILD)/8_route.odb: $(BUILD)/8_route.md5 | $(LIBS)
	$(STAGE_ENV) $(call timed,8_route)$(OPENROAD) -log $(LOGS)/8_route.log flow/route.tcl

# repair on the extracted routed design: clock gates sized up or cloned for
# clock slew at SS, scan_en's paths in shift at SS, hold buffers in shift at FF, then
# slew and hold buffers in func at both corners, placed among the routed
# cells, with every signal net then routed again in full; then setup and hold by
# threshold swaps that keep the wires
$(BUILD)/8_repair.md5: $(BUILD)/8_route.odb flow/extract.tcl flow/clock_balance.tcl flow/eco_clock.tcl flow/eco_scan_enable.tcl flow/eco_shift.tcl \
  flow/eco_repair.tcl flow/eco_reroute.tcl \
  constraints/shift.sdc $(ROUTE_SETTINGS) FORCE
	$(stamp)

$(BUILD)/8_repair.odb: $(BUILD)/8_repair.md5 | $(LIBS)
	$(STAGE_ENV) EXTRACT_ODB=$(BUILD)/8_route.odb EXTRACT_SPEF=$(BUILD)/8_route.spef \
	  $(call timed,8_extract)$(OPENROAD) -log $(LOGS)/8_extract.log flow/extract.tcl
	$(STAGE_ENV) ECO_SPEF=$(BUILD)/8_route.spef $(call timed,8_repair_clock)$(OPENROAD) -log $(LOGS)/8_repair_clock.log flow/eco_clock.tcl
	$(STAGE_ENV) ECO_SPEF=$(BUILD)/8_route.spef $(call timed,8_repair_scan_enable)$(OPENROAD) -log $(LOGS)/8_repair_scan_enable.log \
	  flow/eco_scan_enable.tcl
	$(STAGE_ENV) ECO_SPEF=$(BUILD)/8_route.spef $(call timed,8_repair_shift)$(OPENROAD) -log $(LOGS)/8_repair_shift.log flow/eco_shift.tcl
	$(STAGE_ENV) ECO_SPEF=$(BUILD)/8_route.spef \
	  $(call timed,8_repair)$(OPENROAD) -log $(LOGS)/8_repair.log flow/eco_repair.tcl
	$(STAGE_ENV) $(call timed,8_repair_route)$(OPENROAD) -log $(LOGS)/8_repair_route.log flow/eco_reroute.tcl
	rm -f $(BUILD)/8_route.spef

# ECO stage: the vclk trunk's top levels in SLVT, then setup, hold and slew
# by threshold swaps that keep the wires; then the drivers of pins still over
# the slew target take a larger size and hold endpoints still under the margin
# in func (both corners) or in shift (FF) take delay buffers, and their nets
# alone are routed again around the kept wires
$(BUILD)/8_eco.md5: $(BUILD)/8_repair.odb flow/eco.tcl flow/clock_balance.tcl flow/eco_slew.tcl flow/eco_shift_hold.tcl \
  flow/eco_slew_route.tcl constraints/shift.sdc $(ROUTE_SETTINGS) FORCE
	$(stamp)

$(BUILD)/8_eco.odb: $(BUILD)/8_eco.md5 | $(LIBS)
	$(STAGE_ENV) $(call timed,8_eco)$(OPENROAD) -log $(LOGS)/8_eco.log flow/eco.tcl
	$(STAGE_ENV) $(call timed,8_eco_slew)$(OPENROAD) -log $(LOGS)/8_eco_slew.log flow/eco_slew.tcl
	$(STAGE_ENV) $(call timed,8_eco_shift_hold)$(OPENROAD) -log $(LOGS)/8_eco_shift_hold.log flow/eco_shift_hold.tcl
	$(STAGE_ENV) $(call timed,8_eco_slew_route)$(OPENROAD) -log $(LOGS)/8_eco_slew_route.log flow/eco_slew_route.tcl

# final stage: fill, the final database and its reports, and the GDS
.PHONY: final gds handoff signoff stream-selftest

final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds

# the ECO stage's slew swaps on its routed wires: each pin that its routing
# step left over the slew target has its driver made one threshold step
# faster, keeping every wire
$(BUILD)/8_slew.md5: $(BUILD)/8_eco.odb flow/eco_slew_swap.tcl $(ROUTE_SETTINGS) FORCE
	$(stamp)

$(BUILD)/8_slew.odb: $(BUILD)/8_slew.md5 | $(LIBS)
	$(STAGE_ENV) $(call timed,8_slew)$(OPENROAD) -log $(LOGS)/8_slew.log flow/eco_slew_swap.tcl

$(BUILD)/9_final.md5: $(BUILD)/8_slew.odb flow/final.tcl $(SETTINGS) constraints/func.sdc FORCE
	$(stamp)

$(BUILD)/9_final.odb: $(BUILD)/9_final.md5 | $(LIBS)
	$(STAGE_ENV) $(call timed,9_final)$(OPENROAD) -log $(LOGS)/9_final.log flow/final.tcl

$(addprefix $(BUILD)/9_final.,def lef v spef): $(BUILD)/9_final.odb ;

PYTHON_EXE ?= python3
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
MACROS := fakeram_256x128 fakeram7_64x256
STREAM = $(PYTHON_EXE) scripts/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --gds $(CELL_GDS)

# the kit ships no layout for either macro, so both stay empty black boxes
$(BUILD)/9_final.gds: $(BUILD)/9_final.def scripts/stream_gds.py
	$(call timed,9_gds)$(STREAM) --def $< --top $(DESIGN) --lef $(STREAM_LEFS) $(MACROS:%=$(PLATFORM)/lef/%.lef) \
	  --black-box $(MACROS) --out $@ > $(LOGS)/9_gds.log 2>&1 || { cat $(LOGS)/9_gds.log; exit 1; }
	tail -n 1 $(LOGS)/9_gds.log

# the stream must refuse a via whose LEF it was not given, as KLayout does
# when the technology LEF is missed
stream-selftest:
	@mkdir -p $(BUILD)/selftest
	$(STREAM) --def tests/cases/stream_via.def --top stream_via --lef $(STREAM_LEFS) --out $(BUILD)/selftest/via.gds
	$(STREAM) --def tests/cases/stream_via.def --top stream_via --lef $(filter-out %_tech_1x_201209.lef,$(STREAM_LEFS)) \
	  --out $(BUILD)/selftest/novia.gds > $(BUILD)/selftest/novia.log 2>&1 \
	  && { echo "error: a via without its LEF was streamed"; exit 1; } || true
	grep -q "via VIA12 of the DEF has no shapes" $(BUILD)/selftest/novia.log
	@echo "the stream refused a via without its LEF"

# the project's own checks, as make targets, which run after sign-off
OWN_CHECKS := check-reset check-clock-tree check-utilization check-slvt check-shift-ir check-mux-select scan-flush handoff-checks
FINAL_CHECK_FILES := RESET_NETLIST=$(BUILD)/9_final.v SCAN_NETLIST=$(BUILD)/9_final.v \
  CLOCK_ODB=$(BUILD)/9_final.odb CLOCK_SPEF=$(BUILD)/9_final.spef \
  SHIFT_IR_ODB=$(BUILD)/9_final.odb SHIFT_IR_SPEF=$(BUILD)/9_final.spef \
  MUX_ODB=$(BUILD)/9_final.odb MUX_SPEF=$(BUILD)/9_final.spef

# make -n runs every recipe line that names $(MAKE) itself, which here would
# start the whole sign-off run, so the checks are made through another name
CHECK_MAKE = $(MAKE)

# every stage whose inputs changed is built again, from a clean checkout all
# of them; the own checks run whatever the verdict, beside the sign-off run
# (which takes about an hour) at CHECK_THREADS, and the target fails with
# sign-off's exit code, or when it passed, with theirs; SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv
CHECK_THREADS ?= 3
signoff: $(BUILD)/9_final.gds handoff-views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/full > $(LOGS)/signoff.log 2>&1 & \
	signoff_pid=$$!; \
	checks=0; \
	for check in $(OWN_CHECKS); do $(CHECK_MAKE) $$check THREADS=$(CHECK_THREADS) $(FINAL_CHECK_FILES) || checks=1; done; \
	wait $$signoff_pid; \
	verdict=$$?; \
	cat $(LOGS)/signoff.log; \
	[ $$verdict -ne 0 ] && exit $$verdict; \
	exit $$checks

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/4_place.odb
	$(STAGE_ENV) ODB=$(BUILD)/4_place.odb SETTINGS=flow/settings.tcl \
	  $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# the check must refuse a settings file with signals above M7, a database
# with one bank turned the wrong way, a core off the fixed outline and a rail
# without its vias to the straps
check-floorplan-selftest: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/selftest
	sed 's/^set signal_layers .*/set signal_layers {M2 M8}/' flow/settings.tcl > $(BUILD)/selftest/settings.tcl
	$(STAGE_ENV) ODB=$(BUILD)/4_place.odb SETTINGS=$(BUILD)/selftest/settings.tcl \
	  $(OPENROAD) -log $(BUILD)/selftest/layers.log scripts/check_floorplan.tcl \
	  && { echo "error: a signal layer above M7 was accepted"; exit 1; } || true
	grep -q "FAIL routing layers" $(BUILD)/selftest/layers.log
	$(STAGE_ENV) ODB=$(BUILD)/4_place.odb OUT=$(BUILD)/selftest/turned.odb \
	  $(OPENROAD) -log $(BUILD)/selftest/turn.log scripts/turn_macro.tcl
	$(STAGE_ENV) ODB=$(BUILD)/selftest/turned.odb SETTINGS=flow/settings.tcl \
	  $(OPENROAD) -log $(BUILD)/selftest/turned.log scripts/check_floorplan.tcl \
	  && { echo "error: a turned bank was accepted"; exit 1; } || true
	grep -q "FAIL macro orientation" $(BUILD)/selftest/turned.log
	sed 's/^set core_width .*/set core_width 280.0/' flow/settings.tcl > $(BUILD)/selftest/outline.tcl
	$(STAGE_ENV) ODB=$(BUILD)/4_place.odb SETTINGS=$(BUILD)/selftest/outline.tcl \
	  $(OPENROAD) -log $(BUILD)/selftest/outline.log scripts/check_floorplan.tcl \
	  && { echo "error: a core off the fixed outline was accepted"; exit 1; } || true
	grep -q "FAIL outline" $(BUILD)/selftest/outline.log
	$(STAGE_ENV) ODB=$(BUILD)/4_place.odb OUT=$(BUILD)/selftest/rail.odb \
	  $(OPENROAD) -log $(BUILD)/selftest/rail_cut.log tests/cases/rail_vias_removed.tcl
	$(STAGE_ENV) ODB=$(BUILD)/selftest/rail.odb SETTINGS=flow/settings.tcl \
	  $(OPENROAD) -log $(BUILD)/selftest/rail.log scripts/check_floorplan.tcl \
	  && { echo "error: a rail without vias was accepted"; exit 1; } || true
	grep -q "FAIL rail vias" $(BUILD)/selftest/rail.log
	@echo "check-floorplan refused its four bad inputs"

# own checks of the targets that sign-off does not measure

# Icarus models: the kit ships RVT models only, so LVT and SLVT copies are
# renamed; the bank model loses its specify block, which Icarus cannot parse,
# and writes plainly, because the kit's model ORs new data into the old word
# and so keeps an unwritten word unknown after its first write
RESET_DIR := $(BUILD)/reset_four_state
CELL_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
RESET_NETLIST ?= $(BUILD)/1_synth.v
reset_compile = iverilog -g2012 -o $(2) -s reset_four_state_tb scripts/reset_four_state_tb.sv $(1) \
  $(RESET_DIR)/models/*.v models/fakeram7_64x256.sv 2> $(2).log || { cat $(2).log; exit 1; }

$(RESET_DIR)/models/done: $(CELL_MODELS) $(PLATFORM)/verilog/fakeram_256x128.v
	@mkdir -p $(@D)
	for model in $(CELL_MODELS); do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	sed -e '/^ *specify/,/endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	  $(PLATFORM)/verilog/fakeram_256x128.v > $(@D)/fakeram_256x128.v
	grep -q 'mem\[addr_in\] <= wd_in;' $(@D)/fakeram_256x128.v
	touch $@

check-reset: $(RESET_DIR)/models/done $(RESET_NETLIST)
	@mkdir -p $(LOGS)
	$(call reset_compile,$(RESET_NETLIST),$(RESET_DIR)/netlist.vvp)
	vvp -n $(RESET_DIR)/netlist.vvp +netlist="$(RESET_NETLIST) with the kit cell models" > $(LOGS)/check_reset.log; \
	  status=$$?; cat $(LOGS)/check_reset.log; exit $$status

# the hclk domain's reset synchronizer loses hrst_n, so the domain never resets
check-reset-selftest: $(RESET_DIR)/models/done $(BUILD)/1_synth.v
	sed "s/\.RESETN(hrst_n)/.RESETN(1'b1)/" $(BUILD)/1_synth.v > $(RESET_DIR)/no_hreset.v
	test $$(grep -c "RESETN(1'b1)" $(RESET_DIR)/no_hreset.v) -eq 2
	$(call reset_compile,$(RESET_DIR)/no_hreset.v,$(RESET_DIR)/no_hreset.vvp)
	vvp -n $(RESET_DIR)/no_hreset.vvp +netlist="1_synth.v without hrst_n, kit cell models" > $(RESET_DIR)/no_hreset.log \
	  && { cat $(RESET_DIR)/no_hreset.log; echo "error: a netlist without hrst_n passed"; exit 1; } || true
	cat $(RESET_DIR)/no_hreset.log
	grep -q "^FAIL reset_four_state" $(RESET_DIR)/no_hreset.log
	@echo "check-reset refused the netlist without hrst_n"

# clock tree at SS, then FF, whose port register window scales by the SS mean
CLOCK_ODB ?= $(BUILD)/6_cts.odb
CLOCK_SPEF ?=
check-clock-tree: $(CLOCK_ODB) | $(LIBS) $(FF_LIBS)
	@mkdir -p $(LOGS)
	$(STAGE_ENV) ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) CORNER=SS \
	  $(OPENROAD) -log $(LOGS)/check_clock_tree_SS.log scripts/check_clock_tree.tcl; \
	  slow=$$?; \
	$(STAGE_ENV) ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) CORNER=FF \
	  $(OPENROAD) -log $(LOGS)/check_clock_tree_FF.log scripts/check_clock_tree.tcl; \
	  fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0

# the placed database has ideal clocks, so no tree
check-clock-tree-selftest: $(BUILD)/4_place.odb | $(LIBS)
	@mkdir -p $(BUILD)/selftest
	$(STAGE_ENV) ODB=$(BUILD)/4_place.odb CORNER=SS \
	  $(OPENROAD) -log $(BUILD)/selftest/clock_tree.log scripts/check_clock_tree.tcl \
	  && { echo "error: a database without a clock tree was accepted"; exit 1; } || true
	grep -q "^FAIL clock tree" $(BUILD)/selftest/clock_tree.log
	@echo "check-clock-tree refused the database without a tree"

# utilization on the placed and the final database
FINAL_ODB ?= $(BUILD)/9_final.odb
UTILIZATION_DBS ?= $(BUILD)/4_place.odb $(FINAL_ODB)
check-utilization: $(UTILIZATION_DBS)
	@mkdir -p $(LOGS)
	status=0; for odb in $(UTILIZATION_DBS); do \
	  $(STAGE_ENV) ODB=$$odb SETTINGS=flow/settings.tcl \
	    $(OPENROAD) -log $(LOGS)/check_utilization_$$(basename $$odb .odb).log scripts/check_utilization.tcl || status=1; \
	done; exit $$status

# a placement density of 40% is below what the placed cells need
check-utilization-selftest: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/selftest
	sed 's/^set place_density .*/set place_density 0.40/' flow/settings.tcl > $(BUILD)/selftest/dense_settings.tcl
	$(STAGE_ENV) ODB=$(BUILD)/4_place.odb SETTINGS=$(BUILD)/selftest/dense_settings.tcl \
	  $(OPENROAD) -log $(BUILD)/selftest/utilization.log scripts/check_utilization.tcl \
	  && { echo "error: a density over the placement density was accepted"; exit 1; } || true
	grep -q "^FAIL cell density" $(BUILD)/selftest/utilization.log
	@echo "check-utilization refused the low placement density"

# SLVT share of any netlist or database
SLVT_FILES ?= $(BUILD)/1_synth.v $(FINAL_ODB)
check-slvt: $(SLVT_FILES)
	@mkdir -p $(LOGS)
	status=0; for file in $(SLVT_FILES); do \
	  $(STAGE_ENV) DESIGN_FILE=$$file $(OPENROAD) -log $(LOGS)/check_slvt_$$(basename $$file).log scripts/check_slvt.tcl || status=1; \
	done; exit $$status

# every RVT cell of the netlist turned SLVT
check-slvt-selftest: $(BUILD)/1_synth.v
	@mkdir -p $(BUILD)/selftest
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(BUILD)/1_synth.v > $(BUILD)/selftest/slvt.v
	$(STAGE_ENV) DESIGN_FILE=$(BUILD)/selftest/slvt.v \
	  $(OPENROAD) -log $(BUILD)/selftest/slvt.log scripts/check_slvt.tcl \
	  && { echo "error: an SLVT netlist was accepted"; exit 1; } || true
	grep -q "^FAIL slvt share" $(BUILD)/selftest/slvt.log
	@echo "check-slvt refused the SLVT netlist"

# static IR drop in shift, on the placed database now and the final one later
SHIFT_IR_ODB ?= $(BUILD)/4_place.odb
SHIFT_IR_SPEF ?=
check-shift-ir: $(SHIFT_IR_ODB) | $(LIBS)
	@mkdir -p $(LOGS)
	$(STAGE_ENV) ODB=$(SHIFT_IR_ODB) SPEF=$(SHIFT_IR_SPEF) SETTINGS=flow/settings.tcl \
	  $(OPENROAD) -log $(LOGS)/check_shift_ir_$(basename $(notdir $(SHIFT_IR_ODB))).log scripts/check_shift_ir.tcl

# bumps at five times the pitch feed the grid from too few points; one group
# is enough to show it
check-shift-ir-selftest: $(BUILD)/4_place.odb | $(LIBS)
	@mkdir -p $(BUILD)/selftest
	sed 's/^set bump_pitch .*/set bump_pitch 250.0/' flow/settings.tcl > $(BUILD)/selftest/sparse_bumps.tcl
	$(STAGE_ENV) ODB=$(BUILD)/4_place.odb SETTINGS=$(BUILD)/selftest/sparse_bumps.tcl GROUPS=1 \
	  $(OPENROAD) -log $(BUILD)/selftest/shift_ir.log scripts/check_shift_ir.tcl \
	  && { echo "error: bumps at a 250 um pitch were accepted"; exit 1; } || true
	grep -q "^FAIL shift ir drop: worst" $(BUILD)/selftest/shift_ir.log
	@echo "check-shift-ir refused the sparse bumps"

# scan_en at the hclk clock mux select, which is no timing endpoint in
# sign-off, at SS and then FF
MUX_ODB ?= $(BUILD)/4_place.odb
MUX_SPEF ?=
check-mux-select: $(MUX_ODB) | $(LIBS) $(FF_LIBS)
	@mkdir -p $(LOGS)
	status=0; for corner in SS FF; do \
	  $(STAGE_ENV) ODB=$(MUX_ODB) SPEF=$(MUX_SPEF) CORNER=$$corner \
	    $(OPENROAD) -log $(LOGS)/check_mux_select_$$corner.log scripts/check_mux_select.tcl || status=1; \
	done; exit $$status

# a bound below the placed arrival must fail
check-mux-select-selftest: $(BUILD)/4_place.odb | $(LIBS)
	@mkdir -p $(BUILD)/selftest
	$(STAGE_ENV) ODB=$(BUILD)/4_place.odb CORNER=SS BOUND_PS=300 \
	  $(OPENROAD) -log $(BUILD)/selftest/mux_select.log scripts/check_mux_select.tcl \
	  && { echo "error: a 300 ps bound on the mux select was met"; exit 1; } || true
	grep -q "^FAIL mux select: scan_en reaches" $(BUILD)/selftest/mux_select.log
	@echo "check-mux-select refused the 300 ps bound"

# feed points of sign-off's static IR drop: the M9 straps under the bump pads,
# taken from the power grid stage; the file is committed, since sign-off's
# configuration includes it
bump-sources: $(BUILD)/3_pdn.odb
	@mkdir -p $(LOGS)
	$(STAGE_ENV) ODB=$(BUILD)/3_pdn.odb OUT=signoff/$(DESIGN).bumps.toml \
	  $(OPENROAD) -log $(LOGS)/bump_sources.log scripts/bump_sources.tcl

# the landing check: lock, design and bench, the flow through global
# placement and scan stitching with their own checks, and the constraints on
# the stitched design
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/bench

early: $(BUILD)/5_scan.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_scan.odb -j $(THREADS) --out build/signoff/early

ci: bench flow-ci check-floorplan-selftest stream-selftest check-mux-select-selftest early

clean-flow:
	rm -rf $(BUILD)

# hand-off views of the final database, each read back by another tool than
# the one that wrote it. A build copied from another folder carries stamps of
# other paths, so there make is kept off the final stage with -o for each of
# $(FINAL).odb, .def, .v, .spef and .gds.
.PHONY: handoff handoff-views handoff-checks handoff-selftest handoff-copy
HANDOFF := $(BUILD)/handoff
FINAL := $(BUILD)/9_final
VIEW_MODES := func shift
VIEW_CORNERS := SS FF
SDC_MODES := func shift capture
MODEL_TOLERANCE_PS := 2
VIEW_ENV = BUILD=$(BUILD) THREADS=$(THREADS) FINAL=$(FINAL) HANDOFF=$(HANDOFF)
VIEW_CHECKS := $(HANDOFF)/checks
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib))
CHECKS := $(addprefix $(VIEW_CHECKS)/,gds abstract netlist scan $(SDC_MODES:%=sdc_%) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),model_$(mode)_$(corner))))
COMMITTED_VIEWS := $(addprefix views/,$(DESIGN).lef $(DESIGN).scan $(notdir $(MODELS) $(MODELS:.lib=_min.lib)))

handoff: handoff-views handoff-checks

handoff-views: $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v _SS.spef _FF.spef .scan $(SDC_MODES:%=_%.sdc)) $(MODELS)

# A check's log becomes its stamp, with the exit status as the last line, so
# one failing check leaves the others to run. handoff-checks then fails and
# moves each failed stamp aside, so the next run repeats that check.
check_done = status=$$?; grep -E "^(PASS|FAIL|note|error|ERROR|check_)" $@.log; echo "exit $$status" >> $@.log; mv $@.log $@

handoff-checks: $(CHECKS)
	@failed=""; for check in $^; do \
	  if ! tail -1 $$check | grep -qx "exit 0"; then \
	    failed="$$failed $$(basename $$check)"; grep -E "^(FAIL|error)" $$check | sed "s/^/$$(basename $$check): /"; \
	    mv $$check $$check.failed; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi
	@echo "hand-off checks passed: $(notdir $(CHECKS))"

# GDS as sign-off streams it, and the abstract
$(HANDOFF)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef: $(FINAL).odb flow/handoff/abstract.tcl $(SETTINGS)
	@mkdir -p $(@D) $(LOGS)
	$(VIEW_ENV) OUT=$@ $(OPENROAD) -log $(LOGS)/view_abstract.log flow/handoff/abstract.tcl

$(VIEW_CHECKS)/gds: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef flow/handoff/check_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/check_gds.py --gds $< --lef $(HANDOFF)/$(DESIGN).lef --top $(DESIGN) > $@.log 2>&1; $(check_done)

$(VIEW_CHECKS)/abstract: $(HANDOFF)/$(DESIGN).lef $(FINAL).def flow/handoff/check_abstract.py flow/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/check_abstract.py --lef $< --def $(FINAL).def --tech-lef $(TECH_LEF) \
	  --settings flow/settings.tcl --top $(DESIGN) > $@.log 2>&1; $(check_done)

# timing models, one session for each mode and corner, each with its early
# companion
define timing_model
$(HANDOFF)/$(DESIGN)_$(1)_$(2).lib $(HANDOFF)/$(DESIGN)_$(1)_$(2)_min.lib $(HANDOFF)/work/$(1)_$(2)_flat.txt &: \
  $(FINAL).odb $(FINAL).spef constraints/$(1).sdc flow/handoff/timing_model.tcl $(SETTINGS) | $(LIBS) $(FF_LIBS)
	@mkdir -p $(HANDOFF) $(LOGS)
	$(VIEW_ENV) MODE=$(1) CORNER=$(2) $(call timed,view_model_$(1)_$(2))$(OPENROAD) -log $(LOGS)/view_model_$(1)_$(2).log flow/handoff/timing_model.tcl

$(VIEW_CHECKS)/model_$(1)_$(2): $(HANDOFF)/$(DESIGN)_$(1)_$(2).lib $(HANDOFF)/$(DESIGN)_$(1)_SS.lib flow/handoff/check_model.tcl
	@mkdir -p $$(@D)
	MODE=$(1) CORNER=$(2) HANDOFF=$(HANDOFF) TOLERANCE_PS=$(MODEL_TOLERANCE_PS) WINDOW_CLOCK=vclk WINDOW_PS="$(if $(filter func,$(1)),270 350,none)" \
	  SS_MODEL=$(HANDOFF)/$(DESIGN)_$(1)_SS.lib sta -no_init -exit flow/handoff/check_model.tcl > $$@.log 2>&1; $$(check_done)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# netlist with supplies, and the flow's parasitics for each corner; the kit
# has one set of extraction rules, so both corners carry the same file
$(HANDOFF)/$(DESIGN).v: $(FINAL).odb flow/handoff/netlist.tcl $(SETTINGS)
	@mkdir -p $(@D) $(LOGS)
	$(VIEW_ENV) OUT=$@ $(OPENROAD) -log $(LOGS)/view_netlist.log flow/handoff/netlist.tcl

$(HANDOFF)/$(DESIGN)_%.spef: $(FINAL).spef
	@mkdir -p $(@D)
	cp $< $@

netlist_check = yosys -q -l $(2) -p "read_verilog $(1); select -assert-count 1 w:VDD; select -assert-count 1 w:VSS; \
  select -assert-none c:* w:VDD %x:+[VDD] %d; select -assert-none c:* w:VSS %x:+[VSS] %d; stat" > /dev/null 2>&1

$(VIEW_CHECKS)/netlist: $(HANDOFF)/$(DESIGN).v
	@mkdir -p $(@D)
	$(call netlist_check,$<,$@.log); $(check_done)

# constraints of each mode as the final tree sets them, read back in sta on
# the netlist with supplies and the SPEF
$(HANDOFF)/$(DESIGN)_%.sdc: $(FINAL).odb $(FINAL).spef constraints/%.sdc flow/handoff/constraints.tcl $(SETTINGS) | $(LIBS)
	@mkdir -p $(@D) $(LOGS)
	$(VIEW_ENV) MODE=$* CORNER=SS OUT=$@ $(call timed,view_sdc_$*)$(OPENROAD) -log $(LOGS)/view_sdc_$*.log flow/handoff/constraints.tcl

$(VIEW_CHECKS)/sdc_%: $(HANDOFF)/$(DESIGN)_%.sdc $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_SS.spef flow/handoff/check_constraints.tcl
	@mkdir -p $(@D)
	MODE=$* BUILD=$(BUILD) HANDOFF=$(HANDOFF) sta -no_init -exit flow/handoff/check_constraints.tcl > $@.log 2>&1; $(check_done)

# scan definition from the final database, read back by the chain flush on
# the final netlist
$(HANDOFF)/$(DESIGN).scan: $(FINAL).odb $(HANDOFF)/work/shift_SS_flat.txt $(HANDOFF)/work/shift_FF_flat.txt flow/handoff/scan_definition.tcl
	@mkdir -p $(@D) $(LOGS)
	$(VIEW_ENV) OUT=$@ $(OPENROAD) -log $(LOGS)/view_scan.log flow/handoff/scan_definition.tcl

$(HANDOFF)/work/flush/Vscan_flush_tb: $(FINAL).v $(FLUSH_MODELS) tests/scan/scan_flush_tb.sv
	@mkdir -p $(LOGS)
	$(call timed,view_flush_build)$(VERILATOR_FLUSH) -Mdir $(@D) $^ > $(LOGS)/view_flush_build.log

$(VIEW_CHECKS)/scan: $(HANDOFF)/$(DESIGN).scan $(HANDOFF)/work/flush/Vscan_flush_tb
	@mkdir -p $(@D)
	$(HANDOFF)/work/flush/Vscan_flush_tb +definition=$< > $@.log 2>&1; $(check_done)

# the committed LEF, models and scan definition
views/%: $(HANDOFF)/%
	@mkdir -p $(@D)
	cp $< $@

handoff-copy: $(COMMITTED_VIEWS)

# every check must refuse one bad input: a pin moved to another layer (the
# abstract and GDS checks), a cell without its VDD, a chain one flip-flop
# short in the definition, a vclk period 100 ps short in the SDC, and a model
# with one setup arc 10 ps late and a vclk insertion outside any window
SELFTEST := $(HANDOFF)/selftest
handoff-selftest: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_SS.spef \
  $(HANDOFF)/$(DESIGN).scan $(HANDOFF)/work/flush/Vscan_flush_tb $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_func_SS.lib $(FINAL).def
	@mkdir -p $(SELFTEST)/sdc/work $(SELFTEST)/model/work
	awk '/PIN hint_valid/ { pin = 1 } pin && /LAYER M4/ { sub(/M4/, "M6"); pin = 0 } { print }' $< > $(SELFTEST)/moved.lef
	test $$(diff $< $(SELFTEST)/moved.lef | grep -c "^>") -eq 1
	$(PYTHON_EXE) flow/handoff/check_abstract.py --lef $(SELFTEST)/moved.lef --def $(FINAL).def --tech-lef $(TECH_LEF) \
	  --settings flow/settings.tcl --top $(DESIGN) > $(SELFTEST)/moved.log 2>&1 \
	  && { echo "error: the abstract check accepted a pin moved to M6"; exit 1; } || true
	grep "^FAIL pins: hint_valid" $(SELFTEST)/moved.log
	$(PYTHON_EXE) flow/handoff/check_gds.py --gds $(HANDOFF)/$(DESIGN).gds --lef $(SELFTEST)/moved.lef --top $(DESIGN) \
	  > $(SELFTEST)/gds.log 2>&1 && { echo "error: the GDS check accepted a pin moved to M6"; exit 1; } || true
	grep "^FAIL pin labels: hint_valid" $(SELFTEST)/gds.log

	awk '!done && sub(/\.VDD\(VDD\)/, ".VDD()") { done = 1 } { print }' $(HANDOFF)/$(DESIGN).v > $(SELFTEST)/unpowered.v
	test $$(diff $(HANDOFF)/$(DESIGN).v $(SELFTEST)/unpowered.v | grep -c "^>") -eq 1
	$(call netlist_check,$(SELFTEST)/unpowered.v,$(SELFTEST)/unpowered.log) \
	  && { echo "error: the netlist check accepted a cell without VDD"; exit 1; } || true
	grep "Assertion failed" $(SELFTEST)/unpowered.log

	awk '$$1 == "chain" { chain = $$2 } chain == 5 && $$1 == "length" { $$0 = "  length " ($$2 - 1) } { print }' \
	  $(HANDOFF)/$(DESIGN).scan > $(SELFTEST)/short.scan
	test $$(diff $(HANDOFF)/$(DESIGN).scan $(SELFTEST)/short.scan | grep -c "^>") -eq 1
	$(HANDOFF)/work/flush/Vscan_flush_tb +definition=$(SELFTEST)/short.scan > $(SELFTEST)/short.log 2>&1 \
	  && { echo "error: the flush accepted a chain one flip-flop short"; exit 1; } || true
	grep "^FAIL scan flush" $(SELFTEST)/short.log

	ln -sf $(abspath $(HANDOFF))/$(DESIGN).v $(abspath $(HANDOFF))/$(DESIGN)_SS.spef $(SELFTEST)/sdc/
	cp $(HANDOFF)/$(DESIGN)_func.sdc.figures $(SELFTEST)/sdc/
	awk '!done && /^create_clock -name vclk -period/ { $$5 = $$5 - 100; done = 1 } { print }' \
	  $(HANDOFF)/$(DESIGN)_func.sdc > $(SELFTEST)/sdc/$(DESIGN)_func.sdc
	test $$(diff $(HANDOFF)/$(DESIGN)_func.sdc $(SELFTEST)/sdc/$(DESIGN)_func.sdc | grep -c "^>") -eq 1
	MODE=func BUILD=$(BUILD) HANDOFF=$(SELFTEST)/sdc sta -no_init -exit flow/handoff/check_constraints.tcl \
	  > $(SELFTEST)/sdc.log 2>&1 && { echo "error: the SDC check accepted a shorter vclk period"; exit 1; } || true
	grep "^FAIL setup slack" $(SELFTEST)/sdc.log

	cp $(HANDOFF)/work/func_SS_flat.txt $(HANDOFF)/work/func_SS_undriven.sdc $(SELFTEST)/model/work/
	cp $(HANDOFF)/$(DESIGN)_func_SS_min.lib $(SELFTEST)/model/
	awk '/timing_type : setup_rising/ && !seen { setup = 2; seen = 1 } \
	  setup && match($$0, /values\("[^"]*"\)/) { \
	    sub(/values\("[^"]*"\)/, "values(\"" (substr($$0, RSTART + 8, RLENGTH - 10) + 10) "\")"); setup-- } \
	  /pin\("vclk"\)/ { clock = 1 } clock && /max_clock_tree_path/ { tree = 1 } \
	  tree && sub(/values\("[^"]*"\)/, "values(\"20000\")") { tree = 0; clock = 0 } { print }' \
	  $(HANDOFF)/$(DESIGN)_func_SS.lib > $(SELFTEST)/model/$(DESIGN)_func_SS.lib
	test $$(diff $(HANDOFF)/$(DESIGN)_func_SS.lib $(SELFTEST)/model/$(DESIGN)_func_SS.lib | grep -c "^>") -eq 3
	MODE=func CORNER=SS HANDOFF=$(SELFTEST)/model TOLERANCE_PS=$(MODEL_TOLERANCE_PS) WINDOW_CLOCK=vclk WINDOW_PS="0 10000" \
	  sta -no_init -exit flow/handoff/check_model.tcl > $(SELFTEST)/model.log 2>&1 \
	  && { echo "error: the model check accepted a late setup arc and a long insertion"; exit 1; } || true
	grep -E "^FAIL (budget agreement|insertion window)" $(SELFTEST)/model.log
	test $$(grep -cE "^FAIL (budget agreement|insertion window)" $(SELFTEST)/model.log) -eq 2
	@echo "every hand-off check refused its bad input"
