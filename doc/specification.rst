Witham-BTS specification
========================

Witham-BTS keeps the state of 512 particles of a direct-summation N-body
accelerator, picks each block time, and streams the active particles and then
every particle, predicted to that time, to the force pipelines on its east
side. It also carries the force pipelines' result return bus across the block
from east to west. The block is one flat hard macro, ``witham_bts``, in IHP
SG13G2, with seven SRAM macros of the kit, clocked at 117.5 MHz (8.51 ns) at
the slow corner.

This document is the plan of the block as its owner keeps it. What is seen at
every port and register is given in the Witham-BTS interface description.

Ports
-----

========================  =====  ======  ==========================================
Port                      Dir    Width   Function
========================  =====  ======  ==========================================
``clk``                   in     1       the only clock, rising edge
``rst_n``                 in     1       reset, active low, asserted and released at clock edges
``in_valid``              in     1       packet input, beat valid
``in_data``               in     128     packet input, beat
``in_ready``              out    1       packet input, ready (from a flop)
``out_valid``             out    1       particle output, word valid (from a flop)
``out_data``              out    275     particle output, word (from flops)
``out_ready``             in     1       particle output, ready (stalls the read side)
``rbus_in_valid``         in     1       return bus entry, valid
``rbus_in_data``          in     192     return bus entry, data
``rbus_out_valid``        out    1       return bus exit, valid (from a flop)
``rbus_out_data``         out    192     return bus exit, data (from flops)
``scan_en``               in     1       scan shift enable
``test_mode``             in     1       test mode
``scan_in``               in     8       scan chain inputs
``scan_out``              out    8       scan chain outputs
========================  =====  ======  ==========================================

Both streams transfer a word at a rising edge of ``clk`` at which valid and
ready are both high. Once ``out_valid`` is high it stays high, with
``out_data`` unchanged, until the word is transferred. While ``out_valid`` is
low, ``out_data`` holds the last word that was loaded.

The sizing parameter ``LANES`` of ``witham_bts`` is 3 (one predictor lane per
axis) or 2 (two lanes that share the three axes). The function is the same for
both values.

Packet input
------------

A packet is a header beat followed by its data beats. Bit 127 of a beat is 1 on
a header and 0 on a data beat.

Header beat:

=========  ================================================================
Bits       Field
=========  ================================================================
127        1
126:124    kind: 0 ``PARTICLE``, 1 ``STEP``, 2 ``STATUS``, 3 ``CLEAR``,
           4 ``SET_TIME``, 5 to 7 reserved
47:32      new block time (``SET_TIME``)
19:16      new level L (``PARTICLE``)
8:0        particle index p (``PARTICLE``)
=========  ================================================================

Other header bits are ignored. A ``PARTICLE`` header is followed by three data
beats, for x, y and z in that order. The configuration packets (every other
kind) have no data beats.

Data beat:

=========  ==============================================================
Bits       Field
=========  ==============================================================
127        0
126:116    ignored
115:92     velocity v (24 bits)
91:76      half acceleration A (16 bits)
75:64      sixth jerk J (12 bits)
63:0       position x (64 bits)
=========  ==============================================================

All coefficients are two's complement. Bits 115:64 of a data beat are the
coefficient word of that axis without its zero top bits.

Particle output
---------------

``out_data`` carries a predicted particle or a status reply:

=========  ==============================================
Bits       Field
=========  ==============================================
274:273    tag: 0 i-particle, 1 j-particle, 2 status reply
272:264    particle index (0 in a status reply)
263:240    velocity z
239:216    velocity y
215:192    velocity x
191:128    position z
127:64     position y
63:0       position x
=========  ==============================================

A status reply has zero in every bit that this table does not name:

=========  ================================================================
Bits       Field
=========  ================================================================
79:64      occupied-level mask (release 1.1): bit 64 + L is 1 when level L
           holds at least one particle
57         framing error flag: a framing error since the last reply
56         write-back error flag: a refused particle since the last reply
55:48      framing errors since the last reply, saturating at 255
47:40      refused particles since the last reply, saturating at 255
39:30      outstanding count: particles of the last active set not yet
           written back (after a ``STEP``, the size of the new active set)
