Hualien-LEX design plan
=======================

Hualien-LEX is a flat ASAP7 block, top module hualien_lex, that lexes JSON
records into token tapes at 800 MHz. Records enter on the west edge as 16-byte
beats of a 128-bit AXI4-Stream. A distributor gives each new record to one of
N_LANES lexer lanes (16 planned, 12 to 18 legal), and each lane lexes one byte
per cycle with its nesting stack in a 256x32 single-port macro. The lanes'
tokens pass through a crossbar into a reorder buffer of four 128x64 macros and
leave on the east edge, four 64-bit tokens to a 256-bit beat, in the order in
which their records arrived. An AHB-Lite slave on the 400 MHz fabric clock
holds the configuration, the counters and the BIST results. Each macro has a
March C- BIST collar, and the flops form 16 scan chains.

The ports, registers, token format and the outcomes seen at the ports are
specified in the Hualien-LEX interface document.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - unit
     - module
     - function
   * - input stage
     - lex_ingress
     - Skid register at the west pins, tkeep and tag checks.
   * - distributor
     - lex_distributor
     - Tag lookup against the open records (N_LANES entries and two for
       records whose beats are dropped), assignment of a new record to an
       enabled lane, the broadcast register in the middle of the lane
       field, per-lane beat credits and the cut rule.
   * - record order queue
     - lex_order_queue
     - 128 entries of lane, tag and flags, on the east side, with the
       oldest record in a head register.
   * - lane (N_LANES)
     - lex_lane
     - Beat buffer, byte select and class pre-decode, the lexer loop and a
       token FIFO with two write ports.
   * - lane stack
     - lex_stack_ram
     - Wrapper and BIST collar of one fakeram7_256x32.
   * - token crossbar
     - lex_token_xbar
     - A stage of three entries per lane and one round-robin arbiter per
       bank (lex_rr_arbiter).
   * - reorder buffer
     - lex_reorder
     - Four fakeregfile_128x64 banks (lex_tape_ram), free-row list, row
       links, per-lane fill counts and oldest-first read.
   * - output packer
     - lex_packer
     - One row of four tokens per beat, tkeep and tlast, and the output
       skid register at the east pins.
   * - register file
     - lex_regs
     - AHB-Lite slave on clk_fab and its clock-domain crossings.
   * - BIST
     - lex_bist_ctrl, collars
     - March C- on every macro in parallel.
   * - clocking and resets
     - lex_clock_gate, lex_sync, lex_reset_sync
     - Clock gate, two-flop synchronizer and reset synchronizer wrappers.
   * - pipeline register
     - lex_pipe
     - A plain register stage, used for u_event_pipe, u_bist_pipe and
       u_empty_pipe.

SRAMs, clock gates and synchronizers are instantiated through their wrappers.
All flops use a synchronous reset from the reset synchronizer of their
domain, because no ASAP7 scan flop has an asynchronous reset. The two
synchronizer flops of each reset synchronizer are the only flops with an
asynchronous reset, and they are kept out of the scan chains.

Data path
---------

Distributor
~~~~~~~~~~~

The distributor looks up the tag of each beat against the open records and
keeps one beat credit per beat-buffer entry for each lane. A new record goes
to the enabled lane without an open record that has been free longest, and
a lane is free once the last beat of its previous record has been sent to
it. Taking the lowest free index instead cost about 1% of the workload
throughput in credit stalls. The distributor also pushes each new record
into the record order queue and decides the cut described in the interface
document (section Contention).

Lane
~~~~

A lane has a beat buffer of two entries (lex_pkg::BEAT_DEPTH). While the
buffer is empty the lane takes a beat straight from the broadcast register.
The byte of the next cycle is selected and classified one cycle ahead, so the
loop itself holds only the lexer state, the UTF-8 state, the number and
literal state, the stack pointer and a top-of-stack register. The macro
holds the entries below the top. A push writes the old top into the macro at
the stack pointer. A pop uses the top register at once and reads the entry
below, which arrives in the next cycle and is used directly from the macro's
read data. A run of closing brackets therefore never stalls.

One byte can give two tokens (a number or literal ended by a closing
bracket), so the token FIFO has four entries and two write ports. When a
record ends with containers open, the error token replaces the closing token
of the last byte, which keeps the limit at two tokens per byte. From its
state and the byte class alone, the loop bounds the tokens that a byte can
write (0, 1 or 2) and stalls only when the FIFO has fewer free entries than
that bound. The lane takes the first byte of its next record in the cycle
after the last byte of the previous one.

Crossbar and reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar has a stage of three entries per lane in front of one
round-robin arbiter per bank. A lane whose stage is full is served first.
The third entry covers the registered ready and a token that waits for its
bank.

The 128 rows of the four banks form one pool, and a row holds four tokens,
one in each bank. Token i of a tape goes to bank i mod 4 and every tape
starts on a row of its own, so the packer reads a whole row in one cycle. A
new row is always opened by a bank 0 token, so at most one row is taken from
the free-row list per cycle. Each new row is linked to the lane's previous
row by a 7-bit next-row link kept in flops, so dense tapes can use rows that
sparse tapes leave free. A record other than the oldest takes a row only
while more than two rows are free.

Bank writes come from a register. The grant is made in one cycle and the
macro is written in the next. A packer read of a row that is held in the
write register takes the data from the register and leaves that bank's read
port idle, so no bank reads and writes one row in the same cycle. A row read
by the packer returns to the free list in the next cycle.

The crossbar writes each lane's tokens in tape order, so a per-lane fill
count tells the packer which rows are complete. The packer takes the oldest
record from the order queue, follows its row chain and reads each row as soon
as it is complete. The oldest tape therefore streams through the buffer
without waiting for its end.

Space and progress
~~~~~~~~~~~~~~~~~~

A lane that cannot get a row stops lexing. East back-pressure fills the pool
and then stops the west port, and loses nothing. The only deadlock left is
the one that the cut rule of the interface document (section Contention)
resolves. The oldest record is open with no beats left in its lane, while
the beat at the west port waits for a lane that is stopped for rows, or for
a lane or an order-queue entry that is not free. The cut record's tape ends
with an ERROR OVERFLOW token that the packer builds from the order-queue
entry, so it needs no row. A cut removes only the cut record's beats and
tokens from its lane and returns the credits of every removed beat in one
cycle, so beat_free is a count. It closes the lane's last row only when that
row belongs to the cut record. The oldest record is never cut.

