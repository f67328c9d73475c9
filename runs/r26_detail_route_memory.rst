.. ----------------------------------------------------------------------
.. r26_detail_route_memory.rst -- detailed route on the global gcells
.. ----------------------------------------------------------------------

=====================================================
r26 Detailed route on the global router's gcells
=====================================================

The detailed route stage of commit b990bfd ran on the global route of
r25 (RTL of commit a83f1ad, 176,593 cells) in a scratch checkout whose
only change was ``detail_route_gcell_split 1``, so that the router
worked on the global router's own gcells (848 x 212) instead of the
half-pitch split that the flow keeps from r13. It ran with jemalloc, as
make runs it, and without an iteration cap, as a measurement of whether
the split is still needed at the revised size. Nothing else ran beside
it.

Runs
====

.. table::

   ========  ==========================  ===========  =========  ==============
   Threads   Reached                     Wall time    Peak RSS   End
   ========  ==========================  ===========  =========  ==============
   12        70% of iteration 0          22:09        49.0 GB    killed (OOM)
   6         90% of iteration 0          1:03:48      49.0 GB    killed (OOM)
   ========  ==========================  ===========  =========  ==============

The router's own lines of the six-thread run:

.. code-block:: text

   Completing 20% with 0 violations.
   elapsed time = 00:04:39, memory = 28703.93 (MB).
   Completing 50% with 12627 violations.
   elapsed time = 00:17:36, memory = 39437.71 (MB).
   Completing 70% with 24492 violations.
   elapsed time = 00:30:12, memory = 36486.19 (MB).
   Completing 90% with 33004 violations.
   elapsed time = 00:45:38, memory = 30500.06 (MB).
   Out of memory: Killed process 25596 (openroad.bin) ... anon-rss:49002448kB

Diagnosis
=========

The resident size swings between about 11 and 40 GB from one tenth of
the iteration to the next, and its peaks are nearly the same on six
threads as on twelve (39.4 and 39.5 GB at 50%), so the memory does not
follow the number of workers in flight. Halving the threads doubled the
time and did not lower the peak. On these gcells the first iteration
would take about 50 minutes on six threads, and it left about 33,000
violations at 90%, far fewer than the 240,000 of r19 on the split gcells
at 240,000 cells; that comparison mixes the two sizes.

Result
======

At 176,593 cells the detailed route does not fit in this machine's
48 GB on the global router's gcells, at six or twelve threads, so the
half-pitch split stays (``detail_route_gcell_split 2`` in
``flow/backend_settings.tcl``), and its memory at this size is still to
be measured. The flow was not changed by this run.

Not run
=======

The detailed route with the split at this size, and every stage after
it.
