.. ----------------------------------------------------------------------
.. views_s1.rst: timing models of run S1 against flat timing
.. ----------------------------------------------------------------------

==================================================
Views of run S1: timing models against flat timing
==================================================

Run S1 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 35d56a6, which gives the clock tree one more level below the largest drivers and sizes the ``repair_clock_nets`` repeaters to the tree. Its models and SDC are the views that main carries since commit 800ff10. The abstract and the pin tables are byte-identical to those of run REL, because the outline and the pins did not move.

``flow/views_compare.tcl``, the same on commit 35d56a6 and on main, was run directly with OpenROAD at one thread, once per corner, in a scratch build that links S1's final database, its SPEF and models, and its run-time Liberty and strip abstract, so that nothing upstream was rebuilt. Both sessions ended without an error after 44 s (FF) and 45 s (SS). The abstract and both models were also read back into OpenROAD with the technology LEF alone, and gave 366 pins, 17 obstruction shapes and no message.

1. Models against flat timing
=============================

The script times the database flat with the corner's SPEF and the functional constraints as the model sees them: no driving cells, ``scan_en`` free, port delays of 0 on the clock edge at ``clk`` and no uncertainty. It then reads the same arcs from the model. Setup and hold are the larger of rise and fall, clock-to-output is read at 5 fF, and the clock tree paths are the earliest and latest rising arrival at any register or SRAM clock pin. The table gives all 31 late arcs of the comparison by port group, in ps.

==========  =====================  ===================  ========  ========  ========  ========
Group       Port                   Arc                  SS model  SS flat   FF model  FF flat
==========  =====================  ===================  ========  ========  ========  ========
North       ``s_axis_tdata[0]``    setup                -117.8    -116.6    -142.7    -140.5
\           ``s_axis_tdata[0]``    hold                 269.3     270.7     198.5     200.9
\           ``s_axis_tdata[128]``  setup                -165.4    -163.5    -159.2    -157.0
\           ``s_axis_tdata[128]``  hold                 306.4     308.2     211.4     213.8
\           ``s_axis_tdata[254]``  setup                -51.6     -50.0     -119.9    -117.7
\           ``s_axis_tdata[254]``  hold                 251.4     252.9     188.7     191.1
\           ``s_axis_tvalid``      setup                106.3     107.2     -46.4     -44.5
\           ``s_axis_tvalid``      hold                 199.4     200.5     162.1     164.2
\           ``s_axis_tuser``       setup                53.7      54.7      -67.1     -65.2
\           ``s_axis_tuser``       hold                 225.9     227.2     171.2     173.4
\           ``s_axis_tready``      clock to output      647.8     651.3     374.7     378.2
South       ``m_axis0_tready``     setup                47.2      48.4      -51.6     -48.8
\           ``m_axis0_tready``     hold                 265.3     266.9     186.5     189.2
\           ``m_axis1_tready``     setup                49.0      50.6      -40.4     -37.6
\           ``m_axis1_tready``     hold                 248.5     249.8     179.7     182.0
\           ``m_axis0_tdata[0]``   clock to output      655.8     657.0     379.3     382.0
\           ``m_axis0_tvalid``     clock to output      712.3     713.2     406.5     409.4
\           ``m_axis1_tdata[39]``  clock to output      613.6     614.9     359.8     362.5
\           ``m_axis1_tlast``      clock to output      666.2     668.0     385.6     388.6
Reset       ``rst_n``              setup                -27.3     -26.7     -87.1     -84.7
\           ``rst_n``              hold                 304.6     306.1     211.2     213.7
Scan        ``scan_en``            setup                759.7     757.8     334.8     338.3
\           ``scan_en``            hold                 155.4     157.0     130.6     133.4
\           ``scan_in[0]``         setup                -57.5     -55.4     -111.2    -108.6
\           ``scan_in[0]``         hold                 244.5     246.4     180.4     183.3
\           ``scan_in[7]``         setup                -58.9     -57.1     -109.7    -107.4
\           ``scan_in[7]``         hold                 246.7     248.3     179.0     181.6
\           ``scan_out[0]``        clock to output      707.0     708.6     411.6     414.6
\           ``scan_out[7]``        clock to output      688.1     689.5     396.2     399.0
Clock       ``clk``                clock tree, minimum  329.0     327.2     223.2     221.3
\           ``clk``                clock tree, maximum  494.5     495.5     309.1     311.8
==========  =====================  ===================  ========  ========  ========  ========

Every model arc lies within 3.5 ps of flat timing, against 4 ps on REL. The full comparison, with 38 arcs a corner, is in ``reports/views_compare_ss.txt`` and ``views_compare_ff.txt`` of the scratch build. The SS report ends as follows.