29:20      number of valid particles
19         refused: this packet was not executed
18:16      kind of the packet that is answered
15:0       block time T
=========  ================================================================

The counts and flags are those after the answered packet has been executed.
Both error counts and both flags are cleared when the reply is loaded into the
output register, so every error is reported in exactly one reply.

The occupied-level mask shows the levels that hold a particle after the
answered packet has been executed. The bin table empties the levels that a
``STEP`` detached only when the step's closing reply has been transferred, so
the closing reply's mask leaves those levels out, and they read zero in it.

Memories
--------

Each SRAM sits behind a wrapper that ties the BIST inputs inactive and the
delay select (``A_DLY``, ``B_DLY``) to 1. The address is the particle index.

==================  ==================================  =====================================
Instance            Macro                               Word
==================  ==================================  =====================================
``u_mem_pos_x``     RM_IHPSG13_1P_512x64_c2_bm_bist     position x (64)
``u_mem_pos_y``     RM_IHPSG13_1P_512x64_c2_bm_bist     position y (64)
``u_mem_pos_z``     RM_IHPSG13_1P_512x64_c2_bm_bist     position z (64)
``u_mem_coef_x``    RM_IHPSG13_1P_512x64_c2_bm_bist     [11:0] J, [27:12] A, [51:28] v, [63:52] zero
``u_mem_coef_y``    RM_IHPSG13_1P_512x64_c2_bm_bist     as x
``u_mem_coef_z``    RM_IHPSG13_1P_512x64_c2_bm_bist     as x
``u_mem_link``      RM_IHPSG13_2P_512x32_c2_bm_bist     [15:0] last-update time t, [19:16] level l,
                                                        [20] valid, [29:21] next-in-bin link,
                                                        [31:30] zero
==================  ==================================  =====================================

The wrappers are ``sram_sp_512x64`` and ``sram_tp_512x32``, and the macro inside
each is the instance ``u_macro``. A read returns its word after the rising
edge at which the read enable was sampled, and the macro holds that word until
its next read. Every read data bit goes straight into a capture flop.

Port A of ``u_mem_link`` is its only read port and port B its only write port.
Port A is read by the walker, with its enable on the stall tree, and by the
decoder's acceptance check, with its own enable and capture register that do
not depend on ``out_ready``. The two never read in the same cycle, because the
decoder reads only outside a step and the walker runs only inside one. A
memory enable is high only in a cycle that reads or writes. Because the macro
has no collision logic, no cycle enables port A and port B on one address.

The six single-port memories are written only by accepted particles and read
only by the walker.

Time, levels and the bin table
------------------------------

Time counts finest steps, 16 bits, and wraps. The current block time T is 0
after reset. Level L (0 to 15) has the step ``step(L) = 2^(15-L)``.

The bin table holds for each level its head and tail (9 bits each), its count
(10 bits, 0 to 512, zero meaning empty) and its next time (16 bits). A list
runs from head to tail through the link field, and ends at its count: the
link field of a tail is never followed.

Operation
---------

Packets are executed one at a time, in arrival order. A configuration packet
is finished when its status reply has been transferred on the output, so a
packet that follows it is not taken from the input buffer before then.

``PARTICLE`` (write-back)
  The decoder reads entry p of ``u_mem_link`` on port A. The particle is
  accepted when both hold:

  * p is not valid, or its stored time plus the step of its stored level
    equals T (exactly when p is in the detached active set and not yet
    written back);
  * level L is empty, or its next time equals T + step(L).

  An accepted particle is written to its six coefficient words, and its link
  entry becomes time T, level L, valid, link 0. It is appended at the tail of
  level L, which writes p into the link field of the old tail (a masked write
  on port B). When level L was empty, its head and tail become p, its count 1
  and its next time T + step(L). A particle that was in the active set
  decrements the outstanding count, and one that was not valid increments the
  valid count.

  A refused particle is not written. The refused count is incremented and the
  write-back error flag is set for the next status reply. A particle packet has
  no reply.

  A decoder read of an index with a port-B write pending waits until that
  write is done. A second packet for the same index reads the entry that the
  first one wrote, so it is refused.

