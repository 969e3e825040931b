Closure from a clean clone
==========================

This pass made the build repeat, balanced the clock branches, added a
useful-skew stage on the routed database, and ran ``make signoff`` in a
clean clone. The RTL is the frozen RTL of commit ``e158450`` in every run
here. Run names refer to the run table (``runs/runs.rst``).

Builds that repeat
------------------

Three builds of commit ``f0ecc10`` on this machine placed the design
identically, with ``3_place.def`` hashing to ``3aeee4e5``: two clean clones
with the build folders ``builds/alpha`` and ``builds/second_build``, and
this checkout with a fresh build folder of another name. Synthesis gave the
same netlist (``0e54cf1d``) in each. Run T9's placement, built on an
earlier machine with the same flow, differs from them in four lines only,
the orientation of four return-bus flops at unchanged positions:

.. code-block:: text

   < - u_return_bus/east_data\[46\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 81600 245700 ) N ;
   > - u_return_bus/east_data\[46\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 81600 245700 ) FN ;
   (and east_data[71], rbus_out_data[46], rbus_out_data[78])

The orientation is the last choice of ``optimize_mirroring``, which picks
between mirror images of equal cost. Which part of the earlier machine's
run changed that choice was not found, so the step was taken out of the
placement stage (commit ``f648326``). Every position comes from the steps
before it.

Two clean clones of commit ``f648326``, with the build folders
``builds/closure_a`` (run T10) and ``builds/repeat_b`` (run B10), were then
built side by side at eight threads each. Their databases hash the same
after every stage that both reached:

=====================  ==========  ==========
Database               T10         B10
=====================  ==========  ==========
``3_place.def``        10b1a6ef    10b1a6ef
``3_place.odb``        9af773cd    9af773cd
``4_cts.odb``          0934c1d9    0934c1d9
``5_route.odb``        39372475    39372475
``5_eco.odb``          b135480f    b135480f
``5_touch.odb``        9f361722    9f361722
``5_skew.odb``         e74cf793    e74cf793
final DEF              efce01c6    efce01c6
=====================  ==========  ==========

The hashes are the first eight hex digits of each file's MD5. The final
database equals ``5_skew.odb``. The two final GDS files differ in 2,070
bytes, the dates that the stream writes into its library and cell headers;
KLayout's layout comparison (``LayoutDiff``), run by hand on both, found
their geometry identical. Both clones
built the stages up to ``5_touch`` at commit ``f648326`` and the later
stages at commit ``2acde98``, which changed none of the earlier stages'
inputs.

Clock branches
--------------

The tree builder puts the 30 clock gates and the 8 memory clock pins on one
macro tree and the 1,874 ungated registers on another, and balances the
gated branches against the ungated ones only coarsely. On T9's final
database the branches' mean arrivals at the slow corner spread from 1.99 to
2.58 ns. On the worst paths the launch clock came 0.27 to 0.38 ns after the
capture clock (``flow/session.tcl``, ``report_path_skew``).

``flow/clock_balance.tcl`` runs after the tree. It groups the clock pins
into branches (a clock gate with its registers, the registers of one buffer
of the ungated tree, or one memory pin), and puts ``sg13g2_buf_4`` cells
ahead of each early branch's own pins until its mean arrival lies within
0.05 ns of the 99% quantile of the register arrivals. Moving each clock
gate to the middle of its registers was tried as well. The runs below are
judged at global route with the route stage's repair, all from T9's
placement:

=====  =====================================  ===========  ==========  ===========  ==========  ==========
Run    Tree                                   WNS at tree  TNS at      WNS at       TNS at      Register
                                              (ns)         tree (ns)   global       global      spread
                                                                       route (ns)   route (ns)  (ns)
=====  =====================================  ===========  ==========  ===========  ==========  ==========
G1     T9's tree                              -0.075       -1.137      -0.209       -9.81       0.659
G2     balanced, gates moved to registers     -0.002       -0.007      -0.251       -1.08       0.444
G3     balanced, gates where placed           -0.112       -1.773      -0.121       -6.52       0.430
=====  =====================================  ===========  ==========  ===========  ==========  ==========

