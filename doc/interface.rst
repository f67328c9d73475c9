.. ----------------------------------------------------------------------
.. interface.rst -- ports, stream words and registers of Anemone-PMI
.. ----------------------------------------------------------------------

==========================
Anemone-PMI interface
==========================

1 Ports
=======

The block has the following ports. The estimate stream enters on the
north edge, the report stream leaves on the south edge, and the
register port, clocks, resets and scan ports are on the west edge.

.. table::

   ================  =====  =====  ========  ==============================================
   Port              Dir    Width  Clock     Function
   ================  =====  =====  ========  ==============================================
   clk               in     1                core clock, 860.16 MHz
   rst_n             in     1                core reset, active low, sampled on clk
   reg_clk           in     1                register port clock, 200 MHz
   reg_rst_n         in     1                register port reset, active low, sampled on reg_clk
   est_valid         in     1      clk       estimate beat valid
   est_ready         out    1      clk       estimate beat ready
   est_sop           in     1      clk       header beat
   est_eop           in     1      clk       last beat of a frame
   est_data          in     256    clk       eight complex values, or the header
   rpt_valid         out    1      clk       report word valid
   rpt_ready         in     1      clk       report word ready
   rpt_last          out    1      clk       last word of a report
   rpt_data          out    64     clk       report word
   reg_req           in     1      reg_clk   access request
   reg_ack           out    1      reg_clk   access acknowledge
   reg_we            in     1      reg_clk   1 for a write
   reg_addr          in     8      reg_clk   register index
   reg_wdata         in     32     reg_clk   write data
   reg_rdata         out    32     reg_clk   read data, valid while reg_ack is 1
   scan_en           in     1                scan shift enable
   scan_in           in     16               scan chain inputs
   scan_out          out    16               scan chain outputs
   ================  =====  =====  ========  ==============================================

2 Estimate stream
=================

A report frame is a header beat with ``est_sop`` = 1, then S subbands of
16 data beats, the last of which has ``est_eop`` = 1. The header beat
has the following fields. Other bits are ignored.

.. table::

   ======  =========  ==================================================
   Bits    Field      Meaning
   ======  =========  ==================================================
   7:0     tag        returned in the report
   10:8    resource   CSI-RS resource, 0 to 3
   20:16   subbands   subband count S, 1 to 18
   63:32   noise      noise variance, unsigned, in squared estimate LSBs
   ======  =========  ==================================================

A data beat carries eight complex values, value k (k = 0 to 7) in bits
32 k + 31 to 32 k, with I in the low 16 bits and Q in the high 16 bits,
both two's complement. Data beat j of a subband holds receive antenna
j >> 2 and ports 8 (j & 3) + k. Port p is polarization p >> 4 with
array indices n1 = (p & 15) >> 1 and n2 = p & 1.

``est_ready`` is high only when the input register can take a beat. At
full rate a data beat is taken every four cycles. The estimate RAM holds
two subbands that wait for the projection, which takes a subband every
576 cycles at LANES = 4, so once both are full a long frame is taken at
16 data beats per 576 cycles. A header is taken only while fewer than
two reports are outstanding, and a header that arrives inside a frame
ends that frame and is then held in the input register, with
``est_ready`` low, until a report buffer is free. The specification
(section 5) gives every rule of ``est_ready`` exactly.

3 Report stream
===============

Each report is a header word followed by ceil(S / 16) subband words.
``rpt_last`` is 1 on the last word. The header word has these fields,
and its other bits are 0.

.. table::

   ======  ==============  ====================================================
   Bits    Field           Meaning
   ======  ==============  ====================================================
   7:0     tag             tag of the header beat
   9:8     resource        resource of the header beat
   11:10   rank            RI - 1
   16:12   i11             i1,1 (0 to 31 for ranks 1 and 2, 0 to 15 for 3 and 4)
   19:17   i12             i1,2
   21:20   i13             i1,3 (0 for rank 1)
   25:22   cqi             wideband CQI, 0 to 15
   26      tracking_valid  0 for the first report of a resource
   27      invalid         1 for a report that answers a faulty frame
   32:28   subbands        subband count S of the header beat
   ======  ==============  ====================================================

Subband s is coded in word 1 + (s >> 4), bits 4 (s & 15) + 3 to
4 (s & 15), with i2 in the low two bits and the CQI offset in the upper
two bits. Unused bits are 0.

An invalid report is one header word with ``invalid`` = 1, the tag, the
two low bits of the resource field and the subband field as received,
and every other field 0.

4 Register port
===============

The register port is a four-phase handshake on ``reg_clk``. The master
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable
and keeps them stable while ``reg_req`` is high. The block raises
``reg_ack`` when the access is done, with ``reg_rdata`` valid for a
read. The master then drops ``reg_req``, and the block drops
``reg_ack``. The master may raise the next request once ``reg_ack`` is
low. ``reg_ack`` and ``reg_rdata`` come straight from flip-flops.

An access to an address that is not in the map is acknowledged, a read
returns 0, and a write does nothing. A write to a read-only register is
acknowledged and does nothing.

