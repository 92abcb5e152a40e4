# METAL-ONLY ECO
# Not included by the Makefile. It ran at commit 659d179, where it was.
# The layout revision goes from 0x01 to 0x02 on the kit-update ECO's final
# database, the one that goes to the chip, with no cell added, removed or
# moved. The patch changes copies of the RTL and the bench under build/metal,
# and the change list moves each changed revision net to the other tie of
# its pair.
METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCH := eco/revision_02.patch
METAL_CHANGES := eco/revision_02.changes
METAL_REVISION := 0x02
METAL_CONFIG := signoff/eie_engine_metal.toml
METAL_STAGE = KIT_DIR=$(KIT_DIR) STAGE_DIR=$(METAL_DIR)
METAL_RTL = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: metal-eco metal-views metal-signoff-run metal-checks metal-reports

metal-eco: $(METAL_DIR)/final.odb $(METAL_DIR)/synth.v

# PATCHED SOURCES
# Only the revision constant and the bench's expected ID may differ.
$(METAL_DIR)/src.hash: FORCE
	@mkdir -p $(METAL_DIR)/logs
	$(call stamp,$(sort $(wildcard rtl/*.sv)) tb/eie_engine_tb.sv design.json $(METAL_PATCH) scripts/metal_design.py)

$(METAL_DIR)/design.json: $(METAL_DIR)/src.hash
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/rtl $(METAL_SRC)/tb
	cp rtl/*.sv $(METAL_SRC)/rtl/
	cp tb/eie_engine_tb.sv $(METAL_SRC)/tb/
	patch -p0 -s -d $(METAL_SRC) < $(METAL_PATCH)
	test "$$(diff -r rtl $(METAL_SRC)/rtl | grep -c '^[<>]')" = 2
	test "$$(diff tb/eie_engine_tb.sv $(METAL_SRC)/tb/eie_engine_tb.sv | grep -c '^[<>]')" = 2
	python3 scripts/metal_design.py design.json $(METAL_SRC) $@

# SYNTHESIS
$(METAL_DIR)/synth.hash: $(METAL_DIR)/design.json FORCE
	$(call stamp,$(METAL_RTL) flow/config.mk flow/config_metal.mk flow/synth_arrays.tcl $(SYNTH_TOOL_FILES),$(FLOW_DONT_USE) $(shell $(YOSYS_EXE) -V))

$(METAL_DIR)/synth.v: $(METAL_DIR)/synth.hash
	$(call synthesize,flow/config_metal.mk,$(METAL_DIR))

# REWIRING
# The changed nets are routed in a scratch session with every other net held,
# and the comparison lists any other net whose wiring moved.
METAL_COMPARE = METAL_START=$(ECO_DIR)/final.odb METAL_CHANGES=$(METAL_CHANGES) METAL_DIR=$(METAL_DIR) \
  openroad -no_init -exit flow/metal_compare.tcl
$(METAL_DIR)/eco.hash: $(ECO_DIR)/final.odb $(KIT_DIR)/setRC.tcl FORCE
	@mkdir -p $(METAL_DIR)/logs
	$(call stamp,flow/metal_eco.tcl flow/metal_compare.tcl flow/change_list.tcl flow/kit.tcl $(METAL_CHANGES) $(BACKEND_INPUTS) $(ECO_DIR)/final.odb $(KIT_DIR)/setRC.tcl)

$(METAL_DIR)/eco.odb: $(METAL_DIR)/eco.hash
	METAL_START=$(ECO_DIR)/final.odb METAL_CHANGES=$(METAL_CHANGES) METAL_DIR=$(METAL_DIR) $(METAL_STAGE) \
	  $(OPENROAD_BACKEND) flow/metal_eco.tcl > $(METAL_DIR)/logs/metal_eco.log 2>&1 || { tail -20 $(METAL_DIR)/logs/metal_eco.log; exit 1; }
	$(METAL_COMPARE) > $(METAL_DIR)/logs/metal_compare.log 2>&1 || { tail -20 $(METAL_DIR)/logs/metal_compare.log; exit 1; }
	cp $(METAL_DIR)/metal.odb $@

# CHECKS AND GDS
$(METAL_DIR)/final.hash: $(METAL_DIR)/eco.odb FORCE
	$(call stamp,flow/final.tcl flow/extract.tcl flow/kit.tcl $(BACKEND_INPUTS) $(METAL_DIR)/eco.odb)

$(METAL_DIR)/final.odb $(METAL_DIR)/final.spef $(METAL_DIR)/final.gds &: $(METAL_DIR)/final.hash
	$(METAL_STAGE) $(OPENROAD_BACKEND) flow/final.tcl > $(METAL_DIR)/logs/final.log 2>&1 || { tail -20 $(METAL_DIR)/logs/final.log; exit 1; }

# VIEWS, SIGN-OFF AND CHECKS
metal-views: $(METAL_DIR)/final.odb
	KIT_DIR=$(KIT_DIR) $(MAKE) --no-print-directory views VIEWS_STAGE=$(METAL_DIR)

metal-signoff-run: $(METAL_DIR)/design.json $(METAL_DIR)/synth.v $(KIT_DIR)/setRC.tcl
	signoff run $(METAL_CONFIG) --out $(SIGNOFF_OUT)/metal

metal-checks: $(METAL_DIR)/final.odb
	METAL_RESULT=$(METAL_DIR)/final.odb $(METAL_COMPARE)
	$(MAKE) --no-print-directory -k own-checks check-banned CHECK_DB=$(METAL_DIR)/final.odb REVISION=$(METAL_REVISION)
	CHECK_DB=$(METAL_DIR)/final.odb UTILIZATION_DB=$(FLOW_DIR)/place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	$(METAL_STAGE) CLOCK_DB=$(METAL_DIR)/final.odb CLOCK_SPEF=$(METAL_DIR)/final.spef CLOCK_SPEF_TT=$(SIGNOFF_OUT)/metal/parasitics/TT.spef \
	  openroad -no_init -exit -threads $(BACKEND_THREADS) scripts/clock_report.tcl

metal-reports:
	$(MAKE) --no-print-directory reports LEVEL=metal SIGNOFF_RUN=$(SIGNOFF_OUT)/metal
