.. ----------------------------------------------------------------------
.. README.rst: Lunette-BSF runs table
.. ----------------------------------------------------------------------

=====================
Lunette-BSF runs
=====================

Each row below is one run of the flow that decided something, with the commit it ran on. Setup and hold are at SS with the aged derate unless the row says otherwise. Placement rows use ideal clocks and estimated wires. A dash means the stage was not reached.

======  =======  ==============  ========  ==========  ========  ========  =====  =========  ==============================
Run     Commit   Stage reached   WNS (ps)  TNS (ps)    Hold      Overflow  DRC    Cells      Note
======  =======  ==============  ========  ==========  ========  ========  =====  =========  ==============================
P1      352d582  placement       -299.6    -8,237      +22.5     \-        \-     58,552     Parity wire to lane 1 and
                                                                                             the prefix adder
P2      a644877  placement       +9.7      0           +26.3     \-        \-     51,901     Lane-local control registers,
                                                                                             48 cursors; RTL freeze
C1      e8c92fb  clock tree      -3.1      -3.1        +4.1      \-        \-     \-         Clock slew 113.6 ps; global
                                                                                             route stops in pin access
P3      30d5a1a  placement       -43.5     -1,422      +25.2     \-        \-     51,961     Strip abstract and pin
                                                                                             alignment for pin access
======  =======  ==============  ========  ==========  ========  ========  =====  =========  ==============================

The records of the runs follow in this folder, one file each.
