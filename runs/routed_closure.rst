Routed repair and sign-off
==========================

The first pass (``runs/first_pass.rst``) left three kinds of miss after
routing: setup on the stall tree from ``out_ready`` and on ``scan_en``,
electrical limits (slew, capacitance and one clock buffer with 16 sinks),
and hold at the fast corner. This pass found the cause of each in the
reports, fixed it in the flow, added a repair stage on the routed database,
and ran the whole sign-off command twice. The RTL is the frozen RTL of
commit ``e158450`` in every run here.

Causes and fixes
----------------

Clock buffer with 16 sinks
  The tree builder left one buffer of lane 1's ``clk_1b`` branch driving 16
  leaf buffers. ``flow/clock_split.tcl`` now splits any clock net with more
  than 8 sinks into groups of at most 8 by position, each behind a copy of
  the net's driver, so that every sink gains the same delay. It found exactly
  that one net.

``scan_en`` to the clock-gate enables after the tree
  The clock gates sit at the roots of their branches, about 1 ns before their
  registers, and ``repair_timing -skip_last_gasp`` left -0.209 ns on them.
  Without the flag, the last-gasp sizing reached +0.002 ns on the same
  database, so the tree stage now runs it.

A string of 36 buffers on an adder path
  Setup repair at global route rebuffered one net of lane 0's position adder
  into 36 single-load ``sg13g2_buf_1`` cells in a row, 4.6 ns of delay, which
  showed as -0.561 ns once extracted:

  .. code-block:: text

     u_adder/rebuffer19242/X (sg13g2_buf_1)   0.123   4.638
     ...                                       (34 more)
     u_adder/rebuffer19207/X (sg13g2_buf_1)   0.113   8.988
     -0.561   slack (VIOLATED)

  The route stage now repairs setup by sizing and pin swapping only, which
  reached +0.001 ns at global route.

Slew on the stall tree
  In the first pass, buffer removal during setup repair left one buffer
  driving a macro enable at 3.5 ns of slew, after the only slew repair. Slew
  is now repaired again after setup, with the 400 um wire limit of
  placement and 20% slew and capacitance margins.

Routed repair (``flow/eco.tcl``, stage ``5_eco``)
  The stage extracts the routed wires with OpenRCX, scales them to the
  sign-off corners, repairs slew and capacitance, sizes cells for setup
  margin, inserts hold buffers, legalizes only new and resized cells, and
  routes again in detail on the updated guides. Rebuffering is left out,
  because on routed nets it fails to rebuild trees from the global routes
  (RSZ-0074). Dropping only the touched nets' wires left wire ends off their
  pins (DRT-1010), so every signal wire is dropped and routed again.

Runs
----

==========  ===========================  ===========  ===========  ===========  ===========
Run         Database                     Setup slow   Hold fast    Slew, cap    Source
==========  ===========================  ===========  ===========  ===========  ===========
F3          first pass, routed           -0.683 ns    -0.025 ns    not read     flow
S3          F3                           -0.987 ns    -0.019 ns    fail         sign-off
F4          this flow, routed            -0.444 ns    +0.005 ns    0, 0         flow, +/-11% RC
E4          F4 after ``5_eco``           +0.015 ns    +0.041 ns    0, 0         flow, +/-11% RC
S4          E4                           -0.018 ns    -0.037 ns    pass         sign-off
==========  ===========================  ===========  ===========  ===========  ===========

S4's hold miss is in the scan shift mode; functional hold passed at every
corner. The flow's figures use OpenRCX's rules scaled by 1.11 and 0.89, and
sign-off scales capacitance by 1.12 and 0.88, which explains part of the
33 ps between E4 and S4.

Sign-off run S4
---------------

S4 is ``make signoff`` on E4, built with the flow of commit ``c86a7e6`` in
this checkout. Every check that had finished when this record was written
passed except slack:

.. code-block:: text

   FAIL  slack        39 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.018212 ns, u_packet_decoder/block_time[0]
       to u_lane_array/g_lane_per_axis.g_axis[2].u_lane/dt_capture[15]; 1 of 13054 endpoints
     fail hold/shift/typ_1p20V_25C: -0.005526 ns, rst_n to u_reset_sync/stage_first/D
     fail hold/shift/fast_1p32V_m40C: -0.036726 ns, rst_n to u_reset_sync/stage_first/D

