export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
NUM_CORES ?= 8
VARIANT ?= base

WORK := $(abspath $(BUILD))
RESULTS := $(WORK)/results/asap7/hualien_lex/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/hualien_lex/$(VARIANT)
STAMPS := $(WORK)/stamps/$(VARIANT)

# the platform sets DONT_USE_CELLS itself, so the list is given on the command line. DFFHQx4 is added because
# it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

RTL := rtl/lex_pkg.sv $(filter-out rtl/lex_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the flow reads the functional constraints only; the bist and shift modes are judged at sign-off
SDC := flow/constraints/hualien_lex_func.sdc
SETTINGS := flow/config.mk flow/scripts/parasitics.tcl

# each stage keeps a stamp of the sha256 of its inputs, rewritten only when the content changes, so a stage
# reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@{ echo '$(DONT_USE)'; $(2) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.DEFAULT_GOAL := vt

.PHONY: FORCE formal timing-excerpts vt synth floorplan place cts grt route eco final gds views views-base signoff signoff-base signoff-length probe-bursts ci ci-place check-place check-floorplan check-vt \
  check-final scan-shift-final report-timing congestion images pin-order

# synthesis reads only the clock period from the SDC. The floorplan step copies the current SDC in again, so
# exceptions and port delays can change without a new netlist.
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL) $(SETTINGS),grep -h create_clock $(SDC);)

$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.done FORCE
	$(call stamp,$(RESULTS)/1_2_yosys.v $(SDC) $(SETTINGS) $(addprefix flow/scripts/,floorplan.tcl macros.tcl pins.tcl scan_swap.tcl pdn.tcl))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sha
	cp flow/constraints/hualien_lex_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

$(STAMPS)/global_place.sha: $(STAMPS)/floorplan.done FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(SDC) $(SETTINGS) flow/scripts/scan_stitch.tcl flow/scripts/scan_common.tcl)

$(STAMPS)/global_place.done: $(STAMPS)/global_place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.sha: $(STAMPS)/global_place.done FORCE
	$(call stamp,$(RESULTS)/3_3_place_gp.odb $(SDC) $(SETTINGS))

$(STAMPS)/place.done: $(STAMPS)/place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts.sha: $(STAMPS)/place.done FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(SDC) $(SETTINGS) $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl scan_order.tcl scan_common.tcl hold_fix.tcl))

$(STAMPS)/cts.done: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	touch $@

$(STAMPS)/grt.sha: $(STAMPS)/cts.done FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(SDC) $(SETTINGS) flow/scripts/grt_pre.tcl)

$(STAMPS)/grt.done: $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.sha: $(STAMPS)/grt.done FORCE
	$(call stamp,$(RESULTS)/5_1_grt.odb $(SETTINGS))

# the router's worker threads leave glibc's arenas fragmented: one detailed route grew past 43 GB in its first
# iteration. jemalloc returns that memory.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

$(STAMPS)/route.done: $(STAMPS)/route.sha
	test -e $(JEMALLOC) || { echo "route: $(JEMALLOC) missing (Debian package libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(JEMALLOC) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.sha: $(STAMPS)/route.done FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(SDC) $(SETTINGS))

$(STAMPS)/final.done: $(STAMPS)/final.sha
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done
gds: $(STAMPS)/final.done

# eco: hold repair of the scan enable in shift, then timing, slew and capacitance repair on the routed database
# with extracted wires and a new route, written as the flow variant eco and taken to GDS there. The base variant
# stays as routed. The margins cover the change of a new route.
ECO_HOLD_MARGIN ?= 6
ECO_SETUP_MARGIN ?= 5
ECO_SLEW_MARGIN ?= 10
ECO_RESULTS := $(WORK)/results/asap7/hualien_lex/eco
ECO_STAMPS := $(WORK)/stamps/eco
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(WORK) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

$(ECO_STAMPS)/eco.sha: $(STAMPS)/route.done FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(SDC) flow/constraints/hualien_lex_shift.sdc $(SETTINGS) flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/hold_fix.tcl flow/scripts/clock_leaf.tcl,echo $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN);)

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.sha
	test -e $(JEMALLOC) || { echo "eco: $(JEMALLOC) missing (Debian package libjemalloc2)"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	mkdir -p $(WORK)/reports/asap7/hualien_lex/eco
	cp $(REPORTS)/synth_stat.txt $(WORK)/reports/asap7/hualien_lex/eco/
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_extract.tcl) ECO_INPUT=$(RESULTS)/5_route.odb \
	  ECO_SPEF=$(ECO_RESULTS)/5_route.spef RUN_LOG_NAME_STEM=5_4_eco_extract
	grep -q '^eco_extract: done' $(WORK)/logs/asap7/hualien_lex/eco/5_4_eco_extract.log
	rm -f $(ECO_RESULTS)/5_4_eco_shift.changed
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) ECO_PASS=shift ECO_INPUT=$(RESULTS)/5_route.odb \
	  ECO_OUTPUT=$(ECO_RESULTS)/5_4_eco_shift.odb ECO_SPEF=$(ECO_RESULTS)/5_route.spef RUN_LOG_NAME_STEM=5_4_eco_shift
	grep -q '^eco: done' $(WORK)/logs/asap7/hualien_lex/eco/5_4_eco_shift.log
	LD_PRELOAD=$(JEMALLOC) $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) ECO_PASS=func \
	  ECO_INPUT=$(ECO_RESULTS)/5_4_eco_shift.odb ECO_SPEF=$(ECO_RESULTS)/5_route.spef \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  RUN_LOG_NAME_STEM=5_4_eco
	grep -q '^eco: done' $(WORK)/logs/asap7/hualien_lex/eco/5_4_eco.log
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	touch $@

