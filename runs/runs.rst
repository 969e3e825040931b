Run table
=========

Each run of the flow that decided something, with the stage it reached. Slack
is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.255 ns of setup
uncertainty; hold is the worst of the slow and fast corners. Up to the clock
tree the figures are the flow's own, with placement parasitics; after routing
they come from the flow's own extraction unless the sign-off command is named.
"Area" is the standard-cell area of the synthesized netlist. The recipes R1 and
R2 are described in ``runs/lanes_decision.rst``.

=====  ===========================  =======  ==========  ========  ========  ===========  ========  ==========  ==========
Run    RTL and recipe               Stage    WNS (ns)    TNS (ns)  Hold      Overflow     DRC       Area (um2)  Record
                                                                   (ns)
=====  ===========================  =======  ==========  ========  ========  ===========  ========  ==========  ==========
T1     first RTL, R1                place    -0.432      -94.5     n/a       0            n/a       547,069     lanes
T2     first RTL, R2                place    -1.885      -148.0    n/a       0            n/a       471,315     lanes
T3     first RTL, default mult.     place    -4.159      -4181.7   n/a       0            n/a       489,676     lanes
F1     split Booth lane, R1         route    -0.286      -1.02     -0.074    0            0 router  617,905     first pass
S1     F1 under ``signoff``         signoff  see record  n/a       n/a       n/a          see rec.  617,905     first pass
F2     split Booth lane, R2         route    -0.098      n/a       -0.049    0            0 router  531,946     first pass
P3     committed RTL, R2            cts      +0.002      0.000     +0.049    0            n/a       530,999     placement
F3     committed RTL, R2            route    -0.683      n/a       -0.025    0            0 router  530,999     first pass
S3     F3 under ``signoff``         signoff  -0.987      -8.08     -0.019    n/a          not run   530,999     first pass
F4     frozen RTL, R2, new route    route    -0.444      -12.0     +0.005    0            0 router  530,999     closure
E4     F4 after ``5_eco``           eco      +0.015      0.000     +0.041    n/a          0 router  530,999     closure
S4     E4 under ``signoff``         signoff  -0.018      -0.018    -0.037    n/a          see rec.  530,999     closure
E5     clean clone, margin 0.1 ns   eco      +0.018      0.000     +0.039    n/a          0 router  530,999     closure
S5     E5 under ``signoff``         signoff  -0.016      -0.016    pass      n/a          611 main  530,999     closure
F6     spaced macros, slew 1.0 ns   route    -0.527      -150.6    -0.234    0            0 router  530,999     closure
E6     F6 after ``5_eco``           eco      -0.089      -0.089    +0.041    n/a          0 router  530,999     closure
S6     E6 under ``signoff``         signoff  -0.104      -0.104    +0.023    n/a          0 main    530,999     closure
T7     E6 after ``5_touch``         touch    +0.031      0.000     +0.038    n/a          0 router  530,999     closure
S7     T7 under ``make signoff``    signoff  +0.017      0.000     +0.016    n/a          0 main    530,999     closure
S8     T7 under ``signoff``         signoff  +0.017      0.000     +0.016    n/a          0 main    530,999     closure
T9     E6, ``5_touch`` with buffer  touch    +0.183      0.000     +0.040    n/a          0 router  530,999     closure
S9     T9 under ``make signoff``    signoff  +0.168      0.000     +0.016    n/a          0 main    530,999     closure
G1     T9's tree, global route      groute   -0.209      -9.81     +0.046    n/a          n/a       530,999     clean
G2     balanced, gates moved        groute   -0.251      -1.08     +0.051    n/a          n/a       530,999     clean
G3     balanced, gates in place     groute   -0.121      -6.52     +0.049    n/a          n/a       530,999     clean
T10    clean clone, balanced tree   touch    -0.077      -0.077    +0.041    n/a          0 router  530,999     clean
B10    second clean clone of T10    touch    see record  n/a       n/a       n/a          n/a       530,999     clean
X10    T10, rebalanced after route  touch    stopped     n/a       n/a       n/a          n/a       530,999     clean
K10    T10 after ``5_skew``         skew     +0.165      0.000     +0.040    n/a          0 router  530,999     clean
S10    K10 under ``make signoff``   signoff  +0.096      0.000     +0.025    n/a          0 main    530,999     clean
L10    K10 under ``--release``      signoff  +0.096      0.000     +0.025    n/a          0 main    530,999     clean
M3     1.1 patch, first layout      eco      n/a         n/a       n/a       n/a          0 router  n/a         level mask
M4     1.1 patch, ``ddfb425``       eco      +0.096      0.000     +0.024    n/a          0 router  n/a         level mask
N4     M4 under ``signoff``         signoff  +0.095      0.000     +0.024    n/a          0 main    n/a         level mask
M6     1.1 patch, ``make``          eco      +0.096      0.000     +0.024    n/a          0 router  n/a         level mask
N6     M6 under ``signoff``         signoff  +0.095      0.000     +0.024    n/a          0 main    n/a         level mask
R6     M6 built again               eco      +0.096      0.000     +0.024    n/a          0 router  n/a         level mask
C10    1.0 in a clean clone         signoff  +0.096      0.000     +0.025    n/a          0 main    530,999     release 1.1
C11    1.1 in the same clone        signoff  +0.095      0.000     +0.024    n/a          0 main    n/a         release 1.1
L11    C11 under ``--release``      signoff  +0.095      0.000     +0.024    n/a          0 main    n/a         release 1.1
D11    M6's GDS, extra DRC rules    drc      n/a         n/a       n/a       n/a          stopped   n/a         release 1.1
Q5     CI steps, one by one         test     n/a         n/a       n/a       n/a          n/a       530,999     README
Q6     CI steps, three at a time    test     n/a         n/a       n/a       n/a          n/a       530,999     README
U1     output flops at their pins   place    -0.668      -0.707    n/a       0            n/a       530,655     clock forms
U2     U1, adds in a region         place    -0.103      -0.200    n/a       0            n/a       530,655     clock forms
U3     output register by timing    place    +0.042      0.000     n/a       0            n/a       530,655     clock forms
U4     U3, scan enables by repair   place    +0.035      0.000     n/a       0            n/a       530,655     clock forms
A1     U3, 200 um, own gate leaves  groute   n/a         n/a       n/a       n/a          n/a       530,655     clock forms
A2     U4, 200 um, gates clustered  groute   n/a         n/a       n/a       n/a          n/a       530,655     clock forms
A3     U4, 100 um, balanced at grt  groute   n/a         n/a       n/a       n/a          n/a       530,655     clock forms
Z1     U4, A3, two routed rounds    touch    +0.124      0.000     +0.029    n/a          0 router  530,655     clock forms
S20    Z1 under ``make signoff``    signoff  +0.124      0.000     +0.029    n/a          0 main    530,655     README
Z2     Z1 with three more fixes     touch    +0.185      0.000     +0.027    n/a          0 router  530,655     clock forms
Q7     CI at ``6bd05b5``            test     n/a         n/a       n/a       n/a          n/a       530,655     README
Q8     CI at ``07a9909``            test     n/a         n/a       n/a       n/a          n/a       530,655     README
P20    Z1 under ``--release``       signoff  +0.124      0.000     +0.029    n/a          0 main    530,655     release 2.0
C20    2.0 in a clean clone         signoff  +0.124      0.000     +0.029    n/a          0 main    530,655     release 2.0
L20    C20 under ``--release``      signoff  +0.124      0.000     +0.029    n/a          0 main    530,655     release 2.0
Z3     buf_8 tree below the root    groute   -0.211      -0.606    +0.004    n/a          n/a       530,655     clock forms
Z4     leaf buf_8, memories early   groute   -0.309      -0.333    +0.020    n/a          n/a       530,655     clock forms
Z5     leaf buf_8, hold at groute   touch    +0.054      0.000     +0.030    n/a          0 router  530,655     clock forms
S25    Z5 under ``make signoff``    signoff  +0.054      0.000     +0.030    n/a          0 main    530,655     clock forms
Q9     CI at ``e6a1dbf``            test     n/a         n/a       n/a       n/a          n/a       530,655     README
Q10    CI at ``0453be0``            test     n/a         n/a       n/a       n/a          n/a       530,655     README
H1     Z1's placement, tree H1      touch    +0.259      0.000     +0.030    n/a          0 router  530,655     clock forms
S26    H1 under ``make signoff``    signoff  +0.258      0.000     +0.030    n/a          0 main    530,655     clock forms
H2     H1, memories a level up      touch    +0.251      0.000     +0.030    n/a          0 router  530,655     clock forms
S27    H2 under ``make signoff``    signoff  +0.252      0.000     +0.030    n/a          0 main    530,655     clock forms
H3     H1, two gate buffers         touch    +0.069      0.000     +0.030    n/a          0 router  530,655     clock forms
Q11    CI at ``f245792``            test     n/a         n/a       n/a       n/a          n/a       530,655     README
C21    2.0 second layout, clone     signoff  +0.258      0.000     +0.030    n/a          0 main    530,655     release 2.0
L21    C21 under ``--release``      signoff  +0.258      0.000     +0.030    n/a          0 main    530,655     release 2.0
Q14    CI at ``bbbb6c8``            test     n/a         n/a       n/a       n/a          n/a       530,655     README
=====  ===========================  =======  ==========  ========  ========  ===========  ========  ==========  ==========

