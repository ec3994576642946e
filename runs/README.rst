.. ----------------------------------------------------------------------
.. README.rst: Lunette-BSF runs table
.. ----------------------------------------------------------------------

=====================
Lunette-BSF runs
=====================

Each row below is one run of the flow that decided something, with the commit it ran on. Setup and hold are at SS with the aged derate unless the row says otherwise. Placement rows use ideal clocks and estimated wires, global-route rows the router's estimates, and the sign-off row sign-off's extraction (setup at SS, hold over all corners). A dash means the stage was not reached.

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
R1      550129a  detailed route  -98.7     -4,721      +9.3      0         0      \-         Figures at global route;
                                 (lost)                                                      database lost, see record
R4b     3130856  global route    -115.2    -4,805      -83.6     0         \-     \-         Leaf limit 15; routed again
                                                                                             after repair
R4      3130856  global route    -231.7    -54,746     -285.9    0         \-     \-         Leaf limit 6
P4      6c5f108  placement       +10.8     0           +24.8     \-        \-     53,077     CI run; handshake pins moved
R5      6c5f108  sign-off        -44.6     -1,415      +9.5      0         0      60,390     First routed layout; repair
                                                                                             in the incremental router
ctsA    b3f08ec  global route    +0.2      \-          \-        \-        \-     \-         SLVT tree, clusters, leaf
                 (stopped)                                                                   limit 15; GRT-0228 in hold
ctsB    b3f08ec  global route    -18.6     -370        +10.0     0         \-     \-         As ctsA with leaf limit 8,
                                                                                             on R5's placement
R7      f07d550  sign-off        +2.1      0           +2.4      0         0      62,536     Registered port boundary;
                                                                                             shift -27.0 ps (scan_en)
REL     40cb90e  sign-off        +10.8     0           +9.0      0         0      62,209     Release 1.0: SIGNOFF PASS;
                                                                                             scan_en tree, SLVT swap
S1      35d56a6  sign-off        +4.4      0           +8.7      0         0      62,233     Tree level below BUFx24;
                                                                                             own clock slew passes
S1e     596d53c  ECO             +18.3     0           +8.3      \-        1      \-         ECO on S1 (flow timing);
                                                                                             66 clock nets off, 1 short
S2      800ff10  sign-off        +4.4      0           +8.7      0         0      62,233     One clean make signoff:
                                                                                             SIGNOFF PASS; S1's layout
K1      c7abc5e  clock nets      \-        \-          \-        \-        0      \-         Upper clock nets alone, M2-M4
                 (trial)                                                                     closed: 44 nets off, 41.5 um
K2      c7abc5e  detailed route  \-        \-          \-        \-        0      \-         K1 then all other nets;
                 (trial)                                                                     clock wires kept, 33.5 min
K4      c7abc5e  clock nets      \-        \-          \-        \-        0      \-         Repair passes on K1, new
                 (trial)                                                                     session: 22, then 21 off
T0      b82433b  clock nets      \-        \-          \-        \-        8      \-         Flow on S2's global route;
                 (stopped)                                                                   M4 windows 0.3 um: 27 off
K5      e0e83be  clock nets      \-        \-          \-        \-        12     \-         Branch trial-k5; 3 passes in
                 (trial)                                                                     one session: 26 off
K7      c7abc5e  clock nets      \-        \-          \-        \-        2      \-         Repair pass on K5's database,
                 (trial)                                                                     new session: 17 off, 7.1 um
T1      b82433b  sign-off        +5.3      0           +9.6      0         0      62,233     Clean make signoff, ECO and
        26a97ff                                                                              later rebuilt: 29 clock nets off
F5      3c4263f  clock fix       \-        \-          \-        \-        53     \-         Track fill on T1's routed
                 (trial)                                                                     database: 29 nets off to 4
F7d     cb189ad  clock fix       \-        \-          \-        \-        0      \-         Passes 2 and 3 on F5: 4 nets
                 (trial)                                                                     off, 3.7 um, 0 violations
U1      3c4263f  sign-off        +5.2      0           +9.6      0         0      62,233     Fix step in the flow; rerun
        925f066                                                                              from it: 12 clock nets off
V1      a0abb4e  clock fix       \-        \-          \-        \-        48     \-         Pass 1 on U1's routed database,
                 (stopped)                                                                   higher costs: 14 nets off
W2      b06519b  clock fix       \-        \-          \-        \-        23     \-         Passes 1 and 2, guides grown
                 (trial)                                                                     a gcell: 6 off, all waiting
V2      b06519b  sign-off        +5.5      0           +9.6      0         0      62,233     Clean make signoff: 0 clock
                                                                                             nets off; rebuilt failed
V3      79fdaa2  sign-off        +5.5      0           +9.6      0         0      62,233     Clean make signoff with V2's
                                                                                             views: SIGNOFF PASS, exit 0
X1      8868ec4  sign-off        +5.5      0           +9.6      0         0      62,233     Release 1.1: clean make
                                                                                             signoff and release bars pass
G2      261897e  clock tree      +4.0      0           +5.7      \-        \-     \-         Scan chains in tree order on
                 (trial)                                                                     X1's placement: 1,111 hold
T9      261897e  clock tree      +7.4      0           +7.9      \-        \-     \-         G2 with leaves of 20 and gates
                 (trial)                                                                     by 8: 1,531 clock buffers
Y1      f9982b9  sign-off        +11.8     0           +8.7      0         0      58,225     T9 in full: clocks and rebuilt
                                                                                             fail, 2 clock nets off, 68.4 mW
