Witham-BTS integration notes
============================

Witham-BTS is one flat hard macro, ``witham_bts``, in IHP SG13G2. It sits
between the host link, across the die to the west, and the force pipelines,
which adjoin it on the east. Its outline is a 2:1 rectangle with the long side
east to west. These notes give what you need to place the block in the chip,
feed it, clock it, time its ports, reset it and test it, and they list what is
left to the chip. What is seen at each port, cycle by cycle, is given in the
Witham-BTS interface.

Each measured figure names the run that gave it, and the runs are listed in
the run table. The sections up to Release 1.1 describe releases 1.0 and 1.1;
section Release 2.0 gives what release 2.0 changes and its own figures, and
where it gives a figure, that figure replaces the earlier one. For 1.0 and
1.1, the hand-off views come from the routed database of run K10.
Run S10, ``make signoff`` in a clean clone, took that database through the
sign-off command with SIGNOFF PASS, with the kit's extra DRC rules left out,
and accepted its views. The pin and supply figures below were read from the
abstract of the earlier run T9, whose pin and supply sections are the same
as K10's, byte for byte.

Outline and pins
----------------

The outline was fixed at RTL freeze from the synthesized netlist's area, at
53% starting utilization. The die is 2,494.80 um by 1,247.40 um, and its
derivation is given in the Witham-BTS specification (section RTL freeze).

Every signal pin is a Metal3 rectangle on the west or east edge, 1.0 um deep
and 0.2 um wide. The table gives the height of the first and last pin centre
of each group above the south edge, as the LEF abstract of run T9 has them.
Within a group the bits run from the least significant in the south, and the
valid and ready pins lie north of the data.

===================  ===================================================  ======  ======  ========  ========  =======
Interface            Ports                                                Edge    Layer   From      To        Pitch
===================  ===================================================  ======  ======  ========  ========  =======
return bus exit      ``rbus_out_data[191:0]``, ``rbus_out_valid``         west    Metal3  213.36    374.64    0.84
clock, reset, scan   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,      west    Metal3  431.76    607.32    9.24
                     ``scan_in[7:0]``, ``scan_out[7:0]``
packet input         ``in_data[127:0]``, ``in_valid``, ``in_ready``       west    Metal3  630.00    1,009.26  2.94
return bus entry     ``rbus_in_data[191:0]``, ``rbus_in_valid``           east    Metal3  213.36    374.64    0.84
particle output      ``out_data[274:0]``, ``out_valid``, ``out_ready``    east    Metal3  427.98    891.66    1.68
===================  ===================================================  ======  ======  ========  ========  =======

Heights and pitches are in um. The clock group runs from south to north in the
order ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to
``scan_in[7]`` and ``scan_out[0]`` to ``scan_out[7]``. The return bus leaves
on the west at the heights at which it enters on the east, so bit k of
``rbus_out_data`` is level with bit k of ``rbus_in_data``. The floorplan may
also put pins on Metal5 where a group is too dense for every other Metal3
track, and run T9 has none there.

Every pin centre lies on a multiple of 0.42 um above the south edge, which is
the Metal3 pitch. Place the block with its south edge on your Metal3 track
grid, so that every pin lies on one of your tracks, and reach each pin along
Metal3 from outside the outline. The return bus pins take every other track
over 161 um of each edge, so Metal3 wiring of your own in front of them
blocks their access.

Placement and edges
-------------------

Place the block with its west edge towards the host link and its east edge
towards the force pipelines, in R0 or MX. MX reverses the order of the pins
from south to north.

The block keeps its cells 10.56 um inside its west and east edges and
11.34 um inside its north and south edges. In the GDS of run T9 no cell,
macro or well comes nearer an edge than 10.32 um, the n-well at the west edge.
Within the west and east margins the block has only its pins and some
routing on Metal2 to Metal5 beside the pin groups. Your cells can therefore
stand up to the outline without a keep-out of their own.

The LEF abstract of run T9 blocks Metal1 to TopMetal1 across the whole
width of the outline, from 10.71 um above the south edge to 10.71 um below
the north edge. The Metal3 obstruction is cut around each signal pin,
widened by the layer's 0.21 um spacing along the edge, so that your wire can
land on the pin end-on. The TopMetal1 obstruction is cut around the supply
pins. The two strips of 10.71 um along the north and south edges hold no
shape of the block on any metal layer, so your router may use them.
Elsewhere over the outline you can route only on TopMetal2.

