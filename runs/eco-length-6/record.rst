ECO with the new cells spread, judged at global route
=====================================================

The flow of the commit that carries this record changes the two steps that
run eco-length-5 pointed at (its record, section Cause):

- place: a global placement of the new cells alone, every released cell
  locked, at a target density of 0.70, then legalization with one free site
  kept on either side of each new cell (eco/eco.mk, ECO_LENGTH_DENSITY and
  ECO_LENGTH_PAD_SITES; the padding holds in the repair's legalizations too)
- route: every signal wire is removed before the global route, so that all
  nets get new guides together

``make eco-length-grt LENGTH_CORES=8 LENGTH_ROUTE_CORES=12`` ran from
02:18:01 on 28 December, in the clone and build folder of run eco-length-5
(the patch of run eco-length-2 kept), and took 12 min 49 s at a peak of
5,837,704 KB.

Placement
---------

The global placement ended at iteration 397 (overflow 0.099). Legalization
then moved the new cells by 5,806 um in all, at most 9.2 um (11,166 um and
11.4 um in run eco-length-2). The global route of the new nets at placement
needed 56,803 um and 1.75% of the resources (113,754 um and 3.77% before),
with no overflow. 5_7_eco_length_place.odb has sha1
685226dc9e44c743653b5f1cc9df785825c98e27. Placed timing, as before::

  eco_length placed: slow setup -15.2 ps hold -55.7 ps, fast setup 262.7 ps hold -46.7 ps

Repair
------

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - what it did
   * - first repair
     - +5.7
     - -8.5
     - -11.0
     - repair_design: 222 buffers in 83 nets, 26 cells resized; repair_timing: 23 buffers, 52 cells resized
   * - 21 released cells back to their released width, setup pass 1, legalized
     - -0.6
     - -55.7
     - -46.7
     - 23 buffers, 40 flavour swaps
   * - setup pass 2, legalized
     - +5.3
     - -55.7
     - -46.7
     - 41 flavour swaps
   * - hold pass 1 on the extracted tree, legalized
     - +5.3
     - +18.0
     - +6.0
     - 527 + 10 delay buffers for 323 endpoints below 6 ps

The repaired database (sha1 059aa720e2849eb7face45af4cf4600c5a307ad6) has
7,551 cells that release 1.0 does not have, and no setup, hold, slew or
capacitance endpoint below 0 ps in the flow's view. Setup at SS is 15.2 ps
less than in run eco-length-2 (+5.3 against +20.5 ps), just above the
repair's 5 ps margin; the flow's view estimates the new nets' wires.

Global route of every net
-------------------------

With every signal wire removed, the route step's global route of all
150,360 nets took 32 s, with no overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - this run
     - release 1.0's own ECO (eco variant)
   * - M2
     - 57.06%
     - 55.93%
   * - M3
     - 49.58%
     - 47.58%
   * - all layers
     - 28.78% (1,306,825 um)
     - 26.57% (1,211,436 um)

Release 1.0's ECO routed clean from a global route with 2.2 points less of
the resources used.

Detailed route (started, not finished)
--------------------------------------

``make eco-length LENGTH_CORES=8 LENGTH_ROUTE_CORES=12`` followed at 02:33,
with the placement and repair stamps up to date, so it began at the route
step::

  eco_length: 7551 cells added, wires of 142809 released nets removed, 150385 nets to route (1151 scan enable nets among them)

Pin access took 2 min 22 s and 2 min 32 s. Against run eco-length-5, at the
same thread count:

.. list-table::
   :header-rows: 1

   * - point of the detailed route
     - eco-length-5
     - this run
   * - iteration 0, 50%
     - 15,138
     - 9,735
   * - iteration 0, 90%
     - 41,578
     - 26,190
   * - end of iteration 0
     - 70,446 (26.4 min)
     - 50,095 (24.6 min, router peak 46,469 MB)
   * - iteration 1, 50%
     - 54,181
     - 37,233 (14.9 min in)

Release 1.0's own route and its ECO's route ended iteration 0 at 45,832 and
45,497. The run was stopped by hand at 03:21, halfway through iteration 1,
to land within the six-hour window; the stamps of placement and repair
stand, so the next ``make eco-length`` in this build folder starts at the
route step. Whether it converges is not known.
