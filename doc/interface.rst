Witham-BTS interface
====================

Witham-BTS takes packets from the host link on its west edge, keeps the state
of 512 particles, and sends predicted particles and status replies to the
force pipelines on its east edge. It also passes the force pipelines' return
bus across the block from east to west. This document gives what you see at
every port, and through the ports in every register, so that you can verify
the block from outside. The beat and word formats, the memory words and the
predictor's arithmetic are given in the Witham-BTS specification (sections
Packet input, Particle output, Memories and Predictor) and are not repeated
here.

Ports
-----

Every port is timed on the rising edge of ``clk``. The input and output budgets
are given in the Witham-BTS integration notes.

===================  ====  =====  ================  ===========================================
Port                 Dir   Width  Interface         At the rising edge of ``clk``
===================  ====  =====  ================  ===========================================
``clk``              in    1      clock             the only active edge
``rst_n``            in    1      reset             asynchronous, active low, synchronized
``in_valid``         in    1      packet input      sampled into a flop
``in_data``          in    128    packet input      sampled into flops
``in_ready``         out   1      packet input      driven by a flop
``out_valid``        out   1      particle output   driven by a flop
``out_data``         out   275    particle output   driven by flops
``out_ready``        in    1      particle output   sampled by the stall logic
``rbus_in_valid``    in    1      return bus entry  sampled into the first stage
``rbus_in_data``     in    192    return bus entry  sampled into the first stage
``rbus_out_valid``   out   1      return bus exit   driven by the second stage
``rbus_out_data``    out   192    return bus exit   driven by the second stage
``scan_en``          in    1      scan              low in functional operation
``test_mode``        in    1      scan              low in functional operation
``scan_in``          in    8      scan              chain inputs
``scan_out``         out   8      scan              chain outputs
===================  ====  =====  ================  ===========================================

In functional operation every output changes only after a rising edge of
``clk`` and never between edges, reset included. No output depends on an input
in the same cycle, so ``in_ready`` does not follow ``in_valid`` and
``out_valid`` does not follow ``out_ready``. Every input other than ``rst_n`` must be stable around each
rising edge. ``out_ready`` goes straight into the stall logic and acts at the
edge at which it is sampled, without a skid buffer.

Both streams transfer a word at a rising edge at which valid and ready are both
high. No other edge is a transfer.

Packet input
------------

The block takes ``in_data`` only at a transfer. It places no rule on
``in_valid`` and ``in_data`` at other edges, so you can raise, lower or change
them while ``in_ready`` is low.

Beats that are taken go into an input buffer of two beats. ``in_ready`` is high
when the buffer can take a beat at the next edge. It is low in reset and after
it until the edge given in the Reset section, during the clearing sweep, and
while the buffer is full. In a stream of particle packets, the input takes one
beat a cycle, and one particle is written back every four cycles. The goal of
the specification is at most 4,000 cycles for 1,000 written-back particles in
the sustained workload. It is measured with ``out_ready`` high, on a stream of
particle packets for distinct indices offered at one beat a cycle, from the
edge that takes the stream's first beat to the edge that takes its last beat,
both counted. ``in_ready`` may fall for at most two cycles at a time in such a
stream, for example while a read waits for a pending write, and such a pause
changes no outcome.

A configuration packet is finished only when its status reply has been
transferred on the output. The packet behind it waits in the input buffer
until then, so a reply that the force pipelines do not take stops the input
once the buffer is full. When the reply is transferred at edge r, the decoder
takes the waiting packet's header at edge r+2, and a full buffer has
``in_ready`` high again after edge r+2, or after edge r+515 when the waiting
packet is a ``CLEAR``.

Packet execution
----------------

Packets are executed one at a time, in arrival order. Each packet sees the
state that every packet before it has left, however the cycles of their
execution overlap, and the memory writes of a packet are done before any later
packet reads the entries that they write.

==============  =========================  =============================================  ==============================
Kind            Executed when              Effect                                         Words on the output
==============  =========================  =============================================  ==============================
``PARTICLE``    the acceptance rule holds  written back and linked (table below)          none
``STEP``        outstanding count is zero  T moves to the nearest next time, and the      i-particles, j-particles,
                                           levels due at that time are detached           then the closing reply
``STATUS``      always                     none                                           one reply
``CLEAR``       always                     clearing sweep, every level empty, T, valid    one reply after the sweep
                                           count and outstanding count zero
``SET_TIME``    no particle is valid       T becomes header bits 47:32                    one reply
kinds 5 to 7    never                      none                                           one reply
==============  =========================  =============================================  ==============================

A packet that is not executed is refused. Its reply has the refused bit set and
shows the state unchanged. A refused ``STEP`` has no walk, and its reply follows
at once.

