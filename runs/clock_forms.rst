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
0.30 ns, with the routed shift still to be seen. This was the form of the
first layout (``flow/cts.tcl`` and ``flow/route.tcl`` at ``e6a1dbf``); the
second keeps its balance in the route stage under form H1's tree.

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

After the first layout's release commit, three runs tried the two targets
that Z1 missed by most, power and hold cells, each from Z1's placement in a build folder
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

Trees built by position, runs H1 to H3
--------------------------------------

The trace of Z1's tree showed where its misses came from. On Z1's final
database 21 clock nets were longer than 600 um and nine longer than
1,200 um; eight of the nine, and 12 of the 21, joined sinks of channels A
and B in one net. The tree builder's register tree and its gates' and
memories' tree both did so, and such a net routes round row y through the
west column, since the memories block Metal2 to Metal4 and Metal5 runs east
and west.
Under each clock gate it built binary levels over leaves of four registers:
lane y's ``u_gate_2a`` drove 122 registers through five buffer levels of 55
buffers, where the fanout limit of 8 needs three levels of 19 buffers. And
the placer had put some gates by their enables, up to a memory row from
their registers: lane z's ``u_gate_2a`` sat in channel A over 122 registers
in channel B. None of the tree builder's settings tried in A1 to A3 and
Z3 to Z5 changed any of the three, so ``flow/clock_tree.tcl`` builds the
tree itself, from the clock's structure:

- each clock gate moves to the centroid of its registers, which are
  clustered by position, by bisection along the longer side, into groups
  of at most 8 under ``sg13g2_buf_8`` leaf buffers, and these again under
  ``sg13g2_buf_16`` until at most 8 are left; the gate, whose only size is
  weak, drives one ``sg13g2_buf_16`` beside it, which drives them;
- each region, the three thirds of channels A and B and the two halves of
  the east region, gets a tree of its own over its registers, memory clock
  pins and gates, level by level, each gate entering at the level of its
  own tree's depth; a group spans at most 450 um (700 um at the top of a
  gate's tree);
- a trunk of ``sg13g2_buf_16`` repeaters at most 500 um apart runs from a
  root beside the ``clk`` pin along the west column and the region's
  channel to each region's root, so that only the trunks cross the rows,
  in the west column;
- whole ``sg13g2_buf_8`` buffers in front of each region's root bring the
  regions' mean arrivals on placement estimates, with the clock wires priced
  by ``flow/clock_rc.tcl``, within 0.1 ns of the latest region's;
- the route stage balances the branches on global routes as before.

A first trial on Z1's placement, before the gate buffer was added, had the
gates drive their trees' tops directly: the gated registers came up to
1.6 ns after their gates and the sinks spread over 1.75 ns on placement
estimates. With the buffer beside each gate they spread over 0.47 ns, and
this is form H1.

Run H1 is ``make final`` with form H1 from Z1's placement (the database
that C20 rebuilt from synthesis byte for byte), at eight threads, in a
clone of ``54f40e1`` with the flow of commit ``97bf574`` (whose comments
were written after the run); S26 is
``make signoff`` on it. Figures from the own routed checks of S26 and its
sign-off run; the release run C21 rebuilt H1 byte for byte and wrote the
same routed measurements (``runs/routed_measurements.txt``):

=====================================  ================  ================
Figure                                 Z1 (C20)          H1 (S26)
=====================================  ================  ================
setup, slow, sign-off (ns)             +0.1237           +0.2583
hold, fast, sign-off (ns)              +0.0286           +0.0303
power, typical, sign-off (mW)          87.45             71.50
clock network power (mW)               32.40             16.58
skew, registers and memories (ns)      0.311             0.264
insertion delay, slow (ns)             2.134 to 2.445    1.864 to 2.129
gates within their bounds              13 of 30          24 of 30
longest clock net (um)                 2,332             708
clock wire (mm), nets, buffers         154.0, 1,747,     126.5, 1,191,
                                       1,716             1,160
hold cells                             983               788
=====================================  ================  ================