Layers and supply
-----------------

=============  =======================================================
Layer          Use in the block
=============  =======================================================
Metal1 to      signals
Metal4
Metal5         signals, and horizontal supply straps
TopMetal1      vertical supply straps and the block's supply pins
TopMetal2      not used, left to the chip
=============  =======================================================

No signal of the block runs above Metal5. The supply nets are ``VDD``
(1.20 V nominal) and ``VSS``. In the abstract of run T9 each supply pin is a
vertical TopMetal1 strap that runs from 11.12 um above the south edge to
11.12 um below the north edge. Some ``VSS`` straps reach 0.41 um further at
one end or both.

=======  =========  ======  ======  =======  ====================
Net      Layer      Straps  Width   Pitch    First strap, from
                                             the west edge
=======  =========  ======  ======  =======  ====================
``VDD``  TopMetal1  50      4.0 um  50 um    26.56 to 30.56 um
``VSS``  TopMetal1  50      4.0 um  50 um    18.56 to 22.56 um
=======  =========  ======  ======  =======  ====================

A ``VSS`` strap and a ``VDD`` strap stand 8 um apart, centre to centre, in
every 50 um, and the last ``VDD`` strap ends 14.24 um from the east edge. Join
the block to the chip grid with horizontal TopMetal2 straps that cross the
block, with a TopVia2 at every crossing of a strap of the same net. Every
TopMetal1 pin must be joined this way, because the block's own IR drop is
measured with each of them held at its net's voltage.

The block's share of the static IR drop budget is 3% of the supply on each
rail (36 mV at 1.20 V). It is measured from the block's TopMetal1 pins at the
power of the sustained workload. In run S10 that power was 87.08 mW at the
typical corner (about 73 mA at 1.20 V), and the block dropped 0.061% on
``VDD`` and 0.060% on ``VSS``. Everything between your supply and those pins,
including the TopMetal2 straps and their TopVia2 cuts, is your share. The two
drops add, so your chip budget up to the pins must leave room for the block's
3%.

Clock and modes
---------------

The block has one clock, ``clk``, and sign-off checks it in two modes.

========  ========================  ===========  =============================
Mode      ``clk``                   Uncertainty  Settings
                                    (setup,
                                    hold)
========  ========================  ===========  =============================
func      117.5 MHz (8.51 ns)       255 ps and   ``test_mode`` = 0,
                                    50 ps        ``scan_en`` free
shift     25 MHz (40 ns)            255 ps and   ``scan_en`` = 1,
                                    50 ps        ``test_mode`` = 1
========  ========================  ===========  =============================

Setup and hold are checked in both modes at the slow corner (slow_1p08V_125C,
maximum RC) and the fast corner (fast_1p32V_m40C, minimum RC), with 5%
derates. The 8.51 ns period is the target at the slow corner.

Clock latency
~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's 4,166
registers. Your chip must bring the clock to the neighbours' registers at the
same time, on average, which is the block's mean register latency. The table
gives it for each corner from the views of run K10. The mean counts from the
input of the sg13g2_buf_4 that the standalone constraints put ahead of
``clk``, as written in their header, and is later than the latency from the
pin itself by that buffer's delay. ``clk`` is driven at the transition that
an sg13g2_buf_4 gives it, as the models assume. The earliest and latest
sinks, registers and macros together, are the models' rising
``min_clock_tree_path`` and ``max_clock_tree_path`` values.

=======  ==========  ========  ========  ==========================
Corner   Transition  Earliest  Latest    Mean register latency,
         at ``clk``  sink      sink      from the sg13g2_buf_4 input
         (rise)
=======  ==========  ========  ========  ==========================
slow     0.198 ns    1.970 ns  2.609 ns  2.282 ns
typical  0.119 ns    1.273 ns  1.700 ns  1.452 ns
fast     0.071 ns    0.845 ns  1.116 ns  0.953 ns
=======  ==========  ========  ========  ==========================

