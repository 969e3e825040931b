Placement and clock forms of release 2.0
========================================

Release 2.0 is a new layout of the block at release 1.1's die and pins. This
record gives the placements and clock tree forms that were tried for it, the
trace of release 1.0's clock estimates against its routed wires that decided
how the forms were judged, and the figure that decided each. Every run here
is OpenROAD at the project's settings, from the merged RTL's synthesis and
the floorplan read from ``flow/pins.tsv``, unless it names release 1.0. The
1.0 runs read 1.0's clean-clone build (run C10's databases, identical to
S10's) and S10's sign-off parasitics, kept on this machine outside the
repository.

What 1.0's clock estimates missed
---------------------------------

``scripts/clock_estimate.tcl`` loads a database after the clock tree, times
it on placement and on global-route estimates, and compares every clock net
and every branch with the routed database timed on sign-off's parasitics,
all at the slow corner without derates. A branch is a clock gate with its
registers, the registers of one leaf buffer, or one memory clock pin, as
``flow/clock_branches.tcl`` groups them. On release 1.0
(``runs/clock_estimate_1_0.txt``):

=====================  =========  =========  ===========
Timing                 Sinks min  Sinks max  Spread (ns)
                       (ns)       (ns)
=====================  =========  =========  ===========
placement estimate     2.420      2.662      0.243
global-route estimate  2.343      2.766      0.423
routed, sign-off SPEF  2.079      2.697      0.618
=====================  =========  =========  ===========

The routed spread equals sign-off's clock skew figure of S10 (0.618 ns) and,
with the flow's own SPEF, the 0.640 ns recorded for 1.1. Eleven tree nets
crossed memory row y: the tree builder put 49 of the 64 last-level buffers
of the register tree in channel A, and nine of them drive leaf buffers in
channel B, so their wires run west over the row on Metal5, down the west
column and back east. ``clknet_6_14_0_clk_regs``, the 2,341 um net of the
1.1 records, is one of them (1,014 um of pins, 612 um west, 362 um down,
579 um east). The placement estimate sees only the direct distance and
missed these detours by 1,025 ps summed over the 11 nets. The global route
saw the detours (its lengths were within 10% of the routed ones) but priced
Metal5 at 0.093 fF/um where extraction gives 0.202 fF/um at the slow corner,
and Metal3 resistance at 1.54 ohm/um where the extracted clock nets had about
0.66 with their vias. The balancing of 1.0 ran on placement estimates, so it
could not see the detours at all.

``flow/clock_rc.tcl`` prices the clock wires as extraction does: Metal2 to
Metal5 at 0.66 ohm/um and 0.172, 0.160, 0.126 and 0.180 fF/um, with sign-off's
capacitance scale at each corner. With it, 1.0's global-route estimate
spreads 0.583 ns against the routed 0.609 ns over the branch means
(``runs/clock_estimate_1_0_rc.txt``). Every branch arrives about 0.1 ns
later in the estimate than routed, because the two root nets carry the
tree's non-default rule, whose wider spacing the estimate does not price.
With that common shift taken out, 297 of the 299 branch means lie within
50 ps of the routed ones (1 without the shift). Balancing needs only the
branches' differences, so from here on the forms were judged at global route
with this estimate, and the routed result of the chosen form is the check.

Placement of the output register
--------------------------------

Runs U1 to U3 started from the same floorplan, with the stall net and the
clock gates' test enables given trees of their own (``flow/port_trees.tcl``).
Slack is the flow's worst setup at the slow corner after placement repair,
with ideal clocks:

====  ==========================================================  =========
Run   Output register and final adds                              Worst
                                                                  setup (ns)
====  ==========================================================  =========
U1    output flops pinned beside their ``out_data`` pins          -0.668
U2    flops pinned, the three adds and the register in a region   -0.103
      320 um deep beside the pins
U3    placed by timing, as in 1.0                                 +0.042
====  ==========================================================  =========

