CORE_BUILD := build/core
CORE_CASES ?= tests/cases/recompute
CORE_SEED ?= 1

CORE_KIT := $(FLOW_HOME)/platforms/asap7
CORE_KIT_SEQ := $(CORE_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CORE_LIB := $(CORE_KIT)/lib/NLDM

CORE_STEP_RTL := rtl/eie_step.sv rtl/eie_cache.sv rtl/eie_regfile.sv rtl/eie_sram.sv rtl/eie_clock_gate.sv \
                 rtl/eie_lane.sv rtl/eie_fma.sv
CORE_TOP_RTL := rtl/eie_recompute_pkg.sv $(filter-out rtl/eie_recompute_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CORE_MODELS := tb/models/fakeram_256x64.v $(CORE_BUILD)/icg_model.v

CORE_VERILATOR := verilator --binary --timing --assert --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style
CORE_SIMULATOR_LINES := '^- \|^%Error: .*Verilog \$$stop\|^Aborting'

.PHONY: all lint test test-step test-smoke test-corrupt synth clean
all: lint test

# KIT MODELS
# The kit ships the clock gate's behavioural model in RVT only. The LVT cell that
# eie_clock_gate uses has the same function, so the model is renamed at run time.
$(CORE_BUILD)/icg_model.v: $(CORE_KIT_SEQ)
	mkdir -p $(CORE_BUILD)
	awk '/^primitive altos_latch \(/{p=1} p{print} /^endprimitive/{if(p){exit}}' $< > $@
	sed -n '/^module ICGx2_ASAP7_75t_R /,/^endmodule/p' $< | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' >> $@

$(CORE_BUILD)/kit.vlt:
	mkdir -p $(CORE_BUILD)
	printf '`verilator_config\nlint_off -file "*/icg_model.v"\nlint_off -rule SPECIFYIGN -file "*/icg_model.v"\n' > $@

# LINT
lint: $(CORE_BUILD)/icg_model.v $(CORE_BUILD)/kit.vlt
	verilator --lint-only -Wall --top-module eie_step rtl/eie_step.sv
	verilator --lint-only -Wall --top-module eie_regfile rtl/eie_regfile.sv
	verilator --lint-only -Wall --top-module eie_cache $(CORE_BUILD)/kit.vlt rtl/eie_cache.sv rtl/eie_sram.sv \
	  rtl/eie_clock_gate.sv $(CORE_MODELS)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module eie_engine $(CORE_BUILD)/kit.vlt \
	  $(CORE_TOP_RTL) $(CORE_MODELS)
	yosys -q -p "read_liberty -lib $(CORE_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  read_liberty -lib $(CORE_LIB)/fakeram_256x64.lib; \
	  read_slang rtl/eie_step.sv rtl/eie_regfile.sv rtl/eie_cache.sv rtl/eie_sram.sv rtl/eie_clock_gate.sv \
	  --top eie_step --top eie_regfile --top eie_cache; hierarchy -check"
	yosys -q -p "read_liberty -lib $(CORE_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  read_liberty -lib $(CORE_LIB)/fakeram_256x64.lib; \
	  read_slang $(CORE_TOP_RTL) --ignore-assertions --top eie_engine; hierarchy -check -top eie_engine"

# SIMULATION
test: test-step test-smoke test-corrupt

$(CORE_BUILD)/step_obj/Veie_step_tb: $(CORE_STEP_RTL) tests/unit/eie_step_tb.sv $(CORE_MODELS) $(CORE_BUILD)/kit.vlt
	$(CORE_VERILATOR) --Mdir $(CORE_BUILD)/step_obj --top-module eie_step_tb $(CORE_BUILD)/kit.vlt \
	  tests/unit/eie_step_tb.sv $(CORE_STEP_RTL) $(CORE_MODELS)

$(CORE_BUILD)/smoke_obj/Veie_engine_smoke_tb: $(CORE_TOP_RTL) tests/unit/eie_engine_smoke_tb.sv $(CORE_MODELS) \
                                             $(CORE_BUILD)/kit.vlt
	$(CORE_VERILATOR) --Mdir $(CORE_BUILD)/smoke_obj --top-module eie_engine_smoke_tb $(CORE_BUILD)/kit.vlt \
	  tests/unit/eie_engine_smoke_tb.sv $(CORE_TOP_RTL) $(CORE_MODELS)

test-step: $(CORE_BUILD)/step_obj/Veie_step_tb
	$< +verilator+quiet +verilator+seed+$(CORE_SEED) +cases=$(CORE_CASES) 2>&1 \
	  | grep -v $(CORE_SIMULATOR_LINES) | tee $(CORE_BUILD)/eie_step_tb.log
	tail -n 1 $(CORE_BUILD)/eie_step_tb.log | grep -q '^[0-9]* passed, 0 failed$$'

test-smoke: $(CORE_BUILD)/smoke_obj/Veie_engine_smoke_tb
	$< +verilator+quiet +verilator+seed+$(CORE_SEED) +cases=$(CORE_CASES) 2>&1 \
	  | grep -v $(CORE_SIMULATOR_LINES) | tee $(CORE_BUILD)/eie_engine_smoke_tb.log
	tail -n 1 $(CORE_BUILD)/eie_engine_smoke_tb.log | grep -q '^[0-9]* passed, 0 failed$$'

# Both benches must report a failure when one expected state is wrong.
test-corrupt: $(CORE_BUILD)/step_obj/Veie_step_tb $(CORE_BUILD)/smoke_obj/Veie_engine_smoke_tb
	$(CORE_BUILD)/step_obj/Veie_step_tb +verilator+quiet +cases=$(CORE_CASES) +corrupt 2>&1 \
	  | grep -v $(CORE_SIMULATOR_LINES) > $(CORE_BUILD)/eie_step_tb_corrupt.log || true
	tail -n 1 $(CORE_BUILD)/eie_step_tb_corrupt.log | grep -q '^[0-9]* passed, [1-9][0-9]* failed$$'
	$(CORE_BUILD)/smoke_obj/Veie_engine_smoke_tb +verilator+quiet +cases=$(CORE_CASES) +corrupt 2>&1 \
	  | grep -v $(CORE_SIMULATOR_LINES) > $(CORE_BUILD)/eie_engine_smoke_tb_corrupt.log || true
	tail -n 1 $(CORE_BUILD)/eie_engine_smoke_tb_corrupt.log | grep -q '^[0-9]* passed, [1-9][0-9]* failed$$'
	@echo "corrupted expectations are caught by both benches"

# CELL ESTIMATE
# Each unit is mapped on its own to the LVT slow-corner cells, so the report
# gives cells per unit. The assertions are left out because read_slang cannot
# synthesize every form the units use.
CORE_UNITS := eie_step eie_regfile eie_cache eie_directory eie_lane eie_sequencer eie_scratch eie_ahb eie_engine
CORE_CELL_LIBS := $(addprefix $(CORE_BUILD)/synth/,SIMPLE_LVT_SS_nldm_211120.lib AO_LVT_SS_nldm_211120.lib \
                  OA_LVT_SS_nldm_211120.lib INVBUF_LVT_SS_nldm_220122.lib) \
                  $(CORE_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

$(CORE_BUILD)/synth/%.lib: $(CORE_LIB)/asap7sc7p5t_%.lib.gz
	mkdir -p $(CORE_BUILD)/synth
	gzip -dc $< > $@

$(CORE_BUILD)/synth/%.stat: $(CORE_TOP_RTL) $(CORE_CELL_LIBS)
	yosys -q -l $(CORE_BUILD)/synth/$*.log -p "\
	  read_liberty -lib $(CORE_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  read_liberty -lib $(CORE_LIB)/fakeram_256x64.lib; \
	  read_slang $(CORE_TOP_RTL) --ignore-assertions --top $*; \
	  synth -top $*; \
	  dfflibmap -liberty $(CORE_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  abc -D 1250 $(addprefix -liberty ,$(CORE_CELL_LIBS)); \
	  opt_clean; \
	  tee -o $@ stat $(addprefix -liberty ,$(CORE_CELL_LIBS))"

synth: $(addprefix $(CORE_BUILD)/synth/,$(addsuffix .stat,$(CORE_UNITS)))
	@printf '%-14s %8s %8s %10s\n' unit cells flops 'area um2'
	@for unit in $(CORE_UNITS); do \
	  awk -v unit=$$unit '$$NF == "cells" {cells = $$1; area = $$2} /DFF/ {flops += $$1} \
	    END {printf "%-14s %8d %8d %10.0f\n", unit, cells, flops, area}' $(CORE_BUILD)/synth/$$unit.stat; \
	done

clean:
	rm -rf $(CORE_BUILD)
