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

![Routed wire of the current RTL, run r19: M1 to M3 red, M4 and M5 green, M6 and M7 blue, SRAMs outlined](runs/r19_route.png)

## Targets and results

The RTL is frozen at commit 02a88c3 (RTL freeze, below). Its chain
(runs r16, r17 and r19) was placed, given its clock tree, routed
globally and in detail through iteration 0 of the detailed router,
filled, streamed to GDS and run through the whole sign-off command once
in both modes at SS, TT and FF (r19: SIGNOFF OPEN, every miss listed in
`signoff/pending`). The first chain (r12 to r15) is the RTL of commit
9b0c9d3 and is superseded. The figures below come from commit 9cb2532
or earlier, as each run record says, except r20 (the global route
stage of commit 8fec31a) and r21 (the ECO stage of commit eb3fef4). The
last column names the run, whose record is in `runs/`.

| Target | Specification | Measured | State | Run |
|---|---|---|---|---|
| Clock, placed | 860.16 MHz, 1162.5 ps at SS; placed WNS within 5% (-58 ps) | -42.3 ps (r16), -50.9 and -10.1 ps (r18, clean clones), -97.9 ps (r22, clean clone of 55def57, worst path in u_trk); the synthesis of the same RTL differs between runs | met in three of four placements, not repeatable | r16, r18, r22 |
| Clock, after the tree | setup at SS, hold at FF | setup -8.1 ps, hold -27.1 ps (estimated parasitics) | open | r17 |
| Clock, routed | setup at SS, hold at each corner, with extracted parasitics | ECO repair not routed (r21); sign-off: setup -145.6 ps at SS (+246.7 at TT, +356.1 at FF) inside one u_proj element, between two tap regions; hold -34.2 ps at SS (est_data inputs), -47.7 ps at TT and -59.2 ps at FF (u_cap slot shift registers); shift mode equal to func | open | r19 |
| Clock skew | 80 ps over each domain's flip-flops at each corner | clk 126.4 ps at SS, 108.6 at TT, 101.9 at FF; reg_clk 11.7 ps at SS; the global route stage's new balance on the guides cut the branch spread from 107.0 to 64.2 ps at SS (not yet routed) | open | r19, r20 |
| Clock pin slew | 60 ps at TT | 162.6 ps at 47 of 35,013 pins | open | r19 |
| SRAM clock lead (R13) | about 50 ps ahead of their input flip-flops | 49.7 to 58.0 ps after the tree (r12); 62.4 to 120.9 ps at SS on the routed layout | met at the tree, open routed | r12, r19 |
| Global route (R10) | no overflow before detailed routing | 0 overflow, M2 46.4% used, 1.91 m of wire | met | r17, r20 |
| Detailed route | no violation | 239,534 router violations after iteration 0 (65 minutes on 12 threads, 46.4 GB peak); the stage stops there | open | r19 |
| Cells | about 49,000 placed | 202,913 synthesized, 212,836 placed (r18), 240,746 after the tree and global route; LANES = 8 | missed | r17, r18, r19 |
| Logic size (sign-off) | at most 147,000 (1.5 x 98,000) | 191,681 | open | r19 |
| Outline | 4:1 | core 537.8 x 134.5 um (4.00) | met | r16 |
| Starting utilization | 53% | 53.01% | met | r16 |
| Report cycles | 18-subband report within 24,000 | 7,332 (longest of the workload run) | met | r19 |
| Cycle counts | equal to the model's in every run | equal in all 12 runs (bench 16 of 16) | met | r19 |
| Coverage | 90% of lines and branches | 99.916% of lines, 99.903% of branches | met | r19 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; survivor 25 proved equivalent, survivor 4 caught by a unit testbench only | met | r19 |
| Netlist against RTL (rtl check) | every register pairs | passed | met | r19 |
| Equivalence | final netlist equal to the synthesized one | passed (85 of 107,701 compare points on 20,000 random cycles, not proved) | met | r19 |
| Gate-level simulation | bench on the synthesized and final netlists | 24 of 24 | met | r19 |
| Structure, crossings, SDC, exceptions | netlist rules, clock-domain crossings, constraints | passed | met | r19 |
| Early sign-off | `signoff --early` on the placed database | passed | met | r16, r18 |
| SLVT share | at most 25% of cells | 0% (0 of 232,441 cells) | met | r19 |
| Static IR drop | 3% per rail | 1.918% on VDD, 1.568% on VSS, fed at 300 landing points of each rail; the layout has 350 VDD landings, now configured, and fewer feed points can only raise the drop | met | r19 |
| DRC, LVS | clean | 2,462 deck violations of classes that stock blocks lack (69,013 markers of theirs), 9,210 LVS shorts, from the unfinished route | open | r19 |
| Routing | no violation | sign-off's own check counts 117,746 violations, 25,499 of them shorts, no open net | open | r19 |
| Electrical | slew 320 ps, Liberty capacitance, buffered ports | 1,653 pins over the slew limit at SS, 2 hold buffers over capacitance, 16 scan outputs without a port buffer (buffered by commit 9f70657, not yet routed) | open | r19 |
| Power | from the workload's activity | 138.3 mW at TT, 58.5 mW of it in the SRAMs (their Liberty only, an estimate) | measured | r19 |
| Whole sign-off run | SIGNOFF PASS in func and shift at SS, TT and FF | SIGNOFF OPEN: 21 checks passed; open size, routing, drc, lvs, slack, clocks, electrical | open | r19 |