The record order, the row pool and the cut rule are checked by the two
Murphi models of the Reorder protocol models document (make model). Their
counterexamples set the cut rule as stated, and the document lists what the
models leave out.

Pipeline and latency
--------------------

The table follows the only beat of a 16-byte record from the west port to
the east port, with all lanes idle and the record oldest. Cycle n is the
clock period after edge n, and the beat is accepted at edge 0. The record
``[1,2,3,4,5,6,7]`` padded with one space gives the rows below in RTL
simulation, and its last token is transferred at edge 24.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - step
   * - 0
     - Beat in the input skid register (u_ingress).
   * - 1
     - Tag lookup and lane choice, decision register in u_distributor.
   * - 2
     - Broadcast register in the middle of the lane field, in
       u_distributor. Byte 0 is selected and classified from it.
   * - 3 to 18
     - The loop lexes bytes 0 to 15. The token of byte k is at the head of
       the token FIFO from cycle 4 + k.
   * - 19
     - Last token at the head of the token FIFO, moved into the crossbar
       stage.
   * - 20
     - Bank arbitration and grant.
   * - 21
     - Bank write register. The packer issues the row read, which takes
       the data from that register.
   * - 22
     - Row data in the packer's data stage.
   * - 23
     - Output register drives the east port. The last token is
       transferred at edge 24.

The token that completes the top-level value is held back until the record's
last byte has been lexed, so that LAST can be set on it, and the table holds
for any 16-byte record. When the last byte gives two tokens, the second one
follows a cycle later and is transferred at edge 25. One cycle of the bound
of 26 is left.

Registers off this path also carry pipeline stages:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - instance
     - stage
   * - u_event_pipe
     - Order-queue pushes and cut events, from the broadcast register on to
       the east strip.
   * - u_bist_pipe
     - BIST command bus, registered again in the middle of the lane field.
   * - u_empty_pipe
     - Data path empty flag for the BIST controller.

Sizes and margins
-----------------

Figures marked (estimate) rest on the SRAMs' typical-only timing views or on
their assumed power. The macro sizes are those of the kit's abstract views.

Area and outline
~~~~~~~~~~~~~~~~

The plan's first estimate was 48,000 cells of about 8,400 um2, and with the
macros a core of about 242 by 121 um at 52% utilization. Synthesis of the
full function at 16 lanes needs about three times as many cells, and its
figures replace that estimate.

The RTL is frozen at commit c02ff05. The outline below is derived from its
synthesis (runs rel-c02ff05 and rel-efa0a44 give the same netlist) and is
fixed in the flow settings. After the freeze an RTL change needs a reason
from a report, a review finding or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item (synthesis of commit c02ff05)
     - value
   * - standard cells
     - 142,145
   * - buffers among them
     - 13,944
   * - flops
     - 25,472
   * - area of cells and macros
     - 24,973 um2
   * - macros (16 stack at 351.1 um2, 4 reorder at 280.9 um2)
     - 6,742 um2
   * - standard cells alone
     - 18,231 um2
   * - die (frozen), exactly twice as wide as tall
     - 316.800 x 158.400 um, 50,181 um2
   * - core, the die less its margins
     - 312.660 x 153.900 um, 48,118 um2
   * - starting utilization of cells and macros over the core
     - 51.9%

The die is a rectangle exactly twice as wide (west to east) as it is tall,
with its area set by 52% starting utilization of cells and macros over the
core. The core is the die less its margins, snapped inwards to the placement
grid: 38 sites (2.052 um) from the west edge, 8 rows (2.160 um) from the
south edge, 5,790 sites wide and 570 rows tall, which leaves 2.088 um at the
east edge and 2.340 um at the north edge. An earlier outline made the core
2:1 instead, and its margins gave a die of 314.766 x 159.383 um (aspect
1.975). The macro and pin scripts read the outline from the database, so
they follow it without settings of their own.

The core height of 153.9 um holds a 42 um stack macro flush with the north
edge, one flush with the south edge, and a middle band of about 70 um. The
west strip takes 12% of the core width (about 37.5 um). The lane field runs
from there to the reorder banks, about 212 um, in four macro pairs per row,
so a lane slice is about 26.5 um wide.

Per-byte loop
~~~~~~~~~~~~~

The loop runs from the stack macro's read data through the top-of-stack
select, the kind check and the next-state logic back to the state flops and
the macro's inputs. The macro's read data and the BIST collar's input
multiplexers are inside it. At the SS corner (0.63 V, 100 C):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - ps
   * - clock period
     - 1,250
   * - setup uncertainty
     - -30
   * - OCV, 5% of the period
     - -63
   * - macro clock to read data, 218 ps typical plus 10% (estimate)
     - -240
   * - macro setup, 50 ps typical plus 10% (estimate)
     - -55
   * - left for the collar multiplexer and the loop logic
     - about 862

The macros have a typical view only, so they carry a 10% derate, and the
loop figures are estimates until the macro views are characterized. BIST
muxing on the functional address, data and enable paths closes inside this
budget with no timing exception.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The BIST collar's multiplexers put the collar's own flops one or two gates
in front of each macro input. These are the shortest paths into the macros,
and they close hold without an exception. At the FF corner each needs:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item (lane 8 stack we_in, run rel-b230881)
     - ps
   * - library hold time of the macro (typical view)
     - 50.0
   * - macro clock pin after the collar flop's clock pin
     - 45.5
   * - hold uncertainty
     - 10.0
   * - clock reconvergence pessimism removed
     - -14.5
   * - data delay needed
     - 91.0
   * - clock to output and two gates, without delay buffers
     - about 84

The macro clock pins hang on the nearest leaf of the register tree once the
tree is built, and that leaf carries the macro's clock pin as its largest
load, so the macro is clocked up to about 45 ps after the flops that drive
it. The shortfall is made up by delay buffers in front of the pin, and the
route decides their wires. In run rel-b230881 the route took up to 8 ps
from the placement estimate at these pins (hold -3.3 ps at FF on 14 macro
pins against a 5 ps target), and the ECO's second route moved them by up to
13 ps (+6.0 to -7.1 ps). The hold pass after the clock tree and the one in
the ECO therefore aim 15 ps higher at macro inputs than elsewhere (20 ps
after the tree, 21 ps in the ECO), which costs a few hundred delay buffers
and no setup, since these inputs have at least 30 ps of setup slack left
when a buffer goes in.

