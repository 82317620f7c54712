# vitoria-dm

vitoria-dm is the multiset-partition distribution dematcher of an 800G coherent receiver DSP. It takes 32 two-bit
amplitudes per cycle from the FEC decoder, cuts them into blocks of 20, ranks each block among the sequences of its
composition in one of eight hardened partitions (four ranking engines and six SRAMs each), adds the offset of the
composition's class and packs the indices into 64-bit words for the client framer. It runs at 1.0 GHz on ASAP7 from a
PLL at the centre of its spine.

![vitoria_dm routed](doc/images/vitoria_dm_routed.png)

Both levels reach **SIGNOFF PASS** from a clean checkout: `make signoff` on commit `5dfb74b` rebuilt both levels to
GDS, signed both off and passed every own check (run 019, exit status 0). The items that the runs leave open or
unchecked are listed under Status.

## Targets and results

Figures come from run 018: `make signoff` on a fresh clone of commit `0eee481` (RTL unchanged since the freeze at
`1ba5fd0`), which rebuilt both levels to GDS and ran the sign-off command and the project's own checks. Run 019
repeated it on `5dfb74b` with the same figures. `runs/` has each record. SRAM paths rest on typical-only views, so their timing, power and IR figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 amplitudes in per cycle | 32.0 (`FIGURE amplitudes_per_cycle`) | 018, bench `test=workload` |
| latency, block start to its last index bit | at most 44 cycles | 39 (38 sustained), 41 with 2-bit indices | 018, bench `test=workload`, `test=short` |
| partition utilization | 53% | 52.95% at floorplan, 54.27% routed | 018 |
| channels between partitions | at most 10 um | 5.04 um | 018 |
| clock insertion from the PLL pin | at most 600 ps | 454 ps at SS, 332 ps at TT | 018 |
| clock skew | at most 100 ps | 55 ps at SS | 018 |
| idle standard-cell power | at most 15% of full load | 2.36% (1.50 of 63.4 mW, TT) | 018 |
| SLVT share | at most 32% of cells | 0% | 018 |
| static IR drop, partition | 1% of VDD | 0.75% | 018 |
| static IR drop, top | 2% of VDD, 2% of VDD_PLL | VDD 1.47%, VSS 1.38%, VDD_PLL 1.40% | 018 |
| partition timing, SS and FF, 5% OCV | no negative slack | setup +104.4 ps, hold +9.6 ps | 018 |
| top timing, SS and FF, 5% OCV | no negative slack | setup +49.1 ps, hold +2.5 ps | 018 |
| flat timing across both levels | no negative slack | setup +23.7 ps, hold +10.6 ps; every endpoint checked | 018 |
| sign-off, dm_partition | SIGNOFF PASS | SIGNOFF PASS (27 checks) | 018 |
| sign-off, vitoria_dm | SIGNOFF PASS | SIGNOFF PASS (30 checks) | 018 |

## Status

The RTL is frozen at commit `1ba5fd0` (see the specification). Closed:

- every unit and macro at full size: eight partitions of four ranking engines and six SRAMs, the spine and the PLL
  views (LEF, Liberty for SS, TT and FF, and a checking simulation model);
- the testbench at both levels in both simulators, gate simulation on the synthesized and routed netlists of both
  levels, coverage (99.7% of the partition's lines, 99.4% of its branches; 98.7% and 96.4% at the top) and mutants
  (partition 100% of all and 95% of control, top 100% and 100%);
- both levels routed to GDS with scan chains and clock trees, and signed off from a clean checkout (runs 018 and 019);
- every target of the specification that the own scripts measure, flat timing with every endpoint checked (the seven
  synchronizer first stages fed from `rst_core_n`, `rst_reg_n` and `u_pll/lock` by their `set_max_delay` bounds).

`make signoff` at `0eee481` ended with exit status 2: both sign-off runs and every own check passed but the top's scan
shift, whose rule passed the partition's chain count as its chain list. Commit `5dfb74b` fixes the rule; on the same
build, the top's 16 chains then flushed on the placed and on the routed netlist, and `make signoff` on a fresh clone of
`5dfb74b` passed whole (run 019).

Open, weak or unchecked:

- the locked planned sizes are twice the specification's estimates (row `limits_cells` in `signoff/pending`); the size
  check passes;
- DRC ran on the windows that the sign-off command drew (378 of the top's 1890 by default, and 378 more with
  `--seed 2` in run 019), not on the whole die;
- the top keeps 2.5 ps of hold at FF, on the table relay into `u_partition0`; a later change of the partition views
  needs the top's hold repair again;
- one partition mutant survives (the lost reset of `map_read`): it shows only for a one-cycle partition reset, which
  the spine never gives (run 018 has the argument);
- the bench keeps `scan_en` low in test mode, and its assertions are off until reset has acted.

## Using the repository

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation,
equivalence), OpenROAD, KLayout, Verilator and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the checks run on every landing (the test command that `.ci/run` calls) |
| `make partition` | dm_partition from RTL to GDS and its timing views |
| `make top-gds` | vitoria_dm from RTL to GDS with the eight partition copies (`make top` stops at placement and the picture) |
| `make signoff` | both levels from a clean checkout, then `signoff run` on each level and the project's own scripts |
| `tb/run.sh TEST` | one testbench run (`tb/run.sh all` for every run, `--four-state` for the four-state simulator) |
| `PYTHONPATH=model python3 -m dm_model selftest --cases tests/cases` | the reference model's self-test |

`build/` holds every result and is never committed; a stage is redone when the content of its inputs changes.

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `partition/`, `spine/` |
| `views/` | PLL LEF and Liberty (generated by `views/pll/dm_pll_views.tcl`, `make pll-views`), PLL and SRAM simulation models |
| `model/`, `tests/cases/` | Python reference model and the table and vector files it generates |
| `tb/`, `tests/reset/` | self-checking testbench; four-state reset bench |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage and level, driven by the Makefile |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, reset, flat timing and the other targets) |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items |
| `runs/` | `runs.csv` and a record of each run that decided something |
