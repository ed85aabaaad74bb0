# Hualien-LEX

Hualien-LEX is a 16-lane JSON lexer block for a parse offload chip, implemented flat in ASAP7 at 800 MHz.
Records arrive from the DMA block on a 128-bit AXI4-Stream at the west edge, each lane lexes one byte per cycle
(RFC 8259 syntax, RFC 3629 UTF-8), and token tapes leave in arrival order on a 256-bit AXI4-Stream at the east edge,
four 64-bit tokens to a beat. Every lane keeps its nesting stack in a 256x32 SRAM macro, and four 128x64 macros
form the reorder buffer. An AHB-Lite slave on the 400 MHz fabric clock holds configuration, counters and BIST
results. All 20 macros have a March C- BIST collar, and the flops form 16 scan chains.

FIGURE_PLACEHOLDER

## Targets and results

RESULTS_PLACEHOLDER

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

STATUS_PLACEHOLDER
