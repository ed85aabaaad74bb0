Hualien-LEX design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it by hand and recomputing its budgets.
Findings R1 to R9 come from the first review and S1 to S6 from a second one.
Each finding was shown with a failing case, and the plan was changed for every
one. The covering test is a testbench run (named by its plusarg), a flow run
or the Murphi model. None of them has been run yet, so every entry reads
planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With fixed reorder regions of 8 rows per lane, a valid 96-byte array
       of 47 one-digit numbers on lane 1 fills its region while an older
       160-byte record is still open, and is ended with a tape-overflow
       error.
     - high
     - One pool of 128 rows with a free-row list, row links and two rows
       kept for the oldest record. A record is cut only in the one case
       that would otherwise deadlock, and never the oldest.
     - test=cut, test=backpressure, make model (planned)
   * - R2
     - A lane is disabled in mid-traffic, the next new record finds no
       free enabled lane, and the west port never reopens.
     - high
     - The source keeps at most as many records open as there are enabled
       lanes and changes enables only while idle. A disabled lane finishes
       its record, STATUS reports the enabled lanes, and a record with no
       lane gets a one-token ERROR OVERFLOW tape instead of a hang.
     - test=lanes (planned)
   * - R3
     - BIST started while the packer holds an east beat withdraws
       m_axis_tvalid before the handshake and overwrites live stacks and
       tape rows.
     - high
     - A start is accepted only while the data path is empty and is
       otherwise refused and shown in BIST_STATUS.REFUSED.
     - test=bist_busy (planned)
   * - R4
     - After rst_fab_n alone, the register file shows reset values while
       the core still uses the old lane enables and depth limit, and a
       later read-modify-write enables a lane that software had disabled.
     - medium
     - The register file owns the configuration, every reset of either
       domain ends with a transfer, the west port waits for the
       acknowledgement, and the core never applies a torn transfer.
     - test=resets (planned)
   * - R5
     - rst_core_n in mid-traffic takes a beat at its first edge and loses
       it, and the rest of the open record then starts a second tape for
       the same tag.
     - medium
     - The port handshake flops are cleared before the logic behind them,
       and the source and the tape writer restart at a record boundary
       after rst_core_n.
     - test=resets (planned)
   * - R6
     - A bench with whole-beat records reports 16 bytes per cycle, while
       unpadded records of 96 to 160 bytes give 15.1.
     - medium
     - The rated figure assumes records padded with spaces to whole beats,
       and the beat rate on unpadded records is reported as well. The
       target is unchanged.
     - test=workload, test=unpadded (planned)
   * - R7
     - Four reorder banks in one column need 134.4 um against a core 121
       um tall, and turning them by 90 degrees puts their M4 supply
       stripes parallel to the M5 straps.
     - medium
     - Two columns of two banks flush with the north and south edges,
       facing the crossbar and packer between them, with the packer's
       outputs through the 54 um gap.
     - first placed floorplan and the floorplan check script (planned)
   * - R8
     - About 1,056 token wires meet a 35 um band with about 900 usable M4
       and M6 tracks, so about 155 wires would run on M2.
     - medium
     - The token buses also use M5 to M7 over their macro row and the lane
       channels, and the band carries mainly the beat bus.
     - global routing of the first placement, CI check of the band's
       overflow (planned)
   * - R9
     - At 18 lanes, chains built from whole lane slices of at least 500
       flops put about 1,000 flops on two chains against an average near
       656.
     - low
     - Chains are stitched by placement and balanced by flop count, and
       may cross lane boundaries.
     - scan insertion chain report, CI chain check, scan shift simulation
       (planned)
   * - S1
     - Under east back-pressure the oldest record has 20 unread complete
       rows, the other lanes fill the pool, and the beat at the west port
       for a stopped lane meets the old cut rule, so a valid record is cut
       although nothing is deadlocked.
     - high
     - The cut also requires that the packer has read and freed every
       complete row of the oldest record and that no beat of it is in
       flight to its lane.
     - test=backpressure, make model (planned)
   * - S2
     - With a 32-entry order queue, an 80-byte record interleaved with
       16-byte records fills the queue by cycle 33, and 29 short records
       are dropped while about 32 of the 128 rows are in use.
     - high
     - The order queue has 128 entries, one per pool row, and the no-loss
       limits are stated in records and rows.
     - test=cut with short records behind a longer one (planned)
   * - S3
     - The record ``[[1]`` ending on its last byte needs a number, a
       closing and an error token from one byte, one more than the token
       FIFO takes, so the error token is lost and the tape has no last
       token.
     - high
     - When a record ends with containers open, the ERROR TRUNCATED token
       replaces the closing token of its last byte, in the RTL and the
       reference model, which keeps two tokens per byte.
     - test=errors (planned)
   * - S4
     - A BIST start and a west beat in the same cycle on an empty data path
       both pass, because s_axis_tready falls only one cycle later, and
       the beat then reaches a stack and reorder banks that the collars
       drive.
     - medium
     - A request first lowers s_axis_tready, waits until a beat accepted
       in the request's cycle is visible, and only then starts or refuses.
     - test=bist_busy, start in the cycle of a west beat (planned)
   * - S5
     - rst_core_n falling just before a clock edge pulls s_axis_tready and
       m_axis_tvalid low inside the neighbours' setup window, so a
       neighbour can see half a transfer.
     - medium
     - Reset assertion reaches the port handshake flops through the reset
       synchronizer, which clears them at the first clock edge and the
       logic behind them one edge later. The port outputs change only at
       clock edges and are timed as ordinary flop outputs.
     - test=resets, port timing in every mode (planned)
   * - S6
     - After rst_fab_n alone, the automatic transfer copies the reset lane
       enables to the core and reopens the west port, so a lane disabled
       for a bad stack macro receives records again.
     - medium
     - After rst_fab_n the west port stays closed until software has
       written the configuration with CTRL.APPLY and the core has
       acknowledged it. The port never reopens on reset values.
     - test=resets with a lane disabled before the reset (planned)

No fault was found in the per-byte loop (closing runs such as ``[[[]]]``,
``[[],[]]`` and ``{"a":[1,2]}`` with correct indexes), its budget of about
850 ps, the broadcast and farthest-lane token paths, the port budgets, the
latency table or the BIST cycle count. The static IR drop of the power grid
was not checked, because the strap pitch and width are not yet fixed.