eco: $(ECO_STAMPS)/eco.done

# vt: threshold-voltage swaps on the ECO's routed database for setup that its new route took. The three
# flavours of a cell share one layout, so no wire moves and no route follows. Written as the flow variant vt,
# the hand-off database that sign-off, the own checks and the views read.
VT_RESULTS := $(WORK)/results/asap7/hualien_lex/vt
VT_STAMPS := $(WORK)/stamps/vt
VT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(WORK) FLOW_VARIANT=vt NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

$(VT_STAMPS)/vt.sha: $(ECO_STAMPS)/eco.done FORCE
	$(call stamp,$(ECO_RESULTS)/5_route.odb $(SDC) $(SETTINGS) flow/scripts/eco_vt.tcl flow/scripts/eco_extract.tcl flow/scripts/clock_leaf.tcl,echo $(ECO_SETUP_MARGIN);)

$(VT_STAMPS)/vt.done: $(VT_STAMPS)/vt.sha
	mkdir -p $(VT_RESULTS) $(WORK)/reports/asap7/hualien_lex/vt
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/5_route.sdc $(VT_RESULTS)/
	cp $(REPORTS)/synth_stat.txt $(WORK)/reports/asap7/hualien_lex/vt/
	$(VT_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_extract.tcl) ECO_INPUT=$(ECO_RESULTS)/5_route.odb \
	  ECO_SPEF=$(VT_RESULTS)/5_route.spef RUN_LOG_NAME_STEM=5_5_vt_extract
	grep -q '^eco_extract: done' $(WORK)/logs/asap7/hualien_lex/vt/5_5_vt_extract.log
	$(VT_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_vt.tcl) ECO_INPUT=$(ECO_RESULTS)/5_route.odb \
	  ECO_SPEF=$(VT_RESULTS)/5_route.spef ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) RUN_LOG_NAME_STEM=5_5_vt
	grep -q '^eco_vt: done' $(WORK)/logs/asap7/hualien_lex/vt/5_5_vt.log
	$(VT_ORFS) do-finish
	$(VT_ORFS) do-gds
	touch $@

vt: $(VT_STAMPS)/vt.done

# hand-off views: netlist, LEF, SPEF, the constraints and a Liberty model for each corner, each corner in a
# session of its own, since with both loaded the fast model takes the slow corner's delays. make views writes
# those of release 1.1, the ECO's database, and make views-base those of release 1.0.
define views_recipe
	for corner in slow fast; do \
	  $(1) run RUN_SCRIPT=$(abspath flow/scripts/views.tcl) CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner; \
	  grep -q "^views: $$corner written" $(2)/views_$$corner.log || exit 1; \
	done
	for mode in func bist shift; do \
	  $(1) run RUN_SCRIPT=$(abspath flow/scripts/views_sdc.tcl) CORNERS=slow VIEW_MODE=$$mode \
	    RUN_LOG_NAME_STEM=views_sdc_$$mode; \
	  grep -q "^views: $$mode constraints written" $(2)/views_sdc_$$mode.log || exit 1; \
	done
