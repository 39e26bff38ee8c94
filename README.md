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

The pictures are the routed blocks of release 1.4, the `ID` change on the new base of each level
(run 17; `make picture FINAL=build/id_eco FINAL_STAGE=id_eco`, with `DESIGN=design_l18.json` and
`build/l18/id_eco` for the grade), with the supply straps left out. The ten memories are the
light green blocks.

## Status

**Signed off.** The changed blocks of release 1.4 (`baskunchak_fec-id` and
`baskunchak_fec_l18-id`), the `ID` change made metal-only on new bases of both levels whose BCH
decoder fails a word with `D = 0` and `S5 != S1^5`, gave `SIGNOFF PASS` at both levels with
29 checks passed and the figures recorded (run 17, on commit `3db9227`'s RTL and cases; the
records are commit `acc566c`). Every own check passed but `drc_coverage` (below). Release 1.3.1 (commit `01f16a7`) and release 1.2 (commit
`3ea4ba8`) are signed off; their BCH decoder declares such a word corrected.

**Open.**

- DRC over the whole die of release 1.4's changed blocks. The sign-off's DRC judges about a
  fifth of the die's 10 um windows in a run, with no judged marker in any run so far. The step
  `drc_coverage` asks that the committed draws judge every window, and fails: the records in
  `runs/drc_windows/release_1.4` judge 195 of the 513 windows of `baskunchak_fec-id` and
  211 of the 540 of `baskunchak_fec_l18-id` (three draws each), every window that the `ID`
  change's nets cross among them (8 of 8, 12 of 12). The row `id_drc_windows` of
  `signoff/pending` carries the figures.
- Release 1.4 has not been rebuilt from a clean checkout. At the release bars,
  `signoff run signoff/NAME-id.toml --release` gave `SIGNOFF PASS` at both levels on run 17's
  build (30 passed each, every figure compared with the record).
- No sign-off run covers `CHIEN_WIDTH = 32`; the BCH change was run there in the simulator alone
  (runs/17_release_1_4.rst).

