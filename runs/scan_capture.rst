Scan capture with unknown macro read data
=========================================

In scan_mode each macro wrapper (lex_stack_ram at a lane stack, lex_tape_ram
at a reorder bank) passes on its scan_rdata register in place of the macro's
read data. The register takes the wrapper's write data at every clk_core
edge and its flops are in the chains, so in a capture cycle the logic behind
a macro sees only values that were shifted in. In the netlist the wrapper's
multiplexer is no longer a cell of its own. Synthesis merged it into the 803
cells that read the 20 macros' read data, and each of them also takes a
buffered copy of scan_mode.

Check
-----

`scripts/scan_capture.py` traces every chain of a netlist as the shift
simulation does and simulates the netlist in Icarus Verilog with the kit's
cell models and macro models whose read data is unknown at all times
(`tests/scan/x_macros.sv`). scan_mode is high, both resets are inactive and
the other inputs are held constant. The first pattern holds every scan_in
low for the length of the longest chain (1,592 cycles) and the second holds
it high, so each flop is loaded with both values. For each pattern scan_en
falls for two cycles, in which clk_core and then clk_fab pulse once each, so
that no crossing between the two clocks captures in one cycle, and the
unload that follows loads the next pattern. The unloaded bits are mapped to their flops
by the trace, and a flop counts as changed when its unloaded value differs
from the value that was loaded. The check fails on any unknown bit, and it
also fails when no flop changed at the capture edge, which would mean that
no capture took place. A netlist of 1,592-flop chains takes 4,780 cycles.

Verilator keeps two states, so Icarus was used. On a netlist of about
143,000 cells Icarus needs about 61 ms per cycle while a constant load
shifts in and about 180 ms per cycle with random data (the shift
simulation), which is why the loads are constant. A whole run takes 359 to
381 s, of which compilation and start take 23 s, and iverilog peaks at
1.9 GB.

`make scan-capture` runs the check on `$(SCAN_ODB)` like `make scan-shift`,
and `make scan-capture-final` runs it on the eco variant's 6_final.
`make fault-scan-capture` and `make control-scan-capture` are its planted
and unplanted runs in `make own-faults`.

Results
-------

The runs in the table used the scripts of commit d457a9b, which pulsed both
clocks in one capture cycle. With the two capture cycles, the same check on
the rel-b230881 eco 6_final passed (3,294 and 3,096 flops changed, no
unknown, 385 s); the planted fault was not run again.

.. list-table::
   :header-rows: 1
   :widths: 30 26 10 14 10 10

   * - command
     - netlist
     - flops checked
     - changed at capture (patterns 0, 1)
     - unknown flops
     - seconds
   * - `make scan-capture SCAN_ODB=<rel-b230881>/eco/6_final.odb`
     - rel-b230881, eco variant, 6_final
     - 25,466
     - 3,295, 3,096
     - 0 (pass)
     - 364
   * - `scripts/scan_capture.py 3_place.odb`
     - release run of commit 4919ff9, 3_place
     - 25,466
     - 3,644, 3,604
     - 0 (pass)
     - 359
   * - `make control-scan-capture FAULT_FROM=<rel-b230881>`
     - rel-b230881, base variant, 3_place
     - 25,466
     - 3,045, 3,345
     - 0 (pass)
     - 332
   * - `make fault-scan-capture FAULT_FROM=<rel-b230881>`
     - rel-b230881, base variant, 3_place, read-data gating removed
     - 25,466
     - 3,042, 3,345
     - 206 (fail, as planted)
     - 362
   * - `scripts/scan_capture.py 3_place_bypass.v`
     - release run of commit 4919ff9, 3_place, read-data gating removed
     - 25,466
     - 3,625, 3,604
     - 236 (fail, as planted)
     - 371

Planted fault
-------------

`tests/scan/remove_rdata_bypass.py` writes a copy of the netlist in which
every cell that reads a macro's read data sees scan_mode at its functional
level, so the read data is no longer replaced in capture::

   plant_fault: scan_mode tied to its functional level at 803 inputs of 803 cells that read the read data of 20 macros
   own-faults: scan_capture caught macro read data not gated by scan_mode in 362 s: scan_capture: 206 flops captured an unknown value

On the placed netlist of rel-b230881 the unknown values reached the
scan_rdata flops of the stack wrappers (160 flops in the first pattern and
41 in the second). These flops take the stack's write data, which is the
current top of the stack and comes straight from the read data in the cycle
after a pop. Three more flops were in lane token stores and two were BIST
collars' fail flags. The release netlist of commit 4919ff9 gave the same
picture, with 34 more flops in the packer's first entry, which takes a
reorder bank's read data. In both netlists the two patterns reached
disjoint sets of lanes (13 and 3, 12 and 4), and only the two together
reached all 16.

Not checked
-----------

The check observes the 25,466 scan flops through the unload. The six flops
of the two reset synchronizers, the lockup latch, the clock gate latches and
the output ports are not observed. The two loads are the only states tried,
with constant inputs and one capture cycle. The planted fault leaves the
read-data bits that enter the logic through a cell without a scan_mode input
gated further on, so it removes most but not all of the multiplexer. The
final netlist of the release run of commit 4919ff9 did not exist yet when
these runs were made.
