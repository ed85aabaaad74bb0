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
     - Tag lookup against the open records (N_LANES entries), assignment
       of a new record to an enabled lane, the broadcast register in the
       middle of the lane field, per-lane beat credits and the record order
       queue.
   * - lane (N_LANES)
     - lex_lane
     - Beat buffer, byte select and class pre-decode, the lexer loop and a
       token FIFO with two write ports.
   * - lane stack
     - lex_stack_ram
     - Wrapper and BIST collar of one fakeram7_256x32.
   * - token crossbar
     - lex_token_xbar
     - N_LANES lanes to 4 banks, one round-robin arbiter per bank.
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

SRAMs, clock gates and synchronizers are instantiated through their wrappers.
All flops use a synchronous reset from the reset synchronizer of their
domain, because no ASAP7 scan flop has an asynchronous reset. The two
synchronizer flops of each reset synchronizer are the only flops with an
asynchronous reset, and they are kept out of the scan chains.

Data path
---------

Lane
~~~~

A lane holds at least two beats (lex_pkg::BEAT_DEPTH). The byte of the next
cycle is selected and classified one cycle ahead, so the loop itself holds
only the lexer state, the UTF-8 state, the number and literal state, the
stack pointer and a top-of-stack register. The macro holds the entries below
the top. A push writes the old top into the macro at the stack pointer. A pop
uses the top register at once and reads the entry below, which arrives in the
next cycle and is used directly from the macro's read data. A run of closing
brackets therefore never stalls.

One byte can give two tokens (a number or literal ended by a closing
bracket), so the token FIFO has two write ports. When a record ends with
containers open, the error token replaces the closing token of the last byte,
which keeps the limit at two tokens per byte. The lane stalls only when its
token FIFO cannot take the cycle's tokens. It takes the first byte of its
next record in the cycle after the last byte of the previous one.

Reorder buffer
~~~~~~~~~~~~~~

The 128 rows of the four banks form one pool, and a row holds four tokens,
one in each bank. Token i of a tape goes to bank i mod 4 and every tape
starts on a row of its own, so the packer reads a whole row in one cycle. A
lane takes rows from the free-row list as it needs them and links each new
row to its previous one with a 7-bit next-row link kept in flops. Dense
tapes can therefore use rows that sparse tapes leave free. Two rows are kept
for the oldest record and are never given to another.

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
resolves: the oldest record is open and has no beats left in its lane, while
the beat at the west port waits for a lane that is stopped for rows or for a
lane that does not exist. The cut record's tape ends with an ERROR OVERFLOW
token that the packer builds from the order-queue entry, so it needs no row.
The oldest record is never cut.

The distributor, free-row list, order queue and packer rules are checked in
a Murphi model (make model) before the reorder RTL is written.

Pipeline and latency
--------------------

The table follows the only beat of a 16-byte record from the west port to
the east port, with all lanes idle and the record oldest. The measurement
and its bound are defined in the interface document (section Throughput and
latency).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - step
   * - 0
     - Beat accepted into the input skid register.
   * - 1
     - Tag lookup and lane assignment.
   * - 2
     - Broadcast register in the middle of the lane field.
   * - 3
     - Beat buffer written, byte 0 selected and classified.
   * - 4 to 19
     - The loop lexes bytes 0 to 15.
   * - 20
     - Crossbar arbitration and bank write.
   * - 21
     - Row complete, bank read issued.
   * - 22
     - Read data into the packer.
   * - 23
     - Output register, last token transferred.

The token that completes the top-level value is held back until the record's
last byte has been lexed, so that LAST can be set on it. In a 16-byte record
the last token therefore leaves the loop in cycle 19 wherever the value ends,
and the table holds for any such record. When the last byte gives two
tokens, the second is written one cycle later and the transfer is in cycle
24. That leaves two cycles inside the bound for pipeline registers that
placement may call for. Any stage added later is entered in this table.

Sizes and margins
-----------------

