ECO route with the scan enable nets, to its stop
================================================

The route of run eco-length-3 ran again, to its end: ``make eco-length
LENGTH_CORES=8`` from 21:43:30, in the same clone and build folder, with the
flow of commit df417b0 (the ECO files of commit 15bb955). The placement and
repair stamps of run eco-length-3 were up to date, so the make started at
the route step with 5_8_eco_length_repair.odb of that run. It reported::

  eco_length: 7540 cells added, wires of 4594 released nets removed, 12134 nets to route (1148 scan enable nets among them)

The global route of the touched nets had no overflow (7,540 nets routed,
123,532 um, 4.08% of the resources used). Pin access took 5 min 3 s and
4 min 18 s. The detailed route at 8 threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - minutes
     - violations after it
     - router peak (MB)
   * - 0
     - 38.3
     - 62,255
     - 46,821
   * - 1
     - 40.4
     - 13,449
     - 46,821
   * - 2
     - stopped after 40%, about 16 minutes in (12,744 violations at 40%)
     -
     -

Iteration 2 stopped at 23:28 on a released flop's data pin, on a net that
the ECO had not touched and whose wires it kept::

  [ERROR DRT-1231] Pin u_order.g_entry\[54\].stored_tag\[1\]$_DFF_P_/D does not have access point

So routing every scan enable net again removed the scan enable pins from
the stops, and the next stop came at another kind of pin. The make's
retry (12,135 nets, 4,595 released wires removed) began its pin access
and was stopped by hand at 23:41, just after its first iteration began,
because each retry costs a whole route and had moved the stop each time.

The six stopped routes of runs eco-length-1 to eco-length-4 named five
pins. Three of them (scan enable pins of g_lane[5], g_lane[11] and
u_xbar) were looked up in the repaired database: two have no ECO cell
within 2 um, so new neighbours do not explain the stops. What the six stops share is a released pin on a
net whose released wires were kept, met in a later pass of the router.

The route now takes every signal net from the new global guides, as
release 1.0's own ECO did, at 12 threads (eco/eco.mk,
ECO_LENGTH_REROUTE_ALL and LENGTH_ROUTE_CORES; run eco-length-5).
