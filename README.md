# Anemone-PMI

Anemone-PMI is the 5G NR Type I PMI and rank search engine of a handset
modem. It takes the CSI-RS channel estimates of 32 ports (an 8x2
dual-polarized array) and 4 receive antennas for up to 18 subbands,
projects them onto the 256-beam oversampled DFT grid, tracks the
wideband beam power of four CSI-RS resources across reports, and
searches the Type I codebook around the two best beams for RI, i1,
per-subband i2 and CQI by MMSE capacity. It is one flat level,
`anemone_pmi`, on ASAP7 at 860.16 MHz with ten SRAM macros, built with
LANES = 4 (four beams per cycle), and it is not signed off.

![Placement of the revised RTL, run r23: SRAMs in blue, power straps in yellow](runs/r23_placement.png)

## Targets and results

The RTL was revised after its first freeze to recover size (LANES = 4,
a projection with shared pre-twiddle elements, records r23 and r24) and
is frozen again at commit a83f1ad. That RTL has been synthesized,
placed (r23), given its clock tree and routed globally (r25). A detailed
route on unsplit gcells ran out of memory (r26). On the split gcells it
fits in memory and ended after 5 h 9 min with three violations, all
where the floorplan abuts the two SRAMs of a stacked pair, and setup
-82.2 ps and hold -32.9 ps on its extracted parasitics (r28). No
sign-off run of it exists. The
scan chain order of r27 cuts the tree's hold buffers from 16,847 to
6,417 and is in the flow from commit db686ea; no detailed route of it
has run.
The routed figures below come from the superseded RTL of commit
02a88c3 (LANES = 8, runs r16 to r21) and are kept until the revised RTL
is routed. The last column names the run, whose record is in `runs/`,
and each record names its commit.

| Target | Specification | Measured | State | Run |
|---|---|---|---|---|
| Cells | about 49,000 placed | 142,292 synthesized and 150,371 placed (LANES = 4), about three times the estimate | missed | r23 |
| Logic size (sign-off) | at most 147,000 (1.5 x 98,000) | 134,043 on the synthesized netlist of a83f1ad (`signoff run --only size`); 191,681 in the whole run of the superseded RTL | met | r23 |
| Clock, placed | 860.16 MHz, 1162.5 ps at SS; placed WNS within 5% (-58 ps) | -38.5 ps, TNS -3.11 ns (worst paths into the SINR term registers) | met | r23 |
| Repeatable runs | same netlist and placement for the same inputs | two syntheses equal byte for byte, two placements equal (-63.9 ps each) | met | r24 |
| Outline | 4:1 | core 479.5 x 119.9 um (4.000) | met | r23 |
| Starting utilization | 53% | 53.01% | met | r23 |
| Report cycles | 18-subband report within 24,000 | 13,220 (longest of the workload run; 11,686 for a report alone, from the model) | met | r23 |
| Cycle counts | equal to the model's in every run | equal in all 12 runs (bench 16 of 16) | met | r23 |
| Coverage | 90% of lines and branches | passed (3 of 3 items) | met | r23 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 on commit ab7362e and in CI on 54847f9; survivors 5 and 22, out of reach of the top-level runs and caught by unit testbenches (verification plan, section 5) | met | r29 |
| Clock, routed | setup at SS, hold at each corner, with extracted parasitics | superseded RTL: setup -145.6 ps at SS, hold -34.2, -47.7, -59.2 ps at SS, TT, FF | open | r19 |
| Clock skew | 80 ps over each domain's flip-flops at each corner | routed revised RTL (detailed route database of r28, extracted): clk 65.8 ps at SS, 54.8 at TT, 53.9 at FF over 29,771 flip-flops; reg_clk 12.3, 5.9, 5.2 ps; SRAM clock pins 40.5 to 92.1 ps ahead of the flip-flop mean; not yet on a final database | met on r28 | r28 |
| Clock pin slew | 60 ps at TT | superseded RTL: 162.6 ps at 47 pins | open | r19 |
| Global route (R10) | no overflow before detailed routing | 0 overflow, 1.46 m of wire, setup -94.3 ps, hold -10.4 ps, 166,142 cells (chain order of r27); 1.44 m, -98.0 ps, -37.0 ps, 176,593 cells before it (r25) | met | r27, r25 |
| Detailed route | no violation | revised RTL (r25 global route) on the split gcells: 3 router violations at the end (M4 spacing at the three abutted SRAM pairs), from 193,130 after iteration 0; 5 h 9 min on 14 threads, peak 42.1 GB; on the global router's gcells killed for memory at 49 GB (r26) | open | r28, r26 |
| Clock, routed (revised RTL) | setup at SS, hold at each corner | stage's own timing on the extracted parasitics of r28: setup -82.2 ps (TNS -2.15 ns) at SS, hold -32.9 ps at FF; not sign-off figures | open | r28 |
| Hold buffers | none asked; a tenth of the cells before r27 | 6,417 after the tree with chains kept within clock gate groups, against 16,847 (15,477 of them on hops between gated branches) | measured | r27 |
| DRC, LVS | clean | superseded RTL: 2,462 deck violations of non-stock classes, 9,210 LVS shorts | open | r19 |
| Electrical | slew 320 ps, Liberty capacitance, buffered ports | superseded RTL: 1,653 slew pins at SS, 2 over capacitance; scan outputs now buffered | open | r19 |
| SLVT share | at most 25% of cells | 0% | met | r19 |
| Static IR drop | 3% per rail | 1.918% on VDD, 1.568% on VSS (superseded layout, 300 feed points) | met | r19 |
| Power | from the workload's activity | 138.3 mW at TT (superseded RTL, SRAMs from their typical Liberty, an estimate) | measured | r19 |
| Hand-off views | GDS, LEF, Liberty at SS, TT, FF, netlists, SPEF, SDC, pin order, register map | built by `make views` on the superseded layout; Liberty abstract within 5 ps of flat timing at 1,908 of 1,908 figures | built | r19 layout |
| Whole sign-off run | SIGNOFF PASS in func and shift at SS, TT and FF | superseded RTL: SIGNOFF OPEN, 21 checks passed | open | r19 |

