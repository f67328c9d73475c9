.. ----------------------------------------------------------------------
.. README.rst -- table of the implementation runs
.. ----------------------------------------------------------------------

====
Runs
====

Each row is one run of the flow, with the commit it ran on. Slack is at
SS with 5% OCV and 35 ps of setup uncertainty, hold at FF with 8 ps,
with ideal clocks up to detailed placement and propagated clocks after
the tree. Overflow is the global placer's final overflow up to detailed
placement and the global router's after it. The DRC counts of r13 and
r15 are the detailed router's after its iteration 0; r13 was stopped in
iteration 1 and wrote no database. The r15 row gives the slack and
TNS of the whole sign-off run on that layout, with extracted
parasitics (hold at FF). Run r08 started from the placement of r06,
r15 from the global route of r13 (RTL of 9b0c9d3), and r17 from the
placement of r16.

.. table::

   ===  =======  ============  ========  ========  =========  ========  =======  ==========
   Run  Commit   Stage         WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC      Area (um2)
   ===  =======  ============  ========  ========  =========  ========  =======  ==========
   r01  a1b093c  synthesis     -         -         -          -         -        37,135
   r02  a1b093c  placement     -677.3    -759.7    -12.5      0.0998    -        35,149
   r03  14fc4bb  detail place  -594.2    -226.0    -12.2      0.0995    -        30,675
   r04  62fc444  detail place  -682.3    -265.6    -12.2      0.0992    -        30,695
   r06  cd27167  detail place  -36.7     -0.062    -12.4      0.0988    -        31,137
   r07  b88c483  detail place  -96.3     -2.972    -12.6      0.0987    -        31,130
   r08  593a420  clock tree    -12.6     -0.013    -66.5      -         -        34,312
   r08  a1b9f67  global route  -47.8     -3.234    -76.9      0         -        34,981
   r10  9b0c9d3  detail place  -55.2     -0.419    -12.5      -         -        31,143
   r11  51285b1  detail place  -283.5    -4.237    -12.2      -         -        31,115
   r12  d702309  detail place  -1.3      -0.001    -12.3      0.0984    -        31,134
   r12  194a867  clock tree    -32.8     -0.951    -62.4      -         -        34,209
   r13  194a867  global route  -115.8    -15.677   -77.4      0         -        34,877
   r13  971a93f  detail route  -         -         -          -         247,226  -
   r14  b1ffd5e  detail place  -59.8     -0.442    -12.5      -         -        -
   r15  dccbf14  detail route  -112.7    -13.43    -64.4      -         247,226  34,877
   r16  02a88c3  detail place  -42.3     -0.125    -12.4      0.0998    -        31,294
   r17  dccbf14  clock tree    -8.1      -0.016    -27.1      -         -        34,825
   r17  dccbf14  global route  -163.9    -4.292    -55.4      0         -        35,495
   r18  f7bbf71  detail place  -50.9     -0.132    -12.6      -         -        -
   r18  8ea493c  detail place  -10.1     -0.014    -12.3      -         -        -
   r19  8ea493c  detail route  -130.4    -1.831    -25.7      -         239,534  35,495
   r19  9cb2532  final         -145.6    -1.749    -59.2      -         239,534  35,252
   r20  8fec31a  global route  -148.3    -4.753    -48.4      0         -        35,502
   r21  eb3fef4  eco repair    +0.3      -         +5.0       -         -        -
   r22  55def57  detail place  -97.9     -4.063    -12.2      -         -        -
   r24  55cc458  place         -63.9     -2.069    -          -         -        -
   r24  55cc458  detail place  -66.0     -2.388    -12.4      -         -        -
   r24  55cc458  clock tree    -79.4     -4.616    -30.8      -         -        32,209
   r24  55cc458  global route  -184.8    -19.537   -26.7      0         -        32,850
   r23  18b3f5c  synthesis     -         -         -          -         -        23,499
   r23  18b3f5c  detail place  -101.8    -1.388    -12.4      0.0986    -        26,589
   r23  a83f1ad  synthesis     -         -         -          -         -        20,515
   r23  a83f1ad  detail place  -38.5     -3.113    -12.4      0.0992    -        23,341
   r25  0db989c  clock tree    -48.1     -0.835    -23.6      -         -        26,597
   r25  0db989c  global route  -98.0     -5.943    -37.0      0         -        27,169
   r26  b990bfd  detail route  -         -         -          -         -        -
   r27  db686ea  clock tree    -48.4     -0.816    +6.3       -         -        25,532
   r27  db686ea  global route  -94.3     -5.661    -10.4      0         -        26,101
   r28  5e06cd3  detail route  -82.2     -2.146    -32.9      -         3        27,169
   r28  5e06cd3  eco repair    -1.8      -0.002    +5.0       -         -        27,236
   r30  c2e4492  eco repair    -1.8      -0.002    +5.0       -         -        27,236
   r30  7b53c27  final         -82.2     -2.146    -33.2      -         3        26,967
   r30  505964d  clock tree    -92.3     -1.001    +6.8       -         -        25,740
   r30  505964d  global route  -210.9    -12.376   -66.4      0         -        26,331
   r30  87a4eac  global route  -163.4    -10.350   -6.6       0         -        26,331
   r30  bda9109  clock tree    -21.7     -0.909    +6.8       -         -        25,740
   r30  bda9109  global route  -99.1     -8.384    -6.0       0         -        26,335
   r32  9a6f86a  detail route  -         -         -          -         1,036    -
   r32  f08d575  clock tree    -59.4     -1.541    +6.2       -         -        26,463
   r32  f08d575  global route  -137.7    -12.785   -4.6       0         -        27,047
   r33  22e77f2  clock tree    -15.0     -0.633    +6.2       -         -        25,161
   r33  22e77f2  global route  -211.6    -10.243   -16.9      0         -        25,798
   r33  22e77f2  detail route  -185.7    -7.873    -12.2      -         0        25,798
   r33  22e77f2  eco repair    -17.9     -0.023    +5.0       -         -        25,854
   r33  22e77f2  eco route     -294.1    -5.396    -9.0       -         1,675    25,854
   r34  8330918  eco repair    -23.7     -0.035    +5.0       -         -        25,882
   r34  8330918  eco route     -         -         -          -         -        -
   r34  1485efd  eco route     -54.0     -0.823    -8.8       -         0        25,882
   r35  a23389e  eco repair    -20.5     -0.028    +10.0      -         -        26,017
   r35  a23389e  eco route     -37.8     -1.160    -7.7       -         0        26,017
   r35  f1c5fae  eco vt        -28.1     -0.444    +1.8       -         -        26,017
   r35  5d1ff92  final         -28.1     -0.444    +1.8       -         -        25,814
   r36  4a5fdcc  eco vt        +5.2      0.000     +1.8       -         -        26,017
   r36  4a5fdcc  final         +5.2      0.000     +1.8       -         -        25,814
   r37  0dc4751  eco repair    -49.5     -0.133    -10.0      -         -        26,072
   r37  0dc4751  eco route     -         -         -          -         1        -
   r38  23b58f3  synthesis     -         -         -          -         -        28,421
   r38  23b58f3  detail place  -48.6     -2.019    -12.4      0.0988    -        23,865
   r38  23b58f3  clock tree    +1.0      0.000     +7.5       -         -        25,587
   r38  23b58f3  global route  -66.0     -5.453    -3.9       0         -        26,178
   r38  23b58f3  detail route  -96.6     -3.295    -11.0      -         0        26,178
   r38  23b58f3  eco repair    -60.0     -0.911    -21.0      -         -        26,383
   r38  c3fd0bd  eco repair    +27.3     0.000     +10.0      -         -        26,385
   r39  c3fd0bd  eco repair    +27.3     0.000     +10.0      -         -        26,385
   r39  c3fd0bd  eco route     +24.4     0.000     -2.2       -         0        26,385
   r39  c3fd0bd  eco vt        +24.4     0.000     +5.0       -         -        26,385
   r39  c3fd0bd  final         +24.4     0.000     +5.0       -         0        26,178
   r40  9d98567  eco vt        +24.4     0.000     +5.0       -         -        26,385
   r41  601c60d  synthesis     -         -         -          -         -        28,421
   r41  601c60d  detail place  -48.6     -2.019    -12.4      0.0988    -        23,865
   r41  601c60d  clock tree    +1.0      0.000     +7.5       -         -        25,587
   r41  601c60d  global route  -66.0     -5.453    -3.9       0         -        26,178
   r42  398537b  detail route  -96.6     -3.295    -11.0      -         0        26,178
   r42  398537b  eco repair    +27.3     0.000     +10.0      -         -        26,385
   r42  398537b  eco route     +25.3     0.000     -4.3       -         0        26,385
   r42  398537b  eco vt        +25.3     0.000     +5.2       -         -        26,385
   r42  398537b  final         +25.3     0.000     +5.2       -         0        26,179
   ===  =======  ============  ========  ========  =========  ========  =======  ==========