Balance to the mean, not to the midpoint of the earliest and latest sink.
In K10 the balancing of the clock branches left 0.64 ns between them at the
slow corner. The models hold each latency as one number. A slower edge at ``clk``
than the table's lengthens every latency, which only flat timing shows.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers.
An input delay is the time after that arrival at which the chip delivers the
signal to the pin. An output delay is the time before the next arrival by which
the chip needs the signal at the pin. The budgets hold as stated when your
chip's clock reaches the neighbours' registers at the block's mean register
latency after the ``clk`` pin (section Clock latency). The Liberty models give
the port timing against the ``clk`` pin. The minimum delay of every port is
zero, so hold is checked with the signal changing right at the clock arrival.

=================================  =========  ==========  ==============  ======================
Ports                              Direction  Mode        Delay outside   Left inside the block
=================================  =========  ==========  ==============  ======================
``in_valid``, ``in_data``          input      func        4.3 ns          3.96 ns
``in_ready``                       output     func        4.3 ns          3.96 ns
``out_valid``, ``out_data``        output     func        3.4 ns          4.86 ns
``out_ready``                      input      func        3.4 ns          4.86 ns
``rbus_in_valid``,                 input      func        3.8 ns          4.46 ns
``rbus_in_data``
``rbus_out_valid``,                output     func        4.3 ns          3.96 ns
``rbus_out_data``
``scan_en``, ``test_mode``,        both       func        40% (3.40 ns)   4.85 ns
``scan_in``, ``scan_out``
every port                         both       shift       40% (16 ns)     23.75 ns
=================================  =========  ==========  ==============  ======================

The time left inside the block is the period less the outside delay and the
255 ps setup margin, before clock-to-output, setup and derates. Each input is
timed as driven by an sg13g2_buf_4, and each output with a 10 fF load. The
budgets do not cover a weaker driver or a larger load.

Every input and output of the packet input, the particle output and the
return bus is driven by a flop or goes straight to one, except ``out_ready``.
``out_ready`` stalls the block in the cycle that it arrives and reaches nearly
every flop and all seven SRAM enables, so it is the block's most critical
input. The return bus keeps exactly two register stages inside the outline,
the first near the east edge and the second near the west edge. Both
neighbours' timing counts on them, and a word crosses in exactly two cycles.

``rst_n`` is asynchronous in the func mode. The block bounds its path from the
pin to the reset synchronizer to one period and gives it no hold check, so
the models carry a setup arc on ``rst_n`` and no hold arc. In the shift mode
``rst_n`` is timed like every other port, because it then reaches the
registers directly.

Reset and first transfer
------------------------

``rst_n`` is asynchronous and active low, and the block synchronizes both its
assertion and its release to ``clk``, so ``in_ready`` and ``out_valid`` change
only after rising edges. Keep ``clk`` running through the reset and hold
``rst_n`` low for at least three rising edges. The edges below are named as in
the Witham-BTS interface (section Reset).

=====================  ============================================================
Edge                   What your chip sees
=====================  ============================================================
A0                     the first edge at which ``rst_n`` is sampled low
A1                     ``in_ready`` and ``out_valid`` are low after this edge
E0                     the first edge at which ``rst_n`` is sampled high
E514                   ``in_ready`` is high after this edge
E515                   the first edge at which a beat can be taken
=====================  ============================================================

From E2 to E513 the block clears its link memory, one entry an edge, so the
first beat can be taken 515 rising edges after E0 (4.38 us at 117.5 MHz).
Wait for ``in_ready`` rather than counting edges. After power-up
``in_ready`` and ``out_valid`` are unknown until A1, so your neighbours must
not act on them before the block's reset has asserted. After the reset T is
0, no particle is valid and every level is empty, so a ``SET_TIME`` is
executed if it comes before the first particle. The output sends nothing
until the first packet has been taken, and ``out_data`` is unknown until its
first word is loaded.

You do not have to reset the host link with the block. Data beats of a packet
that a reset cut are dropped and counted as framing errors, the block finds
the next header by itself, and the first reply reports them. A reset
withdraws any word waiting on the output, so a step in progress ends without
its closing reply, and the host must not wait for it. A new reset at any time
starts again from A0.

