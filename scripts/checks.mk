FLOW_DIR ?= build/flow

# Sign-off runs these on the routed database with CHECK_DB=$(FLOW_DIR)/final.odb.
CHECK_DB ?= $(FLOW_DIR)/place.odb

KIT_DIR := build/kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: own-checks check-slvt check-m7 check-scan-shift check-frozen check-spares kit check-banned

own-checks: check-slvt check-m7 check-scan-shift check-frozen check-spares

check-slvt: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/slvt_share.tcl

check-m7: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/m7_reservation.tcl

check-scan-shift: $(CHECK_DB)
	scripts/scan_shift_sim $(CHECK_DB)

# FROZEN LAYOUT
# Outline, pins and macros against the list made from release 1.0's final
# database with scripts/frozen_list.tcl.
FROZEN_LIST ?= tests/cases/frozen/release_1_0.txt

check-frozen: $(CHECK_DB)
	FROZEN_LIST=$(FROZEN_LIST) CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/check_frozen.tcl

# SPARE POOL AND REVISION TIES
# Against the placed database, where they were made. REVISION is the byte
# that the ties must give on the checked database.
REVISION ?= 0x01

check-spares: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) PLACED_DB=$(FLOW_DIR)/place.odb REVISION=$(REVISION) openroad -no_init -exit scripts/check_spares.tcl

# KIT UPDATE
# The updated kit is derived from the installed platform at build time and
# never committed. setRC.tcl is written last, so it stands for the whole kit.
kit: $(KIT_DIR)/setRC.tcl

$(KIT_DIR)/setRC.tcl: scripts/kit_update.tcl flow/settings.tcl flow/corners.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl
	@mkdir -p build
	KIT_DIR=$(KIT_DIR) openroad -no_init -exit scripts/kit_update.tcl > build/kit_update.log 2>&1 || { tail -5 build/kit_update.log; exit 1; }

check-banned: $(CHECK_DB) $(KIT_DIR)/setRC.tcl
	BANNED_LIST=$(KIT_DIR)/banned_cells.txt CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/banned_cells.tcl