The output flops drive the pins through 3.4 ns of output budget, while each
final add starts from the position memory's capture flops and runs a carry
chain of about 5.6 ns at the slow corner before the flop. Pinned at the
pins, U1 moved the wire from the flops to the pins into the add's cycle,
where placement repair strung 26 single-load ``rebuffer`` cells on it. In
U2 the adds sat 0.9 ns of wire from their inputs. U3 puts the adds beside
their inputs and the register beside the adds, and leaves the long wire to
the pins in the output budget, so the data flow keeps it. U3 also built the
scan flops' enables as a tree by position (598 buffers); at global route it
took 4.4 ns from ``scan_en`` to the farthest capture flop, 0.44 ns short, so
U4, the committed placement, leaves them to ``repair_design`` as 1.0 did.

Clock gates against the port budgets
------------------------------------

On U3 with the first clock form, after the tree and at placement estimates,
the gates' enables had +1.091 ns from ``out_ready`` and +0.716 ns from
``scan_en`` (1.0 at sign-off: +0.128 and +0.096 ns), and the worst
``out_ready`` path became the memory enables at +0.414 ns. The gates'
clock pins still arrived 0.6 to 0.8 ns before their registers. Cloning each
gate so that it drives a local group would add its clones to both trees and
would gain less than the trees already gave, so no gate is cloned.

Clock forms
-----------

Each form is the tree builder's tree on the placement, then global routing,
timed with ``flow/clock_rc.tcl``. Spread is over every register and memory
clock pin.

====  =============================================  ==========  ===========  =======
Run   Form                                           Placement   Global       Clock
                                                     spread      route        buffers
                                                     (ns)        spread (ns)
====  =============================================  ==========  ===========  =======
A1    buffers 200 um apart, each clock gate and      0.669       1.879        n/a
      memory pin on a leaf of its own (U3)
A2    buffers 200 um apart, gates and memories       0.487       1.031        n/a
      clustered by the tree builder (U4)
A3    buffers 100 um apart, clustered (U4), as 1.0   0.397       0.587        810
A3b   A3, branches balanced at global route          n/a         0.293        1,297
====  =============================================  ==========  ===========  =======

A1 and A2 looked better than A3 on the placement estimate and were far worse
once routed globally. With the gates and memories on leaves of their own,
the tree builder chained its latency buffers over the memory rows: lane y's
gate ``u_gate_1b`` took its clock at 3.0 ns through two buffers that each
drove more than 0.3 pF, and its registers arrived at 4.0 ns. With buffers
200 um apart the register tree's nets crossed the rows for longer. A3 is the
tree of 1.0.

A3b balances A3 on the global routes: each branch earlier than the 95%
quantile of the register arrivals (2.536 ns) gets whole ``sg13g2_buf_4``
buffers ahead of its own pins, at most four, and the branches are routed
again. 487 buffers went in, and 20 branches stayed later than the quantile,
up to 2.711 ns: the clock pins of the four memories of rows y and z, lane
z's ``u_gate_dt``, one capture gate and the channel B leaves under the
tree's row crossings. That gives 0.29 ns at global route, at the target of
0.30 ns, with the routed shift still to be seen. This is the committed form
(``flow/cts.tcl``, ``flow/route.tcl``).

The first routed layout, run Z1
-------------------------------

Run Z1 is ``make final`` at commit ``6bd05b5``: placement U4, form A3 with
the branches balanced at global route (484 buffers, 20 branches later than
the target), detailed routing, and the two routed repair rounds. Each
routed stage was extracted with sign-off's capacitance scale and timed with
the port budgets read on the extracted wires. The branch reports below are
the flow's, with its 5% late derate, at the slow corner:

=========================================  ==========  ==========  ===========
Database                                   Sinks min   Sinks max   Spread (ns)
                                           (ns)        (ns)
=========================================  ==========  ==========  ===========
global route, balanced, estimate           2.425       2.710       0.285
``5_route``, extracted                     2.240       2.567       0.327
``5_eco``, extracted                       2.241       2.567       0.326
=========================================  ==========  ==========  ===========

Every branch came 0.126 ns earlier routed than estimated, the common shift
seen on 1.0. With it taken out, 274 of the 296 branch means lie within
50 ps of the estimate, and the largest difference is 85 ps: the clock pins
of ``u_mem_pos_z`` and ``u_mem_coef_z`` and three of lane z's gates, which
the estimate had among the late branches, arrived 75 to 85 ps earlier than
the others. The routed spread, 0.33 ns, is half of 1.1's 0.64 ns but above
the target of 0.30 ns.

