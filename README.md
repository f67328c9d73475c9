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

![Placed layout, run r06](runs/r06_placement.png)

## Targets and results

The function figures come from commit 9b0c9d3 (run r10), the clock tree
and route figures from the RTL of commit cd27167 (runs r06 to r08), as
the last column names. Records are in `runs/`.

| Target | Specification | Measured | State | Run |
|---|---|---|---|---|
| Clock, placed | 860.16 MHz, 1162.5 ps at SS; placed WNS within 5% (-58 ps) | -36.7 and -96.3 ps for one RTL (r06, r07), -55.2 and -283.5 ps for the next (r10, r11); the worst r11 paths are the core reset's net across the die | met in two of four runs, open | r06, r07, r10, r11 |
| Clock, after the tree | setup at SS, hold at FF | setup -12.6 ps, hold -66.5 ps at the input ports (estimated parasitics) | open | r08 |
| Clock skew | 80 ps over each domain's flip-flops at each corner | clk 49.5 ps (SS), 40.8 ps (FF); reg_clk 8.7 ps, 2.5 ps after the tree | met at the tree, final not built | r08 |
| SRAM clock lead (R13) | about 50 ps ahead of their input flip-flops | 51 to 57 ps for nine SRAMs, 16 ps for u_trk.u_grid_2 | open for one SRAM | r08 |
| Global route (R10) | no overflow before detailed routing | 0 overflow, M2 45.7% and M3 42.0% used | met | r08 |
| Cells | about 49,000 placed | 201,717 synthesized, 211,500 placed (r10); 241,480 after the tree and route (r08); LANES = 8 | missed | r08, r10 |
| Logic size (sign-off) | at most 147,000 (1.5 x 98,000) | 190,560 | open | r10 |
| Outline | 4:1 | core 536.8 x 134.2 um (4.00) | met | r06 |
| Starting utilization | 53% | 53.0% | met | r06 |
| Report cycles | 18-subband report within 24,000 | 7,332 (longest of the workload run) | met | r10 |
| Cycle counts | equal to the model's in every run | equal in all 12 runs | met | r10 |
| Coverage | 90% of lines and branches | 99.92% of lines, 99.90% of branches | met | r10 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | met | r10 |
| Gate-level runs | every run on both netlists | synthesized netlist of fa37f31: 12 of 12 | open on the final netlist | r09 |
| Netlist against RTL (rtl check) | every register pairs | 68 of 35,820 differ on r10's placement, cause removed since | open | r10 |
| SLVT share | at most 25% of cells | not measured on a final netlist | open | - |
| Static IR drop | 3% per rail | not run | open | - |
| Routing, DRC, LVS, GDS | clean | detailed route ran out of the machine's 48 GB in its first iteration | open | r08 |

## State

Closed: the specification, interface, verification plan and review
table; the bit-exact reference model with LANES as a parameter and its
generated cases; the RTL of every unit with its unit testbench; the
self-checking top-level testbench, whose twelve runs pass with cycle
counts equal to the model's; coverage and mutants over the limits; the
constraints of both modes; the flow from synthesis through scan
stitching, the clock tree and global routing on the designed floorplan;
the four-state reset simulation, the scan shift simulation through all
16 chains and the post-layout own checks, each seen to fail on a bad
input.

Open, with figures in `signoff/pending`:

- Detailed routing does not fit the machine. At 241,480 cells the router
  reached 40.7 GB at a fifth of its first iteration and was killed for
  lack of memory (r08); with a 48 GB swap file it held 71 GB at 70% of
  that iteration, with 30,167 violations, and was stopped after 31
  minutes. So no GDS, final netlist or
  whole sign-off run exists, and every check after placement is open.
  The stages exist (`make detail_route`, `final`, `views`, `signoff`);
  the final stage and the GDS stream were tried on the global-route
  database, where signoff's placement, grid and macros checks passed.
- The design is about four times its planned size (u_proj 85,131 and
  u_sinr 76,235 synthesized cells against 11,000 and 16,000), which is
  the cause of the routing memory.
- The clock tree and route of r08 are of the RTL before the fixes of
  r09 (reset of the tracking scan flag) and r10 (registers paired with
  the RTL). The next chain starts from commit 9b0c9d3 or later, with the
  reworked clock balance of commit c4f664e.
- The rtl check has not run on the last change of r10 (68 registers
  differed before it, all behind the reciprocal's constant seed bit).
- Hold at the estimate input ports stays at -66 to -77 ps after the
  tree's repair. The flow reads the SDC before it estimates parasitics,
  so the port budgets' reference register sits about 56 ps ahead of the
  mean arrival at FF (r08). No repair after routing exists yet.
- scan_en is buffered only at global route (r08), because the SDC holds
  it at 0 and the resizer leaves such a net alone.
- Synthesis of one commit does not repeat its net numbering, so two
  runs of the same commit place differently (r06, r07). The core
  reset's single-cycle net across the die sets the worst placed paths
  in r11 (-283.5 ps); a registered reset copy in each unit would cut it,
  but changes the reset latency in the interface notes and is not made.
- RTL freeze is not declared: the routed runs whose reports would call
  for the last RTL changes have not run.

## Use

The test command is `bash .ci/run`. It installs the Python packages that
the model imports, runs the model tests, checks that the committed cases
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
| `make scan-shift` | scan shift simulation through every chain |
| `make signoff` | every stage to the GDS, the whole `signoff` run and the own checks |

The project needs the machine's `signoff` command (the sign-off of
every check it makes), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module and the ASAP7 platform of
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
