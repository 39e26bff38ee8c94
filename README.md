# Baskunchak-FEC

Baskunchak-FEC is a G.975.1-class super-FEC analyzer for one OTU2e lane, built as one
flat block on ASAP7 at 850 MHz. It decodes a 32,640-bit rate-239/255 LDPC codeword every
2,500 core cycles with a reliability-weighted bit-flipping decoder, corrects the two outer
BCH words of the information field, streams the 30,592 corrected information bits to the
payload port, and writes one 128-bit record of decoding figures per codeword. A histogram of
corrected bits and the decoder settings are reached over the chip's register ring.

The repository holds two levels of the same RTL. `baskunchak_fec` updates one circulant column
a cycle and allows 8 iterations; its 18-iteration grade, `baskunchak_fec_l18`, updates two and
allows 18, for the test module's long-reach grade. The design description (`design.json` or
`design_l18.json`) selects the level for every step.

<img src="doc/layout.png" alt="routed layout" width="400"> <img src="doc/layout_l18.png" alt="routed layout of the 18-iteration grade" width="411">

The pictures are the routed blocks of run 10, which is release 1.1's, and of run 11, the
18-iteration grade's (`make picture`, `make picture DESIGN=design_l18.json`), with the supply
straps left out. The ten memories are the light green blocks.

## Status