## RTL freeze

RTL freeze is declared again on the revised RTL of commit a83f1ad.
The change after the first freeze (commit 02a88c3) was made for the
reasons that record r23 gives: the size check and the routing runs
r13, r19 and r21. `rtl/freeze.sha256`, written by
`scripts/rtl_freeze.py`, holds the hash of every RTL source, and CI
fails on any difference (`make rtl-freeze`, seen to fail on a bad list
by `make rtl-freeze-bad`). An RTL change after freeze renews that list
and needs a reason from a report, a review or a failing test, recorded
in `runs/`.

## State

Closed: the specification, interface, verification plan and review
table (findings R1 to R19 and S1 to S6); the bit-exact reference model
with LANES as a parameter and its generated cases; the RTL of every
unit with its unit testbench; the self-checking top-level testbench,
whose twelve runs pass with cycle counts equal to the model's at LANES
= 4; coverage and mutants over the limits; the constraints of both
modes; the flow's stages from synthesis to the GDS, each run on the
full design of an earlier RTL; repeatable synthesis and placement at a
pinned thread count (r24); the hand-off views with their checks; the
four-state reset simulation, the scan shift simulation through all 16
chains and the own post-layout checks, each seen to fail on a bad
input; RTL freeze on the revised RTL.

Open, with figures in `signoff/pending`:

- Cell count: 142,292 synthesized cells against the estimate of about
  49,000; the sign-off size check passes (134,043 logic cells against
  147,000).
- The detailed route of the revised RTL ended with three violations
  (r28, 5 h 9 min on 14 threads, peak 42.1 GB), all where the
  floorplan abuts the two SRAMs of a stacked pair (`u_acc` and two
  `u_trk` pairs), whose lowest data pin on the shared edge has no legal
  exit. A gap between stacked SRAMs is the fix and has not been made.
  Most of the router's time went to a spot where twenty SINR phase
  clock gates and the upper levels of their trees meet; copies of those
  gates over smaller areas would spread them, and have not been made.
  The ECO's repair on the routed parasitics took setup from -82.2 to
  -1.8 ps and hold from -32.9 to +5.0 ps in its own timing (941 cells),
  but the detailed route of its changes was killed for memory at 46.7
  GB with 794,954 violations at a tenth of its first iteration, so the
  router did not keep the routed wires; the cause has not been read
  (r28). Fill, GDS, views and the sign-off run of the revised RTL have
  not run.
- The tree's hold buffers were traced to scan hops between gated clock
  branches (r27). The grouped chain order cuts them from 16,847 to
  6,417 and the cells after global route from 176,593 to 166,142; that
  chain has not been routed in detail.
- Every routed figure in the table is of the superseded RTL: routing,
  DRC, LVS, slack, clock skew, clock pin slew and electrical are open
  there.
- The IR check has not run with the 350 VDD feed points that the
  configuration holds.

## Use

The test command is `bash .ci/run`. Its clean-clone run on commit
54847f9 passed 16 of 16 steps in 47 minutes beside a detailed route
(r29); on 0db989c, alone, 15 of 15 took 23 minutes (r25). It installs
the Python packages that the model imports, runs the model tests,
checks the RTL against its list at freeze and that a bad list fails,
checks that the committed cases equal the generator's output, runs the
unit testbenches and the projection unit testbench on a bad lane pair,
which must fail, the four-state reset simulation and the property proof with its bad claim,
runs `signoff` on the lock, design, bench, mutants and coverage, runs
the flow through detailed placement with the floorplan check, runs the
own checks, the view checks and the scan chain check on their bad
inputs, and runs `signoff --early` on the placed database. It ends with
a line `N passed, M failed`.

| Command | What it does |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make rtl-freeze`, `rtl-freeze-bad` | RTL sources against their list at freeze, and a bad list that must fail |
| `make cases` | regenerates `tests/cases/` from the model |
| `make unit` | unit testbenches of every unit |
| `make unit-bad` | the projection unit testbench on a lane pair read outside the tag pipeline, which must fail |
| `make four-state` | four-state reset simulation in Icarus |
| `make formal`, `formal-bad` | property proof of the load port's magnitude bound, and a claim one bit too strong that must fail |
| `make flow-place` | synthesis to detailed placement, picture, floorplan check |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `detail_place` | one stage each, from the previous checkpoint in `build/` (thread count from `THREADS`) |
| `make cts`, `global_route`, `detail_route` | clock tree and routing |
| `make eco`, `eco_route` | repair on the routed parasitics, then the detailed route of the changed nets in a process of its own |
| `make final` | names, fill and the final database, from the ECO's output |
| `make views` | GDS, LEF, Liberty at SS, TT and FF (max and min views), netlists, SPEF, SDC by mode, pin order and register map in `build/views`, with the abstract checked against flat timing |
| `make views-bad` | the view checks on bad inputs, which must fail |
| `make scan-shift` | scan shift simulation through every chain |
| `make signoff` | every stage to the GDS, the whole `signoff` run, the views and the own checks |

The project needs the machine's `signoff` command (the sign-off of
every check it makes), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, SymbiYosys with ABC, KLayout's Python module, jemalloc for the detailed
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
