Clock leaves chosen again, with a route of the changed nets only
================================================================

``make eco-length-clock LENGTH_CORES=8 LENGTH_ROUTE_CORES=12`` ran from
06:12 on 28 December on the routed database of run eco-length-7, with a
first form of flow/scripts/eco_length_clock.tcl that routed only the nets
whose pins it changed, around the kept wires. It was stopped by hand at
07:20.

The step extracted the routed database in a session of its own and then
read::

  eco_length_clock routed: slow setup -101.4 ps hold -15.1 ps, fast setup 211.0 ps hold -49.9 ps
  eco_length_clock: 2102 leaves in 251 trees, at most 20 released sinks on a leaf
  eco_length_clock: 457 new registers on another leaf, 282 leaves changed, 0 left over 30.0 um for want of a nearer leaf with room
  eco_length_clock leaves chosen again: slow setup -101.4 ps hold 1.1 ps, fast setup 210.8 ps hold -16.4 ps
  hold round 1: 99 endpoints below 6 ps (macro inputs 21.0 ps), 100 delay buffers, 1 short of setup room
  hold round 2: 1 endpoints below 6 ps (macro inputs 21.0 ps), 0 delay buffers, 1 short of setup room
  eco_length_clock hold pass: slow setup -101.4 ps hold 10.2 ps, fast setup 210.8 ps hold 4.8 ps
  eco_length_clock: 100 delay buffers added, 480 nets to route, wires of 380 removed

These figures are the flow's view: the route's extracted wires, placement
estimates on the 480 changed nets. Moving the new registers to nearer
leaves took the worst hold at FF from -49.9 ps to -16.4 ps before any
buffer; the setup miss at SS is on other paths and is left to the final
step's threshold-voltage swaps, as in run eco-length-7.

The detailed route (12 threads) around the kept wires:

- iteration 0: 4,485 violations, 22.5 min, router peak 47,695 MB (the
  router worked over the whole die although 480 nets were open)
- iteration 1: 1,754 violations, 24.1 min
- iteration 2, 40% in: DRT-1231 at
  ``g_lane[1].u_lane.u_tokens.g_entry[3].stored[18]$_DFF_P_/SE`` and
  ``u_xbar.g_stage[6].g_slot[0].stored[48]$_DFF_P_/SI``, released pins of
  nets that the step had not changed and whose wires it kept

That is the seventh route around kept wires to stop on DRT-1231 at a
released pin of a kept net (runs eco-length-1 to eco-length-4 stopped six).
Such a stop had always come back at another pin after the named nets were
routed again, so the run was stopped by hand instead of retried, and the
step now routes every signal net again from new guides, as the route step
does (run eco-length-9).
