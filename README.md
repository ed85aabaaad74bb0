# Hualien-LEX

Hualien-LEX is a 16-lane JSON lexer block for a parse offload chip, implemented flat in ASAP7 at 800 MHz.
Records arrive from the DMA block on a 128-bit AXI4-Stream at the west edge, each lane lexes one byte per cycle
(RFC 8259 syntax, RFC 3629 UTF-8), and token tapes leave in arrival order on a 256-bit AXI4-Stream at the east edge,
four 64-bit tokens to a beat. Every lane keeps its nesting stack in a 256x32 SRAM macro, and four 128x64 macros
form the reorder buffer. An AHB-Lite slave on the 400 MHz fabric clock holds configuration, counters and BIST
results. All 20 macros have a March C- BIST collar, and the flops form 16 scan chains.

![Placed block, run rel-c02ff05: stack macros in two rows, reorder banks in two columns at the east edge](runs/rel-c02ff05/placement.png)

## Targets and results

Figures from the RTL of commit c02ff05 (no RTL change since) and the bench of commit e036f0f. The run names
refer to `runs/`. Timing before the clock tree uses estimated wires and ideal clocks, so it is not sign-off timing.

| target | specification | measured | run |
|---|---|---|---|
| clk_core at SS 0.63 V 100 C, func and bist | 1.25 ns, setup slack >= 0 | +16.7 ps after placement; -1.2 ps after the clock tree; -9.2 ps (TNS -84.9 ps) after global route; no routed timing yet | rel-c02ff05 |
| hold at FF, func | slack >= 0 | +10.0 ps after global route (estimated wires) | rel-c02ff05, 5_1_grt |
| clk_fab | 2.5 ns | +575 ps (worst clk_fab path) after placement | rel-c02ff05, 3_place |
| shift mode | 10 ns | after global route: setup -10.8 ps (reset pins' bound), hold +10.1 ps with the shift constraints of the current commit | rel-c02ff05, 5_1_grt |
| throughput, records padded to whole beats | 16 bytes per cycle | 16.000 (unpadded: 1.000 beat per cycle, 15.095 bytes) | signoff bench, test=workload, test=unpadded |
| idle latency, 16-byte record | at most 26 cycles | 24 (25 when the last byte gives two tokens) | signoff bench, test=latency |
| BIST, all 20 macros | under 12,000 cycles | 5,161 | signoff bench, test=bist |
| SLVT share | at most 28% of cells | 9.8% after placement | rel-c02ff05, check_vt |
| scan | 16 chains within 5% | 16 chains of 1,591 to 1,592 flops | rel-c02ff05, check_floorplan |
| outline | twice as wide as tall, 52% starting utilization | core 310.7 x 155.0 um, die 314.8 x 159.4 um, 52.2% at the floorplan | rel-c02ff05 |
| size | about 48,000 cells (locked planned size 96,000) | 142,145 cells, of them 13,944 buffers | rel-c02ff05, synthesis |
| bench coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 97.7% lines, 96.5% branches; 29 of 30 and 18 of 20 | signoff-mut2 (design, bench, coverage, mutants) |
| static IR drop | within 3% per rail | not run | |
| DRC, LVS, antennas, routed timing, power | clean | not run: the block is not routed yet | |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/hualien_lex.toml --only lock,design,bench` (bench runs on the RTL), the flow through
global placement with its placement checks (`make ci-place`), and `signoff run --early` on the placed database.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages into `build/flow`; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage to GDS, then the whole `signoff run` and the project's own checks |
| `make model` | the Murphi models of record order and the row pool (needs `rumur`) |
| `python3 model/make_cases.py` | regenerates the case sets in `tests/cases` from the reference model |
| `python3 model/test_model.py` | self-test of the reference model |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the sign-off of this block, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys with read_slang, Verilator, Icarus
Verilog, python3 and, for `make model`, rumur.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking, pipeline and the derived sizes and margins
- `doc/interface.rst`: ports, registers, token format and the outcomes seen at the ports
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `runs/`: the run table and records of the runs that decided something

## Status

The block is **not signed off**. The full RTL passes every bench run, coverage and mutants, and is placed at
800 MHz in func and bist with positive estimated slack (+16.7 ps). After the clock tree and global route (no
overflow) func setup is -9.2 ps and hold +10.0 ps on estimated wires. Detailed routing, GDS and the whole
`signoff run` are open, and shift mode misses setup by 10.8 ps on the reset pins' bound.

Closed:
- specification, interface and review table (`doc/`), Murphi models of record order and the row pool, reference
  model and case sets
- RTL of the whole block at 16 lanes and 20 macros, with BIST collars, scan bypass of SRAM read data and
  clock gates from the RTL
- bench with twelve runs; `signoff run --only lock,design,bench,coverage,mutants` passes
- flow through placement with scan swapped and stitched into 16 chains; `signoff run --early` passes on the
  placed database; the project's floorplan, scan and SLVT checks pass

Open (see `signoff/pending` and `runs/`):
- detailed routing: a trial detailed route of an earlier database used 43.6 GB at 8 threads in its first
  iteration and was stopped (run trial-0600), so the route stage needs a lower-memory setup before it can run
  here
- GDS, DRC, LVS, antennas, extracted timing in all modes, power and IR drop, gate-level simulation and
  equivalence, which all need the routed database
- the planned cell count: the locked planned size (96,000) is twice the requirements' estimate, and synthesis
  gives about 128,000 logic cells
- the reset pins' 1.25 ns bound in shift mode (-10.8 ps after global route, run rel-c02ff05)
- about 24,600 hold buffers after the clock tree, from unbalanced macro clocks at the fast corner
- mutant survivors that no test separates yet (listed in `runs/mutants.rst`)

Own checks that stand beside the sign-off command: `scripts/scan_shift.py` (shift through every chain of a
netlist), `scripts/reset_xcheck.py` (four-state reset simulation in Icarus), `scripts/check_floorplan.tcl` and
`scripts/check_vt.tcl`.
