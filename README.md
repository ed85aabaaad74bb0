# Hualien-LEX

Hualien-LEX is a 16-lane JSON lexer block for a parse offload chip, implemented flat in ASAP7 at 800 MHz.
Records arrive from the DMA block on a 128-bit AXI4-Stream at the west edge, each lane lexes one byte per cycle
(RFC 8259 syntax, RFC 3629 UTF-8), and token tapes leave in arrival order on a 256-bit AXI4-Stream at the east edge,
four 64-bit tokens to a beat. Every lane keeps its nesting stack in a 256x32 SRAM macro, and four 128x64 macros
form the reorder buffer. An AHB-Lite slave on the 400 MHz fabric clock holds configuration, counters and BIST
results. All 20 macros have a March C- BIST collar, and the flops form 16 scan chains.

![Routed block, run pass1-0cfbe98: stack macros in pairs along the north and south edges, reorder banks at the east end](runs/pass1-0cfbe98/layout.png)

## Targets and results

The RTL is frozen at commit c02ff05. Sign-off figures come from the first full pass pass1-0cfbe98: the release
run's clock-tree database, global route with the layer setting of commit 0cfbe98, a detailed route cut to two
iterations on purpose (5,464 router violations left), GDS, and the whole `signoff run` with extracted
parasitics. Bench figures come from the bench of commit 3760d5c. Run names refer to `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core at SS, func and bist | 1.25 ns, setup slack >= 0 | -8.3 ps on 2 endpoints (u_xbar.tok_ready) | pass1-0cfbe98, signoff slack |
| hold at FF, every mode | slack >= 0 | -4.2 ps on 30 reorder bank write-data pins | pass1-0cfbe98, signoff slack |
| shift mode setup | 10 ns, reset pins bounded to 1.25 ns | met | pass1-0cfbe98, signoff slack |
| slew | 0.32 ns | 0.3215 ns at 2 pins | pass1-0cfbe98, signoff electrical |
| static IR drop | within 3% per rail | VDD 4.37%, VSS 3.18% (reorder banks, north-east) | pass1-0cfbe98, signoff ir |
| routing and DRC | clean | router leftovers of a two-iteration route; 59 DRC markers in rules that stock blocks keep clean | pass1-0cfbe98, signoff routing and drc |
| throughput, records padded to whole beats | 16 bytes per cycle | 16.000 on the workload; 13.194 to 15.634 on rated traffic with arrays opened in step on every lane (a listed miss) | bench5-main, bench5-bursts |
| idle latency, 16-byte record | at most 26 cycles | 24 (25 when the last byte gives two tokens) | signoff bench, test=latency |
| BIST, all 20 macros | under 12,000 cycles | 5,161 | signoff bench, test=bist |
| SLVT share | at most 28% of cells | 9.8% (13,936 of 142,656 cells) | pass1-0cfbe98, check_vt |
| scan | 16 chains within 5% | 16 chains of 1,591 to 1,592 flops, 21,777 of the shift paths within one clock leaf | rel-efa0a44 |
| outline (frozen) | twice as wide as tall, 52% starting utilization | die 314.766 x 159.383 um (50,168 um2), core 310.662 x 154.980 um, 51.9% of synthesized area | rel-efa0a44 |
| size | about 48,000 cells (locked planned size 96,000) | 142,145 cells after synthesis, 13,944 of them buffers | rel-efa0a44 |
| hold buffers after the clock tree | | 2,571 (24,655 before the scan reorder) | rel-efa0a44 |
| bench coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 98.7% lines, 97.6% branches; 29 of 30 and 19 of 20 | bench4-bench, bench4-mutants |

The first pass ended with `SIGNOFF FAIL hualien_lex (not signed off): 22 passed; failed: routing, ir, drc, lvs,
slack, electrical`; each failed check now has its row in `signoff/pending`. LVS traced 162 shorts and the
router's checker 4,392 violations, both left by the two-iteration route. Power on the workload is 177.8 mW
(142.3 mW of it the macros' assumed power).

## Status

The block is **not signed off**. The full RTL passes every bench run, coverage and mutants, and is frozen. A first
full pass reached GDS and ran the whole `signoff run` in every mode at the slow and fast corners. Its misses are
listed in `signoff/pending`, each with its figure, so the verdict reads OPEN. Most of them come from a detailed
route that was stopped after two iterations so that the sign-off could run at all.

Closed:
- specification, interface and review table (`doc/`), Murphi models of record order and the row pool, reference
  model and case sets
- RTL of the whole block at 16 lanes and 20 macros, frozen at commit c02ff05 with the outline
- bench with twelve runs; `signoff run --only lock,design,bench,coverage,mutants` passes
- scan swapped, stitched and reordered by clock leaf after the tree; clock trees with the macros on the register
  tree; global route without overflow
- in the first full pass: lock, design, bench, coverage, mutants, gate-level simulation, size, structure,
  equivalence, RTL proof, crossings, placement, grid, macros, parasitics, corners, clocks, sdc, constrained,
  exceptions, power and goals pass
- the project's own checks, each seen to fail on a planted fault (`runs/own_faults.rst`)

Open (see `signoff/pending` and `runs/`):
- a converged detailed route: the release run's router took about three hours for three iterations at 8 threads
  and was stopped at 3,112 violations; with the layer setting of commit 0cfbe98 the first two iterations left
  21% and 34% fewer violations
- setup (-8.3 ps, two crossbar endpoints) and hold (-4.2 ps, reorder bank write data) after extraction, and two
  slew misses of 1.5 ps; `make eco` is written for them but has not run on a routed database
- static IR drop of 4.37% on VDD at the reorder banks: the upper straps need to be denser over the east end
- throughput on rated traffic with arrays opened in step on every lane (13.2 to 15.6 bytes per cycle, the burst
  runs of `signoff/bursts.toml`); it needs deeper token buffering or a burst condition in the specification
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
coverage and mutants), the burst runs (`make probe-bursts`, a listed miss, so their verdict reads OPEN), the flow
through global placement with its placement checks (`make ci-place`), the four-state reset simulation, the scan
shift simulation on the placed netlist and `signoff run --early` on the placed database.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages into `build/flow`; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage to GDS, then the whole `signoff run` and the project's own checks |
| `make views` | hand-off views of the final database: netlist, LEF, SPEF, the three mode constraints and a Liberty model for each corner |
| `make eco` | timing repair and incremental route of the routed database, as the flow variant `eco`, to GDS |
| `make probe-bursts` | the burst runs of `signoff/bursts.toml` |
| `make own-faults` | each own check on an input with a planted fault; passes only if every check fails there |
| `make report-timing STAGE=... MODES=...` | the flow's timing summary of a stage in each mode |
| `make images STAGE=...` | layout pictures of a stage |
| `make model` | the Murphi models of record order and the row pool (needs `rumur`) |
| `python3 model/make_cases.py` | regenerates the case sets in `tests/cases` from the reference model |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the sign-off of this block, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Yosys with read_slang, Verilator, Icarus
Verilog, python3, Debian's libjemalloc2 for the route and ECO stages and, for `make model`, rumur.

The detailed router's first iterations peak at about 44 GB. On a 48 GB machine the route stage needs swap
(a 40 GB swap file served here); jemalloc returns the memory between batches, which glibc's allocator did not.
The route stage takes about two hours at 8 threads.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking, pipeline and the derived sizes and margins
- `doc/interface.rst`: ports, registers, token format and the outcomes seen at the ports
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `runs/`: the run table and records of the runs that decided something
