BUILD := build/sequencer
SEED ?= 1
CASES ?= tests/cases/recompute

KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL := rtl/eie_recompute_pkg.sv rtl/eie_seed.sv rtl/eie_fill.sv rtl/eie_schedule.sv rtl/eie_operand.sv \
       rtl/eie_refill_writer.sv rtl/eie_sequencer.sv rtl/eie_clock_gate.sv
BENCH_RTL := rtl/eie_scratch.sv rtl/eie_sram.sv rtl/eie_lane.sv rtl/eie_fma.sv tb/models/fakeram_256x64.v
MODELS := $(BUILD)/icg_model.v $(BUILD)/kit.vlt

.PHONY: all lint test synth clean
all: lint test

# KIT MODELS
# The kit has the clock gate's model in RVT only. The LVT cell has the same function, so the
# model is renamed at run time.
$(BUILD)/icg_model.v: $(KIT_SEQ)
	mkdir -p $(BUILD)
	awk '/^primitive altos_latch \(/{p=1} p{print} /^endprimitive/{if(p){exit}}' $< > $@
	sed -n '/^module ICGx2_ASAP7_75t_R /,/^endmodule/p' $< | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' >> $@

$(BUILD)/kit.vlt:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "*/icg_model.v"\nlint_off -rule SPECIFYIGN -file "*/icg_model.v"\n' > $@

lint: $(MODELS)
	verilator --lint-only -Wall --timescale-override 1ns/1ps --top-module eie_sequencer $(MODELS) $(RTL)
	verilator --lint-only -Wall --timescale-override 1ns/1ps --top-module eie_scratch $(MODELS) \
	  rtl/eie_scratch.sv rtl/eie_sram.sv rtl/eie_clock_gate.sv tb/models/fakeram_256x64.v

$(BUILD)/obj/Veie_sequencer_tb: $(RTL) $(BENCH_RTL) $(MODELS) tests/unit/eie_sequencer_tb.sv
	verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --Mdir $(BUILD)/obj --top-module eie_sequencer_tb $(MODELS) $(RTL) $(BENCH_RTL) tests/unit/eie_sequencer_tb.sv

test: $(BUILD)/obj/Veie_sequencer_tb
	$(BUILD)/obj/Veie_sequencer_tb +verilator+seed+$(SEED) +verilator+quiet +cases=$(CASES) | \
	  grep -v '^- ' | tee $(BUILD)/eie_sequencer_tb.log
	tail -n 1 $(BUILD)/eie_sequencer_tb.log | grep -q '^[0-9]* passed, 0 failed$$'

# STAND-ALONE SYNTHESIS
# LVT at the slow corner, then buffering and sizing on a global placement of the unit alone,
# with ideal clocks. The figures are estimates for the unit, not for its place in the engine.
PLATFORM := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM)/lib/NLDM
SYNTH := $(BUILD)/synth
LIBS := SEQ SIMPLE AO OA INVBUF
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LIBERTY := $(foreach lib,$(LIBS),-liberty $(SYNTH)/$(lib).lib)
EXCLUDE := $(foreach cell,$(DONT_USE),-dont_use $(cell))

define TIMING_TCL
read_lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef
read_lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib {$(LIBS)} {
  read_liberty $(SYNTH)/$$lib.lib
}
read_verilog $(SYNTH)/eie_sequencer.v
link_design eie_sequencer
source $(PLATFORM)/setRC.tcl

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 500 -clock clk $$inputs
set_output_delay 500 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $$inputs
set_load 10 [all_outputs]
set_dont_use {$(DONT_USE) *SL *R}

initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $(PLATFORM)/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.6
repair_design
repair_timing -setup -skip_pin_swap

report_checks -path_delay max -group_path_count 5 -digits 1
report_wns
report_tns
report_design_area
endef

$(SYNTH):
	mkdir -p $@

synth: | $(SYNTH)
	for lib in AO OA SIMPLE INVBUF; do zcat $(NLDM)/asap7sc7p5t_$${lib}_LVT_SS_nldm_2*.lib.gz > $(SYNTH)/$$lib.lib; done
	cp $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(SYNTH)/SEQ.lib
	yosys -q -l $(SYNTH)/yosys.log -p "read_liberty -lib $(SYNTH)/SEQ.lib; \
	  read_slang --top eie_sequencer $(RTL); chformal -remove; synth -top eie_sequencer -flatten; \
	  dfflibmap -liberty $(SYNTH)/SEQ.lib $(EXCLUDE); abc -D 1250 $(LIBERTY) $(EXCLUDE); opt_clean -purge; \
	  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L; setundef -zero; \
	  stat $(LIBERTY); write_verilog -noattr $(SYNTH)/eie_sequencer.v"
	$(file >$(SYNTH)/timing.tcl,$(TIMING_TCL))
	openroad -no_init -threads 4 -exit $(SYNTH)/timing.tcl > $(SYNTH)/timing.log
	grep -A3 'Chip area' $(SYNTH)/yosys.log | head -1
	grep -E '^(wns|tns)|slack|Design area' $(SYNTH)/timing.log

clean:
	rm -rf $(BUILD)
