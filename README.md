# vitoria-dm

vitoria-dm is the multiset-partition distribution dematcher of an 800G coherent receiver DSP. It takes 32 two-bit
amplitudes per cycle from the FEC decoder, cuts them into blocks of 20, ranks each block among the sequences of its
composition in one of eight hardened partitions (four ranking engines and six SRAMs each), adds the offset of the
composition's class and packs the indices into 64-bit words for the client framer. It runs at 1.0 GHz on ASAP7 from a
PLL at the centre of its spine.

![vitoria_dm routed](doc/images/vitoria_dm_routed.png)

**Release 1.1.1** is commit `5d2f954`, signed off by run 034: on a fresh clone with an empty build folder and an empty
home, `make signoff` and then `make release` each ended with status 0, with **SIGNOFF PASS** on the partition and the
changed top in both (`make signoff` 28 and 31 checks, release runs 29 and 32). Its layouts are release 1.1's: the
rebuilt DEFs have the same SHA-256 checksums (partition `764929b2...`, 1.0 top `4a05532c...`, changed top
`7f09d105...`). Over release 1.1 it measures the changed top's idle power, adds tests for the surviving mutants of a
second draw, sees the gate-level E-2 check fail on a faulty netlist, states three loose points of the interface, and
makes `make signoff` sign off exactly the two configurations of the release. The commits after `5d2f954` add records,
figures, proofs, a fix of the DRC window count and text, and tests for two survivors of a third mutant draw in the
bench patch (run 035), which came after release 1.1.1's sign-off.

**Release 1.1** is commit `b4d9561` (runs 028 and 029): release 1.0 with the frame realignment flag `ERROR[3]` and `ID`
0x444D_0101, made as an ECO on the final routed database of the 1.0 top. Its release runs passed, but its `make
signoff` ended with status 1 (both tops lost `drc` to a full disk) and the 1.0 top's release run was stopped. To
build it, check out `b4d9561` and run `make signoff` and `make release`.

**Release 1.0** is commit `3e3241f`, signed off by run 027. To build it, check out `3e3241f` and run `make signoff`
there. Its sources are unchanged in the later releases, so `make signoff` on this commit rebuilds its layouts with
release 1.0's DEF checksums before the ECO reads them, and `make signoff-1.0` then signs off the 1.0 top on the same
build. The items that the runs leave open or unchecked are listed under Status.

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

### Release 1.1.1

Figures come from run 034: `make signoff` and then `make release` on a fresh clone of commit `5d2f954`. The changed
top's sign-off configuration is `signoff/vitoria_dm_realign.toml`, with the locked limits of `vitoria_dm`, a frozen
table whose start is the final 1.0 top, the patched bench and the goals of the ECO. Its layout is the ECO of run 028,
rebuilt byte for byte. The partition is that of release 1.0.

| ECO target | limit | measured | run |
|---|---|---|---|
| cells added | at most 100 | 34 (8 registers, 24 gates, 2 repair buffers) | 028, 034 |
| 1.0 cells moved | 0 | 0 | 034 |
| 1.0 cells removed or resized | at most 30, each listed | 4 removed (listed in the frozen table), 0 resized | 034 |
| nets rerouted | at most 1% of the 19,508 signal nets (195) | 83 | 034 |
| ports, pins, pin order, outline, M8 and M9 | unchanged | 0 changes of each (sign-off `frozen`); the partition GDS is the 1.0 one | 034 |
| top timing, SS and FF, both modes | no negative slack, hold at FF at least 10 ps | setup +55.3 ps, hold +12.3 ps | 034 |
| flat timing across both levels | no negative slack, hold at FF at least 10 ps | setup +37.5 ps, hold +12.7 ps (func); +656.3 ps, +12.7 ps (shift) | 034 |
| clock insertion and skew over every register | at most 600 ps and 100 ps | insertion 460.6 ps at SS, skew 65.8 ps over 20,655 `clk_core` registers; the new registers arrive 12.1 to 19.5 ps before their clock's mean (`clk_core`) or 3.3 to 5.9 ps after it (`clk_reg`), inside each clock's spread | 034 |
| 1.0 databases | rebuilt with release 1.0's DEF checksums | both checksums equal | 034 |
| sign-off | SIGNOFF PASS of the partition and the changed top, `make signoff` then `make release`, each with status 0 | `make signoff` status 0: SIGNOFF PASS (28, 31 checks); `make release` status 0: SIGNOFF PASS (29, 32 checks) | 034 |

