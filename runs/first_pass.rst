First full pass
===============

The flow was taken to a routed database and a GDS three times, and the whole
sign-off command was run on the first of them, so that every class of
violation has been seen once before closure.

Routed runs
-----------

======  ============================  ==============  ===========  ===========  ============
Run     RTL and recipe                Setup, slow     Hold, fast   Router DRC   Antenna
======  ============================  ==============  ===========  ===========  ============
F1      split Booth lane, R1          -0.286 ns       -0.074 ns    0            0
F2      split Booth lane, R2          -0.098 ns       -0.049 ns    0            0
F3      committed RTL, R2             -0.683 ns       -0.025 ns    0            0
======  ============================  ==============  ===========  ===========  ============

The figures are the flow's own, after OpenRCX extraction. F1 was routed in
24 minutes on 8 threads. None of the runs has an ECO stage yet, so the misses
after routing stand as routed. F3 lost 0.69 ns of setup between the clock tree
(+0.002 ns) and routing. Its worst paths were not yet read.

Sign-off run S1 on F1
---------------------

S1 is ``signoff run`` with every group, on F1's synthesized netlist, routed
database and GDS. Its RTL differs from the committed one only inside the lane
multipliers, which the command's ``rtl`` check compared by random runs.

=========================  ========  ===================================================
Checks                     Result    Finding
=========================  ========  ===================================================
lock, design, size,        pass
structure, equiv, rtl,
crossings, placement,
antenna, lvs, power,
grid, ir, parasitics,
routing, corners, sdc,
constrained, exceptions,
macros
bench                      fail      ``test=reset,seed=3`` times out after a reset in
                                     mid-traffic
gatesim                    fail      the same run, on both netlists
coverage, mutants          error     cannot run while that run fails
slack                      fail      setup -0.149 ns at slow (``scan_en`` to clock-gate
                                     test enables); hold -0.050 ns at fast
                                     (``coef_write_data`` to ``u_mem_coef_z`` data)
clocks                     fail      port skew 0.554 ns (at most 0.5): 29 of 4,166 port
                                     registers, the decoder's write data, clocked late
electrical                 fail      slew, capacitance and fanout at every corner:
                                     decoder nets up to 473 fF (300 allowed), two clock
                                     buffers driving 16 sinks (8 allowed)
drc                        see below
=========================  ========  ===================================================

The command's lines for the two timing classes::

    fail setup/func/slow_1p08V_125C: -0.14854 ns (at least 0), scan_en to
      u_lane_array/g_lane_per_axis.g_axis[0].u_lane/u_gate_1a/u_cell/SCE;
      3 of 13054 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.049846 ns (at least 0),
      u_packet_decoder/coef_write_data[147]$_DFFE_PP_/Q to
      u_mem_coef_z/u_macro/A_DIN[19]; 13 of 13052 endpoints miss

The static drop was 0.06% on VDD and on VSS, fed over the 51 TopMetal1 pin
shapes of each net, far inside the 3% limit.

Sign-off run S3 on F3
---------------------

S3 is the same whole run on F3, which holds the committed RTL. It was still
running (mutants and DRC) when these figures were taken, so only the checks
below have a result.

=========================  ========  ===================================================
Checks                     Result    Finding
=========================  ========  ===================================================
lock, design, size,        pass
structure, equiv, rtl,
placement, lvs, grid,
routing, antenna,
parasitics, corners,
crossings, constrained,
clocks, exceptions, sdc,
power, ir
bench, gatesim, coverage   fail      only because rows for the reset run were still in
                                     ``tb/pending`` when S3 started; every run passed on
                                     the RTL and on both netlists, and coverage met its
                                     line and branch bars
slack                      fail      setup -0.987 ns at slow, ``out_ready`` to
                                     ``u_mem_pos_z`` enable, 47 endpoints; hold
                                     -0.019 ns at fast, one endpoint
electrical                 fail      slew up to 3.49 ns on the ``u_mem_pos_z`` enable
                                     wire, 16 nets over 300 fF, one lane clock buffer with
                                     16 sinks
=========================  ========  ===================================================

The command's line for setup::

    fail setup/func/slow_1p08V_125C: -0.98727 ns (at least 0), out_ready to
      u_mem_pos_z/u_macro/A_MEN; 47 of 13054 endpoints miss, by 8.082 ns in all

Port skew now passes, and the static drop is 0.06% on VDD and 0.05% on VSS. The worst miss is the risk that the plan named: the
stall tree from ``out_ready`` to the farthest macro enable. At placement this
path had +1.195 ns; after routing a single buffer drives the enable of
``u_mem_pos_z`` with a 3.5 ns slew, so the fix lies in the repair after the
tree and after routing (slew repair on the stall tree), not in the RTL.

Diagnosis and next steps
------------------------

- The reset run failed in S1 because one step of its stimulus could have
  fewer i-particles than the run waited for. The bench was corrected after
  S1, and the run now passes.
- ``scan_en`` reaches the clock gates' test enables with a 40% budget in the
  functional mode, and the gates are clocked before their registers. A buffer
  tree of its own for ``scan_en`` is the planned fix.
- The electrical misses sit on high-fanout decoder nets and on two clock
  buffers of the lanes' gated branches, which the tree builder left at 16
  sinks. Both need repair in the flow, not an exception.
- The fast-corner hold misses are SRAM data inputs and need the ECO stage.
- The port-skew miss is on the decoder's write-data registers, which sit on
  an input path from ``in_data`` and are clocked 0.55 ns after the mean.

Not run
-------

The scan-shift simulation of the eight chains and the project's measurement of
the routed clock skew, insertion delay and return-bus register count were not
run in this pass.