## RTL freeze

RTL freeze is declared on the RTL of commit 02a88c3. Its whole sign-off
run (r19) calls for no RTL change: the setup miss is clock skew between
tap regions of the tree, the hold and clock slew misses come from the
tree and the unfinished route, and the size miss has stood since r01.
`rtl/freeze.sha256`, written by `scripts/rtl_freeze.py`, holds the hash
of every RTL source, and CI fails on any difference (`make rtl-freeze`,
seen to fail on a bad list by `make rtl-freeze-bad`). An RTL change
after freeze renews that list in the same commit and needs a reason from
a report, a review or a failing test, recorded in `runs/`.

## State

Closed: the specification, interface, verification plan and review
table; the bit-exact reference model with LANES as a parameter and its
generated cases; the RTL of every unit with its unit testbench; the
self-checking top-level testbench, whose twelve runs pass with cycle
counts equal to the model's; coverage and mutants over the limits,
with both surviving mutants answered (a proof for one, a unit testbench
and a written argument for the other); the constraints of both modes;
the flow's stages from synthesis through scan stitching, the clock
tree, global and detailed routing, fill and the final database to the
GDS on the designed floorplan, each run on the full design of the
frozen RTL; a whole sign-off run of that routed layout in both modes at
all three corners (r19);
the four-state reset simulation, the scan shift simulation through all
16 chains and the own post-layout checks, each seen to fail on a bad
input and each run by `make signoff`; RTL freeze.

Open, with figures in `signoff/pending`:

- The detailed route does not end clean. Its iteration 0 takes 65 to 79
  minutes and leaves about 240,000 violations, and each later iteration
  about 100 minutes, so the stage stops after iteration 0. DRC, LVS,
  routing and much of the slack, clock slew and slew misses follow
  from that layout.
- Placed setup slack is not repeatable: four clean placements of the
  frozen RTL gave -10.1 to -97.9 ps against the -58 ps bar (r16, r18,
  r22). Two syntheses of the same RTL give netlists equal line by line
  except for the generated names of nets and cells (numbered by `rename
  -enumerate` in `flow/synth.tcl`, in an order that must vary; not
  traced inside Yosys), and the placement stages depend on those names.
- The design is about four times its planned size (u_proj 85,131 and
  u_sinr 78,353 synthesized cells against 11,000 and 16,000), which is
  what makes routing this slow.
- Clock skew: 126.4 ps at SS on the routed layout against 80. The tree
  stage balances its branches on placement estimates; the global route
  stage now balances them again on the router's guides (commit 8fec31a,
  r20), which has not been routed in detail.
- The ECO stage: its repair on the routed parasitics of r19 reached
  +0.3 ps setup and +5.0 ps hold in its own timing (1,257 cells new or
  changed), but its detailed route was killed for memory three times,
  at 49 GB on twelve and on eight threads (r21), so the stage has no
  routed database and stays out of the chain to the final database.
- The 16 scan outputs now get a port buffer in the stitch stage (commit
  9f70657); no routed run has it yet.
- The IR check has not run with the 350 VDD feed points that the
  configuration now holds.

## Use

The test command is `bash .ci/run`. Its last clean-clone run (r22,
commit 55def57) passed 15 of 15 steps in 31.5 minutes; later commits
change records and the README only. It installs the Python packages that
the model imports, runs the model tests, checks the RTL against its
list at freeze and that a bad list fails, checks that the committed
cases equal the generator's output, runs the unit testbenches, the
four-state reset simulation and the property proof with its bad claim,
runs `signoff` on the lock, design, bench, mutants and coverage, runs
the flow through detailed placement with the floorplan check, runs the
own checks and the scan chain check on their bad inputs, and runs
`signoff --early` on the placed database. It ends with a line
`N passed, M failed`.

| Command | What it does |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make rtl-freeze`, `rtl-freeze-bad` | RTL sources against their list at freeze, and a bad list that must fail |
| `make cases` | regenerates `tests/cases/` from the model |
| `make unit` | unit testbenches of every unit |
| `make four-state` | four-state reset simulation in Icarus |
| `make formal`, `formal-bad` | property proof of the load port's magnitude bound, and a claim one bit too strong that must fail |
| `make flow-place` | synthesis to detailed placement, picture, floorplan check |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `detail_place` | one stage each, from the previous checkpoint in `build/` |
| `make cts`, `global_route`, `detail_route`, `final`, `views` | clock tree, routing, fill and hand-off views |
| `make eco` | repair on the routed database and detailed route of the changed nets (not yet in the chain) |
| `make scan-shift` | scan shift simulation through every chain |
| `make signoff` | every stage to the GDS, the whole `signoff` run and the own checks |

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
