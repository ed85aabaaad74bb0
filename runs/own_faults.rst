Own checks on planted faults
============================

Each of the project's own checks was run once on a copy of its input with
one fault planted (`make own-faults FAULT_FROM=<release build>`, on the
placed databases of run rel-efa0a44). The target passes only when every
check fails and names the planted fault. All six did. The scan capture check
was added later and run the same way on the placed databases of run
rel-b230881 (`make fault-scan-capture` and `make control-scan-capture`,
record in runs/scan_capture.rst).

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - message
     - seconds
   * - scripts/scan_shift.py
     - SI of chain 5, flop 800, moved to the QN of chain 6, flop 600
     - chain 5: trace: the path starts at scan_in[6]
     - 285
   * - scripts/reset_xcheck.py
     - reset of the s_axis_tready flop (lex_ingress ready_q) removed
     - at 22.500 ns s_axis_tready is x
     - 1
   * - scripts/check_floorplan.tcl
     - lane 2 stack macro turned from R0 to MX
     - FAIL lane 2 stack is MX, target R0
     - 20
   * - scripts/check_vt.tcl
     - regular cells swapped to SLVT up to 30% of the cells
     - FAIL SLVT share above 28%
     - 2
   * - flow/scripts/check_place.tcl
     - lane 1 stack moved 2.16 um west, onto lane 0 (3_3_place_gp)
     - FAIL macro g_lane[1]... overlaps g_lane[0]...
     - 29
   * - scripts/scan_capture.py
     - scan_mode tied to its functional level at the 803 cells that read the
       macros' read data (bypass removed)
     - 206 flops captured an unknown value
     - 362
   * - flow/scripts/pin_order.tcl
     - every east-edge pin removed
     - no pins on the east edge of hualien_lex
     - 1

`make own-faults-control` runs the same checks on the unplanted inputs,
where each must pass. It was run on the placed databases of run rel-c02ff05
before the floorplan check's fix: every other check passed there, and the
floorplan check then stopped on a setting that the frozen outline had
removed, which the planted run above no longer shows.

pin_order.tcl now also checks that every east stream pin is on the east edge
in tape order, and a swap of two pins with one pin removed fails it (run on a
copy of the rel-b230881 eco database); that case is not yet a target of
`make own-faults`. check_floorplan.tcl checks the east pin order too. check_place.tcl also fails on an
unplanted 3_place, because the resize step's buffers have no supply
connection until the final stage connects them, so it is run on
3_3_place_gp as in CI. One fault per check leaves most branches of each
script without a planted case (chain balance, lockup latches, keep-outs,
north-edge pins, the supply grid).