Hold before the clock tree is not meaningful (ideal clocks, no repair) and is
given as n/a. F1 and F2 routed with no marker from the router's own check.
F1 and F2 hold an earlier form of the lane multipliers; F3 holds the
committed RTL. F4 to S5 hold the frozen RTL of commit ``e158450`` and are
recorded in ``runs/routed_closure.rst``; their flow figures after routing
scale OpenRCX's extraction by 1.11 (slow) and 0.89 (fast). S4's hold miss
is in the scan shift mode, and its functional hold passed. S5's DRC count
(611, main rules) was read from the deck's marker files after the run; its
extra rule set did not finish. From S6 on, sign-off runs the kit's main DRC
rules only, as a release run does above 10,000 cells. F6's hold figure is
the routed database before repair, at the slow corner. S7 failed only on the
open-item row for setup, which nothing failed under any more; S8 is the
whole run again without that row, and gave SIGNOFF PASS. T9 adds a buffer
after a slow XOR output to the second repair round, and S9, ``make
signoff`` on it, gave SIGNOFF PASS with all routed checks passing.

G1 to G3 are global routes with the route stage's repair, from T9's
placement, that judged the clock-branch balancing; their "WNS at tree"
figures are in ``runs/clean_closure.rst``. T10 and B10 are two clean clones
built side by side, whose databases were identical after every stage; T10's
figures after routing are from the flow's own extraction. X10 balanced the
branches again on T10's extracted wires and was stopped in its reroute.
K10 is T10 after the useful-skew stage, and S10, ``make signoff`` on it in
the same clone, gave SIGNOFF PASS with every own check passing. L10 is
``signoff run --release`` on K10. All of them are recorded in
``runs/clean_closure.rst``.