Clock leaf drive
~~~~~~~~~~~~~~~~

The same hanging of the macro clock pins loads the leaves. Each macro adds
two clock pins of 25 fF to the leaf nearest to it, which the tree builder
sized for its flops alone. In run rel-4919ff9 the leaf clkbuf_leaf_428, a
BUFx12 of the low threshold voltage, drove 58 fF, 50 fF of them the clock
pins of reorder bank 0. Its output slew was 78 ps at SS, and the two bank 2
collar flops at the far end of its wire saw 86.1 ps at SS and 64.9 ps at
TT, against the 60 ps at TT that the sign-off allows at every flop clock
pin. The flow times SS and FF only, and on these leaves the SS slew ran
1.27 to 1.33 times the TT one, so a leaf whose slowest flop clock pin is
over 70 ps at SS (at most 55 ps at TT) gets a stronger driver
(flow/scripts/clock_leaf.tcl). The ECO, which routes the block again,
first tries a faster threshold voltage of the same size and then BUFx16f
and BUFx24 in the fastest one. It does so in its first pass, which writes
its own database, so that the timing repair of the second pass sees the new
clock arrivals (the repairs crashed when they ran in the session of the
resize). The vt stage, which keeps every wire, swaps the
threshold voltage only, and keeps a swap only while hold at FF stays at its
floor. On the base route of run rel-4919ff9, 45 flop clock pins on four
leaves were over 70 ps at SS. A faster threshold voltage alone took the
worst leaf from 86.1 to 77.2 ps at SS and 60.71 ps at TT, still over the
limit (trial vtleaf-4919ff9 on the eco database of rel-4919ff9, sign-off
clocks check). In run rel-c4e319a the ECO gave three of the leaves a BUFx16f and one a
BUFx12 of the super-low threshold voltage, which took their slowest flop
clock pins to 65.5, 56.6, 58.5 and 69.3 ps at SS before the new route.

Timing of the trial
~~~~~~~~~~~~~~~~~~~

The trial ran on the RTL as it stood at 06:00, at the slow corner in func and
bist mode. It is not routed yet.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stage
     - setup WNS
     - worst path
   * - placement, estimated wires, ideal clocks
     - -57.5 ps
     - ahb_hwdata to ahb_hresp
   * - clock tree, propagated clocks
     - -44.6 ps
     - ahb_hwdata to ahb_hresp

The worst clk_core path after the clock tree is -14.3 ps, into the write
data of reorder bank 0 through the row allocation logic. The AHB path is
gone from the RTL since the trial, because the register file now answers
from flops and takes one wait state on checked writes.

Ports
~~~~~

Port budgets are measured from the mean clock arrival at the port registers.
West inputs and east outputs go straight to or from a register at the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - interface
     - clock
     - external delay
     - left inside, before OCV
   * - west stream, inputs and tready
     - clk_core
     - 500 ps
     - 720 ps
   * - east stream, outputs and tready
     - clk_core
     - 680 ps
     - 540 ps
   * - AHB-Lite
     - clk_fab
     - 1,100 ps
     - 1,325 ps
   * - bist_start, bist_done, bist_fail
     - clk_core
     - 40% of the period
     - 720 ps
   * - scan pins (shift mode)
     - 100 MHz
     - 40% of the period
     - 5,970 ps

The inside figure is the period less the external delay and the setup
uncertainty of the clock. In shift mode the functional ports are also
constrained, at 40% of the 10 ns tester period.

Throughput
~~~~~~~~~~

Each lane lexes one byte per cycle, so 16 bytes per cycle needs all 16 lanes
busy with no bubble at a record boundary, no crossbar stall and no pool
stall. The crossbar writes one token per bank per cycle, four in all, against
16 / 6 = 2.7 tokens per cycle on the stated workload, a margin of 1.5 on
average. Dense records (under 3 bytes per token) exceed four tokens per cycle
only when several run at once. The token FIFOs (four entries) and crossbar
stages absorb short bursts, and longer ones stall the lanes that burst.

The average alone does not decide the rate. Records that open and close
several arrays in the same cycles on every lane stall the lanes, whose lost
cycles are never made up, although every record averages more than 6 bytes
per token. The burst runs of the bench (signoff/bursts.toml) measure such
traffic against 16 bytes per cycle, here from ``signoff run
signoff/bursts.toml --only design,bench`` at commit 96027f7. Five arrays in
step (case set burst, 14.55 bytes per token) keep the full rate and are part
of the unpadded workload run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case set, records in step
     - bytes per token
     - bytes per cycle
   * - burst6, 6 arrays, 160 bytes
     - 12.31
     - 15.634
   * - burst8, 8 arrays, 160 bytes
     - 9.41
     - 13.676
   * - burst8_128, 8 arrays, 128 bytes
     - 7.53
     - 13.194
   * - burst10, 10 arrays, 160 bytes
     - 7.62
     - 13.342
   * - burst_mirror, a string then 12 arrays, alternating with its mirror
       image, 160 bytes
     - 6.40
     - 11.711
   * - burst_rounds, 16 arrays of 79 zeros then 48 strings, 160 bytes,
       three rounds
     - 7.62 over the traffic, 1.98 in the dense records
     - 9.729, 45 records cut

The bursts sit at record boundaries. Every record of a set has the same
length and a lane starts its next record in the cycle after the last one
ends, so the closing brackets of one record and the opening brackets of the
next form one run of 2n tokens, and the lanes start these runs one cycle
apart. The four reorder banks take at most four tokens per cycle, one per
write port, so a wider crossbar alone cannot help. Each lane holds seven
tokens (four in its FIFO, three in its crossbar stage), 112 in all, against a
backlog of up to 217 tokens in the 10-array set. In burst_mirror a record
that ends with a string and 12 nested arrays (24 tokens in its last 25 bytes)
is followed on every lane by its mirror image (23 tokens in its first 23
bytes), and counting the offered tokens against four writes per cycle gives
a peak of about 515 queued, 32 per lane.

