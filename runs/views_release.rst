.. ----------------------------------------------------------------------
.. views_release.rst: timing models of run REL against flat timing
.. ----------------------------------------------------------------------

===================================================
Views of run REL: timing models against flat timing
===================================================

Run REL is the release build: ``make signoff NUM_THREADS=8`` in a clean clone of commit aeedd36, whose view stage is that of commit bb85a56 unchanged. The finish stage, the GDS and the views were then built again in the same build at commit 40cb90e, which extracts the routed database in a session of its own because the first GDS lacked 8 M2 wires of the database. Both passes wrote byte-identical models, SDC, abstract and pin tables, and these are the views that main carries since commit 40cb90e. The abstract and the pin tables are also identical to R5's, because the outline and the pins did not move.

``flow/views_compare.tcl``, the same on commit aeedd36 and on main, was run directly with OpenROAD at 3 threads, once per corner, in a scratch build that links REL's final database, its SPEF and models, and its run-time Liberty and strip abstract, so that nothing upstream was rebuilt. It ran on the first final database and again on the second, and the reports of the two are identical. Each session took under 40 s and ended without an error. The abstract and both models were also read back into OpenROAD with the technology LEF alone, and gave 366 pins, 17 obstruction shapes and no message.

1. Models against flat timing
=============================

The script times the database flat with the corner's SPEF and the functional constraints as the model sees them: no driving cells, ``scan_en`` free, port delays of 0 on the clock edge at ``clk`` and no uncertainty. It then reads the same arcs from the model. Setup and hold are the larger of rise and fall, clock-to-output is read at 5 fF, and the clock tree paths are the earliest and latest rising arrival at any register or SRAM clock pin. The table gives all 31 late arcs of the comparison by port group, in ps.

==========  =====================  ===================  ========  ========  ========  ========
Group       Port                   Arc                  SS model  SS flat   FF model  FF flat
==========  =====================  ===================  ========  ========  ========  ========
North       ``s_axis_tdata[0]``    setup                -126.0    -124.5    -142.3    -140.0
\           ``s_axis_tdata[0]``    hold                 276.4     278.0     197.7     200.1
\           ``s_axis_tdata[128]``  setup                -158.8    -156.8    -150.6    -148.4
\           ``s_axis_tdata[128]``  hold                 299.2     301.0     202.7     205.1
\           ``s_axis_tdata[254]``  setup                -139.6    -138.0    -144.6    -142.5
\           ``s_axis_tdata[254]``  hold                 289.0     290.3     198.9     201.2
\           ``s_axis_tvalid``      setup                -13.2     -12.3     -92.7     -90.8
\           ``s_axis_tvalid``      hold                 271.9     272.9     193.9     196.0
\           ``s_axis_tuser``       setup                -15.4     -14.2     -84.1     -82.2
\           ``s_axis_tuser``       hold                 277.4     278.4     193.0     195.1
\           ``s_axis_tready``      clock to output      641.4     644.8     368.0     371.5
South       ``m_axis0_tready``     setup                -12.7     -12.0     -73.3     -70.6
\           ``m_axis0_tready``     hold                 314.1     315.6     210.5     213.0
\           ``m_axis1_tready``     setup                -11.4     -10.2     -68.5     -65.9
\           ``m_axis1_tready``     hold                 283.1     284.4     201.1     203.4
\           ``m_axis0_tdata[0]``   clock to output      644.4     645.5     370.7     373.3
\           ``m_axis0_tvalid``     clock to output      705.8     706.9     399.8     402.6
\           ``m_axis1_tdata[39]``  clock to output      610.3     611.6     356.6     359.2
\           ``m_axis1_tlast``      clock to output      655.4     656.8     377.2     379.9
Reset       ``rst_n``              setup                -7.4      -7.1      -78.3     -75.8
\           ``rst_n``              hold                 296.6     298.0     203.4     205.9
Scan        ``scan_en``            setup                751.9     750.6     330.1     334.0
\           ``scan_en``            hold                 149.4     150.9     124.3     126.9
\           ``scan_in[0]``         setup                -11.8     -10.0     -94.1     -91.6
\           ``scan_in[0]``         hold                 211.7     213.5     166.4     169.1
\           ``scan_in[7]``         setup                -19.9     -18.1     -95.1     -92.8
\           ``scan_in[7]``         hold                 220.0     221.5     167.0     169.6
\           ``scan_out[0]``        clock to output      685.7     687.3     398.6     401.8
\           ``scan_out[7]``        clock to output      685.6     686.9     392.4     395.1
Clock       ``clk``                clock tree, minimum  323.8     321.8     216.6     214.6
\           ``clk``                clock tree, maximum  489.1     490.2     300.1     302.2
==========  =====================  ===================  ========  ========  ========  ========

