.. ----------------------------------------------------------------------
.. views_r5.rst: hand-off views of run R5 and their timing models
.. ----------------------------------------------------------------------

==================================================
Views of run R5: abstract, timing models and SDC
==================================================

The view stage of commit bb85a56 was run on the final database of run R5 (commit 6c5f108) in a scratch build that links R5's database, GDS, netlist, run-time Liberty and strip abstract. ``make -o 6_final.odb -o 6_final.gds views views_compare`` ran every view session at 3 threads, and a second run of the unchanged stage gave byte-identical views. The committed copies come from that build, and ``signoff run signoff/bsf.toml --only rebuilt`` on it passed 7 of 7 items: the abstract, the pin tables and the SDC compare as text, the models entry by entry.

1. Causes and fixes
===================

R5's SS model was not aged, nor derated at all. ``write_timing_model`` sets the SDC's derates aside while it times the ports, and a model written with every derate at 1.0 equals R5's ``bsf_ss_aged.lib`` line for line. Each model is now timed on copies of its corner's Liberty whose scale factors carry the cell derates that the corner's SDC sets (late 1.124 and early 0.95 at SS, 1.05 and 0.95 at FF, and 1.177 or 1.10 late and 0.90 early on the SRAMs). Late delays are taken at the process point of one operating condition and early ones at the temperature point of another. ``set_operating_conditions`` with ``-min`` and ``-max`` switches the analysis to best case and worst case, where setup takes the late clock at capture, and the first trial missed flat timing by 79 to 94 ps on every input. The stage names on-chip variation explicitly.

Three smaller faults were mended with it. The writer times the outputs with the SDC's 5 fF load but subtracts the driver's delay at the internal load only, which put every clock-to-output arc 17 to 20 ps above flat timing, so the model is now written without ``set_load`` as well as without ``set_driving_cell``. ``scan_en`` had no arc under the functional case analysis and is now free in the model. The Liberty area was the cells' 21,739.674 um2 and is now the outline's 38,849.124 um2.

The abstract of R5 blocked M1 to M9 and the threshold layers over the bounding box of the block's shapes, which ends at x 388.584 um and leaves the east 1.35 um open, and its M9 obstruction covered the supply pins. It now blocks M1 to M7 over the whole outline and M8 strap by strap (10 straps) and leaves M9 to the 36 supply pins. In Makefile.route a target's exported variables pass to its prerequisites, so a report target that rebuilt the SPEF would have run the extraction session as a report. Every view rule now sets all three variables.

2. Models against flat timing
=============================

``flow/views_compare.tcl`` times the database flat, with the SPEF of the corner and the functional constraints as the model sees them (no driving cells, ``scan_en`` free, port delays of 0 on the clock edge at ``clk``, no uncertainty), and reads the same arcs from the model. Setup and hold are the larger of rise and fall, clock-to-output is read at 5 fF, and the clock tree paths are the earliest and latest arrival of a rising edge at any register or SRAM clock pin. The table gives R5's model as written, the new models and flat timing, in ps.

=====================  ===================  ============  =========  =========  =========  =========
Port                   Arc                  SS, R5 model  SS model   SS flat    FF model   FF flat
=====================  ===================  ============  =========  =========  =========  =========
``s_axis_tdata[0]``    setup                -151.8        -106.8     -105.5     -108.9     -106.3
``s_axis_tdata[0]``    hold                 212.7         278.5      279.7      191.6      195.3
``s_axis_tvalid``      setup                -3.9          70.9       71.7       -20.7      -17.8
``s_axis_tvalid``      hold                 272.9         336.1      336.9      208.2      211.0
``m_axis0_tready``     setup                -34.8         35.2       36.5       -33.4      -30.2
``m_axis0_tready``     hold                 297.0         359.6      360.4      213.1      216.8
``m_axis1_tready``     setup                -71.5         -4.2       -2.5       -60.5      -57.7
``rst_n``              hold                 289.3         352.4      353.5      217.6      221.1
``scan_in[0]``         setup                -228.8        -184.7     -183.2     -148.9     -146.8
``scan_in[0]``         hold                 287.8         347.5      348.3      207.4      209.6
``scan_en``            setup                no arc        3,997.0    3,986.4    1,970.7    1,982.9
``s_axis_tready``      clock to output      676.1         735.3      738.0      403.6      407.7
``m_axis0_tdata[0]``   clock to output      667.4         726.1      726.3      394.7      397.5
``m_axis0_tvalid``     clock to output      730.4         795.1      795.9      437.7      441.4
``scan_out[0]``        clock to output      788.1         865.7      865.4      455.9      458.1
``clk``                clock tree, minimum  400.9         382.1      380.8      235.1      233.6
``clk``                clock tree, maximum  507.0         566.4      566.8      328.7      332.0
=====================  ===================  ============  =========  =========  =========  =========

The full comparison, with 38 arcs a corner, is in ``reports/views_compare_ss.txt`` and ``views_compare_ff.txt`` of the build. R5's model was 60 to 67 ps optimistic on input hold and 59 to 77 ps on clock-to-output at SS, because it carried neither the aging nor the on-chip variation.

3. What still differs
=====================

The models leave out the 5% net derates, which scale factors cannot carry. Their input arcs therefore lie 0.3 to 2.1 ps below flat timing at SS and 2.1 to 3.7 ps below at FF, on the optimistic side, and their clock-to-output arcs up to 4.1 ps below at FF. ``scan_en``, which fans out to every scan flip-flop and clock gate, differs by +10.6 ps at SS and -12.3 ps at FF. The cause was not traced, and the arc is about 4 ns against the 5 ns shift period.

Each model carries one clock-to-output table, the late one, so a hold check at the top would read a block output changing later than it does. With the early derate the outputs change 125 to 150 ps sooner than the SS model says and 44 to 51 ps sooner than the FF model says, and the earliest change of any output is 533.8 ps at SS and 316.1 ps at FF (``scan_out[4]``). The Lunette-BSF integration datasheet gives these figures for the top's hold checks (section 6.2).

4. Read back
============

OpenROAD read the abstract with the technology LEF alone (366 pins, 17 obstruction shapes) and both Liberty files without a message. Each per-mode SDC, read on the database with the SS SPEF and none of the project's scripts, gave the final reports' figures: setup -44.6 ps (TNS -1,414.8 ps) and hold +9.5 ps in func and capture, setup +55.7 ps and hold +9.5 ps in shift.

5. Not checked
==============

The GDS and the netlist are R5's own, linked into the scratch build and not rebuilt. No top-level flow has read the views, and the SDC is written at SS only. The coupling of top-level wires over the block is in none of the views. The committed views will be replaced from the final database.