H1's 1,160 clock buffers are 759 of the tree (25 trunk repeaters, 28 in
front of the region roots) and 401 ``sg13g2_buf_4`` of the global-route
balance, which left no branch late; its longest net is the top of lane z's
``u_gate_2b`` tree. The worst setup path is now ``out_ready``'s budget into
lane z's ``u_gate_1b`` (+0.259 ns); the final adds that limited Z1 have
+0.317 ns (``out_data[127]``) and +0.418 ns (``out_data[191]``). The six
gates over their bounds are the five with 64 registers, 1 to 20 ps over, the
top of each tree driven by one buffer over a 700 um line of capture flops or
a lane's spread, and ``u_output_register/u_gate_valid``, 0.15 ns over, whose
one register sits behind the buffer that every gate drives, where the bound
of a one-register gate allows none. Of the 788 hold cells 718 delay SRAM
inputs.

The estimate against the routed wires (review finding R20-1). On H1's
first routed database, extracted, the branch means came 0.047 ns earlier on
average than on the balanced global routes (Z1: 0.126 ns; H1's nets carry no
non-default rule); 120 of the 284 branch means lie within 50 ps of the
estimate as they are and 267 once that shift is taken out, the largest
difference being 95 ps, lane y's ``u_gate_3b``. The estimate and the
routed wires now agree within 0.05 ns on the mean, but not on every branch,
so H1 was judged, as Z1 was, on its routed and extracted database.

H1 missed two targets, hold cells and the gates' bounds, and one run
tried each from H1's flow, in build folders of their own from the same
placement:

- H2: the memory clock pins enter their region's tree a level up, one
  buffer earlier than the registers; the route stage balances them to
  0.15 ns before the registers' target instead of to it (Z5's change to
  ``balance_branches``, with a larger offset); and hold is repaired only
  after the balance, in the route stage and the routed rounds, as in Z5.
  The hold model on Z1's pins put 600 cells at about 0.15 ns of earlier
  memory clock at the fast corner. S27 is ``make signoff`` on H2:
  SIGNOFF PASS, setup +0.252 ns, hold +0.030 ns, 71.49 mW, and 671 hold cells (SRAM inputs 664,
  scan shift 6, functional 1), 117 fewer than H1, still above 600; the
  memory clock pins early by design widen the skew over registers and
  memory clock pins to 0.310 ns, 10 ps over its target, where H1 has
  0.264 ns (``runs/attempts_2_0/h2_routed_measurements.txt``). Its own
  routed checks ran on the flow before the negative test's fix of
  ``f245792`` and failed only in that test, as S26's did. Taking the hold
  cells to 600 would, by that model, need the memories earlier still,
  against the skew target, so H2 is not released.
- H3: the two structural causes of the gates' misses. A gate with one
  register drives it itself, and where the top of a gate's tree spans more
  than 450 um, two buffers beside the gate each drive half of it. Run H3
  ran to the final database (flow figures; no sign-off run, and its power
  was not measured, because the workload activity of S26 names H1's clock
  nets, ``runs/attempts_2_0/h3_routed_measurements.txt``): 26 of the 30
  gates within their bounds, ``u_gate_valid`` among them, but the two
  capture-position gates and the ``u_gate_2b`` of lanes y and z, which now
  drive two buffers, stay 4 to 12 ps over: the second buffer slows the
  gate itself by about 0.075 ns, which raises the bound by as much, and
  the halves of the tree below came out no faster than H1's whole. The
  clock skew was 0.238 ns and the longest clock net 593 um, but the global
  route balance added 573 buffers (H1: 401), hold cells rose to 808, and
  setup fell to +0.069 ns, on lane y's final add into ``out_data[127]``,
  which the routed repair rounds left at that. H3 is not released. The
  kit's clock gates come in one size only, so no gate can drive the top of
  a wide tree itself.

The flow changes of H2 and H3 against H1's are
``runs/attempts_2_0/h2_flow.diff`` and ``h3_flow.diff``.
