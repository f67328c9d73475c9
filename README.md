# Anemone-PMI

Anemone-PMI is the 5G NR Type I PMI and rank search engine of a handset
modem. It takes the CSI-RS channel estimates of 32 ports (an 8x2
dual-polarized array) and 4 receive antennas for up to 18 subbands,
projects them onto the 256-beam oversampled DFT grid, tracks the
wideband beam power of four CSI-RS resources across reports, and
searches the Type I codebook around the two best beams for RI, i1,
per-subband i2 and CQI by MMSE capacity. It is one flat level,
`anemone_pmi`, on ASAP7 at 860.16 MHz with ten SRAM macros, and it is
not signed off.

![Placed layout, run r12](runs/r12_placement.png)

## Targets and results

The layout figures come from the chain of runs r12 and r13 on the RTL
of commit 9b0c9d3, with the flow of commits d702309 to 971a93f, and
the function figures from the same RTL (r10). Commit 7641c92 changes
the RTL once more (registers of the reciprocal and the FMAs), and its
bench, coverage and mutant runs passed; no layout of it exists yet. The
last column names the run. Records are in `runs/`.

| Target | Specification | Measured | State | Run |
|---|---|---|---|---|
| Clock, placed | 860.16 MHz, 1162.5 ps at SS; placed WNS within 5% (-58 ps) | -1.3 ps (r12) and -59.8 ps (r14, clean clone) with the core reset synchronizer at the middle of the core; r14's worst paths are a weak buffer tree on a u_sinr load-port select; earlier placements spread from -36.7 to -283.5 ps | met in one of two runs, open | r12, r14 |
| Clock, after the tree | setup at SS, hold at FF | setup -32.8 ps, hold -62.4 ps at the estimate inputs (estimated parasitics) | open | r12 |
| Clock, routed | setup at SS, hold at FF, with extracted parasitics | not measured: no routed database was written; -115.8 ps setup and -77.4 ps hold at global-route parasitics | open | r13 |
| Clock skew | 80 ps over each domain's flip-flops at each corner | clk 53.2 ps (SS), 38.5 ps (FF); reg_clk 10.0 ps, 2.4 ps after the tree (estimated wires); at global route one u_sinr path sees 110 ps between launch and capture | met at the tree, open after routing | r12, r13 |
| SRAM clock lead (R13) | about 50 ps ahead of their input flip-flops | 49.7 to 58.0 ps for all ten at FF, after the tree | met at the tree | r12 |
| Global route (R10) | no overflow before detailed routing | 0 overflow, M2 45.7% used, 1.93 m of wire | met | r12 |
| Detailed route | no violation | iteration 0 ended with 247,226 violations after 79 minutes, under 35 GB resident; iteration 1 was stopped at 10% for time, so no routed database was written | open | r13 |
| Cells | about 49,000 placed | 201,812 synthesized, 211,526 placed, 240,263 after the tree and route; LANES = 8 | missed | r12 |
| Logic size (sign-off) | at most 147,000 (1.5 x 98,000) | 190,560 | open | r10 |
| Outline | 4:1 | core 536.8 x 134.2 um (4.00) | met | r12 |
| Starting utilization | 53% | 53.05% | met | r12 |
| Report cycles | 18-subband report within 24,000 | 7,332 (longest of the workload run) | met | r10 |
| Cycle counts | equal to the model's in every run | equal in all 12 runs | met | r10 |
| Coverage | 90% of lines and branches | 99.92% of lines, 99.90% of branches | met | r10 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | met | r10 |
| Netlist against RTL (rtl check) | every register pairs | 14 of 35,820 differ on r12's placement, behind bits that synthesis removes; commit 7641c92 stops registering them, not yet checked | open | r12 |
| Structure | netlist rules of the sign-off command | passed on r12's placement | met before routing | r12 |
| Early sign-off | `signoff --early` on the placed database | lock, placement, exceptions, constrained and sdc passed on the global placement of r12 | met | r12 |
| SLVT share | at most 25% of cells | not measured on a final netlist | open | - |
| Static IR drop | 3% per rail | not run | open | - |
| DRC, LVS, GDS | clean | no final database or GDS yet | open | - |
| Whole sign-off run | SIGNOFF PASS in func and shift at SS, TT and FF | not run: no final database | open | - |