Trial builds with a deeper lane token FIFO, whose RTL is not committed, gave
the following on the first four burst runs. Every trial kept the workload at
16.000 bytes per cycle, the idle latency at 24 cycles and the BIST run at
5,161 cycles. Cell counts are from synthesis of each trial.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - FIFO entries per lane
     - bytes per cycle, four burst runs
     - cells
     - flops
     - area um2
   * - 4 (frozen)
     - 13.194 to 15.634
     - 142,145
     - 25,472
     - 24,973
   * - 8
     - 15.059 to 16.000
     - not built
     - not built
     - not built
   * - 12
     - 16.000
     - 171,216
     - 32,816
     - 29,039
   * - 16
     - 16.000
     - 184,826
     - 36,352
     - 30,873

Sixteen entries held every set of this kind tried before burst_mirror (up to
26 tokens in 160 bytes), and with the crossbar stage they hold 19 tokens per
lane, not the 32 that burst_mirror queues. The trials grew by 3,400 to
3,600 cells per entry, so 29 entries would come to at least 229,000 cells.
With buffers at the frozen share of about a tenth, that is some 206,000
logic cells, over the size bar of 195,000 (1.5 times the planned 130,000).
The 16-entry trial already takes 64% of the frozen core against the 52% at
which the outline was set. The token store therefore stays at four entries and the RTL stays
frozen at commit c02ff05.

The rated 16 bytes per cycle is instead specified as the sustained rate on
the workload (interface document, section Throughput and latency). Record
lengths and contents are mixed so that token runs do not line up across
lanes, and the 6-byte average applies to each record. Taken over the traffic,
the average would admit burst_rounds at 7.6 bytes per token. There the 15
younger dense tapes of a round need 315 rows against the 124 of the no-loss
limits, so the cut rule cuts 15 of the 16 dense records in every round. Taken
per record, a record of 160 bytes has at most 26 tokens and takes at most 7
rows, so one such record on each of the 15 other lanes holds at most 105
rows, inside the limit. The burst runs stay in the bench as listed misses
(signoff/pending, row bursts:bench).

The west port carries 16 bytes per cycle only in whole beats. Records of 96
to 160 bytes without padding average 15.1 bytes per cycle (a 100-byte record
takes 7 beats, or 14.3 bytes per beat). The rated figure therefore assumes
records padded with spaces to whole beats, and the workload run also reports
the beat rate on unpadded records, which must be one beat per cycle.

Beat buffer
~~~~~~~~~~~

With beats interleaved in turn, each lane receives one beat every N_LANES
cycles (16) and lexes it in 16 cycles. Two entries hold the beat being lexed
and the next one, and let a lane start its next record in the cycle after
the last byte of the previous one. The credit of a freed entry is registered
in the lane and again in the distributor, a round trip well inside the 16
cycles between a lane's beats. The workload run reaches 16 bytes per cycle
with two entries, so no third entry is needed.

Reorder pool and order queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pool is the depth of the bank macros, 128 rows of four tokens (512
tokens). Two rows are kept for the oldest record, leaving 126 for the others.

A workload tape of 96 to 160 bytes at 6 bytes per token has 16 to 27 tokens
and takes 4 to 7 rows. A dense 159-byte array of 79 zeros has 81 tokens and
takes 21 rows. The oldest tape holds only its current rows, because they are
read as soon as they are complete. Fifteen younger records of 7 rows each hold
105 rows, so sparse traffic fits the 126 rows. Tapes that complete behind a
long oldest record add to this in the worst alignment of lengths, which
stalls the pool (and lowers throughput) but loses nothing. The no-loss
limits in records and rows are those of the interface document (section
Contention).

The order queue has 128 entries, one per pool row. Every tape with a token
holds a row of its own, so the pool cannot hold more tapes than the queue
has entries. A smaller queue drops whole records while the pool is mostly
empty. With 32 entries, an 80-byte record interleaved with 16-byte records on
the other 15 lanes uses 31 entries in its first 32 cycles. From cycle 34 on,
each new short record finds the queue full, 29 of them before the long record
ends, while only about 32 rows are in use. An entry holds the lane, the tag
and the cut and no-lane flags.

BIST cycles
~~~~~~~~~~~

March C- makes ten accesses to each address (w0, r0w1, r1w0, r0w1, r1w0,
r0), one access per cycle, or 10N cycles for N addresses. With N = 256 that
is 2,560 cycles per data background and 5,120 for the two backgrounds. Each
of the 12 elements adds a few cycles for the start pulse through the two
command registers, the read latency and the last compare, for about 5,200
cycles in all (6.5 us at 800 MHz) against the budget of 12,000. The 128-deep
banks finish each element in half the time and wait for the stack macros.

Scan chains
~~~~~~~~~~~

After global placement the flops are stitched into 16 chains of 1,591 to
1,592 flops (run rel-efa0a44), a spread far inside the 5% that the
requirements allow (80 flops). The chains are balanced by flop count and may
cross lane boundaries, so the balance holds at any N_LANES. Once the clock
tree is built, each chain keeps its flops but takes them leaf by leaf, so
that 21,777 of about 25,450 shift paths start and end on one clock leaf and
need no hold buffer.

Timing exceptions
~~~~~~~~~~~~~~~~~