Y1b     4fa938c  clock fix       \-        \-          \-        \-        0      \-         Passes 6 to 9 of nine on Y1's
                 (trial)                                                                     pass 5: 0 clock nets off
G2M     566a45d  global route    +10.3     0           +10.0     0         \-     \-         Head of main by make from X1's
                 (trial)                                                                     placement: 1,173 register hold
Z2a     9b1b40e  global route    -3.6      -4.4        +10.0     0         \-     \-         Leaves cut by span, port
                 (trial)                                                                     registers moved, SRAM clocks
                                                                                             moved either way: 68 SRAM hold
Z2b     9b1b40e  global route    +1.7      0           +10.0     0         \-     \-         SRAMs moved only when late:
                 (trial)                                                                     one on the gate tree, 48 hold
Z2c     9b1b40e  global route    +1.9      0           +10.0     0         \-     \-         SRAMs on the register tree
                 (trial)                                                                     only: 15 SRAM hold cells
Z2d     9b1b40e  clock tree      +8.2      0           +8.2      \-        \-     \-         Port registers taken before
                 (trial)                                                                     the chain cut: one at 49.4 ps
Z2f     01c19f6  global route    -2.7      -2.7        +10.0     0         \-     \-         Chains cut first, port step
                 (trial)                                                                     again after sizing: 33.0 ps
Z1      13fb955  sign-off        +20.0     0           +10.5     0         0      58,857     Fallback, with the ECO fix:
                 + ECO fix                                                                   rebuilt fails, 856 hold cells
Z3      0c6e2b8  sign-off        +28.1     0           +8.7      0         0      58,250     Fixed tree: only rebuilt
                                                                                             fails; 69.1 mW, 497.3 ps
Z4      94df43f  sign-off        +28.1     0           +8.7      0         0      58,250     Release 1.2: SIGNOFF PASS,
                                                                                             release bars pass
O1      3116898  placement       +115.4    0           +21.4     \-        \-     52,796     4:1 outline; 79 digit buffer
                                                                                             pins off the M4 grid
O3      94a5d65  global route    +12.2     0           +10.0     0         \-     \-         Tree relief, SRAM rule;
                                                                                             1 SRAM hold cell, insertion
                                                                                             529.8 ps at the estimate
O4      94a5d65  clock tree      +5.5      0           \-        \-        \-     \-         Small clock repeaters
                                                                                             upsized: no gain, dropped
A1      2cb823c  sign-off        +25.0     0           +9.8      0         0      57,878     Build A: SIGNOFF FAIL, VSS
                                                                                             drop 11.2% (rail without
                                                                                             vias), rebuilt
O5      f95f020  power grid      \-        \-          \-        \-        \-     \-         Rows cut half a row short:
                                                                                             rail gap 5.43 um
A3      bd8a6a2  global route    +6.1      0           +10.0     0         \-     \-         Build A, stopped: two chain
                                                                                             ends 76.7 ps from the port
                                                                                             registers' mean (O15)
A4      7105240  sign-off        +7.6      0           +8.0      0         0      58,186     Build A: only rebuilt open;
                                                                                             views landed in 55e0ed8
O6      dcb57f5  global route    +10.9     0           +10.0     0         \-     \-         Clock repeaters at 100 um:
                                                                                             insertion 501.2 ps, clock
                                                                                             net 43.4 ps at the estimate
B2      44452ea  clock repair    +3.6      0           +10.0     0         0      \-         Head's netlist; global-route
                 (lost)                                                                      figures, 1 net off after
                                                                                             five clock fix passes
D1      127cfa2  clock tree      \-        \-          \-        \-        \-     \-         B2 with O6's repair: clock
                 (stopped)                                                                   net 59.3 ps at the estimate
B3      e6fa47e  clock route     \-        \-          \-        \-        \-     \-         Netlist of A4 through
                 (stopped)                                                                   ifdef SYNTHESIS; design
                                                                                             check failed in CI
E1      908669b  GDS (lost)      +26.8     0           +2.8      0         0      \-         B2 repeated; ECO-stage
                                                                                             figures, 1 upper clock net
                                                                                             off after nine passes
E2      908669b  detailed route  \-        \-          \-        \-        \-     \-         Lost with its machine
                 (lost)
E3      908669b  sign-off        +26.8     0           +9.4      0         0      58,621     The head's layout: SIGNOFF
                                                                                             PASS with its views in
                                                                                             fa0b3c1; insertion and clock
                                                                                             layer checks fail
T80     a3dab03  clock tree      \-        \-          \-        \-        \-     \-         Clock repeaters at 80 um:
                 (trial)                                                                     insertion 543.4 ps at the
                                                                                             estimate (60 um: 594.2 ps)
H1      54c09f8  detailed route  +5.4      0           +9.6      0         \-     \-         Global-route figures; stopped
                 (stopped)                                                                   in clock fix pass 1 on
                                                                                             DRT-1231, again on 0e755ff
======  =======  ==============  ========  ==========  ========  ========  =====  =========  ==============================

The records of the runs follow in this folder, one file each, with the records of releases 1.0 and 1.1 and the closure history that the README carried until release 1.1. runs/signoff.csv holds the main figures of run E3, whose views are committed, written by ``signoff run --record``, and the sign-off's record check compares later runs with it. Runs Y1, Z1 and Z3 also ran with ``--record``, but their figures were not committed, because none of them is a release.