5 Registers
===========

The registers are in the ``clk`` domain and are cleared by the core
reset. Every register is 32 bits wide, and unused bits read 0.

.. table::

   =======  ============  ======  ==========  ==============================================
   Address  Name          Access  Reset       Fields
   =======  ============  ======  ==========  ==============================================
   0x00     ID            R       0x504D4931  block identifier
   0x01     CTRL          RW      0x00000001  bit 0 ENABLE: headers are decoded only while 1
   0x02     RANK_MASK     RW      0x0000000F  bits 3:0, bit v - 1 allows rank v, 0 allows all
   0x03     CLEAR         W1S/R   0x00000000  bits 3:0, writing 1 sets the pending clear of
                                              that resource, a read returns the pending clears
   0x04+r   SHIFT0 to 3   RW      0x00000002  bits 2:0, filter shift a of resource r
   0x08     STATUS        R       0x00000000  bits 1:0 reports outstanding, bits 7:4 tracking
                                              valid (bit 4 + r is 1 once resource r has a
                                              tracking result since the core reset), bit 8
                                              frame open
   0x09     HDR_ERRORS    R/WC    0x00000000  bits 15:0, headers with a field out of range
   0x0A     FRAME_ERRORS  R/WC    0x00000000  bits 15:0, frames ended by a misplaced
                                              ``est_eop`` or by a header
   0x0B     STRAY_BEATS   R/WC    0x00000000  bits 15:0, data beats outside any frame
   0x0C     REPORTS       R       0x00000000  bits 31:0, reports sent, valid or invalid,
                                              counted one clk edge after a report's last
                                              word is transferred
   =======  ============  ======  ==========  ==============================================

The error counters saturate at 0xFFFF, and a write of any value clears
them (WC). A pending clear is taken by the next header of its resource,
which then runs as a first report: it captures beams 0 and 1, reports
tracking-valid 0, and sets the grid to its own report power. The STATUS
tracking valid bit of a resource is set at the end of its first
tracking update, by edge P_last + PERIOD + 48 of that report, where
P_last is the projection start of the report's last subband
(specification, section 5.6). A pending clear leaves it set.

6 Ordering and resets
=====================

6.1 Settings and headers
------------------------

A report uses the settings (RANK_MASK, its resource's SHIFT and pending
clear) that hold when its header is decoded. A write whose ``reg_ack``
rose before the header beat's transfer applies to that report. A write
whose ``reg_req`` rose after the header was decoded applies to the next
report. A write between these two points may apply to either report,
and the order is free.

An error event and a write that clears the same counter may meet. The
counter then reads 0 or 1 afterwards, and the order is free. A clear
written for a resource whose header is being decoded in the same window
is taken by that report or by the next one of the resource, and the
order is free.

6.2 Core reset
--------------

When ``rst_n`` is first sampled low at clk edge 0, the core reset acts
at edge 2. ``est_ready`` and ``rpt_valid`` are 0 from the cycle after
it, a beat transferred at edge 2 or before is lost with its frame, and a
report cut by the reset ends without ``rpt_last``. Reports not yet sent
are lost, and no register access is performed while the core is in
reset. The outcome of a register access depends on where the reset
meets it.

.. table::

   ==========================================  ==================================================
   Reset meets                                 Outcome
   ==========================================  ==================================================
   no access                                   ``reg_ack`` stays low, registers take reset values
   a request not yet acknowledged              the access is performed either before the
                                               reset, and a write is then lost and
                                               ``reg_ack`` can rise during the reset, or
                                               after it on the reset values, and then
                                               acknowledged. The order is free.
   an acknowledged access with ``reg_req``     ``reg_ack`` stays high until ``reg_req`` falls and
   still high                                  then falls, and the access is not repeated
   a request raised during the reset           held, then served once the core leaves reset
   ==========================================  ==================================================

A write that was performed before the reset is lost with the other
register values. After the core leaves reset, the first data beats of a
frame cut by the reset arrive outside any frame and are counted as
stray beats.

6.3 Register-side reset
-----------------------

When ``reg_rst_n`` is first sampled low at reg_clk edge 0, the
register-side reset acts at edge 2. ``reg_ack`` is 0 from the cycle
after it, and no access is started during the reset. The core side
completes an access in flight and holds its acknowledge until the
register-side reset has ended and the request level has fallen. A write
that meets a register-side reset is performed once or not at all, and
the order is free. A request that the master holds through the reset
is performed once and acknowledged after it. If a core reset also meets
it while ``reg_ack`` is low, it is performed after the core leaves reset
(section 6.2). The register file keeps its values. After the reset, a
new request is started only once the core side's acknowledge of the
interrupted access has fallen.

6.4 Reset lengths
-----------------

Each reset must be held for at least 40 ns, and both clocks must run
throughout it, for at least 35 clk and 8 reg_clk periods (section 2.2
of the specification derives them). The first estimate beat after a
core reset can be transferred at the third clk edge after ``rst_n`` is
first sampled high.
