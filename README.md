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

![Placed layout, run r04](runs/r04_placement.png)

## Targets and results

The figures below come from commit 62fc444 and the runs named in the
last column (records in `runs/`). Slack is from placement with ideal
clocks, because no clock tree is built yet.

| Target | Specification | Measured | State | Run |
|---|---|---|---|---|
| Clock | 860.16 MHz, 1162.5 ps at SS 0.63 V 100 C | setup WNS -682.3 ps, TNS -265.6 ns after placement | open | r04 |
| Hold | at FF, 8 ps uncertainty | WNS -12.2 ps after placement, ideal clocks | open | r04 |
| Cells | about 49,000 placed | 199,903 synthesized, 209,617 placed (LANES = 8) | missed | r01, r04 |
| Logic size (sign-off) | at most 147,000 (1.5 x 98,000) | 189,380 | open | r03 |
| Outline | 4:1 | core 533.5 x 133.4 um (4.00), die 537.8 x 134.5 um | met | r04 |
| Starting utilization | 53% | 53.1% | met | r04 |
| Report cycles | 18-subband report within 24,000 | 7,332 (longest of the workload run) | met | r05 |
| Cycle counts | equal to the model's in every run | equal in all 12 runs | met | r05 |
| Mutants | 26 of 30 and 14 of 20 | 24 of 30 and 20 of 20 | open | r05 |
| SLVT share | at most 25% of cells | 0% (synthesis maps LVT and RVT only, no repair yet) | not measured after repair | r04 |
| Clock skew | 80 ps | no clock tree yet | open | - |
| Static IR drop | 3% per rail | not run | open | - |
| Routing, DRC, LVS, GDS | clean | not built | open | - |

## State

Closed: the specification, interface, verification plan and review
table; the bit-exact reference model with LANES as a parameter and its
generated cases; the RTL of every unit with its unit testbench; the
self-checking top-level testbench, whose twelve runs pass with cycle
counts equal to the model's; the constraints of both modes; and the flow
from synthesis to detailed placement on the designed floorplan, whose
floorplan check and `signoff --early` pass.

Open, with figures in `signoff/pending`:

- Placed timing is far from the period. The worst paths are the twiddle
  selects of u_proj, which synthesis merges into one register and ABC
  drives through a chain of 13 buffers (run r04).
- The design is about four times its planned size. u_proj (84,000
  cells) and u_sinr (76,000) are far above their plans of 11,000 and
  16,000 (runs r01 and r03).
- Two of the 30 mutants in the all draw still survive beyond the bar.
- The clock tree, routing, GDS, hand-off views, power, IR, coverage, the
  scan shift and four-state reset simulations, and every sign-off check
  after placement are not built yet. RTL freeze is not declared.

## Use

The test command is `bash .ci/run`. It installs the Python packages that
the model imports, runs the model tests, checks that the committed cases
equal the generator's output, runs the unit testbenches, runs `signoff`
on the lock, design, bench and mutants, runs the flow through placement
with the floorplan check (and its rejection of a bad input), and runs
`signoff --early` on the placed database. It ends with a line
`N passed, M failed`.

| Command | What it does |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make unit` | unit testbenches of every unit |
| `make function` | `signoff` on lock, design and bench |
| `make flow-place` | synthesis to detailed placement, picture, floorplan check |
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `detail_place` | one stage each, from the previous checkpoint in `build/` |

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
