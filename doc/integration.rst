Hualien-LEX integration notes
=============================

hualien_lex is a flat ASAP7 hard block, a 16-lane JSON lexer that takes
records from the DMA block on its west edge and sends token tapes east to
the tape writer. It runs at 800 MHz on clk_core, with an AHB-Lite slave on
the 400 MHz clk_fab, memory BIST on its 20 SRAM macros and 16 scan chains.
The chip places eight copies. The ports, registers and the rules that the
DMA and the tape writer must keep are those of the Hualien-LEX interface
document, and this note adds what chip integration needs beyond them.

Figures measured on the layout come from the release run rel-fdf8337 (its
vt variant, which is the hand-off database) unless another run is named.
That run rebuilt the block from an empty build folder and gave the same
databases, byte for byte, as the earlier run rel-c4e319a.

Outline and pins
----------------

The die is exactly twice as wide (west to east) as it is tall. Its area
comes from 52% starting utilization of the frozen synthesis.

===================  ====================================================
die                  316.8 x 158.4 um (50,181 um2)
core                 312.66 x 153.9 um, 5,790 sites by 570 rows
core origin          (2.052, 2.160) um from the die's south-west corner
core inset           2.052 um west, 2.088 um east, 2.160 um south,
                     2.340 um north
===================  ====================================================

A neighbour abuts the north edge, which has no pin. Every signal pin is a
0.024 um by 0.2 um shape at the die boundary, and no pin lies within 4 um of
a die corner.

.. list-table::
   :header-rows: 1
   :widths: 16 68 16

   * - edge
     - pins
     - layer
   * - west
     - The west stream (163 pins) spread evenly, north to south:
       s_axis_tvalid, s_axis_tready, s_axis_tlast, s_axis_tuser[0] to
       [15], then for each byte k from 0 to 15, s_axis_tkeep[k] followed by
       s_axis_tdata bits 8k to 8k+7.
     - M4
   * - east
     - The east stream (307 pins) spread evenly in token order, given
       below.
     - M4
   * - south, centre
     - The AHB-Lite pins (94) in two halves around rst_fab_n, clk_fab,
       clk_core, rst_core_n, bist_start, bist_done, bist_fail, scan_mode
       and scan_en, centred on the middle of the edge.
     - M5
   * - south, spread
     - scan_in[c] and scan_out[c] side by side, near (c + 0.5)/16 of the
       die width from the west.
     - M5

South pins sit on a 0.192 um slot pitch and keep 2 um clear of the macros at
the south core edge.

East pin order
~~~~~~~~~~~~~~

The tape writer receives the east pins in the order below, counted from the
south. Each group runs from its highest bit down.

===============  ==============================================================
pins             signals
===============  ==============================================================
1 to 72          token 3: m_axis_tdata[255] to [192], m_axis_tkeep[31] to [24]
73 to 144        token 2: m_axis_tdata[191] to [128], m_axis_tkeep[23] to [16]
145 to 216       token 1: m_axis_tdata[127] to [64], m_axis_tkeep[15] to [8]
217 to 288       token 0: m_axis_tdata[63] to [0], m_axis_tkeep[7] to [0]
289 to 304       m_axis_tuser[15] to [0]
305 to 307       m_axis_tlast, m_axis_tready, m_axis_tvalid
===============  ==============================================================

``make pin-order`` reads the final layout of the vt variant, the hand-off
database, and writes ``build/flow/reports/asap7/hualien_lex/vt/east_pin_order.txt``. After two
comment lines (the generating script and target, the source database and the
die size), the file holds one row per pin with its index from the south, its
name, its layer and the x and y of its centre in um from the south-west die
corner. The file is written only when every east stream pin is on the east
edge in the order above, no other pin is there and no two pins share a
position. The script otherwise stops with the misplaced pins named. A
database other than the default is named by CHECK_ODB, a path or a file name
under the variant's results folder.

In run rel-fdf8337 the east pins run from 3.996 um (m_axis_tdata[255]) to
154.380 um (m_axis_tvalid) above the south-east die corner, all on M4. The
list of that run is runs/rel-fdf8337/east_pin_order.txt.