M3 to N6 are the ECO of release 1.1 on S10's final database, recorded in
``runs/level_mask_eco.rst``; their flow figures come from the ECO's own
extraction, which scales capacitance as sign-off does, and the area column
does not apply, because the ECO keeps 1.0's synthesis but for four modules.
N4 failed only its record check, and N6 gave SIGNOFF PASS. R6 built the
ECO again into a second folder, with every database identical to M6's. The trace of
the flow's optimistic port slack on S10's database is recorded in
``runs/flow_signoff_gap.rst``.

C10, C11 and L11 are the release runs of 1.1, in one clean clone of its
release commit ``f2a816d``: ``make signoff`` built 1.0 from synthesis and
signed it off (C10), built the ECO on C10's database and signed it off
(C11), and ``signoff run --release`` read C11's files (L11). D11 is the
kit's extra DRC rules, latch-up among them, on M6's GDS on one core. All
four are recorded in ``runs/release_1_1.rst``. Q5 timed each step of
``make test`` in a clean clone of ``c607600``, and Q6 timed ``.ci/run`` in
a clean clone of ``f2a816d``; both are given in the README.

The runs of release 2.0 start from the merged RTL at ``6f16c84`` and the
floorplan of ``flow/pins.tsv``. U1 to U4 are placements and A1 to A3 clock
forms judged at global route, recorded in ``runs/clock_forms.rst``: the
flow's figures for U runs are at placement with ideal clocks, and the A runs
are compared by clock spread. Z1 is ``make final`` at ``9c4daaa`` in the
working build, from the placement and route of ``6bd05b5``, whose inputs the
later commit left unchanged, to the two routed repair rounds and the final
database; its figures are the flow's, timed as sign-off times them. S20 is ``make signoff``
on Z1's build at ``396fb87``: the views, the whole sign-off run and the own
routed checks. Z2 is a second layout from synthesis in a build folder of its
own with a flow that is not committed, described in the same record.
Q7 and Q8 timed ``.ci/run`` in clean clones of ``6bd05b5`` and ``07a9909``;
they are given in the README.

C20 and L20 are the release runs of 2.0, in one clean clone of its release
commit ``e6a1dbf``: ``make signoff`` from synthesis (C20), whose databases
equal Z1's, and ``signoff run --release`` on C20's files (L20). P20 read
Z1's files under ``--release`` at the same commit before the clone was
made. The three are recorded in ``runs/release_2_0.rst``. Z3 to Z5 are
attempts at the power and hold-cell targets from Z1's placement, in a build
folder of their own with flows that are not committed (their changes are in
``runs/clock_forms.rst``): Z3 and Z4 were judged at global route and stopped
there, their figures the flow's at global route; Z5 ran to the final
database, and S25 is ``make signoff`` on it. Q9 and Q10 timed ``.ci/run`` in
clean clones of ``e6a1dbf`` and ``0453be0``; they are given in the README.