Figures marked (estimate) rest on cell counts before synthesis, on the SRAMs'
typical-only timing views or on their assumed power. The macro sizes are
those of the kit's abstract views.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - 48,000 standard cells (estimate)
     - about 8,400 um2
   * - 16 stack macros, 8.36 x 42 um
     - 5,618 um2
   * - 4 reorder banks, 8.36 x 33.6 um
     - 1,124 um2
   * - cells and macros
     - about 15,140 um2
   * - core at 52% utilization (estimate)
     - about 29,120 um2, 242 x 121 um

The outline is a rectangle twice as wide (west to east) as it is tall, set
from 52% starting utilization of cells and macros over the core. The figures
above are the plan's estimates. The outline is fixed at RTL freeze from the
synthesized area, which replaces them.

The core height of 121 um holds a 42 um stack macro flush with the north
edge, the 35 um middle band and a 42 um macro flush with the south edge, with
2 um to spare. Eight lane slices of about 20 um take 160 um of the width in
each row, leaving about 82 um for the west and east strips. A slice offers
about 490 um2 beside its macro (20 x 42 um less 351 um2) for the lane's
logic.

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
loop figures are estimates until the macro views are characterized. The
plan keeps about 850 ps for the loop logic after the collar multiplexer.
BIST muxing on the functional address, data and enable paths closes inside
this budget with no timing exception.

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
uncertainty of the clock.

Throughput
~~~~~~~~~~

Each lane lexes one byte per cycle, so 16 bytes per cycle needs all 16 lanes
busy with no bubble at a record boundary, no crossbar stall and no pool
stall. The crossbar writes one token per bank per cycle, four in all, against
16 / 6 = 2.7 tokens per cycle on the stated workload, a margin of 1.5. Dense
records (under 3 bytes per token) exceed four tokens per cycle only when
several run at once. The token FIFOs absorb short bursts, and longer ones
stall the dense lanes.

The west port carries 16 bytes per cycle only in whole beats. Records of 96
to 160 bytes without padding average 15.1 bytes per cycle (a 100-byte record
takes 7 beats, or 14.3 bytes per beat). The rated figure therefore assumes
records padded with spaces to whole beats, and the workload run also reports
the beat rate on unpadded records, which must be one beat per cycle.

Beat buffer
~~~~~~~~~~~

With beats interleaved in turn, each lane receives one beat every N_LANES
cycles (16) and lexes it in 16 cycles. Two entries hold the beat being lexed
and the next one. A beat reaches the buffer three cycles after acceptance, and
the freed entry's credit returns to the distributor in a few cycles, so the
round trip is well inside the 16 cycles between a lane's beats. Two entries
also let a lane start its next record in the cycle after the last byte of the
previous one. The workload run checks this. BEAT_DEPTH rises to 3 if it shows
west stalls that a third entry would remove.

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
stalls the pool (and lowers throughput) but loses nothing. The workload run,
which includes dense records, is the check.

The order queue has 128 entries, one per pool row. Every tape with a token
holds a row of its own, so the pool cannot hold more tapes than the queue
has entries. A smaller queue drops whole records while the pool is mostly
empty. With 32 entries, an 80-byte record interleaved with 16-byte records on
the other 15 lanes uses 31 entries in its first 32 cycles. From cycle 34 on,
each new short record finds the queue full and is discarded, 29 of them
before the long record ends, while only about 32 rows are in use. The
workload run has only 96 to 160 byte records and does not show this, so the
cut run includes short records behind a longer one.

An entry holds at least the lane (4 bits at 16 lanes), the tag (16 bits) and
the cut and no-lane flags, 22 bits in all. In flops the queue takes about
2,800 flops (estimate). The cell estimate of 48,000 predates the 128-entry
queue, which adds about 2,100 flops over the 32-entry queue first planned.

BIST cycles
~~~~~~~~~~~

