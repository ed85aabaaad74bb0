Trial of the 06:00 RTL
======================

The first full-size netlist was taken through the clock tree and a first
detailed route to find the long paths and the stage costs early. The RTL was a
working copy taken at 06:00, before commit c4f4aad, so its figures describe
the design of that hour and not a commit.

Synthesis gave 143,096 cells, 14,539 of them buffers, 24,706 flops and
24,926 um2 including 6,600 um2 of macros. That is about three times the
plan's first estimate of 48,000 cells, so the outline was derived from the
synthesized area (die 314.5 x 159.2 um at 52%) rather than from the estimate.

Placed timing at the slow corner was -57.5 ps in func and bist. The worst path
was combinational through the register file::

    ahb_hresp (output)   1325.00  1384.79  -59.79 (VIOLATED)

It ran from ahb_hwdata through the DEPTH_LIMIT check to ahb_hresp inside one
2.5 ns cycle with 1.1 ns taken outside on each side. The fix was in the RTL:
writes to LANE_ENABLE and DEPTH_LIMIT take one wait state, and the response
comes from flops. The worst clk_core path was the row allocation in front of
the reorder bank write data (-39.3 ps, 19 levels).

After the clock tree, fast-corner hold was -60.1 ps (TNS -14.4 ns) at the
stack macros' we_in and addr_in pins and at the first flop of each scan chain.
flow/scripts/hold_fix.tcl, sourced after the tree's timing repair, brought it
to -32.0 ps (TNS -46.5 ps) with 7,971 delay buffers; three reorder bank write
pins were left with no setup room.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ps
     - setup TNS ps
     - hold WNS ps (fast)
     - time
   * - global placement
     - -59.8
     - -2,006
     - -11.0
     - 7.6 min
   * - detailed placement
     - -57.5
     - -668
     - -11.1
     - 9.6 min
   * - clock tree
     - -44.6
     - -139
     - -60.1
     - 11.8 min
   * - hold fix
     - -44.6
     - -139
     - -32.0
     - 3 min
   * - global route
     - not reported
     - not reported
     - not reported
     - 23.7 min, 4.9 GB

A trial global route of the placed design had no overflow (M2 44%, M3 38%,
M4 24%, M6 11%). The estimated congestion map (congestion_estimate.png) shows
the hot spot in the middle band around the broadcast register.

Detailed route was started at 8 threads and stopped by hand at 80% of its
first iteration::

    Completing 80% with 31894 violations.
    elapsed time = 00:25:03, memory = 43643.57 (MB).

It had used 43.6 GB of the machine's 47 GB and still grew, so it would have
been killed and would have blocked every other job. The route stage needs a
setup with less memory before it can run on this machine. Nothing after the
first detailed-route iteration was run on this database.
