LANES decision
==============

The plan sets ``LANES`` to 3 and accepts 2 once trial synthesis gives the
area. Both values were synthesized and counted, and the default is the value
whose count comes nearest the planned 32,000 cells. Logic cells are counted
without buffers and ties; "all" counts every standard cell. Areas are
standard-cell areas at the slow corner, before scan.

Synthesis recipes
-----------------

Every recipe reads the RTL with ``read_slang``, keeps the hierarchy, maps
flops to plain kit flops and uses the clock gates of the RTL. They differ in
how multipliers and adders are built and in the ABC script:

======  ===========================================================================
Recipe  Mapping
======  ===========================================================================
R1      Booth multipliers, Kogge-Stone adders, an ABC script that maps for delay
        and then sizes gates (``map -B 0.9``, ``upsize``, ``dnsize``)
R2      Booth multipliers, Kogge-Stone adders, ABC's own script with a delay
        target of 8,510 ps (the recipe in ``flow/synth.tcl``)
R3      Booth multipliers, ripple adders, ABC with the same delay target
R4      Yosys's default array multipliers, ABC with the same delay target
======  ===========================================================================

First synthesis
---------------

On the first full RTL, in which each multiply stage of a lane holds a product
and its sum:

======  ===========  ===========  ===========  ===========  ==========================
Recipe  LANES=3      LANES=3      LANES=2      LANES=2      placed WNS, LANES=3
        logic        area (um2)   logic        area (um2)
======  ===========  ===========  ===========  ===========  ==========================
R1      45,732       547,069      36,813       470,524      -0.432 ns
R2      29,828       471,315      23,902       413,661      -1.885 ns
R3      26,779       444,431      21,867       395,808      not placed (grid failed)
R4      32,430       489,676      25,678       426,053      -4.159 ns
======  ===========  ===========  ===========  ===========  ==========================

With R1, the only recipe that met the 5% bar, LANES=2 came nearer 32,000
(36,813 against 45,732). R1 reached its timing by sizing and buffering: it
spent 15,900 more logic cells and 76,000 um2 than R2 on the same RTL. The
placed paths of R2 showed where its 1.9 ns went. Every failing path ended in a
lane's multiply stage, worst ``s1_first`` to ``s2_second`` (M2), because the
stage held a multiplier tree, its carry-propagate adder and the add of the
next coefficient in series::

    Startpoint: u_lane_array/g_lane_per_axis.g_axis[0].u_lane/s1_first[3]$_DFF_P_
    Endpoint: u_lane_array/g_lane_per_axis.g_axis[0].u_lane/s2_second[0]$_DFF_P_
                                        -1.885   slack (VIOLATED)

RTL fix and second synthesis
----------------------------

Each multiply stage was split in two by splitting dt into its bytes: stage a
registers the two partial products of dt's low and high byte with the operand,
and stage b adds them, the rounding constant and the next coefficient. The
arithmetic is unchanged, and the bench matches the reference model bit for
bit. The lanes gained three stages and 840 flops in all. The first version of
the split used Yosys's Booth multipliers for the byte products (row "split,
Booth"). The committed version writes each byte product as a sum of eight
shifted operands, which Yosys builds as one carry-save tree, and drops the
separate 3dt product (row "split, shift-add").

=================  ======  ===========  ===========  ===========  ===========  ===================
RTL                Recipe  LANES=3      LANES=3      LANES=2      LANES=2      placed WNS, LANES=3
                           logic (all)  area (um2)   logic (all)  area (um2)
=================  ======  ===========  ===========  ===========  ===========  ===================
split, Booth       R1      50,030       617,905      39,679       518,020      -0.006 ns
                           (50,251)                  (39,885)
split, Booth       R2      32,399       531,946      25,447       453,408      -0.012 ns
                           (33,975)                  (26,800)
split, shift-add   R2      33,290       530,999      26,158       452,756      see the run table
                           (34,832)                  (27,470)
=================  ======  ===========  ===========  ===========  ===========  ===================

With the split, R2 meets the placement bar, with ``out_ready`` paths at
+1.149 ns and the SRAM read paths at +1.006 ns (split, Booth). It is the flow's
recipe, because R1's extra 17,600 cells buy no slack.

Decision
--------

``LANES`` stays 3. With the flow's recipe and the committed RTL its 33,290
logic cells lie 1,290 from the planned 32,000, against 5,842 for LANES=2. The floorplan and pipeline of
the plan therefore stand, and the redesign for two lanes (DR-8) is not needed.
The bench runs the default only. LANES=2 is built and run by ``make
bench-lanes2``, which compiles the bench against a copy of the RTL with the
other default and is part of the test command.

Note that the choice rests on the recipe. Counted with R1, LANES=2 would have
been chosen. R2 was taken because it meets timing with fewer cells, not to
move the count.