Setup at the slow corner, as sign-off times it, went from -0.471 ns after
detailed routing (``out_ready`` to ``u_mem_coef_z``'s enable, through a
wrapper gate placed 1 mm from its macro) to +0.042 ns after the first
repair round and +0.124 ns after the second, the worst paths then being
lane y's and lane z's final adds into ``out_data[127]`` and
``out_data[191]``. Hold at the fast corner ended at +0.029 ns.

Sign-off (run S20) read Z1's final database at +0.1237 ns of setup, where
the flow's final report read +0.124 ns, and gave a clock skew of 0.311 ns
over registers and macro clock pins, against 0.618 ns for 1.0 (S10).

A second layout, run Z2
-----------------------

Run Z2 tried three further fixes in a build folder of its own, from
synthesis, while Z1 was signed off. Its flow is not committed. It grouped
the sinks of the stall tree and of the gates' test-enable tree inside one
floorplan region each before bisecting, so that no group's net crosses a
memory row (Z1's ``scan_en`` path into lane z's ``u_gate_1b`` ran round row
y and missed by 0.25 ns after detailed routing); it pinned each memory's
enable gates beside the macro's enable pins, one row beyond the capture
flops (Z1's miss of 0.47 ns into ``u_mem_coef_z``); and it balanced the
clock branches once more in the first routed repair round, on the extracted
wires, against the 95% quantile.

========================================  ========  ========
Flow's report                             Z1        Z2
========================================  ========  ========
spread after detailed routing (ns)        0.327     0.790
spread, final (ns)                        0.326     0.298
clock buffers added at global route       484       466
clock buffers added on routed wires       0         123
worst setup, slow (ns)                    +0.124    +0.185
worst hold, fast (ns)                     +0.029    +0.027
slew misses of the flow's 1.0 ns limit    8         154
========================================  ========  ========

Z2's tree came out of the global-route balance wider than Z1's (0.79 ns
estimated there as well, so the estimate held: 286 of 293 branch means
within 50 ps after the common shift), and the routed round brought it to
0.298 ns. Its 154 slew misses of the flow's own 1.0 ns limit, which the
second round did not repair, were not traced, and Z2 was not signed off.

Attempts at power and hold cells, runs Z3 to Z5
-----------------------------------------------

After the release commit, three runs tried the two targets that Z1 missed
by most, power and hold cells, each from Z1's placement in a build folder
of its own at six threads, with flow changes that are not committed. Their
changes against ``e6a1dbf`` are ``runs/attempts_2_0/z3_flow.diff`` to
``z5_flow.diff``, and the scripts that measured Z1 and the tree trials are
beside them.

Where Z1's clock power goes. ``clock_power.tcl`` on Z1's final database, at
the typical corner with the clock's own activity, gave the clock network
31.6 mW: 708 inner ``sg13g2_buf_16`` 17.4 mW, the 524 ``sg13g2_buf_16`` that
drive registers, memories or gates 10.4 mW, and the 484 balancing
``sg13g2_buf_4`` 3.8 mW. The tree builder chose ``sg13g2_buf_16`` for every
level (its log: root, sink and characterisation buffer).

Where Z1's SRAM hold cells go. 361 of the memories' input pins have a chain
of ``sg13g2_dlygate4sd3_1`` cells, 2 on 265 of them and 3 on 77; every hold
cell of Z1 is that cell, the kit's longest delay, about 0.24 ns at the fast
corner. On ``u_mem_coef_x``'s ``A_DIN[32]`` the fast Liberty asks 0.384 ns
of hold, the launching flop gives 0.145 ns of clock to output, and the
memory's clock pin arrives 0.11 ns after the flop's. The tree builder
inserted 839 of Z1's 983 hold cells in the clock tree stage, before the
branches were balanced, when the registers spread over 0.58 ns.
``hold_model.tcl`` asks how many cells the pins with a finite hold slack
would need if the memory clock came earlier at the fast corner by a shift:

===============================  ======  ======  ======  ======  ======  ======
Memory clock earlier, fast (ns)  0       0.05    0.10    0.15    0.20    0.30
===============================  ======  ======  ======  ======  ======  ======
cells on the SRAM inputs         725     701     663     492     367     334
===============================  ======  ======  ======  ======  ======  ======

Z1 has 780 such cells. Reaching 600 in all takes the memories about
0.15 ns earlier at the fast corner, about 0.3 ns at the slow one, which is
as wide as the skew target over registers and memory clock pins.

Tree trials on Z1's placement, before balancing, on placement estimates
(``cts_trial.tcl``):

=====  ============================================  =======  ===========
Trial  Tree buffers                                  Spread   Clock power
                                                     (ns)     (mW)
=====  ============================================  =======  ===========
V0     ``sg13g2_buf_16`` throughout, as Z1           0.397    29.05
V1     ``sg13g2_buf_8`` at the leaves                0.319    26.41
V2     ``sg13g2_buf_16`` root, ``sg13g2_buf_8``      0.477    21.99
       elsewhere
=====  ============================================  =======  ===========

Runs:

- Z3: tree V2, and the memory clock pins brought to the 5% quantile of the
  register arrivals by taking out buffers that drive one memory pin alone.
  At global route after balancing the sinks spread over 0.510 ns against
  Z1's 0.285 ns: 14 leaf branches of the register tree arrived at 2.93 to
  2.99 ns, beyond what four balancing buffers can follow. The memory pins
  share their buffers in pairs, so only two buffers came out. Stopped in
  detailed routing.
- Z4: tree V1, and buffers that reach memory clock pins alone taken out
  down to the same quantile (eight came out, the memories at 2.23 to
  2.34 ns). Balancing then lifted the early registers to the 95% target
  (2.54 ns), so the memories ended 0.3 ns before the registers and the
  sinks spread over 0.503 ns at global route. The memories' target must
  follow the balanced registers. Stopped in the first routed repair round.
- Z5: tree V1; hold repaired only in the route stage, after balancing, on
  global-route parasitics, and no more in the tree stage; the memories
  balanced to 0.065 ns before the registers' target, the early edge of the
  balanced band (one buffer came out). At global route after balancing the
  sinks spread over 0.391 ns, and the route stage inserted 727 hold cells
  for 392 endpoints. Z5 ran to the final database and S25 signed it off:
  SIGNOFF PASS, 29 checks, and its own routed checks passed, 15 of 15.
  Setup +0.054 ns (lane z's final add into
  ``out_data[191]``), hold +0.030 ns, clock skew 0.390 ns, power 84.59 mW at
  sign-off (84.28 mW in the routed measurement, the clock network 29.59 mW
  against Z1's 32.40 mW), 773 hold cells (SRAM inputs 730, scan shift 29,
  functional 14, return bus 0), 13 of 30 gates within their bounds, the
  longest clock net 2,590 um, and 153.9 mm of clock wire in 1,763 nets with
  1,732 buffers, 315 of them ``sg13g2_buf_8``
  (``runs/attempts_2_0/z5_routed_measurements.txt``). Against Z1 that is
  2.9 mW and 210 hold cells less, but 0.079 ns more skew and 0.070 ns less
  setup, so the release keeps Z1's layout. Repairing hold only on the
  balanced tree took the scan shift cells from 116 to 29.

Neither target was met. Smaller leaf buffers save clock power but widen the
spread on this tree, and the hold cells on the SRAM inputs follow the
memories' own hold time at the fast corner: taking them below 600 needs the
memory clock pins earlier than the skew target allows.

Not done
--------

No form with its own trunk, one tree for each channel and region fed from
the west column, was built. It would keep every tree net out of the rows,
but the tree builder balances gated against ungated branches only within
one tree, so it would need its own balancing across the regions. The A
runs were judged at global route on an estimate whose agreement with routed
wires had been shown on release 1.0's tree only; A3b's routed check is Z1,
and the release run C20 built the same layout (``runs/release_2_0.rst``).
Z3 and Z4 were judged at global route on the same estimate and not routed.
