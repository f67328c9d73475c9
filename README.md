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

![Routed wire of the current flow, detailed route of r33 (M1 to M3 red, M4 and M5 green, M6 and M7 blue, SRAMs outlined)](runs/r33_route.png)

## Targets and results

The RTL was revised after its first freeze to recover size (LANES = 4,
a projection with shared pre-twiddle elements, records r23 and r24) and
is frozen again at commit a83f1ad. That RTL has been synthesized,
placed (r23), given its clock tree and routed globally (r25), and routed
in detail on split gcells (r28: three violations at the abutted SRAM
pairs, 5 h 9 min). Run r30 built names, fill, GDS and views from that
detailed route without its timing ECO, whose own route did not finish,
and ran the whole sign-off on it: SIGNOFF OPEN with 24 checks passed,
LVS and the judged DRC rules among them; routing, slack, clock pin slew
and slew stay open, and the own clock skew check fails at SS. The
flow has since changed the floorplan (stacked SRAMs apart), the tree
(hold repair that keeps setup, and clock gate copies at the leaves,
each driving its registers without a tree of its own) and the global
route stage (the clock balance's routes kept). Run r33 took that flow
from the r30 trial chain's placement through the detailed route, which
ended with no violation in 1 h 27 min of router time (peak 41.8 GB on
14 threads), against r32's 1,036 violations after 5 h 20 min with the
gates' own trees, whose 24 overlapping roots in the SINR search held
nine tenths of the router's violations. Its ECO repair brought setup
from -185.7 to -17.9 ps in its own timing, but the ECO route restarted
from nothing after a pin without an access point and ended with 1,675
violations, and the routed setup came out at -294.1 ps (a hold cell
that the ECO's design repair used as a repeater; now barred, not yet
run). On the final database built from it, the own checks pass, the
clock skew among them (56.7 ps at SS, limit 80), and a sign-off run of
slack, clocks and electrical alone gives setup -294.1 ps at SS, hold
-9.0 ps at FF at one endpoint, clock pin slew 69.5 ps at TT and 252
pins over the slew limit at SS.
The last column names the run, whose record is in `runs/`, and each
record names its commit.

| Target | Specification | Measured | State | Run |
|---|---|---|---|---|
| Cells | about 49,000 placed | 142,292 synthesized and 150,371 placed (LANES = 4), about three times the estimate | missed | r23 |
| Logic size (sign-off) | at most 147,000 (1.5 x 98,000) | 134,043 logic cells (buffers and ties aside) of 142,165 synthesized, in the whole sign-off run | met | r30 |
| Clock, placed | 860.16 MHz, 1162.5 ps at SS; placed WNS within 5% (-58 ps) | -38.5 ps, TNS -3.11 ns (worst paths into the SINR term registers) | met | r23 |
| Repeatable runs | same netlist and placement for the same inputs | two syntheses equal byte for byte, two placements equal (-63.9 ps each) | met | r24 |
| Outline | 4:1 | core 479.5 x 119.9 um (4.000); die 483.84 x 120.96 um | met | r23, r30 |
| Starting utilization | 53% | 53.01% | met | r23 |
| Report cycles | 18-subband report within 24,000 | 13,220 (longest of the workload run; 11,686 for a report alone, from the model) | met | r23, r30 |
| Cycle counts | equal to the model's in every run | equal in all 12 runs (bench 16 of 16) | met | r30 |
| Coverage | 90% of lines and branches | passed (3 of 3 items) | met | r30 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; survivors 5 and 22, out of reach of the top-level runs and caught by unit testbenches (verification plan, section 5) | met | r29, r30 |
| Global route (R10) | no overflow before detailed routing | current flow (commit 22e77f2, r33): 0 overflow, 1.45 m of wire, setup -211.6 ps (TNS -10.24 ns, the enable nets of the leaf gate copies), hold -16.9 ps at FF, 166,491 cells; bda9109 (r30 trial): 0 overflow, setup -99.1 ps | met, setup open | r33, r30 |
| Detailed route | no violation | current flow (r33): 0 violations after iteration 9, 1 h 26 min 34 s of router time (186,875 after iteration 0), peak 41.8 GB on 14 threads, on the half-pitch gcells without an iteration cap; 1.158 m of wire; setup -185.7 ps, hold -12.2 ps on its extraction | met | r33 |
| ECO | repair on the routed parasitics, route of the changed nets | current flow (r33): repair -185.7 to -17.9 ps setup, -12.2 to +5.0 ps hold in its own timing (739 cells); its route restarted after DRT-1231 and rerouted the whole design (193,746 violations after iteration 0), ending with 1,675 violations (mostly in u_cap) after 1 h 48 min, peak 42.5 GB; setup -294.1 ps, hold -9.0 ps on its extraction | open | r33 |
| Clock, routed | setup at SS, hold at each corner, with extracted parasitics | current flow (r33, after its ECO route with 1,675 router violations): setup -294.1 ps at SS (113 endpoints, TNS -5.40 ns); hold passes at SS, -3.1 ps at TT and -9.0 ps at FF at one endpoint (u_seq report_ready scan input), in both modes | open | r33 |
| Clock skew | 80 ps over each domain's flip-flops at each corner | clk 56.7 ps at SS, 37.7 at TT, 37.9 at FF over 29,771 flip-flops; reg_clk 22.4, 15.5, 11.9 ps (own script on the final database of the current flow) | met | r33 |
| Clock pin slew | 60 ps at TT | current flow (r33): 69.5 ps at 66 of 29,824 pins, on the nets that the leaf gate copies drive without buffers (52.2 ps estimated on placement wires) | open | r33 |
| Hold buffers | none asked; a tenth of the cells before r27 | 6,417 after the tree with chains kept within clock gate groups, against 16,847 | measured | r27 |
| DRC | clean | every judged rule passes on 128 of the die's 637 windows (61,525 markers in 16 rules that stock blocks break too, not judged) | met on r30 | r30 |
| LVS | clean | every item passes (metal and vias traced to the cells' pins; the SRAMs as LEF black boxes) | met on r30 | r30 |
| Electrical | slew 320 ps, Liberty capacitance, buffered ports | current flow (r33): 252 pins over the slew limit at SS, 39 at TT, 12 at FF (worst at the ECO's HB1xp67 repeater wire11760, 696.5 ps); 10 to 11 pins over capacitance (those repeaters, up to 29.7 fF against 23.04) | open | r33 |
| SLVT share | at most 25% of cells | 0% (0 of 169,667) | met | r30 |
| Static IR drop | 3% per rail | 1.571% on VDD, 1.730% on VSS, fed at the layout's 270 VDD and 225 VSS landings | met | r30 |
| Power | from the workload's activity | 111.8 mW at TT (SRAMs from their typical Liberty, an estimate) | measured | r30 |
| Hand-off views | GDS, LEF, Liberty at SS, TT, FF, netlists, SPEF, SDC by mode, pin order, register map | built by `make views` on the r30 layout; Liberty abstract within 5 ps of flat timing at 1,908 of 1,908 figures at each corner | built | r30 |
| Whole sign-off run | SIGNOFF PASS in func and shift at SS, TT and FF | SIGNOFF OPEN on commit a5aae1e (recorded run): 24 passed; open: routing, slack, clocks, electrical; on a layout without its ECO | open | r30 |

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
input; RTL freeze on the revised RTL. On the one final database of the
revised RTL (r30): LVS, the judged DRC rules, the IR drop with the
layout's feed points, SLVT share, scan shift, the floorplan check and
the views with their abstract check pass.

Open, with figures in `signoff/pending`:

- Cell count: 142,165 synthesized cells against the estimate of about
  49,000; the sign-off size check passes (134,043 logic cells against
  147,000).
- The current flow's layout (r33) is routed in detail with no
  violation, but its ECO route ended with 1,675, and its final database
  has setup -294.1 ps at SS in the final stage's timing; the whole
  sign-off run has not judged it. The one final database that the whole
  sign-off run has judged (r30) comes from the r28 detailed route of an
  older flow, without its ECO: setup -82.2 ps at SS, hold -18.3 to
  -33.2 ps, clock skew 93.4 ps at SS, clock pin slew 61.4 ps at TT at 4
  pins, 1,107 pins over the slew limit at SS, and three M4 spacing
  violations where the floorplan then abutted stacked SRAMs.
- The ECO route (r33): the first route stopped on a pin without an
  access point (DRT-1231) 5 minutes in; the restart, in the same
  session, rerouted the whole design, since the failed router left the
  database without the kept wires (likely cause, not checked), and
  ended with 1,675
  violations that the router stopped working on from iteration 12
  (Short 919, Lef58EolKeepOut 510; mostly in the capture registers,
  more than half on nets that a repair made). A restart from the ECO's
  database in a new process has not been written, and the cause of the
  stuck markers has not been read.
- Routed setup of the current flow: -294.1 ps at SS after the ECO
  route, through an HB1xp67 that the ECO's design repair inserted as a
  repeater (29.6 fF at 696 ps of slew); the ECO stage now frees the hold
  cells for its hold repair only (commit 62d48e5, not yet run). The
  enable pins of the leaf gate copies of SINR phase gate 20 follow at
  -266.9 ps.
- Global route of the current flow (r33): no overflow, setup
  -211.6 ps at SS, whose worst paths end at the enable pins of the leaf
  gate copies of one SINR phase gate (enable nets with slews of 314 to
  551 ps that the tree's design repair on placement estimates left);
  the ECO's repair on the routed parasitics brought setup to -17.9 ps
  in its own timing (r33).
- `runs/signoff.csv` holds the figures of the recorded run of r30, a
  layout without its ECO; a recorded run of the final layout will
  renew them.

## Use

The test command is `bash .ci/run`. Its clean-clone run on commit
9fe78be, with an empty HOME, passed 16 of 16 steps in 25 minutes
alone, and on abfddbb in 24 minutes beside a sign-off run (r30). It installs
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
