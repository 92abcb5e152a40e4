BUILD := build/ahb
SEED ?= 1

RTL := rtl/eie_ahb.sv rtl/eie_ahb_slave.sv rtl/eie_revision.sv rtl/eie_ahb_registers.sv
SYNC := rtl/eie_sync.sv rtl/eie_reset_sync.sv
SYNC_RANDOM := tests/unit/eie_sync_random.sv tests/unit/eie_reset_sync_random.sv
BENCH := tests/unit/eie_ahb_tb.sv
VERILATOR := verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module eie_ahb_tb

.PHONY: all lint test wrappers clean
all: lint test wrappers

lint:
	verilator --lint-only -Wall --top-module eie_ahb $(RTL) $(SYNC)

$(BUILD)/exact/Veie_ahb_tb: $(RTL) $(SYNC) $(BENCH)
	$(VERILATOR) --Mdir $(BUILD)/exact $(RTL) $(SYNC) $(BENCH)

# Same bench with synchronizers that add a random cycle of latency, as metastability can.
$(BUILD)/random/Veie_ahb_tb: $(RTL) $(SYNC_RANDOM) $(BENCH)
	$(VERILATOR) --Mdir $(BUILD)/random $(RTL) $(SYNC_RANDOM) $(BENCH)

test: $(BUILD)/exact/Veie_ahb_tb $(BUILD)/random/Veie_ahb_tb
	$(BUILD)/exact/Veie_ahb_tb +verilator+seed+$(SEED) +verilator+quiet \
	  | grep -v '^- ' | tee $(BUILD)/exact.log
	$(BUILD)/random/Veie_ahb_tb +verilator+seed+$(SEED) +verilator+quiet \
	  | grep -v '^- ' | tee $(BUILD)/random.log
	tail -n 1 $(BUILD)/exact.log | grep -q '^[0-9]* passed, 0 failed$$'
	tail -n 1 $(BUILD)/random.log | grep -q '^[0-9]* passed, 0 failed$$'

# The kit ships a model of the RVT clock gate only. The LVT cell has the same function, so its
# model is derived from the installed file at build time and kept out of the repository.
STDCELL_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(BUILD)/icg_model.v: $(STDCELL_SEQ)
	mkdir -p $(BUILD)
	awk '/^primitive altos_latch \(/ {keep = 1} keep {print} keep && /^endprimitive/ {exit}' $< > $@
	sed -n '/^module ICGx2_ASAP7_75t_R /,/^endmodule/p' $< | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' >> $@
	grep -q 'module ICGx2_ASAP7_75t_L' $@

WRAPPERS := rtl/eie_sram.sv rtl/eie_clock_gate.sv rtl/eie_reset_sync.sv rtl/eie_sync.sv \
  tb/models/fakeram_256x64.v

wrappers: $(BUILD)/icg_model.v
	iverilog -g2012 -o $(BUILD)/wrappers.vvp tests/unit/eie_wrappers_tb.sv $(WRAPPERS) $<
	vvp -n $(BUILD)/wrappers.vvp | grep -v '\$$finish called' | tee $(BUILD)/wrappers.log
	tail -n 1 $(BUILD)/wrappers.log | grep -q '^[0-9]* passed, 0 failed$$'

clean:
	rm -rf $(BUILD)/exact $(BUILD)/random $(BUILD)/*.log $(BUILD)/icg_model.v $(BUILD)/wrappers.vvp