G2 lengthened the ``out_ready`` stall path to the lane gates, which moved
away from the east edge with their registers, to -0.251 ns. The flow keeps
G3's form. In T10 the balancing added 384 buffers and narrowed the spread
at the tree from 0.48 to 0.26 ns, on placement estimates.

Once routed, the estimates did not hold. On T10's routed database the
branch means spread from 2.21 to 2.86 ns, about as wide as before; which
clock wires the placement estimates misjudged was not traced. Routing still came out better than before the change: T10's
routed database read -0.395 ns and -78.8 ns of total negative slack before
repair, against -0.527 and -150.6 ns for F6.

A second balancing on the extracted wires, in the second repair round, was
tried on T10's repaired database (run X10). It narrowed the spread of the
branch means from 0.67 to 0.28 ns before the reroute, but the repair
reached the same slack as without it (+0.221 against +0.240 ns before the
reroute), and the run was stopped in its reroute to free the cores for the
clean-clone run. It is not in the flow.

Useful skew after routing
-------------------------

T10's second repair round sized lane y's final add to +0.24 ns, and its
full reroute left the path at -0.077 ns, from ``captured[0]`` of lane y's
position capture register to ``out_data[122]`` of the output register:

.. code-block:: text

   -0.077    2.458    2.329    0.129  g_capture[1].u_capture_position/captured[0]$_DFF_P_/Q -> u_output_register/out_data[122]$_SDFF_PP0_/D

The output register's gated clock arrived 0.13 ns before the capture
register's. The new stage ``5_skew`` (``flow/skew.tcl``) extracts the routed
wires and, while the worst setup path ends in a gated branch whose clock
arrives more than 0.05 ns before its launch clock, puts one buffer ahead of
that branch's clock gate. Hold is then repaired, and every signal wire is
routed again, since the router cannot keep the others. On T10's database
it added one buffer ahead of ``u_output_register/u_gate_data`` and found no
hold miss:

.. code-block:: text

   skew: -0.077 ns from g_capture[1].u_capture_position/captured[0]$_DFF_P_/Q to u_output_register/out_data[122]$_SDFF_PP0_/D, launch 2.458, capture 2.329: buffer 1 ahead of u_output_register/u_gate_data/u_cell
   skew: 1 clock buffers added
   [INFO RSZ-0033] No hold violations found.

Before the reroute the path read +0.037 ns. The port budgets follow the
register nearest the mean clock arrival, so the same buffer moved the
``out_ready`` paths to the lane clock gates from +0.243 to +0.108 ns.

After the stage's full reroute the flow read +0.165 ns at the slow corner
and +0.040 ns of hold (run K10), with the output register's paths now at
zero skew:

.. code-block:: text

      0.165    2.458    2.463   -0.005  g_capture[1].u_capture_position/captured[0]$_DFF_P_/Q -> u_output_register/out_data[122]$_SDFF_PP0_/D
      0.205     port    1.401        -  scan_en -> u_lane_array/g_lane_per_axis.g_axis[1].u_lane/u_gate_2a/u_cell/SCE
      0.231     port    1.616        -  out_ready -> u_lane_array/g_lane_per_axis.g_axis[0].u_lane/u_gate_1a/u_cell/GATE

The clean-clone sign-off
------------------------

Run S10 was ``make signoff`` in the clone of T10 (``builds/closure_a``),
after it took commit ``2acde98``: the stages up to ``5_touch`` were
already built there from synthesis at ``f648326``, with the same inputs, so
make built the useful-skew stage, the final database, the views and the
checks. Its lock check passed. Every own routed check passed, the views check
among them, and the sign-off command gave SIGNOFF PASS:

.. code-block:: text

   scan shift: PASS, 8 chains, 4166 flops, 2670 shift cycles
   views check: all 34 checks pass
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 298 s
   PASS  clocks       10 of 10 items passed, 554 s
   PASS  lvs          11 of 11 items passed, 1539 s
   PASS  mutants      2 of 2 items passed, 1680 s
   PASS  drc          3 of 3 items passed, 1691 s
   PASS  ir           2 of 2 items passed, 1915 s
   SIGNOFF PASS witham_bts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run L10, ``signoff run --release`` on the same database in a
