# vitoria-dm

vitoria-dm is the multiset-partition distribution dematcher of an 800G coherent receiver DSP. It takes 32 two-bit
amplitudes per cycle from the FEC decoder, cuts them into blocks of 20, ranks each block among the sequences of its
composition in one of eight hardened partitions (four ranking engines and six SRAMs each), adds the offset of the
composition's class and packs the indices into 64-bit words for the client framer. It runs at 1.0 GHz on ASAP7 from a
PLL at the centre of its spine.

![vitoria_dm routed](doc/images/vitoria_dm_routed.png)

The design is **not signed off**: the open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named, on commit `d6ee712` for the partition's sign-off (RTL unchanged since `1ba5fd0`)
and on the routed top of commit `e68512b`; `runs/` has each record. SRAM paths rest on typical-only views, so their
timing, power and IR figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 amplitudes in per cycle | 32.0 (`FIGURE amplitudes_per_cycle`) | bench `test=workload` |
| latency, block start to its last index bit | at most 44 cycles | 39 (38 sustained), 41 with 2-bit indices | bench `test=workload`, `test=short` |
| partition utilization | 53% | 52.95% at floorplan, 54.27% routed | 015 |
| channels between partitions | at most 10 um | 5.04 um | 016 |
| clock insertion from the PLL pin | at most 600 ps | 454 ps at SS, 332 ps at TT | 016 |
| clock skew | at most 100 ps | 55 ps at SS | 016 |
| idle standard-cell power | at most 15% of full load | 2.36% (1.50 of 63.4 mW, TT) | 016 |
| SLVT share | at most 32% of cells | 0% | 016 |
| static IR drop, partition | 1% of VDD | 0.75% | 015 |
| static IR drop, top | 2% of VDD, 2% of VDD_PLL | VDD 0.44%, VDD_PLL 1.40% | 017 |
| partition timing, SS and FF, 5% OCV | no negative slack | setup +104.4 ps, hold +9.6 ps | 015 |
| top timing, SS and FF, 5% OCV | no negative slack | setup +49.1 ps, hold +2.5 ps | 017 |
| flat timing across both levels | no negative slack | setup +23.7 ps, hold +10.6 ps; 7 endpoints unchecked | 016 |
| sign-off, dm_partition | SIGNOFF PASS | SIGNOFF PASS (27 checks) | 015 |
| sign-off, vitoria_dm | SIGNOFF PASS | not signed off: every check passes but `record` | 017 |

## Status

The RTL is frozen at commit `1ba5fd0` (see the specification). Closed:

- every unit and macro at full size: eight partitions of four ranking engines and six SRAMs, the spine and the PLL
  views (LEF, Liberty for SS, TT and FF, and a checking simulation model);
- the testbench at both levels in both simulators, gate simulation on the synthesized and routed netlists of both
  levels (the top's rerun of run 017), coverage (99.7% of the partition's lines, 99.4% of its branches) and mutants;
- both levels routed to GDS with scan chains and clock trees; dm_partition signed off (run 015);
- every target of the specification that the own scripts measure (run 016).

Open, each with its row in `signoff/pending`:

- the top's whole sign-off: every check passes in run 017 or in its reruns on the same layout (design, gatesim, levels),
  but `record` needs a whole run with `--record`;
- flat timing: slack is positive across both levels, but seven synchronizer first stages fed from unclocked pins are
  left unchecked by the timer, so the own flat timing check fails (row `flat_timing`);
- the locked planned sizes are twice the specification's estimates (row `limits_cells`); the size check passes.

Not run yet: `make signoff` from a clean checkout (the whole rebuild and both sign-off runs together), and DRC on the
windows that the sign-off command did not draw. `doc/design_review.rst` maps each review finding to its test.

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