Power
-----

The supply nets are VDD and VSS at a nominal 0.7 V. The block's supply pins
are its M9 and M8 straps, which cover the core in a mesh. M9 straps run
south to north over the core height and M8 straps run west to east over the
core width.

=====  ======  =======  ========  ====================================================
net    layer   width    pitch     first strap centre
=====  ======  =======  ========  ====================================================
VSS    M9      1.6 um   10.8 um   2.0 um east of the core's west edge (x = 4.052 um)
VDD    M9      1.6 um   10.8 um   2.0 um east of each VSS strap (x = 6.052 um)
VSS    M8      1.6 um   10.8 um   2.0 um north of the core's south edge (y = 4.160 um)
VDD    M8      1.6 um   10.8 um   2.0 um north of each VSS strap (y = 6.160 um)
=====  ======  =======  ========  ====================================================

Below them the grid has M7, M6 and M5 straps at 5.4 um, extra M5 straps at
2.7 um over each macro, and standard cell rails on M1 and M2 (the Hualien-LEX
design plan, section Power grid). The number of straps follows the outline
and is given by the LEF.

Static IR drop must stay within 3% per rail (21 mV) for the block and the
chip grid together, because the drops of the two levels add. The block's own
drop is measured from its M9 pins, each held at the ideal supply, with the
power of the workload run (177.7 mW, 142.3 mW of it the macros). The chip
grid from the supply bumps to the block's M9 straps may use the rest.

=====  ===============================  =====================================
rail   block's own drop (rel-fdf8337)   left for the chip grid
=====  ===============================  =====================================
VDD    1.18% (8.26 mV, estimate)        1.82% (12.7 mV)
VSS    1.05% (7.38 mV, estimate)        1.95% (13.6 mV)
=====  ===============================  =====================================

In run rel-b230881, with the same grid, the worst drop was at the reorder
banks in the east strip (VDD at reorder bank 2, VSS at bank 0). The chip grid must reach every M9 strap, because a
strap fed from further away raises the block's share above these figures.
The SRAM models carry no power, so the figures rest on this assumed macro
power:

==================================  =====  ======================
macro                               count  power each (estimate)
==================================  =====  ======================
fakeram7_256x32, lane stack         16     4 mW
fakeregfile_128x64, reorder bank    4      6 mW
==================================  =====  ======================

Routing over the block
----------------------

Signals inside the block route on M2 to M7, and the cells' pins are on M1.
M8 and M9 carry power only. The LEF is written with -bloat_occupied_layers,
so every layer that holds a shape of the block, M1 to M9, is obstructed over
the whole block, and chip wiring cannot cross it on these layers. The
obstructions cover the extent of the drawn shapes, which in run rel-b230881
stopped 1.374 um short of the north die edge. That strip lies inside the
outline and must be kept free of chip wiring as well.

Clocks
------

clk_core runs at 800 MHz (1.25 ns) and clk_fab at 400 MHz (2.5 ns), and the
two are asynchronous. Both pins are on M5 at the south edge centre. Setup
uncertainty is 30 ps on clk_core and 75 ps on clk_fab, and hold uncertainty
is 10 ps on both. In shift mode the tester drives both clock pins from one
100 MHz source.

The table gives the insertion delay from each clock pin to the register
clock pins inside the block (25,008 on clk_core, 465 on clk_fab, the macros
aside), from the sign-off timing of run rel-fdf8337 in func mode (the
clock arrival of every register clock pin that it lists), in ps. Skew is
the spread between the earliest and the latest register.

=========  ======  ==========  ==========  ==========  =======
clock      corner  mean        earliest    latest      skew
=========  ======  ==========  ==========  ==========  =======
clk_core   SS      359.4       310.1       392.5       82.4
clk_core   TT      263.8       228.0       285.7       57.7
clk_core   FF      210.3       181.6       231.1       49.5
clk_fab    SS      124.9       118.8       131.5       12.7
clk_fab    TT      92.1        86.0        97.9        11.9
clk_fab    FF      74.2        68.1        80.5        12.4
=========  ======  ==========  ==========  ==========  =======

