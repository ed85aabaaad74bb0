Clock step with every net routed again, final steps and sign-off
================================================================

``make eco-length-clock LENGTH_CORES=8 LENGTH_ROUTE_CORES=12`` ran from
07:20:03 on 28 December on the routed database of run eco-length-7, with
flow/scripts/eco_length_clock.tcl as committed with this record (every
signal net loses its wires before the global route). It ended with exit
status 0 at 09:18:37 (1 h 58 min 22 s, 48,750,400 KB peak resident size).
``make eco-length`` then ran the final steps from 09:18:37 to 09:38:57
(20 min 20 s).

Clock step
----------

Extraction of the routed database, the choice of leaves and the hold pass
repeated run eco-length-8 line for line (457 new registers on another leaf,
282 leaves changed, 100 delay buffers, hold in the flow's view +10.2 ps at
SS and +4.8 ps at FF). The step then removed the wires of all 150,360
signal nets, routed them globally and in detail at 12 threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
     - eco-length-7
   * - 0
     - 49,662
     - 25.0 min
     - 50,095
   * - 1
     - 6,593
     - 35.3 min
     - 6,479
   * - 2
     - 4,898
     - 25.8 min
     - 4,729
   * - 3
     - 149
     - 14.4 min
     - 128
   * - 4
     - 6
     - 2.5 min
     - 6
   * - 5
     - 0
     -
     - 0

The detailed route took 103.3 min (router peak 47,608 MB) and ended at
1,012,327 um of wire and 1,705,809 vias. 5_9_eco_length_clock.odb has sha1
731fc0341b16aed41878da91688141ddeb8ea273.

Final steps
-----------

Extraction of the new route, then the threshold-voltage swaps at the new
20 ps target::

  eco_vt before: slow setup -105.8 ps hold 12.1 ps, fast setup 215.5 ps hold 0.4 ps
  eco_vt: 0 clock pins over 70.0 ps at the slow corner
  eco_vt round 0: 579 setup endpoints under 20 ps, 579 swaps
  eco_vt round 1: 33 setup endpoints under 20 ps, 32 swaps
  eco_vt round 2: 5 setup endpoints under 20 ps, 5 swaps
  eco_vt round 3: 3 setup endpoints under 20 ps, 3 swaps
  eco_vt: 619 cells one flavour faster
  eco_vt after: slow setup 20.4 ps hold 12.1 ps, fast setup 227.3 ps hold 0.4 ps

Against run eco-length-7, no clock pin is over the slew margin any more and
the worst hold at FF went from -46.7 ps to +0.4 ps in the flow's view (on
the route of this step, which moved the extracted hold at FF from the hold
pass's +4.8 ps to +0.4 ps). Fill, the final report and the GDS followed;
6_final.odb has sha1 38f0d230cd50e850d758aa4078b5ac65607293c6.
