# vitoria-dm

vitoria-dm is the multiset-partition distribution dematcher of an 800G coherent receiver DSP. It takes 32 two-bit
amplitudes per cycle from the FEC decoder, cuts them into blocks of 20, ranks each block among the sequences of its
composition in one of eight hardened partitions (four ranking engines and six SRAMs each), adds the offset of the
composition's class and packs the indices into 64-bit words for the client framer. It runs at 1.0 GHz on ASAP7 from a
PLL at the centre of its spine.

![vitoria_dm routed](doc/images/vitoria_dm_routed.png)

**Release 1.0** is commit `3e3241f`. Run 027 signed it off: `make signoff` on a fresh clone with an empty build folder
rebuilt both levels to GDS and gave **SIGNOFF PASS** at both levels with every own check passing (exit status 0), and
`signoff run --release` then gave **SIGNOFF PASS** on each level. A first call of `make signoff` had asked for the
release flag, which sign-off refuses beside `--record`, so the call was repeated without it on the same build (run 027
has the details). The commits after `3e3241f` add only the run's records, figures, pictures and this text. The items
that the runs leave open or unchecked are listed under Status.

## Targets and results

Figures come from run 027: `make signoff` on a fresh clone of commit `3e3241f` with an empty build folder (RTL unchanged
since the freeze at `1ba5fd0`), which rebuilt both levels to GDS through the post-route ECO and ran the sign-off command
and the project's own checks, followed by `signoff run --release` on each level. `runs/` has each record. SRAM paths
rest on typical-only views, so their timing, power and IR figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 amplitudes in per cycle | 32.0 (`FIGURE amplitudes_per_cycle`) | 027, bench `test=workload` |
| latency, block start to its last index bit | at most 44 cycles | 39 (38 sustained), 41 with 2-bit indices | 027, bench `test=workload`, `test=short` |
| size | about 221,000 cells and 49 macros as placed (an estimate) | 125,210 placed cells (8 x 13,248 + 19,226) and 49 macros (48 SRAMs and the PLL) | 027 |
| partition outline | at most 18,400 um2 at 53% | 169.668 x 108.000 um, 18,324 um2 | 020, 027 |
| top outline | at most 188,000 um2 | 419.364 x 447.660 um, 187,732 um2 | 020, 027 |
| partition utilization | 53% | 52.95% at floorplan, 53.41% placed, 54.14% routed | 020, 027 |
| channels between partitions | at most 10 um | 5.04 um | 027 |
| clock insertion from the PLL pin | at most 600 ps | 460.6 ps at SS, 337.7 ps at TT | 027 |
| clock skew | at most 100 ps | 65.7 ps at SS | 027 |
| idle standard-cell power | at most 15% of full load | 2.72% (1.447 of 53.25 mW at TT, on the routed netlists' simulated activity) | 021, 027 |
| SLVT share | at most 32% of cells | 0% | 027 |
| static IR drop, partition | 1% of VDD | VDD 0.66%, VSS 0.72% | 022, 027 |
| static IR drop, top | 2% of VDD, 2% of VDD_PLL | VDD 1.46%, VSS 1.38%, VDD_PLL 1.40% | 022, 027 |
| partition timing, SS and FF, 5% OCV | no negative slack | setup +104.3 ps, hold +15.9 ps | 027 |
| top timing, SS and FF, 5% OCV | no negative slack | setup +55.3 ps, hold +12.3 ps | 027 |
| flat timing across both levels | no negative slack | setup +37.6 ps, hold +12.7 ps; every endpoint checked | 027 |
| FEC and framer ports at the forwarded clocks' pins | no negative slack at 0.45 ns and 0.40 ns | setup +110.3 ps, hold +60.9 ps | 023, 027 |
| sign-off, dm_partition | SIGNOFF PASS | SIGNOFF PASS (28 checks), release run SIGNOFF PASS (29 checks) | 027 |
| sign-off, vitoria_dm | SIGNOFF PASS | SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks) | 027 |

The specification's size is an estimate made before the RTL: it planned 26,000 cells a partition, while synthesis at
`ENGINES = 4` gives 10,748, because the count and class tables sit in the six SRAMs and each engine maps to about
2,000 cells, so the planned size is corrected to 11,000 a partition (the locked ceiling is twice that) and 13,000 for
the spine.

## Status

The RTL is frozen at commit `1ba5fd0` (see the specification). Closed:

- every unit and macro at full size: eight partitions of four ranking engines and six SRAMs, the spine and the PLL
  views (LEF, Liberty for SS, TT and FF, and a checking simulation model);