``STEP``
  Refused (status reply with the refused bit) while the outstanding count is
  not zero. Otherwise the scheduler sets T to the next time of the non-empty
  level nearest to T, measured as (next time - T) mod 2^16, detaches every
  non-empty level whose next time equals the new T, sets the outstanding count
  to the sum of their counts, and starts the walker. With every level empty, T
  is unchanged and nothing is detached. The closing status reply answers the
  ``STEP``.

``STATUS``
  Answered with a status reply.

``CLEAR``
  Starts the clearing sweep, which writes zero to all 512 link entries through
  port B, one a cycle, empties every level, and sets the valid count, the
  outstanding count and T to zero. The status reply follows the sweep.
  ``in_ready`` is low during the sweep. ``CLEAR`` keeps the error counts and
  flags, so its reply reports them.

``SET_TIME``
  Sets T to the header's time, only while no particle is valid. Refused
  otherwise, because a new T would break the stored times of valid particles.

Reserved kinds
  Answered with a status reply with the refused bit set.

A data beat where a header is expected is dropped and counted as one framing
error. A header where a data beat is expected ends the particle packet in
progress, which is discarded (no write, no acceptance) and counted as one
framing error, and the header starts a new packet. The decoder so finds the
next header by itself after a reset in mid-packet.

Walker
------

After a ``STEP``, the walker emits the detached levels' lists, from level 0
upwards and each from head to tail, as i-particles. It reads each link entry
into a capture flop before the next entry can be addressed, so it emits one
i-particle every two cycles. The walker then reads all 512 link entries in
index order, and emits each valid particle as a j-particle. With ``LANES`` = 3
it reads one entry a cycle. With ``LANES`` = 2 it reads two entries every three
cycles, because each lane takes the three axes of its particle in turn. An
invalid entry leaves a gap. The closing status reply follows the last
j-particle in the same pipeline, so it is never ahead of a particle.

A step ends when its closing status reply has been transferred.

Predictor
---------

For each particle the walker reads ``u_mem_link`` one cycle before the
coefficient memories, and the position memories six cycles after the
coefficient memories, all under the stall. The time difference
``dt = T - t``, 16 bits unsigned, is formed once per particle when its link
word is captured, and then travels with the particle: each lane holds its own
copy of dt, and of every later operand, in every stage.

With ``R(p) = (p + 2^14) >>> 15`` (an arithmetic shift, so the 15 low bits of a
product are dropped with round half up), each axis computes:

==========================================  ==================
Step                                        Result width
==========================================  ==================
``a1 = R(dt * J)``                          13 bits, signed
``s1 = A + a1``                             16 bits, wraps
``a2 = R(dt * s1)``                         17 bits, signed
``s2 = v + a2``                             24 bits, wraps
``a3 = R(dt * s2)``                         25 bits, signed
``x' = x + a3``                             64 bits, wraps
``b1 = R(dt * 3J)``                         15 bits, signed
``s3 = 2A + b1``                            17 bits, wraps
``b2 = R(dt * s3)``                         18 bits, signed
``v' = v + b2``                             24 bits, wraps
==========================================  ==================

dt is unsigned, so each product is that of a 17-bit non-negative number and a
signed operand. Every result is exact at the width given, so the block and
its reference model match bit for bit.

Each lane splits dt into its two bytes, ``dt = 256 * dh + dl``, and takes two
stages for every multiply. Stage a registers the products ``dl * s`` and
``dh * s`` of the bytes with the operand s, each exact at the width of s plus
8 bits. Stage b registers bits 15 and up of the sum
``256 * (dh * s) + dl * s + 2^15 * c + 2^14``, where c is the addend of the
step (A, 2A, v or zero), at the result width of the table. The products of
``dt * J`` also give b1, because ``dt * 3J = 3 * (dt * J)``.

========  ==========================================  =================
Stage     Registered                                  Also registered
========  ==========================================  =================
capture   coefficient word at its macro, dt
M1a       ``dl * J``, ``dh * J`` (20 bits each)       A, v, dt
M1b       s1 (16 bits), s3 (17 bits)                  v, dt
M2a       ``dl * s1``, ``dh * s1`` (24 bits each),    v, dt
          ``dl * s3``, ``dh * s3`` (25 bits each)
