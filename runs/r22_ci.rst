.. ----------------------------------------------------------------------
.. r22_ci.rst -- clean-clone CI run of the frozen RTL
.. ----------------------------------------------------------------------

======================================================
r22 Clean-clone CI run of commit 55def57
======================================================

``.ci/run`` ran on a fresh clone of commit 55def57 with an empty HOME
and an empty build folder, and passed all 15 steps in 31 minutes 33
seconds:

.. code-block:: text

   === model-test passed in 23 s
   === rtl-freeze passed in 0 s
   === rtl-freeze-rejects-bad-input passed in 0 s
   === cases-check passed in 17 s
   === unit passed in 283 s
   === four-state passed in 28 s
   === four-state-rejects-bad-input passed in 19 s
   === formal passed in 5 s
   === formal-rejects-bad-input passed in 4 s
   === function passed in 335 s
   === flow-place passed in 996 s
   === floorplan-check-rejects-bad-input passed in 1 s
   === own-checks-reject-bad-input passed in 18 s
   === scan-check-rejects-bad-input passed in 0 s
   === early passed in 163 s
   15 passed, 0 failed

Placement
=========

Synthesis gave 203,039 cells (35,066 flip-flops), as in r18, but the
netlist differs from r18's and r16's file by file (three different
checksums of ``synth/anemone_pmi.v`` for one RTL). The placement missed
the trial netlist's bar of -58 ps:

.. table::

   ==================  =========  =========  =========  =========
   Figure              r16        r18        r18        r22
   ==================  =========  =========  =========  =========
   Commit              02a88c3    f7bbf71    8ea493c    55def57
   Global place WNS    -37.2 ps   -47.2 ps   -4.2 ps    -92.4 ps
   Detail place WNS    -42.3 ps   -50.9 ps   -10.1 ps   -97.9 ps
   Detail place TNS    -0.125 ns  -0.132 ns  -0.014 ns  -4.063 ns
   ==================  =========  =========  =========  =========

The RTL and the placement stages are the same in all four; the stitch
stage of 55def57 adds the 16 scan output buffers after the global
placement, whose slack was already -92.4 ps. The worst path now lies in
the tracking unit, from ``u_trk.scan_value[47]`` to
``u_trk.second_value[6]``, twenty cells deep, with an INVx1 driving ten
loads at 237 ps of slew that the placement's repair left in place:

.. code-block:: text

       10   11.18   59.15   61.90  925.82 v u_trk._16023_/Y (BUFx2_ASAP7_75t_L)
       10   18.89  237.09  128.35 1054.17 ^ u_trk._16024_/Y (INVx1_ASAP7_75t_L)
       10   19.17  128.88   92.52 1146.70 ^ u_trk._16166_/Y (BUFx2_ASAP7_75t_L)
        1    0.65   34.62   55.62 1202.31 v u_trk._16169_/Y (AOI21x1_ASAP7_75t_R)
                                 1202.37   data arrival time
                                  -97.93   slack (VIOLATED)

So the placed slack of this RTL is not repeatable: four clean runs of
the same RTL and placement stages gave -10.1 to -97.9 ps, and only the
synthesis output is seen to differ between them; r11 recorded the same
spread on an older RTL.

Synthesis run twice at once from one checkout (``make synth`` in two
build folders) wrote logs that differ only in their paths and times,
and netlists that differ in 245,039 lines of ``diff``. With every
generated number of the form ``_N_`` replaced by one token, the two
netlists are equal line by line. The structure and its order are the
same; only the generated names of nets and cells differ, first in
u_seq (``_870_`` against ``_871_``). These names come from
``rename -enumerate -pattern _%_`` per unit in ``flow/synth.tcl``; since
the structure is the same, the order in which that pass meets the
private names must vary between runs (inferred, not traced inside
Yosys). The placement stages, which gave four results for one
structure, depend on the names. Not yet tried: names given in an order
that does not vary (for example sorted by the driving cell's
connections) before the netlist is written.

.. image:: r22_placement.png
