Run eco-tests: register-file tests of release 1.1
==================================================

``make eco-tests`` and ``make eco-tests-released`` at commit a329f78 (the
tests of eco/tb.patch, built by Verilator 5.046 without C++ optimization),
then test=resets of the patched testbench on both RTLs, and the ECO's bench
under the sign-off command.

.. code-block:: text

   eco-tests: reset_apply: BENCH PASS
   eco-tests: status_lanes: BENCH PASS
   eco-tests: hready_reset: BENCH PASS
   eco-tests-released: reset_apply: BENCH FAIL 50 errors in test reset_apply
   BENCH FAIL at  2756.250 ns: tape of tag 0298 (record 0, token 2 of 3): got 2000000200000001, expected fd00000200000000
   BENCH FAIL at   411.250 ns: reset_apply: rst_core_n 6 clk_core cycles after power-up: west port opened 33.125 ns after rst_core_n rose, over the bound of 31.250 ns
   eco-tests-released: status_lanes: BENCH FAIL 13 errors in test status_lanes
   BENCH FAIL at   230.125 ns: status_lanes: all lanes to lane 12: STATUS 00001007 at clk_fab edge 12: CFG_ACK 1 with ENABLED_LANES 16, the acknowledged configuration enables 1
   BENCH FAIL at   550.125 ns: status_lanes: STATUS 00001004 at clk_fab edge 10 after rst_fab_n rose: ENABLED_LANES 16 while the core holds no valid configuration
   eco-tests-released: hready_reset: BENCH FAIL 12 errors in test hready_reset
   BENCH FAIL at    73.875 ns: hready_reset: ahb_hreadyout 0 and ahb_hresp 1 at clk_fab edge 1 after rst_fab_n fell at the start of a wait state

On release 1.0, reset_apply shows both faults of the first report: records
lexed with depth 256 after an APPLY of depth 2 written during the core reset,
and the west port opened 33.1 ns after the release, over the 12 clk_fab
cycles plus one clk_core cycle (31.25 ns) of the Reset timing row. The patched
RTL opened it 16.9 to 18.1 ns after the release for every delay tried (4 to
20 clk_core cycles after power-up, 0 to 6 after an APPLY).

test=resets +seed=1 of the patched testbench, which runs the three tests after
its own trials: BENCH PASS on the patched RTL; on release 1.0 BENCH FAIL 50
errors, the first at the same depth-256 tape.
``signoff run signoff/hualien_lex_eco.toml --only lock,design,bench``: PASS,
bench 16 of 16 (61 s).

Each check of the tests was also seen to fire once on a scratch copy of the
patched RTL with one fault planted (ENABLED_LANES not masked by CORE_READY, a
count off by one, CFG_ACK not cleared behind an APPLY, CFG_VALID kept through
rst_fab_n, a configuration never valid, the register file leaving rst_fab_n
early). These checks were not seen to fail: the ERROR of writes during a core
reset, the wait state of a refused write, back-to-back reads without a wait
state, and CFG_ACK within 16 cycles. The ignored-read check of status_lanes
cannot show a fault, since STATUS reads 0 there anyway; hready_reset's
checks of the ignored transfers do.

Coverage and mutants of the ECO's bench on the patched RTL, ``signoff run
signoff/hualien_lex_eco.toml --only coverage,mutants -j 3``: PASS, 98.70%
of lines and 97.66% of branches; 29 of 30 mutants and 19 of 20 control
mutants caught, with the same two survivors as release 1.0 (the cut_recent
reload in lex_distributor.sv and the BIST collar's bist_run stuck at 1,
runs/mutants.rst). ``make long-tokens`` on the same RTL: BENCH PASS
(6 min 23 s with the build). ``make reset-xcheck-eco``: PASS.
