============================
016: own target checks
============================

``make -k targets`` ran the project's own checks on the routed partition of run 014 and the routed top of commit
``e68512b`` (the layout that passed ``--only slack`` in run 009). Every figure meets its limit. The flat timing check
still fails on its own rule that every endpoint is checked: seven synchronizer first stages are fed from pins without
a clock (``rst_core_n``, ``rst_reg_n``, ``u_pll/lock``), so the timer never evaluates the ``set_max_delay`` bound that
the constraints give them (three remain in mode shift). That stays pending.

==================================  =========================  ==========
Target                              Figure                     Limit
==================================  =========================  ==========
flat setup, func SS / FF            +23.7 ps / +284.3 ps       0
flat hold, func SS / FF             +35.2 ps / +10.6 ps        0
flat setup and hold, shift SS       +577.6 ps / +35.2 ps       0
clock insertion from u_pll/clk_out  454.1 ps SS, 332.2 ps TT   600 ps
clock skew                          55.0 ps SS, 45.4 ps TT     100 ps
partition utilization               54.27%                     53%
channels between rows               5.04 um                    10 um
SLVT share, whole design            0.00% of 127,830 cells     32%
PLL keep-out and obstruction        0 cells, 0 shapes          none
idle power ratio (TT)               2.36% (1.50 of 63.4 mW)    15%
scan chains                         4 x 548, 16 x 1,305        balanced
==================================  =========================  ==========

The worst flat setup path is the FEC input ``fec_amp[45]`` into ``u_input_capture``: in a flat run the port budget
counts from the mean clock arrival over every register, partitions included, which lies about 70 ps after the spine's
capture registers. The idle power ratio rests on register and clock gate activity from the RTL workload run, with the
combinational activity propagated by the timer, and leaves the SRAMs and the PLL out.