**Both levels signed off.** `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit `6133021` rebuilt both levels and gave `SIGNOFF PASS` at each, with every own check
passing and every recorded figure equal to that of runs 10 and 11 (runs/12_release_1_2.rst).
The 18-iteration grade first signed off in run 11 ([its section](#18-iteration-grade)).
`baskunchak_fec` is that of release 1.1: its synthesized netlist and routed DEF rebuild byte
for byte. Both levels are released in release 1.2 (commit `3ea4ba8`). `signoff/pending` is
empty.

For `baskunchak_fec`, a whole sign-off from a clean checkout of commit `14a5c06` (run 10) gave
`SIGNOFF PASS` (28 checks pass, the rest not applicable), and all of the project's own checks
passed on the same build. The outline and the pins are frozen
(doc/plan.rst, RTL freeze), the die area stands in the locked limits as a goal, and the abstract
is checked against release 1.0's. The RTL changes since the freeze are listed there with their
reasons.

Timing and power through the memories rest on their typical-only views and are estimates there.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns (850 MHz) | setup slack +0.150 ns (func), +0.796 ns (shift) | 10 |
| hold at SS and FF | met, 10 ps uncertainty | +0.0080 ns (FF), +0.030 ns (SS) | 10 |
| lane 173.4 MHz, ring 100 MHz, shift 100 MHz | met | met in both modes at every corner | 10 |
| `scan_en` in the shift mode | timed at 10 ns | 2 ns budget on `clk_core`, met; 115 to 504 ps to the enables at SS | 10 |
| clock skew per domain | 80 ps | core 27.4, lane 6.5, ring 1.5 ps at SS (arrival spread, memories included) | 10, own check |
| clock slew at TT | 60 ps | 27.1 ps | 10 |
| port budgets, drivers, loads | the specification's | sdc and clocks checks pass | 10 |
| decode time per codeword | 2,500 core cycles | 2,325 (iteration limit 8); a drain takes 1,475 | 10, bench |
| cells | about 50,000 (ceiling 100,000) | 50,309 synthesized, 57,060 routed | 10 |
| utilization | 48% within one point | 46.88% placed, 47.36% routed | 10, own check |
| outline | 1.4:1, frozen | die 261.522 x 187.920 um (49,145 um2, goal at most 49,146), pins of release 1.0 | 10 |
| SLVT share | at most 32% | 2.7% | 10, own check |
| signal layers M1-M7, power M8-M9 | as stated | routing check passes | 10 |
| reserved M6/M7 tracks, clock trunks on M5-M6, padding | 0, 0, 0 | 0, 0, 0 | 10, rule reports |
| static IR drop per rail | 2% | VDD 0.68%, VSS 0.54% (40 um bump checkerboard) | 10 |
| DRC, LVS, router | clean | 0 judged markers, LVS and routing pass; 0 judged markers in 324 of the die's 513 windows over 23 draws | 10, DRC draws |
| power at the workload | at most 48 mW (from release 1.1) | 39.3 mW, 29.3 mW of it in the memories (their Liberty and the specification's stated power) | 10 |
| coverage | 90% lines and branches | 99.8% lines, 98.9% branches | 10 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | 10 |
| scan | 16 chains, each in one domain | 16 chains shift clean in the netlist simulation | 10, own check |

"10" is the whole sign-off run of `make signoff SIGNOFF_ARGS=--record` on commit `14a5c06`
from a clean checkout (runs/10_release_1_1.rst), which also gives the utilization after each
stage and every figure of release 1.0 beside the new one. Two control mutants survive the
sign-off's mutant check: 108 is caught by the drain read check that CI runs, and no output of
its module can show 102 (runs/06). DRC is judged on the windows that the sign-off draws (103 of
513 in a run). "DRC draws" are 23 runs of the sign-off's DRC alone (the default draw and seeds
1 to 22) on a rebuild of the same layout at commit `c51cb65`: together they judged 324 of the
513 windows (63.2%) with no judged marker. The other 189, mostly over the macros and along the
die's edges, were judged by none (runs/10_release_1_1.rst, DRC windows).

## 18-iteration grade

`baskunchak_fec_l18` is the same RTL built from `design_l18.json`, whose define
`FEC_COLS_PER_CYCLE=2` gives ten circulant slots, 128-cycle iterations and an iteration limit
of 18 (doc/plan.rst, 18-iteration grade). Its cases are the reference model's at two columns in
`tests/cases/l18`; the locked bench runs on them unchanged. It is laid out by the same scripts
in its own outline, frozen after its first full pass, with release 1.1's pins in their order
along each edge (doc/plan_floorplan.rst, 18-iteration grade; integration notes in
doc/integration.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns (850 MHz) | setup slack +0.166 ns (func, on the syndrome loop), +0.766 ns (shift) | 11 |
| hold at SS and FF | met, 10 ps uncertainty | +0.0065 ns (FF), +0.021 ns (SS) | 11 |
| lane, ring and shift clocks, port budgets | met | met in both modes at every corner | 11 |
| clock skew per domain | 80 ps | core 32.9, lane 3.1, ring 1.2 ps at SS (memories included) | 11, own check |
| clock slew at TT | 60 ps | 28.4 ps | 11 |
| decode time per codeword | between 2,304 and 2,500 core cycles | 2,454 (iteration limit 18) | 11, bench |
| cells | about 60,000 (ceiling 120,000) | 58,449 synthesized, 65,168 routed | 11 |
| utilization | 48% within one point | 46.76% placed, 47.18% routed | 11, own check |
| outline | 1.4:1, frozen after the first full pass | die 268.704 x 193.050 um (51,873 um2, goal at most 51,874) | 11 |
| pins | release 1.1's edges and order | same order on every edge | 11, own check |
| SLVT share | at most 32% | 1.8% | 11, own check |
| signal layers M1-M7, power M8-M9; reserved tracks, clock trunks, padding | as stated; 0, 0, 0 | routing check passes; 0, 0, 0 | 11, rule reports |
| static IR drop per rail | 2% | VDD 0.90%, VSS 1.08% (40 um bump checkerboard) | 11 |
| DRC, LVS, router | clean | 0 judged markers in 108 of 540 windows; LVS and routing pass | 11 |
| power at the workload | at most 48 mW | 38.9 mW (sixteen copies 0.62 W), 29.2 mW in the memories | 11 |
| coverage | 90% lines and branches | 99.8% lines, 98.7% branches | 11 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | 11 |
| scan | 16 chains, each in one domain | 16 chains shift clean in the netlist simulation | 11, own check |

"11" is `DESIGN=design_l18.json SIGNOFF_ARGS=--record bash scripts/signoff.sh` on the grade's
eight-thread build at commit `c2f9bb5` (runs/11_grade_first_pass.rst), whose record is in
`runs/signoff.csv`. Timing and power through the memories rest on their typical views and are
estimates. Mutant 13 of the grade's draw survives, since no codeword flips the 4,096 bits that it
needs, and so do 102 and 108, as for `baskunchak_fec`. Three DRC draws (the default and seeds 1
and 2) judged 197 of the grade's 540 windows (36.5%) with no judged marker; the rest, mostly over
the macros and along the edges, were judged by none (runs/12_release_1_2.rst).

## Release 1.2

Release 1.2 adds the 18-iteration grade, `baskunchak_fec_l18`, beside `baskunchak_fec`, which is
unchanged from release 1.1 (same netlist, routed block, views and abstract). The two blocks
never share a die. For the chip:

- the grade's die is 268.704 x 193.050 um, with release 1.1's pins in their order along each
  edge (doc/integration.rst, 18-iteration grade)
- its timing models, abstract and constraints come from `make views DESIGN=design_l18.json`
- it draws 38.9 mW at the workload (0.62 W for sixteen copies), with a static drop of 0.90%
  (VDD) and 1.08% (VSS)
- `CONTROL` resets to 18 and takes iteration limits up to 18 (doc/interface.rst)

Release 1.2 is commit `3ea4ba8` (tag `release-1.2`). Its release runs,
`SIGNOFF_ARGS=--release bash scripts/signoff.sh` for each level on the build of the clean-checkout
`make signoff`, gave `SIGNOFF PASS` at both levels (29 passed each, figures compared with the
record) with every own check passing (runs/12_release_1_2.rst). A clean checkout of it rebuilds
both released blocks, their views and every check with `make signoff SIGNOFF_ARGS=--release`.
The tags of releases 1.0 and 1.1 still rebuild their blocks, but their own lock check now fails,
since the locked limits gained the grade's file after them.

## Release 1.1

Release 1.1 cuts the block's power at the workload from 58.3 to 39.3 mW (sixteen copies from
0.93 to 0.63 W) with the function, port timing, outline and pins of release 1.0. Each
frame-store macro and the record FIFO is clocked through a clock gate of its own, opened by
the macro's enable, so a memory sees clock edges only in the cycles that it is enabled in
(runs/09_power_diagnosis.rst). For the chip:

- the die, the pins and the abstract are those of release 1.0 (`make check-abstract`)
- the clock pins' latencies in the timing models are new (doc/integration.rst, Clocks)
- `scan_en` also drives the test enables of the nine new gates, which keep every memory clock
  running in the shift mode as before
- the static drop falls to 0.68% (VDD) and 0.54% (VSS) of the supply

Release 1.1 is commit `69b64c0`. Its release run, `SIGNOFF_ARGS=--release bash scripts/signoff.sh`
on run 10's clean-checkout build, gave `SIGNOFF PASS` (29 passed, figures compared with run
10's record) with every own check passing (runs/10_release_1_1.rst). A clean checkout of it
rebuilds the released block, its views and every check with `make signoff
SIGNOFF_ARGS=--release`.

## Release 1.0

Release 1.0 is commit `91b4809` (tag `release-1.0`). A clean checkout of it rebuilds the
released block, its hand-off views and every check with `make signoff SIGNOFF_ARGS=--release`
(`git checkout release-1.0`, or the commit, in a fresh clone), and the views alone with
`make views`. Its release run gave `SIGNOFF PASS` with every own check passing and the figures
of run 07, which it compared with that commit's `runs/signoff.csv`; the routed block and its
views were byte for byte those of run 07 (runs/08_release.rst).

## Build and test

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the landing checks of both levels, which CI runs through `.ci/run` |
| `make` | synthesis, floorplan, rules, power grid, scan, placement, clock trees, routing, ECO, finish and GDS in `build/` |
| `make DESIGN=design_l18.json` | the same for the 18-iteration grade, in `build/l18/`; every target below takes `DESIGN` |
| `make views` | hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, and the three rule reports |
| `make picture` | the routed block's picture in `doc/layout.png` (`doc/layout_l18.png`) |
| `make signoff` | for each level in turn, rebuilds every stage, the views and the project's own checks, then runs the whole sign-off |
| `signoff run signoff/baskunchak_fec.toml` | the sign-off command alone, on the current build (`signoff/baskunchak_fec_l18.toml` for the grade) |

CI runs, for both levels, the sign-off's lock, design, bench, coverage and mutant checks, the
four-state run, the drain read check, and the flow through global placement with its floorplan
and utilization checks, equivalence and the early sign-off; `make signoff` runs everything
else. The two levels' function checks and the grade's flow run side by side in CI.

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
