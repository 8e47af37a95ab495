.. ============================================================================
.. slew_r9.rst : slew stage on run r8's database, base sign-off passes
.. ============================================================================

========================================================
Run r9: slew repair on the routed database, SIGNOFF PASS
========================================================

Run r9 is ``make finish`` and then ``make signoff-base`` at twelve threads
in run r8's build folder, in a checkout of commit 8a881ec (the flow) and
then 49aa4c5 (the emptied pending list). The content stamps of every stage
up to the third ECO round matched run r8's, so only the new slew stage
(flow/eco_slew.tcl), fill, the final views, the GDS and sign-off ran. Run
r8 itself was ``make signoff`` of commit 0b7cb55 from an empty folder
(``runs/full_r8.rst``).

1 Cause
=======

Sign-off of run r8 read 47 pins over their slew limits at the slow corner
and none at the typical and fast corners. 34 were over the 1.2 ns design
limit (worst 1.438 ns at wire20766/A, driven by an sg13g2_o21ai_1 at the
data input of descriptor macro 2), on nets whose drivers repair_design had
sized against estimates: the routes came out 1.0 to 2.5 times their pin
span. The other 13 were SRAM address, enable and data inputs over their
Liberty limit of 0.5952 ns (worst 0.75 ns at u_table_desc2 A_MEN).

2 Fix
=====

The slew stage (``doc/plan.rst``, Section 5) works from the extraction, in
one session a round. Round 1 found 213 pins over the repair bounds (1.056
ns on core nets, 0.524 ns at SRAM inputs) on 77 nets and strengthened them.

.. table:: Actions of the first round

   ==========================================  ======
   Action                                      Nets
   ==========================================  ======
   sg13g2_buf_4 after an sg13g2_o21ai_1        28
   sg13g2_buf_2 resized to sg13g2_buf_8        20
   sg13g2_sdfrbpq_1 resized to _2              18
   sg13g2_buf_1 resized to sg13g2_buf_4        6
   sg13g2_buf_4 resized to sg13g2_buf_16       2
   sg13g2_buf_4 after another gate             3
   ==========================================  ======

Setup repair then inserted 2 buffers and resized 5 cells, and hold repair
inserted 3 hold cells. Of the resized cells, 29 moved in legalization, and
246 nets were rerouted. Detailed routing took 42 minutes to reach no
marker, and three antenna passes (3, 1 and 3 nets, 10 diodes) 27 more.
Round 2 found 10 pins over the bounds and none over a limit, strengthened
4 nets, rerouted 12 and needed one antenna pass. The measuring session
found none over either. The stage took 88 minutes.

.. table:: Rounds of the slew stage

   =====  ===============  ===============  =======
   Round  Pins over limit  Pins over bound  Minutes
   =====  ===============  ===============  =======
   1      47               213              73
   2      0                10               12
   3      0                0                2
   =====  ===============  ===============  =======

3 Result
========

Sign-off passes every check that applies: **SIGNOFF PASS**, 30 passed, with
frozen, levels, faults and record not applicable (``runs/signoff_r9.txt``;
the run wrote ``runs/signoff.csv``). The own checks pass.

.. table:: Sign-off figures, runs r8 and r9

   ==============================  ===================  ===================
   Figure                          r8                   r9
   ==============================  ===================  ===================
   Verdict                         SIGNOFF OPEN         SIGNOFF PASS
   Slew pins over, slow corner     47 (1.438 ns)        0 (0.519 ns of 0.595)
   Setup WNS, slow (ns)            +0.222               +0.241
   Hold WNS, fast (ns)             +0.050               +0.050
   Shift setup WNS, slow (ns)      n/a                  +1.157
   DRC markers                     0                    0
   Standard cells                  64,059               64,112
   Cell area (um2)                 1,230,493            1,231,626
   Utilization (%)                 48.16                48.17
   Hold cells (% of cell area)     1.61                 1.61
   Power, workload (mW)            59.75                59.76
   IR drop (% of supply)           0.05                 0.05
   Register clock skew (ns)        1.438                1.435
   ==============================  ===================  ===================

The worst setup path is still u_queue.head_q[8] to u_blend.s1_b_q[4]. The
worst slow-corner slew is u_table_desc1 A_ADDR[1] at 0.519 ns against its
0.5952 ns limit; on core nets every pin is under 1.056 ns.

4 Stricter antenna deck
=======================

The kit's antenna deck, changed as the tool notes give it so that a driver
joined only by a higher metal no longer counts, was run by hand on this GDS
(33 minutes at four threads). It marks 8 gates, against 3 in run r7. Three
stand at 201.1, one at 204.0, and four over the 220 that may stand: 228.1,
236.7, 241.1 and 248.9. The four lie inside SRAM macros, two in ring bank
1, one in ring bank 4 and one in the row table. Neither the kit's deck, the
flow's check_antennas nor ``signoff`` marks them. Their nets were not
traced, nor compared with the slew stage's changes. They are open.

5 Not run
=========

The run was not repeated from an empty folder: the stages up to the third
ECO round are run r8's, by their content stamps.
