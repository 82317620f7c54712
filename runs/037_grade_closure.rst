=====================================================
037: closing both levels at 0.8 ns (1.25 GHz grade)
=====================================================

Run
---

Release 1.1's sources on main (commit ``298d730``) with the constraints of the grade (``d079e0c``), built from RTL
to GDS at both levels again and again while the RTL, the constraints and the flow changed, each build read at its
post-route ECO (the per-corner timing of ``7_eco_ss.rpt`` and ``7_eco_ff.rpt``), at the hold buffers by stage
(``scripts/figures/cells.py``) and, where a cause was sought, at the hold buffers' endpoints by cause
(``make figures-timing-top-func-ff figures-timing-top-shift-ff``). Two sign-off runs of both levels on copies of the
build (the layouts of ``87e955c`` and ``7dc897d``) and the project's own checks and targets found what the flow's
own figures did not. The layouts are rebuilt in about 4 minutes for the partition and 4 for the top at 8 threads.

Logic depth, at placement
-------------------------

First placement at 0.8 ns with release 1.1's RTL, SS, ideal clocks:

=========  ========  ========  ==================================================================================
level      WNS ps    TNS ps    worst path
=========  ========  ========  ==================================================================================
partition  -52.9     -225.8    ``engine[3].u_engine.result_valid`` to ``res_index[25]`` (fanout 27, two FAx1, 13
                               cells), the result's index add
top        -21.1     -62.8     scan lockup latches of ``clk_reg`` into ``clk_core`` SI pins (half a cycle of an
                               unrelated clock); the spine's worst register path ``gen_queue`` to ``gen_queue``
                               (+19.0 ps)
=========  ========  ========  ==================================================================================

The RTL changes that followed, each with the path that called for it:

* partition: the bank entry registered in each engine at the edge that registers the bank port, so the bank address
  is a select of registers (run 033's 15-cell path from the engine into the banks, +4.9 ps into ``address_q`` at
  placement, now +66.6 ps); the finished engine's sum and carry held a cycle before the 40-bit index add, written as
  a six-level prefix adder (the path above, one cycle more on the block's path); the type count formed at the block
  buffer and the type index in three stages (``block_amp`` to the engine's count, -56.8 ps). Placed WNS +11.3 ps,
  TNS 0.
* spine: the packer's take loop with its feed-forward inputs (the next queues' heads, valid flags, lengths and pair
  sums) one cycle ahead and no register inside it (design review G-1; loop path from ``read_pointer`` to
  ``flush_pending``, 18 cells, +27.5 ps, now ``last_take`` to ``count``, 16 cells, +48.1 ps); a result counted in
  its queue one cycle after its write (one cycle more on the block's path), since an empty queue's next head came from
  the partitions' result pins with 186 ps of slack; a one-hot queue read pointer; each clock gate's enable
  registered beside its gate (enable paths from 327 to 473 ps with ideal clocks, which the gates' clock, 450 ps
  ahead, left failing; now 501 to 609 ps). Worst spine register path +31.2 ps at placement.

The bench passes at 0.8 ns and at 1.0 ns on both simulators, with 32 amplitudes per cycle and latencies of 41, 40
(sustained) and 43 cycles (2-bit indices), from 39, 38 and 41.

Hold repair by cause
--------------------

=====  ========================================================================  =========  ======  =================
step   change                                                                    partition  top     result
=====  ========================================================================  =========  ======  =================
1      release 1.1's flow at 0.8 ns (stock repair after the tree)                1,984      --      top: FEC inputs
                                                                                                    -89 ps setup
2      test clock muxes as AO22 cells (the consensus OA222 had two arcs a        1,984      1,829   top setup +26.9
       clock, 114 ps apart at FF from ``scan_clk``)
3      SRAM clock pins 30 to 55 ps before the registers' mean (a trunk of        633        1,829   partition setup
       their own)                                                                                   +59.1 ps
4      own path-by-path hold buffers at the tree stage instead of the stock      639        1,678
       repair
5      FEC capture registers on leaves of their own, 10 ps before the mean       --         --      FEC setup -18.8
                                                                                                    ps at SS: taken
                                                                                                    out
6      output ports buffered by the own repair; surplus hold buffers removed     594        1,330
       in the first ECO pass; spine scan hops ordered by clock gate
7      SRAM trunk at the leaves' centre (sign-off read 1.69% VSS drop beside     566        707
       the root buffer)
8      register port and FEC inputs held to 30 ps for mode shift                 568        2,028   FEC setup -131.6
                                                                                                    ps: taken out
9      mode shift's functional inputs held 100 ps past the scan clock (no        568        981
       register captures them while shifting); lockup hops bounded
=====  ========================================================================  =========  ======  =================

The limits are at most 696 in the partition and 1,151 at the top (half of release 1.1's 1,393 and 2,303).

What sign-off and the own checks found on the way
-------------------------------------------------

* ``power`` refused the top's workload, which runs ``clk_ref`` at 5.12 ns so that the PLL gives 0.8 ns with the
  reset dividers, against mode func's 6.4 ns. Mode func now times the reference at 5.12 ns, shorter than the chip's
  6.4 ns, so it covers it.
* ``constrained`` found the lockup hops between ``clk_core`` and ``clk_reg`` without a bound once their setup was
  left out; ``exceptions`` then found bounds written through the lockups' outputs matching no path. The bounds now
  run from the lockups of each domain to the other domain's flip-flops.
* ``slack`` read hold in mode shift at SS 4.4 ps short (``reg_addr[15]``), and the flat timing target read 2.0 ps at
  FF on ``fec_amp[21]``, where the flow read 12 ps: sign-off and the flat target count port budgets from each
  corner's own mean arrival. Holding those inputs to 30 ps took the FEC setup to -131.6 ps (step 8); the functional
  inputs now have a minimum of 100 ps in mode shift, a budget of the project's own test interface.
* ``ir`` read 1.69% on the partition's VSS at the SRAM clock trunk, beside the root buffer (step 7).
* The four-state reset check from an unknown start found a scan output unknown after reset: three of the
  partition's four chains ended on flip-flops without a reset. Each chain now ends on one with a reset.
