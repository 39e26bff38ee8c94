# Baskunchak-FEC

Baskunchak-FEC is a G.975.1-class super-FEC analyzer for one OTU2e lane, built as one
flat block on ASAP7 at 850 MHz. It decodes a 32,640-bit rate-239/255 LDPC codeword every
2,500 core cycles with a reliability-weighted bit-flipping decoder, corrects the two outer
BCH words of the information field, streams the 30,592 corrected information bits to the
payload port, and writes one 128-bit record of decoding figures per codeword. A histogram of
corrected bits and the decoder settings are reached over the chip's register ring.

<img src="doc/layout_placed.png" alt="placed layout" width="360">

The picture is the placed block of the full design (`make picture`).

## Status

**Not signed off.** The last whole sign-off run gives `SIGNOFF OPEN`: 27 checks pass, and the
static IR drop on VDD (2.43% against 2%) is the one open item, listed with its cause in
`signoff/pending`. All of the project's own checks pass on the same build. The RTL and the outline are
frozen (doc/plan.rst, RTL freeze).

Timing rests on the memories' typical-only views and is an estimate there.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns (850 MHz) | setup slack +0.148 ns (func), +0.771 ns (shift) | final |
| hold at SS and FF | met, 10 ps uncertainty | +0.0065 ns (FF), +0.027 ns (SS) | final |
| lane 173.4 MHz, ring 100 MHz, shift 100 MHz | met | met in both modes at every corner | final |
| clock skew per domain | 80 ps | core 67.9, lane 10.0, ring 1.7 ps at SS (arrival spread, memories included) | final, own check |
| clock slew at TT | 60 ps | 30.0 ps | final |
| port budgets, drivers, loads | the specification's | sdc and clocks checks pass | final |
| decode time per codeword | 2,500 core cycles | 2,325 (iteration limit 8) | final, bench |
| cells | about 50,000 (ceiling 100,000) | 50,329 synthesized, 58,014 placed | final |
| utilization | 48% | 47.5% routed | final, own check |
| outline | 1.4:1 | core 257.526 x 184.140 um, die 261.522 x 187.920 um | frozen |
| SLVT share | at most 32% | 13.5% | final, own check |
| signal layers M1-M7, power M8-M9 | as stated | routing check passes | final |
| reserved M6/M7 tracks, clock trunks on M5-M6, padding | 0, 0, 0 | 0, 0, 0 | final, rule reports |
| static IR drop per rail | 2% | **VDD 2.43%**, VSS 1.88% (40 um bump checkerboard) | final, **open** |
| DRC, LVS, router | clean | 0 judged markers, LVS and routing pass | final |
| power at the workload | not limited | 57.5 mW, 48.1 mW of it in the memories (their Liberty and the specification's stated power) | final |
| coverage | 90% lines and branches | 99.8% lines, 99.2% branches | final |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95% | final |
| scan | 16 chains, each in one domain | 16 chains shift clean in the netlist simulation | final, own check |

"final" is the whole sign-off run of `make signoff SIGNOFF_ARGS=--record` on commit
`fcdba6f` from a clean checkout (runs/04_final_signoff.rst).

## Build and test

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the landing checks, which CI runs through `.ci/run` |
| `make` | synthesis, floorplan, rules, power grid, scan, placement, clock trees, routing, finish and GDS in `build/` |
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
