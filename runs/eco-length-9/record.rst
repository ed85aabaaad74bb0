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

Own checks on the ECO database
------------------------------

Run from 09:38:57 by make in the same clone, beside the sign-off run below
(``make check-final-eco scan-shift-eco scan-capture-eco pin-order-eco
long-tokens LENGTH_CORES=2``, one after another); each passed:

- check_floorplan: 16 chains of 1,633 to 1,663 flops; check_vt: 151,025
  cells, SLVT 15,091 (10.0%)
- scan shift: 16 chains shift 1,727 cycles
- scan capture: 26,574 scan flops in 16 chains, 2,983 and 3,385 flops
  changed at the capture edge, 0 unknown (635 s)
- east pin order: 307 east pins as in release 1.0
- long-token test on the patched RTL: BENCH PASS

frozen-except-eco (657 names) and reset-xcheck-eco (PASS) ran by their
recipes' commands, outside make, at 07:36 in the same clone.

Sign-off
--------

``signoff run signoff/hualien_lex_eco.toml --record -j 12 --out
build/signoff-eco-rec2`` from 09:39 on 6_final.odb. Electrical failed::

  FAIL  electrical   16 of 19 items passed, 1165 s
        fail slew/func/SS: 133 pins over; worst eco_length_cell_7529/A1 0.396 ns (at most 0.32), eco_length_cell_7979/A2 0.3959 ns (at most 0.32)
        fail slew/bist/SS: 133 pins over; (the same pins)
        fail slew/shift/SS: 133 pins over; (the same pins)

An odb count of those pins' nets (scratch script on 6_final.odb): 28 nets,
23 of them driven by new AO32x1_ASAP7_75t_R cells with four loads each, 2
by new AO21x1 cells, 2 by scan flops (SDFHx1, one new) and 1 by a released
AOI21x1. The repair read these nets on placement estimates and met its slew
margin there; the routed wires are longer. Nothing in the final steps
repairs slew: the threshold-voltage swaps are for setup and clock pins.

Slack from the same run's timing reports (worst, ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, bist (release 1.0)
     - +14.3
     - +139.3
     - +211.5
     - +12.3
     - +7.1
     - +1.1
   * - func, bist (this run)
     - +13.5
     - +155.1
     - +220.0
     - +12.1
     - +7.9
     - +4.0
   * - shift (release 1.0)
     - +877.4
     - +993.9
     - +1,057.0
     - +12.3
     - +7.1
     - +1.1
   * - shift (this run)
     - +875.7
     - +992.7
     - +1,056.2
     - +12.1
     - +7.9
     - +4.0

Release 1.0's hold figures are the worst over all modes (release 1.0's
targets table, run rel-fdf8337). The flow's view read setup at SS 6.9 ps above sign-off's (+20.4 against
+13.5 ps) and hold at FF 3.6 ps below it (+0.4 against +4.0 ps).
