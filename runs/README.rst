Runs
====

signoff.csv holds the main figures of the sign-off of the release run
rel-fdf8337 (vt variant; the same as those of rel-c4e319a), written by
`signoff run signoff/hualien_lex.toml --record`; the sign-off's record check
compares later runs with it. Its hualien_lex_eco rows (the bench figures and
the synthesized cells of the patched RTL of release 1.1) come from
`signoff run signoff/hualien_lex_eco.toml --record --only
lock,design,bench,coverage,mutants,size -j 3` of 23:44 on 27 December (six
checks passed, 10 minutes), in the clone of run eco-length-5, with the sign-off
files, bench and RTL patch of commit 15bb955; no layout figure of release 1.1 is recorded yet.

Each row is one run of the flow or of a check that decided something. Its
record, beside this file, gives the tool lines, the cause and the fix. Slack
is in ps at the slow corner (setup) and the fast corner (hold), func mode,
from the flow's own timing report (estimated wires before routing). Area is
the design area of the flow's report, cells and the 20 macros.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 9 9 9 9 9 11

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area um2
   * - trial-0600
     - working copy at 06:00, before commit c4f4aad
     - detailed route, stopped at 80% of iteration 1
     - -44.6
     - -138.7
     - -60.1
     - 0
     - 31,894 open when stopped
     - 27,830
   * - rel-c02ff05
     - commit c02ff05
     - 5_1_grt (global route)
     - -9.2
     - -84.9
     - +10.0
     - 0
     - not routed
     - 29,777
   * - rel-efa0a44
     - commit c02ff05 (frozen), flow of commit efa0a44
     - detailed route, stopped at 70% of iteration 3
     - +0.1
     - 0
     - +3.0
     - 0
     - 3,112 when stopped
     - 28,143
   * - pass1-0cfbe98
     - commit c02ff05 (frozen), clock tree of rel-efa0a44, global route of commit 0cfbe98
     - GDS and the whole sign-off, router cut to two iterations
     - -8.3 (sign-off, extracted)
     - -9.0
     - -4.2 (sign-off, extracted)
     - 0
     - 5,464 router violations; 59 DRC markers judged
     - 28,142
   * - rel-b230881
     - commit c02ff05 (frozen), flow of commit b230881
     - GDS with a converged route, and the whole sign-off (OPEN: slack, electrical)
     - +9.5 (sign-off, extracted)
     - 0
     - -3.3 (sign-off, extracted)
     - 0
     - 0 router violations; 0 DRC markers judged
     - 28,143
   * - rel-b230881, eco variant
     - commit c02ff05 (frozen), ECO of the flow that lands this row
     - repair on extracted wires, new route, GDS and the whole sign-off (slack open)
     - +8.4 (sign-off, extracted)
     - 0
     - -7.1 (sign-off, extracted)
     - 0
     - 0 router violations; 0 DRC markers judged
     - 28,179
   * - rel-4919ff9
     - commit c02ff05 (frozen), flow of commit 4919ff9 on the 2:1 outline
     - GDS with a converged route; flow timing after global route
     - +1.3
     - 0
     - +3.1
     - 0
     - 0 router violations
     - 24,973 (synthesis)
   * - rel-4919ff9, eco variant
     - commit c02ff05 (frozen), ECO of commit 383d258
     - scan_en repair in shift, repair on extracted wires, new route, GDS and the whole sign-off
     - -11.8 (sign-off, extracted)
     - -16.2
     - +0.9 (sign-off, extracted)
     - 0
     - 0 router violations; 0 DRC markers judged
     - 28,042
   * - rel-4919ff9, vt variant
     - commit c02ff05 (frozen), vt stage of commit 78b5066
     - four threshold-voltage swaps, GDS and the whole sign-off (the hand-off database)
     - +15.9 (sign-off, extracted)
     - 0
     - +0.9 (sign-off, extracted)
     - 0
     - 0 router violations; 0 DRC markers judged
     - 28,042
   * - vtleaf-4919ff9
     - commit c02ff05 (frozen), eco database of rel-4919ff9, vt stage with a clock leaf step (before commit 57b943d)
     - clock leaf drivers one threshold voltage faster, GDS, sign-off clocks check only
     - +27.0 (flow, internal paths)
     - 0
     - +0.9 (flow, extracted)
     - 0
     - not judged
     - 28,042
   * - rel-c4e319a
     - commit c02ff05 (frozen), base stages of rel-4919ff9, ECO and vt stage of commit c4e319a
     - clock leaf drive and scan_en repair, repair on extracted wires, new route, GDS, the whole sign-off and the own checks
     - +14.3 (sign-off, extracted)
     - 0
     - +1.1 (sign-off, extracted)
     - 0
     - 0 router violations; 0 DRC markers judged
     - 28,037
   * - rel-fdf8337
     - commit c02ff05 (frozen), flow of commit c4e319a, in a clean clone of commit fdf8337
     - ``make signoff`` from an empty build folder: every stage, the whole sign-off and the own checks, beside it
       the release bars and ``make views`` (the release run; databases equal to rel-c4e319a)
     - +14.3 (sign-off, extracted)
     - 0
     - +1.1 (sign-off, extracted)
     - 0
     - 0 router violations; 0 DRC markers judged
     - 28,037
   * - eco-length-1
     - RTL of release 1.1 (commit c02ff05 with eco/rtl.patch), ECO flow before commit 0d2709e, on a rebuild of
       release 1.0 in a clean clone of commit 6f6c851 (databases equal to rel-fdf8337)
     - patch, legalization and repair of the ECO (flow variant length); the detailed route stopped on DRT-1231
       twice, and its retry in a third make was stopped in its second iteration when the sign-off equivalence
       check, tried on the repaired database, failed on 481 registers (the patch was not equivalent)
     - +20.5 (flow, estimates on new nets)
     - 0
     - +6.0 (flow, estimates on new nets)
     - 0 (global route of the placed patch)
     - not routed
     - not measured
   * - eco-length-2
     - RTL of release 1.1, ECO flow of commit 3ab0e77 (every match proved), on the release 1.0 database of
       eco-length-1
     - patch (equivalence and frozen checks passed on its output), legalization, repair; the route's retry
       stopped on DRT-1231 at two other released scan enable pins in its third iteration
     - +20.5 (flow, estimates on new nets)
     - 0
     - +6.0 (flow, estimates on new nets)
     - 0 (global route of the placed patch)
     - not routed (12,795 router violations after the second iteration)
     - not measured
   * - eco-length-3
     - as eco-length-2, route of commit df417b0 (scan enable nets routed again too)
     - patch kept, legalization and repair again (same figures); the route passed 70% of its first iteration
       without DRT-1231 and was stopped there by hand
     - +20.5 (flow, estimates on new nets)
     - 0
     - +6.0 (flow, estimates on new nets)
     - 0 (global route of the placed patch)
     - not routed
     - not measured
   * - eco-length-4
     - as eco-length-3
     - placement and repair of eco-length-3 kept; the route stopped on DRT-1231 at a released flop's D pin on a
       kept net in its third iteration (13,449 violations after the second); its retry was stopped by hand
     - +20.5 (flow, estimates on new nets)
     - 0
     - +6.0 (flow, estimates on new nets)
     - 0 (global route of the touched nets)
     - not routed
     - not measured
   * - eco-length-5
     - as eco-length-4, route of commit 71f37e7 (every signal net, 12 threads)
     - placement and repair again (same databases by sha1); the detailed route fell to 1,861 violations in nine
       iterations and was stopped by hand as not converging
     - +20.5 (flow, estimates on new nets)
     - 0
     - +6.0 (flow, estimates on new nets)
     - 0 (global route of the 7,540 new nets)
     - not routed (1,861 router violations after the ninth iteration)
     - not measured
   * - eco-length-6
     - as eco-length-5, with the new cells placed globally at a target density of 0.70 and padded, and every
       wire removed before the global route
     - placement, repair and the route step's global route of all 150,360 nets (``make eco-length-grt``); the
       detailed route that followed ended iteration 0 at 50,095 violations (70,446 in eco-length-5) and was
       stopped by hand halfway through iteration 1
     - +5.3 (flow, estimates on new nets)
     - 0
     - +6.0 (flow, estimates on new nets)
     - 0 (global route of every net, 28.78% of the resources)
     - not routed (37,233 router violations halfway through the second iteration)
     - not measured
   * - eco-length-7
     - as eco-length-6
     - the detailed route of every net to its end (0 violations after five iterations, 91.7 min), extraction,
       threshold-voltage swaps, fill and GDS; hold missed at FF on the extracted wires, at new registers on one
       crowded clock leaf (99 ps of wire to its farthest clock pin)
     - +5.1 (flow, extracted, after 425 swaps; -101.4 before)
     - not measured
     - -46.7 (flow, extracted)
     - 0 (global route of every net)
     - 0 router violations
     - not measured
   * - eco-length-8
     - as eco-length-7, with the clock step in a first form that routed the changed nets alone again,
       around the kept wires
     - 457 new registers on nearer leaves and 100 delay buffers; the route stopped on DRT-1231 at two
       released pins of kept nets in its third iteration and was stopped by hand
     - -101.4 (flow, before swaps)
     - not measured
     - +4.8 (flow, estimates on the changed nets)
     - not measured
     - not routed (1,754 router violations after the second iteration)
     - not measured
   * - eco-length-9
     - as eco-length-8, with every signal net routed again in the clock step, and the final step's swaps aimed at
       20 ps
     - the clock step's route of every net (0 violations after five iterations, 103.3 min), extraction, 619
       threshold-voltage swaps, fill and GDS: the ECO's database
     - +20.4 (flow, extracted, after swaps; -105.8 before)
     - not measured
     - +0.4 (flow, extracted)
     - not reported (global route of every net)
     - 0 router violations
     - not measured
   * - eco-length-10
     - release 1.0 rebuilt (equal by sha1 to rel-fdf8337), then the combined release 1.1 patch (length and register
       file) with the patch's register pairing, the leaf choice at placement and the new-net slew pass
     - patch, placement, repair (the first stopped on RSZ-3006 and ran again), route of every net, the post
       step's second route after a 1.5 ps hold miss, 372 threshold-voltage swaps, fill and GDS; its sign-off was
       stopped after 31 min with slack (hold in shift across clocks) and equiv (u_regs.data_check) failed
     - +21.9 (flow, extracted, after swaps; -47.5 before)
     - not measured
     - +1.4 at FF (flow, extracted); -175.7 in shift at SS (sign-off)
     - 0 (placement's global route)
     - 0 router violations
     - not measured
   * - eco-length-11
     - as eco-length-10, with every unchanged endpoint proved, new registers chained by clock and the post step's
       hold swaps (commits 16ed30a and db2d68f)
     - patch, placement, repair, route of every net, post step with 2 hold swaps and the wires kept, 496
       threshold-voltage swaps, fill and GDS; the recording sign-off failed only the goal cells_resized (508 against 500, now 650); --release: SIGNOFF PASS
     - +24.0 at SS (sign-off); +24.5 (flow, extracted, after swaps; -35.8 before)
     - not measured
     - +3.3 at FF, +7.9 at SS (sign-off)
     - 0 (placement's global route)
     - 0 router violations
     - not measured
   * - rel-b4f2daa
     - commit c02ff05 (frozen) for release 1.0, in a clean clone of commit b4f2daa
     - first make of the release run of both releases: ``make vt NUM_CORES=12`` from an empty build folder, every
       stage of release 1.0 to its vt database (databases equal by sha1 to rel-fdf8337); the build folder was lost
       before the second make (``make signoff``, the ECO and both sign-offs), which was not run
     - as rel-fdf8337 (same database; no sign-off run)
     - as rel-fdf8337
     - as rel-fdf8337
     - 0
     - 0 router violations
     - 28,037
   * - rel-b609a21
     - commit c02ff05 (frozen) for release 1.0, in a clean clone of commit b609a21
     - release run of both releases started again: ``make vt NUM_CORES=12`` from an empty build folder to the base
       route (databases to ``5_route.odb`` equal by sha1 to rel-fdf8337), stopped at the start of the ECO stage;
       the rest of the release run not run yet
     - as rel-fdf8337 (same database to the base route)
     - as rel-fdf8337
     - as rel-fdf8337
     - 0
     - 0 router violations
     - 28,037

The test and sizing runs of release 1.1 have records of their own beside this file: eco-long-tokens (the
long-token test on the RTL of both releases), eco-tests (the register-file tests on the RTL of both releases),
eco-size (the patched synthesis against the released one) and interface-figures (simulations that give figures of
the interface document).
