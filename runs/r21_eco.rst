.. ----------------------------------------------------------------------
.. r21_eco.rst -- the ECO stage on the routed database of r19
.. ----------------------------------------------------------------------

=====================================================
r21 ECO stage on the routed database of r19
=====================================================

The ECO stage (``flow/eco.tcl``) ran for the first time, on the detailed
route of r19 (RTL of commit 02a88c3), in a build folder of its own. It
repairs on the routed parasitics with both corners loaded, legalizes
only the new and changed cells, and runs the detailed router's
iteration 0 on the nets that lost their wires.

Repair
======

Every attempt repeated the same repair, from the SPEF that the stage
writes and reads back for each corner:

.. code-block:: text

   routed: setup -145.6 ps at SS, hold -59.2 ps at FF
   [INFO RSZ-0034] Found 286 slew violations.
   [INFO RSZ-0039] Resized 59 instances.
   [INFO RSZ-0038] Inserted 330 buffers in 286 nets.
   [INFO RSZ-0094] Found 64 endpoints with setup violations.
       final |       0 |      69 |        0 |      1 |     3 |    +0.0% |    0.301 |   -75491.4 |        0.0 |      0 | u_proj.g_element\[3\].u_element.g_twiddle.s4_low_im$_DFF_P_/D
   [INFO RSZ-0046] Found 781 endpoints with hold violations.
       final |       0 |     401 |            0 |    +0.2% |   5.045 |   0.000 | u_cap.u_ram_pol1.u_macro/wd_in[121]
   eco: 1257 cells new or changed, 0 nets to reroute

The setup repair resized 69 cells (23 up, 45 to a faster threshold
voltage), cloned one and swapped pins on three, and ended at +0.3 ps;
hold repair put in 401 buffers and ended at +5.0 ps. These are the
flow's own figures before the nets are routed again. The count of nets
to reroute was 0 because the router's incremental end had already
taken the wires off the nets that the repair touched; the line counts
only wires that the stage removes itself.

Memory
======

.. code-block:: text

   [ERROR DRT-1231] Pin u_acc.delay_value\[0\]\[166\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_trk.u_grid_3.read_data\[19\]$_DFF_P_/SI does not have access point
       Completing 10% with 0 violations.
       elapsed time = 00:02:39, memory = 40543.13 (MB).
   Out of memory: Killed process 24355 (openroad.bin) total-vm:58055136kB, anon-rss:48970032kB

The first attempt ran beside the sign-off run of r19 and was killed
for memory at 38.3 GB, at the start of the router's iteration. The
second ran alone on twelve threads and was killed at 49.0 GB, 10% into
the iteration (40.5 GB at 10%). A third ran alone with the router on
eight threads and was killed the same way (39.4 GB at 10%, 49.0 GB when
killed), so the router's memory here does not follow its thread count.
With every net already routed, the router holds about 39 GB at 10% of
its iteration, against the detailed route stage's 28.9 GB at the same
point on a design without wires; about 6 GB of it is the resizer's
timing of the same session (12.0 GB when the router started, against
5.7 GB in the detailed route stage).

Result
======

The ECO stage has no routed database: its detailed route does not fit
the machine's 47 GB. The eight-thread setting of the third attempt was
not kept, and the stage stays out of the chain to the final database.
What was not tried: the router in a session of its own after the
repair is written, without the resizer's timing; a swap file, which
let an earlier detailed route pass 45 GB at the cost of speed.
