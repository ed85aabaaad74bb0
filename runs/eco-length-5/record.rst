ECO route of every signal net (stopped, not converging)
=======================================================

After run eco-length-4, the route step took every signal net again
(commit 71f37e7: ECO_LENGTH_REROUTE_ALL=1, the route at 12 threads):
``make eco-length LENGTH_CORES=8 LENGTH_ROUTE_CORES=12
ECO_LENGTH_REROUTE_ALL=1`` from 23:43:30, in the same clone and build
folder.

A comment in flow/scripts/eco_length.tcl had changed, so placement and
repair ran again. They gave the figures of runs eco-length-2 and
eco-length-3 and the same databases: 5_7_eco_length_place.odb sha1
afde1abacf0171ceb31de0ea63645152f6e5fb10 and 5_8_eco_length_repair.odb
sha1 2ef5a56d1575e6b76aff8120569eb2287aed5ee6, as in run eco-length-3. At
8 threads the two steps repeat exactly.

The route step reported::

  eco_length: 7540 cells added, wires of 142809 released nets removed, 150374 nets to route (1148 scan enable nets among them)

The step ran its global route before it removed the released wires. So
only the 7,540 nets without wires got new guides (no overflow, 4.08% of the
resources), routed around the released wires as blockages. The released
nets kept the guides of release 1.0, stored in the database (1,668,695
guides in all). Pin access took 3 min 14 s and 3 min 8 s. Detailed route at
12 threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - minutes
     - violations after it
   * - 0
     - 26.4
     - 70,446 (router peak 46,069 MB)
   * - 1
     - 35.5
     - 12,717
   * - 2
     - 23.5
     - 10,097
   * - 3
     - 14.9
     - 3,290
   * - 4
     - 6.7
     - 2,708
   * - 5
     - 6.8
     - 2,403
   * - 6
     - 6.8
     - 2,174
   * - 7
     - 5.6
     - 2,006
   * - 8
     - 8.0
     - 1,861

Release 1.0's own route went from 45,832 violations to 5,213, 3,743, 105,
1 and 0. This one fell by 7 to 11% in each of the iterations from 4 to
8, with about two of the 12 threads busy. In iteration 5 most of the 2,403
were on M2 to M4: end-of-line keep-out 369, 240 and 339, shorts 280, 169
and 132. It was stopped by hand at 02:17, in iteration 9, as not converging.
The router writes its marker report only at its end, so there is no marker
map of this run.

Cause
-----

Two causes were found in the database. Neither was shown to cause the
markers, since there is no marker map:

- The guides did not fit together. The released nets followed release
  1.0's guides, which know nothing of the 7,540 new nets. The new nets'
  guides went round released wires that were then removed.
- The new cells pack the free space. The patch places each new cell at the
  mean place of the cells that it connects to, and legalization fills the
  free sites nearest to it. Cell area in 5 x 5 um squares of the placed
  database (5_7_eco_length_place.odb, fillers and taps left out), against
  the squares without ECO cells:

  .. list-table::
     :header-rows: 1

     * - cell area in the square
       - squares with ECO cells over 5% of it
       - squares without
     * - 70 to 80%
       - 93
       - 87
     * - 80 to 90%
       - 37
       - 12
     * - 90% and more
       - 2
       - 2

  Of 53 squares at 80% and more, 39 hold ECO cells. In the repaired
  database the densest squares with ECO cells hold up to 1,173 pins on
  25 um2, against 600 to 700 in the densest squares without.

Trials of the placement, each only to the placement's global route, at 3
threads in a scratch folder (the patch of eco-length-2 as input):

.. list-table::
   :header-rows: 1

   * - placement of the new cells
     - legalization moves (total, max)
     - squares at 80% and more with ECO cells
     - global route of the new nets
   * - legalization only (as in eco-length-2 to 5)
     - 11,166 um, 11.4 um
     - 39
     - 113,754 um, 3.77% of the resources, no overflow
   * - legalization, one free site kept on each side of a new cell
     - 13,512 um, 13.2 um
     - 29
     - 116,572 um, 3.87%, no overflow
   * - global placement of the new cells at a target density of 0.70 with
       every released cell locked, then the padded legalization
     - 5,806 um, 9.2 um
     - 25
     - 56,803 um, 1.75%, no overflow

In all three trials the placed timing was the same (slow setup -15.2 ps,
hold -55.7 ps, fast hold -46.7 ps, before repair).

The flow now does both (run eco-length-6). The place step places the new
cells globally, with one free site kept on either side, and legalizes them.
The route step removes every signal wire before its global route, so that
all nets get new guides together.
