.. ----------------------------------------------------------------------
.. r10_rtl_check.rst -- netlist registers paired with the RTL
.. ----------------------------------------------------------------------

=========================================
r10 Netlist registers paired with the RTL
=========================================

signoff's rtl check compares the final netlist with the RTL register by
register. On the clock-tree database of r08 it failed while equiv (the
final netlist against the synthesized one) passed:

.. code-block:: text

   fail registers: 1252 of 35799 registers' next states differ from the RTL:
        u_cov.u_mac.product_carry[0][10], ...
   fail macros: 2 of 875 macro inputs differ from the RTL:
        u_cap.u_ram_pol0.u_macro/addr_in[0], u_cap.u_ram_pol0.u_macro/addr_in[1]

None of the differences was a functional one. Unit syntheses with the
flow's steps, simulated against the RTL, showed five causes, each a
register that synthesis renamed, recoded or turned into a constant:

.. table::

   ======================================  =========  ==========================================
   Cause                                   Points     Change
   ======================================  =========  ==========================================
   u_cov.u_mac products read as memories,  255        packed arrays
   lane 0 dropped and the bits renumbered
   kind_1 of the Q formation recoded as    801        fsm_encoding "none" on kind_1
   a one-hot FSM
   table address and output registers     190        synthesis with -nordff
   folded into the table lookups
   slot-map entries 0 to 3 always loaded   4 and 2    entries 0 to 3 driven as constants
   with 0 to 3, free at power-up           macro pins
   ======================================  =========  ==========================================

The study also found that flat synthesis merged the address, enable and
write registers of the two capture RAM wrappers into one set driving both
macros, against the plan's rule of a register beside every SRAM input.
A keep attribute on the wrappers' input registers gives each macro its
own again (30 more flip-flops in u_trk, 10 in u_cap).

With these changes (commit of this record's RTL, before the reciprocal
change below), in build folders of their own:

.. code-block:: text

   PASS  bench        16 of 16 items passed      bench_report_cycles 7332
   PASS  coverage     3 of 3 items passed        lines 99.92%, branches 99.90%
   PASS  mutants      2 of 2 items passed        28 of 30, control 20 of 20
   make unit, make four-state                    pass
   synthesis                                     201,717 cells, 35,014 flip-flops
   detail_place                                  211,500 cells, 34,961 scan flops
   setup_wns_slow  -55.2 ps   setup_tns_slow  -418.6 ps   hold_wns_fast  -12.5 ps
   structure, equiv on the placed database       every item passes
   rtl on the placed database                    68 of 35,820 registers differ

The placed slack of -55.2 ps is within 5% of the period. The worst
paths are in u_proj.u_power and in u_cov's read counters, which start at
the core reset synchronizer's long buffered net. The registers after the
tables that -nordff keeps all have positive slack (+14.5 ps after
u_log2, the least).

The 68 that remained are all in the reciprocal of the SINR engine. Every
entry of its seed table lies in [2^16, 2^17), so synthesis made bit 16 of
the seed registers a constant while the RTL's flip-flops start free,
and every register after them differed. The seed registers now hold bits
15 to 0 and the leading one is added where the seed is used. That last
change passed the bench, coverage and mutants again (below); the rtl
check has not been run on it, since that needs a new placement.

After the reciprocal change (commit 9b0c9d3):

.. code-block:: text

   PASS  bench        16 of 16 items passed      bench_report_cycles 7332
   PASS  coverage     3 of 3 items passed        lines 99.92%, branches 99.90%
   PASS  mutants      2 of 2 items passed        28 of 30 (93.3%), control 20 of 20
   tests/unit/sinr                               BENCH PASS

Survivors in the all draw: 4 (u_cov.wait_count in the read-window
compare) and 25 (a zero flag of the float conversion), both survivors
before these changes too.