- the testbench at both levels in both simulators, gate simulation on the synthesized and routed netlists of both
  levels, coverage (99.7% of the partition's lines, 99.4% of its branches; 98.7% and 96.4% at the top) and mutants
  (partition 100% of all and 95% of control, top 100% and 100%);
- both levels routed to GDS with scan chains and clock trees, with the outline fixed at its freeze values (run 020);
- a post-route ECO stage at each level on sign-off's extraction, which brings hold at FF to 15.9 ps in the partition,
  12.3 ps at the top and 12.7 ps flat, with one delay buffer for each endpoint under its margin (run 025);
- the FEC and framer ports timed against `clk_fec` and `clk_dm` at their pins, with the forwarded clocks tapped level
  with their port registers (runs 023, 027);
- one method for power: the idle target now reads the activity of the routed netlists over the bench's marked
  windows, as sign-off's power check does (run 021);
- the traced top IR figure and drop maps of both levels (run 022);
- `make handoff`, which builds the views of both levels for chip integration (run 024, *vitoria-dm integration notes*);
- every target of the specification that the own scripts measure, flat timing with every endpoint checked (the seven
  synchronizer first stages fed from `rst_core_n`, `rst_reg_n` and `u_pll/lock` by their `set_max_delay` bounds).

Open, weak or unchecked:

- DRC reads the windows that the sign-off command draws, not the whole die. On the final layouts: 38 of the partition's 187 windows and 378 of the top's 1,890 (run 027; the release runs read the same
  windows, and run 019's second draw was on an earlier layout);
- one partition mutant survives (the lost reset of `map_read`): after a one-cycle partition reset it makes one extra
  class lookup but changes no output, and the spine always holds the partition reset for 16 cycles (run 026); no
  proof of the equivalence was completed;
- the check of every partition reset's length runs under `tb/run.sh` and `make reset-length`, not in sign-off's
  bench, which may not reach inside the design;
- the hold repair after the clock tree is still the stock one, at about two buffers an endpoint (run 025);
- sign-off adds the specification's SRAM and PLL power on top of their Liberty power, so its `power_mw` (266.2 mW)
  and the IR figures count 69.6 mW of SRAM power and 2.8 mW of PLL power twice (runs 021, 022);
- the idle target leaves about 6% of pins unannotated (SRAM and partition outputs), and counts no glitch power;
- the top's timing model covers mode `func` only; the SRAM views are typical only;
- the bench keeps `scan_en` low in test mode, and its assertions are off until reset has acted.

## Using the repository

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation,
equivalence), OpenROAD, KLayout, Verilator and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the checks run on every landing (the test command that `.ci/run` calls) |
| `make partition` | dm_partition from RTL to GDS through the post-route ECO, and its timing views |
| `make top-gds` | vitoria_dm from RTL to GDS with the eight partition copies (`make top` stops at placement and the picture) |
| `make eco-source` | the release 1.1 copy of the RTL, bench and model with the patches of `eco/` applied, in `build/eco/source/` |
| `make eco-gds` | the release 1.1 top: the patched RTL synthesized, the ECO on the final 1.0 top, its GDS with the partition merged in |
| `make signoff` | both levels of 1.0 and the changed top from a clean checkout, the 1.0 layouts checked against release 1.0's DEF checksums, `signoff run` on each configuration, the project's own scripts, the drop maps and the hand-off folder |
| `make release` | after `make signoff` on the same build, `signoff run --release` on every configuration |
| `make handoff` | `build/handoff/` with GDS, LEF, Liberty of both modes, netlists, SPEF, SDC, budgets, PLL views, flat timing and IR reports of both releases, and a manifest that gives each file's release |
| `tb/run.sh TEST` | one testbench run (`tb/run.sh all` for every run, `--four-state` for the four-state simulator) |
| `PYTHONPATH=model python3 -m dm_model selftest --cases tests/cases` | the reference model's self-test |

The release runs compare their figures with the record that `make signoff` writes to `runs/signoff.csv`. The 1.0
sources (`rtl/`, `tb/`, `model/`, `constraints/`, `flow/`) are those of release 1.0, so `make signoff` rebuilds the
1.0 layouts unchanged before the ECO reads them. To build release 1.0 alone, check out commit `3e3241f` and run
`make signoff` there.

`build/` holds every result and is never committed; a stage is redone when the content of its inputs changes.

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `partition/`, `spine/` |
| `views/` | PLL LEF and Liberty (generated by `views/pll/dm_pll_views.tcl`, `make pll-views`), PLL and SRAM simulation models |
| `model/`, `tests/cases/` | Python reference model and the table and vector files it generates |
| `tb/`, `tests/reset/` | self-checking testbench and the reset length check; four-state reset bench |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage and level, driven by the Makefile, with the ECO and extraction steps in `flow/common/` |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, reset, flat timing, ports and the other targets), drop maps, DRC window count and the hand-off |
| `eco/` | release 1.1: the RTL, bench and model patches, the cone patch, the ECO stages and release 1.0's DEF checksums |
| `signoff/`, `designs/` | sign-off configurations (`vitoria_dm_realign` for the changed top) and locked limits |
| `runs/` | `runs.csv` and a record of each run that decided something |
