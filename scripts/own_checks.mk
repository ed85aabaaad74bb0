PYTHON ?= python3
SCAN_STAGE ?= 3_place
SCAN_ODB ?= $(or $(RESULTS),build/flow/results/asap7/hualien_lex/base)/$(SCAN_STAGE).odb

.PHONY: scan-shift reset-xcheck

# the netlist is written from the database into the stage's own folder under build/scripts/scan_shift
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_ODB) --work build/scripts/scan_shift/$(SCAN_STAGE)

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py
