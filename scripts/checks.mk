FLOW_DIR ?= build/flow

# Sign-off runs these on the routed database with CHECK_DB=$(FLOW_DIR)/final.odb.
CHECK_DB ?= $(FLOW_DIR)/place.odb

.PHONY: own-checks check-slvt check-m7 check-scan-shift

own-checks: check-slvt check-m7 check-scan-shift

check-slvt: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/slvt_share.tcl

check-m7: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/m7_reservation.tcl

check-scan-shift: $(CHECK_DB)
	scripts/scan_shift_sim $(CHECK_DB)
