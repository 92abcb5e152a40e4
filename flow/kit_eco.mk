# KIT-UPDATE ECO
# The ECO starts from the base level's final database and runs the base
# flow's routed repair and final stages on the updated kit (make kit), in a
# stage folder of its own. The base scripts read the kit from KIT_DIR.
ECO_DIR := build/eco
ECO_STAGE = KIT_DIR=$(KIT_DIR) STAGE_DIR=$(ECO_DIR)
ECO_CONFIG := signoff/eie_engine_eco.toml

.PHONY: kit-eco kit-eco-views eco-signoff-run eco-checks eco-reports

kit-eco: $(ECO_DIR)/final.odb

define run_eco_stage
	$(ECO_STAGE) $(OPENROAD_BACKEND) flow/$(1).tcl > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }
endef

# START
$(ECO_DIR)/start.hash: $(FLOW_DIR)/final.odb $(KIT_DIR)/setRC.tcl FORCE
	@mkdir -p $(ECO_DIR)/logs
	$(call stamp,flow/kit_start.tcl flow/kit.tcl $(BACKEND_INPUTS) $(FLOW_DIR)/final.odb $(KIT_DIR)/setRC.tcl)

$(ECO_DIR)/route.odb: $(ECO_DIR)/start.hash
	ECO_START=$(FLOW_DIR)/final.odb $(call run_eco_stage,kit_start)

# ROUTED REPAIR
$(ECO_DIR)/eco.hash: $(ECO_DIR)/route.odb FORCE
	$(call stamp,flow/eco_parasitics.tcl flow/eco.tcl flow/eco_passes.sh flow/eco_route.tcl flow/macro_clock_guides.tcl flow/extract.tcl flow/kit.tcl $(BACKEND_INPUTS) $(ECO_DIR)/route.odb)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.hash
	$(call run_eco_stage,eco_parasitics)
	$(ECO_STAGE) flow/eco_passes.sh $(ECO_DIR) $(OPENROAD_BACKEND)

# FILL, CHECKS AND GDS
$(ECO_DIR)/final.hash: $(ECO_DIR)/eco.odb FORCE
	$(call stamp,flow/final.tcl flow/extract.tcl flow/kit.tcl $(BACKEND_INPUTS) $(ECO_DIR)/eco.odb)

$(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(ECO_DIR)/final.gds &: $(ECO_DIR)/final.hash
	$(call run_eco_stage,final)

# VIEWS, SIGN-OFF AND CHECKS
kit-eco-views: $(ECO_DIR)/final.odb
	KIT_DIR=$(KIT_DIR) $(MAKE) --no-print-directory views VIEWS_STAGE=$(ECO_DIR)

eco-signoff-run: $(KIT_DIR)/setRC.tcl
	signoff run $(ECO_CONFIG) --out $(SIGNOFF_OUT)/eco

# Banned cells are counted on the ECO's start and on its result.
eco-checks: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory -k own-checks check-banned CHECK_DB=$(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory check-banned CHECK_DB=$(FLOW_DIR)/final.odb
	CHECK_DB=$(ECO_DIR)/final.odb UTILIZATION_DB=$(FLOW_DIR)/place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	$(ECO_STAGE) CLOCK_DB=$(ECO_DIR)/final.odb CLOCK_SPEF=$(ECO_DIR)/final.spef CLOCK_SPEF_TT=$(SIGNOFF_OUT)/eco/parasitics/TT.spef \
	  openroad -no_init -exit -threads $(BACKEND_THREADS) scripts/clock_report.tcl

eco-reports:
	$(MAKE) --no-print-directory reports LEVEL=eco SIGNOFF_RUN=$(SIGNOFF_OUT)/eco