March C- makes ten accesses to each address (w0, r0w1, r1w0, r0w1, r1w0,
r0), one access per cycle, or 10N cycles for N addresses. With N = 256 that
is 2,560 cycles per data background and 5,120 for the two backgrounds. Each
of the 12 elements adds a few cycles for the start pulse through the two
command registers, the read latency and the last compare, for about 5,200
cycles in all (6.5 us at 800 MHz). Against the budget of 12,000 cycles this
leaves a margin of about 6,800 cycles. The 128-deep banks finish each element
in half the time and wait for the stack macros.

Scan chains
~~~~~~~~~~~

The 16 chains each take the flop count divided by 16, and their lengths must
lie within 5% of each other. The storage already sized above sets a lower
bound on the flop count:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - storage
     - basis
     - flops
   * - lane beat buffers
     - 16 x 2 x 146
     - 4,672
   * - lane token FIFOs, four entries
     - 16 x 4 x 64
     - 4,096
   * - order queue
     - 128 x 22
     - 2,816
   * - row links
     - 128 x 7
     - 896
   * - total
     -
     - 12,480

With the loop state, counters, pipeline registers, the register file and the
collars, the count is likely 15,000 to 20,000 flops, or 950 to 1,250 a chain
(estimate). At 1,000 flops a chain the 5% rule allows a spread of 50 flops.
The chains are balanced by flop count and may cross lane boundaries, so the
balance holds at any N_LANES. The scan insertion report gives the final
lengths.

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
change only at clock edges, and the logic behind them is reset one edge
later. The minimum reset length of 8 cycles of the reset's own clock covers
these three stages with margin. In scan_mode both outputs follow the pin.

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
each element for the 256-deep macros. A start is accepted only when the data
path is empty, so BIST never withdraws a pending east beat or overwrites a
live stack or tape.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - west strip
     - Input skid register, distributor and tag lookup.
   * - lane field, north row
     - Lanes 0 to 7, each a vertical slice of about 20 um.
   * - lane field, south row
     - Lanes 8 to 15.
   * - middle band, about 35 um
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
south core edge, which leaves a gap of about 54 um (121 less 2 x 33.6 um)
level with the middle band. The west column is mirrored (MY) and the east
column is R0, so both face the crossbar and packer placed between them. The
output registers sit east of the east column, and the packer's outputs pass
through the gap. A single column of four banks would need 134.4 um (150.4 um
with 2 um halos) and does not fit the core height. Turning the banks by 90
degrees is not used, because it would make their M4 supply stripes parallel
to the M5 straps.

Pins are placed as follows: the west stream on the west edge, the east
stream on the east edge in token order (documented for the tape writer), and
AHB, scan, BIST, clocks and resets on the south edge. The north edge has no
pin, because a neighbour abuts there.

Signals route on M1 to M7. The middle band carries mainly the beat bus of
about 150 wires. At the east end of the lane field the 16 token buses of 65
wires and their grants come to about 1,050 wires, while the band's 35 um
offer 729 M4 and 473 usable M6 tracks, about 900 after the global router's
adjustment. The token buses therefore also use M5 to M7 over their own macro
row and the lane channels. Global routing of the band is checked in CI.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - layers
     - use
   * - M1, M2
     - Standard cell rails.
   * - M5, M6
     - Straps over the core. The M5 straps cross the macros' horizontal M4
       supply stripes, which run the full 8.36 um width of each macro at a
       pitch of 0.768 um.
   * - M8, M9
     - Straps that form the block's supply pins.

Each macro must have at least one VDD and one VSS strap on M5 over its
8.36 um width, which sets the M5 strap pitch over the macro columns. Static
IR drop must stay within 3% per rail, 21 mV at the nominal 0.7 V, measured
from the block's own M8 and M9 supply pins. The chip grid above those pins is
budgeted by chip integration, since the drops of the two levels add.

The macros are assumed to draw 4 mW per stack macro and 6 mW per reorder
bank, 88 mW in all, or about 126 mA at 0.7 V (estimate, since the models
carry no power). The logic's share comes from the activity of the workload
run. The strap pitch and width are set by the power grid script and are not
yet fixed, so no drop estimate is given here.