## State

Closed: the specification, interface, verification plan and review
table; the bit-exact reference model with LANES as a parameter and its
generated cases; the RTL of every unit with its unit testbench; the
self-checking top-level testbench, whose twelve runs pass with cycle
counts equal to the model's; coverage and mutants over the limits; the
constraints of both modes; the flow from synthesis through scan
stitching, the clock tree and global routing on the designed floorplan,
with placed setup slack of -1.3 ps at SS (r12); the four-state reset
simulation, the scan shift simulation through all 16 chains and the
post-layout own checks, each seen to fail on a bad input.

Open, with figures in `signoff/pending`:

- No routed database exists yet, so there is no final netlist, GDS or
  whole sign-off run, and every check after placement is open. The
  detailed router now fits the machine: under jemalloc and on gcells of
  half the global router's pitch its resident size stayed under 35 GB
  in 30-second samples, where it had been killed at 45 GB (r08). Its
  iteration 0 took 79 minutes on twelve threads and left 247,226
  violations (r13), and the stage is bounded to iterations 0 and 1, so
  the route will be dirty until the stage's time allows more iterations
  and an ECO.
- The design is about four times its planned size (u_proj 84,523 and
  u_sinr 76,132 synthesized cells against 11,000 and 16,000), which is
  what makes routing this slow.
- Setup misses by 32.8 ps after the tree and by 115.8 ps at global route
  (u_sinr engine, where the branch skew grew on routed clock wires),
  and hold by 62 to 77 ps at the estimate inputs. The tree stage's hold
  repair used only BUFx2 cells (18,340 of them) although the delay cells
  were freed before it. The ECO stage (`make eco`) frees them before its
  first repair, but it has not run, and it is not yet in the chain to
  the final database.
- Placed slack met the -58 ps bar in r12 (-1.3 ps) and missed it by
  1.8 ps in the clean-clone CI run r14 (-59.8 ps), where a synthesis
  buffer tree of BUFx2 cells on u_sinr's load-port select sets the
  worst paths. Synthesis still varies its net numbering between runs.
- The rtl check has not run on commit 7641c92, the last RTL change.
- Two mutants of the all draw survive (a covariance read-window compare
  and a zero flag of the float conversion); they have no better test.
- RTL freeze is not declared: the routed runs whose reports would call
  for the last RTL changes have not run.

## Use

The test command is `bash .ci/run`. Its last clean-clone run (r14,
commit b1ffd5e) passed 11 of 11 steps in about 42 minutes. It installs
the Python packages that the model imports, runs the model tests, checks that the committed cases
equal the generator's output, runs the unit testbenches and the
four-state reset simulation, runs `signoff` on the lock, design, bench,
mutants and coverage, runs the flow through detailed placement with the
floorplan check, runs the own checks and the scan chain check on their
bad inputs, and runs `signoff --early` on the placed database. It ends
with a line `N passed, M failed`.

| Command | What it does |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make unit` | unit testbenches of every unit |
| `make four-state` | four-state reset simulation in Icarus |
| `make flow-place` | synthesis to detailed placement, picture, floorplan check |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `detail_place` | one stage each, from the previous checkpoint in `build/` |
| `make cts`, `global_route`, `detail_route`, `final`, `views` | clock tree, routing, fill and hand-off views |
| `make eco` | repair on the routed database and detailed route of the changed nets (not yet in the chain) |
| `make scan-shift` | scan shift simulation through every chain |
| `make signoff` | every stage to the GDS, the whole `signoff` run and the own checks |

The project needs the machine's `signoff` command (the sign-off of
every check it makes), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module, jemalloc for the detailed
router (Debian package libjemalloc2) and the ASAP7 platform of
OpenROAD-flow-scripts, read in place from `$FLOW_HOME`. Only `SIGNOFF
PASS` from `signoff run signoff/anemone_pmi.toml` signs the design off.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, number formats, schedule, memories, floorplan, budgets |
| `doc/spec_sinr.rst` | SINR search number formats and datapath |
| `doc/interface.rst` | ports, stream words, registers, ordering and resets |
| `doc/verification.rst` | model, testbench, case files and runs |
| `doc/design_review.rst` | review findings and what covers them |
| `doc/integration.rst` | notes for the modem top |
| `runs/` | run table and records |