The bist constraints read the func constraints and add one case analysis.
The shift constraints stand alone. The table lists every path exception and
every case analysis that removes paths, with the endpoints that it covers on
the eco database of run rel-b230881 at the slow corner. The counts come from
``scripts/count_exceptions.tcl`` at commit 4070a3a on the constraints of
commit 6de260e and are kept in ``runs/exceptions``, where
``shift_before.tsv`` counts the shift constraints of commit d457a9b. A path
exception covers the endpoints of the paths that it matches. A case analysis
covers the endpoints whose worst setup or hold slack moves by more than
0.01 ps when it is lifted.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - mode
     - exception
     - endpoints covered
     - reason and support
   * - func, bist
     - scan_mode held at 0
     - 13,512 setup and 178 hold (180 in bist). Flop D pins in the lanes,
       crossbar and packer and 400 write-data pins of the stack macros,
       reached through the reset and read-data bypasses.
     - scan_mode is static and low outside a scan test. Shift times the
       bypasses with scan_mode at 1. The sign-off equivalence and RTL
       checks compare the final netlist with scan_mode at 0.
   * - func, bist
     - scan_en held at 0
     - 25,738 setup and 25,277 hold, the scan enable pins of every scan
       flop and clock gate.
     - scan_en is low outside a scan test. Its tree is timed in shift.
   * - func, flow only
     - set_false_path from scan_mode and scan_en
     - 39,250 setup and 38,354 hold in the flow's reading of the func
       constraints.
     - The flow leaves both pins free, so that the shift paths get hold
       repair, and cuts the paths that start at them. Sign-off reads the
       two case analyses above instead.
   * - func, bist
     - set_max_delay 1.25 ns without clock latency from rst_core_n and
       rst_fab_n
     - 6. The asynchronous pins of the first and second stage of
       u_core_reset and u_fab_reset, and the B pins of the two reset bypass
       gates (_136379_, _170251_), where scan_mode at 0 stops the paths.
       In the flow, with scan_mode free, 9,094.
     - Both resets assert asynchronously and release through their own
       synchronizer, so only the release is bounded. The reset crossing of
       the sign-off configuration names both pins, and the crossings check
       finds on the final netlist that each reaches only its synchronizer.
   * - func, bist
     - set_false_path -hold from rst_core_n and rst_fab_n
     - 4, the first and second stage of u_core_reset and u_fab_reset
       (9,094 in the flow). The sign-off record gives it the 6 endpoints
       of the bound.
     - The synchronizer releases its output two edges after the pin, so
       removal at its first stages does not matter. Same crossing as above.
   * - func, bist
     - set_max_delay 1.25 ns without clock latency from clk_core to clk_fab
     - 354 in u_regs. The snapshot copies (copy_err_count 256,
       copy_dropped 32, copy_tapes 32, copy_bist_result 20, copy_enabled 5,
       copy_bist_status 4), the first stages of the configuration,
       snapshot and BIST acknowledge synchronizers and of the core-ready
       synchronizer, and the scan input of hold_valid, where the chain
       passes into the clk_fab flops.
     - The clocks are asynchronous. Levels pass two-flop synchronizers and
       words stay still from request to acknowledge. The synchroniser and
       qualified crossings of the sign-off configuration are checked on the
       final netlist by the crossings check, and the testbench run
       test=resets applies each reset in every cycle of a transfer and
       reads the configuration back.
   * - func, bist
     - set_max_delay 1.25 ns without clock latency from clk_fab to clk_core
     - 30 in u_regs. cfg_lane_enable 16, cfg_depth_limit 9, cfg_valid, the
       first stages of the configuration, snapshot and BIST request
       synchronizers, and the scan input of tapes[28] behind the lockup
       latch.
     - As above. The chain's own crossing is covered by the scan shift
       simulation through every chain of the final netlist.
   * - func, bist
     - set_false_path -hold from clk_core to clk_fab
     - 354, the endpoints of the bound above.
     - As above.
   * - func, bist
     - set_false_path -hold from clk_fab to clk_core
     - 30, the endpoints of the bound above.
     - As above.
   * - bist
     - s_axis_tvalid held at 0
     - 161 setup and 163 hold, the input skid register of u_ingress.
     - BIST runs on an idle stream, as at wafer sort, and a start is
       refused unless the data path is empty (test=bist_busy). Every path
       removed is timed in func with the same clocks and budgets, because
       bist reads the func constraints.
   * - shift
     - scan_mode held at 1
     - 3,605 setup and 2 hold, flop D pins behind the stack macros' read
       data and the reset synchronizers' outputs.
     - scan_mode is static through a scan test, and the scan shift and
       capture simulations hold it at 1. The legs it removes are timed at
       800 MHz in func and bist.
   * - shift
     - set_false_path -hold from rst_core_n and rst_fab_n to u_core_reset
       and u_fab_reset
     - 4, the asynchronous pins of the first and second stage of both
       synchronizers.
     - scan_mode deselects both synchronizer outputs. With scan_mode at 1
       the timer finds paths from these flops only to their own second
       and third stages, so their removal time has no effect. Without the
       exception removal misses by 60 ps at SS.
   * - shift
     - set_max_delay 1.25 ns without clock latency, and set_false_path
       -hold, from clk_fab to the register file's configuration copies and
       request synchronizers
     - 29 setup and 29 hold. cfg_lane_enable 16, cfg_depth_limit 9,
       cfg_valid and the first stages of the configuration, snapshot and
       BIST request synchronizers.
     - In a scan test the tester pulses clk_core and clk_fab in separate
       capture cycles, clk_core first, so no crossing between them
       launches and captures in one cycle, and the scan capture
       simulation applies the same sequence. The crossings keep the func
       bound, the longest that the limits allow, well inside the 10 ns
       tester period. The chain's own crossing ends on an SI pin and keeps
       its checks.
   * - shift
     - set_max_delay 1.25 ns without clock latency, and set_false_path
       -hold, from clk_core to the register file's snapshot copies and
       acknowledge synchronizers
     - 353 setup and 353 hold. The snapshot copies and the first stages of
       the acknowledge and core-ready synchronizers.
     - As above.

Shift times scan_en as a tester input at 40% of the 10 ns period, like
scan_in. Its tree reaches 25,738 scan enable pins of scan flops and clock
gates. The shift constraints of commit d457a9b held scan_en at 1, which
left this tree untimed in every mode. With scan_en free the capture cycle is
timed as well, so two exceptions that rested on scan_en at 1 are gone: the
hold check from clk_fab to clk_core into register-file D pins, which now
capture, and the 1.25 ns bound without hold check on the reset pins, which
are tester inputs at 40% of the period like the other test pins. Sign-off
of the shift constraints on the same database gave the figures below
(``signoff run --only sdc,constrained,exceptions,slack,crossings`` with
``-D results`` at that database). With the constraints of 6de260e the sdc,
constrained, exceptions and crossings checks pass, and the run records 15
exceptions over 2,328 endpoints in the three modes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - shift mode
     - d457a9b, sign-off of rel-b230881
     - 38356fa
     - 6de260e
   * - endpoints under path exceptions
     - 18,217
     - 4
     - 768
   * - setup at SS
     - +107.4 ps, rst_core_n bounded to 1.25 ns
     - +3,649 ps, scan_en at 40%
     - +853.8 ps, u_snap_ack_sync bounded to 1.25 ns
   * - hold at SS
     - +11.9 ps
     - -226.4 ps, clk_fab to clk_core
     - -67.9 ps, scan_en
   * - hold at FF
     - -7.1 ps, 5 SRAM macro pins
     - -151.0 ps, clk_fab to clk_core
     - -48.4 ps, scan_en

