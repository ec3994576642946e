.. ----------------------------------------------------------------------
.. r1_r4_clock_route.rst: clock tree and global route, runs R1 to R4b
.. ----------------------------------------------------------------------

===================================================
Runs R1 to R4b: clock tree and global route
===================================================

Runs R1 to R4b took the design through the clock tree and global routing with the strip abstract of run P3. Each changed one thing that the one before it showed. All ran at 8 threads; while several ran side by side the cores were shared, so their times are not comparable.

1. Runs
=======

The table gives the figures of each run after the clock tree (placement estimates) and after global routing (global-route estimates). Setup is at SS aged, hold at SS and FF.

=====  ==========================================  ============  =========  ==========  ========  ==========  ==========  ==========
Run    Change                                      Commit        Tree slew  Insertion   After     Setup, hold GRT setup   GRT hold
                                                                 SS (ps)    (ps)        tree      buffers     (ps)        (ps)
=====  ==========================================  ============  =========  ==========  ========  ==========  ==========  ==========
R1     P3 placement, no repair at global route     550129a       119.6      452 to 552  -34.4,    5,297       -98.7,      +9.3
                                                                                        +6.7                  TNS -4,721
R2     Prefix counter reset; H-tree leaf limit 6;  9f3d7f4       65.0       458 to 560  -104.7,   5,870       stopped     \-
       repair at global route                                                           -3.4                  (GRT-0228)
R3     Port handshakes off the gate enables        d8bd51f       76.1       485 to 572  -66.5,    5,494       -201.8      \-
                                                                                        +3.5                  before
                                                                                                              repair
R4     Handshake pins beside the ingress control;  3130856       225.2      514 to 618  +0.3,     5,523       -231.7,     -285.9
       routed again from the start after repair                                         +4.1                  TNS -54,746
R4b    As R4, H-tree leaf limit 15                 3130856 with  225.4      484 to 592  -0.8,     5,345       -115.2,     -83.6
                                                   the limit                            +7.8                  TNS -4,805
=====  ==========================================  ============  =========  ==========  ========  ==========  ==========  ==========

2. Findings
===========

Run R1 routed to the end. Its detailed route reached 0 violations in 78 minutes, with 420,522 um of wire, but the stage stopped before writing its database (``STA-0341 incomplete command at end of file``), because the route script had been changed in the checkout while the run read it. OpenROAD reads a script as it runs it, so every later run was started from a checkout of its own.

With the default H-tree limit of 15 leaf buffers a region, upper-level buffers drove up to 14 leaf buffers across the block, at 120 ps of slew against 50. A limit of 6 cut the tree's worst slew to 65 to 76 ps, but at global routing it lost far more timing than it saved: runs R3 and R4 read -202 and -242 ps before repair, against -144 for R4b on the same placement. The deeper tree branches closer to the root, so less of each clock path is common to launch and capture, and the 5% early and 12.4% late derates on about 500 ps of insertion no longer cancel. The limit is left at 15, and the clock slew stays a listed miss.

In run R2 the scalar register's clock gate, clocked 255 ps ahead of its registers, took its enable from ``s_axis_tvalid`` and missed by 104.7 ps; run R1 showed the same for the hold timeline's gate and ``m_axis1_tready`` (-98.7 ps). Both enables are registers since commit d8bd51f. Run R3 then missed by 66.5 ps from ``s_axis_tvalid`` to the configuration registers through five wire buffers, because the ingress control lies at the digit buffer's west end, beside its address pins, 90 um from the handshake pins in the middle of the north edge. With the pins moved there (run R4), setup after the tree was met.

Repair at global route fixed every setup miss (R3: -201.8 to +0.2 ps, 853 endpoints), but the incremental router stopped inside ``repair_timing`` with GRT-0228 (run R2). Routing again from the start after the repair moved the clock nets, and with them hold: R4b went from -36.5 to -83.6 ps of hold and from +0.02 to -115.2 ps of setup. The worst setup paths after that run from the reset register to the clock gates' enables, and the worst hold paths are register to register in the streamer and the prefix unit.

3. Not checked
==============

None of these runs was extracted or signed off. Run R3's hold repair at global route was ended by hand once run R4 had superseded it.
