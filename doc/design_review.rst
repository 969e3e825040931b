Witham-BTS design review
========================

The plan of Witham-BTS was reviewed against the requirements before design
work. Concrete cases were worked through it step by step, from ordinary
operation, limits, errors and mode changes to the budgets, and only faults
that a case could show were kept. A second review of the plan added four cases
(R2-1 to R2-4).

Each row names the test or run that covers it. Bench runs are named by their
arguments (``test=NAME``), and the other checks are the floorplan check in CI
and the run records in ``runs/``. A row is closed only when its test or run
exists and passes. Each status comes from run S10, ``make signoff`` in a
clean clone at commit ``2acde98`` on the database of run K10, with the
bench and mutants of the sign-off command and the own routed checks
(``runs/clean_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 18 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-1
     - One dt register per lane fed all three multiply stages. With a particle
       of dt 2 followed by one of dt 1, the third stage used the wrong dt (32
       instead of 64 for x = 0, v = 2^20), so every neighbouring pair with
       different dt was wrong.
     - high
     - dt and every operand that a later stage uses travel with the particle,
       one register per stage per lane.
     - ``test=stalls``, a j-walk of neighbours with different dt under random
       ready, checked bit for bit against the model
     - closed: ``test=stalls`` passes
   * - DR-2
     - The decoder's acceptance read used the stall tree's enable on port A.
       A reply held by low ``out_ready`` left a stale word, a legal
       write-back was refused, and the outcome depended on ready. An idle
       port A left enabled on index 0 also met a port-B write of index 0.
     - high
     - The decoder's read has its own enable and capture register,
       independent of ``out_ready``, and an enable is high only in a cycle
       that accesses.
     - ``test=hazards``, a write-back behind a held reply compared with ready
       high, an assertion in the RTL on the ports of ``u_mem_link`` in
       every run, and the project's two-port memory model, which corrupts
       and flags a same-address read during a write
     - closed: ``test=hazards`` passes, the assertion and the model's flag pass in every run, and both were seen to fire on a decoder without its wait (``tests/cases/memory_model_flags.sh``)
   * - DR-3
     - The acceptance decision came several cycles after the header while the
       two-beat input buffer filled, so a particle took six cycles instead of
       four.
     - high
     - The decoder holds a packet's data beats until the decision and takes
       the next packet meanwhile.
     - ``test=workload``, with ``bench_wb_cycles_per_kparticle`` at most
       4,000 (the specification's goal)
     - closed: 4,000 cycles per kparticle in ``test=workload``
   * - DR-4
     - Write-backs r, p and r again to one level. The third acceptance read of
       r met the pending port-B write of r's link, which the macro does not
       arbitrate, so r was appended twice, the list broke and every later
       ``STEP`` was refused.
     - high
     - A decoder read of an index with a port-B write pending waits for that
       write.
     - ``test=lists``, r, p, r to one level and a write-back of the old tail,
       with the lists checked against the model, on the project's two-port
       memory model
     - closed: ``test=lists`` passes, and catches mutant 103 (the decoder without its wait) in S10
   * - DR-5
     - Row y cut the west channels apart. Decoder writes, the clock trunk,
       scan and reset went about 3.2 mm round the rows, with 0.55 pF on one
       net and about 1.1 ns of clock that clock tree synthesis did not see,
       and west pins in front of macros could not be reached.
     - high
     - A 100 um column west of the rows holds the input, the decoder, the
       clock and scan entry and the north-south wiring, and the west pins sit
       in it and in the channel mouths.
     - floorplan check in CI, and routed clock skew and wire length in
       ``runs/``
     - closed: the floorplan check passes on the routed database of run S10, with the 100.32 um column; routed skew 0.640 ns (slow) and 0.271 ns (fast) over 4,174 register and macro clock pins, 155.3 mm of clock wire in 1,648 nets, and 10 SRAM write-path nets with wire in the west column (1.65 mm, longest 396.7 um), in ``runs/routed_measurements.txt``
   * - DR-6
     - Channel A held lanes x and y at about 62% density before the clock tree
       and repair, 73 to 85% after, beyond the 68% that routes here, while the
       east region was at about 15%.
     - high
     - Row y is placed from the trial netlist's lane area so that neither
       channel exceeds 60% after growth, and the final adds and output stages
       go to the east region.
     - per-region density and global-route overflow at placement in
       ``runs/``
     - closed: run F6, 46.4% and 46.1% with no overflow at placement, and global routing finished with no overflow warning (as in F4 and E5)
   * - DR-7
     - SRAM input hold is 0.89 ns (address) and 1.03 ns (data) at the slow
       corner. A flop beside the macro with 0.30 ns clock-to-output missed it
       by 0.6 to 0.8 ns, and the plan had no budget for it.
     - high
     - About 300 SRAM inputs get delay cells, repaired with both corners
       loaded, and area is reserved at the pin edges.
     - sign-off hold at slow and fast, with the count and area of hold cells
       in ``runs/``
     - closed: sign-off run S10 meets hold in both modes at every corner (+0.025 ns), with 1,091 hold and delay cells (17,814 um2) in ``runs/routed_measurements.txt``
   * - DR-8
     - With two lanes, a lane needs operands from both channels, up to 3.4 mm
       apart (about 1.6 ns), and the plan had neither floorplan nor pipeline
       for it.
     - high
     - If trial synthesis chooses ``LANES`` = 2, the floorplan and pipeline
       are redesigned and reviewed again before RTL freeze.
     - the ``LANES`` decision record in ``runs/`` with both cell counts
     - closed: ``runs/lanes_decision.rst``, LANES stays 3
   * - DR-9
     - Resetting the return bus valid flops dropped words from the force
       pipelines, which have no ready and are not reset with the block, and
       broke the two-cycle delay.
     - high
     - Neither return bus stage is reset, and words pass in two cycles through
       a reset.
     - ``test=rbus``, the delay across a reset in mid-traffic, and the
       four-state simulation of ``rbus_out_valid``
     - closed: ``test=rbus`` and the four-state check pass, the latter also on the final netlist of run S10
   * - DR-10
     - ``SET_TIME`` with particles valid left active particles unable to pass
       the acceptance rule, refused every later ``STEP`` and wrapped level
       distances.
     - high
     - ``SET_TIME`` is executed only while no particle is valid and refused
       otherwise.
     - ``test=errors``, ``SET_TIME`` in every state with the reply checked
     - closed: ``test=errors`` passes
   * - DR-11
     - A reset after a header and one data beat, with the host link not reset,
       made the y and z beats read as a header and misframed every later
       packet.
     - high
     - Bit 127 marks a header, and a data beat where a header is expected is
       dropped and counted.
     - ``test=reset``, a reset at every beat position followed by traffic
       checked against the model
     - closed: ``test=reset`` passes
   * - DR-12
     - Clock gate test enables driven by ``test_mode`` forced every gate on in
       capture, so the stall tree and the functional enables were never
       tested, and test-mode mutants survived because no run drove
       ``test_mode``.
     - medium
     - The test enables come from ``scan_en`` alone, and one run drives
       ``test_mode`` and checks the held SRAM enables and the reset bypass.
     - ``test=testmode``, and mutants in CI
     - closed: ``test=testmode`` passes, and S10's mutants are caught at 29 of 30 and 20 of 20
   * - DR-13
     - Position reads trail the walker by three cycles, so a write-back taken
       as the walker went idle could meet a stalled position read on a
       single-port memory, and the end of a step was undefined.
     - medium
     - A step ends when its closing reply is transferred, and a write-back
       starts only after the last read has left the read pipeline.
     - ``test=hazards``, a write-back right behind a ``STEP`` with
       ``out_ready`` low at the end of the j-particles
     - closed: ``test=hazards`` passes
   * - DR-14
     - Every 9-bit link is a valid index, so a walk that stopped on a link
       value could loop, and a level of 512 particles needs a 10-bit count.
     - medium
     - Lists end at their tail and count, and counts are 10 bits.
     - ``test=lists``, all 512 particles on level 0 and on level 15, walked
       and checked
     - closed: ``test=lists`` passes
   * - R2-1
     - A decoder read on port A of ``u_mem_link`` while a stalled walker
       waited to capture its word replaced the macro's output, so the walker
       captured the wrong entry.
     - high
     - A configuration packet is finished only when its reply is transferred,
       so no decoder read starts inside a step.
     - ``test=hazards``
     - closed: ``test=hazards`` passes
   * - R2-2
     - Two successive packets for one particle were both accepted, because
       the second acceptance read did not see the first packet's write, and
       the particle was linked twice.
     - high
     - The second read waits for the first write and sees it, so the second
       packet is refused.
     - ``test=lists``
     - closed: ``test=lists`` passes
   * - R2-3
     - An asynchronous reset assertion changed ``in_ready`` and ``out_valid``
       between clock edges while the host link and the force pipelines ran,
       so a neighbour could sample a handshake in the middle of its change.
     - high
     - The assertion is synchronized like the release, so both outputs change
       only after rising edges.
     - ``test=reset``
     - closed: ``test=reset`` passes
   * - R2-4
     - A ``CLEAR`` with an active set outstanding kept the outstanding count,
       so every later ``STEP`` was refused.
     - high
     - ``CLEAR`` sets the outstanding count to zero with T and the valid
       count.
     - ``test=lists``
     - closed: ``test=lists`` passes

Release 1.1
-----------

Release 1.1 adds the occupied-level mask to bits 79:64 of every status reply,
as an ECO on 1.0's final routed database (``runs/level_mask_eco.rst``). Its
cases were worked through in the same way, against the patch, the ECO stages
and the release's rules. The statuses below come from run M6, ``make
level-mask`` on S10's database, and run N6, the sign-off of M6, at commit
``a5b7202``. The release runs from one clean clone are recorded in
``runs/runs.rst`` and the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 18 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - ECO-1
     - A ``STEP`` reply is formed while the bin table's count registers of
       the levels that the step detaches still hold their counts, because
       the bin table clears them only after the closing reply has been
       transferred. A mask taken from the counts alone would report those
       levels as occupied.
     - high
     - The mask of level L is ``count[L] != 0`` and not (``step_walk`` and
       ``detach_mask[L]``), so a detached level is masked from the start of
       the step.
     - the bench's model checks the mask in every reply, with ``STEP``
       cases in all 12 runs; ``tests/cases/level_mask_detached.sh`` sees
       the bench fail on a mask that keeps detached levels, one that masks
       them in every reply, and a set bit 58; ``make sweep-level-mask``
       tries each operand bit of the mask stuck at 0 and at 1
     - closed: the bench passes in N6, the three bad masks fail it, and the
       sweep catches 63 of 64 faults, the 64th unreachable
       (``runs/level_mask_stuck_at.txt``)
   * - ECO-2
     - Bits 79:64 of the output register share their inputs with the top of
       lane x's add in a particle reply, and those paths lie near 1.0's worst.
       Logic added in front of them could take 1.0's slack, and a wrong
       select could leak the mask into bits 63:58 or into a particle reply.
     - medium
     - Each AND gate that cleared a bit in a reply becomes a multiplexer whose
       reply leg is the mask and whose other leg is lane x's sum as before.
       Bits 63:58 stay zero in the reply word. The mask's drivers get their
       own buffers, so 1.0's loads keep their nets.
     - M6's paths into ``out_data[79:64]`` before repair, N6's slack and the
       bench's check of bits 63:58 in every reply
     - closed: new paths at least +3.11 ns setup (slow) and +0.42 ns hold
       (fast) in M6, worst setup +0.0953 ns in N6 against +0.0956 ns in
       S10, and bits 63:58 zero in every reply
   * - ECO-3
     - The flow of 1.0 reads the port paths about 0.11 ns better than
       sign-off, because its port budgets take their reference register when
       the constraints are read, before extraction. Fixing that in
       ``constraints/`` or ``flow/`` would change every stage of 1.0 and
       release 1.0's layout with it.
     - medium
     - 1.0's files stay byte for byte. The ECO stages time the ports with
       the procedures of ``eco/signoff_timing.tcl``, which take the
       reference from the extracted database as sign-off does.
     - ``runs/flow_signoff_gap.rst`` and, in the release record, an empty
       ``git diff`` against ``aacd7a7`` over 1.0's files
     - closed for the ECO: worst 20 endpoints within 0.3 ps of sign-off.
       Open for 1.0's flow until a new layout.
   * - ECO-4
     - Run T7 rerouted a whole block and stopped on pin access to the
       off-grid macro and port pins (DRT-1010). An ECO that let the router
       rip up more than the patch would meet those pins again.
     - high
     - The ECO drops the wires of only the nets whose pins changed (317 in
       the apply stage, 164 in the repair) and keeps every other wire,
       ports and macro pins included.
     - M6's router logs and N6's frozen, routing, DRC and LVS checks
     - closed: no DRT-1010 in M6, 1,209 markers to 0 in five passes and
       635 to 0 in four, DRC and LVS clean in N6
   * - ECO-5
     - The router, run on 1.0's final database without any change (M2),
       reports 148 markers, each a Metal1 or Metal2 spacing between a clock
       net and a rail or neighbour, because the clock nets' non-default rule
       asks for 0.36 and 0.42 um where their pin access keeps the default.
       An ECO that routes with the rule on never reaches zero markers.
     - medium
     - The ECO takes the non-default rule off the 101 clock nets that carry
       it before routing. The rule's spacing is the router's own margin, not
       a rule of the kit, so sign-off's DRC, which runs the kit's deck on the
       GDS, found none of the 148 in S10 or N6. The clock wires keep their
       shapes. In the DEF that the chip receives, those 101 nets lose their
       ``NONDEFAULTRULE`` attribute and their ``TAPER`` marks and keep every
       point and via (``NONDEFAULTRULES`` still lists 31 rules). Ten leaf
       clock nets without the rule were rerouted near the patch.
     - N6's frozen check (clock tree kept), DRC, LVS and clock checks
     - closed: the chip's router must not rely on the rule on those nets
       (``doc/integration.rst``, Release 1.1)
   * - ECO-6
     - CI grew from 41 to 47 or 48 minutes with the 1.1 bench, most of it
       Verilator's compile, against the requirements' aim of 20 minutes.
     - low
     - ``make test`` runs its independent steps side by side with pinned
       thread counts, and the README gives each step's time.
     - the README's CI table, timed from a clean clone with an empty HOME
     - closed: ``.ci/run`` took 19 min 14 s in a clean clone of ``f2a816d``
       with an empty HOME (run Q6)

Release 2.0
-----------

Release 2.0 is a new layout of the block with release 1.1's function merged
into the RTL, at 1.1's die and pins, with a new clock tree and flow timing
that agrees with sign-off. Its cases were worked through against the
request for the new layout, and the request itself was reviewed once before
the work began (rows R20-1 to R20-5). The statuses below come from the
commit that records them in the README, with the runs that they name
(``runs/runs.rst``). Release 2.0's second layout, commit ``f245792``
(form H1, ``runs/clock_forms.rst``), changed the clock tree; its statuses
name run S26, ``make signoff`` on that layout; its release runs C21 and
L21 gave SIGNOFF PASS, and C21's databases and views are identical to
S26's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 18 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - NL-1
     - The merged RTL differs from the patched copy that release 1.1 was
       tested and signed off on: a hunk lost, applied twice or applied to the
       wrong place gives a layout whose function 1.1 never had.
     - high
     - The ``rtl/`` and ``tb/`` parts of the patch are applied without fuzz,
       and ``tb/`` must equal the locked bench.
     - ``diff -r`` of ``rtl/`` and ``tb/`` against the patched copy that
       ``make eco-source`` makes in a clean clone of ``f2a816d``; synthesis
       of that copy against 2.0's; the bench, the mask's stuck-at sweep and
       its tests on the merged design; ``signoff lock``
     - closed: every file equal, the two synthesized netlists byte for byte
       equal, 12 of 12 bench runs, 63 of 64 faults caught as in 1.1, lock
       passes
   * - NL-2
     - The clock gates take their clock 0.6 to 0.9 ns before their
       registers, and the ``out_ready`` and ``scan_en`` budgets count from
       the registers' mean, so the paths into the gates' enables keep what
       is left of the cycle: 1.0 signed off at +0.128 and +0.096 ns.
       Cloning the gates would shorten the early clock but add each clone to
       both trees.
     - high
     - The stall net and the gates' test enables get trees by position of
       their own, apart from the 4,166 scan flops' enables
       (``flow/port_trees.tcl``). After the clock tree the gates' enables
       had +1.091 ns from ``out_ready`` and +0.716 ns from ``scan_en`` at
       placement estimates, more than a clone could add, so no gate is
       cloned.
     - runs U3 and A1 (``runs/clock_forms.rst``); the slack of each port
       group at sign-off (``runs/flow_signoff_slack.txt``)
     - closed for the budgets: at sign-off of the first layout (S20, C20)
       the ``out_ready`` group had +0.270 ns and the ``scan_en`` group
       +0.258 ns, with 13 of the 30 gates within their derived bounds. The
       second layout (H1) moves each gate to its registers' centroid and
       drives its registers through one buffer and a tree at the fanout
       limit, so no clone is needed: at sign-off of S26 the ``out_ready``
       group has +0.258 ns and the ``scan_en`` group +0.265 ns, and 24 of
       the 30 gates lie within their bounds; the other 6 (five gates of 64
       registers 1 to 20 ps over, ``u_gate_valid`` 0.15 ns over) stay open in
       ``signoff/pending`` (``target-clock-gates``)
   * - NL-3
     - A clock form judged on estimates that the routed wires do not keep
       repeats 1.0, whose balancing held 0.26 ns on placement estimates and
       0.64 ns routed.
     - high
     - ``scripts/clock_estimate.tcl`` traced 1.0's estimates net by net:
       tree nets that cross memory row y detour through the west column,
       which the placement estimate cannot see, and the global route priced
       Metal5 at half its extracted capacitance. ``flow/clock_rc.tcl``
       prices the clock wires as extraction does, and the route stage
       balances on global routes timed with it.
     - ``runs/clock_estimate_1_0.txt`` and ``runs/clock_estimate_1_0_rc.txt``
       (1.0); ``runs/clock_estimate.txt`` (2.0's routed tree, written by
       ``make signoff``)
     - closed on the second layout: on run Z1 (and C20, identical) the
       balanced global-route estimate spread 0.285 ns and the routed tree
       0.327 ns, 274 of 296 branch means within 50 ps after a common shift
       of 0.126 ns, with sign-off's skew at 0.311 ns; form H1's tree keeps
       every net inside a region, and its routed branch means came 0.047 ns
       earlier on average than at global route, 267 of 284 within 50 ps
       after that shift; its skew is 0.264 ns over registers and macro
       clock pins (S26), within the target of 0.30 ns
   * - NL-4
     - The floorplan sizes the die from the cell area and spreads each pin
       group between the macro rows, so a few hundred um2 more logic or a
       moved row moves the die and every pin that the chip has placed.
     - high
     - The die, the core and every pin come from ``flow/pins.tsv``,
       generated from the floorplan of a clean build of ``f2a816d``, and
       the floorplan stops if the starting utilization leaves 53% by half a
       point.
     - ``make check-pins-place`` in CI and ``make check-pins-lef`` in
       ``make signoff``, each with four negative tests (a pin moved one
       track, a grown die, an unreadable line, a missing input)
     - closed: 813 of 813 pins and the die equal on the placed database;
       53.15% starting utilization; each negative test fails the check
   * - NL-5
     - The flow times the port paths about 0.11 ns kinder than sign-off
       (``runs/flow_signoff_gap.rst``), so every stage repairs against the
       wrong figure.
     - high
     - Each routed stage is extracted in a session of its own with
       sign-off's capacitance scale, and the port budgets are read again on
       the extracted wires and after every estimate.
     - ``make compare-slack``: the flow's final slack of the whole design
       and of each port group against sign-off's, within 10 ps, with a
       negative test that shifts one group by 20 ps
     - closed on runs S20 and C20 (first layout) and S26 (second): the
       whole design and every compared port group within 0.6 ps and 0.4 ps
       of sign-off at both corners (13 compared); the groups with more than
       2 ns of setup were not compared
   * - NL-6
     - 1,091 hold cells in 1.1 (17,814 um2) cost area and power, and most
       of them were placed against a hold margin of 0.05 ns on estimates.
     - medium
     - Hold margins of 0.02 ns at the tree and at global route and 0.03 and
       0.025 ns in the two routed rounds, on timing that equals sign-off's.
     - ``make measure-routed``: hold cells by class (SRAM inputs, return
       bus, functional, scan shift), against 1.1's total
     - open: 983 cells in the first layout (S20, C20: SRAM inputs 849,
       return bus 9, functional 9, scan shift 116) and 788 in the second
       (S26: SRAM inputs 718, functional 46, scan shift 24, return bus 0),
       against the target of 600, in ``signoff/pending``
       (``target-hold-cells``); the SRAM inputs' cells
       answer the macros' hold time (up to 0.384 ns on ``A_DIN`` in the
       kit's fast Liberty), and a model on Z1's pins puts 600 in all about
       0.15 ns of earlier memory clock away at the fast corner, as wide as
       the skew target; run Z5, which repaired hold only after balancing,
       ended at 773 cells (SRAM inputs 730) with 0.390 ns of skew (S25),
       and run H2, H1 with the memory clock pins a level up and hold repaired
       after balancing, at 671 cells (SRAM inputs 664) with
       0.310 ns of skew (S27, ``runs/clock_forms.rst``)
   * - NL-7
     - The second layout's clock tree is built by the flow's own script, not
       by the tree builder: a sink left off the tree, a buffer over the
       fanout limit, or a net across a memory row would not be caught by the
       tree builder's own checks.
     - high
     - ``flow/clock_tree.tcl`` stops on a clock pin that is not a register,
       memory or gate clock, and on a region that does not close into one
       root; every group is cut at 8 sinks.
     - sign-off's clock tree item (4,174 clock pins on the tree in both
       modes), electrical checks (fanout, slew, capacitance), LVS and the
       equivalence check; ``make measure-routed`` (longest clock net, skew,
       gates); the clock tree picture
     - closed on S26: SIGNOFF PASS with 4,174 clock pins in both modes,
       fanout within 8, the longest clock net 708 um (target 800 um), and
       none of its 1,191 clock nets with pins in both channel A and
       channel B east of the west column
   * - R20-1
     - Clock forms judged at global route repeat 1.0's error: 0.43 ns there
       became 0.64 ns once routed, never traced.
     - high
     - The estimate was traced against 1.0's routed arrivals first and
       priced to agree (NL-3). Forms were judged at global route only once
       the corrected estimate put 297 of 299 of 1.0's branch means within
       50 ps of the routed ones after their common shift.
     - as NL-3
     - closed, as NL-3: the estimate held on Z1, Z2 and H1 within 0.05 ns
       on the mean, and H1 was judged on its routed and extracted database;
       its skew is within the target
   * - R20-2
     - A fixed 0.40 ns bound on the clock gates cannot be met by a gate
       that clocks about 76 registers under a fanout limit of 8.
     - medium
     - Each gate's bound is its own delay plus its registers' buffer levels,
       ceil(log8(count)), at 0.175 ns a level, the slow corner's delay of
       the tree's ``sg13g2_buf_16`` driving eight loads; cloning was decided
       against the two port trees (NL-2).
     - ``make measure-routed``, gate by gate
     - closed for the method: every gate is reported against its bound
       in ``runs/routed_measurements.txt``, the bound per level now taken
       from the tree's own leaf buffer (``sg13g2_buf_8``, 0.173 ns); 13 of
       30 within it in S20, 24 of 30 in S26
   * - R20-3
     - About 980 um2 more logic rounds the core up a row and gives a die
       outside the locked goal, and the pins follow the macro rows.
     - high
     - As NL-4. The merged netlist's cell area at the floorplan equals
       1.1's (558,884 um2), so the rounding was not met, and the table
       holds whatever the logic grows to.
     - as NL-4
     - closed, as NL-4
   * - R20-4
     - The job's targets as sign-off goals would leave 2.0 SIGNOFF OPEN on a
       stretch miss, and hold cells, gate arrivals and clock wire are not
       sign-off figures at all.
     - medium
     - The targets are judged by ``scripts/measure_routed.tcl``, which lists
       a missed target without failing and fails only when it cannot
       measure. Sign-off holds the locked limits.
     - ``make measure-routed`` and its negative tests
     - closed: the targets are rows of ``runs/routed_measurements.txt``
   * - R20-5
     - Before-and-after breakdowns of power and hold cells for 1.1 would
       need a rebuild of ``f2a816d`` of about three hours.
     - low
     - 1.1's recorded totals are the before; only the floorplan of
       ``f2a816d`` was rebuilt, for the pin table.
     - the README's targets table
     - closed

One further finding, on the 3% static IR drop limit, was not taken. The limit
is the block's own, measured from its TopMetal1 supply pins, and the chip
grid's share is the chip's. The Witham-BTS
integration notes state the supply feed that the block assumes.