scan_en reaches its last enable pin about 2.2 ns after the pin at SS,
through a chain of 37 buffers, so it settles 3.6 ns inside the shift cycle.
With both clocks pulsed in one capture cycle (38356fa), the 29 clk_fab to
clk_core D pins missed hold by up to 226 ps at SS, because clk_fab reaches
u_regs.snap_req 0.31 ns before clk_core reaches its synchronizer. The test
protocol therefore pulses the two clocks in separate capture cycles, and
shift bounds the crossings between them as func does (6de260e). One miss
is left on this database. The scan enable pins of u_regs.err_count[0] and
snap_err_count[0] miss hold by up to 68 ps at SS (21 pins, 24 at FF), where
a short scan_en branch meets a late clk_core leaf. The flow cuts scan_en
and never repairs it, so the ECO's first pass times scan_en as sign-off
does and adds delay buffers at its port.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - mode
     - clk_core
     - clk_fab
     - use
   * - func
     - 800 MHz
     - 400 MHz
     - Functional operation.
   * - bist
     - 800 MHz
     - 400 MHz
     - BIST run on an idle stream, as at wafer sort.
   * - shift
     - 100 MHz
     - 100 MHz
     - Scan shift, both clocks from the tester.

clk_core clocks everything except the register file, and clk_fab is
asynchronous to it. Setup uncertainty is 30 ps on clk_core and 75 ps on
clk_fab, and hold uncertainty is 10 ps on both.

Each clock has a reset synchronizer (lex_reset_sync). Its two synchronizer
flops assert with the pin and release two edges after it, and give the reset
of the port-handshake flops (s_axis_tready, m_axis_tvalid and the valid bits
of their skid registers). One more flop gives the reset of the logic behind
them. The ports therefore close at the first edge after the pin falls and
change only at clock edges, the logic behind them is reset one edge later,
and the logic leaves reset at the third edge after the pin rises. In
scan_mode both outputs follow the pin.

The minimum reset lengths of the interface document (section Resets) are 8
cycles of each reset's own clock. For rst_core_n the bound comes from the
register file, which sees the core reset through a two-flop synchronizer on
clk_fab, up to three edges or 7.5 ns. A core reset of 8 cycles (10 ns) is
always seen, while resets of 0 to 1 clk_core cycles let a read right after
the reset return a counter value from before it.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 16 54

   * - signal
     - direction
     - scheme
   * - lane enables, depth limit, valid
     - fab to core
     - Request and acknowledge through lex_sync, data held stable until
       the acknowledgement.
   * - BIST request from CTRL
     - fab to core
     - Request and acknowledge through lex_sync.
   * - counters, BIST status and results, CORE_READY
     - core to fab
     - Held snapshot behind a request and acknowledge handshake.
   * - rst_core_n, rst_fab_n
     - pin to domain
     - lex_reset_sync.

The register file owns the configuration and the core's copy follows it.
Every reset of either domain ends with a configuration transfer, and the
west port accepts nothing until the core has acknowledged a valid
configuration. The core applies a transfer whole, even when rst_fab_n falls
in the middle of it. Synchronizer paths are constrained by set_max_delay of
1.25 ns with set_false_path -hold.

Test
----

Scan
~~~~

The 16 chains are stitched after global placement by placement order and
balanced by flop count. scan_in and scan_out are on the south edge. The
clk_fab flops form part of one chain behind a lockup latch. Clock gates take
scan_en as their test enable. In scan_mode each macro's read data is replaced
at its wrapper by a flop that captures the write data, so capture does not
depend on SRAM contents, and the reset synchronizers are bypassed so that
the tester controls both resets.

BIST
~~~~

The controller sits in the south centre near the BIST pins. It drives a
command bus of seven wires (run, clear, start, element and background) to a
collar at each macro. The bus is registered at the controller and once more
in the middle of the lane field. Each collar has its own address counter,
data generator and comparator, and a sticky fail flag, so only the command
bus and one fail wire per macro cross the lane field. The controller times
each element for the 256-deep macros. On a request the controller closes the
west port first and checks the data path only after a beat accepted in the
request's cycle has reached the empty flag (u_empty_pipe). A start is
accepted only when the data path is empty, so BIST never withdraws a pending
east beat or overwrites a live stack or tape.

Floorplan
---------

The figures below are those of the trial outline (core 310.4 x 155.0 um).
The macro and pin scripts place every object by query, from fractions of the
core and the macro sizes, so they follow the outline when it is fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - west strip, 12% of the core width (about 37 um)
     - Input skid register, distributor and tag lookup.
   * - lane field, north row
     - Lanes 0 to 7 in four macro pairs, each lane a vertical slice of
       about 26 um.
   * - lane field, south row
     - Lanes 8 to 15.
   * - middle band, about 71 um
     - Broadcast register, the beat bus west to east and the token buses
       east to the crossbar.
   * - east strip
     - Crossbar, four reorder banks, packer and output registers.
   * - south centre
     - Register file, BIST controller, clock and reset entry.

Each stack macro stands upright, flush with the north or south core edge.
Neighbouring lanes' macros stand back to back (R0 and MY), so each macro's
pin edge faces its own lane's logic and each logic channel between two macro
pairs serves two lanes.

The four reorder banks have all their pins on one long edge. They stand in
two columns of two near the east edge, each bank flush with the north or
south core edge, which leaves a gap of about 88 um (155.0 less 2 x 33.6 um)
level with the middle band. The two columns are 10% of the core width apart
(about 31 um), and the east column leaves 4% (about 12 um) for the output
registers at the east edge. The west column is mirrored (MY) and the east
column is R0, so both face the crossbar and packer placed between them. The
packer's outputs pass through the gap. A single column of four banks would
need 134.4 um (150.4 um with 2 um halos), which the first estimate of a
121 um core could not hold. Turning the banks by 90 degrees is not used,
because it would make their M4 supply stripes parallel to the M5 straps.

Pins are placed as follows: the west stream on the west edge, the east
stream on the east edge in token order (documented for the tape writer), and
AHB, scan, BIST, clocks and resets on the south edge. The north edge has no
pin, because a neighbour abuts there.

