# vitoria-dm

vitoria-dm is the multiset-partition distribution dematcher of an 800G coherent receiver DSP. It takes 32 two-bit
amplitudes per cycle from the FEC decoder, cuts them into blocks of 20, ranks each block among the sequences of its
composition in one of eight hardened partitions (four ranking engines and six SRAMs each), adds the offset of the
composition's class and packs the indices into 64-bit words for the client framer. Main holds the 1.25 GHz grade:
`clk_core` at 0.8 ns on ASAP7 from a PLL at the centre of its spine (`fb_div` 40 at the 156.25 MHz reference), which
also runs at 1.0 GHz (`fb_div` 32, the reset value).

![vitoria_dm routed](doc/images/vitoria_dm_routed.png)

## Releases

**Release 1.2** (the 1.25 GHz grade) is commit `0b62ad1`, signed off by run 038: on a fresh clone with an empty
build folder and an empty home, `make signoff` and then `make release` each ended with status 0, with **SIGNOFF
PASS** on `dm_partition` and `vitoria_dm` in both (`make signoff` 28 and 30 checks, release runs
29 and 31). Both levels were implemented again from RTL with release 1.1's function: the RTL,
bench and model patches of release 1.1 are on main, `eco/` has left it, and the bench of release 1.1.1 is the
locked testbench. Its figures are below; the items it leaves open are under Status.

**Release 1.1.1** is commit `5d2f954`, signed off by run 034 (the realignment flag of release 1.1 as an ECO on the
1.0 top). To build it, check out `5d2f954` and run `make signoff` and then `make release` there.

**Release 1.1** is commit `b4d9561` (runs 028 and 029). To build it, check out `b4d9561` and run `make signoff` and
`make release` there.

**Release 1.0** is commit `3e3241f`, signed off by run 027. To build it, check out `3e3241f` and run `make signoff`
there.

## Release 1.2: targets and results

Figures come from run 038 (commit `0b62ad1`, `make signoff` then `make release` on a fresh clone) unless a row names
another run. SRAM paths rest on typical-only views, so their timing, power and drop figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| `clk_core` period | 0.8 ns (1.25 GHz) at SS, 5% OCV, 30 ps and 8 ps uncertainty | 0.8 ns in both levels' SDCs and benches | 038 |
| partition timing, both modes, SS, TT, FF | no negative slack, hold at FF at least 10 ps | setup +43.3 ps (SS), hold +15.0 ps (FF) | 038 |
| top timing, both modes, SS, TT, FF | no negative slack, hold at FF at least 10 ps | setup +29.3 ps (SS), hold +14.0 ps (FF) | 038 |
| flat timing across both levels, every endpoint | no negative slack, hold at FF at least 10 ps | setup +6.9 ps (func SS, `fec_valid`), hold +14.2 ps (func and shift FF) | 038 |
| FEC and framer ports at the forwarded clocks' pins | no negative slack at 0.45 and 0.40 ns (320 and 370 ps left) | setup +50.6 ps (SS), hold +29.7 ps (FF) | 038 |
| bench | the locked bench on RTL and final netlists at 0.8 ns, on RTL at 1.0 ns | sign-off bench 14 and 17 runs, gate-level 22 and 24 runs pass; `tb/run.sh all +period_ns=1.0` 12 of 12 on the same RTL | 038, 037 |
| PLL grade (design review G-2) | `fb_div` 40 at 6.4 ns, 0.8 ns core, `fb_div` 32 after `rst_reg_n` and test mode | passes on RTL and on the final netlists; three faulty copies caught | 038 |
| throughput | 32 amplitudes per cycle | 32.0 | 038 |
| latency | at most 44 cycles | 41 (40 sustained, 43 with 2-bit indices); the derived worst case is 46 (see Status) | 038 |
| outlines | release 1.0's | 169.668 x 108.000 um and 419.364 x 447.660 um | 038 |
| partition utilization | 53% at floorplan, within 1 point | 53.44% at floorplan (54.36% routed) | 038 |
| hold buffers | at most 696 in the partition, 1,151 at the top | 568 and 1,137 | 038 |
| SLVT share | at most 32% of cells (planned under 10%) | 0%; RVT 94.2% and 94.7% of the cells, LVT the rest | 038 |
| clock insertion and skew | at most 600 ps and 100 ps | 426.7 ps at SS, skew 66.0 ps over 22,113 flip-flops; sign-off's skew figure at the top 96.5 ps | 038 |
| SRAM clock offset (planned) | about the SRAM hold requirement early | 64.4 to 81.1 ps before the partition's mean at SS, 31.1 to 46.4 at FF | 038 |
| idle power | at most 15% of full load at 1.25 GHz | 2.24% (1.636 of 72.873 mW of standard cells at TT) | 038 |
| static drop, sign-off | partition 1%, top 2%, VDD_PLL 2% | partition VDD 0.72%, VSS 0.76%; top VDD 1.88%, VSS 1.65%; VDD_PLL 1.45% | 038 |
| static drop, own estimate at 1.25 GHz | the same | partition 0.76%, 0.81%; top 1.99%, 1.73%; VDD_PLL 1.62% (SRAMs 2.0, 1.75, 1.125 mW, PLL 5 mA) | 038 |
| synchronizer MTBF into `clk_core` | (computed) | 1.1 to 310 years each at SS and bounding data rates (tau 20.8 ps, T0 4.2 ps) | 038 |
| coverage and mutants | sign-off's bars | partition lines and branches 100%, mutants 96.7% and 90%; top 99.0%, 96.9%, 100% and 95% | 038, 036 |
| DRC | no violation | none in the windows drawn (38 of the partition, 378 of the top) | 038 |
| sign-off | SIGNOFF PASS of both levels, `make signoff` then `make release` | both, status 0 twice | 038 |

