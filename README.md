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

![Routed wire of the final database of r35 and r36, which share their wires (M1 to M3 red, M4 and M5 green, M6 and M7 blue, SRAMs outlined)](runs/r35_route.png)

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
gates' own trees. Run r35 repeated the ECO on that detailed route:
each leaf gate copy over 66 ps of clock pin slew at SS took the gate
and driver sizes that keep its registers inside the domain's clock
arrival window, in place (r34's stronger gates had been legalised up to
19 um away and raised clock skew from 56.7 to 127.9 ps at SS), with
setup, hold and slew margins for what the ECO route costs. The ECO'd
design was routed again from its guides to no violation in 20
iterations (2 h of router time, 43.1 GB), and a new stage swapped 12
cells between LVT and RVT, which changes no wire; setup still missed by
28.1 ps at SS on a u_trk carry chain that was all LVT. Run r36 gave
that stage the SLVT flavour, which the specification admits through
timing repair: 24 LVT cells became SLVT (0.01% of the cells) on the
same wires. The whole sign-off run on r36's final database gives
SIGNOFF OPEN: every check passes but electrical, setup and hold at
every corner in both modes among them, and 26 pins on the SINR gate
copies' enable nets stay over the slew limit, on wires that no
threshold swap changes. Run r37 found the cause (the ECO timed the nets
that it made with no wire) and changed the ECO stage; its ECO route
ended with one short to VDD, and it has no final database yet. The own
checks pass on r36 (clock skew 57.7 ps at SS).

The RTL changed after that freeze at commit 23b58f3, for two faults
that tests show (r38): a register write held through a register-side
reset was performed twice, and the SINR search chose rank 4 where the
definition of its capacity gives rank 3, because its Q formation for
ranks 3 and 4 lost too much precision. The scan shift check now runs on
the final netlist. The new RTL has been taken through the detailed route
(r38: no violation after eight iterations) and the ECO stage, and no
further, so every figure of r23 to r37 below is of the earlier RTL of
commit a83f1ad.
The last column names the run, whose record is in `runs/`, and each
record names its commit.

