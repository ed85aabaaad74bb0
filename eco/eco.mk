# release 1.1: the 32-bit token length, carried as a functional ECO on the released vt database. The released
# RTL in rtl/ stays as it is, so make still rebuilds release 1.0; the patches apply to a copy.
ECO_RTL_DIR := $(WORK)/eco/rtl
ECO_RTL_PATCHES := eco/rtl.patch eco/regs.patch

.PHONY: eco-rtl

$(WORK)/eco/rtl.sha: FORCE
	$(call stamp,$(RTL) $(ECO_RTL_PATCHES))

$(ECO_RTL_DIR)/.done: $(WORK)/eco/rtl.sha
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(RTL) $(ECO_RTL_DIR)/
	for patch in $(ECO_RTL_PATCHES); do patch --no-backup-if-mismatch -s -d $(ECO_RTL_DIR) -p2 < $$patch || exit 1; done
	touch $@

eco-rtl: $(ECO_RTL_DIR)/.done

# the patched copy, synthesized with the released settings into the flow variant length
LENGTH_RESULTS := $(WORK)/results/asap7/hualien_lex/length
LENGTH_STAMPS := $(WORK)/stamps/length
ECO_RTL := $(ECO_RTL_DIR)/lex_pkg.sv $(filter-out %/lex_pkg.sv,$(addprefix $(ECO_RTL_DIR)/,$(notdir $(RTL))))
# the ECO runs at its own thread count, whatever the rest of the build uses, because the router's result
# depends on it and the ECO overlaps the sign-off of release 1.0
LENGTH_CORES ?= 8
LENGTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(WORK) FLOW_VARIANT=length NUM_CORES=$(LENGTH_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco-synth

$(LENGTH_STAMPS)/synth.sha: $(ECO_RTL_DIR)/.done FORCE
	$(call stamp,$(ECO_RTL) $(SETTINGS),grep -h create_clock $(SDC);)

$(LENGTH_STAMPS)/synth.done: $(LENGTH_STAMPS)/synth.sha
	$(LENGTH_ORFS) VERILOG_FILES='$(ECO_RTL)' do-yosys-canonicalize do-yosys do-1_synth
	touch $@

eco-synth: $(LENGTH_STAMPS)/synth.done

# the ECO on the released vt database, as the flow variant length: the patch of the netlist, legalization of
# the new cells and a global route, repair and the route of the touched nets, then the flow's finish and GDS
LENGTH_LOGS := $(WORK)/logs/asap7/hualien_lex/length

.PHONY: eco-length eco-length-place eco-length-repair

$(LENGTH_STAMPS)/patch.sha: $(LENGTH_STAMPS)/synth.done $(VT_STAMPS)/vt.done FORCE
	$(call stamp,$(LENGTH_RESULTS)/1_synth.odb $(VT_RESULTS)/6_final.odb $(VT_RESULTS)/5_route.spef flow/scripts/eco_length_patch.py)

$(LENGTH_STAMPS)/patch.done: $(LENGTH_STAMPS)/patch.sha
	$(LENGTH_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_length_patch.py) ECO_SYNTH_ODB=$(LENGTH_RESULTS)/1_synth.odb \
	  ECO_INPUT=$(VT_RESULTS)/6_final.odb ECO_OUTPUT=$(LENGTH_RESULTS)/5_6_eco_length_patch.odb \
	  ECO_REPORT=$(LENGTH_RESULTS)/eco_length_patch.json ECO_SPEF_IN=$(VT_RESULTS)/5_route.spef \
	  ECO_SPEF_OUT=$(LENGTH_RESULTS)/released.spef RUN_LOG_NAME_STEM=5_6_eco_length_patch
	grep -q '^eco_length_patch: done' $(LENGTH_LOGS)/5_6_eco_length_patch.log
	touch $@

# the new cells' target density in their global placement, and the free sites that each keeps on either side
ECO_LENGTH_DENSITY ?= 0.70
ECO_LENGTH_PAD_SITES ?= 1
# a new register farther than this from its clock leaf's driver, in um, moves to a nearer leaf
ECO_LENGTH_CLOCK_DISTANCE ?= 30
ECO_LENGTH_SCRIPTS := flow/scripts/eco_length.tcl flow/scripts/eco_length_setup.tcl

$(LENGTH_STAMPS)/place.sha: $(LENGTH_STAMPS)/patch.done FORCE
	$(call stamp,$(LENGTH_RESULTS)/5_6_eco_length_patch.odb $(SDC) $(SETTINGS) $(ECO_LENGTH_SCRIPTS) flow/scripts/grt_pre.tcl,echo $(ECO_LENGTH_DENSITY) $(ECO_LENGTH_PAD_SITES) $(ECO_LENGTH_CLOCK_DISTANCE);)

$(LENGTH_STAMPS)/place.done: $(LENGTH_STAMPS)/place.sha
	$(LENGTH_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_length.tcl) ECO_STEP=place \
	  ECO_GPL_DENSITY=$(ECO_LENGTH_DENSITY) ECO_PAD_SITES=$(ECO_LENGTH_PAD_SITES) \
	  ECO_CLOCK_DISTANCE=$(ECO_LENGTH_CLOCK_DISTANCE) \
	  ECO_INPUT=$(LENGTH_RESULTS)/5_6_eco_length_patch.odb ECO_OUTPUT=$(LENGTH_RESULTS)/5_7_eco_length_place.odb \
	  ECO_REPORT=$(LENGTH_RESULTS)/eco_length_patch.json ECO_SPEF=$(LENGTH_RESULTS)/released.spef \
	  ECO_SPEF_PLACED=$(LENGTH_RESULTS)/placed.spef RUN_LOG_NAME_STEM=5_7_eco_length_place
	grep -q '^eco_length: done' $(LENGTH_LOGS)/5_7_eco_length_place.log
	touch $@

eco-length-place: $(LENGTH_STAMPS)/place.done

ECO_LENGTH_HOLD_MARGIN ?= 6
ECO_LENGTH_SETUP_MARGIN ?= 5
ECO_LENGTH_SLEW_MARGIN ?= 10
# nets of new cells are repaired again to this slew margin, since their routed wires ran longer than the
# estimates: up to 0.396 ns at SS after a repair to 0.288 ns (run eco-length-9), 1.37 times as much
ECO_LENGTH_NEW_SLEW_MARGIN ?= 40

$(LENGTH_STAMPS)/repair.sha: $(LENGTH_STAMPS)/place.done FORCE
	$(call stamp,$(LENGTH_RESULTS)/5_7_eco_length_place.odb $(LENGTH_RESULTS)/placed.spef $(SDC) $(SETTINGS) $(ECO_LENGTH_SCRIPTS) flow/scripts/hold_fix.tcl,echo $(ECO_LENGTH_HOLD_MARGIN) $(ECO_LENGTH_SETUP_MARGIN) $(ECO_LENGTH_SLEW_MARGIN) $(ECO_LENGTH_NEW_SLEW_MARGIN) $(ECO_LENGTH_PAD_SITES);)

$(LENGTH_STAMPS)/repair.done: $(LENGTH_STAMPS)/repair.sha
	$(LENGTH_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_length.tcl) ECO_STEP=repair ECO_PAD_SITES=$(ECO_LENGTH_PAD_SITES) \
	  ECO_INPUT=$(LENGTH_RESULTS)/5_7_eco_length_place.odb ECO_OUTPUT=$(LENGTH_RESULTS)/5_8_eco_length_repair.odb \
	  ECO_REPORT=$(LENGTH_RESULTS)/eco_length_patch.json \
	  ECO_SPEF=$(LENGTH_RESULTS)/placed.spef ECO_HOLD_MARGIN=$(ECO_LENGTH_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_LENGTH_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_LENGTH_SLEW_MARGIN) \
	  ECO_NEW_SLEW_MARGIN=$(ECO_LENGTH_NEW_SLEW_MARGIN) RUN_LOG_NAME_STEM=5_8_eco_length_repair
	grep -q '^eco_length: done' $(LENGTH_LOGS)/5_8_eco_length_repair.log
	touch $@

eco-length-repair: $(LENGTH_STAMPS)/repair.done

# The detailed route takes every signal net from the new global guides, as release 1.0's own ECO did. Six routes
# of the touched nets alone (with the released wires of all other nets kept) stopped on DRT-1231, a released pin
# without an access point, at a pin of a kept net: five scan enable pins and, once those nets were routed again
# too, a flop's D pin, each only in a later iteration (runs eco-length-1 to eco-length-4). With
# ECO_LENGTH_REROUTE_ALL=0 only the touched nets, the scan enable nets and the nets of the pins named by a
# stopped run lose their wires. A route that stops on DRT-1231 runs once more with the nets of those pins
# routed again as well.
ECO_LENGTH_REROUTE_ALL ?= 1
# the route runs alone, at the release 1.0 flow's thread count; the result depends on it
LENGTH_ROUTE_CORES ?= 12
LENGTH_ROUTE = LD_PRELOAD=$(JEMALLOC) $(LENGTH_ORFS) NUM_CORES=$(LENGTH_ROUTE_CORES) run \
  RUN_SCRIPT=$(abspath flow/scripts/eco_length.tcl) ECO_STEP=route ECO_REROUTE_ALL=$(ECO_LENGTH_REROUTE_ALL) \
  ECO_INPUT=$(LENGTH_RESULTS)/5_8_eco_length_repair.odb ECO_OUTPUT=$(LENGTH_RESULTS)/5_9_eco_length_route.odb \
  ECO_REPORT=$(LENGTH_RESULTS)/eco_length_patch.json ECO_SPEF=$(LENGTH_RESULTS)/released.spef

$(LENGTH_STAMPS)/route.sha: $(LENGTH_STAMPS)/repair.done FORCE
	$(call stamp,$(LENGTH_RESULTS)/5_8_eco_length_repair.odb $(ECO_LENGTH_SCRIPTS) flow/scripts/grt_pre.tcl,echo $(ECO_LENGTH_REROUTE_ALL) $(LENGTH_ROUTE_CORES);)

# a trial that stops after the route step's global route, to judge the placement before the detailed route
.PHONY: eco-length-grt
eco-length-grt: $(LENGTH_STAMPS)/repair.done
	$(LENGTH_ROUTE) ECO_GLOBAL_ONLY=1 RUN_LOG_NAME_STEM=5_9_eco_length_grt
	grep -q '^eco_length: global route only' $(LENGTH_LOGS)/5_9_eco_length_grt.log

$(LENGTH_STAMPS)/route.done: $(LENGTH_STAMPS)/route.sha
	test -e $(JEMALLOC) || { echo "eco-length: $(JEMALLOC) missing (Debian package libjemalloc2)"; exit 1; }
	rm -f $(LENGTH_LOGS)/5_9_eco_length_route.log $(LENGTH_LOGS)/5_9_eco_length_route_again.log
	$(LENGTH_ROUTE) RUN_LOG_NAME_STEM=5_9_eco_length_route || true
	grep -q '^eco_length: done' $(LENGTH_LOGS)/5_9_eco_length_route.log \
	  || { grep -q 'DRT-1231' $(LENGTH_LOGS)/5_9_eco_length_route.log \
	    && { $(LENGTH_ROUTE) ECO_FAILED_LOG=$(LENGTH_LOGS)/5_9_eco_length_route.log \
	      RUN_LOG_NAME_STEM=5_9_eco_length_route_again || true; } \
	    && grep -q '^eco_length: done' $(LENGTH_LOGS)/5_9_eco_length_route_again.log; }
	touch $@

# The checks that need the routed wires (flow/scripts/eco_length_post.tcl): drivers near the slew limit take
# SLVT, which keeps every wire, and only a clock leaf to change, a hold miss or a slew miss left makes the step
# repair and route every signal net again, at the route step's thread count.
LENGTH_POST = LD_PRELOAD=$(JEMALLOC) $(LENGTH_ORFS) NUM_CORES=$(LENGTH_ROUTE_CORES) run \
  RUN_SCRIPT=$(abspath flow/scripts/eco_length_post.tcl) ECO_INPUT=$(LENGTH_RESULTS)/5_9_eco_length_route.odb \
  ECO_OUTPUT=$(LENGTH_RESULTS)/5_9_eco_length_post.odb ECO_REPORT=$(LENGTH_RESULTS)/eco_length_patch.json \
  ECO_SPEF=$(LENGTH_RESULTS)/5_9_eco_length_route.spef ECO_SPEF_KEPT=$(LENGTH_RESULTS)/5_9_eco_length_post_kept.spef \
  ECO_CLOCK_DISTANCE=$(ECO_LENGTH_CLOCK_DISTANCE) ECO_HOLD_MARGIN=$(ECO_LENGTH_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_LENGTH_POST_SLEW_MARGIN) ECO_HOLD_SETUP_ROOM=$(ECO_LENGTH_HOLD_SETUP_ROOM)
# drivers of pins within this share of the slew limit, in percent, take SLVT
ECO_LENGTH_POST_SLEW_MARGIN ?= 5
# a cell of a hold path goes one threshold voltage slower only while its worst setup slack stays this far, in ps,
# above 0: 10 ps above the margin that the final step's setup swaps aim for
ECO_LENGTH_HOLD_SETUP_ROOM ?= 30

$(LENGTH_STAMPS)/post.sha: $(LENGTH_STAMPS)/route.done FORCE
	$(call stamp,$(LENGTH_RESULTS)/5_9_eco_length_route.odb $(SDC) $(SETTINGS) flow/scripts/eco_extract.tcl flow/scripts/eco_length_post.tcl flow/scripts/eco_length_setup.tcl flow/scripts/hold_fix.tcl flow/scripts/grt_pre.tcl,echo $(ECO_LENGTH_CLOCK_DISTANCE) $(ECO_LENGTH_HOLD_MARGIN) $(ECO_LENGTH_POST_SLEW_MARGIN) $(ECO_LENGTH_HOLD_SETUP_ROOM) $(LENGTH_ROUTE_CORES);)

$(LENGTH_STAMPS)/post.done: $(LENGTH_STAMPS)/post.sha
	$(LENGTH_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_extract.tcl) ECO_INPUT=$(LENGTH_RESULTS)/5_9_eco_length_route.odb \
	  ECO_SPEF=$(LENGTH_RESULTS)/5_9_eco_length_route.spef RUN_LOG_NAME_STEM=5_9_eco_length_route_extract
	grep -q '^eco_extract: done' $(LENGTH_LOGS)/5_9_eco_length_route_extract.log
	rm -f $(LENGTH_LOGS)/5_9_eco_length_post.log
	$(LENGTH_POST) RUN_LOG_NAME_STEM=5_9_eco_length_post
	grep -q '^eco_length_post: done' $(LENGTH_LOGS)/5_9_eco_length_post.log
	touch $@

.PHONY: eco-length-post
eco-length-post: $(LENGTH_STAMPS)/post.done

# The threshold-voltage swaps on the routed database aim above the repair's margin: release 1.0's flow view read
# setup at SS 9.6 ps above sign-off's (+23.9 ps against +14.3 ps on the vt database, run rel-fdf8337).
ECO_LENGTH_VT_MARGIN ?= 20

$(LENGTH_STAMPS)/final.sha: $(LENGTH_STAMPS)/post.done FORCE
	$(call stamp,$(LENGTH_RESULTS)/5_9_eco_length_post.odb $(SDC) $(SETTINGS) flow/scripts/eco_extract.tcl flow/scripts/eco_vt.tcl flow/scripts/clock_leaf.tcl,echo $(ECO_LENGTH_VT_MARGIN);)

$(LENGTH_STAMPS)/eco.done: $(LENGTH_STAMPS)/final.sha
	$(LENGTH_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_extract.tcl) ECO_INPUT=$(LENGTH_RESULTS)/5_9_eco_length_post.odb \
	  ECO_SPEF=$(LENGTH_RESULTS)/5_9_eco_length_post.spef RUN_LOG_NAME_STEM=5_10_eco_length_extract
	grep -q '^eco_extract: done' $(LENGTH_LOGS)/5_10_eco_length_extract.log
	$(LENGTH_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_vt.tcl) ECO_INPUT=$(LENGTH_RESULTS)/5_9_eco_length_post.odb \
	  ECO_SPEF=$(LENGTH_RESULTS)/5_9_eco_length_post.spef ECO_SETUP_MARGIN=$(ECO_LENGTH_VT_MARGIN) \
	  RUN_LOG_NAME_STEM=5_10_eco_length_vt
	grep -q '^eco_vt: done' $(LENGTH_LOGS)/5_10_eco_length_vt.log
	cp $(VT_RESULTS)/5_route.sdc $(LENGTH_RESULTS)/
	mkdir -p $(WORK)/reports/asap7/hualien_lex/length
	$(LENGTH_ORFS) do-finish
	$(LENGTH_ORFS) do-gds
	touch $@

eco-length: $(LENGTH_STAMPS)/eco.done

# hand-off views of the ECO's database (the recipe is views_recipe of the Makefile)
views: $(LENGTH_STAMPS)/eco.done
	$(call views_recipe,$(LENGTH_ORFS),$(LENGTH_LOGS))

# sign-off of the ECO: the long-token test and the register file tests, each of which must also fail on release
# 1.0, the ECO's own configuration and the own checks on its database
LENGTH_SIGNOFF_CORES ?= 8

signoff-length: $(LENGTH_STAMPS)/eco.done
	rm -f $(WORK)/signoff-eco.failed
	$(MAKE) --no-print-directory long-tokens || touch $(WORK)/signoff-eco.failed
	$(MAKE) --no-print-directory eco-tests || touch $(WORK)/signoff-eco.failed
	$(MAKE) --no-print-directory eco-tests-released || touch $(WORK)/signoff-eco.failed
	signoff run signoff/hualien_lex_eco.toml -j $(LENGTH_SIGNOFF_CORES) $(SIGNOFF_ARGS) || touch $(WORK)/signoff-eco.failed
	for check in $(OWN_CHECKS_ECO); do $(MAKE) --no-print-directory $$check || touch $(WORK)/signoff-eco.failed; done
	test ! -e $(WORK)/signoff-eco.failed

# the layout picture of the ECO database, with the cells that the ECO added highlighted, for the run record
.PHONY: eco-image
ECO_IMAGE ?= $(WORK)/reports/asap7/hualien_lex/length/6_final_eco_cells.png

eco-image: $(LENGTH_STAMPS)/eco.done
	rm -f $(ECO_IMAGE)
	QT_QPA_PLATFORM=offscreen $(LENGTH_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_image.tcl) \
	  ECO_INPUT=$(LENGTH_RESULTS)/6_final.odb ECO_START=$(VT_RESULTS)/6_final.odb ECO_IMAGE=$(ECO_IMAGE) \
	  RUN_LOG_NAME_STEM=eco_image OPENROAD_CMD="openroad -gui"
	grep -q '^eco_image: ' $(LENGTH_LOGS)/eco_image.log
	test -s $(ECO_IMAGE)
