..  ===========================================================================
..  018_queue_depth_checks.rst    Queue depth checks at the ports
..  ===========================================================================

018 Queue depth checks at the ports
====================================

Two one-line faults of the RTL passed every test of CI on commit 8605211.
One refills the head of outbound request channel 0 or 2 from its queue only
while a push is marked certain, the other reads the status queue's
occupancy two entries too high. This record gives the checks that now catch
them and what was run. The RTL, the sign-off bench and the layout are
unchanged, so release 1.6 and its sign-off runs (run record 017) stand.

1 Faults
--------

The faults below were applied to scratch copies of the RTL, which are not
committed.

=====  ==================================  ==========================================================
Fault  Line                                Effect at the ports
=====  ==================================  ==========================================================
A      ``rtl/l2s_fab_out.sv`` line 217,    after a transfer on channel 0 or 2 whose queue holds
       ``valid_pop`` the AND of body and   another message, the port idles for a cycle, so a queued
       certain push instead of the OR      burst leaves one message every two cycles
B      ``rtl/l2s_rsp_queue.sv`` line 353,  with the response port held, 9 south WRITEs are granted
       2 added to ``status_count``         instead of 11, and a walk's DONE waits for a place
C      ``rtl/l2s_rsp_queue.sv`` line 251,  a walk's DONE is refused the twelfth status queue place
       ``done_accept`` limit lowered by
       one
=====  ==================================  ==========================================================

Fault C is not in the reported pair. It was tried because the first checks
of fault B showed that the old bench does not reach the DONE place either.

The sign-off bench passes on A and B. Its check with the response port held
bounds the requests accepted from above (at most 64), and the traffic of
that window is mostly READs, which the 8-entry data queue stops before the
ACK places run out (19 accepted on the current RTL and on fault B, 20 on
fault A). In its streams a push is always on its way, so a head is never
refilled from the body alone, and the property check's rate task allowed an
idle cycle after every transfer.

2 Checks
--------

The property check's rate task (every ready high) gains the assertion
no_gap: a message left in a queue at the end of a cycle, or pushed in it as
certain, must see a transfer in the next cycle. The existing reach task
shows that without the certain push the port may be idle. The interface,
section 3.2, now states the rule at the ports: with every ready high the
messages queued on one channel leave in consecutive cycles.

The sign-off bench is locked, so the port-level cases stand in a testbench
of their own, ``tb/l2s_queue_tb.sv``, which includes the sign-off bench's
environment unchanged and copies ten tasks and functions of its runs. ``make queues``
runs it, and ``make ci`` runs that target. Its cases are given in the
verification document, section 2.3: a queued burst of four WRITEs on channels
0 and 2, the 11 ACK places with the response port held, and a walk's DONE
behind eleven ACKs. An earlier form of the cases inside the sign-off bench's
backpressure run caught the same faults in the sign-off command's bench
check, but changed locked files and was not kept.

3 Results
---------

``make formal`` on the current module passed 13 of 13 tasks in 9 s. On the
copy with fault A the task rate failed::

    rate                                 FAIL          1 s  miss
        failed assertion fab_out_progress.\g_rate.no_gap at fab_out_progress.sv:443.11-443.55 step 3

``make queues`` at seed 1 gave the results below, each in about 0.4 s.

=======  ==========================================================================================
RTL      Key lines
=======  ==========================================================================================
current  ``case queued burst on channel 0: transfers at edges 0 1 2 3 after the ready rose``, the
         same on channel 2, ``11 of 16 WRITEs forwarded in 290 cycles``, ``11 remote READs hit,
         the first miss 295 cycles after the clear walk was sent``, ``BENCH PASS``
A        ``case 'queued burst on channel 0': 4 queued WRITEs transferred at edges 0 2 4 6 after
         the ready rose, expected 0 1 2 3 in slot order``, the same on channel 2, 2 errors
B        ``case 'ACK places with the response port held': 9 of 16 WRITEs forwarded with the
         response port held for 290 cycles (the first 9 in order), expected exactly the first
         11``, ``9 of 11 WRITEs forwarded behind the clear walk``, and the WAY_DISABLE line of C,
         3 errors
C        ``case 'walk DONE behind eleven ACKs': WAY_DISABLE behind a clear walk and 11 WRITEs not
         applied within 1270 cycles with the response port held``, 1 error
=======  ==========================================================================================

Seeds 2 to 20 pass on the current RTL and fail in the same way on each fault.
The runner was also seen to fail on a missing simulator, a missing file
list, a syntax error, its watchdog and a time-out.

``signoff lock`` passes, and the sign-off command's function checks
(``--only lock,design,bench,coverage,mutants``) are those of run record 017,
since the locked bench and the RTL are unchanged.

4 CI
----

``.ci/run`` from a clean clone of commit 5fec0d9 with an empty home and build
folder passed 9 of 9 steps in 368 s (function 182 s, formal 10 s, queues
under 1 s). The final documents commit f77da28 passed 9 of 9 in 376 s.

5 Not run and known limits
--------------------------

No whole sign-off run and no release run was made, since the RTL, the
sign-off bench and the layout are those of release 1.6. The sign-off
command's mutant draw does not see the new testbench, which runs one seed in
CI, and the new cases run on an idle slice. The case of the walk's DONE
applies the walk bound of the interface, stated with every ready high, to a
clear walk with the response port held, with 200 cycles of margin, and it
does not judge where the DONE falls among the ACKs. The property check still
covers ``l2s_fab_out`` alone, and nothing formal covers the status queue. The
verification document, section 3, lists these limits.