M2b       s2 (24 bits), v' (24 bits)                  dt
M3a       ``dl * s2``, ``dh * s2`` (32 bits each)     v'
M3b       a3 (25 bits), position word at its macro    v'
add       x' and v' in the output register
========  ==========================================  =================

With ``LANES`` = 3, ``out_valid`` rises with a particle ten advancing cycles
after the cycle in which its link read is issued. With ``LANES`` = 2, a lane
takes the x, y and z words of its particle in three consecutive cycles, the
reads of y and z follow those of x by one and two cycles in both kinds of
memory, and the latency is twelve cycles.

Stall
-----

The read side advances in a cycle in which ``out_ready`` is high or the output
register is empty. The advance signal drives the walker's read enables of all
seven memories, the walker's state and the clock-gate enables of every
pipeline register bank. A stalled cycle deasserts the read enables, so each
macro holds its output until the stage behind it advances.

Return bus
----------

``rbus_in_valid`` and ``rbus_in_data`` pass through exactly two register
stages to ``rbus_out_valid`` and ``rbus_out_data``. The first stage sits near
the east edge and the second near the west edge. Neither stage is reset, so a
word passes in exactly two cycles during and after a reset as at any other
time.

Reset
-----

In functional operation ``rst_n`` passes through a two-flop synchronizer in
both directions, so the internal reset asserts and releases just after a
rising edge of ``clk``, and ``in_ready`` and ``out_valid`` never change between
edges. This keeps the neighbours, which run on during this block's reset, free
of handshake changes inside their setup and hold windows.

While the synchronized reset is asserted, every control register is cleared:
the input buffer is empty, ``in_ready`` and ``out_valid`` are low, the pipeline
is empty, and T and all counts are zero. A word that was loaded but not yet
transferred is withdrawn, and a step in progress ends without its reply. The
datapath registers and the memories keep their contents. When the synchronized
reset releases, the clearing sweep runs.

Counting the rising edges of ``clk`` from A0, the first edge at which
``rst_n`` is sampled low, the synchronized reset asserts just after A1. A beat
taken at A1 is lost with the rest of the buffer. Counting from E0, the first
edge at which ``rst_n`` is sampled high again:

* the synchronized reset releases just after E1;
* the sweep writes entry i of ``u_mem_link`` at edge E(2+i), for i from 0 to
  511;
* ``in_ready`` rises after E514, so the first input beat can be taken at E515.

The minimum reset length is three cycles of ``clk``: ``rst_n`` must be sampled
low at three consecutive rising edges. A first sample that resolves late
still leaves the internal reset asserted for two full cycles. The output port
sends nothing until the first packet has been taken. The return bus is not
reset.

Test mode
---------

While ``test_mode`` is high, the memory enables, read enables and write enables
of all seven SRAMs are held low, and the reset synchronizer is bypassed, so
``rst_n`` resets the block directly. The clock gates' test enables are driven by
``scan_en`` alone, so capture cycles test the functional enables. Full scan is
inserted after synthesis as eight chains balanced within one flop.

Pipeline
--------

The read side for one particle, in advancing cycles with ``LANES`` = 3:

.. code-block:: text

   cycle     0         1         2         3         4         5         6         7         8         9         10
   walker    link rd   coef rd                                                     pos rd
   capture             link      coef, dt                                                    pos word
   lanes                                   M1a       M1b       M2a       M2b       M3a       M3b
   output                                                                                              add       out_valid

The i-walk issues a link read every second cycle, because the next address is
the captured link field. The j-walk issues one every cycle. The reply token
of a step follows the last j-particle through the same stages.

Counted in advancing cycles, consecutive i-particles are issued two cycles
apart, also where the walk moves on to the next detached level. Index 0 of
the j-walk is issued two cycles after the last i-particle. With ``LANES`` = 2,
index q is issued in advancing cycle q + floor(q/2) of the j-walk, valid or
not, so the 512 indices take 767 cycles. With either value of ``LANES``, the
reply token is issued one cycle after index 511.

The write side is separate from the read side and never overlaps it:

.. code-block:: text

   cycle      h            h+1           h+2            h+3                   h+4
   input      header       x beat        y beat         z beat                next header
   link       port A read  capture       decision       port B: entry of p    port B: old tail link
   memories                                                                   six coefficient words