The return bus is not reset and keeps its two-cycle delay through a reset.
``rbus_out_valid`` is known two edges after ``rbus_in_valid`` is known, so
the force pipelines must drive a known valid for the host link to see one.

Scan
----

Full scan is inserted after synthesis as eight chains, balanced within one
flop. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. In run S10 every
one of the 4,166 flops of run K10's routed netlist was found on a chain, and
the project's scan-shift simulation passed through all eight chains.

=====================  ====================================================
Port                   Use
=====================  ====================================================
``scan_en``            high to shift, low to capture
``test_mode``          high for the whole scan test
``scan_in[7:0]``       chain inputs
``scan_out[7:0]``      chain outputs
=====================  ====================================================

The chain lengths are those that run S10 found.

==========  ==================  =================  ==========================
Chains      Flops on each       Shift clock        Cycles to load a pattern
==========  ==================  =================  ==========================
6           521                 25 MHz (40 ns)     521
2           520                 25 MHz (40 ns)
==========  ==================  =================  ==========================

You shift with ``scan_en`` and ``test_mode`` high, which is the shift mode.
The two return bus stages are on the chains, so the return bus carries no
words while ``scan_en`` is high. While ``test_mode`` is high, the enables of
all seven SRAMs are held low and ``rst_n`` resets the block directly, without
the synchronizer. The clock gates' test enables are driven by ``scan_en``
alone, so capture cycles test the functional enables and the stall tree.

Capture cycles, with ``scan_en`` low and ``test_mode`` high, run the
functional paths, which the func mode times at 8.51 ns with ``scan_en`` left
free. ``test_mode`` only holds the memory enables low and sends ``rst_n``
straight to the registers, a path that the shift mode times. No signed-off
mode holds ``test_mode`` high with ``scan_en`` low.

The chains exist only in the routed netlist, and the RTL ties ``scan_out``
low. No test patterns come with the block, so you generate them from the
netlist. Hold ``scan_en`` and ``test_mode`` low in functional operation.
After scan testing, reset the block with ``test_mode`` low for at least three
rising edges before functional traffic, because a reset in test mode clears
no link entry.

What the chain test leaves untested
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seven SRAM arrays are not on the chains, and their enables are held low
in test mode, so no scan pattern writes or reads them. Each macro's BIST
ports (``A_BIST_*``, and ``B_BIST_*`` on the two-port macro) are tied
inactive inside its wrapper and are not brought to the block's ports, so you
cannot run a memory BIST through the block. The nets into the macros (address,
write data and enables) end at macro pins that no flop observes. The capture
flops at the read data take the macro's held output, which a pattern cannot
set.

The arrays and these nets are therefore exercised only by functional traffic.
Particle packets write the six coefficient and position memories and the
link memory, and a ``STEP`` reads them back as predicted particles. The
project's testbench checks this against the reference model on the RTL and
the netlists, but it is not a production test. Bits 63:52 of every
coefficient word and bits 31:30 of every link word are always written zero,
so no functional test sets them.

Hand-off views
--------------

``make views`` writes the views into ``build/witham_bts/views`` from the
final database. Each Liberty model and each set of constraints is written in
an OpenROAD session of its own with only its corner loaded, since with several
corners loaded the fast model takes the slow corner's clock-to-output and
hides hold misses at the chip.

=================================  ==============================================================
View                               Content
=================================  ==============================================================
``witham_bts.gds``                 the full layout, Metal1 to TopMetal1, without metal fill
``witham_bts.lef``                 outline, 813 signal pins on Metal3, ``VDD`` and ``VSS`` on
                                   TopMetal1, and obstructions on Metal1 to TopMetal1 cut
                                   around each pin (section Placement and edges)
``witham_bts.v``                   the routed gate-level netlist, scan chains included
``witham_bts_slow.lib``,           timing models of the ports at the slow, typical and fast
``witham_bts_typical.lib``,        corners, with ``VDD`` and ``VSS`` as supply pins
``witham_bts_fast.lib``
``witham_bts_slow.sdc``,           the constraints that each model is written from
``witham_bts_typical.sdc``,
``witham_bts_fast.sdc``
``witham_bts_slow.spef``,          parasitics of the routed block at maximum, nominal and
``witham_bts_typical.spef``,       minimum RC
``witham_bts_fast.spef``
``witham_bts_func_CORNER.sdc``,    the block's constraints for each mode and corner, standalone
``witham_bts_shift_CORNER.sdc``    (section Standalone constraints)
``witham_bts_func.sdc``,           the project's own constraints for the modes func and shift
``witham_bts_shift.sdc``
=================================  ==============================================================

