BACKEND_THREADS := 8
OPENROAD_BACKEND = /usr/bin/time -v openroad -no_init -exit -threads $(BACKEND_THREADS)
BACKEND_INPUTS = $(STAGE_INPUTS) flow/corners.tcl

# The hand-off views are written for the database in VIEWS_STAGE, which
# must hold final.odb, final.spef and final.gds, into its views folder.
VIEWS_STAGE ?= $(FLOW_DIR)

.PHONY: cts groute route eco final views clock-report final-image spares-image

cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
views: $(VIEWS_STAGE)/views/eie_engine.lef

# Heavy stages run one at a time, each on 8 threads, and log their run time
# and peak memory at the end of the log.
define run_backend
	$(OPENROAD_BACKEND) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

# CLOCK TREE
$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,flow/cts.tcl flow/shift_hold.tcl $(BACKEND_INPUTS) $(FLOW_DIR)/place.odb)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash
	$(call run_backend,cts)
	$(call run_backend,shift_hold)

clock-report: $(FLOW_DIR)/cts.odb
	openroad -no_init -exit -threads $(BACKEND_THREADS) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_report.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/clock_report.log; exit 1; }

# GLOBAL ROUTE
$(FLOW_DIR)/groute.hash: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,flow/global_route.tcl flow/macro_clock_guides.tcl $(BACKEND_INPUTS) $(FLOW_DIR)/cts.odb)

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.hash
	$(call run_backend,global_route)

# DETAILED ROUTE
$(FLOW_DIR)/route.hash: $(FLOW_DIR)/groute.odb FORCE
	$(call stamp,flow/detail_route.tcl $(BACKEND_INPUTS) $(FLOW_DIR)/groute.odb)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash
	$(call run_backend,detail_route)

# ROUTED REPAIR
# The routed database is extracted in a session of its own, because
# extraction drops the detailed router's patches from the wires in memory.
$(FLOW_DIR)/eco.hash: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,flow/eco_parasitics.tcl flow/eco.tcl flow/eco_passes.sh flow/eco_route.tcl flow/macro_clock_guides.tcl flow/extract.tcl $(BACKEND_INPUTS) $(FLOW_DIR)/route.odb)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.hash
	$(call run_backend,eco_parasitics)
	flow/eco_passes.sh $(FLOW_DIR) $(OPENROAD_BACKEND)

# FILL, CHECKS AND GDS
$(FLOW_DIR)/final.hash: $(FLOW_DIR)/eco.odb FORCE
	$(call stamp,flow/final.tcl flow/extract.tcl $(BACKEND_INPUTS) $(FLOW_DIR)/eco.odb)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(FLOW_DIR)/final.gds &: $(FLOW_DIR)/final.hash
	$(call run_backend,final)

# HAND-OFF VIEWS
VIEW_SESSIONS := ff:func tt:func ss:shift ss:func

$(VIEWS_STAGE)/views.hash: $(addprefix $(VIEWS_STAGE)/,final.odb final.spef final.gds) FORCE
	$(call stamp,flow/views.tcl $(BACKEND_INPUTS) $(addprefix $(VIEWS_STAGE)/,final.odb final.spef final.gds))

# The SS functional session writes the LEF last, so the LEF stands for the
# whole set.
$(VIEWS_STAGE)/views/eie_engine.lef: $(VIEWS_STAGE)/views.hash
	rm -rf $(VIEWS_STAGE)/views
	mkdir -p $(VIEWS_STAGE)/logs
	for session in $(VIEW_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; log=$(VIEWS_STAGE)/logs/views_$${corner}_$$mode.log; \
	  STAGE_DIR=$(VIEWS_STAGE) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD_BACKEND) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done

# PICTURE
final-image: $(FLOW_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_DIR)/final.odb FLOW_IMAGE=$(FLOW_DIR)/final_full.png \
	  openroad -no_init -exit flow/image.tcl > $(FLOW_DIR)/logs/final_image.log 2>&1
	convert $(FLOW_DIR)/final_full.png -resize 640x -colors 64 $(FLOW_DIR)/final.png

# Spare modules framed in magenta and revision pairs in white.
spares-image: $(FLOW_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_DIR)/final.odb FLOW_IMAGE=$(FLOW_DIR)/spares_full.png \
	  openroad -no_init -exit flow/image_spares.tcl > $(FLOW_DIR)/logs/spares_image.log 2>&1
	convert $(FLOW_DIR)/spares_full.png -resize 900x -colors 64 $(FLOW_DIR)/spares.png