Electrical, clocks (port skew included), power, IR drop, LVS, antenna,
routing, the bench, gate-level simulation on both netlists, coverage and
mutants all passed. The routed repair now sizes for 0.1 ns of setup margin instead of
0.05 ns, and puts one ``sg13g2_dlygate4sd1_1`` in front of the synchronizer's
first stage. The functional session of the flow cannot see the shift-mode
hold check on ``rst_n``, because the functional constraints bound ``rst_n``
only by a maximum delay.

Sign-off run S5 from a clean clone
----------------------------------

S5 is the end-to-end run. A fresh clone of the repository at commit
``c86a7e6``, with an empty build folder, ran ``make final`` through routing.
It was then updated to commit ``9d085fa``, which changed only the routed
repair stage and the checks, so ``make signoff`` redid the flow from the
repair stage on, ran the project's routed checks (floorplan and scan trace,
four-state simulation of the final netlist, scan shift through the eight
chains, routed measurements and their negative tests, all passing), and ran
the whole sign-off command with ``--record``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        41 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.015913 ns (at least 0),
       u_packet_decoder/block_time[1]$_DFFE_PN0P_/Q to
       u_lane_array/g_lane_per_axis.g_axis[2].u_lane/dt_capture[15]$_DFFE_PP_/D;
       1 of 13054 endpoints miss

Both shift-mode hold misses of S4 are gone, and functional hold passes at
every corner. The one setup miss is listed in ``signoff/pending``. Its path
runs from the decoder's block time through the walker to lane z's dt capture
register, and two cells on it cost most of the time:

.. code-block:: text

   0.7249    3.3234 v hold18074/X (sg13g2_dlygate4sd3_1)
   0.9412    7.5751 ^ u_list_walker/_399_/Y (sg13g2_xnor2_1)   81 fF, 1.063 ns slew

