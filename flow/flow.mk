FLOW_DIR := build/flow
FLOW_THREADS ?= 6
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_IMAGE ?= $(FLOW_DIR)/place.png

OPENROAD_STAGE = openroad -no_init -exit -threads $(FLOW_THREADS)

# The platform sets DONT_USE_CELLS itself, so only the command line wins.
# Under -j the platform's Makefile ran its synthesis script twice at once,
# and both wrote the same memory report, so it gets one job.
ORFS_IN = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(1) \
  WORK_HOME=$(CURDIR)/$(2)/orfs \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) $(EXTRA_VERILOG_FILES) flow/config.mk flow/synth_arrays.tcl
SYNTH_TOOL_FILES = $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/variables.mk $(FLOW_HOME)/scripts/variables.yaml \
  $(sort $(wildcard $(FLOW_HOME)/scripts/synth*)) $(FLOW_HOME)/scripts/abc_speed.script \
  $(FLOW_HOME)/platforms/asap7/config.mk
YOSYS_EXE ?= $(abspath $(FLOW_HOME)/../tools/install/yosys/bin/yosys)
STAGE_INPUTS = flow/settings.tcl constraints/eie_engine.sdc

.PHONY: synth floorplan pdn scan place check-floorplan place-image FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/reports/place_figures.rpt

# STAMPS
# A stamp is rewritten only when the hashes of its inputs change, so a stage
# reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(FLOW_DIR)/logs
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

define run_stage
	$(OPENROAD_STAGE) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

# SYNTHESIS
$(FLOW_DIR)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS) $(SYNTH_TOOL_FILES),$(FLOW_DONT_USE) $(shell $(YOSYS_EXE) -V))

# The canonical design is sorted by name before the main synthesis reads it.
# splitnets in synth_arrays.tcl creates the split flop nets in an order that
# changes from run to run, and that order once swapped the operands of an
# adder and moved the netlist by 248 cells (runs/synth_repeat.rst).
# synthesize CONFIG,STAGE_FOLDER writes STAGE_FOLDER/synth.v.
define synthesize
	@mkdir -p $(2)/logs
	$(call ORFS_IN,$(1),$(2)) clean_synth > /dev/null
	$(call ORFS_IN,$(1),$(2)) EXTRA_VERILOG_FILES="$(abspath $(EXTRA_VERILOG_FILES))" $(CURDIR)/$(2)/$(SYNTH_CANONICAL) > $(2)/logs/synth.log 2>&1 || { tail -20 $(2)/logs/synth.log; exit 1; }
	$(YOSYS_EXE) -q -p "read_rtlil $(2)/$(SYNTH_CANONICAL); sort; write_rtlil $(2)/$(SYNTH_CANONICAL)" >> $(2)/logs/synth.log 2>&1 || { tail -20 $(2)/logs/synth.log; exit 1; }
	$(call ORFS_IN,$(1),$(2)) EXTRA_VERILOG_FILES="$(abspath $(EXTRA_VERILOG_FILES))" synth >> $(2)/logs/synth.log 2>&1 || { tail -20 $(2)/logs/synth.log; exit 1; }
	cp $(2)/orfs/results/asap7/eie_engine/base/1_2_yosys.v $(2)/synth.v.tmp
	mv $(2)/synth.v.tmp $(2)/synth.v
endef
SYNTH_CANONICAL = orfs/results/asap7/eie_engine/base/1_1_yosys_canonicalize.rtlil

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	$(call synthesize,flow/config.mk,$(FLOW_DIR))

# FLOORPLAN
$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/synth.v FORCE
	$(call stamp,flow/floorplan.tcl $(STAGE_INPUTS) $(FLOW_DIR)/synth.v)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	$(call run_stage,floorplan)

# POWER GRID
$(FLOW_DIR)/pdn.hash: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(STAGE_INPUTS) $(FLOW_DIR)/floorplan.odb)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	$(call run_stage,pdn)

# SCAN
$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,flow/scan.tcl $(STAGE_INPUTS) $(FLOW_DIR)/pdn.odb)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.hash
	$(call run_stage,scan)

# PLACEMENT
$(FLOW_DIR)/place.hash: $(FLOW_DIR)/scan.odb FORCE
	$(call stamp,flow/place.tcl flow/row_space.tcl flow/revision_ties.tcl flow/spare_pool.tcl $(STAGE_INPUTS) $(FLOW_DIR)/scan.odb)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash
	$(call run_stage,place)

# PLACED REPORTS
$(FLOW_DIR)/report.hash: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,flow/report.tcl $(STAGE_INPUTS) $(FLOW_DIR)/place.odb)

$(FLOW_DIR)/reports/place_figures.rpt: $(FLOW_DIR)/report.hash
	$(call run_stage,report)

# CHECKS AND PICTURE
check-floorplan: $(FLOW_DIR)/place.odb
	openroad -no_init -exit scripts/check_floorplan.tcl

place-image: $(FLOW_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen FLOW_IMAGE=$(FLOW_DIR)/place_full.png openroad -no_init -exit flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1
	convert $(FLOW_DIR)/place_full.png -resize 640x -colors 64 $(FLOW_IMAGE)