Floorplan and clocking
----------------------

The floorplan follows the data flow. Each axis has one macro row, 1,573.76 um
long (two single-port macros of 784.48 by 191.34 um, 4.80 um apart), with its
coefficient memory on the west and its position memory on the east, so a lane's stages
run west to east along the pin edge and end at the position add. Row x lies
along the north edge (R0, pins facing south), row z along the south edge (MX,
pins facing north), and row y between them (MX, pins facing north). Channel A,
between rows x and y, holds lanes x and y; channel B, between rows y and z,
holds lane z and the return bus. The rows start 100 um from the west edge, so
the west column holds the input pins, the input buffer and decoder, the clock
and scan entry, and all north-south wiring. The east region holds
``u_mem_link`` (685.49 by 219.77 um, R0, pins facing south), the bin table,
scheduler and walker, the final adds and the output register beside the east
pins.

The core is sized from the synthesized netlist: the standard-cell area plus
the seven macros (1,051,265 um2) is 53% of the core area, in a 2:1 rectangle.
For run P3 this gives 558,884 um2 of cells, a core of 2,473.44 by 1,224.72 um
and a die of 2,494.80 by 1,247.40 um. Row y's bottom edge is placed so that
both channels reach the same density once each lane has grown by its scan
flops and by 20% for repair. With a mean lane of 105,866 um2 that is 427.14 um
above the core's south edge, for an estimated 42.5% in channel A and 42.2% in
channel B (run F6, with the rows 4.80 um longer), below the 60% bar.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``6f16c84``, which merged the occupied-level mask
into the RTL and the testbench. A later RTL change needs a reason from a
report, a review finding or a failing test, written in its commit message.

The outline was derived from the netlist of the first freeze, commit
``e158450``, as below, with the figures of the flow's synthesis and floorplan
steps on that commit.

=========================================  ==============================
Quantity                                   Value
=========================================  ==============================
Synthesized cells                          34,832 (33,290 logic)
Synthesized standard-cell area             530,999 um2
Cell area at the floorplan                 558,884 um2
Macro area, 6 x 150,102 + 150,650          1,051,265 um2
Core target, (558,884 + 1,051,265) / 0.53  3,038,017 um2
2:1 core from the target                   2,465.0 x 1,232.5 um
Core on the row and site grid              2,473.44 x 1,224.72 um
Die                                        2,494.80 x 1,247.40 um
Starting utilization                       53.2%
=========================================  ==============================

The cell area at the floorplan is larger than the synthesized area, because
the floorplan step replaces ABC's buffers and gives every tie load its own tie
cell. The die height h is solved from (2h - 2m)(h - 2m) = 3,038,017 um2 with
the mean margin m = 10.95 um, which gives h = 1,248.9 um. The core height is
then rounded to 324 rows of 3.78 um (1,224.72 um), the die is the core plus
11.34 um above and below, and the die width is twice the die height. The core
width is the die width less 10.56 um on each side, rounded down to the 0.48 um
site (2,473.44 um).

The floorplan reads the die, the core and each pin's layer and rectangle
from a table of this outline, instead of sizing them from the cell area, and
reports the starting utilization that results (53.15% on the netlist of the
current freeze).

Pins sit on their interface's edge on Metal3: the packet input, return bus
exit, clock, reset and scan on the west, the particle output and return bus
entry on the east. Signals use Metal1 to Metal5. The grid uses Metal5 straps
(horizontal) and TopMetal1 straps (vertical), with the block's supply pins on
TopMetal1, and Metal5 straps over each macro row reach the macros' Metal4
supply pins. TopMetal2 is left to the chip.

One clock tree is built from the ``clk`` pin on the west edge, with at most
eight sinks on any buffer, as the kit's fanout limit requires. The read data of
every macro goes straight into capture flops that are fixed beside its pins,
so that the 1.0 ns left after a read keeps its margin. The ``out_ready`` input
has 5.1 ns after its 3.4 ns budget to reach the seven macro enables and the
clock-gate enables, up to 2.5 mm away. Flat timing across a hierarchy is not
needed while the block is one flat level.
