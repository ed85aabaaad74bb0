ECO route of every net to its end, and the clock leaves it showed up
=====================================================================

``make eco-length LENGTH_CORES=8 LENGTH_ROUTE_CORES=12`` ran from 04:10:21
on 28 December in the clone and build folder of run eco-length-6, with the
flow of commit 441c115 (the same as eco-length-6). The placement and repair
stamps were up to date (5_7_eco_length_place.odb sha1
685226dc9e44c743653b5f1cc9df785825c98e27, 5_8_eco_length_repair.odb sha1
059aa720e2849eb7face45af4cf4600c5a307ad6), so it began at the route step. It
ended with exit status 0 at 06:07:09 (1 h 56 min 48 s, 48,685,788 KB peak
resident size).

Route
-----

The route step's global route of all 150,360 nets gave the figures of run
eco-length-6 (no overflow, 28.78% of the resources). The detailed route of
150,385 nets at 12 threads repeated eco-length-6's iteration 0 and the first
half of iteration 1 to the violation, and then converged:

.. list-table::
   :header-rows: 1

   * - iteration
     - this run
     - eco-length-5 (old guides)
     - release 1.0's own ECO
   * - 0
     - 50,095 (22.1 min)
     - 70,446
     - 45,497
   * - 1
     - 6,479 (32.1 min)
     - 12,717
     - 5,213
   * - 2
     - 4,729 (23.5 min)
     - 10,097
     - 3,743
   * - 3
     - 128 (11.5 min)
     - 3,290
     - 105
   * - 4
     - 6 (2.4 min)
     - 2,708
     - 1
   * - 5
     - 0
     - 2,403 (stopped after iteration 8 at 1,861)
     - 0

The detailed route took 91.7 min (router peak 47,545 MB), against 83.7 min
for release 1.0's ECO. It ended at 1,012,601 um of wire and 1,704,335 vias.

The frozen and goals checks of the ECO's sign-off configuration
(``signoff run signoff/hualien_lex_eco.toml --only frozen,goals``, on the
routed database in a scratch folder) passed frozen and counted cells_added
7,551, cells_removed 657, cells_resized 42, cells_moved 0 and
nets_rerouted 87,339: every signal net was routed again, and 87,339 of them
came out different from release 1.0. The goals check failed on
nets_rerouted (at most 20,000, set for a route of the touched nets alone)
and on the bench and die figures, which that run did not measure.

Timing on the extracted wires
-----------------------------

The final steps extracted the routed database and ran the threshold-voltage
swaps::

  eco_vt before: slow setup -101.4 ps hold -15.1 ps, fast setup 211.0 ps hold -49.9 ps
  clock leaf: clkbuf_leaf_414_clk_core_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, slowest sink 310.5 to 305.3 ps
  eco_vt: 35 clock pins over 70.0 ps at the slow corner
  eco_vt: 425 cells one flavour faster
  eco_vt after: slow setup 5.1 ps hold -5.9 ps, fast setup 215.0 ps hold -46.7 ps

Fill, the final report and the GDS followed, but this database is not the
ECO's result: the repair had read +5.3 ps of setup at SS and +6.0 ps of hold
at FF on placement estimates, and the routed wires missed hold by up to
46.7 ps.

Cause
-----

A timing run on the final database (flow constraints, the route's SPEF)
found 22 hold misses at FF and 2 at SS, all at the reorder bank's forward
data and scan read data, and all on one clock leaf. The worst::

  clkbuf_leaf_414_clk_core_regs/Y (BUFx12_ASAP7_75t_SL)   49 sinks  68.69 fF
  u_reorder.forward_data[218]$_DFF_P_/CLK                  slew 298.87 ps, wire 99.41 ps
  slack (VIOLATED) -46.73

An odb count of the leaf nets of release 1.0 and of this database:

- clknet_leaf_414_clk_core_regs had 14 sinks within 5 um of its driver in
  release 1.0, and here 49, spread over y = 16.2 to 130.1 um: 35 new
  registers hang on it, 21 of them 50 to 160 um from the driver (Manhattan
  distance between cell origins)
- clknet_leaf_510_clk_core_regs: 14 sinks in release 1.0, 42 here
- the leaves of the register trees (clknet_leaf_*) have at most 17 sinks
  in release 1.0; here 20 of them have 18 to 49
- new registers at 50 um or more from their leaf driver: those 21, all on
  leaf 414 (released registers: 4, on other leaves)

The patch hangs each new register on the leaf of the released register
nearest to it in name and puts it beside that register. That crowds the
leaves of registers whose neighbours in name are new (the reorder bank's
forward data bits 216 to 222, 88 to 94 and 152 to 158 all took one leaf
through the names of bits 15 to 60). The global placement of run eco-length-6
then moved the new registers towards their fan-in, away from the leaf, and
the repair read those leaf nets on placement estimates: the route took 99 ps
where the estimate had little. The 101 ps setup miss at SS before the swaps
is at the reorder bank's write data and the crossbar's arbiters, paths that
the patch touched, and was not traced further here.

Fix
---

A new step between route and final, ``eco-length-clock``
(flow/scripts/eco_length_clock.tcl), works on the routed database: each new
register farther than 30 um from its leaf driver, or on a leaf with more
sinks than any leaf has of released registers (20, counting the leaves of
the gated clocks too), moves to the nearest leaf of the
same tree with room; the flow's hold pass runs on the route's extracted
wires with placement estimates on the changed nets, and the block is
routed again (runs eco-length-8 and eco-length-9). The swaps of the final step now aim at 20 ps
of setup at SS (ECO_LENGTH_VT_MARGIN), since release 1.0's flow view read
setup at SS 9.6 ps above sign-off's.