The r19 rows are the chain of r17 (RTL of 02a88c3): its detailed
route row has the stage's own report, whose read-back lacked the
parasitics of 885 clock nets (record r19), and its final row the whole
sign-off run (hold at FF). r20 is the global route stage of 8fec31a on
the clock tree of r17. r21 gives the ECO stage's own figures after its
repair on the routed database of r19, before a detailed route that was
killed for memory. The r24 rows are the chain of commit 01227c6 (LANES =
4 with the projection and SINR search of the frozen RTL), run to check
repeatable synthesis and the changed stage scripts; r23 is the revised
RTL (architecture section 9), first with the ten-unit SINR search
(18b3f5c) and then as frozen (a83f1ad). r26 is a detailed route of the
r25 global route on unsplit gcells, killed for memory in iteration 0.
r27 is the chain order that keeps each clock gate's flops together, run
from the placement of r23. r28 is the detailed route of the r25 global
route on the split gcells, with the stage's own timing on the routed
parasitics and the router's final count (three violations at the
abutted SRAM pairs), then the ECO stage's own figures after its repair;
the ECO route that followed was killed for memory. r29 holds the
mutant draw and CI run of the new codebook segment. The r30 rows are
the ECO stage rerun on the detailed route's SPEF (its ECO route did
not finish), the whole sign-off run on the final database built from
the r28 detailed route without its ECO (slack, hold at FF and area
from the sign-off report, DRC the routing check's count), and a trial
chain with the stacked SRAMs apart and large clock gate groups split,
run to global route, then with the global route stage that keeps the
clock balance's routes, then also with the tree's hold repair kept from
worsening setup. Area is the standard-cell area without the 7,404 um2 of the macros. The
r10 row is the placement of the RTL before its last change (the
reciprocal's seed registers), in a build folder of its own. Run
r05 holds the testbench and mutant runs of the signoff command.
The r32 rows are the detailed route of the r30 trial chain's global
route (commit bda9109's flow, stage scripts of 9a6f86a), stopped
unfinished after iteration 9 (the router's own count, no database),
and a trial with clock gate copies of at most 24 sinks (trial branch
commit f08d575, not merged), run from the r30 trial chain's placement
to global route.
The r33 rows are the chain of commit 22e77f2 (clock gate copies at the
leaves, without trees of their own) from the r30 trial chain's
placement: tree, global route, a detailed route that ended with no
violation (slack from the stage's own extraction), the ECO stage's own
figures after its repair, and the ECO route (slack and hold of the
sign-off run of slack, clocks and electrical on the final database
built from it, DRC the router's count).
The r34 rows are the ECO stage with stronger leaf gates and port
buffers on r33's detailed route (its own figures after repair), the
ECO route that kept the untouched nets' wires, stopped by DRT-1231 in
each of five starts (no database), and the ECO route of every signal
net from its guides (the stage's own figures on its extraction, DRC
the router's count).
The r35 rows are the ECO stage with leaf gates resized in place inside
the clock arrival window and margins for the ECO route, on r33's
detailed route (its own figures after repair), the ECO route of every
signal net from its guides (the stage's own figures on its extraction,
DRC the router's count), the threshold-swap stage on that routed
database (its own figures), and the whole sign-off run on the final
database built from it (setup at SS; hold passes at SS, TT and FF).
The r36 rows are the threshold-swap stage with SLVT on r35's ECO route
(its own figures) and the whole sign-off run on the final database
built from it. The r37 rows are the ECO stage with its second design
repair on placement estimates, on r33's detailed route (its own
figures on those estimates), and its ECO route, stopped at one router
violation with no database written. The r38 rows are the RTL of
commit 23b58f3 (held register requests, exact Q formation at ranks 3
and 4), whose synthesis has 146,013 cells, from synthesis to the ECO stage
(its own figures on placement estimates, the c3fd0bd row from a copy
of that commit's stage script run before it); the stages to the global route on the earlier RTL in that run repeated r33's
clock tree and global route rows exactly. The r39 rows take r38's detailed route
through the committed ECO stage of c3fd0bd (its own figures on
estimates), the ECO route (the stage's own figures on its extraction,
DRC the router's count), the threshold-swap stage (its own figures) and
the whole sign-off run on the final database (setup at SS, hold at FF,
area from the sign-off report). The r40 row is the threshold-swap
stage of 9d98567 (leaf clock gates to LVT) on r39's ECO route, with its
own figures. The r41 rows are the stages of 601c60d on a new machine from
synthesis on, whose figures equal r38's; its detailed route was left in its fourth iteration, with no database (record r41).
The r42 rows take r41's global route through the detailed route, the
ECO stage with the output port buffers (its own figures on estimates),
the ECO route (its own figures on its extraction, DRC the router's
count), the threshold-swap stage (its own figures) and the whole
sign-off run on the final database (setup at SS, hold at FF, area from
the sign-off report; SIGNOFF PASS), all from the files of 398537b
(record r42).