H1 to H3 build the clock tree by position (``flow/clock_tree.tcl``), each
from Z1's placement in a clone with a build folder of its own; H1 at eight
threads, H2 and H3 at six. H1's flow is that of commit ``97bf574``, H2's
and H3's differ from it as ``runs/attempts_2_0/h2_flow.diff`` and
``h3_flow.diff`` show. S26 and S27 are ``make signoff`` on H1 and H2. C21
and L21 are the release runs of 2.0's second layout, in one clean clone of
``f245792``, which adds to ``97bf574`` only a fix of the clock estimate's
negative test, recorded in ``runs/release_2_0.rst``. Q11 timed ``.ci/run``
in a clean clone of ``f245792``; it is given in the README. Q14 timed
``.ci/run`` in a clean clone of ``bbbb6c8``, the first commit whose test
command runs the two-lane bench and its negative test; it is given in the
README.


Release 2.0 summary
-------------------

The verdict lines, wall times and comparison below are those of
``runs/release_2_0.rst``, which gives the rest.

.. code-block:: text

   C20  SIGNOFF PASS witham_bts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   C20  routed checks: all 15 pass
   C20  exit 0 2026-12-25 17:01:31 after 7609 s
   L20  SIGNOFF PASS witham_bts: 30 passed; not applicable: frozen, rebuilt, levels, faults
   L20  release exit 0 2026-12-25 17:31:50 after 1819 s

C20, ``make signoff`` from synthesis to the own routed checks, took
2 h 6 min 49 s from 14:54:42 UTC, and L20 30 min 19 s, on a machine shared
with the runs P20 and Z3 to Z5.

=======================  ==========  ==========  ==========  ==========  ==========
Figure                   C10         C11         L11         C20         L20
=======================  ==========  ==========  ==========  ==========  ==========
verdict                  PASS        PASS        PASS        PASS        PASS
setup slack (ns)         +0.0956     +0.0953     +0.0953     +0.1237     +0.1237
hold slack (ns)          +0.0245     +0.0245     +0.0245     +0.0286     +0.0286
power (mW)               87.076      87.087      87.087      87.448      87.448
IR drop                  0.061%      0.061%      0.061%      0.086%      0.086%
DRC markers, main rules  0           0           0           0           0
port skew (ns)           0.4268      0.4267      0.4267      0.1603      0.1603
clock skew (ns)          0.640       0.639       n/a         0.311       0.311
hold cells               1,091       1,091       n/a         983         n/a
=======================  ==========  ==========  ==========  ==========  ==========


Release 2.0 summary, second layout
----------------------------------

The verdict lines, wall times and comparison below are those of
``runs/release_2_0.rst``, which gives the rest. The second layout,
commit ``f245792``, supersedes the first.

.. code-block:: text

   C21  SIGNOFF PASS witham_bts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   C21  routed checks: all 15 pass
   L21  SIGNOFF PASS witham_bts: 30 passed; not applicable: frozen, rebuilt, levels, faults
   L21  release exit 0 2026-12-25 23:34:03 after 1300 s

C21, ``make signoff`` from synthesis to the own routed checks, took
1 h 40 min 36 s from 21:53:01 UTC, and L21 21 min 40 s from 23:12:23,
beside C21's own routed checks, on a machine shared with runs H3 and Q11
and the end of S27.

=======================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                   C10         C11         L11         C20         C21         L21
=======================  ==========  ==========  ==========  ==========  ==========  ==========
verdict                  PASS        PASS        PASS        PASS        PASS        PASS
setup slack (ns)         +0.0956     +0.0953     +0.0953     +0.1237     +0.2583     +0.2583
hold slack (ns)          +0.0245     +0.0245     +0.0245     +0.0286     +0.0303     +0.0303
power (mW)               87.076      87.087      87.087      87.448      71.499      71.499
IR drop                  0.061%      0.061%      0.061%      0.086%      0.057%      0.057%
DRC markers, main rules  0           0           0           0           0           0
port skew (ns)           0.4268      0.4267      0.4267      0.1603      0.1500      0.1500
clock skew (ns)          0.640       0.639       n/a         0.311       0.264       n/a
hold cells               1,091       1,091       n/a         983         788         n/a
=======================  ==========  ==========  ==========  ==========  ==========  ==========
