# Anemone-PMI

Anemone-PMI is the 5G NR Type I PMI and rank search engine of a handset
modem. It takes the CSI-RS channel estimates of 32 ports (an 8x2
dual-polarized array) and 4 receive antennas for up to 18 subbands,
projects them onto the 256-beam oversampled DFT grid, tracks the
wideband beam power of four CSI-RS resources across reports, and
searches the Type I codebook around the two best beams for RI, i1,
per-subband i2 and CQI by MMSE capacity. It is one flat level,
`anemone_pmi`, on ASAP7 at 860.16 MHz with ten SRAM macros, built with
LANES = 4 (four beams per cycle). The whole sign-off run on the final database of the current RTL and flow (r42, commit 398537b) gives SIGNOFF PASS: 28 checks pass, none fails. The SINR search still misses the accuracy that the specification states (rank 4, and ranks 2 to 4 on few-path channels), which the sign-off command does not judge, so that target stays open.

![Routed wire of r42's final database (M1 to M3 red, M4 and M5 green, M6 and M7 blue, SRAMs outlined)](runs/r42_route.png)

## Targets and results

The figures below are of the current RTL (commit 23b58f3) where the run
is r38, r41 or r42. r38 and r41 took it from synthesis to the global
route with the same figures on two machines, and r42 from there through
the detailed route, the ECO, the ECO route, the threshold swaps and the
final database to the views, the own checks and the whole sign-off run,
with the flow of commit 398537b. Rows that name an earlier run are of
the earlier RTL (commit a83f1ad) or of r39, the same RTL with the flow
of commit c3fd0bd. The last column names the run, whose record is in
`runs/`, and each record names its commit.

| Target | Specification | Measured | State | Run |
|---|---|---|---|---|
| Cells | about 49,000 placed | 146,013 synthesized (flow report), 154,147 placed and 163,417 in the final database without fill (LANES = 4), about three times the estimate | missed | r38, r42 |
| Logic size (sign-off) | at most 147,000 (1.5 x 98,000) | about 137,600 logic cells (1.376e+05, buffers and ties aside) of 145,886 synthesized, by the whole sign-off run's size check | met | r42 |
| Clock, placed | 860.16 MHz, 1162.5 ps at SS; placed WNS within 5% (-58 ps) | -48.6 ps, TNS -2.02 ns after detailed placement | met | r38 |
| Repeatable runs | same netlist and placement for the same inputs | two syntheses equal byte for byte, two placements equal (-63.9 ps each); the earlier RTL's stages to the global route repeated r33's figures exactly on another machine (r38) | met | r24, r38 |
| Outline | 4:1 | core 483.84 x 120.96 um (4.000); die 488.16 x 122.04 um (floorplan check) | met | r38 |
| Starting utilization | 53% | 52.99% (floorplan check) | met | r38 |
| Report cycles | 18-subband report within 24,000 | 13,220 (longest of the workload run; the sign-off goal passes) and 13,962 (third report of frames of 18, 1 and 18 subbands, from the model); 11,686 for a report alone, from the model | met | r42, r30 |
| Cycle counts | equal to the model's in every run | equal in all 12 runs (bench 16 of 16) | met | r42 |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.72% of branches (whole sign-off run) | met | r42 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 (whole sign-off run); survivors 5, 23, 90 and 109, out of reach of the top-level runs and caught by unit testbenches (verification plan, section 5) | met | r42 |
| SINR accuracy | each layer within 2/32 bit/s/Hz of the definition (specification, section 4.8.1) | on 2,000 random Gaussian subbands at each of three deviations: ranks 1 to 3 within 2/32 at every layer; rank 4 over it on 106 of 56,870 hypotheses, up to 78/32. On 4,000 few-path channels: rank 1 within 2/32; rank 2 over it on 21 of 134,735 (indefinite stored Q), rank 3 on 3,703 of 144,173 (up to 113/32), rank 4 on 15,301 of 163,336 (up to 335/32), from the 16-bit working format | missed | r38, r41 |
| Global route (R10) | no overflow before detailed routing | 0 overflow, 1.461 m of wire, setup -66.0 ps (TNS -5.45 ns), hold -3.9 ps at FF | met | r38 |
| Detailed route | no violation | 0 violations after 8 iterations (182,282 after iteration 0), 1 h 50 min, peak 40.9 GB on 14 threads; the ECO route after it: 0 violations after 9 iterations (190,721 after iteration 0), 1 h 36 min, peak 41.2 GB, 1.167 m of wire; the sign-off routing check passes every item on the final database (no open, short or rule violation, nothing above M7) | met | r42 |
| ECO | repair on the routed parasitics, route of the changed nets | repair from -96.6 to +30.1 ps setup and -11.0 to +10.0 ps hold in its own timing (69 leaf gates and 2 drivers resized in place, three input ports buffered, 327 slew and 909 hold buffers); design repair of the new nets on placement estimates (597 buffers, -60.0 / -21.0 ps), then the timing repairs again (21 hold buffers): +27.3 / +10.0 ps; a buffer of its own on the four output ports whose drivers have inner loads (est_ready, reg_ack, rpt_last, rpt_valid); 2,064 cells changed; route of every signal net from its guides in a new process (the changed nets alone stopped on DRT-1231 in five of five starts, r34): setup +25.3 ps, hold -4.3 ps at FF on its extraction; threshold swaps: 10 RVT leaf clock gates to LVT, 3 cells for hold, none for setup, no SLVT: setup +25.3 ps, hold +5.2 ps at FF | met | r42, r34 |
| Clock, routed | setup at SS, hold at each corner, with extracted parasitics | whole sign-off run on the final database: setup and hold pass at SS, TT and FF in func and shift mode (worst setup +25.3 ps at SS in func mode, at a leaf clock gate enable of the projection; worst hold +5.2 ps at FF, +14.1 ps at SS, +9.7 ps at TT) | met | r42 |
| Clock skew | 80 ps over each domain's flip-flops at each corner | own script on the final database: clk 66.0 ps at SS, 50.6 at TT, 41.3 at FF over 30,175 flip-flops; reg_clk 22.0, 15.0, 11.4 ps | met | r42 |
| Clock pin slew | 60 ps at TT | whole sign-off run: 58.75 ps at TT, 0 of 30,230 register clock pins over in either mode, with 10 RVT leaf clock gates swapped to LVT by the threshold-swap stage; tree and port skew pass at every corner (clocks 16 of 16). r39, without those swaps, had 28 pins up to 64.1 ps | met | r42 |
| Scan shift | every chain shifts on the netlist that is handed off | the chain file traced through the final netlist (16 of 16 chains, 30,230 flops, in the stitch stage's order and inversions, scan_en at every flop and all 1,773 clock gate test pins) and a shift simulation through every chain of that netlist: 16 of 16 | met | r42 |
| Hold buffers | none asked; a tenth of the cells before r27 | 7,098 after the tree | measured | r38 |
| DRC | clean | every judged rule passes on 128 of the die's 637 windows (57,397 markers in 16 rules that stock blocks break too, not judged); the GDS holds every wire, via, pin and cell of the database | met | r42 |
| LVS | clean | every item passes (no short, no open in 164,042 nets, all 441 ports labelled; metal and vias traced to the cells' pins, the SRAMs as LEF black boxes) | met | r42 |
| Electrical | slew 320 ps, Liberty capacitance, buffered ports | every item passes at SS, TT and FF in both modes: worst slew 292.4 ps at SS (limit 320), worst capacitance 13.37 fF (limit 23.04), every port buffered | met | r42 |
| SLVT share | at most 25% of cells | 0% (0 of 163,417 cells; own check on the final database) | met | r42 |
| Static IR drop | 3% per rail | 1.35% on VDD, 1.76% on VSS, fed at the layout's 270 VDD and 225 VSS landings (own check: every feed point on a landing) | met | r42 |
| Power | from the workload's activity | 114.1 mW at TT (SRAMs from their typical Liberty, an estimate) | measured | r42 |
| Hand-off views | GDS, LEF, Liberty at SS, TT, FF, netlists, SPEF, SDC by mode, pin order, register map, chain file | built by `make views` on r42's final database; the Liberty abstract is within 5 ps of flat timing at 1,908 of 1,908 figures at each of SS, TT and FF (worst -2.92 ps, an `rpt_` output at SS; 192 scan port figures not compared). r39's five misses, the output delays of `rpt_last` and `rpt_valid` at 12 fF, are gone with the output port buffers | met | r42 |
| Whole sign-off run | SIGNOFF PASS in func and shift at SS, TT and FF | SIGNOFF PASS on r42's final database (recorded run, 1 h 35 min at -j 12): 28 passed, none failed; not applicable: frozen, antenna, rebuilt, levels, faults, record. r39's run gave SIGNOFF FAIL on clock pin slew | met | r42 |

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
modes; the flow's stages from synthesis to the GDS on the current RTL,
with repeatable synthesis and placement at a pinned thread count (r24,
r38); the four-state reset simulation, the scan chain trace and shift
simulation through all 16 chains of the final netlist, and the own
post-layout checks, each seen to fail on a bad input; RTL freeze on the
current RTL. On r42's final database (flow of commit 398537b): the
whole sign-off run gives SIGNOFF PASS (setup and hold at every corner in
both modes, clock pin slew, tree and port skew, electrical, routing,
LVS, the judged DRC rules, the IR drop with the layout's feed points,
power, the macro, crossing, equivalence, RTL and gate-level simulation
checks); the views with the abstract check at every corner; the own
checks (clock skew, SLVT share, scan shift through every chain of the
final netlist, four-state reset, IR feed points, and the floorplan check
on the placed database) pass.

Open, with figures in `signoff/pending` where a row fits:

- SINR accuracy (specification, section 4.8.1; row `sinr-accuracy`,
  which the sign-off command does not judge): the search is more than
  2/32 bit/s/Hz from the definition at rank 4 on 106 of 56,870
  hypotheses of the Gaussian accuracy experiment (up to 78/32), and on
  few-path channels at rank 3 on 3,703 of 144,173 and rank 4 on 15,301
  of 163,336 (up to 335/32), from the 16-bit floating-point working
  format; rank 2 misses on 21 of 134,735, each on a beam whose stored
  entries give an indefinite Q. On one few-path channel under a rank
  mask of 0x4 the report names a rank 3 precoder 69/32 below the best,
  with a CQI that it does not support. The model test keeps the rank 4,
  few-path and that channel's assertions as strict expected failures.
  In a scratch emulation of the search outside the repository, ranks 3
  and 4 on few-path channels need about a 32-bit mantissa and 12
  fraction bits in the rotations (rank 4 then still misses on 2 of
  160,778), which by an estimate from the unit sizes costs 35,000 to
  40,000 cells against the size check's margin of about 9,400 logic
  cells; the mend is not made (r38, r41).
- Cell count: 145,886 synthesized cells (sign-off size check) against
  the estimate of about 49,000; the size check itself passes (r42).
- ECO route: the stage routes every signal net again from its guides,
  not only the changed nets, because the route that kept the untouched
  nets' wires stopped on DRT-1231 (a pin without an access point, on
  cells and nets that the ECO had not changed) in five of five starts
  (r34). A whole route takes about 1 h 40 min. Which pins lack an access
  point was not read from the router. An ECO on the global route's
  guides, which would leave the flow one detailed route, stopped on
  EST-0104 (inconsistent parasitics state) at its first buffer after a
  cell replacement in every start, so the flow keeps both routes (r41).
- A `make signoff` from a clean checkout has not been run; r42 ran the
  same stages and checks one by one from r41's build folder. The stages
  take about 50 min to the global route (r41), 1 h 50 min for the
  detailed route, 8 min for the ECO, 1 h 36 min for the ECO route, about
  10 min for the threshold swaps, final database and GDS, and the
  sign-off run 1 h 35 min at -j 12 (r42), about 6 h 10 min in all.
- `runs/signoff.csv` holds the figures of the recorded whole run on
  r42's final database.
- `doc/integration.rst` gives r39's figures and says where r42's views
  differ; its figures were not renewed from r42.

## Use

The test command is `bash .ci/run`. Its clean-clone run on commit
56e9eba, with an empty HOME, passed 16 of 16 steps in 34 minutes beside
the r39 sign-off run; CI's run of commit 398537b passed in 34 minutes.
No clean-clone run was made of the commits of record r42, which change
records, documents and `signoff/pending` only. It installs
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
| `make eco`, `eco_route` | repair on the routed parasitics (leaf clock gates, port buffers on every input port and on each output port whose driver has inner loads, design and timing repair), then the detailed route of every signal net from its guides, in a process of its own |
| `make eco_vt` | threshold swaps on the routed database with no wire changed: RVT leaf clock gates over 80 ps of sink slew at SS to LVT, then the cells of failing paths (RVT to LVT and LVT to SLVT for setup, back for hold) |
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
