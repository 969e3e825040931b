Witham-BTS integration notes
============================

Witham-BTS is one flat hard macro, ``witham_bts``, in IHP SG13G2. It sits
between the host link, across the die to the west, and the force pipelines,
which adjoin it on the east. Its outline is a 2:1 rectangle with the long side
east to west. These notes give what you need to place the block in the chip,
feed it, clock it, time its ports and reset it. What is seen at each port,
cycle by cycle, is given in the Witham-BTS interface.

Outline and pins
----------------

The outline was fixed at RTL freeze from the synthesized netlist's area, at
53% starting utilization: the die is 2,494.80 um by 1,247.40 um. Pins are
placed by interface on the edge that the table gives, on Metal3 and Metal5
(the routed block has all of them on Metal3). Their exact positions are in the
LEF abstract.

===================  ===================================================  ======
Interface            Ports                                                Edge
===================  ===================================================  ======
packet input         ``in_valid``, ``in_data[127:0]``, ``in_ready``       west
return bus exit      ``rbus_out_valid``, ``rbus_out_data[191:0]``         west
clock                ``clk``                                              west
reset                ``rst_n``                                            west
scan                 ``scan_en``, ``test_mode``, ``scan_in[7:0]``,        west
                     ``scan_out[7:0]``
particle output      ``out_valid``, ``out_data[274:0]``, ``out_ready``    east
return bus entry     ``rbus_in_valid``, ``rbus_in_data[191:0]``           east
===================  ===================================================  ======

Clock and modes
---------------

The block has one clock, ``clk``, and is signed off in two modes.

========  ========================  ===========  =============================
Mode      ``clk``                   Uncertainty  Settings
                                    (setup,
                                    hold)
========  ========================  ===========  =============================
func      117.5 MHz (8.51 ns)       255 ps and   ``scan_en`` = 0,
                                    50 ps        ``test_mode`` = 0
shift     25 MHz (40 ns)            255 ps and   ``scan_en`` = 1,
                                    50 ps        ``test_mode`` = 1
========  ========================  ===========  =============================

Setup and hold are checked in both modes at the slow corner (slow_1p08V_125C,
maximum RC) and the fast corner (fast_1p32V_m40C, minimum RC), with 5%
derates. The 8.51 ns period is the target at the slow corner.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers.
An input delay is the time after that arrival at which the chip delivers the
signal to the pin. An output delay is the time before the next arrival by which
the chip needs the signal at the pin. The budgets hold as stated when your
chip's clock reaches the neighbours' registers at the same time, on average,
as the block's own registers, which is later than the ``clk`` pin by the
block's insertion delay. The Liberty models give the port timing against the
``clk`` pin. The minimum delay of every port is zero, so hold is checked with
the signal changing right at the clock arrival.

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

Scan
----

Full scan is inserted after synthesis as eight chains, balanced within one
flop. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. You shift at 25 MHz
with ``scan_en`` and ``test_mode`` high. The two return bus stages are on the
chains. While ``test_mode`` is high, the enables of all seven SRAMs are held
low and ``rst_n`` resets the block directly, without the synchronizer. The
chains exist only in the signed-off netlist, and the RTL ties ``scan_out`` low.
Hold ``scan_en`` and ``test_mode`` low in functional operation.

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

No signal of the block runs above Metal5. Over the outline you can route on
TopMetal2 only. The supply nets are ``VDD`` (1.20 V nominal) and ``VSS``.

The block's static IR drop limit is 3% of the supply on each rail (36 mV at
1.20 V). It is measured from the block's TopMetal1 supply pins, with every pin
of a net held at that net's voltage, at the power of the sustained workload.
The block therefore assumes that you connect every TopMetal1 supply pin to the
chip grid, through TopMetal2 straps that cross each pin. The drop in the chip
grid up to those pins is the chip's share and adds to the block's own, so your
chip budget must leave room for the block's 3%.

Reset and first transfer
------------------------

``rst_n`` is asynchronous and active low, and the block synchronizes both its
assertion and its release to ``clk``, so ``in_ready`` and ``out_valid`` change
only after rising edges. Keep ``clk`` running through the reset and hold
``rst_n`` low for at least three rising edges. After the release the block
clears its link memory, and the first input beat can be taken 515 rising edges
after the first edge at which ``rst_n`` is sampled high (4.38 us at 117.5 MHz).
The exact edges are given in the Witham-BTS interface (section Reset). The
output sends nothing until the first packet has been taken.

You do not have to reset the host link with the block. Data beats of a packet
that a reset cut are dropped and counted, and the block finds the next header
by itself. A reset withdraws any word waiting on the output, so a step in
progress ends without its closing reply. The return bus is not reset and keeps
its two-cycle delay through a reset. After scan testing, reset the block before
functional traffic.

Hand-off views
--------------

``make views`` writes the views into ``build/witham_bts/views`` from the
final database. Each Liberty model is written in an OpenROAD session of its
own with only its corner loaded, since with several corners loaded the fast
model takes the slow corner's clock-to-output and hides hold misses at the
chip.

=================================  ==============================================================
View                               Content
=================================  ==============================================================
``witham_bts.gds``                 the full layout, Metal1 to TopMetal1
``witham_bts.lef``                 outline, 813 signal pins, ``VDD`` and ``VSS`` on TopMetal1,
                                   and obstructions on Metal1 to TopMetal1 over the outline
                                   but for 10.7 um strips along the north and south edges
``witham_bts.v``                   the signed-off gate-level netlist, scan chains included
``witham_bts_func.sdc``,           the block's constraints for the modes func and shift
``witham_bts_shift.sdc``
``witham_bts_slow.lib``,           timing models of the ports at the slow, typical and fast
``witham_bts_typical.lib``,        corners
``witham_bts_fast.lib``
``witham_bts_slow.spef``,          parasitics of the routed block at maximum, nominal and
``witham_bts_typical.spef``,       minimum RC
``witham_bts_fast.spef``
=================================  ==============================================================

The models are written from the functional constraints without a driving
cell on ``clk``, because your clock tree drives that pin. The files
``witham_bts_CORNER.sdc`` beside them are those generated constraints. The
models carry neither the block's 5% derates nor its port budgets, so apply
your own. No sign-off covers the typical corner, so its model is an
estimate. The views of run T9 were read back by OpenROAD (the LEF with 815 pins,
and the three models) and by Yosys without a message, but no chip-level
timing has been run with them.

The block is signed off as one flat level, so there is no inner hierarchy to
time flat. You can time the block in the chip from its Liberty models, or flat
from its netlist and SPEF.

The figures below come from run S9, sign-off and the routed measurements on
the routed database of run T9 (``runs/runs.rst``).

=============================================  ==========================================
Figure                                         Value
=============================================  ==========================================
outline, width by height                       2,494.80 by 1,247.40 um
standard cells                                 34,832 synthesized, 33,290 of them logic
clock insertion delay, ``clk`` pin to the      2.118 ns (slow), 0.890 ns (fast)
port registers (mean)
worst setup slack, slow                        +0.168 ns
worst hold slack, every mode and corner        +0.016 ns
power in the sustained workload                85.18 mW at the typical corner
static IR drop, ``VDD`` and ``VSS``            0.063% and 0.055%, ideal supplies at the
                                               TopMetal1 pins
scan chain length                              6 chains of 521 flops and 2 of 520
=============================================  ==========================================