| target of the specification, changed top | limit | measured | run |
|---|---|---|---|
| throughput and latency | 32 amplitudes per cycle, at most 44 cycles | 32.0, 39 (38 sustained, 41 with 2-bit indices) | 034 |
| realignment to `ERROR[3]` reading 1 | within 21.0 ns at 1 GHz, 27.4 ns in bypass | earliest 1 read at 16.4 ns and 23.0 ns over 199 realignments | 034, bench `test=realign` |
| static IR drop, top | 2% of VDD, 2% of VDD_PLL | VDD 1.46%, VSS 1.38%, VDD_PLL 1.40% | 034 |
| idle standard-cell power | at most 15% of full load | 2.73% (1.456 of 53.307 mW at TT, on the final netlists' simulated activity) | 034 |
| FEC and framer ports at the forwarded clocks' pins | no negative slack | setup +110.3 ps (SS), hold +60.9 ps (FF) | 034 |
| top Liberty against flat timing, both modes | within the hand-off check's 5 ps | func 2.0 ps, shift 2.8 ps | 034 |
| scan | every chain shifts | 16 chains of 1,305 to 1,307 stages, all shifted on the final netlist | 034 |
| coverage and mutants | sign-off bars | lines 98.9%, branches 96.7%; sign-off's draw 100% of all and of control | 034 |
| DRC | no violation | none in any draw; 1,107 of the top's 1,890 windows and 115 of the partition's 187 read over several draws | 034 |

The figures that plan the next release (hold repair by stage and cause, setup slack and the first failing period of
each level, power by group and clock gate enables, cells by kind and the Vt mix) are in run 033, read from these
layouts with `make figures`.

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
  synchronizer first stages fed from `rst_core_n`, `rst_reg_n` and `u_pll/lock` by their `set_max_delay` bounds);
- release 1.1: the realignment flag in the specification and interface, the RTL, bench and model patches, the ECO on
  the final 1.0 top with its cells placed and clocked from leaves of the 1.0 tree and stitched into spine chains,
  the changed top's own checks (scan shift, four-state reset on the patched RTL and from all ones on the final netlist,
  flat and port timing, clock with the new registers listed, IR, power), and its views in the hand-off folder
  (runs 028, 029);
- the top's Liberty models of mode `shift` at SS and FF, within 2.8 ps of flat timing; `make release`; the top's scan
  shift on the final netlist;
- release 1.1.1 (run 034): `make signoff` signs off the partition and the changed top after checking the rebuilt 1.0
  layouts against release 1.0's checksums, writes its status for `make release`, which starts only after status 0
  on the same commit; both ended with status 0 on a fresh clone, with pinned job counts (15 cores) and a measured
  peak of 32.8 GB;
