Run eco-length-10: the combined release 1.1 patch on a rebuilt release 1.0
===========================================================================

Release 1.0 rebuilt
-------------------

In a clean clone of commit f9cbe3a (the ECO files of later commits copied in
as they were written, none of them an input of release 1.0's stages) with an
empty build folder, ``make vt NUM_CORES=12`` ran from 21:31 to 02:15 (4 h 43
min, peak resident 48,976,868 KB, with eco-synth and short simulations beside
it at the start). Its databases equal those of the release run rel-fdf8337 by
sha1, so release 1.0 still rebuilds unchanged:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - sha1, this rebuild and rel-fdf8337
   * - base/5_route.odb
     - 62799a7df0f3d48a47a0d457712adb2f2153b5d4
   * - vt/6_final.odb
     - 8f276db2a17c31db5e8a0f8a844afe78a7db6440
   * - vt/6_final.v
     - daa0daf8e18f6e3b944c6d108edeff54eee7ae01
   * - vt/6_final.def
     - 4934efe05aad42b62d6024cf3831d4b0bdb278be

``make eco-synth LENGTH_CORES=8`` synthesized the patched copy (eco/rtl.patch
and eco/regs.patch) in 7 min 16 s.

Patch
-----

The first patch took every register whose name the released database lacks
as new::

  eco_length_patch: 1156 registers and 7462 cells added, 2805 cells removed,
  2149 endpoints, 993 released pins rewired, 5609 released nets touched

Synthesis had merged the equal bg_q registers of all BIST collars under the
name of lane 7's collar, where release 1.0 kept that of reorder bank 0, so
the patch treated the shared background select as a new register, and every
collar's data and all 768 SRAM input pins behind it as changed (512 stack
and 256 reorder bank pins rewired, 1,134 BUFx2 and 777 AO21x1 removed). The
41 AHB response flops of the register file came out with another Yosys type
suffix ($_SDFFE_PP0P_ for $_SDFFE_PN0P_), since their reset is now the OR
of two stages. That repair was stopped in its setup passes.

The patch now pairs such registers with their released namesakes (commit
0c7eef5, doc/plan.rst section ECO)::

  eco_length_patch: round 6: 4050 matched nets, 0 proved now, 0 not proved
  eco_length_patch: 1114 registers and 6427 cells added, 763 cells removed,
  1305 endpoints, 191 released pins rewired, 4738 released nets touched

42 registers pair as renamed: bg_q, ahb_hrdata[31:0], ahb_hreadyout,
ahb_hresp, data_word[4:0], data_write and error_first. The 1,114 new
registers are the 1,108 of the length and held_lanes[4:0] and cfg_armed.

Placement
---------

The leaf choice at placement moved 460 new registers to another leaf (279
leaves changed, 4 left over 30 um with no nearer leaf with room). Global
route of the placed database: no overflow. Placed, in the flow's view:
setup -4.2 ps at SS, hold -55.7 ps at SS and -49.6 ps at FF, 291 slew and 1
capacitance misses on estimates.

Repair
------

The first repair with the new-net slew pass stopped on RSZ-3006: it held
every released cell, and a buffer could not go in front of the held D pin
of u_reorder.wdata_q[31]. The pass now holds only the nets without a new
cell (commit 8d46d51). Before the stop, setup at SS was +36.4 ps after the
two setup passes.

The second repair (placement again first, the same database by sha1,
36c3fb00ae057cdb573eaccc4584605646b3a352) ended in 16 minutes::

  eco_length setup pass 2: slow setup 36.4 ps hold -55.7 ps, fast setup 281.4 ps hold -49.6 ps
  [WARNING FLW-0973] eco_length slew pass: 15 released cells resized, put back to their width
  eco_length slew pass: slow setup 36.4 ps hold -42.9 ps, fast setup 281.4 ps hold -50.7 ps
  eco_length hold pass 1: slow setup 36.4 ps hold 18.0 ps, fast setup 281.4 ps hold 6.0 ps
  eco_length repaired: 0 setup and 0 hold endpoints below 0 ps, 0 slew and 0 capacitance misses

The slew pass inserted 386 buffers in 177 nets and resized 69 cells. The
repaired database (sha1 245e9ec429cf1e8975e7e3d47633724b72a34b52) holds
8,753 cells that release 1.0 does not have: the patch's 1,114 registers and
6,427 other cells, 588 hold buffers, 604 slew and wire buffers and 20 setup
buffers. The [[goal]] cells_added of signoff/hualien_lex_eco.toml, set at
8,000 from the length alone (7,551, run eco-length-7), now allows 9,000, with
that reason in the configuration.

