# vitoria-dm

vitoria-dm is the multiset-partition distribution dematcher of an 800G coherent receiver DSP. It takes 32 two-bit
amplitudes per cycle from the FEC decoder, cuts them into blocks of 20, ranks each block among the sequences of its
composition in one of eight hardened partitions (four ranking engines and six SRAMs each), adds the offset of the
composition's class and packs the indices into 64-bit words for the client framer. Main holds release 1.3 of the 1.25 GHz grade, the base for
metal-only changes:
`clk_core` at 0.8 ns on ASAP7 from a PLL at the centre of its spine (`fb_div` 40 at the 156.25 MHz reference), which
also runs at 1.0 GHz (`fb_div` 32, the reset value).

![vitoria_dm routed](doc/images/vitoria_dm_routed.png)

## Releases

**Release 1.3** (spare cells and a metal-programmable ID) is commit `dc64a31`, signed off by run 042: on a fresh
clone with an empty build folder and an empty home, `make signoff` (28 and 30 checks) and then `make release` (29
and 31 checks) each ended with status 0 and **SIGNOFF PASS** on `dm_partition` and `vitoria_dm`. The first `make
release` was killed for memory and ran again alone. Both levels were implemented again from release 1.2.1's RTL, in
which only `ID` changed: each bit is drawn from its own tie pair (`dm_id_tie`). Spare-cell groups stand in both
levels (floorplan and clocking document, section Spare cells), and `make eco-NAME` makes a metal-only change on the
final databases (integration notes, section Metal-only revisions). Three rehearsals on this base, not released, read
SIGNOFF PASS on their frozen configurations (run 042).