Timing and power through the memories rest on their typical-only views and are estimates there.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns (850 MHz) | setup slack +0.169 ns (func), +0.804 ns (shift); the read of `ID` +0.170 ns (flow's timing) | 17 |
| hold at SS and FF | met, 10 ps uncertainty | +0.0063 ns (FF), +0.027 ns (SS) | 17 |
| the change's timing elsewhere | within 1 ps of the base | worst setup and hold outside the patch's paths unchanged; no hold outside them moved by 1 ps | 17, own check |
| lane 173.4 MHz, ring 100 MHz, shift 100 MHz | met | met in both modes at every corner | 17 |
| clock skew per domain | 80 ps | core 23.8, lane 8.7, ring 2.3 ps at SS (arrival spread, memories included) | 17, own check |
| clock slew at TT | 60 ps | 28.5 ps | 17 |
| port budgets, drivers, loads | the specification's | sdc and clocks checks pass | 17 |
| decode time per codeword | 2,500 core cycles | 2,325 (iteration limit 8); a drain takes 1,475 | 17, bench |
| cells | about 50,000 (ceiling 100,000) | 50,377 synthesized (base), 59,170 routed with 1,760 spares and 550 ties | 17 |
| spares | about 2% of the cell area, clusters of each kind within about 13 um | 110 clusters, 2.84% of release 1.3's placed cell area; 95% of logic cells within 11.4 um, largest 21.2 um | 13, 17, own report |
| utilization | 48% within one point | 46.88% placed, 47.84% routed | 17, own check |
| outline | 1.4:1, frozen | die 261.522 x 187.920 um (49,145 um2, goal at most 49,146), pins of release 1.0 | 17 |
| `ID` change on the base | no cell added, removed, moved or resized; only the patch's nets rerouted; M8 and M9 held, the M1 mask unchanged | 0, 0, 0, 0; 35 nets, the patch's own; M8, M9 unchanged (frozen check); M1 unchanged in every datatype (own XOR); masks re-cut V1, M2 to M7, V2 to V6 | 17, own checks |
| SLVT share | at most 32% | 1.9% | 17, own check |
| signal layers M1-M7, power M8-M9 | as stated | routing check passes | 17 |
| reserved M6/M7 tracks, clock trunks on M5-M6, padding | 0, 0, 0 | 0, 0, 0 | 17, rule reports |
| static IR drop, worst rail | 2% | 0.94% (40 um bump checkerboard) | 17 |
| DRC, LVS, router | clean | 0 judged markers, LVS and routing pass; 195 of 513 windows judged over 3 draws, all 8 that the change's nets cross | 17 |
| power at the workload | at most 48 mW | 39.3 mW, 29.3 mW of it in the memories | 17 |
| coverage | 90% lines and branches | 99.8% lines, 98.9% branches | 17 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | 17 |
| scan | 16 chains, each in one domain | 16 chains shift clean in the netlist simulation; spare flops in none | 17, own check |

"17" is `CHANGE=id SIGNOFF_ARGS="--record -j 12" bash scripts/signoff.sh` for each level in turn on
the build of `make gds id-eco` at commit `3db9227`'s RTL, with the records at commit
`acc566c` (runs/17_release_1_4.rst), and its DRC figures are those of the records in
`runs/drc_windows/release_1.4` at commit `5e27aa8`. "13" is the one whole sign-off of release
1.3's spare base, whose spares release 1.4 keeps cell for cell (runs/13_spare_base.rst).
Release 1.0 to 1.3.1's figures are in their records (runs/10_release_1_1.rst,
runs/12_release_1_2.rst, runs/14_id_change.rst, runs/15_release_1_3_1.rst and
runs/16_drc_draws.rst). Two control mutants survive the sign-off's mutant check: 108 is caught
by the drain read check that CI runs, and no output of its module can show 102 (runs/06).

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
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns (850 MHz) | setup slack +0.172 ns (func, the read of `ID`), +0.791 ns (shift) | 17 |
| hold at SS and FF | met, 10 ps uncertainty | +0.0081 ns (FF), +0.026 ns (SS) | 17 |
| the change's timing elsewhere | within 1 ps of the base | worst setup and hold outside the patch's paths unchanged; no hold outside them moved by 1 ps | 17, own check |
| lane, ring and shift clocks, port budgets | met | met in both modes at every corner | 17 |
| clock skew per domain | 80 ps | core 43.0, lane 5.7, ring 1.8 ps at SS (memories included) | 17, own check |
| clock slew at TT | 60 ps | 27.1 ps | 17 |
| decode time per codeword | between 2,304 and 2,500 core cycles | 2,454 (iteration limit 18) | 17, bench |
| cells | about 60,000 (ceiling 120,000) | 58,493 synthesized (base), 68,123 routed with 1,920 spares and 600 ties | 17 |
| spares | about 2% of the cell area, clusters of each kind within about 13 um | 120 clusters, 2.69% of release 1.3's placed cell area; 95% of logic cells within 11.2 um, largest 18.6 um | 13, 17, own report |
| utilization | 48% within one point | 46.75% placed, 47.72% routed | 17, own check |
| outline | 1.4:1, frozen after the first full pass | die 268.704 x 193.050 um (51,873 um2, goal at most 51,874) | 17 |
| pins | release 1.1's edges and order | same order on every edge | 17, own check |
| `ID` change on the base | as for `baskunchak_fec` | 0, 0, 0, 0; 35 nets; M8, M9 unchanged (frozen check); M1 unchanged (own XOR); masks re-cut V1, M2 to M7, V2 to V6 | 17, own checks |
| SLVT share | at most 32% | 1.3% | 17, own check |
| signal layers M1-M7, power M8-M9; reserved tracks, clock trunks, padding | as stated; 0, 0, 0 | routing check passes; 0, 0, 0 | 17, rule reports |
| static IR drop, worst rail | 2% | 1.19% (40 um bump checkerboard) | 17 |
| DRC, LVS, router | clean | 0 judged markers, LVS and routing pass; 211 of 540 windows judged over 3 draws, all 12 that the change's nets cross | 17 |
| power at the workload | at most 48 mW | 38.8 mW (sixteen copies 0.62 W), 29.2 mW in the memories | 17 |
| coverage | 90% lines and branches | 99.8% lines, 98.7% branches | 17 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 90% | 17 |
| scan | 16 chains, each in one domain | 16 chains shift clean in the netlist simulation | 17, own check |

"17" and "13" are the grade's parts of those runs. The read of `ID` is the grade's worst setup
path at SS. Timing and power through the memories rest on their typical views and are
estimates. The grade's mutant 13 (bit 12 of the flip sum) is killed since release 1.3 by a
codeword of the limit set whose columns flip whole, 10,880 flips in one decode
(runs/13_spare_base.rst); 102 and 108 survive as for `baskunchak_fec`.

## Release 1.4

Release 1.4 mends the BCH decoder. A word whose syndromes give `D = S1^3 + S3 = 0` with
`S1 != 0` and `S5 != S1^5` has no codeword within three errors, and it now fails: it leaves the
decoder unchanged, `pay_fail` is high on `pay_eof`, its record shows the failure with a count of
zero, and `BCH_FAILURES` counts it. Earlier releases declared such a word corrected and inverted
one correct bit (doc/plan.rst, BCH decoder and payload). Words of up to three errors decode as
before. For the chip:

- both levels are laid out again from the RTL, so every mask is new; the die, pins and abstract
  are release 1.3's (`make check-abstract`, and the pin order at the grade), and the timing
  models come from `make id-views` (with `DESIGN=design_l18.json` for the grade)