.. code-block:: text

   clk                  min_clock_tree_path       329.0      327.2      1.8
   clk                  max_clock_tree_path       494.5      495.5     -1.0
   earliest output change, every output: 476.7 ps at scan_out[3]

2. Changes against REL
======================

The deeper tree moved the clock arcs by about 5 ps at SS and 7 to 9 ps at FF, in step with sign-off's mean arrival at the registers (416.7 to 422.0 ps at SS). The larger moves are on the control inputs, as the SS figures below show.

=====================  ===================  =============  ============
Port                   Arc                  REL SS model   S1 SS model
=====================  ===================  =============  ============
``s_axis_tvalid``      setup                -13.2          106.3
``s_axis_tvalid``      hold                 271.9          199.4
``s_axis_tuser``       setup                -15.4          53.7
``m_axis0_tready``     setup                -12.7          47.2
``m_axis0_tready``     hold                 314.1          265.3
``rst_n``              setup                -7.4           -27.3
``scan_en``            setup                751.9          759.7
``m_axis0_tvalid``     clock to output      705.8          712.3
``clk``                clock tree, minimum  323.8          329.0
``clk``                clock tree, maximum  489.1          494.5
=====================  ===================  =============  ============

The hold repair of S1 placed one more hold buffer on these inputs. The worst flat setup path from ``s_axis_tvalid`` to ``u_ingress.accepted`` passes three ``HB4xp67_ASAP7_75t_R`` instead of two, and its data arrival at SS grew from 338.6 to 464.1 ps while the capture clock moved by 6.2 ps. The path from ``m_axis0_tready`` went from one hold buffer to two (327.1 to 403.5 ps). The port budgets are unchanged and sign-off of S1 met them on every port path, so a top that keeps to the budgets is not affected. Why the repair added these buffers was not traced.

3. What still differs
=====================

The models leave out the 5% net derates, which the Liberty scale factors cannot carry. Their input arcs therefore lie 0.6 to 2.1 ps below flat timing at SS and 1.9 to 2.9 ps below at FF, on the optimistic side, and their clock-to-output arcs 1.0 to 3.5 ps below at SS and 2.7 to 3.5 ps below at FF. The clock tree minimum lies 1.8 ps (SS) and 2.0 ps (FF) above flat and the maximum 1.0 ps (SS) and 2.7 ps (FF) below, for the same reason. The setup arc of ``scan_en`` differs by +1.9 ps at SS and -3.5 ps at FF.

Each model carries one clock-to-output table, the late one, so a hold check at the top would read a block output changing later than it does. The table below gives the model's clock-to-output against the earliest change in flat timing with the early derate, in ps.

=====================  ========  =========  ========  =========
Port                   SS model  SS early   FF model  FF early
=====================  ========  =========  ========  =========
``s_axis_tready``      646.3     532.0      374.0     330.6
``m_axis0_tdata[0]``   649.6     536.9      378.7     335.6
``m_axis0_tvalid``     709.9     579.6      406.2     356.9
``m_axis1_tdata[39]``  612.4     503.6      359.7     317.5
``m_axis1_tlast``      663.7     546.4      385.5     340.5
``scan_out[0]``        702.6     582.0      411.5     364.9
``scan_out[7]``        682.8     561.4      396.1     349.3
=====================  ========  =========  ========  =========

The outputs change 108.8 to 130.3 ps sooner than the SS model says and 42.2 to 49.3 ps sooner than the FF model says. The earliest change of any output is 476.7 ps at SS and 302.1 ps at FF, both at ``scan_out[3]``. Timed the same way over every output group, in a session outside the flow, the earliest functional output change is at ``m_axis1_tdata[36]``, 496.6 ps at SS and 314.5 ps at FF. The Lunette-BSF integration datasheet gives these figures for the top's hold checks (section 6.2).

4. Not checked
==============

The per-mode SDC was not read back on the S1 database by hand. The flow's final reports, from the sessions that write it, gave setup +4.4 ps and hold +29.4 ps at SS in func and capture, and hold +8.7 ps at FF. Sign-off on S1 failed only its rebuilt check, because it compared S1's views with those of REL, and passed 27 checks. The closure run S2 at commit 800ff10 rebuilt the same models, SDC, abstract and pin tables byte for byte, and its sign-off ended SIGNOFF PASS with 28 checks, the rebuilt check among them. The comparison was not run again on S2, whose DEF and netlist equal those of S1 and whose SPEF differs only in its date line. No top-level flow has read the views, and the coupling of top-level wires over the block is in none of them. The SRAMs' part of every arc rests on their typical-only timing view.