A reply that needs no walk or sweep (``STATUS``, ``SET_TIME``, the reserved
kinds and a refused ``STEP``) is loaded into the output register eleven edges
after the decoder takes the packet's header, or thirteen with ``LANES`` = 2.
For a header transferred at edge h into the empty buffer of an idle block,
that is edge h+12 (h+14 with ``LANES`` = 2). For a header that waited behind a
reply transferred at edge r, it is edge r+13 (r+15).

The outstanding count after a ``STEP`` is the number of particles on the
detached levels. The nearest next time is the smallest (next time - T) mod
2^16 over the non-empty levels, and every level with that next time is
detached. With every level empty, T stays as it is and no level is detached.
Since the outstanding count is zero as well, no particle is valid, and the
walk sends the closing reply with no particle before it.

Write-back
~~~~~~~~~~

A ``PARTICLE`` packet for index p and level L is accepted when both of these
hold at its execution:

* Entry p is not valid, or its stored time plus the step of its stored level
  equals T. The second holds exactly when p is in the detached active set and
  not yet written back.
* Level L is empty, or its next time equals T + step(L).

============================  ===========================  ===================  ============================
Result                        Entry p of ``u_mem_link``    Level L              Counts and flags
============================  ===========================  ===================  ============================
accepted, p was not valid     time T, level L, valid,      p appended at the    valid count + 1
                              link 0                       tail, count + 1
accepted, p was active        time T, level L, valid,      p appended at the    outstanding count - 1
                              link 0                       tail, count + 1
refused                       unchanged                    unchanged            refused count + 1,
                                                                                write-back error flag set
============================  ===========================  ===================  ============================

An accepted particle's six coefficient and position words take the packet's
data beats. When level L was empty, its head and tail become p and its next
time becomes T + step(L). A refused particle writes nothing.

Framing
~~~~~~~

A packet is a header followed, for ``PARTICLE``, by the data beats for x, y and
z. Every other kind, the reserved kinds included, has no data beats.

===========================================  ==================================================
Beat                                         Outcome
===========================================  ==================================================
data beat where a header is expected         dropped, framing count + 1, framing error flag set
header where a data beat is expected         the particle packet in progress is discarded
                                             (no acceptance check, no write), framing count + 1,
                                             framing error flag set, and the header starts a
                                             new packet
===========================================  ==================================================

Particle output
---------------

Once ``out_valid`` is high it stays high, with ``out_data`` unchanged, until the
word is transferred. Reset is the only exception, and withdraws the word. While
``out_valid`` is low, ``out_data`` holds the last word that was loaded.
``out_data`` is not reset, so it is unknown after power-up until the first word
is loaded. ``out_valid`` can rise while ``out_ready`` is low, and
``out_ready`` can stay low for any number of cycles without loss.

The words leave in the order of the packets that caused them. An executed
``STEP`` sends, in this order:

1. The i-particles (tag 0), each detached level from level 0 upwards, and each
   level from head to tail, which is the order in which its particles were
   accepted since the level was last empty.
2. The j-particles (tag 1), every valid particle in ascending index, the active
   set included.
3. The closing reply (tag 2), which answers the ``STEP``.

Tag 3 is never sent.

With ``out_ready`` high, the i-particles leave at most one every two cycles,
with either value of ``LANES``. With ``LANES`` = 3 the j-particles leave at
most one a cycle. The walk reads every index, and an index that is not valid
leaves a one-cycle gap. With ``LANES`` = 2 the walk issues two indices every
three cycles, valid or not, so the 512 indices take 767 cycles, which is the
rate planned for two lanes. The specification's goal of at most 1,000 cycles
for 1,000 j-particles in the sustained workload holds for ``LANES`` = 3. It is
measured with ``out_ready`` high and every index valid, from the edge that
transfers a step's first j-particle to the edge that transfers its last, both
counted.

A particle word carries the index p and the position and velocity of each axis
predicted over dt = T - t, where t is p's stored time. A particle's i-particle
and j-particle in one step carry the same values.

The sequence of transferred words, and their contents, depend only on the
sequence of beats taken at the input. ``out_ready`` and the cycles in which
beats arrive change only the cycles in which words leave.

Status reply
~~~~~~~~~~~~

A reply shows the counts, flags and T after the answered packet has been
executed. Both error counts and both flags are cleared when the reply is
loaded into the output register, so every error is reported in exactly one
reply. No error can be counted between the load and the transfer of a reply,
because no packet is taken from the input buffer in that time.

From release 1.1, reply bits 79:64 carry the occupied-level mask. Bit 64 + L
is 1 when level L holds at least one particle after the answered packet has
been executed. A level that the answered ``STEP`` detached reads zero in the
step's closing reply, and the next packet finds it empty.