The Liberty models contain this insertion delay in their arcs. The port
budgets below count from the mean arrival at the block's port registers, so
the chip tree must reach the block's clock pins earlier than its own
registers by about the mean insertion delay of the corner.

Port timing
-----------

The external delays below are the largest that the block allows, counted
from the mean clock arrival at its port registers. The smallest is 0 on all
ports. At sign-off each input is driven by a BUFx4_ASAP7_75t_R and each
output carries 4 fF.

=================================  ========  =====  ======  ============================
interface                          clock     input  output  neighbour
=================================  ========  =====  ======  ============================
west stream (s_axis)               clk_core  500    500     DMA block, abutting
east stream (m_axis)               clk_core  680    680     tape writer, two blocks away
AHB-Lite (ahb)                     clk_fab   1100   1100
bist_start, bist_done, bist_fail   clk_core  500    500
scan_in, scan_out (shift mode)     100 MHz   4000   4000
=================================  ========  =====  ======  ============================

Delays are in ps. The BIST and scan budgets are 40% of their period. In
shift mode the functional ports are also held to 40% of the 10 ns tester
period.

Resets
------

Both resets are active low and asserted asynchronously. Each domain has a
reset synchronizer, which releases the domain at the third rising edge of
its clock after the pin rises. The chip must hold each reset low for at
least the minimum of the Hualien-LEX interface document (section Resets),
with its clock running throughout. Either reset can come alone, or both in
any order.

==========  =================  ==================================================
reset       minimum low        clears
==========  =================  ==================================================
rst_core_n  8 clk_core cycles  records, tapes, lanes, counters and BIST results
rst_fab_n   8 clk_fab cycles   the register file, while the core keeps running
                               on its last configuration
==========  =================  ==================================================

After power-up or rst_fab_n the west port accepts nothing until software has
written CTRL.APPLY and the core has acknowledged the configuration (the
interface document, section Configuration). After rst_core_n the DMA must
start again with the first beat of a record, and the tape writer must
discard a tape whose tlast beat had not been transferred by the first
clk_core edge after the reset fell (the interface document, section
rst_core_n).

Registers
---------

The AHB-Lite slave decodes a 4 KB window (ahb_haddr[11:0]) of 32-bit
registers, which takes word transfers only and answers other sizes with
ERROR. Bursts are decoded as single transfers. The register map, the reset
values and the response of every access are those of the interface
document, section Registers.

Throughput and latency
----------------------

The rated throughput is 16 bytes per clk_core cycle (12.8 GB/s), sustained
on the workload that the interface document states (section Throughput and
latency): records of 96 to 160 bytes, each averaging at least 6 bytes per
token and padded with spaces to whole beats, with lengths and contents mixed
so that token runs do not line up across lanes. The sign-off bench of run
rel-fdf8337 measured 16.000 bytes per cycle there, and 15.095 bytes per cycle
on the same records unpadded, at one beat per cycle.

Traffic in which every lane meets a run of tokens in the same cycles falls
below the rated figure. This happens, for example, when all records have one
length and open and close several arrays at their boundaries. The four
reorder bank write ports take four tokens per cycle, each lane stores seven,
and a lane never makes up a lost cycle. Such burst runs gave 11.711 to
15.634 bytes per cycle, and the west port holds the DMA back meanwhile.
Rounds of dense records in step on every lane can also exceed the no-loss
limits of the interface document (section Contention), and the block then
cuts records. In three such rounds 15 of 16 records were cut in each round,
at 9.729 bytes per cycle. These figures come from the burst runs of commit
96027f7 (``signoff run signoff/bursts.toml --only design,bench``).

With all lanes idle and the record oldest, the last token of a 16-byte
record leaves the east port 24 clk_core cycles after its beat is accepted,
against a bound of 26 (the sign-off bench of run rel-fdf8337). It leaves one
cycle later when the last byte gives two tokens (the Hualien-LEX design
plan, section Pipeline and latency).

Test
----

Scan
~~~~

