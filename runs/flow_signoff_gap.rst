Flow and sign-off slack on the port paths
=========================================

In run S10 the sign-off command read +0.096 ns of setup slack from ``scan_en``
to lane 1's clock gate ``u_gate_2a`` (pin SCE) and +0.128 ns from
``out_ready`` to lane 0's ``u_gate_1a`` (pin GATE), while the flow's final
report read +0.205 and +0.231 ns on the same paths. This record traces the
difference on S10's final database (``5_skew.odb``, MD5 ``e74cf793``) and
gives the ECO stage procedures that time the database as sign-off does
(``eco/signoff_timing.tcl``). The flow of release 1.0 is unchanged.

Every session below is OpenROAD at four threads, started from the project's
root with ``flow/config.tcl`` and ``flow/session.tcl``. Sign-off's figures
come from S10's run folder (``timing/func/CORNER/setup.rpt`` and
``sta.tsv``).

The two paths
-------------

=========  =================================================  ==========  ==========
Start      End                                                Flow (ns)   Sign-off
                                                                          (ns)
=========  =================================================  ==========  ==========
scan_en    ``g_axis[1].u_lane/u_gate_2a/u_cell/SCE``          +0.2051     +0.0956
out_ready  ``g_axis[0].u_lane/u_gate_1a/u_cell/GATE``         +0.2313     +0.1279
=========  =================================================  ==========  ==========

Both reports time the same arcs: the clock gate's setup check ("clock
gating-check end-point", 0.157 ns of library setup on SCE, 0.134 ns on
GATE), no clock reconvergence pessimism, and the same port driver and slew
(0.036 ns at ``scan_en``). The data paths agree within 4 ps and the capture
clocks within 6 ps. The difference lies before the port, in the clock
arrival of the register from which the input delay counts:

