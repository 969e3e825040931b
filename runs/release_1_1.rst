Release 1.1: the release runs from one clean clone
===================================================

Release 1.1 is commit ``f2a816d``. Its release runs were made in one fresh
clone of that commit, with an empty build folder (a link to a new folder
under ``/var/cache``) and an empty HOME. The machine's 15 cores were shared
with the latch-up run D11 on one core and, from the 13th to the 33rd
minute, with CI's timing run Q6.

``make signoff`` built release 1.0 from synthesis and signed it off (run
C10). Beside 1.0's checks and sign-off it built the ECO of release 1.1 on
C10's final database and its views, then ran the 1.1 checks and signed it
off (run C11). ``signoff run signoff/witham_bts_level_mask.toml --release
--out build/signoff/level_mask_release`` ran on C11's files as soon as the
ECO's GDS was written (run L11).

``git diff aacd7a7 f2a816d -- rtl tb constraints flow design.json
signoff/witham_bts.toml`` is empty, so C10 was built from release 1.0's
files.

Verdicts
--------

.. code-block:: text

   routed checks: all 7 pass
   SIGNOFF PASS witham_bts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   routed checks of 1.1: all 9 pass
   SIGNOFF PASS witham_bts_level_mask: 30 passed; not applicable: rebuilt, levels, faults, record
   exit 0 2026-12-25 08:18:38 after 13966 s

L11, with ``--release``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 429 s
   PASS  drc          3 of 3 items passed, 1622 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS witham_bts_level_mask: 31 passed; not applicable: rebuilt, levels, faults

Wall time
---------

================================================  ==============  ===============
Part                                              From            Time
================================================  ==============  ===============
1.0, synthesis to the final GDS and picture       04:25:52        2 h 26 min
ECO stages to the 1.1 GDS, then its views         06:52           40 min, 3 min
1.0 views, own routed checks and sign-off (C10)   06:52           46 min
1.1 own routed checks and sign-off (C11)          07:38           40 min
``make signoff`` in all                           04:25:52        3 h 52 min 46 s
L11, ``--release``                                07:33:08        35 min 28 s
================================================  ==============  ===============

The longest stages of 1.0 were the route (2,694 s), the first repair round
(2,129 s), the second (1,779 s) and the useful-skew stage (1,432 s). The
ECO's repair took 1,197 s and its apply stage 772 s.

Against S10 and N6
------------------

C10 read a database identical to S10's, and C11 and L11 one identical to
M6's. Every stage database of 1.0, from placement to the final one, and its
final DEF and netlist, matched S10's byte for byte. The ECO's patched and
merged netlists, cone, stage databases, final DEF, netlist and views (LEF
and Liberty) matched M6's. Each GDS differs from the earlier one only in the
dates of its library and structure records (2,760 bytes for 1.0, 2,070 for
1.1).

=======================  ==========  ==========  ==========  ==========  ==========
Figure                   S10         C10         N6          C11         L11
=======================  ==========  ==========  ==========  ==========  ==========
verdict                  PASS        PASS        PASS        PASS        PASS
setup slack (ns)         +0.0956     +0.0956     +0.0953     +0.0953     +0.0953
hold slack (ns)          +0.0245     +0.0245     +0.0245     +0.0245     +0.0245
synthesized cells        34,832      34,832      34,875      34,875      34,875
placed cells             49,215      49,215      49,384      49,384      49,384
wire length (um)         2,825,940   2,825,940   2,839,632   2,839,632   2,839,632
power (mW)               87.076      87.076      87.087      87.087      87.087
IR drop                  0.061%      0.061%      0.061%      0.061%      0.061%
DRC markers, main rules  0           0           0           0           0
mutants, control         96.7%, 100  96.7%, 100  100%, 100   100%, 100   100%, 100
coverage, lines          98.87%      98.87%      98.87%      98.87%      98.87%
port skew (ns)           0.4268      0.4268      0.4267      0.4267      0.4267
cells added, moved       n/a         n/a         181, 0      181, 0      181, 0
nets rerouted            n/a         n/a         650         650         650
=======================  ==========  ==========  ==========  ==========  ==========

Reports under runs/
-------------------

``make signoff`` rewrote eight committed files under ``runs/``:
``routed_floorplan_check.txt``, ``routed_measurements.txt``,
``routed_views_check.txt``, ``level_mask_floorplan_check.txt``,
``level_mask_measurements.txt``, ``level_mask_views_check.txt``,
``level_mask_abstract_check.txt`` and ``signoff.csv``. ``git status``
in the clone afterwards showed no change, so each was rewritten unchanged.

Latch-up and the extra rules (D11)
----------------------------------

D11 was ``signoff run --only drc`` on M6's GDS, database and netlist (R6
and C11 built the same layout, GDS dates aside), with
``decks.extra_rules = true`` and ``patience = 20``, in a folder of its own,
pinned to one core. It started at 03:47 and took 7 minutes to write the
checked GDS. From 03:54 the sign-off command ran the kit's whole extra deck,
``sg13g2_maximal.drc`` with every rule, latch-up (LU.c, LU.c1) among them,
as one flat KLayout process on one thread with its log turned off. That
process had not ended at 09:13, after 5 h 19 min, and was stopped to land
within the session. The well and main-rule runs, queued behind it on the
same core, never started.

=====================================  =======================  ==========
Part                                   Time                     Markers
=====================================  =======================  ==========
GDS written and held to the database   7 min                    not judged
extra deck, every rule, one process    5 h 19 min, stopped      none read
well rules                             not started              n/a
main rules                             not started              n/a
=====================================  =======================  ==========

Run T9 of 1.0 ran the extra rules in six parts and saw five of them end
without a marker. This version of the command gives no part times and,
on one core, no results short of the whole deck. The latch-up rules and the
other extra rules are not checked on the 1.1 layout. Its main rules passed
in C11 and L11.

What was not run or not met
---------------------------

- The kit's extra DRC rules and density rules were not part of these runs.
  The release run leaves the extra rules out above 10,000 cells. Their try
  on M6's GDS, run D11, is below; it did not end.
- The two sign-off runs of ``make signoff`` wrote their figures to
  ``runs/signoff.csv`` and compared none (``N/A record``), as a run with
  ``--record`` does. L11 compared its 17 recorded figures within their bars.
- The runs shared the machine with D11 and, at first, with Q6, so the wall
  times are not those of an idle machine.
