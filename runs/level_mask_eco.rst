Release 1.1: the occupied-level mask as an ECO
==============================================

Release 1.1 puts the occupied-level mask into bits 79:64 of every status
reply. The chip keeps release 1.0's outline, pins and abstract, so the change
is an ECO on 1.0's final routed database (run S10's, rebuilt by make from
commit ``aacd7a7``). The RTL and bench changes are ``eco/level_mask.patch``,
which ``eco/eco.mk`` applies to a copy in ``build/eco/source``. The ECO stages
are in ``eco/layout.mk`` and sign off with
``signoff/witham_bts_level_mask.toml``.

The patched logic
-----------------

In 1.0, bits 79:64 of the output register were loaded through an AND gate
each, ``result_position[64+i] & ~reply``, so a reply loaded zero there. The
patch replaces each with a multiplexer that loads the mask in a reply. The
mask bit of level L is ``count[L] != 0 & ~(step_walk & detach_mask[L])``:
the bin table clears a detached level's count only once the step's closing
reply has been transferred, so the level is masked by the detach state until
then. Every input is a register of 1.0, and no register is added.

``eco/cone.py`` walks back from the data inputs of ``out_data[79:64]`` in
the patched netlist, through the modules that the patch changes (output
register, decoder, bin table), and stops at registers, ports and nets from
unchanged modules. It copied 117 cells (16 multiplexers, 44 NOR gates, 16
NAND3/NAND4, 16 AND-OR, 24 inverters and the reply decode) with 195 leaf
nets. The ECO stage ``6_1_apply`` creates them in 1.0's database, moves each
data input to its multiplexer and removes the 16 AND gates, which then drive
nothing. The buffers that brought lane y's sum to the AND gates are kept
and now feed the multiplexers.

Placement and routing
---------------------

Each cell that drives a 1.0 cell starts beside its loads, and each other
new cell at the mean of the cells it connects. The filler cells are written
out and removed, every 1.0 cell is locked, and detailed placement puts the
new cells in free sites, at most 12.3 um from their starting places. The
stage stops if a 1.0 cell has moved. The finishing stage puts back the
filler cells under their own names wherever no new cell took their sites
(304,596 of 305,167) and fills the rest.

Two runs on 1.0's final database showed why the router needs care here:

- M1 added one buffer on one output-register net, dropped the wires of
  the two nets that changed and ran the detailed router. It reported 151
  markers after its first pass and 151 after its second, and was stopped.
- M2 ran the detailed router on the unchanged database. It reported 148
  markers, every one a Metal1 or Metal2 spacing between a clock net and a
  rail or neighbour, where the clock nets' non-default rule asks for double
  spacing that their pin access, read back from the database, does not
  keep. Sign-off's DRC found none of them in S10.

The ECO stages therefore take the non-default rule off the clock nets before
routing, drop the wires of only the nets whose pins changed, and leave every
other wire, ports and macro pins included, in place. In M6 the router then
went from 1,209 markers to 0 in five passes on 317 nets, and from 635 to 0 in four on
the 164 nets of the repair. The old pin-access failure (DRT-1010) of run T7
did not appear, because the nets on the macro pins and ports kept their
wires.

M5 wrote the DEF of 1.0's final database before and after OpenROAD's
extraction in one session: the patch shapes in the NETS section fell from
81,260 to 815. Extraction therefore runs in a session of its own
(``eco/extract.tcl``) after each routed stage, and the repair stage reads
its SPEF files.

Repair
------

The repair times the patched layout as sign-off does, with the procedures
of ``eco/signoff_timing.tcl`` (``runs/flow_signoff_gap.rst``). Before it, the
paths into the mask bits had at least +3.11 ns of setup at the slow corner
and +0.42 ns of hold at the fast corner, and the worst paths of the block
were 1.0's (setup +0.096 ns, ``scan_en`` into lane 1's clock gate):

.. code-block:: text

   u_output_register/out_data[79]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)   10.185    7.074    3.111 (MET)
   u_output_register/out_data[77]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)   10.210    7.069    3.140 (MET)
   u_output_register/out_data[78]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    1.001    1.422    0.421 (MET)

What needed repair was fanout and slew. Each of 60 registers (55 count bits,
``result_tag[1]`` and 4 bits of ``detach_mask``) had 8 loads in 1.0 and got
a ninth, ``step_walk`` got 16 more, and the reply decode drove 16
multiplexers. Rather than let the resizer rebuffer 1.0's nets, the stage puts
the patch's loads, with the one old load nearest to them where the net had
8, behind 64 buffers of their own, so the other old loads stay where they
were. It then sizes up the 14 AND-OR gates of the mask that drove their
300 um wire to the output register above 80% of the flow's 1.0 ns slew limit
(up to 1.07 ns). Setup and hold repair had nothing to do. Three nets from
the new multiplexers broke the antenna rule after the route, and one round
of antenna repair cleared them.

M4 was the same flow with the slew bar at the limit itself: two gates
sized from 0.99 ns came back from the reroute at 1.02 and 1.04 ns, which
led to the 80% bar of M6.

