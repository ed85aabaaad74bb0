Run interface-figures: figures of the interface document, release 1.1 RTL
==========================================================================

Short simulations of the release 1.1 RTL (the patched copy of
``make eco-rtl``) that give the figures quoted in the interface document.
The inputs written for them are kept here: ``regs_probe_tb.sv`` (register
file with both reset synchronizers, Icarus), ``long_record_cases.py`` and
``mixed_record_cases.py`` (case sets for the main testbench).

Throughput at N_LANES = 12
--------------------------

The main testbench ran on a 12-lane build (a scratch copy with the default
of N_LANES in hualien_lex.sv set to 12), built like the long-token bench
(Verilator 5.046, ``-O3``, one thread) and run from the repository root with
``+verilator+seed+1 +test=workload`` and ``+test=unpadded``. All 160 tapes of
the workload were checked against the model.

.. code-block:: text

   FIGURE bytes_per_cycle 12.011
   FIGURE unpadded_bytes_per_cycle 11.770
   FIGURE unpadded_beats_per_cycle 0.778

Both tests end in BENCH FAIL, because the testbench holds every build to the
16-lane rate. No other lane count was run.

Records held with the east port stalled
---------------------------------------

The bound of 133 held records comes from the RTL, not from a count in a run.
The distributor takes a new record only while its order-queue occupancy is
below 128 (lex_distributor.sv), and the packer frees an entry when the data
stage holds the last row of a tape (lex_packer.sv, pop at end of tape), while
it issues a row only while the data stage and the output entries hold fewer
than three beats. The west port's main and skid registers (lex_ingress.sv)
hold two more beats, each of which can be the first beat of a record that
has no entry yet. ``+test=lanes`` of the main testbench at 16 lanes, whose
order-queue case stalls the east port while one-beat records are sent,
passed (BENCH PASS):

.. code-block:: text

   case drop: 215 records, 2450 beats, 645 tokens
   east port released after 3014 cycles, 81 records not yet sent

Long records behind rated traffic
---------------------------------

``+test=cut`` of a scratch copy of the testbench, whose only changes were the
drain limit of the long-record case (20,000 to 400,000 cycles) and the
watchdog (150,000 to 2,000,000 cycles), with its case set ``cut`` replaced.
``long_record_cases.py DIR B 375`` writes an oldest record of B beats of
five-digit numbers and 375 records of 160 bytes with 26 tokens each, which is
the densest that the rating allows at that length.

.. list-table::
   :header-rows: 1

   * - oldest record
     - records cut
   * - 10 to 16 beats (10, 12, 14, 16 run)
     - 0 of 376
   * - 17 beats
     - 9
   * - 18 beats
     - 9
   * - 20 beats
     - 15
   * - 24 beats
     - 15

``mixed_record_cases.py DIR 40000 375`` writes an oldest record of 40,044
bytes (4,699 tokens) built from records of 96 to 160 bytes at 6 bytes per
token or more, and 375 such records behind it. The testbench waited for 248
tapes that never came, since those records were discarded, and stopped after
400,000 cycles. It does not model discarded records in this test, so it did
not count the OVERFLOW tapes of that run, and the runs of that generator at
1,506 and 2,040 bytes stopped on the first tape after a discarded record.

Register file timing
--------------------

``regs_probe_tb.sv`` drives the register file over AHB with clk_fab at 2.5 ns
and clk_core at 1.25 ns, the core clock started at offsets of 0.05 to 1.2 ns,
on both the released and the patched register file (``iverilog -g2012``, with
``-DPATCHED`` for the patched one). Both gave the same figures.

.. list-table::
   :header-rows: 1

   * - from, to
     - largest, in clk_fab cycles
   * - data phase end of an APPLY, core applies it, no transfer in flight
     - 3.49
   * - the same, APPLY written right after the data phase of another
     - 8.49
   * - rst_fab_n rises (0.3 ns after an edge), core holds no valid
       configuration
     - 8.37
   * - rst_fab_n rises, first read of a core register served
     - address phase at the ninth clk_fab edge

The interface gives 6, 9, 9 and 10 clk_fab cycles for these rows. The
simulation has no metastability, so a synchronizer can take one edge more in
the block than here.
