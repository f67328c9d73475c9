.. ----------------------------------------------------------------------
.. r40_leaf_gate_lvt.rst -- leaf clock gates to LVT for clock pin slew
.. ----------------------------------------------------------------------

=========================================
r40 Leaf clock gates to LVT on r39's wires
=========================================

The whole sign-off run of r39 failed only on clock pin slew at TT: 28
register clock pins at 60.3 to 64.1 ps against 60 ps, below two RVT
ICGx5 leaf gate copies that the ECO stage had kept because no gate or
driver size held their registers inside the clock arrival window. The
LVT flavor of a gate has the same layout, so the threshold-swap stage
can change it on the routed wires with no route.

Change
======

The threshold-swap stage (commit 9d98567) now first swaps every RVT
clock gate whose sinks see more than 80 ps of slew at SS to its LVT
flavor. On r39's wires every sink over 57 ps at TT read 81 ps or more
at SS, so 80 ps at SS leaves about 3 ps at TT. The setup and hold swaps
follow as before and guard the paths of the swapped gates' registers.

Run
===

The stage ran on r39's ECO route in a build folder of its own
(``BUILD_DIR=<folder> THREADS=6 openroad -exit -no_init
flow/eco_vt.tcl``), followed by the names and final stages the same way
(no GDS):

.. code-block:: text

   eco_vt: leaf gate u_cap.g_register[3].u_slot.u_gate.u_cell ICGx5_ASAP7_75t_R -> ICGx5_ASAP7_75t_L, sink slew 94.1 ps at SS
   eco_vt: leaf gate u_sinr.u_engine.u_gate.u_cell_7_0_17 ICGx5_ASAP7_75t_R -> ICGx5_ASAP7_75t_L, sink slew 87.0 ps at SS
   ... (9 more, 80.0 to 85.7 ps)
   eco_vt: 11 leaf gates to LVT: setup 24.4 ps at SS, hold -2.2 ps at FF, 12.3 ps at SS
   eco_vt: setup 24.4 -> 24.4 ps at SS, hold -2.2 -> 5.0 ps at FF, 12.2 -> 15.4 ps at SS; 0 swaps for setup, 3 for hold

The setup and hold swaps are r39's three. The own clock skew check on
that final database (``scripts/clock_skew.tcl``) passes, with the
swapped gates' registers earlier:

.. code-block:: text

   domain   corner  r39 skew   r40 skew   r40 earliest arrival
   clk      SS      52.7 ps    66.1 ps    502.6 ps (r39 516.1)
   clk      TT      42.9 ps    50.6 ps    395.2 ps (r39 403.0)
   clk      FF      37.7 ps    41.2 ps    334.3 ps (r39 337.8)
   reg_clk  SS      22.0 ps    22.0 ps

Sign-off
========

``signoff run signoff/anemone_pmi.toml -D final_odb=<folder>/final/anemone_pmi.odb
--only clocks,slack -j 6 --out <folder>/so_clocks_slack`` (a partial
run, which gives no verdict on the design):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2114 s
   PASS  clocks       16 of 16 items passed, 4260 s
   SIGNOFF PARTIAL anemone_pmi (not signed off): 2 passed

   register clock pin slew from the run's timing files (sta.tsv)
   mode   corner  worst      pins over 60 ps
   func   TT      58.1 ps    0   (r39: 64.1 ps, 28)
   shift  TT      58.1 ps    0   (r39: 64.1 ps, 28)

The worst pin is again ``u_sinr.u_engine.u_qport.rank_1[7]`` below
``u_cell_7_0_17``. Every clock item passes, port skew at every
corner among them.

Not done
========

No GDS, views or whole sign-off run were made of this database, so the
other checks of r39 (DRC and LVS among them, with 11 LVT cells more)
have not run on it.
