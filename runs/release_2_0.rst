Release 2.0: the release runs from one clean clone
===================================================

Release 2.0 is commit ``f245792``, its second layout, with the clock tree
built by position (form H1, ``runs/clock_forms.rst``). Its first layout,
commit ``e6a1dbf``, is superseded; its release runs C20 and L20 are
recorded in the second part of this file.

Second layout: runs C21 and L21
-------------------------------

The release runs were made in one fresh clone of ``f245792``, with an empty
build folder (a link to a new folder under ``/var/cache``) and an empty
HOME. ``make signoff`` built the block from synthesis, wrote its views, ran
the whole sign-off command with ``--record`` and then the own routed checks
(run C21). ``signoff run signoff/witham_bts.toml --release --out
build/signoff/release`` read C21's files (run L21); it was started as soon
as C21's sign-off run had given its verdict, beside C21's own routed checks,
which only read those files. A first clean clone of ``97bf574`` was stopped
in its route stage when S26's own routed checks showed that the clock
estimate's negative test could not find a leaf net of the new tree;
``f245792`` fixes that test and changes nothing else.

The machine's 15 cores were shared: beside C21's eight threads ran, at a
lower priority, the route and repair stages of run H3 on six threads, and
for its first minutes the end of S27's own routed checks.

C21, the end of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS witham_bts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   routed checks: all 15 pass

L21, with ``--release``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1140 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS witham_bts: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release exit 0 2026-12-25 23:34:03 after 1300 s

================================================  ==============  ===============
Part                                              From (UTC)      Time
================================================  ==============  ===============
synthesis to the final GDS and picture            21:53:01        55 min
hand-off views                                    22:48:14        3 min
whole sign-off run with ``--record``              22:51:25        21 min
own routed checks                                 23:12:13        21 min
``make signoff`` in all, to its log's last line   21:53:01        1 h 40 min 36 s
L21, ``--release``, beside the routed checks      23:12:23        21 min 40 s
================================================  ==============  ===============

The longest stages were the route with its global-route balancing and
repair (1,743 s), the first routed repair round (426 s) and the second
(406 s); placement took 228 s and the clock tree 108 s. ``make signoff``
exited 0; its exit was taken when L21 had ended, at 23:34:03.

``git status`` in the clone after the runs showed the reports that the own
routed checks rewrite under ``runs/`` and ``runs/signoff.csv`` changed from
the first layout's; they are committed as C21 wrote them. The record item
of L21 compared C21's figures with that ``runs/signoff.csv``, which C21's
sign-off run had just written, so it holds the second layout to its own
figures. ``make pictures`` in the clone drew the README's pictures.

