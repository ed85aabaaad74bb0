PYTHON ?= python3
FAULT_FROM ?= $(BUILD)
FAULT_CORES ?= 2
FAULT_SOURCE := $(FAULT_FROM)/results/asap7/hualien_lex/base
FAULT_WORK ?= build/faults
FAULT_FLOW := $(FAULT_WORK)/flow
FAULT_RESULTS := $(FAULT_FLOW)/results/asap7/hualien_lex/base
FAULT_REPORTS := $(FAULT_FLOW)/reports/asap7/hualien_lex/base
FAULT_CHECKS := scan-shift scan-capture reset-xcheck check-floorplan check-vt check-place pin-order

# the flow checks run through this makefile's own targets, in a work area of their own
FAULT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(FAULT_FLOW) NUM_CORES=$(FAULT_CORES)

.PHONY: own-faults own-faults-control $(addprefix fault-,$(FAULT_CHECKS)) $(addprefix control-,$(FAULT_CHECKS)) pin-order-check

# own-faults-control runs the same checks on the unplanted inputs, where each must pass. Every check runs even
# after a miss, so that one run lists them all.
own-faults own-faults-control: $(if $(filter $(BUILD),$(FAULT_FROM)),$(STAMPS)/place.done)
	@mkdir -p $(FAULT_WORK)
	@rm -f $(FAULT_WORK)/missed $(FAULT_WORK)/verdicts.txt
	@for check in $(FAULT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(if $(filter own-faults,$@),fault,control)-$$check \
	    || touch $(FAULT_WORK)/missed; \
	done
	@cat $(FAULT_WORK)/verdicts.txt
	@test ! -e $(FAULT_WORK)/missed

# a planted run passes only when the check fails and names the planted fault
define expect_failure
	@start=$$(date +%s); \
	if $(CHECK_COMMAND) > $(FAULT_WORK)/$(1).out 2>&1; then status=passed; else status=failed; fi; \
	seconds=$$(($$(date +%s) - start)); \
	caught=$$(grep -m 1 -F -e '$(FAULT_LINE)' $(FAULT_WORK)/$(1).out); \
	if [ $$status = failed ] && [ -n "$$caught" ]; then \
	  echo "own-faults: $(1) caught $(FAULT) in $$seconds s: $$caught" | tee -a $(FAULT_WORK)/verdicts.txt; \
	else \
	  echo "own-faults: $(1) MISSED $(FAULT), the check $$status in $$seconds s (see $(FAULT_WORK)/$(1).out)" \
	    | tee -a $(FAULT_WORK)/verdicts.txt; \
	  exit 1; \
	fi
endef

define expect_pass
	@start=$$(date +%s); \
	if $(CHECK_COMMAND) > $(FAULT_WORK)/$(1)_control.out 2>&1; then status=passed; else status=failed; fi; \
	seconds=$$(($$(date +%s) - start)); \
	echo "own-faults: $(1) $$status on the unplanted input in $$seconds s (see $(FAULT_WORK)/$(1)_control.out)" \
	  | tee -a $(FAULT_WORK)/verdicts.txt; \
	test $$status = passed
endef

# planting, from $(1) the source stage with $(2) the fault
define plant
	@mkdir -p $(FAULT_RESULTS)
	@FAULT=$(2) FAULT_INPUT=$(abspath $(FAULT_SOURCE)/$(1).odb) FAULT_OUTPUT=$(abspath $(FAULT_RESULTS)/$(1)_$(2).odb) \
	  openroad -exit -no_init -threads $(FAULT_CORES) scripts/plant_fault.tcl > $(FAULT_WORK)/plant_$(2).log 2>&1 \
	  || { tail -n 5 $(FAULT_WORK)/plant_$(2).log; exit 1; }
	@grep '^plant_fault:' $(FAULT_WORK)/plant_$(2).log
endef

# the flow checks read their database and the synthesis report from their own work area
$(FAULT_RESULTS)/%.odb: $(FAULT_SOURCE)/%.odb
	@mkdir -p $(@D)
	cp $< $@

$(FAULT_REPORTS)/synth_stat.txt: $(FAULT_FROM)/reports/asap7/hualien_lex/base/synth_stat.txt
	@mkdir -p $(@D)
	cp $< $@

# scan shift
fault-scan-shift: FAULT := chain 5 fed from chain 6
fault-scan-shift: FAULT_LINE := chain 5: trace: the path starts at scan_in[6]
fault-scan-shift: CHECK_COMMAND = $(PYTHON) scripts/scan_shift.py $(FAULT_RESULTS)/3_place_misstitch.odb \
  --work $(FAULT_WORK)/scan_shift/misstitch
fault-scan-shift:
	$(call plant,3_place,misstitch)
	$(call expect_failure,scan_shift)

control-scan-shift: CHECK_COMMAND = $(PYTHON) scripts/scan_shift.py $(FAULT_SOURCE)/3_place.odb \
  --work $(FAULT_WORK)/scan_shift/control
control-scan-shift:
	$(call expect_pass,scan_shift)

# scan capture. The wrapper's read-data multiplexer is merged into the logic that reads it, so the plant ties
# scan_mode to its functional level at every cell that reads a macro's read data.
fault-scan-capture: FAULT := macro read data not gated by scan_mode
fault-scan-capture: FAULT_LINE := flops captured an unknown value
fault-scan-capture: CHECK_COMMAND = $(PYTHON) scripts/scan_capture.py $(FAULT_WORK)/scan_capture/3_place_bypass.v \
  --work $(FAULT_WORK)/scan_capture/bypass
fault-scan-capture:
	@mkdir -p $(FAULT_WORK)/scan_capture
	$(PYTHON) tests/scan/remove_rdata_bypass.py $(FAULT_SOURCE)/3_place.odb $(FAULT_WORK)/scan_capture/3_place_bypass.v
	$(call expect_failure,scan_capture)

control-scan-capture: CHECK_COMMAND = $(PYTHON) scripts/scan_capture.py $(FAULT_SOURCE)/3_place.odb \
  --work $(FAULT_WORK)/scan_capture/control
control-scan-capture:
	$(call expect_pass,scan_capture)

# reset
fault-reset-xcheck: FAULT := s_axis_tready flop without reset
fault-reset-xcheck: FAULT_LINE := s_axis_tready is x
fault-reset-xcheck: CHECK_COMMAND = $(PYTHON) scripts/reset_xcheck.py --work $(FAULT_WORK)/reset_xcheck/work \
  --replace rtl/lex_ingress.sv=$(FAULT_WORK)/reset_xcheck/lex_ingress.sv
fault-reset-xcheck:
	@mkdir -p $(FAULT_WORK)/reset_xcheck
	sed '/^ *ready_q <= 1.b0;$$/d' rtl/lex_ingress.sv > $(FAULT_WORK)/reset_xcheck/lex_ingress.sv
	test "$$(diff rtl/lex_ingress.sv $(FAULT_WORK)/reset_xcheck/lex_ingress.sv | grep -c '^<')" = 1
	$(call expect_failure,reset_xcheck)

control-reset-xcheck: CHECK_COMMAND = $(PYTHON) scripts/reset_xcheck.py --work $(FAULT_WORK)/reset_xcheck/control
control-reset-xcheck:
	$(call expect_pass,reset_xcheck)

# floorplan
fault-check-floorplan: FAULT := lane 2 stack turned to MX
fault-check-floorplan: FAULT_LINE := check_floorplan: FAIL lane 2 stack is MX, target R0
fault-check-floorplan: CHECK_COMMAND = $(FAULT_MAKE) check-floorplan STAGE=3_place_rotated
fault-check-floorplan: $(FAULT_REPORTS)/synth_stat.txt
	$(call plant,3_place,rotated)
	$(call expect_failure,check_floorplan)

control-check-floorplan: CHECK_COMMAND = $(FAULT_MAKE) check-floorplan STAGE=3_place
control-check-floorplan: $(FAULT_REPORTS)/synth_stat.txt $(FAULT_RESULTS)/3_place.odb
	$(call expect_pass,check_floorplan)

# threshold voltage
fault-check-vt: FAULT := cells swapped to SLVT up to 30%
fault-check-vt: FAULT_LINE := check_vt: FAIL SLVT share above 28%
fault-check-vt: CHECK_COMMAND = $(FAULT_MAKE) check-vt STAGE=3_place_slvt
fault-check-vt:
	$(call plant,3_place,slvt)
	$(call expect_failure,check_vt)

control-check-vt: CHECK_COMMAND = $(FAULT_MAKE) check-vt STAGE=3_place
control-check-vt: $(FAULT_RESULTS)/3_place.odb
	$(call expect_pass,check_vt)

# placement, on the global placement as in CI. On 3_place the check also fails without a fault, because the
# buffers of the resize step have no supply connection there yet.
fault-check-place: FAULT := lane 1 stack moved onto lane 0
fault-check-place: FAULT_LINE := check_place: FAIL macro g_lane\[1\].u_lane.u_stack.u_ram overlaps
fault-check-place: CHECK_COMMAND = $(FAULT_MAKE) check-place STAGE=3_3_place_gp_overlap MODES=func CHECK_GRID=0
fault-check-place:
	$(call plant,3_3_place_gp,overlap)
	$(call expect_failure,check_place)

control-check-place: CHECK_COMMAND = $(FAULT_MAKE) check-place STAGE=3_3_place_gp MODES=func CHECK_GRID=0
control-check-place: $(FAULT_RESULTS)/3_3_place_gp.odb
	$(call expect_pass,check_place)

# pin order. The script checks only that the east edge holds pins, and check_floorplan checks their order.
fault-pin-order: FAULT := east stream pins removed
fault-pin-order: FAULT_LINE := no pins on the east edge
fault-pin-order: CHECK_COMMAND = $(FAULT_MAKE) pin-order-check STAGE=3_place_unpinned
fault-pin-order:
	$(call plant,3_place,unpinned)
	$(call expect_failure,pin_order)

control-pin-order: CHECK_COMMAND = $(FAULT_MAKE) pin-order-check STAGE=3_place
control-pin-order: $(FAULT_RESULTS)/3_place.odb
	$(call expect_pass,pin_order)

# the pin-order target without its dependence on the flow stamps
pin-order-check:
	rm -f $(REPORTS)/pin_order_$(STAGE).txt
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/pin_order.tcl) CHECK_ODB=$(STAGE).odb \
	  PIN_ORDER_FILE=$(REPORTS)/pin_order_$(STAGE).txt RUN_LOG_NAME_STEM=pin_order_$(STAGE)
	test -s $(REPORTS)/pin_order_$(STAGE).txt
