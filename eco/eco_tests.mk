# directed tests of release 1.1 for three register file faults of release 1.0: an APPLY lost to rst_core_n,
# STATUS.ENABLED_LANES behind CFG_ACK, and ahb_hreadyout low in rst_fab_n. eco/tb.patch adds them to a copy of
# the testbench, which the ECO's sign-off bench reads too.
ECO_TB_DIR := $(WORK)/eco/tb
ECO_TB := $(ECO_TB_DIR)/hualien_lex_tb.sv
ECO_TB_PATCHES := eco/tb.patch
ECO_TESTS := reset_apply status_lanes hready_reset
ECO_TESTS_WORK := $(WORK)/eco_tests
ECO_TESTS_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x32.sv tb/models/fakeregfile_128x64.sv
ECO_TESTS_MINUTES ?= 5

.PHONY: eco-tb eco-tests eco-tests-released

$(WORK)/eco/tb.sha: FORCE
	$(call stamp,tb/hualien_lex_tb.sv $(ECO_TB_PATCHES))

$(ECO_TB): $(WORK)/eco/tb.sha
	rm -rf $(ECO_TB_DIR)
	mkdir -p $(ECO_TB_DIR)
	cp tb/hualien_lex_tb.sv $(ECO_TB_DIR)/
	for patch in $(ECO_TB_PATCHES); do \
	  patch --no-backup-if-mismatch -s -d $(ECO_TB_DIR) -p2 < $$patch || { rm -f $@; exit 1; }; \
	done

eco-tb: $(ECO_TB)

# the ECO's sign-off bench reads the patched copy
signoff-length: $(ECO_TB)

# warnings and x options as in the sign-off bench build. The C++ is compiled without optimization, since the
# tests run for a few microseconds and the build takes under a minute instead of over 20 at -O3.
define eco_tests_bench
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps --threads 1 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module hualien_lex_tb --Mdir $(@D) -o hualien_lex_tb \
	  --build-jobs 2 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  $(ECO_TESTS_MODELS) $(1) $(ECO_TB) > $(@D)/../build.log 2>&1 \
	  || { tail -n 30 $(@D)/../build.log; exit 1; }
endef

$(ECO_TESTS_WORK)/eco/obj/hualien_lex_tb: $(ECO_RTL_DIR)/.done $(ECO_TB) $(ECO_TESTS_MODELS) eco/eco_tests.mk
	$(call eco_tests_bench,$(ECO_RTL))

$(ECO_TESTS_WORK)/released/obj/hualien_lex_tb: $(RTL) $(ECO_TB) $(ECO_TESTS_MODELS) eco/eco_tests.mk
	$(call eco_tests_bench,$(RTL))

# one run of each test, with the sign-off bench's clock plusarg
define eco_tests_run
	timeout $(ECO_TESTS_MINUTES)m $(1) +verilator+seed+1 +test=$$test +period_ns=1.25 > $$log 2>&1; status=$$?; \
	echo "$@: $$test: $$(grep '^BENCH' $$log | tail -n 1)"
endef

# every test must end in BENCH PASS on the patched RTL
eco-tests: $(ECO_TESTS_WORK)/eco/obj/hualien_lex_tb
	@failed=0; \
	for test in $(ECO_TESTS); do \
	  log=$(ECO_TESTS_WORK)/eco/$$test.log; \
	  $(call eco_tests_run,$<); \
	  if test $$status -ne 0 || grep -q '^BENCH FAIL' $$log || test "$$(grep '^BENCH' $$log | tail -n 1)" != "BENCH PASS"; then \
	    grep '^BENCH FAIL at' $$log | head -n 5; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# On release 1.0 every test must end in BENCH FAIL and show the lines of its fault. A build error, a crash or a
# time-out gives neither, so it does not count as the expected failure.
eco-tests-released: $(ECO_TESTS_WORK)/released/obj/hualien_lex_tb
	@missed=0; \
	for test in $(ECO_TESTS); do \
	  log=$(ECO_TESTS_WORK)/released/$$test.log; \
	  $(call eco_tests_run,$<); \
	  case $$test in \
	    reset_apply) set -- 'got 2000000200000001, expected fd00000200000000' \
	      'west port opened [0-9.]* ns after rst_core_n rose, over the bound of 31.250 ns';; \
	    status_lanes) set -- 'CFG_ACK 1 with ENABLED_LANES 16, the acknowledged configuration enables 1' \
	      'after rst_fab_n rose: ENABLED_LANES 16 while the core holds no valid configuration';; \
	    hready_reset) set -- 'ahb_hreadyout 0 and ahb_hresp 1 at clk_fab edge 1 after rst_fab_n fell';; \
	  esac; \
	  grep -q "^BENCH FAIL [0-9]* errors in test $$test$$" $$log || { echo "$@: $$test: no BENCH FAIL verdict"; missed=1; }; \
	  for line in "$$@"; do \
	    grep -m 1 -e "$$line" $$log || { echo "$@: $$test: no line matches '$$line'"; missed=1; }; \
	  done; \
	done; \
	test $$missed -eq 0