Registers seen at the ports
---------------------------

You cannot read any register directly. Each is seen through the output as
follows.

=====================  ==========  ===========  =================================  ==========================================
Register               Width       After reset  Seen through                       Changed by
=====================  ==========  ===========  =================================  ==========================================
block time T           16          0            reply bits 15:0, dt of every       executed ``STEP``, ``SET_TIME`` and
                                                particle                           ``CLEAR``
valid count            10          0            reply bits 29:20, number of        accepted particle that was not valid,
                                                j-particles                        ``CLEAR``
outstanding count      10          0            reply bits 39:30                   executed ``STEP``, accepted active
                                                                                   particle, ``CLEAR``
refused count          8, stops    0            reply bits 47:40                   refused particle, cleared at each reply
                       at 255
framing count          8, stops    0            reply bits 55:48                   framing error, cleared at each reply
                       at 255
write-back error flag  1           0            reply bit 56                       refused particle, cleared at each reply
framing error flag     1           0            reply bit 57                       framing error, cleared at each reply
level L head, tail,    9, 9,       empty        order and number of i-particles,   accepted particle, executed ``STEP``,
count, next time       10, 16                   T chosen by ``STEP``, reply bit    end of a step, ``CLEAR``
                                                64 + L (release 1.1)
link entry p           32          zero         j-particles, dt, acceptance        accepted particle, clearing sweep
coefficient and        64 each     kept         predicted values                   accepted particle
position words of p
=====================  ==========  ===========  =================================  ==========================================

A ``CLEAR`` leaves both error counts and both flags as they are, so its reply
reports the errors since the last reply.

Return bus
----------

The return bus has no ready and no reset. The value of ``rbus_in_valid`` and
``rbus_in_data`` sampled at edge n is driven on ``rbus_out_valid`` and
``rbus_out_data`` after edge n + 1, so the west neighbour takes it at edge
n + 2. Every word passes, whatever ``rbus_in_valid`` is, and the delay is the
same during a reset, after it and in every other cycle. ``rbus_out_valid`` is
known two edges after ``rbus_in_valid`` is known. While ``scan_en`` is high the
two stages shift scan data, and the return bus carries no words.

Reset
-----

``rst_n`` is sampled at rising edges of ``clk`` by a two-flop synchronizer, so
the reset asserts and releases at a rising edge. ``clk`` must run through the
reset. ``rst_n`` must be sampled low at three consecutive rising edges at
least. The outcome of a shorter pulse is not specified.

=====================  ============================================================
Edge                   What you see
=====================  ============================================================
A0                     the first edge at which ``rst_n`` is sampled low
A1                     the synchronized reset asserts, and ``in_ready`` and
                       ``out_valid`` are low after this edge
E0                     the first edge at which ``rst_n`` is sampled high
E1                     the synchronized reset releases
E2 to E513             the sweep writes entry i of ``u_mem_link`` at E(2 + i)
E514                   ``in_ready`` is high after this edge
E515                   the first edge at which a beat can be taken
=====================  ============================================================

While the synchronized reset is asserted, every control register is cleared.
The input buffer and the pipeline are empty, and T and every count and flag are
zero. The datapath registers and the memories keep their contents, but the
sweep after the release clears every link entry, so no particle is valid and
every level is empty. The output sends nothing until the first packet has been
taken. A new reset at any time, the sweep included, starts again from A0.

A reset in mid-traffic has these outcomes:

* The beat taken at A1, if any, is the last one that the block takes. Every
  packet that has not finished by then is lost, and the sweep clears every
  particle, whatever state its packet was in.
* The trailing data beats of a packet that was cut by the reset, when the host
  link sends them after E515, are dropped as framing errors, and the next
  header starts a packet normally. The first reply reports them.
* A word held on the output and not transferred at A1 or before is withdrawn. A
  step in progress ends without its closing reply.
* The return bus is not affected.

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one address
or resource.

Ports of ``u_mem_link``
~~~~~~~~~~~~~~~~~~~~~~~

===========  ======================  ====================================  ==================================
Port         Requester               When                                  Addresses
===========  ======================  ====================================  ==================================
A (read)     walker                  only inside a step                    detached lists, then 0 to 511
A (read)     decoder                 at the start of a ``PARTICLE``        p
                                     packet, outside a step
B (write)    write-back              after an acceptance                   p, and the old tail's link field
                                                                           (masked)
B (write)    clearing sweep          after reset and on ``CLEAR``          0 to 511, one a cycle
===========  ======================  ====================================  ==================================