scan_mode is static, high for the whole of a scan test and low otherwise.
It bypasses both reset synchronizers, so the tester drives the resets
directly, and it replaces each macro's read data by a flop, so capture does
not depend on SRAM contents. A scan test runs as follows:

1. Set scan_mode high. The resets then act directly, so hold rst_core_n and
   rst_fab_n high while shifting.
2. With scan_en high, clock both clk_core and clk_fab from the tester at
   up to 100 MHz for the length of the longest chain (1,592 cycles) to load
   the chains from scan_in.
3. Set scan_en low and capture in two tester cycles, the first pulsing
   clk_core alone and the second clk_fab alone. The crossings between the
   two clocks are not timed for a capture in which both pulse (plan,
   section Timing exceptions), and the scan capture check of the final
   netlist (scripts/scan_capture.py) captures this way.
4. Set scan_en high again and shift the response out of scan_out while the
   next pattern shifts in.

scan_en is also the test enable of the clock gates. The shift simulation of
the final netlist of run rel-fdf8337 gave these chains. Every ASAP7 scan
flop drives its successor from QN, so a chain of odd length delivers its
data inverted.

========  =======  =========  =========================================
chains    flops    inverted   notes
========  =======  =========  =========================================
0 to 8    1,592    no
9         1,592    no         holds the clk_fab flops and the lockup
                              latch between them and clk_core flops
10 to 15  1,591    yes
========  =======  =========  =========================================

BIST
~~~~

A BIST run tests all 20 macros at once with March C- at the clk_core rate
and ends within 11,999 clk_core cycles. The sign-off bench of run
rel-fdf8337 measured 5,161 cycles, on the RTL and on the final netlist. A run proceeds as follows:

1. Hold scan_mode and scan_en low and keep the west stream idle
   (s_axis_tvalid low) with every tape sent.
2. Raise bist_start, or write 1 to CTRL.BIST_START over AHB. The pin is
   sampled from the fourth clk_core edge after rst_core_n rises, so a pulse
   must last past that edge.
3. The block closes the west port and checks that its data path is
   empty. If it is not, the request is refused, BIST_STATUS.REFUSED is set
   and the traffic continues unchanged.
4. During the run bist_done is low, BIST_STATUS.RUNNING is set, and
   s_axis_tready and m_axis_tvalid are low.
5. At the end bist_done rises, bist_fail shows whether any macro failed,
   and BIST_RESULT names the failing macros (the interface document,
   section BIST).

A pin held high gives one run, so bist_start must fall and rise again for
the next. The bist mode is timed with s_axis_tvalid held low, as at wafer
sort.

Views
-----

The hand-off database is the vt variant of the flow. ``make eco`` repairs
scan_en in shift, the drive of clock leaves that carry SRAM clock pins, and
timing and slew on the routed database and routes it again, and ``make vt``
swaps cells for a faster flavour of the same layout, on clock leaves still
over their slew margin and on the paths that the new route slowed, and takes
the result to GDS.
``make views`` then writes every view from that final database into
``build/flow/results/asap7/hualien_lex/vt/views``. Each corner, and each
mode's constraints, is written in an OpenROAD session of its own, because
with both corners loaded the fast model takes the slow corner's clock to
output. The slow session also writes the views that do not depend on a
corner.

=============  ===========================  ============================================
view           file                         source
=============  ===========================  ============================================
GDS            hualien_lex.gds              copy of the final GDS merge of ``make vt``
netlist        hualien_lex.v                write_verilog, without fill, tap and decap
LEF            hualien_lex.lef              write_abstract_lef -bloat_occupied_layers
SPEF           hualien_lex.spef             copy of the final stage's extraction
constraints    hualien_lex_func.sdc         write_sdc of each mode, one session each
               hualien_lex_bist.sdc
               hualien_lex_shift.sdc
Liberty, SS    hualien_lex_slow.lib         write_timing_model in the slow session
Liberty, FF    hualien_lex_fast.lib         write_timing_model in the fast session
=============  ===========================  ============================================

