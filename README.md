# Hualien-LEX

Hualien-LEX is a 16-lane JSON lexer block for a parse offload chip, implemented flat in ASAP7 at 800 MHz.
Records arrive from the DMA block on a 128-bit AXI4-Stream at the west edge, each lane lexes one byte per cycle
(RFC 8259 syntax, RFC 3629 UTF-8), and token tapes leave in arrival order on a 256-bit AXI4-Stream at the east edge,
four 64-bit tokens to a beat. Every lane keeps its nesting stack in a 256x32 SRAM macro, and four 128x64 macros
form the reorder buffer. An AHB-Lite slave on the 400 MHz fabric clock holds configuration, counters and BIST
results. All 20 macros have a March C- BIST collar, and the flops form 16 scan chains.

![Routed block, run rel-b230881: stack macros in pairs along the north and south edges, reorder banks at the east end](runs/rel-b230881/layout.png)

## Targets and results

The RTL is frozen at commit c02ff05. Layout and sign-off figures come from the release run rel-b230881: the
flow of commit b230881 from an empty build folder to GDS with a converged detailed route, then `make eco`
(repair on the extracted wires and a new route), and the whole `signoff run` on each database with extracted
parasitics. The base stages' inputs are unchanged from that commit to the one that carries these figures.
The eco variant is the hand-off database; base figures are in the run record. Run names refer to `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, func and bist | 1.25 ns, slack >= 0 | +8.4 ps | rel-b230881 eco, signoff slack |
| hold at FF, every mode | slack >= 0 | -7.1 ps on 5 SRAM macro input pins (a listed miss) | rel-b230881 eco, signoff slack |
| shift mode setup | 10 ns, reset pins bounded to 1.25 ns | +107.4 ps | rel-b230881 eco, signoff slack |
| slew | 0.32 ns | met at every pin | rel-b230881 eco, signoff electrical |
| static IR drop | within 3% per rail | VDD 1.17%, VSS 1.05% | rel-b230881 eco, signoff ir |
| routing, DRC, LVS | clean | 0 router violations, 0 DRC markers in judged rules, LVS clean | rel-b230881 eco, signoff routing, drc, lvs |
| throughput, records padded to whole beats | 16 bytes per cycle sustained on the workload, each record at least 6 bytes per token | 16.000 on the workload; 11.711 to 15.634 with token runs in step on every lane, and 9.729 with records cut on dense rounds in step (listed misses, outside the rating) | signoff bench, test=workload; burst runs of commit 96027f7 |
| idle latency, 16-byte record | at most 26 cycles | 24 (25 when the last byte gives two tokens) | signoff bench, test=latency |
| BIST, all 20 macros | under 12,000 cycles | 5,161 | signoff bench, test=bist |
| SLVT share | at most 28% of cells | 9.7% (13,954 of 143,146 cells) | rel-b230881 eco, check_vt |
| scan | 16 chains within 5% | 16 chains of 1,591 to 1,592 flops; all shift 1,656 cycles in the final netlist | rel-b230881 eco, check_floorplan and scan_shift |
| outline (frozen) | twice as wide as tall, 52% starting utilization | die 314.766 x 159.383 um (50,168 um2), core 310.662 x 154.980 um, 51.9% of synthesized area | rel-b230881 |
| size | about 48,000 cells (locked planned size 96,000) | 142,125 cells after synthesis, 128,179 logic cells in the size check | rel-b230881, signoff size |
| bench coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 98.7% lines, 97.6% branches; 96.7% and 95.0% | rel-b230881, signoff coverage and mutants |

The routed base variant ended with `SIGNOFF OPEN hualien_lex (not signed off): 27 passed; open: slack,
electrical`. On the eco variant the electrical check passes and slack stays open (hold on 5 macro pins); its
run reported the electrical check as failed only because the slew row was still in `signoff/pending`, which
is now removed. Power on the workload of the base variant is 177.8 mW (142.3 mW of it the macros, from their
Liberty models and the assumed 4 and 6 mW), clock latency 376 ps and skew 72 ps at SS, and 931,937 um of wire.

## Status

The block is **not signed off**. The full RTL passes every bench run, coverage and mutants, and is frozen. The
release run reaches GDS with a converged detailed route and an ECO, and the whole `signoff run` in every mode
at the slow and fast corners passes every check but slack, where hold misses by up to 7.1 ps at five SRAM
macro pins. The burst throughput miss needs an architecture decision. Each open item is listed in `signoff/pending` with its figure, so the verdict
reads OPEN.

Closed:
- specification, interface, review table and integration notes (`doc/`), Murphi models of record order and
  the row pool, reference model and case sets
- RTL of the whole block at 16 lanes and 20 macros, frozen at commit c02ff05 with the outline
- bench with twelve runs; `signoff run --only lock,design,bench,coverage,mutants` passes
- scan swapped, stitched and reordered by clock leaf after the tree; clock trees with the macros on the register
  tree; global route without overflow; detailed route converged to zero violations
- in the release run's eco variant: lock, design, bench, coverage, mutants, gate-level simulation, size,
  structure, equivalence, RTL proof, crossings, placement, grid, macros, routing, DRC, LVS, IR drop,
  parasitics, corners, clocks, electrical, sdc, constrained, exceptions, power, goals and record pass (the run
  printed `SIGNOFF FAIL ... 27 passed; failed: electrical; open: slack`, electrical only for the slew row that
  was still pending)
- the project's own checks on the final database (floorplan, SLVT share, reset simulation, scan shift), each
  also seen to fail on a planted fault (`runs/own_faults.rst`); hand-off views (`make views`)

Open (see `signoff/pending` and `runs/`):
- hold at FF: -7.1 ps on 5 SRAM macro input pins after `make eco` (-3.3 ps on 14 endpoints before it); the
  ECO's repair read +6.0 ps there, and its new route moved these wires by more
  (`runs/rel-b230881/record.rst`)
- throughput on rated traffic with arrays opened in step on every lane (13.2 to 15.6 bytes per cycle, the
  burst runs of `signoff/bursts.toml`); trial builds with 12 or 16 token FIFO entries per lane meet it but
  exceed the size bar and the outline, so it needs a decision on the token store, a burst condition in the
  specification or a larger block (doc/plan.rst, section Throughput)
- the planned cell count: the locked planned size (96,000) is twice the requirements' estimate, and synthesis
  gives about 128,000 logic cells
- two mutant survivors and the Murphi case M3, which the bench cannot separate at the ports
  (`runs/mutants.rst`)

Own checks that stand beside the sign-off command: `scripts/scan_shift.py` (shift through every chain of a
netlist), `scripts/reset_xcheck.py` (four-state reset simulation in Icarus), `scripts/check_floorplan.tcl`
(outline, utilization, macros, pin sides and east pin order, scan chains), `scripts/check_vt.tcl` (SLVT share)
and `flow/scripts/check_place.tcl`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/hualien_lex.toml --only lock,design,bench,coverage,mutants` (bench runs on the RTL,
coverage and mutants), the BIST collar proof (`make formal`), the burst runs (`make probe-bursts`, listed misses,
so their verdict reads OPEN), the flow through global placement with its placement checks (`make ci-place`), the
four-state reset simulation, the scan shift simulation on the placed netlist and `signoff run --early` on the
placed database. It prints the count of the steps that ran and stops at the first failure.

