BUILD := build/directory
SEED ?= 1

RTL := rtl/eie_directory.sv rtl/eie_clock_gate.sv
BENCH := tests/unit/eie_directory_tb.sv

.PHONY: all lint test clean
all: lint test

lint:
	verilator --lint-only -Wall --timescale-override 1ps/1ps --top-module eie_directory -Wno-DECLFILENAME $(RTL) $(BENCH)

$(BUILD)/obj/Veie_directory_tb: $(RTL) $(BENCH)
	verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --Mdir $(BUILD)/obj --top-module eie_directory_tb $(RTL) $(BENCH)

test: $(BUILD)/obj/Veie_directory_tb
	$(BUILD)/obj/Veie_directory_tb +verilator+seed+$(SEED) +verilator+quiet | grep -v '^- ' | tee $(BUILD)/eie_directory_tb.log
	tail -n 1 $(BUILD)/eie_directory_tb.log | grep -q '^[0-9]* passed, 0 failed$$'

clean:
	rm -rf $(BUILD)/obj $(BUILD)/eie_directory_tb.log