The Liberty models are timed in func mode with propagated clocks on the
extracted wires and with the block's OCV derates. They are written from the
functional constraints without set_driving_cell, because write_timing_model
would otherwise count the sign-off driver of each input, the clock pins
included, into every arc. The models' inputs are ideal and their clocks have
zero source latency, so the chip's own drivers and clock latency apply where
the models are used. The bist and shift modes are not in the models, and the
chip can time them from the netlist, the SPEF and the mode constraints.

The constraints are in ps. The mode constraints in the repository source
the helper of the installed ``signoff`` command, which refers each port
delay to the mean clock arrival at the block's port registers in the loaded
layout. The views hold them written out flat by write_sdc on the final
database, with those port delays as numbers, so they read without that
command. The func and bist views hold scan_mode and scan_en at 0, and the
shift view holds scan_mode at 1 and times scan_en as a tester input.

The SRAM macros are the kit's fakeram7_256x32 and fakeregfile_128x64. The
GDS merge accepts them as empty cells, and their timing rests on a typical
view with a 10% derate, so figures that depend on them are estimates.

Status
------

Release 1.0 is signed off. The release-bar sign-off (``signoff run
--release``) of the vt variant of run rel-fdf8337 ended SIGNOFF PASS with
29 checks passing, among them slack in every mode at SS, TT and FF, clocks
(clock slew 54.2 ps against 60 ps at TT), electrical, crossings,
constraints, routing, DRC, LVS, IR drop, power and goals. That run was
``make signoff`` as one command from a clean checkout and an empty build
folder, whose own sign-off and own checks passed as well.

The items that stay open are listed in the sign-off's pending file and in
the README:

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - item
     - figure
     - run
   * - release 1.1 sign-off
     - the release run of both releases from one clean checkout is not
       complete: make vt made up to the base route, the rest of make vt,
       make signoff with --record and the two --release runs not made
     - rel-b609a21
   * - loss behind records longer than the reorder pool absorbs
     - with the other 15 lanes carrying rated 160-byte records in turn, an
       oldest record of 16 beats lost nothing and one of 17 beats had 9
       records cut; a record of 40,044 bytes behind 375 rated records had
       248 of them discarded (interface, section No-loss limits)
     - interface-figures
   * - throughput with token runs in step on every lane
     - 11.711 to 15.634 bytes per cycle against 16, and 9.729 with
       records cut on dense rounds
     - burst runs of commit 96027f7
   * - bench against mutants
     - one drawn mutant survives (the cut_recent reload 15 to 14), and the
       sign-off counts the BIST collar mutant that a proof shows equivalent
       at the ports
     - bench-assert

Release 1.1 changes the block by a functional ECO on the database of
release 1.0 (flow variant length). A STRING or NUMBER token of 2^24 bytes
or more carries bits [31:24] of its length at the east port (m_axis_tdata
bits [31:24], [95:88], [159:152] and [223:216] of a beat), where release 1.0
sent zero. A configuration transfer that rst_core_n interrupts is
abandoned, so every record accepted after the core reset is lexed with the
configuration that the register file holds at the end of the reset
(interface, section Resets). STATUS.ENABLED_LANES counts the acknowledged
configuration in every word that reads CFG_ACK = 1 and reads 0 while the
core holds no valid configuration (interface, section Registers).
ahb_hreadyout is high and ahb_hresp OKAY from the first clk_fab edge after
rst_fab_n falls (interface, section rst_fab_n). The ports, the pins and
their order, the outline, the place of every released cell, the register
map and the timing budgets are those of release 1.0. The hand-off views of
release 1.1 come from the ECO's database (``make views``). The release bars
of the ECO's sign-off configuration pass on that database (run
eco-length-11). The release run of both releases from a clean checkout has
not been made, so release 1.1 is not signed off.

Some parts of the hand-off are not judged by the sign-off command. The
Liberty models and the LEF are not compared with the layout. No ATPG pattern
set or fault coverage is delivered; the chains are checked by the shift
simulation and by one capture per clock with unknown SRAM data. The IR drop
and the SRAM timing rest on assumed macro power and a typical-only SRAM
view. The views were built by ``make views`` in the clean checkout of
run rel-fdf8337, from its vt database, one corner and one mode a session.