The route step (every signal net, 12 threads) started at 03:07.

Route and post step
-------------------

The route of every signal net converged: violations after each iteration
51,332, 6,906, 4,899, 164, 7, 4, 4, 0. The detailed route took 1 h 53 min at
12 threads, router peak 47,861 MB (5_9_eco_length_route.odb, sha1
9aafdcdd9183c0a881aab6da1deaec58c04e0ec7).

The post step read the extracted wires::

  eco_length_post routed: slow setup -31.3 ps hold 8.0 ps, fast setup 243.5 ps hold -1.5 ps
  eco_length_post routed: 30 setup and 1 hold endpoints below 0 ps, 0 slew and 0 capacitance misses
  eco_length_post: 2 pins within 5% of the slew limit on 1 drivers, 1 drivers to SLVT, 0 pins over the limit after
  eco_length_post: 0 new registers on another leaf, 0 leaves changed, 7 left over 30.0 um for want of a nearer leaf with room
  hold round 1: 119 endpoints below 6 ps (macro inputs 21.0 ps), 116 delay buffers, 3 short of setup room
  hold round 2: 3 endpoints below 6 ps (macro inputs 21.0 ps), 0 delay buffers, 3 short of setup room
  eco_length_post: 116 cells added, 232 nets changed, wires of 151456 nets removed

No pin of the routed database was over the slew limit, against 133 in run
eco-length-9, so the new-net slew pass did its work. The hold miss of 1.5 ps
at FF made the step add 116 delay buffers and route every net again, but the
worst endpoint is one of the three that had no setup room for a buffer, so
the flow's figure stayed at -1.5 ps. The setup miss of -31.3 ps at SS in the
flow's view is the kind that the final step's threshold-voltage swaps mend
(run eco-length-9 went from -105.8 to +20.4 ps). A better rule for the post
step would repair hold after those swaps, or route again only when its
repair has moved the worst slack; that is not done yet. The second route
started at 05:55.

Second route, final step and sign-off
-------------------------------------

The second route converged: violations 51,780, 6,890, 5,070, 160, 39, 0,
in 2 h 0 min at 12 threads (router peak 47,742 MB). The final step read the
extracted wires and swapped 372 cells one flavour faster::

  eco_vt before: slow setup -47.5 ps hold 8.1 ps, fast setup 235.5 ps hold 1.4 ps
  eco_vt round 0: 366 setup endpoints under 20 ps, 366 swaps
  eco_vt round 1: 6 setup endpoints under 20 ps, 6 swaps
  eco_vt after: slow setup 21.9 ps hold 8.1 ps, fast setup 235.6 ps hold 1.4 ps

Fill and GDS followed. The whole ``make eco-length`` took 4 h 53 min at a
peak of 49.0 GB.

``signoff run signoff/hualien_lex_eco.toml --record -j 12`` on that database
was stopped after 31 minutes, before rtl, goals, levels, faults and record
had reported. Of the checks that reported, lock, placement, size,
structure, grid, bench (16 of 16), design, coverage, frozen (763 names
excepted), mutants, crossings, gatesim (24 of 24), power, macros, drc,
parasitics, electrical (19 of 19, no pin over the slew limit), corners, lvs,
ir, exceptions, constrained, clocks and sdc passed. Two failed:

- slack, hold in shift mode at SS, TT and FF (-175.7, -131.2 and -108.7 ps)
  on one endpoint, u_regs.held_lanes[4]/QN to u_regs.snap_err_count[0][15]/SI:
  the patch had chained the new clk_fab register ahead of a clk_core flop.
  Every other slack item passed.
- equiv: the next state of u_regs.data_check differed from the synthesized
  netlist. The patch had taken it as unchanged because its next state was
  equal on every simulation pattern; it differs only under a rare AHB write
  condition.

Both are mended in the patch (commit 16ed30a): every endpoint that the
patterns leave unchanged is proved so with ABC, and a new register joins its
chain beside a scan flop of its own clock. The post step's second route for
a hold miss that its repair did not move is replaced by hold swaps to a
slower threshold voltage (commit db2d68f). Run eco-length-11 repeats the ECO
with both.