endef

views-base: $(VT_STAMPS)/vt.done
	$(call views_recipe,$(VT_ORFS),$(WORK)/logs/asap7/hualien_lex/vt)

# make views, for the ECO's database, is in eco/eco.mk, after the names that its prerequisite uses

# sign-off
# the project's own checks. Every one runs even when an earlier one fails, so that a single
# run lists all misses, and the make fails at the end.
OWN_CHECKS ?= check-final scan-shift-final scan-capture-final reset-xcheck
SIGNOFF_ARGS ?=

# Once release 1.0's vt database is built, the ECO of release 1.1 runs on it alone (its route takes 12 threads),
# and then the two are signed off side by side (7 and 8 jobs). Each side writes its own log and runs every
# check even after a failure; a failed ECO still leaves release 1.0's sign-off to run.
BASE_SIGNOFF_CORES ?= 7

signoff: $(VT_STAMPS)/vt.done
	rm -f $(WORK)/signoff-base.failed $(WORK)/signoff-length.failed $(WORK)/signoff-base.log $(WORK)/signoff-length.log
	$(MAKE) --no-print-directory eco-length > $(WORK)/eco-length.log 2>&1 || touch $(WORK)/signoff-length.failed
	{ $(MAKE) --no-print-directory signoff-base > $(WORK)/signoff-base.log 2>&1 || touch $(WORK)/signoff-base.failed; } & \
	{ test ! -e $(WORK)/signoff-length.failed && $(MAKE) --no-print-directory signoff-length > $(WORK)/signoff-length.log 2>&1 \
	  || touch $(WORK)/signoff-length.failed; } & \
	wait
	grep -h -E '^SIGNOFF|: (pass|FAIL)|^BENCH|^ci:|failed' $(WORK)/signoff-base.log $(WORK)/signoff-length.log || true
	if test -e $(WORK)/signoff-length.failed && test ! -e $(WORK)/signoff-length.log; then \
	  echo "signoff: the ECO stopped before its sign-off"; tail -20 $(WORK)/eco-length.log; fi
	test ! -e $(WORK)/signoff-base.failed && test ! -e $(WORK)/signoff-length.failed

signoff-base: $(VT_STAMPS)/vt.done
	rm -f $(WORK)/signoff.failed
	signoff run signoff/hualien_lex.toml -D results=$(BUILD)/results/asap7/hualien_lex/vt -j $(BASE_SIGNOFF_CORES) \
	  $(SIGNOFF_ARGS) || touch $(WORK)/signoff.failed
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || touch $(WORK)/signoff.failed; done
	test ! -e $(WORK)/signoff.failed

check-final: $(VT_STAMPS)/vt.done
	$(MAKE) --no-print-directory check-floorplan STAGE=6_final VARIANT=vt
	$(MAKE) --no-print-directory check-vt STAGE=6_final VARIANT=vt

scan-shift-final: $(VT_STAMPS)/vt.done
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=6_final VARIANT=vt

# ci
# the steps run one by one so that the count printed is the count that ran. The first failure stops the
# rest, because the later steps read the placement.
CI_STEPS := "signoff run signoff/hualien_lex.toml --only lock,design,bench,coverage,mutants" \
  "$(MAKE) --no-print-directory formal" \
  "$(MAKE) --no-print-directory probe-bursts" \
  "$(MAKE) --no-print-directory ci-place" \
  "$(MAKE) --no-print-directory reset-xcheck" \
  "$(MAKE) --no-print-directory scan-shift SCAN_STAGE=3_3_place_gp" \
  "signoff run signoff/hualien_lex.toml --early $(RESULTS)/3_3_place_gp.odb" \
  "$(MAKE) --no-print-directory eco-rtl eco-tb" \
  "signoff run signoff/hualien_lex_eco.toml --only lock,design,bench --out build/signoff-eco-bench"

ci:
	@passed=0; total=0; for step in $(CI_STEPS); do total=$$((total + 1)); done; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if ! $$step; then \
	    echo "ci: $$passed passed, 1 failed, $$((total - passed - 1)) not run (failed: $$step)"; exit 1; \
	  fi; \
	  passed=$$((passed + 1)); \
	done; \
	echo "ci: $$passed passed, 0 failed"