| Target | Specification | Measured | State | Run |
|---|---|---|---|---|
| Cells | about 49,000 placed | 146,013 synthesized and 154,147 placed (LANES = 4), about three times the estimate | missed | r38 |
| Logic size (sign-off) | at most 147,000 (1.5 x 98,000) | 137,600 logic cells (buffers and ties aside) of 145,890 synthesized (`signoff run --only size` on r38's synthesis) | met | r38 |
| Clock, placed | 860.16 MHz, 1162.5 ps at SS; placed WNS within 5% (-58 ps) | -48.6 ps, TNS -2.02 ns after detailed placement | met | r38 |
| Repeatable runs | same netlist and placement for the same inputs | two syntheses equal byte for byte, two placements equal (-63.9 ps each) | met | r24 |
| Outline | 4:1 | core 483.84 x 120.96 um (4.000); die 488.16 x 122.04 um (floorplan check); r23 to r36: core 479.52 x 119.88 um | met | r38 |
| Starting utilization | 53% | 52.99% (floorplan check) | met | r38 |
| Report cycles | 18-subband report within 24,000 | 13,220 (longest of the workload run) and 13,962 (third report of frames of 18, 1 and 18 subbands, from the model); 11,686 for a report alone, from the model | met | r23, r30 |
| Cycle counts | equal to the model's in every run | equal in all 12 runs (bench 16 of 16, clean-clone CI of e215c96) | met | r38 |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.72% of branches (clean-clone CI of e215c96) | met | r38 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 (clean-clone CI of e215c96); survivors 5, 23, 90 and 109, out of reach of the top-level runs and caught by unit testbenches (verification plan, section 5) | met | r38 |
| SINR accuracy | each layer within 2/32 bit/s/Hz of the definition (specification, section 4.8.1) | on 2,000 random subbands at each of three deviations: ranks 1 to 3 within 2/32 at every layer; rank 4 over it on 106 of 56,870 hypotheses, up to 78/32 (16-bit working format) | open | r38 |
| Global route (R10) | no overflow before detailed routing | current RTL (commit 23b58f3, r38): 0 overflow, 1.46 m of wire, setup -66.0 ps (TNS -5.45 ns, the SINR tail's subband words), hold -3.9 ps at FF; earlier RTL (r33): 0 overflow, setup -211.6 ps, repeated exactly on this machine in r38 | met, setup open | r38, r33 |
| Detailed route | no violation | current RTL (r38): 0 violations after 8 iterations (182,282 after iteration 0), 1 h 38 min, peak 41.0 GB on 14 threads; setup -96.6 ps, hold -11.0 ps on its extraction; earlier RTL (r33): 0 violations after iteration 9, 1 h 26 min 34 s of router time, 41.8 GB; the sign-off routing check passes every item on r35's final database (after its ECO route) | met | r38, r33, r35 |
| ECO | repair on the routed parasitics, route of the changed nets | current flow's final database (r35, r36): repair -185.7 to -20.5 ps setup, -12.2 to +10.0 ps hold in its own timing with 30 ps and 10 ps margins (2,233 cells; 94 leaf gates and 39 of their drivers resized in place inside the clock arrival window; reg_req and scan_en buffered); route of every signal net from its guides in a new process: 0 violations after 20 iterations, 2 h 0 min of router time, peak 43.1 GB on 14 threads, setup -37.8 ps and hold -7.7 ps at FF on its extraction; then threshold swaps with SLVT (no wire changed, 24 SLVT cells): setup +5.2 ps, hold +1.8 ps at FF (r36). ECO of commit 0dc4751 with a second design repair on placement estimates (r37): setup -49.5 ps, hold -10.0 ps on those estimates, 523 more buffers; its route stood at one short to VDD after 50 iterations and was stopped. Routes that kept the untouched nets' wires stopped on DRT-1231 in five of five starts (r34) | route met, timing met | r36, r37, r34 |
| Clock, routed | setup at SS, hold at each corner, with extracted parasitics | r36, whole sign-off run on the final database: setup and hold pass at SS, TT and FF in func and shift mode (worst setup +5.2 ps at SS in func mode; worst hold +1.8 ps at FF, +8.1 ps at SS, +10.0 ps at TT); r35 before the SLVT swaps: setup -28.1 ps at SS | met | r36 |
| Clock skew | 80 ps over each domain's flip-flops at each corner | r36 (own script on the final database): clk 57.7 ps at SS, 38.6 at TT, 37.7 at FF over 29,771 flip-flops; reg_clk 22.4, 15.5, 11.9 ps; SRAM clock pins 52.8 to 85.4 ps ahead of the flop mean at SS; r34 (ICGx8DC gates moved by legalisation): clk 127.9 ps at SS | met | r36 |
| Clock pin slew | 60 ps at TT | r36, whole sign-off run: every clock item passes (16 of 16), clock pin slew at TT and port skew at SS among them, in both modes; r34: 98.0 ps at 67 pins | met | r36 |
| Hold buffers | none asked; a tenth of the cells before r27 | 6,417 after the tree with chains kept within clock gate groups, against 16,847 | measured | r27 |
| DRC | clean | r36: every judged rule passes on 128 of the die's 637 windows (62,096 markers in 15 rules that stock blocks break too, not judged), SLVT cells included | met | r36 |
| LVS | clean | r36: every item passes (metal and vias traced to the cells' pins; the SRAMs as LEF black boxes) | met | r36 |
| Electrical | slew 320 ps, Liberty capacitance, buffered ports | r36: 26 pins over the slew limit at SS, TT and FF in both modes (worst u_sinr u_engine u_gate u_cell_7_1_33 ENA, 397.2 ps at SS, 411.1 ps at FF), on the enable nets of the SINR engine gate copies that r35's ECO made and timed with no wire; capacitance passes at every corner; every port buffered. The ECO of r37 repairs such nets on placement estimates; it has no routed database yet | open | r36, r37 |
| SLVT share | at most 25% of cells | 0.01% (24 of 161,391; 48,656 LVT, 112,711 RVT) | met | r36 |
| Static IR drop | 3% per rail | 1.34% on VDD, 1.73% on VSS, fed at the layout's 270 VDD and 225 VSS landings (own check: every feed point on a landing) | met | r36 |
| Power | from the workload's activity | 114.35 mW (leakage 1.41 mW) at TT (SRAMs from their typical Liberty, an estimate) | measured | r36 |
| Hand-off views | GDS, LEF, Liberty at SS, TT, FF, netlists, SPEF, SDC by mode, pin order, register map | built by `make views` on r36's final database; Liberty abstract within 5 ps of flat timing at 1,908 of 1,908 figures at each corner (192 scan port figures not compared) | built | r36 |
| Whole sign-off run | SIGNOFF PASS in func and shift at SS, TT and FF | SIGNOFF OPEN on r36's final database of the earlier RTL (recorded run, threshold-swap stage of commit 4a5fdcc): 27 passed; open: electrical (26 slew pins, listed in `signoff/pending`) | open | r36 |

## RTL freeze

RTL freeze is declared again on the RTL of commit 23b58f3. The change
after the freeze of commit a83f1ad was made for the failing tests that
record r38 gives (a held register write performed twice, and the SINR
search's rank choice on a few-path channel), and the change after the
first freeze (commit 02a88c3) for the reasons that record r23 gives:
the size check and the routing runs r13, r19 and r21. `rtl/freeze.sha256`, written by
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
input; RTL freeze on the revised RTL. On r36's final database, in the
whole sign-off run: setup and hold at every corner in both modes,
routing, LVS, the judged DRC rules, the IR drop with the layout's feed
points, the clock items, power and the macro checks pass; and the own
checks (clock skew, SLVT share, four-state reset, floorplan, IR feed
points) and the views with their abstract check pass. The scan shift
check that ran on r36 simulated the stitch stage's netlist, not the
final one. On the current RTL (r38): the register and SINR changes with
their unit and model tests, the top-level testbench, coverage and
mutants (clean-clone CI of commit adf28bb with an empty HOME, 16 of 16
steps in 34 min), the size check, and the flow to the detailed route (no violation) with its
floorplan check.

Open, with figures in `signoff/pending`:

- The current RTL (commit 23b58f3) has no ECO route, threshold swaps,
  final database, views or whole sign-off run. Its ECO stage ended at
  setup -60.0 ps and hold -21.0 ps on its own estimates, because the
  second design repair on placement estimates undid the timing repairs
  (+30.1 ps and +10.0 ps before it), as in r37. The ECO stage of commit
  c3fd0bd runs the timing repairs once more after it, which gave
  +27.3 ps and +10.0 ps on the same estimates as a copy of the stage
  script (r38); no ECO route of either has run. Every layout figure
  after the ECO stage is of the earlier RTL (commit a83f1ad).
- SINR accuracy: rank 4 is more than 2/32 bit/s/Hz from the definition
  on 106 of 56,870 hypotheses of the accuracy experiment (up to 78/32),
  from the 16-bit floating-point working format; the model test keeps
  that assertion as a strict expected failure. A scratch emulation put
  the format that removes it at 20 mantissa bits or more, about 11,000
  cells against a size margin of about 9,400 logic cells (r38).
- Scan shift on a final netlist: `make scan-shift` now traces and
  simulates the final netlist, but it has run only on a global route
  database of the earlier RTL (16 of 16 chains), because no final
  database of the current RTL exists.
- Cell count: 145,890 synthesized cells against the estimate of about
  49,000; the sign-off size check passes (137,600 logic cells against
  147,000, r38).
- Slew: 26 pins over 320 ps at every corner on r36, on the enable nets
  of the SINR engine gate copies (wire-set slews, up to 411 ps at FF).
  r35's ECO made those nets and timed them with no wire (EST-0027).
  The ECO stage of commit 0dc4751 adds a design repair on placement
  estimates for such nets (r37), but its ECO route stood at one short
  to VDD after 50 iterations and was stopped, so the fix has no routed
  or signed-off figure yet. The committed ECO stage is therefore not
  the one that built r36's database (commit a23389e's, r35).
- ECO route: the stage routes every signal net again from its guides,
  not only the changed nets, because the route that kept the untouched
  nets' wires stopped on DRT-1231 (a pin without an access point, on
  cells and nets that the ECO had not changed) in five of five starts
  (r34), in r33 and in r30. A whole route takes about two hours, and
  each such route gives every net new wires, so the ECO's estimate of
  the changed nets missed the routed figures by 17 ps of setup and
  18 ps of hold (r35; 30 and 14 ps in r34). Which pins lack an access
  point was not read from the router.
- A `make signoff` from a clean checkout, which now includes the
  threshold-swap stage, has not been run; the ECO route alone takes
  2 h 8 min to 4 h 28 min on 14 threads (r35, r37).
- `doc/integration.rst` gives the figures of r35's final database and
  its views (earlier RTL); r36's views and port timing are the same
  (files compared), and its sign-off run passes setup as well.
- `runs/signoff.csv` holds the figures of the recorded whole run on
  r36's final database.

## Use

The test command is `bash .ci/run`. Its clean-clone run on commit
4688a82, with an empty HOME, passed 16 of 16 steps in 37 minutes beside
the r36 sign-off run; cbc1192 in 26 minutes (r35);
earlier, 9fe78be in 25 minutes alone and abfddbb in 24 minutes beside
a sign-off run (r30). It installs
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
| `make eco_vt` | threshold swaps on the failing paths of the routed database (RVT to LVT and LVT to SLVT for setup, back for hold), with no wire changed |
| `make eco-vt-check-bad` | the threshold-swap stage's own check on a placed database with a moved and a resized cell, which must fail |
| `make final` | names, fill and the final database, from the threshold-swap stage's output |
| `make views` | GDS, LEF, Liberty at SS, TT and FF (max and min views), netlists, SPEF, SDC by mode, pin order and register map in `build/views`, with the abstract checked against flat timing |
| `make views-bad` | the view checks on bad inputs, which must fail |
| `make scan-shift` | chain file traced through the final netlist, and a scan shift simulation through every chain of that netlist |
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