The hold delay cell sits at the start register's output, so it delays every
load of ``block_time[1]``, not only the hold endpoint that it was added for.
The walker's ``xnor2_1`` drives a long wire towards lane z, which the detailed
reroute made longer than the repair stage had seen. A second repair round on
the rerouted wires (sizing that gate up, and moving the delay to the hold
endpoint's own branch) is the next step and has not been run. The clone's run compares no lock, because the locked
limits lie outside the clone. S4, run in this checkout, compared them and
passed.

The clean clone matched this checkout's synthesized netlist and floorplan
byte for byte. Its placement mirrored one cell more (14,770 against 14,769),
so its later stages differ slightly: routed slack +0.018 ns against +0.015 ns
by the flow's own extraction.

A second repair round was tried once on E5's database, outside the committed
flow: ``flow/eco.tcl`` without the delay-cell step, run again on the rerouted
wires. It resized 4 cells, reached +0.112 ns before its reroute and +0.030 ns
after it by the flow's extraction, and the sign-off command's slack check
alone (``--only slack``) then read -0.003 ns on the same decoder-to-lane
endpoint, with hold at +0.018 ns. One more round moves the miss from 16 ps to
3 ps but does not close it, so the fix belongs on the path itself: the hold
delay cell moved off the start register's output onto the hold endpoint's own
branch, and the walker's ``xnor2_1`` sized up before routing.

The routed checks' tables are ``runs/routed_measurements.txt`` and
``runs/routed_floorplan_check.txt``, copied from the clone, and the layout
picture is ``runs/layout_routed.png``, drawn by ``flow/picture.py`` from the
clone's GDS.

DRC of S5, read after the run
-----------------------------

The session that started S5 ended before its DRC did, but the kit's deck
parts that had finished left their marker files. The main rules found 611
markers, all along the three edges where a row's coefficient and position
macros abutted (x = 892.9 to 897.8 um, in rows x, y and z):

.. code-block:: text

   back.lyrdb    M1.b    605   Metal1 space 0.12 um, rule 0.18 um
   wells.lyrdb   NW.b1   6     n-well space 1.56 um, rule 1.80 um (different nets)
   front.lyrdb           0
   extra1, 2, 3, 5       0

Each macro draws Metal1 and an n-well close to its own edge, so two abutted
macros break both rules. The floorplan now leaves ten sites (4.80 um) between
the two macros of each row. The extra rule set was run again on S5's layout
alone, with ``--only drc`` in a folder of its own (see Not checked below).

Runs F6 to S7: macro spacing, a flow slew limit and a second repair round
-------------------------------------------------------------------------

F6 is the flow from synthesis on with three changes: the macro spacing above,
a flow-only slew limit of 1.0 ns (the kit's is 2.5 ns), against which the
stages repair at a 15 to 20% margin, and sign-off without the kit's extra DRC
rules, as a release run over 10,000 cells has it. The slew limit answers S5's
path, where an ``sg13g2_xnor2_1``, the only size the kit has, drove 81 fF at
1.06 ns. Synthesis matched S5's byte for byte (558,884 um2 at the floorplan).

S6 is ``make signoff`` on F6's repaired database (E6), run in this checkout,
so it compared the lock. It is the first whole run with a verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1577 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   OPEN  slack        41 of 42 items passed, 231 s
           fail setup/func/slow_1p08V_125C: -0.10372 ns (at least 0), g_capture[1].u_capture_position/captured[1]$_DFF_P_/Q
           to u_output_register/out_data[127]$_SDFF_PP0_/D; 1 of 13054 endpoints miss
   SIGNOFF OPEN witham_bts (not signed off): 28 passed; open: slack

Every other group passed, LVS, antenna, routing, IR drop, power, gate-level
simulation, coverage and mutants included. The new miss runs from lane y's
position capture through its 128-bit final add to the output register. Two
things cost it the time. The output register sits behind its clock gate, and
its clock arrives 0.48 ns before the launch register's (2.00 against
2.49 ns), because the tree builder balances gated branches only coarsely. And
the add's last ``sg13g2_xnor2_1`` drives 40 fF towards the east region at
0.54 ns slew. The repair stage had sized the path to +0.108 ns before its
reroute, and the full detailed reroute took 0.20 ns from it.

A second repair round (stage ``5_touch``, T7) now runs on the repair stage's
extracted wires: sizing only, for 0.25 ns of setup margin, and hold. An
attempt to route again only the nets that it changed failed twice. With only
those nets' wires dropped, the router stopped on wires that end on macro pins
and ports off the track grid (DRT-1010, 60 nets). With those nets dropped
too, it routed every net again over the kept wires and reached 321,466
markers in its first pass, so it was stopped. The stage therefore drops
every signal wire and routes again, as the repair stage does.

==========  ===========================  ===========  ===========  ===========  ===========
Run         Database                     Setup slow   Hold fast    Slew, cap    Source
==========  ===========================  ===========  ===========  ===========  ===========
F6          routed, before repair        -0.527 ns    -0.061 ns    11, 0 (1)    flow, +/-11% RC
E6          after ``5_eco``              -0.089 ns    +0.041 ns    8, 0 (1)     flow, +/-11% RC
S6          E6                           -0.104 ns    +0.023 ns    pass         sign-off
T7          E6 after ``5_touch``         +0.031 ns    +0.038 ns    8, 0 (1)     flow, +/-11% RC
==========  ===========================  ===========  ===========  ===========  ===========

(1) Pins over the flow's own 1.0 ns limit. The kit's limit is met.

In T7 the sizing reached +0.197 ns before the reroute, and the reroute left
+0.031 ns on the same output-register endpoint. Every other endpoint has at
least 0.227 ns by the flow's extraction.

Sign-off runs S7 and S8
-----------------------

S7 is ``make signoff`` on T7: the routed checks (floorplan and scan trace,
four-state simulation of the final netlist, scan shift through the eight
chains at 6 x 521 and 2 x 520 flops, the routed measurements and their
negative tests, all passing) and the whole sign-off run with ``--record``.
Every group passed, but slack failed on its open-item row, which nothing
failed under any more:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 188 s
     fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
       witham_bts:slack:setup/func/slow_1p08V_125C: remove the row

The row was removed, and S8 ran the whole command again with ``--record`` on
the same database. Its figures are in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 213 s
   PASS  clocks       10 of 10 items passed, 1018 s
   PASS  lvs          11 of 11 items passed, 1563 s
   PASS  drc          3 of 3 items passed, 1589 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   figures: ... power_mw=85.192 period_ns=8.51 setup_slack_ns=0.017296 hold_slack_ns=0.015754 ...
   SIGNOFF PASS witham_bts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's slow-corner setup slack is +0.017 ns on the same output-register
endpoint, and the next endpoint has +0.213 ns. Sign-off read 14 ps less than
the flow here and 15 ps less in S6.

Runs T9 and S9: a buffer after the add's last XOR
-------------------------------------------------

S8 passed by 17 ps, less than the 14 to 15 ps by which the flow's slack and
sign-off's differed, and less than a clean clone's one-cell difference in
placement could move. The path's largest single stage was the add's last
``sg13g2_xnor2_1`` driving 40 fF towards the east region at 0.54 ns slew, and
the kit has no larger xor2 or xnor2. The second repair round now first puts
an ``sg13g2_buf_4`` after each ``xor2_1`` or ``xnor2_1`` with more than
0.4 ns of slew on a path under 0.25 ns of setup, before it sizes. On E6's
database that is this one cell:

.. code-block:: text

   touch: buffered u_lane_array/g_lane_per_axis.g_axis[1].u_adder/_672_/Y
   touch: 1 XOR outputs buffered

T9 is the second repair round with this step, and S9 is ``make signoff`` on
it: the routed checks (all five pass) and the whole sign-off run with
``--record``.

==========  ===========================  ===========  ===========  ===========  ===========
Run         Database                     Setup slow   Hold fast    Slew, cap    Source
==========  ===========================  ===========  ===========  ===========  ===========
T7          before its reroute           +0.197 ns    n/a          n/a          flow, +/-11% RC
T7          routed                       +0.031 ns    +0.038 ns    8, 0 (1)     flow, +/-11% RC
S8          T7                           +0.017 ns    +0.016 ns    pass         sign-off
T9          before its reroute           +0.253 ns    n/a          n/a          flow, +/-11% RC
T9          routed                       +0.183 ns    +0.040 ns    8, 0 (1)     flow, +/-11% RC
S9          T9                           +0.168 ns    +0.016 ns    pass         sign-off
==========  ===========================  ===========  ===========  ===========  ===========

(1) Pins over the flow's own 1.0 ns limit. The kit's limit is met.

.. code-block:: text

   routed checks: all 5 pass
   PASS  slack        42 of 42 items passed, 226 s
   PASS  clocks       10 of 10 items passed, 1032 s
   PASS  lvs          11 of 11 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 1661 s
   figures: ... power_mw=85.178 period_ns=8.51 setup_slack_ns=0.16822 hold_slack_ns=0.016318 ...
   SIGNOFF PASS witham_bts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's worst setup endpoint is still the output register's
``out_data[127]``, now at +0.168 ns, and the next has +0.233 ns. The buffer
took 0.15 ns from the path. Hold is unchanged at +0.016 ns, and the hold
cells (1,185, 19,349 um2) are the same. ``runs/signoff.csv`` is S9's record,
and the routed tables and the layout picture come from T9.

Not checked
-----------

The whole runs from S6 on leave out the kit's extra DRC rule set. One run of
it, with ``--only drc`` on S5's layout (still with abutted macros), found no
marker in the parts that ended; the largest part (``extra0``, every rule but
latch-up and metal) took 2 h 10 min, and the latch-up part (``extra4``, LU.c
and LU.c1) had not ended at the command's limit of 180 minutes:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11403 s
     error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The kit's density rules were not run, and the block has no metal fill. S7,
S8 and S9 ran in this checkout, where every stage was rebuilt from synthesis
with the committed flow, and not in a clean clone. The placed utilization in the
routed floorplan table (96.51%) counts the filler cells, and is recorded
only. The flow's own timing reads only the functional constraints, so
shift-mode timing is known only from sign-off.
