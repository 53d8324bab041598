..  ===========================================================================
..  model_checking.rst    Protocol model checking of the slice
..  ===========================================================================

=========================
Protocol model checking
=========================

1 Models
========

Two Murphi models stand in ``protocol/``. The message model holds up to
three chiplets, one or two lines, the ordered request channels, the memory
channel, fills, remote reads, notices with their epoch parity, walk starts
with their walks, and core and notice resets. A message that a state does not
expect is an error. The pipeline model holds the tag slot cycle by cycle at
one set. ``make model`` (``protocol/run.sh``) builds each configuration with
rumur, compiles it with ``-O2 -mcx16`` and runs it on four threads with a
limit of five minutes.

2 Results
=========

The table below gives the configurations of the message model that ran to an
end in the last run. Configurations marked as a counterexample switch one rule
back to an earlier form of the specification and must stop on the recorded
error.

=========================  ==================  ============  ======
Configuration              Expected            States        Time
=========================  ==================  ============  ======
epochs                     pass                7,507,234     83 s
joins                      pass                4,938,980     49 s
notice_reset               pass                4,167,762     41 s
core_reset                 pass                3,119,786     28 s
channels                   pass                84,402        1 s
shared_memory_channel      deadlock            52            0 s
joins_across_walk_start    stale data          (stopped)     --
clear_all_without_freeze   stale data          2,224,853     19 s
=========================  ==================  ============  ======

The configurations reset_clear_opens_none, walk_start_before_done and
reset_drops_requests and the pipeline model were not reached in that run,
which was cut at fifteen minutes in all, so their results are not claimed.

3 Findings
==========

The shared_memory_channel counterexample is the deadlock of two slices that
write each other's home lines when memory requests share the slice request
channel. It holds for the plan before the third outbound channel.

The joins_across_walk_start counterexample returns old data to a read that
joins a miss of the previous epoch. Marking every outstanding miss
deliver-only at walk start removes it.

The clear_all_without_freeze counterexample shows stale data when a clear-all
walk leaves the ending filter open. The model passes only when every walk
freezes that filter. The RTL freezes it only when it is trusted, so this
finding is open in the RTL.

The models also needed three system contracts, which the integration notes
state: walk start of the next epoch only after every slice has answered the
previous one, a core reset only when the slice is quiesced, and notices for a
slice whose notice domain is in reset counted as delivered.