folder of its own, first failed only on its record check, because
``runs/signoff.csv`` still held S9's power (85.178 mW against 87.076). Run
again once S10 had written its record, it gave SIGNOFF PASS with the same
figures as S10:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 244 s
   PASS  drc          3 of 3 items passed, 1858 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS witham_bts: 30 passed; not applicable: frozen, rebuilt, levels, faults


================================  ==============  ==============
Figure                            S9              S10
================================  ==============  ==============
setup slack, slow                 +0.168 ns       +0.096 ns
hold slack, worst                 +0.016 ns       +0.025 ns
worst setup endpoint              out_data[127]   lane 1 gate_2a, from ``scan_en``
port skew, slow                   0.308 ns        0.427 ns
clock skew, registers and         0.583 ns        0.640 ns
macros, slow (own measurement)
clock slew                        94 ps           71 ps
hold cells                        1,185           1,091
hold cell area                    19,349 um2      17,814 um2
power, sustained workload         85.18 mW        87.08 mW
IR drop, VDD and VSS              0.063%, 0.055%  0.061%, 0.060%
DRC, main rules                   0 markers       0 markers
control mutants caught            17 of 20        20 of 20
placed utilization, no filler     60.67%          60.80%
================================  ==============  ==============

The setup margin fell short of the aim of 0.20 ns. The output register's
paths were taken off the worst list, and the worst paths now start at the
ports: ``scan_en`` and ``out_ready`` into the lane clock gates, whose clocks
arrive about 0.9 ns before their registers' while the port budgets count
from the mean register arrival. The flow read those paths about 0.1 ns
better than sign-off did, and the cause of that difference was not traced.
The balancing buffers raised power by 1.9 mW.

Checks that were left out before
--------------------------------

The kit's extra DRC rule set was run once more with ``--only drc``, on
T9's final layout (S10's layout came too late in the session), from a copy
of the configuration with ``decks.extra_rules = true`` and ``patience =
10``, at a low priority beside the other runs. The main rules and five of
the six extra parts ended with no marker, ``extra0`` (every rule but
latch-up and metal) after 4 h 17 min:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 15418.0 seconds

``extra4`` (latch-up, LU.c and LU.c1) had not ended after 4 h 43 min on a
loaded machine and was stopped, so the latch-up rules remain unchecked.

The routed floorplan check's placed utilization now leaves out filler and
decap cells (LEF class CORE SPACER). On T9's routed database it reads
60.67%, against 96.51% with filler, and equals the sign-off command's own
``utilisation_pct``.

The three control mutants that survived (91, 103 and 108) now fail the
bench. The memories are simulated with the project's own models
(``tb/sram_sp_512x64_model.sv``, ``tb/sram_tp_512x32_model.sv``), named
under ``[[macro]]`` in the sign-off configuration. The two-port model
returns the inverted written word, and flags the read, when a read meets a
write of the same address, which the datasheet leaves undefined ("no
conflict handling"). The single-port model flags a write-through. The
datasheet allows write-through, so that flag holds the block to its own
interface rule that a read and a write never share a cycle, and not to a
limit of the macro. Both flags arm after 32 quiet edges, because the design
drives both enables before reset acts. ``make test`` runs
``tests/cases/memory_model_flags.sh``, which sees each flag fire on an RTL
copy with the fault.

Not checked
-----------

The kit's extra DRC rules were not run on S10's layout, and on T9's layout
their latch-up part was stopped unfinished (above). The density rules were not
run, and the block has no metal fill. S10 is not a build of one commit from
an empty folder, as described above. X10 was stopped before its reroute
ended, so whether balancing on the extracted wires helps after routing is
not known. The final adds and the output register were not placed from the
data flow, and moving the clock gates to their registers (G2) was left out.
The useful-skew stage adds a buffer only where the capture clock is early;
it does not push a capture clock past its launch clock.