Each model is written from the functional constraints with every input's
driving cell replaced by the transition that the sg13g2_buf_4 gives at that
input. In the views of run K10 that is 0.198 ns rising and 0.164 ns falling
at ``clk`` at the slow corner. A driving cell's delay would otherwise be counted
into every arc, and your own driver comes on top. The files
``witham_bts_CORNER.sdc`` are those constraints. The setup and hold values of
each model include the block's 5% derates, because a chip's derates do not
reach a model's checks. The clock-to-output delays and clock latencies are
without derates, so your own derates apply to them. The models carry no port
budgets, which the standalone constraints hold. No sign-off covers the typical
corner, so its model is an estimate.

The block is checked by sign-off as one flat level, so there is no inner
hierarchy to time flat. You can time the block in the chip from its Liberty
models, or flat from its netlist and SPEF.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

``make views`` also writes the block's constraints for each mode and corner
in a form that loads with only the views and the kit:
``witham_bts_func_CORNER.sdc`` and ``witham_bts_shift_CORNER.sdc`` for the
slow, typical and fast corners. They hold the commands of the project's
constraints of the modes func and shift, with every port budget resolved to a
plain number, and they source no other file. Load the file of the mode and
corner that you time. The files ``witham_bts_func.sdc`` and
``witham_bts_shift.sdc`` beside them are the project's own, and they source
the sign-off command's SDC procedures.

The project's constraints count each port budget from the mean clock arrival
at the block's registers. With the routed block's SPEF loaded and the clock
propagated, the sign-off command's procedure ``at_mean_arrival`` takes each
register's clock arrival midway between its early and late value and
averages these over all registers. It then names the
register whose arrival lies nearest that mean as the reference pin of every
input and output delay. OpenSTA adds the reference register's clock arrival
to an input delay and subtracts it from an output delay, using the late
arrival for ``-max`` and the early arrival for ``-min``. ``make views``
evaluates that procedure in one OpenROAD session a corner and writes the
numbers that follow:

=============================  =============================
Project's constraint           Standalone constraint
=============================  =============================
``set_input_delay -max B``     B + late arrival
``set_input_delay -min B``     B + early arrival
``set_output_delay -max B``    B - late arrival
``set_output_delay -min B``    B - early arrival
=============================  =============================

The arrivals count from the clock edge ahead of the ``clk`` pin's driving
cell, an sg13g2_buf_4 as on every input, and include the block's 5% derates.
On the views of run K10 they are:

=======  =========  ===================================================================  =========  =========
Corner   Mean       Reference register                                                   Early      Late
=======  =========  ===================================================================  =========  =========
slow     2.2819 ns  ``u_bin_table/next_time[0][9]$_DFFE_PP_``                            2.1678 ns  2.3960 ns
typical  1.4516 ns  ``u_bin_table/count[153]$_DFFE_PN0P_``                               1.3790 ns  1.5242 ns
fast     0.9534 ns  ``u_lane_array/g_lane_per_axis.g_axis[1].u_lane/s3_1b[14]$_DFF_P_``  0.9057 ns  1.0011 ns
=======  =========  ===================================================================  =========  =========