Signals route on M1 to M7. The middle band carries mainly the beat bus of
about 150 wires. At the east end of the lane field the 16 token buses of 65
wires and their grants come to about 1,050 wires. The token buses also use
M5 to M7 over their own macro row and the lane channels, and global routing
of the band is checked in CI. A trial global route of the placed trial
(run trial-0600) had no overflow, with usage of 44% on M2, 38% on M3, 24% on
M4, 5% on M5, 11% on M6 and 0.1% on M7.

Power grid
----------

The grid is built by the power grid script of the flow from the straps
below. The block's supply pins are the M8 and M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - Standard cell rails.
   * - M5
     - 0.12
     - 5.4
     - Straps over the core, crossing the macros' horizontal M4 supply
       stripes.
   * - M5 over macros
     - 0.12
     - 2.7
     - Extra straps over each macro and its 2 um halo.
   * - M6
     - 0.288
     - 5.4
     - Straps over the core.
   * - M7
     - 0.544
     - 5.4
     - Straps over the core, one over every M6 crossing.
   * - M8, M9
     - 1.6
     - 10.8
     - Straps that form the block's supply pins.

Each macro gets its own M5 straps at half the core pitch. At the core pitch
alone a macro can get the only strap of a net on its edge, where the M4
stripes stop short and no via is made. The vias between M6 and M7 and
between M8 and M9 use a wider cut pitch than the generator's default arrays,
because the rule deck asks for it.

Static IR drop must stay within 3% per rail, 21 mV at the nominal 0.7 V,
measured from the block's own M8 and M9 supply pins. The chip grid above
those pins is budgeted by chip integration, since the drops of the two
levels add. The macros are assumed to draw 4 mW per stack macro and 6 mW
per reorder bank, 88 mW in all, or about 126 mA at 0.7 V (estimate, since
the models carry no power). The logic's share comes from the activity of the
workload run.

The first full pass had M7 to M9 straps at 21.6 um and dropped 4.37% on VDD
at the north reorder banks (run pass1-0cfbe98). A bank is 8.36 um wide, so
it could sit up to 10 um from the nearest M7 strap, and its 8.6 mA ran along
the M6 straps to it. M7 now has a strap over every M6 crossing, and M8 and
M9 are twice as dense. The router had used 4,300 um of M7 in that pass, so
the straps cost it little.

ECO
---

Release 1.1 changes the RTL in four places and is laid out as one
functional ECO on the signed-off vt database of release 1.0:

* A token's length is 32 bits (design review, row E1). The lane loop's span
  register grows from 24 to 32 bits, and bits [31:24] of the length pass
  through the token FIFO, the crossbar stage, the reorder write register
  and banks and the packer to the east port. Synthesis of release 1.0
  removed those bits as constants.
* A configuration transfer in flight when the core enters reset is
  abandoned. The register file drops the request once its synchronized
  CORE_READY falls, and the pending flag starts a new transfer with the
  register values of that time when the core is back. The core
  acknowledges without applying any request that it sees high before its
  request synchronizer has settled low after its reset, as the BIST request
  path already did, so a request raised before the reset is never applied.
* STATUS.ENABLED_LANES is counted in the fabric domain from the held data
  of the transfer whose acknowledgement arrives, in the same cycle as the
  handshake moves on, so a word with CFG_ACK = 1 counts the configuration
  acknowledged. The core's lane count and its snapshot copy are removed.
* The AHB response flops (ahb_hreadyout, ahb_hresp, ahb_hrdata and the
  data-phase state) are reset while either stage of the fabric reset
  synchronizer is low, so ahb_hreadyout is high from the first clk_fab edge
  after rst_fab_n falls. They leave reset with the logic stage, so the
  first three edges after the release stay ignored.

The released RTL stays as it is. Make applies eco/rtl.patch (the length)
and eco/regs.patch (the register file) to a copy (``make eco-rtl``) and
synthesizes the copy with the released settings as the flow variant length
(``make eco-synth``). The testbench of release 1.1 is the released
testbench with eco/tb.patch, which adds one test for each register-file
fault. Each fails on the released RTL and passes on the patched one
(``make eco-tests``, ``make eco-tests-released``), and ``make long-tokens``
does the same for the length.

Method
~~~~~~

A new build of the patched RTL would place, route and sign off the whole
block again. ABC maps the netlist afresh in every synthesis, and only 12% of
the patched netlist's combinational cells have a structural twin in the
released netlist, even in units that the patch leaves alone (26% in the
order queue), so a new build would reopen every timing, IR drop, DRC and
scan figure of the release. The ECO instead carries the changed logic of the
patched netlist into the released vt database
(``flow/scripts/eco_length_patch.py``).

Both netlists are simulated from the same values on every register, macro
output and input port, 6,144 patterns in six groups of 1,024 in which an
input is 1 with a probability of 1/2, 1/2, 1/32, 31/32, 1/8 and 7/8, so that
wide AND and OR terms are exercised too. Scan flops are simulated in
functional mode (scan_en and scan_mode low). A changed endpoint is a register
input, macro input or output port (scan outputs aside) whose value differs
between the two netlists, or whose fan-in reaches a register that only the
patched netlist has, and the D pin of every such new register. The fan-in
cone of each changed endpoint is copied from the patched netlist as new
cells, back to the first net that the released database already computes:
a net whose 6,144 values equal those of a released net, with at least 64
ones and 64 zeros, and that does not depend on a new register. Of the
released nets that compute it, the copy takes the one whose driver is
nearest to the endpoint, and never a port, a delay cell or a net of the scan
path alone. The cone also stops at registers, clock gates, macros and ports,
whose names match. Synthesis buffers are not copied. The released logic
that drove a rewired endpoint is removed where nothing else reads it.

Equal values on 6,144 patterns do not make two nets equal, since a term that
compares many bits against a pattern of ones and zeros is almost never hit.
Every match that the patch uses is therefore proved before anything is
written. The cones of both nets, down to the same register, macro and port
values as in the simulation, go to ABC as one miter (``&fraig``, then
``&sat`` on each output with a limit of 5,000 conflicts), and a patched net
whose match is not proved, or not decided, is copied further back instead.
The copy is built again until every match used is proved. An endpoint whose
next state is equal on every pattern is proved unchanged in the same way,
and one that is not proved is copied like a changed one, since a next state
can differ only under a rare input condition that no pattern hits. The whole netlist is then proved against the patched netlist
by the equivalence check of sign-off.

