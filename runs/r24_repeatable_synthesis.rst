.. ----------------------------------------------------------------------
.. r24_repeatable_synthesis.rst -- same netlist and placement on every run
.. ----------------------------------------------------------------------

=====================================================
r24 Repeatable synthesis and placement
=====================================================

Run r22 found that two syntheses of one RTL differ only in the
generated ``_N_`` names, and that placed slack follows the names
(-10.1 to -97.9 ps for the frozen RTL). This record shows the fix on
the RTL of commit 01227c6 (LANES = 4, the ten-unit SINR search and the
projection with eight pre-twiddle elements), in build folders of their
own, with the flow of commit 55cc458.

Diagnosis
=========

The design was written out after every step of ``flow/synth.tcl`` in
two runs started side by side. The dumps were equal up to and including
ABC and differed from the first ``splitnets`` on, in the order of the
bit wires that it creates. ``rename -enumerate`` then numbers cells and
wires in that order. The same steps run from a saved copy in a fresh
process gave equal results twice, and two runs with Yosys on one thread
still differed, so the order follows the process's memory layout, not
the thread count. This is inferred from the dumps; Yosys itself was not
traced.

Fix
===

Commit 7d08bf9 runs ``sort`` after each ``splitnets``, so the renaming
sees the design in name order. Commit d643881 takes every stage's
thread count from make's ``THREADS``: ``YOSYS_MAX_THREADS``, slang's
``--threads``, ``set_thread_count`` in every OpenROAD stage, and the
routing stages no longer carry their own twelve threads.

Result
======

Two syntheses (``make synth THREADS=2``) started side by side wrote
netlists with the same SHA-256 (``4476f11797d96058...``, 1,176,110
lines), and the synthesis inside ``make flow-place THREADS=8`` wrote the
same file again. Two placements of that netlist on four threads, one
after the other, wrote equal databases at every stage through global
placement:

.. table::

   ==========================  ============  ============
   Figure                      Run a         Run b
   ==========================  ============  ============
   Netlist SHA-256 (first 16)  4476f117...   4476f117...
   Placed database SHA-256     2801be07...   2801be07...
   Placed WNS at SS            -63.9 ps      -63.9 ps
   Placed TNS at SS            -2068.8 ps    -2068.8 ps
   Placement run time          3:36          3:46
   ==========================  ============  ============

The detailed placement of the same chain on eight threads gave
-66.0 ps and -2.388 ns (worst path in the u_proj lanes), against the
trial-netlist bar of -58 ps; that RTL has since been replaced (r23).

Tree and global route of the same chain
=======================================

The clock tree and global route stages of commit 55cc458 ran on that
placement on four threads, as a check of the changed stage scripts:

.. code-block:: text

   stage                        cts
   cells                        217475
   hold_buffers                 17219
   skew_clk_slow                39.4 ps (630.6 to 670.0)
   run_time                     24:02.21
   peak_memory                  4.6 GB

   stage                        global_route
   setup_wns_slow               -184.8 ps
   hold_wns_fast                -26.7 ps
   overflow                     0
   wire_length_um               1754291
   branch_spread_after          slow 53.0 ps (615.3 to 668.4), fast 45.7 ps (397.1 to 442.9)
   run_time                     15:52.46
   peak_memory                  6.4 GB

Both stages ran to the end with the pinned thread count. The tree stage
added 17,219 hold buffers, which is most of its growth from 184,000 to
217,000 cells; that count is the next thing to read on the revised RTL.

Not run
=======

The detailed route now runs to convergence by default and reports its
peak memory (commit 2cb5bb4), and the ECO stage repairs in one process
and routes in another (commit 202053a), with the names stage reading
its output. Neither has been run yet; both were checked only for Tcl
syntax and with ``make -n``. The gcell split of the detailed route is
still 2, from r13's memory figures at 240,000 cells, until a detailed
route of the revised RTL measures it.
