BUILD := build/refill
SEED ?= 1
CASES ?= tests/cases/recompute
SEQUENCER_RTL ?= rtl/eie_sequencer.sv
FILL_RTL ?= rtl/eie_fill.sv

KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL := rtl/eie_recompute_pkg.sv rtl/eie_seed.sv $(FILL_RTL) rtl/eie_schedule.sv rtl/eie_operand.sv \
       rtl/eie_refill_writer.sv $(SEQUENCER_RTL) rtl/eie_directory.sv rtl/eie_clock_gate.sv
BENCH_RTL := rtl/eie_scratch.sv rtl/eie_sram.sv rtl/eie_lane.sv rtl/eie_fma.sv tb/models/fakeram_256x64.v
BENCH := tests/unit/eie_refill_tb.sv
MODELS := $(BUILD)/icg_model.v $(BUILD)/kit.vlt

.PHONY: all lint test clean FORCE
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

# SEQUENCER_RTL and FILL_RTL may name other copies of those units. The source list is kept in a
# file that changes only with the list, so the bench is rebuilt after every switch.
$(BUILD)/sources: FORCE
	mkdir -p $(BUILD)
	echo '$(RTL)' | cmp -s - $@ || echo '$(RTL)' > $@

lint: $(MODELS)
	verilator --lint-only -Wall --timing --timescale-override 1ns/1ps --top-module eie_refill_tb \
	  -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL $(MODELS) $(RTL) $(BENCH_RTL) $(BENCH)

$(BUILD)/obj/Veie_refill_tb: $(RTL) $(BENCH_RTL) $(MODELS) $(BENCH) $(BUILD)/sources
	verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --Mdir $(BUILD)/obj --top-module eie_refill_tb $(MODELS) $(RTL) $(BENCH_RTL) $(BENCH)

# The error limit lets the run go on past an assertion, so every sweep point is reported. Any
# assertion message still fails the target.
test: $(BUILD)/obj/Veie_refill_tb
	$(BUILD)/obj/Veie_refill_tb +verilator+seed+$(SEED) +verilator+quiet +verilator+error+limit+1000 \
	  +cases=$(CASES) 2>&1 | grep -v '^- \|^-Info: .*ignored due to +verilator+error+limit' | \
	  tee $(BUILD)/eie_refill_tb.log
	! grep -q '%Error' $(BUILD)/eie_refill_tb.log
	tail -n 1 $(BUILD)/eie_refill_tb.log | grep -q '^[0-9]* passed, 0 failed$$'

clean:
	rm -rf $(BUILD)