# k-induction proof that an idle BIST collar holds no start while its run bit is low
formal:
	rm -rf $(WORK)/formal/bist_run
	mkdir -p $(WORK)/formal
	sby -f -d $(WORK)/formal/bist_run tb/formal/bist_run.sby

# burst traffic that meets the rated conditions but falls below 16 bytes per cycle. The miss stands in
# signoff/pending, so the verdict is OPEN until the design is changed, and a new failure still fails.
probe-bursts:
	signoff run signoff/bursts.toml --only design,bench --out build/probe-bursts -j 2

# placement gate
ci-place: $(STAMPS)/global_place.done
	$(MAKE) --no-print-directory check-place STAGE=2_floorplan MODES=layout
	$(MAKE) --no-print-directory check-place STAGE=3_3_place_gp CHECK_GRID=0
	$(MAKE) --no-print-directory check-floorplan STAGE=3_3_place_gp
	$(MAKE) --no-print-directory check-vt STAGE=3_3_place_gp

STAGE ?= 3_place
MODES ?= func bist shift
CHECK_GRID ?= 1
LOGS := $(WORK)/logs/asap7/hualien_lex/$(VARIANT)

# openroad runs behind tee here, so the verdict is read from the log
check-place:
	for mode in $(MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_place.tcl) CHECK_ODB=$(STAGE).odb CHECK_MODE=$$mode \
	    CHECK_GRID=$(CHECK_GRID) CHECK_SDC=$(abspath flow/constraints/hualien_lex_$$mode.sdc) \
	    RUN_LOG_NAME_STEM=check_place_$(STAGE)_$$mode; \
	  grep -q '^check_place: pass' $(LOGS)/check_place_$(STAGE)_$$mode.log || exit 1; \
	done

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) CHECK_ODB=$(STAGE).odb RUN_LOG_NAME_STEM=check_floorplan_$(STAGE)
	grep -q '^check_floorplan: pass' $(LOGS)/check_floorplan_$(STAGE).log

check-vt:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_vt.tcl) CHECK_ODB=$(STAGE).odb RUN_LOG_NAME_STEM=check_vt_$(STAGE)
	grep -q '^check_vt: pass' $(LOGS)/check_vt_$(STAGE).log

report-timing:
	for mode in $(MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_modes.tcl) CHECK_ODB=$(STAGE).odb CHECK_MODE=$$mode \
	    CHECK_SDC=$(abspath flow/constraints/hualien_lex_$$mode.sdc) RUN_LOG_NAME_STEM=report_timing_$(STAGE)_$$mode; \
	done

congestion:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/congestion.tcl) CHECK_ODB=$(STAGE).odb RUN_LOG_NAME_STEM=congestion_$(STAGE)

# east pin order for the tape writer, from the hand-off database
pin-order: $(VT_STAMPS)/vt.done
	rm -f $(WORK)/reports/asap7/hualien_lex/vt/east_pin_order.txt
	$(VT_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/pin_order.tcl) \
	  PIN_ORDER_FILE=$(WORK)/reports/asap7/hualien_lex/vt/east_pin_order.txt RUN_LOG_NAME_STEM=pin_order
	grep -q '^pin_order: pass' $(WORK)/logs/asap7/hualien_lex/vt/pin_order.log

images:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/images.tcl) CHECK_ODB=$(STAGE).odb \
	  RUN_LOG_NAME_STEM=images_$(STAGE) OPENROAD_CMD="openroad -gui"

# worst sign-off paths and port budget paths of each mode and corner, for a run record
timing-excerpts: SIGNOFF_OUT ?= build/signoff/hualien_lex
timing-excerpts: EXCERPTS_WORK ?= build/scripts/timing_excerpts
timing-excerpts:
	test -n "$(EXCERPTS)" || { echo "timing-excerpts: give the folder as EXCERPTS=runs/<run>/timing"; exit 1; }
	$(PYTHON) scripts/timing_excerpts.py $(SIGNOFF_OUT) --out $(EXCERPTS) --work $(EXCERPTS_WORK)

include scripts/own_checks.mk
include scripts/own_faults.mk
include model/murphi/model.mk
include eco/eco.mk
include eco/long_tokens.mk
include eco/eco_tests.mk
include eco/eco_checks.mk
