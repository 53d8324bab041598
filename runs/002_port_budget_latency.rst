..  ===========================================================================
..  002_port_budget_latency.rst    Clock latency at the ports in synthesis
..  ===========================================================================

002 Clock latency at the ports in synthesis
===========================================

The first synthesis of the full RTL (59,406 cells, 21,715 registers) missed
the core clock by 208 ps by the synthesis estimate. Its worst paths were
outputs of the north port, each charged with the whole estimated clock tree::

    Path from u_fab_out.out_vc_q[1]$_DFFE_PP_/QN to fab_out_data[234]: starts at 75.000,
    arrives at 297.481, is needed at 173.895, slack -123.586

1 Cause
-------

The port budgets count from the mean clock arrival at the registers, so the
depth of the tree cancels between a port and its register. Synthesis read
the delays on the real clock and counted them from the clock source: an
output lost the estimated tree (172 ps) and an input gained it.

2 Fix
-----

The synthesis script sets a clock latency of zero after it reads the
constraints, which tells synthesis that registers and ports share one
reference. The constraints themselves are unchanged, because sign-off and
the layout flow read them with the tree built.

3 Results
---------

The table below compares the synthesis estimate before and after the fix,
on the same RTL.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Estimated slack (ps)         -208        -21
Cells                        59,406      58,306
Cell and macro area (um2)    34,445      34,392
===========================  ==========  ==========

The placed slack of that RTL was -45.6 ps (TNS -674 ps). Its failing paths
were the input fab_out_ready into the outbound arbiter, the output mux behind
``u_fab_out.out_vc_q``, and the frozen filter's seed select in front of the
probe hash. These were handed to the RTL as findings.
