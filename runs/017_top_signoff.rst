=========================
017: top whole sign-off
=========================

The whole sign-off of ``vitoria_dm`` ran on the routed top of commit ``e68512b`` with the partition of run 015. It
passed every check but four. Three of them were fixed and rerun alone on the same layout; ``record`` stays open until a
whole run with ``--record``.

==========  ==========================================================  ======================================
Check       Cause in run 017                                            Rerun
==========  ==========================================================  ======================================
design      the design description did not list ``dm_partition``       PASS (``--only levels,design``)
            among its macros
gatesim     ``test=test_mode`` shifted the chains with ``scan_en`` high  PASS, 22 of 22 (``--only gatesim``)
            and judged the shifted data; the run now keeps it low
levels      judged before the partition's run 015 had finished          PASS (``--only levels,design``)
record      no row of the top in ``runs/signoff.csv``                   open
==========  ==========================================================  ======================================

Report lines of run 017::

    setup_slack_func_SS_ns 0.049112    hold_slack_func_FF_ns 0.002513
    drop/VDD      0.43843 % (at most 2)
    drop/VDD_PLL  1.4024 % (at most 2), 9.82 mV at u_pll
    drc_violations 0, router_violations 0, clock_latency_ns 0.515, clock_skew_ns 0.063
    coverage 98.7% of lines, 96.4% of branches; mutants 100% and 100% of control

Hold at the fast corner keeps only 2.5 ps, on the table relay into ``u_partition0``, so a later change of the
partition views needs the top's hold repair again. DRC ran on the windows the command drew, not on the whole die.
