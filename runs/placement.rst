Trial placement on the planned floorplan
========================================

Run P3 placed the committed RTL (``LANES`` = 3, recipe R2) on the floorplan
of the plan and built its clock tree. It answers whether the placed design is
within 5% of the period at the slow corner, with scan flops, clock gates, 5%
OCV and the uncertainty in, and it records the density and overflow that
review findings DR-5 and DR-6 ask for.

Floorplan
---------

The core follows from the trial netlist at 53% starting utilization in a 2:1
outline. Row y's bottom edge is set from the mean lane area, grown for scan
flops and 20% of repair, so that channel A (lanes x and y) and channel B
(lane z and the return bus) get equal density.

====================================  ==================
Item                                  Value
====================================  ==================
standard cells, synthesized           558,884 um2
macros (seven)                        1,051,265 um2
core area at 53%                      3,038,017 um2
core                                  2,473.44 x 1,224.72 um
die                                   2,494.80 x 1,247.40 um
starting utilization, measured        53.2%
mean lane area                        105,866 um2
row y bottom edge                     427.14 um
====================================  ==================

Macro rows: row x at the north edge (R0), rows y and z (MX), each with its
coefficient memory west of its position memory, starting 110.88 um from the
die's west edge; ``u_mem_link`` at the north of the east region (R0).

Timing after placement and repair
---------------------------------

The flow's report lines::

    worst setup slack        0.009 ns
    total negative slack     0.000 ns
    worst from out_ready     1.195 ns
    worst SRAM read          1.006 ns

The bar is -0.43 ns (5% of 8.51 ns), so the trial placement meets it with
margin to spare. The worst ``out_ready`` path runs to the enable of
``u_mem_coef_z``, the farthest macro, and the worst SRAM read path is the
decoder's acceptance capture behind ``u_mem_link``. After the clock tree the
slow corner keeps +0.002 ns of setup slack, and hold is +0.055 ns at slow and
+0.049 ns at fast.

Density and congestion
----------------------

===============  ========  ==============
Region           Density   Area (um2)
===============  ========  ==============
west column      21.6%     116,062
channel A        46.0%     627,584
channel B        46.4%     313,792
east region      29.3%     815,159
===============  ========  ==============

Global routing after placement reported no overflow. Both channels stay below
the 60% of finding DR-6 after repair; the clock tree adds its buffers on top,
which were not counted per region.

.. image:: place.png
   :width: 100%

Not checked here
----------------

Timing after routing and the sign-off command's own extraction are in the
record of the first full pass. The per-region density was not measured again
after the clock tree.
