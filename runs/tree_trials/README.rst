.. ----------------------------------------------------------------------
.. README.rst: tree-stage trials for the register clock insertion
.. ----------------------------------------------------------------------

========================================
Tree-stage trials: register insertion
========================================

These files belong to the record of run H1 (Release 1.3: the 4:1 outline, section 10). They are trials and probes, kept with their outputs, and no make target or CI step runs them.

Each trial ran ``make cts NUM_THREADS=4`` in a clone of commit a3dab03 whose ``build/bsf`` held a copy of the head's placement (``3_3_place.odb`` of ``make place NUM_THREADS=8``, netlist md5 4fe1456b...), with ``flow/cts.tcl`` patched by ``trial_stop_patch.py``: with ``BSF_CTS_TRIAL`` set, the tree stage stops after its own moves, before the timing repair, writes ``trial_summary.txt`` and saves ``4_1_tree.odb``. The clock wire limit came from ``BSF_CTS_MAX_WIRE`` (60, 80 and 100 um). Figures are SS at the placement estimate.

- ``tree_trials.txt``: the first two lines of each trial's summary (insertion, worst clock slew, nets over their target, register clock pins at 509.3 ps and 545.4 ps or later, port register mean).
- ``clock_trace_60um.txt`` and ``clock_trace_80um.txt``: ``flow/clock_trace.tcl`` with ``TRACE_STAGE=tree`` on the 60 um and 80 um trials, for the latest registers (the port register list is left out).
- ``tree_populations.tcl`` and ``tree_populations_t60.txt``, ``tree_populations_t80.txt``: register clock arrivals below the register tree's root ``clk_regs`` and below the clock gates. The delay chain lines name the 60 um tree's nets; on the 80 um tree ``net25179`` is another net.
- ``delay_rebalance.tcl`` and ``delay_rebalance_80um.txt``: the builder's delay buffers removed where every clock pin below them lies at 500 ps or later and the earliest of them stays at or after the earliest register clock pin, on the 80 um trial's database (``REBALANCE_GOAL=500``). The timing repair had not run on that database, so the trial gives clock arrivals only.

A fourth trial added ``-repair_clock_nets`` to ``clock_tree_synthesis`` at 60 um. Its SRAM balance step read lane 1's index list clock at 649.9 ps against 558.8 ps at 60 um, and it was stopped there, so it has no summary.