Every model arc lies within 4 ps of flat timing, as on R5. The full comparison, with 38 arcs a corner, is in ``reports/views_compare_ss.txt`` and ``views_compare_ff.txt`` of the scratch build.

The release layout moved most figures against R5 by tens of picoseconds, as the table below shows for the SS model. The registered port boundary (commit 9fd6504) takes the input setup arcs below zero, the SLVT clock tree is shorter, and the three-level ``scan_en`` tree of commit c0026f5 cuts the scan enable's setup arc from about 4 ns to 0.75 ns.

=====================  ===================  ============  =============
Port                   Arc                  R5 SS model   REL SS model
=====================  ===================  ============  =============
``s_axis_tvalid``      setup                70.9          -13.2
``m_axis0_tready``     setup                35.2          -12.7
``m_axis0_tready``     hold                 359.6         314.1
``scan_en``            setup                3,997.0       751.9
``m_axis0_tvalid``     clock to output      795.1         705.8
``clk``                clock tree, minimum  382.1         323.8
``clk``                clock tree, maximum  566.4         489.1
=====================  ===================  ============  =============

2. What still differs
=====================

The models leave out the 5% net derates, which the Liberty scale factors cannot carry. Their input arcs therefore lie 0.3 to 2.1 ps below flat timing at SS and 1.9 to 2.8 ps below at FF, on the optimistic side, and their clock-to-output arcs 1.0 to 3.4 ps below at SS and 2.6 to 3.4 ps below at FF. The clock tree minimum lies 1.9 ps (SS) and 2.0 ps (FF) above flat and the maximum 1.0 ps (SS) and 2.1 ps (FF) below, for the same reason. ``scan_en`` is now in line with the other inputs (+1.3 ps at SS, -3.9 ps at FF, against +10.6 and -12.3 ps on R5). The cause of R5's larger gap was not traced.

Each model carries one clock-to-output table, the late one, so a hold check at the top would read a block output changing later than it does. The table below gives the model's clock-to-output against the earliest change in flat timing with the early derate, in ps.

=====================  ========  =========  ========  =========
Port                   SS model  SS early   FF model  FF early
=====================  ========  =========  ========  =========
``s_axis_tready``      640.0     526.3      367.4     324.5
``m_axis0_tdata[0]``   638.8     527.2      370.1     327.7
``m_axis0_tvalid``     703.3     573.8      399.4     350.8
``m_axis1_tdata[39]``  609.1     500.5      356.5     314.4
``m_axis1_tlast``      653.3     537.0      377.0     332.7
``scan_out[0]``        681.0     563.6      398.5     352.9
``scan_out[7]``        680.6     559.3      392.2     345.8
=====================  ========  =========  ========  =========

The outputs change 108.6 to 129.5 ps sooner than the SS model says and 42.1 to 48.6 ps sooner than the FF model says. The earliest change of any output is 473.9 ps at SS and 296.8 ps at FF, both at ``scan_out[3]``. Timed the same way over every output, in a session outside the flow, the earliest functional output change is at ``m_axis1_tdata[36]``, 493.9 ps at SS and 311.5 ps at FF. The Lunette-BSF integration datasheet gives these figures for the top's hold checks (section 6.2).

3. Not checked
==============

The per-mode SDC was not read back on the release database by hand. The flow's final reports, from the sessions that write it, gave setup +10.8 ps and hold +21.3 ps at SS in func and capture, and hold +9.0 ps at FF. Sign-off on REL at commit 40cb90e ended SIGNOFF PASS, and its rebuilt check passed 7 of 7 items against the views that main carries. No top-level flow has read the views, and the coupling of top-level wires over the block is in none of them. The SRAMs' part of every arc rests on their typical-only timing view.