| against release 1.1 | release 1.1 (runs 033, 034) | release 1.2 (run 038) |
|---|---|---|
| period | 1.0 ns | 0.8 ns |
| worst setup slack, partition / top / flat | +104.3 / +55.7 / +37.5 ps | +43.3 / +29.3 / +6.9 ps |
| worst hold slack at FF, partition / top / flat | +15.9 / +12.3 / +12.7 ps | +15.0 / +14.0 / +14.2 ps |
| hold buffers, partition | 1,393: SRAM inputs 897, scan hops 468, no worst path 28 | 568: scan hops 567, SRAM inputs 1 |
| hold buffers, top | 2,303: chip ports 1,046, partition pins 402, scan hops 307, register to register 236, other 22, no worst path 290 | 1,137: partition pins 613, chip ports 379, scan hops 94, register to register 26, other 25 |
| cells, partition / top (placed) | 13,248 / 19,256 | 12,627 / 18,114 |
| standard-cell area, partition / top | 1,946.3 / 2,716.8 um2 | 1,987.6 / 2,718.8 um2 |
| Vt mix (R / L / SL), partition | 91.5 / 8.5 / 0% | 94.2 / 5.8 / 0% |
| Vt mix (R / L / SL), top | 85.7 / 14.3 / 0% | 94.7 / 5.3 / 0% |
| standard-cell power at TT, full / idle | 53.307 / 1.456 mW (2.73%) | 72.873 / 1.636 mW (2.24%) |
| power by group, full load, design at TT | (run 033) | clock tree 19.4, registers 38.1, logic 10.2, hold buffers 0.7, repair buffers 4.3, SRAMs 167.7, PLL 3.0 mW |
| static drop, top VDD / VSS / VDD_PLL | 1.46 / 1.38 / 1.40% | 1.88 / 1.65 / 1.45% |
| static drop, partition VDD / VSS | 0.66 / 0.72% | 0.72 / 0.76% |

Run 037 tells how the grade was closed: the RTL changes each with the path that called for it, and the hold repair
step by step, with the attempts that were taken out again.

## Status

Closed in release 1.2:

- release 1.1's RTL, bench and model on main; both levels implemented again from RTL at 0.8 ns, with release 1.0's
  outlines, pins, macro arrangement and bump sites; SIGNOFF PASS of both levels in `make signoff` and `make release`;
- the RTL for 0.8 ns (run 037): the bank address a cycle ahead, a result hold stage before the index add, the type
  count at the block buffer, the packer's feed-forward inputs a cycle ahead with no register in its take loop
  (design review G-1), a result counted a cycle after its write, registered clock gate enables;
- clock arrival planned by cause in place of the stock hold repair: SRAM clocks early on a trunk of their own, test
  clock muxes as single AND-OR cells, the project's own path-by-path hold buffers, removal of surplus ones after
  routing, spine scan hops ordered by clock gate, partition chains ending on a reset flip-flop; leakage recovery
  on the routed database (low-threshold cells with 80 ps of setup slack back to regular threshold);
- the PLL grade test (G-2), the documents of the grade (specification, interface, floorplan and clocking,
  integration notes, design review G-1 to G-5), coverage and three mutant draws at both levels with own tests for six
  survivors, the `map_read` proof on the new RTL (run 036), the synchronizer MTBF and the own drop estimate.

Open, weak or unchecked:

- latency: the measured worst case is 41 cycles (43 with 2-bit indices), but the specification's derived worst
  case rises from 44 to 46 with the two added stages, and is not shown unreachable;
- MTBF: at the bounding data rates (each clocked source changing every cycle of its clock) the eight two-stage
  synchronizers into `clk_core` give 1.1 to 310 years each at SS and 0.8 ns, about 0.3 years together; realistic
  rates are far lower, but no third stage was added and the specification sets no figure;
- drop: sign-off's top VDD drop is 1.88% and the own estimate 1.99%, inside the 2% limit but over the 1.8% at which
  the plan (design review G-4) widens the VDD and VDD_PLL straps; the straps were not widened;