- the spares are release 1.3's, cell for cell, and the `ID` change is made on the new base as
  before, so `ID` reads 0xbfec0102 and 0xbfec0202 as in release 1.3 and does not tell release
  1.4 from it (doc/interface.rst, ID fields)
- power at the workload is 39.3 and 38.8 mW

The testbench of each level reads its cases from `tests/cases/l8` and `tests/cases/l18`, whose
workload sets end with two codewords carrying such a word in BCH word 0 and in word 1
(doc/plan_code.rst, Test cases); release 1.0's sets under `tests/cases` are kept as they were.

## Release 1.3.1

Release 1.3.1 signs off release 1.3's changed blocks. Their layout, netlist, views and function
are release 1.3's: no RTL, bench, flow stage or base changed, and a clean rebuild gives the same
routed DEFs (`6e20f775...` and `1dfe6fdb...`). What changed is how the change is judged (plan,
Release 1.3.1; review rows E6 and E7):

- the frozen check of each changed block holds M8 and M9 with the base layers, pins, pin order,
  outline and clock tree, and no longer M1: every pin of the kit's cells is on M1, so each
  wired spare pin gains a V1 cut whose enclosure lies on M1. The M1 mask is held by the
  project's XOR of the two GDS files (`held_m1`), now over every datatype of the layer
- `scripts/mask_report.py` lists the masks that the change re-cuts, V1, M2 to M7 and V2 to V6 at
  both levels, and nothing below V1 or above M7 (doc/integration.rst, Masks of the change)
- the command's DRC draws of the changed blocks have committed records
  (`runs/drc_windows`), and the step `drc_coverage` of the sign-off recomputes from them the
  windows judged

Release 1.3.1 is commit `01f16a7` (tag `release-1.3.1`), which adds its run record. Its release runs,
`CHANGE=id SIGNOFF_ARGS="--release -j 7" bash scripts/signoff.sh` for each level on the build of
run 15's clean-checkout `make signoff`, ran at commit `6130421`, which differs from it only in
records and documents. They gave `SIGNOFF PASS` at both levels (30 passed each, every figure
compared with the record; at `baskunchak_fec` the command was run again alone after the
kernel's memory limit ended the first attempt). Every own check passed but `drc_coverage`,
which fails while a window of the die is unjudged (Status). A clean checkout of it rebuilds both
bases, the change and every check with `make signoff`.

## Release 1.3

Release 1.3 puts spare cells into the base layers of both levels and makes its first metal-only
change on them: `ID` now tells the grade and the layout revision. For the chip:

- `ID` reads 0xbfec0102 at `baskunchak_fec` and 0xbfec0202 at the grade (family 0xbfec, grade,
  layout revision 2); the base of both read 0xbfec0001 (doc/interface.rst, ID fields)
- every level carries 110 or 120 clusters of spare gates and flops, tied low, for later
  metal-only fixes (doc/integration.rst, Spare cells)
- the die, pins and abstract are release 1.2's (`make check-abstract`); the layout is new, so the
  timing models are too; the views come from `make id-views` (with `DESIGN=design_l18.json` for
  the grade)
- power at the workload is 39.2 and 38.9 mW

Release 1.3 is commit `3caa628` (tag `release-1.3`). A clean checkout of it rebuilds both bases,
the change and every check with `make signoff`.

The RTL and bench of the base stay as they are; the change is `eco/id.patch`, which make applies
to a copy, and the stage `id_eco`, which wires it from spares on the base's routed block with
every other net held (doc/plan_floorplan.rst, Metal-only changes). Release 1.3 was not signed
off: its frozen table held M1, whose item counted the V1 cuts on the spares' pins (a fault of
the plan, review row E6, answered by release 1.3.1), and 1 and 4 of the windows that the
change's nets cross were not yet judged by DRC. Its release runs (`--release` on the build of run 14) passed every
own check and gave `SIGNOFF FAIL` with 29 checks passing and the frozen check failed on that
item, as the release bars allow nothing open (runs/14_id_change.rst).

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
| `make signoff` | for each level in turn, rebuilds every stage, makes the `ID` change, builds the changed block's views and the project's own checks, then runs the whole sign-off on it |
| `make signoff-base` | the same for the bases, without the change |
| `make id-source`, `make id-eco`, `make id-views` | the patched copy of `rtl/` and `tb/`, the changed block in `build/id_eco`, its hand-off views |
| `signoff run signoff/baskunchak_fec-id.toml` | the sign-off command alone, on the current changed block (`baskunchak_fec_l18-id.toml` for the grade, `baskunchak_fec.toml` and `baskunchak_fec_l18.toml` for the bases) |

CI runs, for both levels, the sign-off's lock, design, bench, coverage and mutant checks, the
bench on the `ID` change's patched copy, the four-state run, the drain read check, and the flow
through global placement with its floorplan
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
