..  ===========================================================================
..  003_outbound_arbiter.rst    The north ready input into the arbiter
..  ===========================================================================

003 North ready input into the outbound arbiter
===============================================

The RTL of 05:18 placed with a setup WNS of -50.2 ps and a TNS of -160 ps at
SS, over the target of about -47 ps. Every failing endpoint started at the
input ``fab_out_ready``, which has the north budget of 470 ps::

    fab_out_ready[2] (in)                      475.5
    ... 17 gates: fire, pop, head_valid_next, eligible, candidates, round robin
    u_fab_out.out_vc_q[0]$_DFFE_PP_/D         928.3   required 878.1   slack -50.2
    u_fab_out.request_head_data_q[1][497]/D   881.0   required 875.4   slack  -5.6

1 Cause
-------

The arbiter chose the next channel from the queue heads as they stand after
this cycle's transfer, and the transfer depends on the live ready. About
17 gates lay behind a port that leaves the block some 400 ps.

2 Fix
-----

The path is the RTL's: the finding asks that the channel be chosen from
registered state, with the live ready only in the transfer test and the
pop enables. The layout was not changed for it. The next RTL, which moved
the arbiter's inputs, placed with a positive slack.

3 Results
---------

The table below gives the placed figures of the two RTL versions.

===========================  ==========  ==========
Figure                       05:18       05:25
===========================  ==========  ==========
Setup WNS at SS (ps)         -50.2       +19.8
Setup TNS at SS (ps)         -159.7      0
Hold WNS, ideal clocks (ps)  +32.7       +30.5
Cell and macro area (um2)    37,732      37,720
===========================  ==========  ==========

Hold is judged with ideal clocks only at this stage; the clock tree and hold
repair follow in later stages.
