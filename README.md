# Baskunchak-FEC

Baskunchak-FEC is a G.975.1-class super-FEC analyzer for one OTU2e lane, built as one
flat block on ASAP7 at 850 MHz. It decodes a 32,640-bit rate-239/255 LDPC codeword every
2,500 core cycles with a reliability-weighted bit-flipping decoder, corrects the two outer
BCH words of the information field, streams the 30,592 corrected information bits to the
payload port, and writes one 128-bit record of decoding figures per codeword. A histogram of
corrected bits and the decoder settings are reached over the chip's register ring.

<img src="doc/layout_placed.png" alt="placed layout" width="360">

The picture is the placed block of run 05 (`make picture`).

## Status

**Signed off.** A whole sign-off from a clean checkout of commit `1e885b0` gave
`SIGNOFF PASS` (28 checks pass, the rest not applicable), and all of the project's own checks
passed on the same build. `signoff/pending` is empty. The outline is frozen (doc/plan.rst, RTL
freeze); the one RTL change since the freeze is listed there with its reason.

Timing and power through the memories rest on their typical-only views and are estimates there.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns (850 MHz) | setup slack +0.071 ns (func), +0.735 ns (shift) | 05 |
| hold at SS and FF | met, 10 ps uncertainty | +0.0074 ns (FF), +0.029 ns (SS) | 05 |
| lane 173.4 MHz, ring 100 MHz, shift 100 MHz | met | met in both modes at every corner | 05 |
| clock skew per domain | 80 ps | core 64.7, lane 8.7, ring 1.3 ps at SS (arrival spread, memories included) | 05, own check |
| clock slew at TT | 60 ps | 28.5 ps | 05 |
| port budgets, drivers, loads | the specification's | sdc and clocks checks pass | 05 |
| decode time per codeword | 2,500 core cycles | 2,325 (iteration limit 8); a drain takes 1,475 | 05, bench |
| cells | about 50,000 (ceiling 100,000) | 50,334 synthesized, 54,903 placed | 05 |
| utilization | 48% | 46.9% routed | 05, own check |
| outline | 1.4:1 | core 257.526 x 184.140 um, die 261.522 x 187.920 um | frozen |
| SLVT share | at most 32% | 1.4% | 05, own check |
| signal layers M1-M7, power M8-M9 | as stated | routing check passes | 05 |
| reserved M6/M7 tracks, clock trunks on M5-M6, padding | 0, 0, 0 | 0, 0, 0 | 05, rule reports |
| static IR drop per rail | 2% | VDD 1.03%, VSS 0.77% (40 um bump checkerboard) | 05 |
| DRC, LVS, router | clean | 0 judged markers, LVS and routing pass | 05 |
| power at the workload | not limited | 58.3 mW, 48.3 mW of it in the memories (their Liberty and the specification's stated power) | 05 |
| coverage | 90% lines and branches | 99.8% lines, 98.9% branches | 05 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | 05 |
| scan | 16 chains, each in one domain | 16 chains shift clean in the netlist simulation | 05, own check |

"05" is the whole sign-off run of `make signoff SIGNOFF_ARGS=--record` on commit `1e885b0`
from a clean checkout (runs/05_review_and_grid.rst). Two control mutants survive and are
listed there. DRC is judged on the windows that the sign-off draws (103 of 513).

## Build and test

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the landing checks, which CI runs through `.ci/run` |
| `make` | synthesis, floorplan, rules, power grid, scan, placement, clock trees, routing, ECO, finish and GDS in `build/` |
| `make views` | hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode |
| `make signoff` | rebuilds every stage, the views and the project's own checks, then runs the whole sign-off |
| `signoff run signoff/baskunchak_fec.toml` | the sign-off command alone, on the current build |

The project needs the sign-off command `signoff` (only its `SIGNOFF PASS` signs the block
off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, and Python 3 with numpy. The synthesis, layout, simulation and equivalence programs
and the steps each of them runs are listed in [tools/README.rst](tools/README.rst).
`build/` may be a link to a cache folder; every result rebuilds from the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan and clocking, and the unit notes it links
- [doc/interface.rst](doc/interface.rst): ports, registers, record layout and what happens when requests meet
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/design_review.rst](doc/design_review.rst): the plan's review and the test or run that covers each fault
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