The command that rebuilds everything from a clean checkout, to GDS, sign-off and the own checks:

    make signoff NUM_CORES=12

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages into `build/flow`; a stage reruns when the content of its inputs changes |
| `make eco` | hold repair of the scan enable in shift, then timing, slew and capacitance repair of the routed database on extracted wires and a new route, as the flow variant `eco` |
| `make vt` | threshold-voltage swaps on the eco variant for the setup that its new route took, with every wire kept, as the flow variant `vt`: the hand-off database |
| `make signoff` | every stage to the `vt` variant, then the whole `signoff run` and the own checks on it |
| `make views` | hand-off views of the `vt` variant in `build/flow/results/asap7/hualien_lex/vt/views`: GDS, netlist, LEF abstract, SPEF, the constraints of each mode written flat, and a Liberty model for each corner |
| `make pin-order` | the east-edge pin order for the tape writer from the hand-off database, checked for side and tape order |
| `make timing-excerpts EXCERPTS=runs/<run>/timing` | worst sign-off paths and port budget paths of each mode and corner |
| `make formal` | the BIST collar proof by k-induction (`tb/formal`) |
| `make probe-bursts` | the burst runs of `signoff/bursts.toml` |
| `make own-faults` | each own check on an input with a planted fault; passes only if every check fails there |
| `make report-timing STAGE=... MODES=...` | the flow's timing summary of a stage in each mode |
| `make images STAGE=... VARIANT=...` | layout pictures of a stage |
| `make model` | the Murphi models of record order and the row pool (needs `rumur`) |
| `python3 model/make_cases.py` | regenerates the case sets in `tests/cases` from the reference model |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the sign-off of this block, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys with read_slang, SymbiYosys with z3,
Verilator, Icarus Verilog, python3, Debian's libjemalloc2 for the route and ECO stages and, for `make model`,
rumur.

The detailed router peaks at about 44 GB. On a 48 GB machine the route stages need swap (a 40 GB swap file
served here); jemalloc returns the memory between batches, which glibc's allocator did not. In the release run
rel-4919ff9 at 12 threads, synthesis to global route took 48 minutes, the detailed route 93 minutes (peak
44.7 GB), the ECO to GDS 113 minutes with its new route of 90 minutes (peak 43.0 GB), the vt stage about 20
minutes and the whole sign-off about an hour, followed by the own checks.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking, pipeline and the derived sizes and margins
- `doc/interface.rst`: ports, registers, token format and the outcomes seen at the ports
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `doc/integration.rst`: notes for chip integration (views, pins, power, clocks, resets, test)
- `runs/`: the run table and records of the runs that decided something