.. code-block:: text

   flow, final report
                    0.0643    0.0008    2.2832 ^ u_bin_table/tail[0][0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                              3.4040    5.6872 ^ input external delay
   sign-off, S10
                    0.0771    0.0016    2.3840 ^ u_bin_table/next_time[8][3]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                              3.4040    5.7880 ^ input external delay

One factor at a time
--------------------

Each step adds one of sign-off's settings to the one before it. Step A loads
the final database as ``flow/finish.tcl`` does (``load_stage``,
``set ::clock_tree_built 1``, ``read_flow_constraints``) and reads the flow's
own SPEF files of the final stage. Worst setup is at the slow corner, worst
hold at the fast corner.

====  ==========================================  ========  =========  ========  ========
Step  Timing                                      scan_en   out_ready  Worst     Worst
                                                  (ns)      (ns)       setup     hold
                                                                       (ns)      (ns)
====  ==========================================  ========  =========  ========  ========
A     flow as is                                  +0.2051   +0.2313    +0.1652   +0.0398
B     A with sign-off's SPEF                      +0.2068   +0.2391    +0.1405   +0.0245
C     B with sign-off's derates                   as B      as B       as B      as B
D     C with the constraints read again on the    +0.0958   +0.1281    +0.0958   +0.0245
      extracted wires, both corners loaded
E     D with the slow corner alone loaded, as     +0.0956   +0.1279    +0.0956   n/a
      sign-off loads one corner a session
F     E with sign-off's analysis switches         +0.0956   +0.1279    +0.0956   n/a
S10   sign-off                                    +0.0956   +0.1279    +0.0956   +0.0245
====  ==========================================  ========  =========  ========  ========

Two further sessions separate the factors. Step A with only the constraints
read again on the flow's own extracted wires gave +0.0945 and +0.1207 ns, with worst
hold still +0.0398 ns. Step B with sign-off's SPEF read onto the database's
own names gave +0.1592 ns of worst setup and +0.0223 ns of hold, because the
clock nets under the gates went unannotated (see below).

The constraints that the sessions held were written with ``write_sdc`` and
compared with sign-off's ``effective.sdc``. After step E they are equal line
for line, apart from the capacitance unit and the flow's own
``set_max_transition 1.0``, which changes no slack. Both read the same
``set_timing_derate`` lines (0.95 early and 1.05 late), so step C needed no
session. Step F switched on what sign-off's session switches on after the
SDC (on-chip variation analysis, gated-clock checks, recovery and removal
checks), and changed nothing. Clock reconvergence pessimism is on in both
tools and is zero on both paths.

Cause
-----

The port budgets count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` in the SDC finds at the moment that the SDC is
read. ``flow/finish.tcl`` reads the constraints in ``load_stage`` and again
after ``set ::clock_tree_built 1``, both before ``extract_corners``, so the
clock arrivals are measured with no wire parasitics at all. On those bare
pins, and over both corners, the nearest register was
``u_bin_table/tail[0][0]``. With the extracted wires its clock arrives
0.106 ns before the mean at the slow corner (2.1646 against 2.2705 ns, the
midpoint of early and late in sign-off's ``sta.tsv``), and its late arrival
is 0.111 ns before that of ``next_time[8][3]``, sign-off's choice. Every input
and output delay of the functional mode moved with it, so the flow read every
port path about 0.11 ns too good at the slow corner and 0.07 ns too good at
the fast corner. ``flow/eco.tcl``, ``flow/touch.tcl`` and
``flow/skew.tcl`` also read the constraints before their extraction, so the
repair stages sized the port paths against a reference picked on bare pins.
Step D shows that the reference accounts for the whole gap on the two paths.
It also fits a figure of the clean-clone record: the useful-skew stage, which
reads the constraints again after its extraction, saw the ``out_ready`` paths
at +0.108 ns before its reroute, and the final stage read them at
+0.231 ns.

The parasitics are a second, smaller factor. Sign-off extracts with the
flow's rules file (the same MD5), and its typical SPEF equals the flow's
``nominal.spef`` in every value. It then scales only
capacitance, by 1.12 at the slow corner and 0.88 at the fast one, through the
SPEF's capacitance unit. The flow's ``extract_corners`` scales resistance and
capacitance by 1.11 and 0.89. That is 2 to 8 ps on the two paths, but 25 ps
on the worst register path (``out_data[122]``, +0.1652 against +0.1405 ns),
15 ps on the worst fast-corner hold (+0.0398 against +0.0245 ns) and up to
22 ps on single hold endpoints.

Sign-off's copy of the layout renames every instance and net whose name
holds an escaped slash (``\/``, 1,488 names, all in the clock trees under the
30 gates) to a plain slash, and its SPEF uses those names. Read onto the
flow's database as it is, the SPEF leaves 802 routed nets of those trees
bare, and OpenROAD gives no error. The registers behind the gates (2,291 of
4,166) then read their clock 20 to 100 ps early.

Timing as sign-off in the ECO stage
-----------------------------------

``eco/signoff_timing.tcl`` holds the procedures for a session that has
sourced ``flow/config.tcl`` and ``flow/session.tcl`` and read a database with
its corners:

=============================  ===============================================================
Procedure                      Action
=============================  ===============================================================
``read_signoff_parasitics``    Reads a sign-off run folder's ``parasitics/CORNER.spef`` for
                               each corner, with the database's escaped names renamed during
                               the read and restored after it, and fails on any routed net
                               left without parasitics.
``extract_signoff_corners``    Extracts the session's database with the flow's rules and
                               writes each corner with sign-off's capacitance unit, for a
                               database that sign-off has not seen.
``read_port_budgets``          Reads the functional SDC again once the parasitics are loaded,
                               so that the reference register is picked on the extracted
                               wires, then reads the parasitics again.
``read_signoff_timing``        ``read_signoff_parasitics`` and then ``read_port_budgets``.
=============================  ===============================================================

On an ECO's own database, write the database first, then call
``extract_signoff_corners FOLDER`` and ``read_port_budgets``. Sign-off's own
SPEF from an earlier run fits only the database that it was extracted from:
every net that the ECO adds or reroutes is bare, and
``read_signoff_parasitics`` then fails. After ``read_port_budgets``, do not
call ``read_flow_constraints`` again, because it would pick the reference
before the next read of the parasitics. A repair step that needs the flow's
slew limit can set ``set_max_transition $flow_max_transition [current_design]``
on its own.

On S10's database the procedures gave sign-off's own numbers. The worst 20
endpoints of sign-off's ``sta.tsv`` in each list were looked up in each
session (worst 400 endpoints of each group and corner):

========================================  ========  =========  ===========  ===========  ===========  ===========
Session                                   scan_en   out_ready  Setup slow,  Setup fast,  Hold fast,   Hold slow,
                                          (ns)      (ns)       20 worst     20 worst     20 worst     20 worst
                                                               (max diff)   (max diff)   (max diff)   (max diff)
========================================  ========  =========  ===========  ===========  ===========  ===========
before: flow as is                        +0.2051   +0.2313    116.1 ps     71.6 ps      21.9 ps      9.7 ps
after: ``read_signoff_timing``            +0.0958   +0.1281    0.2 ps       0.3 ps       0.0 ps       0.0 ps
after: ``extract_signoff_corners``        +0.0958   +0.1281    0.2 ps       0.3 ps       0.0 ps       0.0 ps
sign-off, S10                             +0.0956   +0.1279
========================================  ========  =========  ===========  ===========  ===========  ===========

The second session extracted and then called ``read_port_budgets``. The
worst figures after both were +0.0958 ns of setup at the slow corner,
+2.8351 ns at the fast corner, and +0.0361 and +0.0245 ns of hold at the slow
and fast corners, against sign-off's +0.0956, +2.8348, +0.0361 and +0.0245 ns.
The 0.2 to 0.3 ps that remain on port paths come from the reference: with
both corners loaded the SDC picks ``u_input_buffer/head_data[16]``, which lies
0.2 ps from the slow corner's mean and 0.3 ps from the fast corner's, where
sign-off, one corner a session, picks ``next_time[8][3]`` and
``u_packet_decoder/coef_write_data[68]``. The extracted corner files equal
sign-off's SPEF files in every value, and differ only in the date, the
divider and the 1,488 escaped names. The same results came from a session
that had read only the database and the corners, without the flow's
constraints, and the database's names were the same before and after the
renaming (404,335 names, same MD5). Each session took about two minutes
(three with the extraction).

.. code-block:: text

   signoff timing: slow: every routed net annotated, 79 unrouted drivers bare
   signoff timing: fast: every routed net annotated, 79 unrouted drivers bare
   signoff timing: slow: mean clock arrival 2.2705 ns
   signoff timing: fast: mean clock arrival 0.9971 ns
   signoff timing: port budgets count from u_input_buffer/head_data[16]$_DFFE_PP_/CLK

The 79 bare drivers are tie cells and the two-port memory's unused ``B_DOUT``
pins, none of them on a routed net. ``tests/cases/signoff_timing_bare_net.sh``
removes the net of ``out_ready`` from a copy of a run's slow SPEF, and points
the procedures at a folder without parasitics. Both reads fail, as they must:

.. code-block:: text

   selftest: pass, the read of bare failed with: Error: read.tcl, 6 signoff timing: slow: routed nets without parasitics: 1
   selftest: pass, the read of empty failed with: Error: read.tcl, 6 signoff timing: cannot read .../empty/parasitics/slow_1p08V_125C.spef

Read with the names left as they are in the database, S10's SPEF stops the
same check with ``routed nets without parasitics: 802``.

Not checked
-----------

Only the functional mode at the slow and fast corners was compared. Sign-off
also times the typical corner and the scan shift mode, which the flow does
not load. Slew, capacitance, clock skew and pulse width were not compared. No
sign-off run was started, and the procedures have not yet run on a database
that an ECO changed. The test case was run with
``SIGNOFF_TIMING_RUN`` pointing at S10's run folder, since this checkout's
``build/signoff/full`` holds an earlier run, and it is not yet part of a
make target. The flow of release 1.0 still reads its own port paths about
0.11 ns too good. Correcting it means reading the constraints after
``extract_corners`` in the flow, which would change the frozen flow, so it
was not done.
