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

Not checked
-----------

Neither S4 nor S5 had finished when this record was written. DRC was still
running in both: two parts of the kit's deck (the well rules and the
latch-up rules) had run for 110 minutes in S4 and 55 minutes in S5, while its
other parts took 20 to 40 minutes. The runs therefore have no verdict, the
DRC of this layout is unknown, and ``runs/signoff.csv`` has not been written.

The placed utilization in the routed floorplan table (96.61%) counts the
filler cells, and is recorded only. No hand-off views (LEF abstract, Liberty
timing model per corner) were written. The flow's own timing reads only the
functional constraints, so shift-mode timing is known only from sign-off.
