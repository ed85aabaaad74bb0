PYTHON ?= python3
SCAN_STAGE ?= 3_place
SCAN_ODB ?= $(or $(RESULTS),build/flow/results/asap7/hualien_lex/base)/$(SCAN_STAGE).odb

.PHONY: scan-shift scan-capture scan-capture-final reset-xcheck

# the netlist is written from the database into the stage's own folder under build/scripts/scan_shift
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_ODB) --work build/scripts/scan_shift/$(SCAN_STAGE)

# capture with every macro's read data unknown, on the same database as scan-shift
CAPTURE_WORK ?= build/scripts/scan_capture/$(SCAN_STAGE)

scan-capture:
	$(PYTHON) scripts/scan_capture.py $(SCAN_ODB) --work $(CAPTURE_WORK)

scan-capture-final: $(VT_STAMPS)/vt.done
	$(MAKE) --no-print-directory scan-capture SCAN_STAGE=6_final VARIANT=vt

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py