- the changed top's idle power, 2.73% of full load, once the gate-level power bench builds (runs 030, 034);
- tests at the ports for three of the five seed-2 survivors (the PLL control's bypass value, the register port's PLL
  toggle, the dispatch's in-flight count), each written from the interface's tables (run 030);
- the gate-level E-2 check (`make reset-ones-realign`) fails on a netlist built without the core-in-reset mask and
  passes on the release netlist (run 031);
- the interface states the three points that the bench used to follow without a text: bit 3 when a set meets a
  clearing write, `ERROR` bits 31:4, and the end of the realignment window before a core reset (run 030);
- the partition's `map_read` mutant (sign-off mutant 91) proved equal to the design at the partition's ports for
  all time under the spine's reset of 16 cycles or more, by k-induction (`make proof-map-read`, run 032);
- drop maps of the changed top (`make ir-maps-realign`, `doc/images/vitoria_dm_realign_ir_vdd*.png`);
- tests at the ports for two of the seed-3 survivors (a count write reaching a second bank, the test clock inverted
  in the core clock mux), in the bench patch after the release commit, with every bench, coverage, gate-level and
  mutant run passing on it (run 035).

Open, weak or unchecked:

- DRC reads the windows that the sign-off command draws, not the whole die. On the final layouts of release 1.1.1 (run
  034), every draw passed with no violation: 1,107 of the changed top's 1,890 windows over the default draw and `--seed
  2` to `5`, and 115 of the partition's 187 over the default draw and `--seed 2` to `13`;
- mutants: of sign-off's default draw every mutant is caught at both levels. Further draws on the patched design leave
  survivors: 92 and 104 of the seed-2 draw, argued in *vitoria-dm design review* (run 030), and 92 and 93 of the seed-3
  draw (run 035), where tests now catch 5 and 18; all four stand without a proof;
- the `map_read` proof covers the RTL from an all-zero power-up with the spine's reset; the one-cycle reset, where the
  mutant shows inside the partition, is not told apart by the solver (a bounded search timed out at step 18), and gate
  level is not covered (run 032);
- the check of every partition reset's length runs under `tb/run.sh` and `make reset-length`, not in sign-off's
  bench, which may not reach inside the design;
- the hold repair after the clock tree is still the stock one, at about two buffers an endpoint (runs 025, 033);
- sign-off adds the specification's SRAM and PLL power on top of their Liberty power, so its `power_mw` (266.2 mW)
  and the IR figures count 69.6 mW of SRAM power and 2.8 mW of PLL power twice (runs 021, 022);
- the idle target leaves about 6% of pins unannotated (SRAM and partition outputs), and counts no glitch power;
- the SRAM views are typical only; the top's shift model has no TT corner, and the forwarded clocks' falling-edge
  arcs in it are not compared with flat timing;
- the bench keeps `scan_en` low in test mode, and its assertions are off until reset has acted;
- the ECO's solver proves the reused nets and the registers of the two changed modules only; elsewhere the signature
  comparison stands, and sign-off's `equiv` (passed) proves the whole netlist (run 028);
- two faults of the new logic pass the bench, since no port shows them: an acknowledge raised while the core is in
  reset (only metastability could order the two synchronizers so), and a lost reset of `realign_ack`, which clears
  itself two cycles after the reset inside the window that the interface leaves open;
- the hand-off manifest of run 034 names commit `5d2f954-dirty`, because the `--record` runs rewrite
  `runs/signoff.csv` in the clone before the hand-off is written; that file is the only change, committed after the
  run;
- the 1.0 top was not signed off again in run 034 (`make signoff-1.0`); its layout equals release 1.0's by checksum,
  whose release run passed (run 027).

## Using the repository

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis, layout, simulation,
equivalence), OpenROAD, KLayout, Verilator and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts.

| command | what it does |
|---|---|
| `bash scripts/ci.sh` | the checks run on every landing (the test command that `.ci/run` calls) |
| `make partition` | dm_partition from RTL to GDS through the post-route ECO, and its timing views |
| `make top-gds` | vitoria_dm from RTL to GDS with the eight partition copies (`make top` stops at placement and the picture) |
| `make eco-source` | the release 1.1 and 1.1.1 copy of the RTL, bench and model with the patches of `eco/` applied, in `build/eco/source/` |
| `make eco-gds` | the release 1.1 top: the patched RTL synthesized, the ECO on the final 1.0 top, its GDS with the partition merged in |
| `make signoff` | release 1.1.1 from a clean checkout: the 1.0 layouts rebuilt and checked against release 1.0's DEF checksums, the ECO, `signoff run` on the partition and the changed top, the project's own checks of both, the drop maps and the hand-off folder; its status goes to `build/signoff.status` |
| `make release` | after `make signoff` has ended with status 0 on the same commit and build, `signoff run --release` on the partition and the changed top |
| `make signoff-1.0` | after `make signoff` on the same build, the 1.0 top's `signoff run`, own checks, targets and drop maps |
| `make handoff` | `build/handoff/` with GDS, LEF, Liberty of both modes, netlists, SPEF, SDC, budgets, PLL views, flat timing, IR reports and drop maps of release 1.1, and a manifest that gives each file's release; `HANDOFF_RELEASES="1.0 1.1"` adds the 1.0 top |
| `make reset-ones-realign` | the changed top's reset check on the final netlist, from all ones, all zeros and with the realignment request held high |
| `make figures` | after `make signoff`, the tables of run 033 (cells by kind, hold buffers by cause, setup slack, power by group) in `build/figures/` |
| `make proof-map-read`, `make proofs` | the formal proof of the partition's `map_read` mutant (`MAP_READ_TASK` picks the task); fails on any result but the expected one |
| `klayout -zz -r scripts/drc_windows.py -rd dirs="RUN/drc ..."` | distinct DRC windows read by one or more sign-off runs |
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