- the FEC capture registers were not clocked before the mean (the attempt failed setup at SS, run 037), so the FEC
  inputs keep 343 delay cells; the framer output registers are where the tree puts them, and `clk_dm` is tapped
  level with them; output hold passes at FF by 29.7 ps at the forwarded clock;
- mode shift assumes that the tester changes the functional inputs at least 100 ps after the scan clock (the
  project's own test budget, *vitoria-dm integration notes*); the reference is timed at the bench's 5.12 ns in mode
  func, shorter than the chip's 6.4 ns;
- DRC reads only the windows of the default draw (38 of the partition, 378 of the top); no further seeds were drawn;
- mutants: nine survivors of the three draws stand on written arguments without a proof, and the `map_read` proof's
  one-cycle-reset case is undecided (run 036);
- sign-off adds the specification's SRAM and PLL power to their Liberty power, so its power and drop count them
  twice; the SRAM views are typical only; the top's shift model has no TT corner;
- the own mutant tests and the PLL grade test run in the four-state simulator only, outside CI and sign-off's bench.

## Using the repository

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation,
equivalence), OpenROAD, KLayout, Verilator, ngspice and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the checks run on every landing (the test command that `.ci/run` calls) |
| `make partition` | dm_partition from RTL to GDS through the post-route ECO, and its timing views |
| `make top-gds` | vitoria_dm from RTL to GDS with the eight partition copies (`make top` stops at placement and the picture) |
| `make signoff` | release 1.2 from a clean checkout: both levels from RTL to GDS, `signoff run --record` on the partition and the top, the project's own checks and targets of both, the drop maps and the hand-off folder; the commit it started from goes to `build/signoff.source` and its status to `build/signoff.status` |
| `make release` | after `make signoff` has ended with status 0 on the same commit and build, `signoff run --release` on the partition and the top |
| `make checks`, `make targets` | the own checks (scan shift, four-state reset from an unknown start, from all ones and all zeros and with the realignment request held high, reset length) and targets (utilization, floorplan, SLVT, scan, flat timing of both levels in both modes, forwarded clocks, clock tree, idle power) on the final layouts |
| `make handoff` | `build/handoff/` with GDS, LEF, Liberty of both modes, netlists, SPEF, SDC, budgets, PLL views, flat timing, IR reports and drop maps, and a manifest that names the commit `make signoff` started from |
| `make grade-pll`, `make grade-pll-gates`, `make grade-pll-faults` | the PLL grade test (design review G-2) at the real 6.4 ns reference on the RTL, on the final netlists, and on three faulty copies of the RTL that it must catch |
| `make mutant-tests` | the own tests of six mutants that the locked bench does not catch, each seen to fail on its mutant |
| `make proof-map-read`, `make proof-map-read-bad`, `make proofs` | the formal proof of the partition's `map_read` mutant and its bad mutant; fails on any result but the expected one |
| `make mtbf` | the synchronizers' MTBF into `clk_core` at SS: the flip-flop's tau and T0 from ngspice on the kit's models, and each resolution time from the final layout |
| `make ir-estimate`, `make ir-solve-partition`, `make ir-solve-top` | the project's own static drop estimate at 1.25 GHz with the grade's SRAM and PLL figures |
| `make figures` | after `make signoff`, the tables of cells by kind, Vt mix, hold buffers by stage and by cause, setup slack and power by group in `build/figures/` |
| `klayout -zz -r scripts/drc_windows.py -rd dirs="RUN/drc ..."` | distinct DRC windows read by one or more sign-off runs |
| `tb/run.sh TEST` | one testbench run (`tb/run.sh all` for every run, `--four-state` for the four-state simulator, `+period_ns=1.0` for the 1.0 GHz setting) |
| `PYTHONPATH=model python3 -m dm_model selftest --cases tests/cases` | the reference model's self-test |

The release runs compare their figures with the record that `make signoff` writes to `runs/signoff.csv`.

`build/` holds every result and is never committed; a stage is redone when the content of its inputs changes.

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `partition/`, `spine/` |
| `views/` | PLL LEF and Liberty (generated by `views/pll/dm_pll_views.tcl`, `make pll-views`), PLL and SRAM simulation models |
| `model/`, `tests/cases/` | Python reference model and the table and vector files it generates |
| `tb/` | the self-checking testbench and the reset length check (locked) |
| `tests/` | the four-state reset bench, the PLL grade test, the own mutant tests |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage and level, driven by the Makefile, with the clock offsets, the post-route ECO and extraction in `flow/common/` |
| `scripts/` | the project's own checks and targets, MTBF, drop estimate and maps, proofs, figures, DRC window count and the hand-off |
| `signoff/`, `designs/` | sign-off configurations and locked limits |
| `runs/` | `runs.csv`, `signoff.csv` and a record of each run that decided something |