At the slow corner, for example, the packet input's 4.3 ns becomes 6.6960 ns
under ``-max`` and its 0 ns becomes 2.1678 ns under ``-min``, and the particle
output's 3.4 ns becomes 1.0040 ns under ``-max`` and its 0 ns -2.1678 ns under
``-min``. The shift mode's numbers come from the same session with the shift
mode's case analysis applied, which leaves the clock tree as it is, so both
modes have the same reference register.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` reads the views as you would and compares them with the
final database. In run S10 all 34 of its checks passed
(``runs/routed_views_check.txt``). It found
all 18 views. The abstract's outline and pins equal the database's, its pins
lie on the edges and layers given in these notes, and its obstructions
cover Metal1 to TopMetal1 outside the pins. Every GDS shape lies under an
obstruction or a pin, and neither view has anything on TopMetal2. The netlist
linked in OpenROAD, every loaded net was annotated from each SPEF, and every
set of standalone constraints loaded without a warning.

It times the block flat from its netlist and SPEF under both sets of
constraints at the slow and fast corners. Every port slack of the standalone
constraints lay within 0.12 ps of the project's, against a tolerance of 1 ps,
which is the difference between OpenROAD, which resolves the numbers, and
OpenSTA, which times them. It then times a chip-level wrapper that holds the
block as its Liberty model under the standalone func constraints, and
compares each port slack with flat timing against a tolerance of 25 ps. The
chip-level slacks lay within 20.3 ps of flat timing for setup at the slow
corner and within 13.9 ps for hold at the fast corner. The difference comes
from the ``clk`` pin, which reaches its first buffer over about 0.1 pF of
wire that the model can only hold as a lumped pin capacitance. The fast
model's clock-to-output was at most 42% of the slow model's on every output,
against a limit of 60%, which shows that each model was written with its own
corner alone. The typical corner's SPEF and constraints were read, but its
model and its timing were not compared.

Release 1.1
-----------

Release 1.1 adds the occupied-level mask to bits 79:64 of every status
reply, as the Witham-BTS specification and interface give it. It is an ECO
on release 1.0's final routed database, so the outline, the pins and their
order, the clock tree and every cell of 1.0 stay where they were. Keep
1.0's abstract in your floorplan: the LEF of 1.1 compared equal to it in every
statement (815 pins, 913 port shapes, 1,099 obstructions, run M6,
``runs/level_mask_abstract_check.txt``).

At commit ``f2a816d``, ``make views-level-mask`` writes the 1.1 views into
``build/witham_bts_eco/views`` in the same way and with the same names as
1.0's. Use them in place of 1.0's other views, because the GDS, netlist,
SPEF and Liberty models hold the 181 cells that the ECO added. The views check
passed all 34 of its checks on them (``runs/level_mask_views_check.txt``).
The DEF of 1.1 differs from 1.0's in one way that your router may notice.
The ECO took the clock tree's non-default rule off its 101 clock nets before
routing, because the rule's double spacing, which is the router's margin and
not a rule of the kit, gave 148 spacing markers on 1.0's unchanged clock
wires. Those nets keep every wire and via of 1.0, but in the DEF they no
longer carry ``NONDEFAULTRULE`` or ``TAPER``, and the ``NONDEFAULTRULES``
section still lists its 31 rules. If your chip's router reroutes near the
block's clock nets, it sees default spacing on them.

The ECO changes no path among the block's worst: run N6 signed it off with
setup +0.095 ns and hold +0.024 ns, against +0.096 and +0.025 ns in S10,
and the figures below are otherwise those of 1.0.

Release 2.0
-----------

Release 2.0 is commit ``f245792``, the second layout of the block with the
function of release 1.1, now in the RTL, for the chip's next tape-out. Its
first layout, commit ``e6a1dbf`` (runs C20 and L20), is superseded: take
the views of the second. The two differ in the clock tree and in what the
repair stages did around it; the RTL, floorplan, placement and pins are the
same. Run S26 was ``make signoff`` on the second layout built from the first
layout's placement, and gave SIGNOFF PASS; the figures below are S26's. The
release runs, ``make signoff`` in one clean clone of ``f245792`` (C21) and
``signoff run --release`` on its files (L21), both gave SIGNOFF PASS, and
every database, netlist and view of C21 is identical to S26's, so S26's
figures are C21's.

The die (2,494.80 by 1,247.40 um), every pin's position, layer and shape,
and the pin order are exactly 1.1's: the floorplan reads them from a table
taken from 1.1's floorplan, and a check holds the placed design and the
hand-off LEF to that table. Everything inside the outline is new. Replace
every view of 1.1 with 2.0's: the GDS, netlist, SPEF, Liberty models and
constraints. The LEF abstract of S26 compared equal to 1.0's in every
statement (815 pins, 913 port shapes, 1,099 obstructions), so a floorplan
that holds 1.0's abstract needs no change, though the request for 2.0
allowed its obstructions to change
(``runs/release_2_0_abstract_check.txt`` gives the release run's
comparison).
``make views`` writes the 2.0 views into ``build/witham_bts/views`` with the
same names as before, and the views check passed all 34 of its checks on
them. The clock nets carry no non-default rule.

The clock tree is new, and so are its latencies. ``clk`` drives one buffer
beside its pin, from which a trunk of repeaters runs along the west column
and the channels to one tree for each floorplan region, so the block's
clock input sees one ``sg13g2_buf_16`` input and a rising transition of
0.062 ns at the slow corner, against 0.195 ns for the first layout. Balance
your clock to the mean register latency of this table, from the views of
S26, in place of 1.0's table in section Clock latency. The earliest and
latest sinks are the models' rising ``min_clock_tree_path`` and
``max_clock_tree_path`` values; at the slow corner they lie 0.264 ns apart,
against 0.311 ns in the first layout and 0.64 ns in 1.0.

=======  ==========  ========  ========  ==========================
Corner   Transition  Earliest  Latest    Mean register latency,
         at ``clk``  sink      sink      from the sg13g2_buf_4 input
         (rise)
=======  ==========  ========  ========  ==========================
slow     0.062 ns    1.835 ns  2.099 ns  1.979 ns
typical  0.039 ns    1.181 ns  1.339 ns  1.265 ns
fast     0.026 ns    0.806 ns  0.926 ns  0.870 ns
=======  ==========  ========  ========  ==========================

The port budgets are unchanged. At sign-off the paths from ``out_ready``
into the clock gates have +0.258 ns and into the memory enables +0.287 ns,
and those from ``scan_en`` +0.265 ns, against +0.128 and +0.096 ns in 1.0
(the memory enables from the routed measurement, the groups from sign-off).

Figures
-------

=============================================  ==========================================  =================
Figure                                         Value                                       Run
=============================================  ==========================================  =================
outline, width by height                       2,494.80 by 1,247.40 um                     S26
standard cells                                 34,823 synthesized, 33,323 of them logic    S26
worst setup slack, slow                        +0.258 ns                                   S26
worst hold slack, every mode and corner        +0.030 ns                                   S26
power in the sustained workload                71.50 mW at the typical corner              S26
static IR drop, ``VDD`` and ``VSS``            0.057% and 0.055%, ideal supplies at the    S26
                                               TopMetal1 pins
mean register latency, from the buf_4 input    1.979 ns (slow), 1.265 ns (typical),        views of S26
                                               0.870 ns (fast)
clock skew, registers and macro clock pins     0.264 ns (slow)                             S26
scan chain length                              6 chains of 521 flops and 2 of 520          S26
DRC, the kit's main rules                      0 markers in 590 rules                      S26
LVS                                            clean                                       S26
chip-level port slack against flat timing      within 17.9 ps (setup, slow) and 10.5 ps    S26
                                               (hold, fast)
=============================================  ==========================================  =================

What is left to the chip
------------------------

The block has no metal fill on any layer, and the kit's density rules were
not run on it. Fill the block's area with your chip's fill, using the block's
GDS rather than its abstract, and check density over the whole die. The SPEF,
the models and the sign-off figures contain no fill, so fill inside the
outline adds capacitance that they do not include.

TopMetal2 belongs to the chip. The block draws nothing on it, and over the
outline it is the only layer on which you can route, apart from the strips
along the north and south edges. Your TopMetal2 straps also carry the block's
supply (section Layers and supply).

The kit's extra DRC rules were not run on the layouts of 1.0, 1.1 or 2.0.
Runs S10, C11, C20, S26 and C21 checked only the kit's main rules and found
no marker. The sign-off configuration leaves
the extra rules out, as a release run does above 10,000 cells, because their
parts run on one core each and take hours on this die. They were run once on
the layout of run S5, which still had abutted macros. Every part but
latch-up ended without a marker, and the latch-up part (LU.c and LU.c1) had
not ended after 180 minutes. They were run again on the layout of run T9,
which differs from this one in its clock tree and repair cells. The main
rules and every part but latch-up ended without a marker, and the latch-up
part had not ended after 4 h 43 min and was stopped. Until a run on this layout ends without a marker, the block
is not known to be clean under those rules, and your chip's run of them must
cover the block's area as well.
