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

![Routed wire of the current flow, final database of r34 (M1 to M3 red, M4 and M5 green, M6 and M7 blue, SRAMs outlined)](runs/r34_route.png)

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
gates' own trees. Run r34 repeated the ECO on that detailed route
(hold cells barred from the design repair, 50 leaf gate copies made
ICGx8DC for clock pin slew, a buffer at every bare input port) and
routed the ECO'd design again from its guides in a new process: no
violation after 30 iterations, 1 h 31 min of router time, 42.0 GB. The
ECO route that kept the untouched nets' wires had stopped on a pin
without an access point (DRT-1231) in each of five starts. On r34's
final database the stage's own timing gives setup -54.0 ps at SS and
hold -8.8 ps at FF (r33: -294.1 and -9.0), and a sign-off run of slack
and electrical alone gives the same setup and hold at SS and FF, hold
-6.0 ps at TT, 41 pins over the slew limit at SS and every port
buffered. The own
clock skew check fails (127.9 ps at SS, 86.1 at TT; r33 56.7 and 37.7):
a stronger gate loads the delay cell that ends its balance chain, and
at u_proj word 29's gate an HB1xp67 there passes 133.7 ps of slew at
SS into the ICGx8DC's 5.9 fF clock pin, whose registers' clock pins
then read 95.9 ps.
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
| ECO | repair on the routed parasitics, route of the changed nets | current flow (r34): repair -185.7 to -23.7 ps setup, -12.2 to +5.0 ps hold in its own timing (831 cells, 50 leaf gates made ICGx8DC, reg_req and scan_en buffered); route of every signal net from its guides in a new process: 0 violations after 30 iterations, 1 h 31 min of router time (190,024 after iteration 0), peak 42.0 GB on 14 threads; setup -54.0 ps, hold -8.8 ps at FF on its extraction. Routes that kept the untouched nets' wires stopped on DRT-1231 in five of five starts | route met, timing open | r34 |
| Clock, routed | setup at SS, hold at each corner, with extracted parasitics | current flow (r34, sign-off run of slack and electrical on the final database after an ECO route with 0 violations): setup -54.0 ps at SS (40 endpoints, TNS -0.823 ns; enable pins of SINR phase gate 20's leaf copies), passes at TT and FF; hold -5.3 ps at SS, -6.0 at TT, -8.8 at FF (3 u_proj operand scan inputs), in both modes; r33: setup -294.1 ps | open | r34 |
| Clock skew | 80 ps over each domain's flip-flops at each corner | current flow (r34): clk 127.9 ps at SS, 86.1 at TT, 65.5 at FF over 29,771 flip-flops (the ECO's ICGx8DC gates behind HB1xp67 delay cells); reg_clk 22.4, 15.4, 11.9 ps; r33 (the same tree with ICGx5 gates): clk 56.7, 37.7, 37.9 ps (own script on each final database) | missed (r34), met on r33 | r34, r33 |
| Clock pin slew | 60 ps at TT | current flow (r34, sign-off run of clocks): 98.0 ps at 67 of 29,824 pins, below the ECO's ICGx8DC gates, which load the HB1xp67 cells ending their balance chains; port skew 71.7 ps at SS against 58.1; r33 (ICGx5 gates): 69.5 ps at 66 pins, port skew passed | open | r34, r33 |
| Hold buffers | none asked; a tenth of the cells before r27 | 6,417 after the tree with chains kept within clock gate groups, against 16,847 | measured | r27 |
| DRC | clean | every judged rule passes on 128 of the die's 637 windows (61,525 markers in 16 rules that stock blocks break too, not judged) | met on r30 | r30 |
| LVS | clean | every item passes (metal and vias traced to the cells' pins; the SRAMs as LEF black boxes) | met on r30 | r30 |
| Electrical | slew 320 ps, Liberty capacitance, buffered ports | current flow (r34): 41 pins over the slew limit at SS (worst 332.6 ps, u_sinr u_recip seed_low_3[4] D), none at TT or FF; capacitance passes at every corner; every port buffered (the ECO buffered reg_req and scan_en); r33: 252 slew pins at SS, 10 over capacitance | open | r34 |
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
- The current flow's layout (r34, final database from the ECO route of
  commit 1485efd, stages up to the detailed route from r33) is routed
  with no violation. The whole sign-off run has not judged it: the
  runs of slack and electrical, and of clocks, each alone, did
  (slack and electrical: open; clocks: open, clock pin slew 98.0 ps at
  TT and port skew 71.7 ps at SS). DRC, LVS, antennas, IR with the layout's
  feed points and the routing check have not been run on it; the one
  final database that they judged (r30) comes from an older flow and
  had three M4 spacing violations where the floorplan then abutted
  stacked SRAMs (apart since commit 505964d).
- ECO route: the stage routes every signal net again from its guides,
  not only the changed nets. The route that kept the untouched nets'
  wires stopped on DRT-1231 (a pin without an access point, on cells and
  nets that the ECO had not changed) in five of five starts in new
  processes (r34), in r33 and in r30; a whole route took 1 h 31 min.
  Which pins lack an access point was not read from the router.
- Routed setup at SS: -54.0 ps in the ECO route stage's timing (TNS
  -0.823 ns), at the enable pins of the leaf gate copies of SINR phase
  gate 20 and the u_sinr g_term registers; hold -8.8 ps at FF at three
  scan inputs. The ECO's own timing had -23.7 ps and +5.0 ps: its
  estimate on the changed nets is 30 ps of setup and 14 ps of hold off
  the routed figures, and the ECO repairs with a 5 ps hold margin and
  no setup margin.
- Clock skew (own check) 127.9 ps at SS and 86.1 at TT on r34, against
  56.7 and 37.7 on r33: the ECO's 50 ICGx8DC gates (5.9 fF clock pin,
  against 2.2 for ICGx5) load the delay cells that end their balance
  chains. The leaf groups of the tree stage (at most 24 sinks within
  40 um) are the place to cut the clock pin slew instead; that needs
  the tree, global route, detailed route, ECO and ECO route again
  (about 4 h 30 min of runs) and has not been run.
- `runs/signoff.csv` holds the figures of the recorded run of r30, a
  layout without its ECO, with those of slack and electrical renewed
  by the recorded run of r34 (--only slack,electrical).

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
| `make eco`, `eco_route` | repair on the routed parasitics, then the detailed route of every signal net from its guides, in a process of its own |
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