The synthesized netlist, every stage database of C21 from the floorplan to
the final one, its final DEF and netlist, and its LEF, Liberty and SDC views
(29 files) are identical, byte for byte, to those of run H1, which built form
H1 from Z1's placement in a clone of its own; its SPEF files differ from
H1's only in their ``*DATE`` line, and its GDS in 2,070 bytes, its dates
(KLayout's layout comparison found the two layouts equal). The sign-off
figures that C21 recorded equal S26's in every digit, so S26's routed
measurements, views and records are C21's.

=======================  ==========  ==========  ==========  ==========  ==========
Figure                   C11         L11         C20         C21         L21
=======================  ==========  ==========  ==========  ==========  ==========
verdict                  PASS        PASS        PASS        PASS        PASS
setup slack (ns)         +0.0953     +0.0953     +0.1237     +0.2583     +0.2583
hold slack (ns)          +0.0245     +0.0245     +0.0286     +0.0303     +0.0303
synthesized cells        34,875      34,875      34,823      34,823      34,823
wire length (um)         2,839,632   2,839,632   2,824,312   2,779,682   2,779,682
power (mW)               87.087      87.087      87.448      71.499      71.499
IR drop                  0.061%      0.061%      0.086%      0.057%      0.057%
DRC markers, main rules  0           0           0           0           0
port skew (ns)           0.4267      0.4267      0.1603      0.1500      0.1500
clock skew (ns)          0.639       n/a         0.311       0.264       n/a
clock wire (mm), nets    155.33,     n/a         154.03,     126.50,     n/a
                         1,648                   1,747       1,191
clock buffers            1,617       n/a         1,716       1,160       n/a
hold cells               1,091       n/a         983         788         n/a
=======================  ==========  ==========  ==========  ==========  ==========

The job targets of 2.0 that C21 missed, the clock gates' bounds (24 of 30)
and hold cells (788), stand in ``signoff/pending`` under keys of the
project's own, and the README gives each with its figure and what limits
it. The targets that the first layout missed and the second meets are
setup, clock skew, the longest clock net and power.

First layout: runs C20 and L20
------------------------------

The first layout is commit ``e6a1dbf``. Its release runs were made in one fresh
clone of that commit, with an empty build folder (a link to a new folder
under ``/var/cache``) and an empty HOME. ``make signoff`` built the block
from synthesis, wrote its views, ran the whole sign-off command with
``--record`` and then the own routed checks (run C20).
``signoff run signoff/witham_bts.toml --release --out
build/signoff/release`` then read C20's files (run L20).

The machine's 15 cores were shared. Beside C20's eight threads ran, at
first, P20 (below, at a lower priority, for 24 minutes), three clock tree
trials on two threads each for about ten minutes, and from the 18th minute
the runs Z3, Z4 and Z5 on six threads, one after the other
(``runs/clock_forms.rst``). Z5's own sign-off ran beside L20. The wall times
are therefore not those of an idle machine.

Before the clone was made, run P20 read run Z1's final database, netlist
and GDS in the working build folder with ``--release`` at the same commit,
to see whether the release bars or the project's own rows in
``signoff/pending`` would stop a release. It gave
``SIGNOFF PASS witham_bts: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` in 24 minutes.

Verdicts
~~~~~~~~

C20, the end of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS witham_bts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   routed checks: all 15 pass
   exit 0 2026-12-25 17:01:31 after 7609 s

L20, with ``--release``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1467 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS witham_bts: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release exit 0 2026-12-25 17:31:50 after 1819 s

Wall time
~~~~~~~~~

================================================  ==============  ===============
Part                                              From (UTC)      Time
================================================  ==============  ===============
synthesis to the final GDS and picture            14:54:42        1 h 8 min
hand-off views                                    16:02:41        4 min
whole sign-off run with ``--record``              16:06:46        28 min
own routed checks                                 16:34:35        27 min
``make signoff`` in all                           14:54:42        2 h 6 min 49 s
L20, ``--release``                                17:01:31        30 min 19 s
================================================  ==============  ===============

The longest stages were the route with its global-route balancing and
repair (2,028 s), the second routed repair round (616 s) and the first
(571 s). Placement took 244 s, the clock tree 78 s and synthesis 63 s.

Against Z1 and S20
~~~~~~~~~~~~~~~~~~

The synthesized netlist, every stage database of C20 from the floorplan to
the final one, its final DEF and netlist, and its LEF, Liberty and SDC views
are identical, byte for byte, to those of run Z1 in the working build
folder. Its SPEF files differ from Z1's only in their ``*DATE`` line. Its
GDS differs from Z1's in 2,070 bytes, its dates; KLayout's layout
comparison found the two layouts equal. ``git status`` in the clone after ``make
signoff`` showed no change, so every report that the own routed checks
rewrite under ``runs/`` (``routed_measurements.txt``,
``routed_floorplan_check.txt``, ``routed_views_check.txt``,
``flow_signoff_slack.txt``, ``clock_estimate.txt``) and ``signoff.csv`` came
out as S20 had written them. ``make pictures`` in the clone drew the same
pixels as the committed pictures (ImageMagick's ``compare`` counted 0
differing pixels); only the PNG's date chunks differed.

Against C10, C11 and L11
~~~~~~~~~~~~~~~~~~~~~~~~

C10 is release 1.0 and C11 and L11 release 1.1, all from the clean clone of
``f2a816d`` (``runs/release_1_1.rst``); the clock figures of C10 and C11 are
their routed measurements at that commit. Clock skew is over the registers
and the memory clock pins at the slow corner.

=======================  ==========  ==========  ==========  ==========  ==========
Figure                   C10         C11         L11         C20         L20
=======================  ==========  ==========  ==========  ==========  ==========
verdict                  PASS        PASS        PASS        PASS        PASS
setup slack (ns)         +0.0956     +0.0953     +0.0953     +0.1237     +0.1237
hold slack (ns)          +0.0245     +0.0245     +0.0245     +0.0286     +0.0286
synthesized cells        34,832      34,875      34,875      34,823      34,823
placed cells             49,215      49,384      49,384      49,065      49,065
wire length (um)         2,825,940   2,839,632   2,839,632   2,824,312   2,824,312
power (mW)               87.076      87.087      87.087      87.448      87.448
IR drop                  0.061%      0.061%      0.061%      0.086%      0.086%
DRC markers, main rules  0           0           0           0           0
mutants, control         96.7%, 100  100%, 100   100%, 100   100%, 100   100%, 100
coverage, lines          98.87%      98.87%      98.87%      98.87%      98.87%
port skew (ns)           0.4268      0.4267      0.4267      0.1603      0.1603
clock skew (ns)          0.640       0.639       n/a         0.311       0.311
clock wire (mm), nets    155.32,     155.33,     n/a         154.03,     n/a
                         1,648       1,648                   1,747
hold cells               1,091       1,091       n/a         983         n/a
=======================  ==========  ==========  ==========  ==========  ==========

The job targets of 2.0 that C20 missed (setup, clock skew, the clock gates'
bounds, the longest clock net, hold cells and power) stand in
``signoff/pending`` under keys of the project's own, and the README gives
each with its figure and what limits it.

What was not run or not met
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit's extra DRC rules and density rules were not part of these runs.
  The release run leaves the extra rules out above 10,000 cells; two earlier
  tries on this die did not end (``runs/release_1_1.rst``), and no third was
  made.
- The sign-off run of ``make signoff`` wrote its figures to
  ``runs/signoff.csv`` and compared none (``N/A record``), as a run with
  ``--record`` does. L20 compared the recorded figures within their bars.
- The runs shared the machine with the runs named above, so the wall times
  are not those of an idle machine.