Layout
------

``make picture-level-mask`` compares the instances of 1.0's and 1.1's
final databases (``scripts/eco_cells.py``) and marks the difference on the
1.1 GDS (``scripts/picture_eco.py``). On M6 it found 181 logic cells and 4
antenna diodes added, 16 logic cells removed, 149 filler cells added under
``ECO_FILLER_`` and 571 of 1.0's fillers not put back, and no kept cell moved
or resized. Every added cell lies in a window of 463 by 232 um at the east
end of the core.

.. image:: level_mask_layout.png
   :alt: The 1.1 layout with the ECO's added cells in red and the removed cells' places in blue

.. image:: level_mask_layout_zoom.png
   :alt: The window of 463 by 232 um that holds every added cell

Equivalence
-----------

M3, a first patched layout, was proved against a fresh synthesis of the
whole patched copy. Sign-off's equiv left 329 registers of the three lanes'
multipliers undecided, though the lanes' RTL is unchanged: with every module
kept, a module's netlist follows from its own RTL, but ABC's result moved
with the names around it. ``eco/merge_netlist.py`` therefore builds the
ECO's synthesized netlist from the patched synthesis of the top, the output
register, the decoder and the bin table, and 1.0's synthesis of every other
module. Equiv proves the final netlist against it, and rtl compares the
final netlist with the patched RTL itself.

Runs
----

======  ==========================================  =========  ========  ========  ========  ===========
Run     Database                                    Setup      Hold      Cells     Cells     Source
                                                    (ns)       (ns)      added     moved
======  ==========================================  =========  ========  ========  ========  ===========
S10     1.0 final                                   +0.096     +0.025    n/a       n/a       sign-off
M3      first patched layout                        n/a        n/a       181       0         frozen only
M4      flow of commit ``ddfb425``                  +0.096     +0.024    181       0         flow, N4
M6      this flow, ``make level-mask``              +0.096     +0.024    n/a       n/a       flow
N6      M6 under ``signoff``                        +0.095     +0.024    181       0         sign-off
======  ==========================================  =========  ========  ========  ========  ===========

N4, the sign-off run of M4, passed 30 checks and failed only the record,
because ``runs/signoff.csv`` had no row for its trial configuration. M6's
flow figures come from ``eco/extract.tcl``, which times as sign-off does.

N6 ran ``signoff/witham_bts_level_mask.toml`` with ``--record`` on M6 and
gave SIGNOFF PASS, 30 checks. Its worst setup path is 1.0's (``scan_en``
into lane 1's clock gate), 0.2 ps below S10's, and hold is 0.1 ps below.
The ECO's goals, set before the run, held:

========================  ==========================  ==========
Goal                      Bound                       N6
========================  ==========================  ==========
cells added               at most 250 (181 expected)  181
cells moved               0                           0
setup slack               at least +0.086 ns          +0.0953 ns
hold slack                at least +0.020 ns          +0.0245 ns
========================  ==========================  ==========

The 181 cells are the 117 of the cone and the 64 fanout buffers; the four
antenna diodes are not counted as cells. The frozen check found 16 cells
removed, the listed AND gates, none resized or moved, 650 nets rerouted, and
the pins, pin order, outline and clock tree unchanged. DRC found no marker in
the kit's main rules and LVS was clean. Power in the workload was 87.09 mW
(S10: 87.08) and IR drop 0.061%. The routed checks of 1.1 all passed: the
floorplan and scan check (``runs/level_mask_floorplan_check.txt``), the
four-state and scan-shift simulations, the routed measurements
(``runs/level_mask_measurements.txt``), the views check, 34 of 34
(``runs/level_mask_views_check.txt``), the abstract comparison with 1.0's
LEF, equal in 815 pins, 913 port shapes and 1,099 obstructions
(``runs/level_mask_abstract_check.txt``), and the negative tests of the
abstract comparison, the sign-off timing procedures and the mask.

R6 ran ``make level-mask`` again from the same checkout into a second
build folder. Its patched netlist, every ECO database, the final DEF and the
netlist were byte-identical to M6's; the two GDS files differed in 2,070
bytes of the same size, as 1.0's did in runs T10 and B10, where they were
the structures' dates.

What was not run or not met
---------------------------

- ``make signoff`` was not run end to end from a clean checkout for M6 and
  N6. 1.0's database in this checkout was S10's, copied from its clean
  clone, and the ECO stages, their views, their own checks and the sign-off
  run of 1.1 were run on it with make. The release runs C10, C11 and L11
  later built both releases in one clean clone of ``f2a816d`` and matched
  M6 (``runs/release_1_1.rst``).
- The 1.1 layout was checked with the kit's main DRC rules only, as 1.0 was,
  in N6. The density rules were not run. A try of the extra rules with
  latch-up on M6's GDS is recorded in the runs table.
- The flow of release 1.0 still reads the port paths about 0.11 ns better
  than sign-off does. Its fix waits for a new layout of the block.
