BUILD := build/fma
SEED ?= 1
VECTORS ?= tests/cases/fma/fma_vectors.hex
CHAINS ?= tests/cases/fma/lane_chains.hex

FMA_RTL := rtl/eie_fma.sv
LANE_RTL := rtl/eie_lane.sv rtl/eie_fma.sv rtl/eie_clock_gate.sv
SEQ_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: all lint test test-fma test-lane vectors clean
all: lint test

lint:
	verilator --lint-only -Wall --top-module eie_fma $(FMA_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module eie_lane $(LANE_RTL) tests/unit/eie_lane_tb.sv
	yosys -q -p "read_liberty -lib $(SEQ_LIB); read_slang $(LANE_RTL) --top eie_lane; hierarchy -check"

$(BUILD)/fma_obj/Veie_fma_tb: $(FMA_RTL) tests/unit/eie_fma_tb.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BUILD)/fma_obj --top-module eie_fma_tb $(FMA_RTL) tests/unit/eie_fma_tb.sv

$(BUILD)/lane_obj/Veie_lane_tb: $(LANE_RTL) tests/unit/eie_lane_tb.sv
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BUILD)/lane_obj --top-module eie_lane_tb $(LANE_RTL) tests/unit/eie_lane_tb.sv

test: test-fma test-lane

test-fma: $(BUILD)/fma_obj/Veie_fma_tb
	$(BUILD)/fma_obj/Veie_fma_tb +verilator+quiet +vectors=$(VECTORS) | tee $(BUILD)/eie_fma_tb.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/eie_fma_tb.log

test-lane: $(BUILD)/lane_obj/Veie_lane_tb
	$(BUILD)/lane_obj/Veie_lane_tb +verilator+quiet +verilator+seed+$(SEED) +chains=$(CHAINS) \
	  | tee $(BUILD)/eie_lane_tb.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/eie_lane_tb.log

# The vectors are committed. Regenerate them after a change to the model or the generator.
vectors:
	python3 tests/cases/fma/generate.py

clean:
	rm -rf $(BUILD)/fma_obj $(BUILD)/lane_obj $(BUILD)/eie_fma_tb.log $(BUILD)/eie_lane_tb.log
