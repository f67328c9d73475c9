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

![Placed layout, run r16](runs/r16_placement.png)

## Targets and results

Two database chains give the layout figures. The first (runs r12, r13
and r15) is the RTL of commit 9b0c9d3: it was routed through iteration
0 of the detailed router, filled, streamed to GDS and run through the
whole sign-off command once (r15). The second (r16 and r17, and the
clean-clone CI run r18) is the RTL of commit 02a88c3, which gives each
slot of u_sinr's load ports its own select registers and includes the
constant-register change of commit 7641c92; it reaches global route.
The figures below are at commit 8ea493c or earlier; later commits
change records only. The last column names the run, whose record is in
`runs/`.

| Target | Specification | Measured | State | Run |
|---|---|---|---|---|
| Clock, placed | 860.16 MHz, 1162.5 ps at SS; placed WNS within 5% (-58 ps) | -42.3 ps (r16) and -50.9 ps (r18, clean clone), both on the RTL of 02a88c3; worst path an adder of u_proj's lanes into u_proj.u_power.s8_value_re[40] over 130 ps of wire | met in both placements | r16, r18 |
| Clock, after the tree | setup at SS, hold at FF | setup -8.1 ps, hold -27.1 ps (estimated parasitics) | open | r17 |
| Clock, routed | setup at SS, hold at FF, with extracted parasitics | sign-off on the routed first chain: setup -112.7 ps (the merged load-port select that 02a88c3 removes), hold -82.8 ps at SS and -64.4 ps at FF (estimate inputs), shift-mode hold -448.8 ps at crossings (exceptions added in 5bcf255); second chain -163.9 ps setup at global route | open | r15, r17 |
| Clock skew | 80 ps over each domain's flip-flops at each corner | routed first chain: clk 91.2 ps at SS, 71.7 ps at TT, 67.8 ps at FF, reg_clk 10.2 ps at SS; second chain after the tree: clk 51.4 ps (SS) and 40.4 ps (FF) on estimated wires, with 145 ps between two branches inside one u_proj element at global route | open | r15, r17 |
| SRAM clock lead (R13) | about 50 ps ahead of their input flip-flops | 49.7 to 58.0 ps for all ten at FF, after the tree | met at the tree | r12 |
| Global route (R10) | no overflow before detailed routing | 0 overflow, M2 46.4% used, 1.91 m of wire | met | r17 |
| Detailed route | no violation | 247,226 violations after iteration 0 (74 minutes on 12 threads, 46.3 GB peak); the stage stops there | open | r15 |
| Cells | about 49,000 placed | 203,039 synthesized and 212,836 placed (r18), 240,746 after the tree and global route (r17); LANES = 8 | missed | r17, r18 |
| Logic size (sign-off) | at most 147,000 (1.5 x 98,000) | 190,656 | open | r15 |
| Outline | 4:1 | core 537.8 x 134.5 um (4.00) | met | r16 |
| Starting utilization | 53% | 53.01% | met | r16 |
| Report cycles | 18-subband report within 24,000 | 7,332 (longest of the workload run) | met | r16 |
| Cycle counts | equal to the model's in every run | equal in all 12 runs (bench 16 of 16) | met | r16 |
| Coverage | 90% of lines and branches | 99.92% of lines, 99.90% of branches | met | r16 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; survivor 25 proved equivalent, survivor 4 caught by a unit testbench only | met | r16 |
| Netlist against RTL (rtl check) | every register pairs | passed on the global route of r17 | met before routing | r17 |
| Equivalence | final netlist equal to the synthesized one | passed on the routed first chain (r15) and the global route of r17 | met | r15, r17 |
| Gate-level simulation | bench on the synthesized and final netlists | passed on the routed first chain | met | r15 |
| Structure, crossings | netlist rules, clock-domain crossings | passed on the routed first chain | met | r15 |
| Early sign-off | `signoff --early` on the placed database | passed (r18, and r16 with the shift exceptions) | met | r16, r18 |
| SLVT share | at most 25% of cells | 0% (0 of 231,972 cells) on the routed first chain | met | r15 |
| Static IR drop | 3% per rail | 1.88% on VDD, 1.57% on VSS, fed at the 300 landing points of each rail, on the routed first chain | met | r15 |
| DRC, LVS | clean | 3,237 deck violations of classes that stock blocks lack (71,791 of theirs), 8,672 LVS shorts, from the unfinished route | open | r15 |
| Routing | no violation | sign-off's own check counts 124,371 violations, 26,854 of them shorts | open | r15 |
| Power | from the workload's activity | 137.5 mW at TT, 58.5 mW of it in the SRAMs (their Liberty only, an estimate) | measured | r15 |
| Antennas | none | none on the routed first chain | met | r15 |
| Whole sign-off run | SIGNOFF PASS in func and shift at SS, TT and FF | run once on the routed first chain, in both modes at all three corners: SIGNOFF FAIL, of which ten checks only for pending rows that had no miss left (now removed); open size, rtl, routing, drc, lvs, slack, clocks, electrical and record | open | r15 |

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
GDS on the designed floorplan, each run on the full design (the
detailed route stops after its first iteration, so its result is not
clean); placed setup slack within 5% of the period in two
placements of the current RTL; the four-state reset simulation, the
scan shift simulation through all 16 chains and the own post-layout
checks, each seen to fail on a bad input.

Open, with figures in `signoff/pending`:

- The detailed route does not end clean. Its iteration 0 takes 74 to 79
  minutes and leaves 247,226 violations, and each later iteration
  about 100 minutes, so the stage stops after iteration 0. DRC, LVS,
  routing and slack fail on that layout.
- The design is about four times its planned size (u_proj 85,131 and
  u_sinr 78,353 synthesized cells against 11,000 and 16,000), which is
  what makes routing this slow.
- The routed figures of the current RTL: the second chain reaches global
  route, where setup misses by 163.9 ps through 145 ps of branch skew
  inside one u_proj element. Its detailed route, final database and
  sign-off have not run.
- The ECO stage (`make eco`) has not run, and it is not in the chain to
  the final database. Hold at the estimate inputs and slew at SS wait
  for it.
- The flow's routed reports were 266 ps too good against sign-off in
  r15, where extraction ran in a session with both corners; the routed
  stages now read their SPEF back for each corner, which matched
  sign-off on the final database. Before the names stage, where clock
  tree nets still share their buffers' names, the read-back cannot
  place pins of those nets (STA-1652 in the detailed route stage of the
  current RTL's chain), so the detailed route and ECO stages still lack
  parasitics on those nets.
- RTL freeze is not declared: the current RTL has no routed sign-off
  run yet.

## Use

The test command is `bash .ci/run`. Its last clean-clone run (r18,
commit 8ea493c) passed 13 of 13 steps in about 33 minutes. It installs
the Python packages that the model imports, runs the model tests,
checks that the committed cases equal the generator's output, runs the
unit testbenches, the four-state reset simulation and the property
proof with its bad claim, runs `signoff` on the lock, design, bench,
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