Synthesis leaves 100 registers unnamed, in the same order in both netlists.
They are paired by that order, and the patch stops if a pair differs in its
next state. Synthesis also renames registers. Yosys appends the cell type
that it inferred, which changes with a register's reset condition (the AHB
response flops), and of a group of equal registers it keeps one member's
name, which can differ between syntheses (the BIST collars' shared bg_q,
kept under reorder bank 0's name in release 1.0 and under lane 7's in the
patched netlist). A patched register that the released database lacks
therefore pairs with the released register of the same name without the
type suffix, or else with the only missing released register that has the
same last two name parts. The pair keeps the released register, and its D
pin is a changed endpoint when its next state differs. Without the pairing
a renamed shared register such as bg_q would make every SRAM input pin
behind it look changed.

The ports, the pins and their order, the outline and the place of every
released cell stay frozen. New cells start at the mean place of the cells
that they connect to. A global placement of the new cells alone, with every
released cell locked, then spreads them to a target density of 0.70, and
they are legalized with one free site kept on either side of each, so that
they do not pack the free space beside their fan-in. New registers are scan
flops (SDFH of the same drive and flavour) and join the scan chain just
ahead of the nearest scan flop of their own clock on a chain that has room,
clk_fab registers first, so that no shift path crosses between clk_core and
clk_fab outside the chains' lockup latches and the 16 chains end within two
flops of an even share.

Each new register is first hung on the clock leaf of the released register
of the same clock whose name is nearest. Once placed, a new register more
than 30 um from its leaf driver, or on a leaf with more sinks than any leaf
of the released tree (20), moves to the nearest leaf of the same tree with
room. Leaves of one tree share their root through buffers only, so the
register keeps its clock. The changed leaves then take placement estimates
until they are routed.

Repair may size released cells only within their own width (a faster
flavour), and buffers the new loads. Nets that connect to a new cell are
repaired again to a slew margin of 40%, with every other net held, because
routed wires of new nets ran up to 1.37 times their estimated slew. Hold is
mended last by the flow's hold pass with the released parasitics.

Every signal net is routed again from new guides, as release 1.0's own ECO
did (section Clock leaf drive), at 12 threads: every signal wire is removed
before the global route, so that all nets get new guides together. Routes of
only the touched nets, around the kept released wires, stopped on DRT-1231
(a pin without an access point) at released pins of kept nets. The released
placement stays as described, and the wiring of the whole block is new.

After the route, a step reads the extracted wires
(``flow/scripts/eco_length_post.tcl``). The driver of a pin within 5% of the
0.32 ns slew limit takes the SLVT flavour of its own width, which keeps
every wire. A hold miss, or an endpoint within 1 ps of one, then takes
one flavour slower on cells of its path, from the endpoint back to the
launching register, while each such cell's own worst setup slack stays at
least 30 ps, which also keeps every wire; a delay buffer needs setup room at
the endpoint pin itself, which a miss beside a long path lacks. Only when a
clock leaf must still change, a slew miss is left, or hold misses are left
and the step's buffer repair moves the worst hold slack or their count, does
the step repair with placement estimates on the changed nets and route every
signal net again. The threshold-voltage swaps of the
final step aim at 20 ps of setup at SS, since release 1.0's flow view read
setup at SS 9.6 ps above sign-off's.

Size
~~~~

The figures come from run eco-size, in which ``scripts/eco_size.py``
compared the netlist of release 1.0 (flow variant base) with that of the
patched RTL (flow variant length), both synthesized flat with the released
settings. Cell areas are those of the Liberty files. A combinational cell
with a generated name counts with the unit whose registers, macro pins or
ports it feeds, and with both units where it feeds two.

.. list-table::
   :header-rows: 1
   :widths: 26 30 9 11 11 13

   * - unit
     - registers added
     - flops
     - cone cells without reuse
     - their area (um2)
     - synthesis change (cells)
   * - lane loop
     - u_loop.span[31:24] in each lane
     - 128
     - 1,073
     - 90.99
     - +559
   * - lane loop and token FIFO
     -
     - 0
     - 5,339
     - 497.41
     - +381
   * - lane token FIFO
     - u_tokens.g_entry[0..3].stored[31:24] in each lane
     - 512
     - 2,138
     - 194.64
     - +1,098
   * - token crossbar
     - u_xbar.g_stage[0..15].g_slot[0..2].stored[31:24]
     - 384
     - 969
     - 83.51
     - +774
   * - token crossbar and reorder buffer
     -
     - 0
     - 1,715
     - 155.48
     - +48
   * - reorder buffer
     - u_reorder.wdata_q and forward_data, bits [30:24] of each token
     - 56
     - 1,290
     - 116.93
     - +1,153
   * - reorder banks
     - scan_rdata[30:24] of each bank
     - 28
     - 544
     - 51.72
     - +105
   * - packer
     - none
     - 0
     - 523
     - 46.51
     - +335
   * - other units
     - none
     - 0
     - 833
     - 66.95
     - +124
   * - all
     -
     - 1,108
     - 14,424
     - 1,304.14
     - +4,577

The 1,228 changed endpoints are the D pins of the 1,108 new registers and
120 endpoints present in both netlists: the D pins of u_reorder.wdata_q bits
31, 95, 159 and 223, which release 1.0 tied to 0 and let stand for the whole
byte [31:24], write data pins [30:24] of the four banks (28), the bist_fail
flops of the four bank collars and 84 D pins of the packer's output entry.
The east port is driven by the packer's entry registers in both netlists
and does not change. Synthesis removes no register. The synthesis change
per unit includes ABC's remapping, which alone moves the order queue by +217
cells.

A copy of every changed endpoint's whole cone, back to registers, macros and
ports, would add 14,424 combinational cells (1,304 um2), since 10,264 of
them also feed endpoints that the ECO leaves alone. The ECO stops each cone
at released nets of the same function instead. On the released vt database
(run eco-length-1) it added 1,108 scan flops and 5,538 combinational cells,
removed 657 released cells that drove only rewired endpoints (among them the
ties of the four wdata_q bits), rewired 120 released pins and added loads to
4,249 released nets. The repairs inserted 193 buffers for slew and
capacitance, 49 for setup and 531 for hold, after which the database held
7,395 cells that the release does not have. The 16 scan chains hold 1,633 to
1,663 flops.
