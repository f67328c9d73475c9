.. ----------------------------------------------------------------------
.. design_review.rst -- findings of the plan reviews and their cover
.. ----------------------------------------------------------------------

==============================
Anemone-PMI design review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time from the plan and the
requirements alone. Each finding below was worked through a concrete
case, and the design follows the fix given. The last column names the
test or run that covers it. Sections refer to the Anemone-PMI
specification unless another document is named.

.. table::

   ====  ===============================================  ========  ===============================================  ===========================================
   Id    Failing case                                     Severity  Fix                                              Covered by
   ====  ===============================================  ========  ===============================================  ===========================================
   R1    Ranks 3 and 4 built from full-array beam pairs   high      ranks 3 and 4 use the half-array beam and        model test of every rank 3 and 4 precoder
         with i1,3 as a beam offset, which a gNB decodes             theta_p (section 4.7), half sums captured        against the codebook, bench case
         as another precoder                                          (section 4.5), 4x4 Gram entries (section 4.6)    ``codebook`` (RI = 3 and 4)
   R2    Q without the 1/v normalization: a beam with     high      c = 1 / (v P sigma^2) (section 4.8)              model capacity test, bench case ``codebook``
         polarization powers A and 0.01 A and                                                                         (rank 1 must win)
         A/sigma^2 = 1 reports RI = 2
   R3    Sum of LDL pivots gives log2 det (Shannon), not  medium    inverse diagonal by back-substitution            model test against a direct inverse
         the MMSE term of each layer                                 (section 4.8)
   R4    One beam in two capture slots: beams (5, 2) and  medium    every distinct beam captured once, slot map      bench case ``codebook``, first report of
         (9, 2), and beams 0 and 1 of a first report                  (section 4.5)                                    every run, unit test of u_cap
   R5    Several capture beams finish in the same cycle   high      per-slot assembly registers drained at one       bench case ``codebook``, unit test of u_cap
         (best beam (5, 2) with (9, 2) and (13, 2))                   word per cycle per RAM (section 4.5)
   R6    Settings read live across the crossing split     high      settings latched at header decode, pending       bench case ``registers``
         the groups of one tracking update                           clear, free order stated (interface, 6.1)
   R7    Report-stream stall longer than two reports      high      two report buffers, header decoded only with     bench case ``backpressure``
         adds waits that no model predicts                           a buffer free (section 5.1)
   R8    A reset of one domain alone breaks the           high      hold registers without reset, handshake          bench run ``regport`` (each reset in every
         register crossing                                           completed, outcomes stated (interface, 6)        cycle of a read and a write)
   R9    Reset synchronizers outside the scan chains      medium    synchronizers are ordinary scan flops in the     scan shift simulation (not yet run)
                                                                      chains, no asynchronous reset
   R10   Core height margin and the short-core case       high      both floorplan cases scripted, height set from   trial floorplan global route (runs/)
                                                                      the first synthesis
   R11   Unit budgets against their own storage           medium    units re-estimated from flip-flop counts at      first synthesis run record (runs/)
                                                                      the first synthesis, LANES set from the total
   R12   Register-to-register budget stated too high      medium    stages sized to 850 ps, port figures 662 and     placed timing at SS (runs/)
                                                                      602 ps (section 9)
   R13   SRAM hold repair uncounted                       medium    SRAM clock pins joined to the register tree      hold at FF after the clock tree (not yet run)
                                                                      about 50 ps early (section 8)
   R14   Block period at LANES = 4 ambiguous              medium    a block of LANES beams every 8 cycles,           model cycle counts at LANES = 4 and 8,
                                                                      PERIOD = 64 + 2048 / LANES (section 5.2)         bench cycle counts at the built LANES
   R15   Four shared pre-twiddle elements cannot serve    high      the two halves of each pair run in consecutive   unit test of u_proj (lane order, beam values,
         eight pairs in turn for lanes 0 to 3 and then                cycles, second z register set, two power sums    power words against the model), every bench
         again for lanes 4 to 7 (block t = 1, m = 0)                  per lane, power buffer (sections 4.3, 7.2)       run at LANES = 4
   R16   A search thread that reads a covariance entry    high      read-once entry store kept, no entry read        bench case ``codebook`` (segments 1 and 2),
         twice scores the next report's value when a                  twice (Anemone-PMI SINR search, section 3)       model test of that pair, unit test of u_sinr
         one-subband report is followed back to back                                                                   (shared slot 0 with an 18-subband tail)
   R17   The shared element's twiddle select grows from   medium    select from a registered one-hot phase           unit placement of u_proj (twiddle stage
         four rows to seven on the worst placed stage                                                                   +134.6 ps), placed timing of the design
   R18   Revised cell estimates were low (u_sinr keeps    medium    plan of 148,000 synthesized cells                first synthesis of the revised RTL with cells
         its entry store, u_proj measured 66,000)                                                                      by unit (runs/)
   R19   Report cycle figures understated (10,800 and     medium    11,686 alone and 13,220 back to back             bench ``workload`` (report_cycles), model
         11,900 against 11,690 and 13,220)                            (section 5.3)                                    schedule tests
   S6    With the covariance port granted only every      high      the grant is stated as u_cov gives it, never     unit test of u_sinr (grant every other cycle
         other cycle over a whole SINR window, the                    low before cycle 40 of a window and never two    from cycle 40 passes, over the whole window
         report tail holds the port to cycle 63 and the               cycles in a row (section 7.2)                    must fail)
         search reads 44 overwritten entries
   S1    The second half-array sum of beam 2 lh carries   high      rotate it by (-j)^lh before capture               model test of rank 3 and 4 against explicit
         exp(j pi lh / 2), so rank 3 and 4 score the                  (section 4.5)                                    codebook matrices, bench case ``codebook``
         wrong i1,3
   S2    Normalization without the 32 ports puts SINR     high      W unnormalized in every table, c = 1 /           model capacity test, bench case ``codebook``
         15 dB too high and favours high ranks                        (v P sigma^2) (sections 4.7, 4.8)
   S3    An invalid frame uses up a pending clear, so     medium    the clear taken by an invalid report is          bench case ``malformed``
         the next report filters stale grid data                     restored (section 5.5)
   S4    Core reset withdraws reg_ack while reg_req is    high      reg_ack stays high until reg_req falls, the      bench run ``regport``
         still high, so a later access is acknowledged               access is not repeated (interface, 6.2)
         by a repeat of the earlier one
   S5    A header inside a frame is taken with no report  medium    the header ends the frame as invalid and is      bench case ``malformed``
         buffer free                                                 held with est_ready low (section 5.1)
   ====  ===============================================  ========  ===============================================  ===========================================