* The walker and the decoder never read in one cycle, because no packet is
  taken from the input buffer inside a step. A word that a stalled walker has
  not yet captured is therefore never replaced by a decoder read.
* The decoder's read has its own enable and capture register, and does not
  depend on ``out_ready``. A write-back has the same outcome whatever
  ``out_ready`` does.
* The two writes of one write-back go to different addresses, because an
  accepted particle is never the tail of a non-empty level, and their order is
  free. The sweep runs while no other packet is executed, after the writes of
  every packet before it.
* A decoder read of an index with a port-B write pending, whether of the
  entry itself or of its link field as an old tail, waits until that write is
  done, and then returns the written word. A walk starts after the writes of
  every packet before its ``STEP`` are done.
* A port-A read and a port-B write to different addresses can share a cycle.
  No cycle enables both ports on one address.

Coefficient and position memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six single-port memories are written only by accepted particles and read
only by the walker. A walk starts after every earlier write, and the position
reads, which trail the coefficient reads by six cycles, have all left the
read pipeline before the closing reply is transferred. A read and a write never
share a cycle.

A write-back against a walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``PARTICLE`` packet that arrives during a step waits in the input buffer
until the step's closing reply has been transferred. It is then judged against
the state after the ``STEP``, with the new T and the new active set.

A status reply against particles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Replies are in order with particles. The closing reply follows the last
j-particle in the same pipeline, so it is never ahead of a particle. A
``STATUS``, ``CLEAR``, ``SET_TIME`` or second ``STEP`` that arrives during a
step is executed after the closing reply has been transferred, and its reply
follows.

A packet that arrives during a step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whatever its kind, it is taken into the input buffer while there is room, waits
there until the step ends, and is executed as if it had arrived after the
closing reply. Once the buffer is full, ``in_ready`` stays low until the step
ends.

The clearing sweep
~~~~~~~~~~~~~~~~~~

A ``CLEAR`` starts the sweep after the writes of every earlier packet are done.
The sweep writes zero to the 512 link entries in 512 consecutive cycles,
empties every level and sets T, the valid count and the outstanding count to
zero. ``in_ready`` is low from the start of the sweep to its end, and the reply
is loaded after the last write. With the input buffer empty and no write
pending, a ``CLEAR`` header transferred at edge h is taken by the decoder at
edge h+1, and ``in_ready`` is low after edge h+1 until the sweep ends.
``in_ready`` is high again after edge h+514, as after a reset (E514), and the
reply is loaded at edge h+524, or h+526 with ``LANES`` = 2. For a ``CLEAR``
that the decoder takes later, the same distances count from the edge that takes
its header, which gives 513 and 523 (525). At most one more beat, offered in
the cycle after the header, is taken before the sweep. In idle, with the buffer
empty and no sweep, ``in_ready`` is high. Beats that were in the input buffer
when the sweep started stay there, and beats that you offer during the sweep
are taken after it. All of them wait until the ``CLEAR`` reply has been
transferred, and their packets then see the cleared state, with T at zero, no
valid particle and every level empty.

Two packets for one index
~~~~~~~~~~~~~~~~~~~~~~~~~

When the first packet for p is accepted, the second reads the entry that the
first one wrote, whose time plus step is not T, so the second is refused. This
holds for packets sent back to back, because the second read waits for the
first write. When the first packet is refused, the second is judged on the
unchanged entry.

``CLEAR`` with an active set outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CLEAR`` is never refused. It sets the outstanding count to zero with the
rest, so the next ``STEP`` is executed. A particle of the old active set that is
sent after the ``CLEAR`` is judged as a new particle, because its entry is no
longer valid.

Reset in mid-packet
~~~~~~~~~~~~~~~~~~~

The outcome is given in the Reset section. When only the host link is reset in
mid-packet and the block is not, the next header arrives where a data beat is
expected, so the packet in progress is discarded and counted as one framing
error.

Scan and test mode
------------------

With ``test_mode`` high, the enables of all seven memories are held low and
``rst_n`` resets the block directly, bypassing the synchronizer. With
``scan_en`` high, every scan flop takes the previous flop of its chain at each
rising edge, from ``scan_in[k]`` to ``scan_out[k]`` for chain k. The eight
chains are balanced within one flop. In the RTL, ``scan_out`` is tied low,
because the chains exist only after scan insertion. The packet and particle
ports have no function while ``test_mode`` is high. In test mode ``rst_n``
reaches the registers' reset pins directly, so the block is in reset while
``rst_n`` is low, and outputs can change between edges. Because the memory enables are held low, the sweep that
follows such a reset clears no link entry, so it does not count as the reset
after test mode. After test mode, you must reset the block with ``test_mode``
low, for at least the minimum length given in the Reset section, before
functional traffic.