**Release 1.2.1** (the 1.25 GHz grade within its latency budget) is commit `7e14e99`, signed off by run 041: on a
fresh clone with an empty build folder and an empty home, `make signoff` and then `make release` each ended with
status 0, with **SIGNOFF PASS** on `dm_partition` and `vitoria_dm` in both (`make signoff` 28 and 30 checks,
release runs 29 and 31). Both levels were implemented again from RTL at 0.8 ns with release 1.2's function, ports
(plus the partition's `res_early`), outlines, arrangement and bump sites. Its derived worst-case latency is 43
cycles, and the directed worst-case test reads 43. Its figures are below; the items it leaves open are under Status.

**Release 1.2** is commit `0b62ad1`, signed off by run 038 at 0.8 ns. It misses the latency target: its derived
worst case is 45 cycles against at most 44, and the directed worst-case test reads 45 cycles on its RTL and its final
netlists (`make latency-worst-release`). Its measured figures of 41 to 43 cycles came from workloads that do not reach
that case. To build it, check out `0b62ad1` and run `make signoff` and then `make release` there.

**Release 1.1.1** is commit `5d2f954`, signed off by run 034 (the realignment flag of release 1.1 as an ECO on the
1.0 top). To build it, check out `5d2f954` and run `make signoff` and then `make release` there.

**Release 1.1** is commit `b4d9561` (runs 028 and 029). To build it, check out `b4d9561` and run `make signoff` and
`make release` there.

**Release 1.0** is commit `3e3241f`, signed off by run 027. To build it, check out `3e3241f` and run `make signoff`
there.

## Release 1.3: targets and results

Figures come from run 042 (commit `dc64a31`). The latency, PLL grade, MTBF and SRAM caveats of release 1.2.1 below
still hold, since the RTL is the same but for `ID`.

| target | limit | measured (run 042) | release 1.2.1 (run 041) |
|---|---|---|---|
| partition timing, both modes | no negative slack, hold at FF at least 10 ps | setup +31.4 ps, hold +15.0 ps | +23.5, +15.5 ps |
| top timing, both modes | the same | setup +32.9 ps, hold +13.2 ps | +26.8, +12.7 ps |
| flat timing | the same | setup +7.0 ps (`fec_valid`), hold +13.2 ps (func FF), +14.3 ps (shift FF) | +18.4, +12.7, +14.0 ps |
| bench | locked bench on RTL and final netlists at 0.8 ns, RTL at 1.0 ns | sign-off bench and gate-level runs pass at both levels; `tb/run.sh all` 12 of 12 at 0.8 and 1.0 ns | passed |
| latency | derived 43, directed test at most 44 | directed worst case 43 on the final netlists at 0.8 ns | 43 |
| spares, share | 1.5% to 3% of each level's cells | partition 2.46% (330), top 2.67% (510) | none |
| spares, coverage | 30 um partition, 40 um spine | 28.94 um, 39.96 um | none |
| spares of own clock and kind | within 30 um of every register of the register port, PLL control, realignment handshake (and every synchronizer) | 223 of 223, worst 21.28 um | none |
| spare scan flip-flops in the chains | scan cover and shift pass on every chain | 2,349 and 3,514 scan flip-flops in chains, shift passes on 4 and 16 chains | passed |
| partition utilization at floorplan | 53% within 1 point, spares counted | 53.41% + 0.19 = 53.60% | 53.41% |
| hold buffers | 696 partition, 1,151 top | 556 and 1,135 counted by name (by cause not run) | 486, 733 |
| clock | insertion at most 600 ps, skew at most 100 ps | 429.7 ps, 68.1 ps over 22,034 registers with the spares | 437.0, 54.2 ps |
| idle power | at most 15% | 2.72%; the spares take 0.092 mW at idle, their flip-flops' clock pins | 2.38% |
| static drop, sign-off | partition 1%, top under 1.8% | partition 0.93%, top 1.66% | 0.78%, 1.64% |
| static drop, own estimate | the same | not run on this release | 0.83%, 1.73% |
| MTBF | at least 1,000 years each | not run again; synchronizers unchanged from release 1.2.1 | 4.0e13 to 1.2e16 years |
| rehearsals | SIGNOFF PASS of each frozen configuration, scan shift and reset on each netlist | ID 0x444D_01FF, `ERROR[3]` from 7 spares, `res_valid` from 2 spares: all pass | none |
| DRC | no violation | none; the partition's seeds 2 and 3 ran, the top's were stopped for memory | three draws each |

To make a metal-only change, write a patch in `eco/NAME/` with the commands of `flow/common/metal_eco_patch.tcl`,
run `make eco-NAME` and `make eco-checks-NAME` on the final build, and sign it off with a configuration like
`signoff/vitoria_dm_eco_error3.toml`, which names the base's final DEF under `[frozen]`.

## Release 1.2.1: targets and results

Figures come from run 041 (commit `7e14e99`, `make signoff` then `make release` on a fresh clone) unless a row names
another run. SRAM paths rest on typical-only views, so their timing, power and drop figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| `clk_core` period | 0.8 ns (1.25 GHz) at SS, 5% OCV, 30 ps and 8 ps uncertainty | 0.8 ns in both levels' SDCs and benches | 041 |
| partition timing, both modes, SS, TT, FF | no negative slack, hold at FF at least 10 ps | setup +23.5 ps (SS), hold +15.5 ps (FF) | 041 |
| top timing, both modes, SS, TT, FF | no negative slack, hold at FF at least 10 ps | setup +26.8 ps (SS), hold +12.7 ps (FF) | 041 |
| flat timing across both levels, every endpoint | no negative slack, hold at FF at least 10 ps | setup +18.4 ps (func SS, `fec_valid`), hold +12.7 ps (func FF), +14.0 ps (shift FF) | 041 |
| FEC and framer ports at the forwarded clocks' pins | no negative slack at 0.45 and 0.40 ns | setup +62.0 ps (SS), hold +31.8 ps (FF) | 041 |
| bench | the locked bench on RTL and final netlists at 0.8 ns, on RTL at 1.0 ns | sign-off bench 14 and 17 runs, gate-level 22 and 24 runs pass; `tb/run.sh all +period_ns=1.0` 12 of 12 on the release's RTL | 041 |
| latency, derived worst case | at most 44 cycles | 43 cycles (table below) | 041 |
| latency, directed worst-case test | at most 44 cycles | 43 on the RTL at 0.8 and 1.0 ns and on the final netlists at 0.8 ns; release 1.2's RTL reads 45 and fails | 041 |
| throughput | 32 amplitudes per cycle | 32.0 | 041 |
| PLL grade (design review G-2) | `fb_div` 40 at 6.4 ns, 0.8 ns core | passes on RTL and on the final netlists | 041 |
| synchronizers into `clk_core` fed at their clock's rate | at least 1,000 years each at SS, 0.8 ns, bounding rates | three stages, 4.0e13 to 1.2e16 years each; `rst_core_n` keeps two stages, 100 years at 1 MHz | 041 |
| outlines | release 1.0's | 169.668 x 108.000 um and 419.364 x 447.660 um | 041 |
| partition utilization | 53% at floorplan, within 1 point | 53.41% at floorplan (54.20% routed) | 041 |
| hold buffers | at most 696 in the partition, 1,151 at the top | 486 and 733 | 041 |
| SLVT share | at most 32% of cells (planned under 10%) | 2.10% of the partition, 0.57% of the spine, 1.87% of the design | 041 |
| clock insertion and skew (`clk_core` from the PLL output) | at most 600 ps and 100 ps | 437.0 ps at SS, skew 54.2 ps over 21,800 registers | 041 |
| idle power | at most 15% of full load at 1.25 GHz | 2.38% (1.703 of 71.480 mW of standard cells at TT) | 041 |
| static drop, sign-off | partition 1%, top 2%, VDD_PLL 2%; G-4's 1.8% at the top | partition VDD 0.66%, VSS 0.78%; top VDD 1.61%, VSS 1.64%; VDD_PLL 1.44% | 041 |
| static drop, own estimate at 1.25 GHz | the same | partition 0.70%, 0.83%; top 1.70%, 1.73%; VDD_PLL 1.62% | 041 |
| coverage and mutants | sign-off's bars | partition lines and branches 100%, mutants 96.7% and 85%; top 99.0%, 96.9%, 96.7% and 85%; seeds 2 and 3 in run 039 | 041, 039 |
| DRC | no violation | none in three draws a level: 70 of the partition's 187 windows, 808 of the top's 1,890 | 041 |
| sign-off | SIGNOFF PASS of both levels, `make signoff` then `make release` | both, status 0 twice | 041 |

Latency, derived from the RTL row by row (*vitoria-dm specification*, section Latency and throughput) and measured:

| step | cycles | cumulative |
|---|---|---|
| rest of the block arrives (blocks 1, 3, 4 and 6) | 1 | 1 |
| input register, block assembly and capture, dispatch relay, block buffer | 4 | 5 |
| 20 positions, one amplitude per cycle | 20 | 25 |
| bank entry (3 stages), SRAM read, partial sum, accumulate with the early result valid | 6 | 31 |
| partition result register | 1 | 32 |
| packer take, wait for the word to fill, pack register, output register | 4 | 36 |
| slot wait after a gap | 4 | 40 |
| word wait beyond the fill (timeout) | 3 | 43 |

| measured | release 1.2 (run 038) | release 1.2.1 (run 041) |
|---|---|---|
| derived worst case | 45 (46 as then stated) | 43 |
| directed worst-case test | 45 (fails) | 43 |
| locked bench, workload / sustained / 2-bit indices | 41 / 40 / 43 | 39 / 38 / 41 |

The locked bench counts from the edge that samples the first amplitude, one cycle below the specification's
definition, which the directed test uses.

| against release 1.2 | release 1.2 (run 038) | release 1.2.1 (run 041) |
|---|---|---|
| derived worst-case latency | 45 cycles | 43 cycles |
| worst setup slack, partition / top / flat | +43.3 / +29.3 / +6.9 ps | +23.5 / +26.8 / +18.4 ps |
| worst hold slack at FF, partition / top / flat | +15.0 / +14.0 / +14.2 ps | +15.5 / +12.7 / +12.7 ps |
| hold buffers, partition | 568: scan hops 567, SRAM input 1 | 486: scan hops 485, SRAM input 1 |
| hold buffers, top | 1,137: partition pins 613, chip ports 379, scan hops 94, register to register 26, other 25 | 733: partition pins 256, chip ports 314, scan hops 111, register to register 27, other 25 |
| cells, partition / top (placed) | 12,627 / 18,114 | 12,822 / 17,926 |
| Vt mix (R / L / SL), partition | 94.2 / 5.8 / 0% | 92.3 / 5.6 / 2.1% |
| Vt mix (R / L / SL), top | 94.7 / 5.3 / 0% | 93.2 / 6.2 / 0.6% |
| standard-cell power at TT, full / idle | 72.873 / 1.636 mW (2.24%) | 71.480 / 1.703 mW (2.38%) |
| synchronizer MTBF, three-stage sources, each | 1.1 to 2.1 years (two stages) | 4.0e13 to 1.2e16 years |
| static drop, top VDD / VSS / VDD_PLL (sign-off) | 1.88 / 1.65 / 1.45% | 1.61 / 1.64 / 1.44% |
| static drop, top VDD (own estimate) | 1.99% | 1.70% |
| static drop, partition VDD / VSS | 0.72 / 0.76% | 0.66 / 0.78% |

Run 040 tells how the two cycles were taken back and the drop and hold closed, with the paths before and after and
the attempts that were dropped. Run 039 holds the coverage, the mutant draws and the proof.

## Status

Closed in release 1.2.1:

- the derived worst-case latency at 43 cycles, within the target of 44 (design review H-1): the partition adds the
  index in the cycle after its last accumulate and gives an early result valid with the length (I-2, I-1), and the
  spine counts the result at that early valid; a directed test at the ports reads 43 on the RTL and the final
  netlists, keeps release 1.2's 45 reproducible, and runs in CI on the RTL;
- third stages on every synchronizer into `clk_core` fed at its clock's rate, with the core reset asserted from the
  PLL synchronizer's second stage and released from its third (I-5); bring-up from all ones on the final netlist;
- the top's drop under G-4's 1.8% in sign-off and in the own estimate: the VDD_PLL feed drawn into the finished
  grid, M5 straps at the PLL halo's edges and M8 VDD tabs at the southern partitions' pins; the partition's VSS drop
  back under 1% with M5 straps beside the banks' edges without pins;
- the top's hold buffers at partition pins traced to the tree's skew bound (the partitions 40 to 60 ps after the
  spine relay registers that feed them) and reduced from 613 to 256 with a 30 ps bound;
- SLVT cells allowed where the partition's type count and index add need them, returned to LVT and RVT in the last
  ECO pass where the slack allows;
- coverage and three mutant draws at both levels on the new RTL, own tests of the new result stage, the `map_read`
  proof again (run 039); DRC draws with seeds 2 and 3 beside the release runs.

Open, weak or unchecked:

- release 1.3: the top's DRC draws with seeds 2 and 3, `make mtbf`, the own drop estimate and `make figures` were
  stopped when memory ran out and were not run again (run 042); the hold buffers are counted by name only;
- release 1.3: the spine groups have 18 cells, not the plan's 22, to keep the top's spares under 3%; the top's worst
  coverage is 39.96 um against 40 um; the rehearsals' patches name three gates of this base, so a rebuilt base needs
  them traced again; a `res_*` port register rebuilt on an RVT spare keeps almost no slack;
- the `rst_core_n` synchronizer keeps two stages (100 years at its counted 1 MHz rate, and so for all eight
  together); the path from the PLL synchronizer's second stage into the core reset is not counted by `make mtbf`
  (about 3e6 years, an estimate);
- the locked bench still checks the realignment handshake against 8 core and 12 register cycles, while the third
  acknowledge stage makes the RTL's bound 10 and 12; a case that reached the new bound would fail in the bench and
  not in the design (*vitoria-dm specification*, Realignment);
- the two-gap latency sweep and the take-delay search are exhaustive over their cases, not proofs on the RTL;
- part of the top's VDD drop gain rests on where sign-off draws each partition's current (the middle of its pins),
  so the gain in silicon is smaller (run 040);
- sign-off's top clock skew figure is the scan clock's across the `clk_core` and `clk_reg` trees in mode shift
  (144.8 ps, 96.5 ps in release 1.2); the specification's skew limit is read for `clk_core` from the PLL output;
- the partition's setup margin fell from +43.3 to +23.5 ps (the type count, 14 cells), and the index add rests on
  placement without its hold register; 166 hold buffers remain at partitions 0 and 1, whose pins are latest on their
  wire (run 040);
- the table-write rule does not hold in PLL bypass as written (a derived condition is stated, no test), and the
  `ERROR[2]` margin of 15 ns rests on one core period taken from the earlier 16 ns;
- `res_index` and `res_length` are not defined at the partition's ports after a core reset, so two mutants there stay
  argued; no test drives a PLL lock loss; fifteen survivors stand on written arguments and the `map_read` proof's
  one-cycle-reset case is undecided (run 039);
- the FEC capture registers were not clocked before the mean (run 037), so the FEC inputs keep 312 hold buffers;
- mode shift assumes that the tester changes the functional inputs at least 100 ps after the scan clock, and the
  reference is timed at the bench's 5.12 ns in mode func, shorter than the chip's 6.4 ns;
- DRC reads three draws of windows at each level, not the whole die;
- sign-off adds the specification's SRAM and PLL power to their Liberty power, so its power and drop count them
  twice; the SRAM views are typical only; the top's shift model has no TT corner;
- the own mutant tests run in the four-state simulator, in CI but outside sign-off's bench.

## Using the repository

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation,
equivalence), OpenROAD, KLayout, Verilator, ngspice and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the checks run on every landing (the test command that `.ci/run` calls) |
| `make partition` | dm_partition from RTL to GDS through the post-route ECO, and its timing views |
| `make top-gds` | vitoria_dm from RTL to GDS with the eight partition copies (`make top` stops at placement and the picture) |
| `make signoff` | a release from a clean checkout: both levels from RTL to GDS, `signoff run --record` on the partition and the top, the project's own checks and targets of both, the worst-case latency and PLL grade tests on the final netlists, the drop maps and the hand-off folder; the commit it started from goes to `build/signoff.source` and its status to `build/signoff.status` |
| `make release` | after `make signoff` has ended with status 0 on the same commit and build, `signoff run --release` on the partition and the top |
| `make checks`, `make targets` | the own checks (scan shift, four-state reset from an unknown start, from all ones and all zeros and with the realignment request held high, reset length) and targets (utilization, floorplan, SLVT, scan, flat timing of both levels in both modes, forwarded clocks, clock tree, idle power) on the final layouts |
| `make handoff` | `build/handoff/` with GDS, LEF, Liberty of both modes, netlists, SPEF, SDC, budgets, PLL views, flat timing, IR reports and drop maps, and a manifest that names the commit `make signoff` started from |
| `make grade-pll`, `make grade-pll-gates`, `make grade-pll-faults` | the PLL grade test (design review G-2) at the real 6.4 ns reference on the RTL, on the final netlists, and on three faulty copies of the RTL that it must catch |
| `make latency-worst`, `make latency-worst-gates`, `make latency-worst-release`, `make latency-take-delay` | the directed worst-case latency test at the ports (design review H-1) on the RTL at 0.8 and 1.0 ns, on the final netlists at 0.8 ns, and on release 1.2's RTL, which it must fail at 45 cycles; and the exhaustive search of the packer's take delay that the derived worst case rests on |
| `make mutant-tests`, `make mutant-test-draw` | the own tests of the mutants that the locked bench does not catch, on the RTL and on each fault, which must fail (run in CI); one own bench on a sign-off draw's mutated design |
| `make proof-map-read`, `make proof-map-read-bad`, `make proofs` | the formal proof of the partition's `map_read` mutant and its bad mutant; fails on any result but the expected one |
| `make spares-partition`, `make spares-top`, `make spares-fault` | the spare cells of each level's final layout (`SPARES_STAGE=5_place` for the placement): their share of the cells, the worst distance from a row position to a spare logic group, and each register of the register port, PLL control, realignment handshake and synchronizers against the nearest spare flip-flop of its clock and kind (synchronizer stages of any DFFHQN size and threshold by family, served by `DFFHQNx1_ASAP7_75t_R` spares), with the spare list for the hand-off; and the check on a copy without one spare group, which must fail. Two such demonstrations are kept: `make spares-fault` removes the partition's logic group whose loss is worst and must fail coverage, and `make spares-fault SPARES_FAULT_LEVEL=top SPARES_FAULT_GROUP=f04 SPARES_FAULT_CHECK=registers` removes the top's `clk_ref` flip-flop group beside the PLL control and must fail the register check (the group table of `make spares-top` gives each group's clock) |
| `make eco-NAME`, `make eco-checks-NAME`, `make eco-open-chain-fails` | a metal-only change from the patch in `eco/NAME/` on the level's final database, the scan shift and four-state reset checks on its netlist, and the patch that leaves a chain open at a spare, which the scan shift check must fail |
| `make id-ties` | the 32 ID tie pairs of the top's final netlist: each bit on the cell of its value, the other cell open |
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
| `tests/` | the four-state reset bench, the PLL grade test, the worst-case latency test, the own mutant tests |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage and level, driven by the Makefile, with the clock offsets, the post-route ECO and extraction in `flow/common/` |
| `scripts/` | the project's own checks and targets, MTBF, drop estimate and maps, proofs, figures, DRC window count and the hand-off |
| `signoff/`, `designs/` | sign-off configurations and locked limits |
| `runs/` | `runs.csv`, `signoff.csv` and a record of each run that decided something |
