Gather splitter interface
=========================

The gather splitter accepts 2D read bursts from the imaging DMA masters, reads
them as 64-byte fragments over four AXI4 memory ports and returns the data to
the masters in raster order for each source. Everything runs on one clock,
``fclk``, at 900 MHz. This document gives what is seen at the ports and the
registers of the top level ``gather_splitter`` and of the hardened partition
``gather_way``, fully enough to verify the block from.

Conventions
-----------

- A transfer on a valid/ready port takes place in a cycle in which both are
  high at the rising edge of ``fclk`` that ends the cycle.
- A granule is 64 bytes. A fragment is one granule, read as two 32-byte beats.
- Sources are numbered 0 to 63. Ways are numbered 0 to 3.
- All ports are synchronous to ``fclk``. There is no asynchronous input.

Top-level ports
---------------

Command port (north edge of the spine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== =======================================================
Signal                   Dir   Meaning
======================== ===== =======================================================
``cmd_valid``            in    A command is presented
``cmd_ready``            out   The block takes the command
``cmd_addr[39:0]``       in    Byte address of the first granule, bits 5:0 ignored
``cmd_line_len[9:0]``    in    Granules per line minus one
``cmd_line_count[11:0]`` in    Lines minus one
``cmd_pitch[23:0]``      in    Distance in bytes between line starts, bits 5:0 ignored
``cmd_source[5:0]``      in    Source ID of the master
======================== ===== =======================================================

Granule ``g`` of line ``l`` (both from 0) is at byte address
``(addr & ~63) + l * (pitch & ~63) + 64 * g``, modulo 2^40. A burst has
``2 * (line_len + 1) * (line_count + 1)`` beats.

``cmd_ready`` is driven from a flop. It is low while ``CTRL.ENABLE`` is 0, while
the block is in reset, up to cycle 4 after reset is released whatever
``ENABLE`` holds, while no burst context is free, and while the command buffer
is full. The buffer holds two commands, counting one in the port register and
one that may be taken in the same cycle, so ``cmd_ready`` can fall between
commands taken back to back while a context is free. It is high in every other
cycle. While ``cmd_ready`` is low, ``cmd_valid`` may fall and the fields may
change. The block takes the command presented in the handshake cycle.

Return port (north edge of the spine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ======================================================
Signal               Dir   Meaning
==================== ===== ======================================================
``ret_valid``        out   A beat is presented
``ret_ready``        in    The client takes the beat
``ret_data[255:0]``  out   32 bytes of data, the lowest address in bits 7:0
``ret_source[5:0]``  out   Source of the beat
``ret_last``         out   Last beat of the burst
``ret_error``        out   The memory answered SLVERR or DECERR for this beat
==================== ===== ======================================================

``ret_valid``, ``ret_data``, ``ret_source``, ``ret_last`` and ``ret_error`` are
driven from flops and hold while ``ret_valid`` is high and ``ret_ready`` is low.

Raster order. The beats of one source leave the return port in this order:
the bursts of the source in command order, within a burst line by line, within
a line granule by granule, and within a granule the lower 32 bytes first.
Beats of different sources may interleave in any order. The data of a beat
is the ``rdata`` of the corresponding R beat, as returned by the memory, also
when it carries an error response.

Memory ports (outer edge of each partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Way ``N`` (0 to 3) has an AXI4 read master port with prefix ``mN_axi_``:
``arvalid``, ``arready``, ``arid[6:0]``, ``araddr[39:0]``, ``arlen[7:0]``,
``arsize[2:0]``, ``arburst[1:0]``, ``arcache[3:0]``, ``arprot[2:0]``,
``rvalid``, ``rready``, ``rid[6:0]``, ``rdata[255:0]``, ``rresp[1:0]``,
``rlast``.

- Each fragment is read by one AR request: ``araddr`` is the granule address
  with bits 5:0 zero, ``arlen`` = 1, ``arsize`` = 5 (32 bytes), ``arburst`` =
  INCR, ``arid`` = the slot that holds the fragment (0 to 127).
- ``arcache`` and ``arprot`` are the values of ``AXI_ATTR`` captured with the
  request when it is queued, and they hold until the AR handshake. A register
  write applies to later requests.
- A slot holds one fragment at a time, so ``arid`` values in flight are
  distinct. At most 17 requests of a way are in flight at once, within its
  read window (Ordering protocol, Way).
- R beats may come in any order and interleaving that AXI4 allows: the two
  beats of one ID in order, IDs in any order. The beat index is taken from
  ``rlast`` (0 for the first beat, 1 with ``rlast`` high).
- ``rresp`` of SLVERR or DECERR marks that beat with ``ret_error``. The burst
  continues.
- ``arvalid`` and ``rready`` are driven from flops.

AHB-Lite register port (south edge of the spine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` (in), and
``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` (out). The slave has no
wait states for a mapped word access. An access to an unmapped address, or
with ``hsize`` other than a word, gets the two-cycle ERROR response and has no
effect. A write to a read-only register or field gets OKAY and has no effect.
While the slave is in reset, ``hreadyout`` is high, ``hresp`` is OKAY and
``hrdata`` is 0.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

``fclk`` and ``frst_n`` (active low, synchronous) enter at the north end.
Chains 0 to 7 are the spine's, and chains ``8 + 8N`` to ``15 + 8N`` run
through partition ``u_wayN``. ``scan_en`` and the scan ports of chains 0 to 7
and 24 to 39 are at the south end. The scan ports of chains 8 to 23, which run
through the north pair, are at the north end. ``scan_en`` is held low in functional mode.

Registers
---------

Word addresses on ``ahb_haddr``. Reserved bits read 0 and ignore writes.

====== ================= ======== ============ ====================================================
Offset Name              Access   Reset        Contents
====== ================= ======== ============ ====================================================
0x000  ``ID``            RO       0x4753_0001  Block identification
0x004  ``CTRL``          RW       0x0000_0000  Bit 0 ``ENABLE``
0x008  ``AXI_ATTR``      RW       0x0000_0003  Bits 3:0 ``ARCACHE``, bits 6:4 ``ARPROT``
0x00C  ``STATUS``        RO, W1C  0x0000_0001  Bit 0 ``IDLE`` (RO), bit 1 ``MEM_ERROR`` (sticky, write 1 to clear)
0x010  ``ERROR_COUNT``   RO       0x0000_0000  Beats returned with ``ret_error``, wraps
0x014  ``BEAT_COUNT``    RO       0x0000_0000  Beats returned on the return port, wraps
0x020  ``OUTSTANDING0``  RO       0x0000_0000  Fragments held in way 0 (0 to 127)
0x024  ``OUTSTANDING1``  RO       0x0000_0000  The same for way 1
0x028  ``OUTSTANDING2``  RO       0x0000_0000  The same for way 2
0x02C  ``OUTSTANDING3``  RO       0x0000_0000  The same for way 3
====== ================= ======== ============ ====================================================

- ``ENABLE`` = 1 lets the command port take commands. Setting or clearing it
  acts on ``cmd_ready`` from the second cycle after the write's data phase.
  Bursts already taken when it is cleared are walked and returned in full (the
  port drains).
- ``IDLE`` is 1 when no command is buffered, no burst is being walked, no
  fragment is held in any way and no beat is in the spine.
- ``MEM_ERROR`` is set by any beat returned with ``ret_error``.
- ``ERROR_COUNT`` and ``BEAT_COUNT`` count at the return port handshake.
- Counters, ``OUTSTANDINGn`` and ``MEM_ERROR`` may lag by up to four cycles,
  and ``IDLE`` by up to eight, counted to the read's data phase.
  ``OUTSTANDINGn`` is the way's slots in use (Ordering protocol, Way).

Ordering and resource conflicts
-------------------------------

==================================================== ===============================================================
Where requests meet                                  Outcome
==================================================== ===============================================================
Beats of two sources due at the merge in one cycle   One is returned, round robin over the ways; order between sources is free
Beats of two sources able to go in one way           One is pushed, and the sources take turns (Way, below)
Read and write of one reorder buffer in one cycle    The read of a due beat wins, the R beat waits in the input buffer
A head's table read and a fragment in one cycle      Both go ahead, the fragment takes a slot in the other table bank
Several tokens for one way in one cycle              All five are taken: three sender lanes, the park lane and ``frag_token``
A fragment sent in the cycle its token parks         It records its way if it follows a ``next_park``, else takes nothing
Fragment while its token is parked with a record     It takes nothing, and the park lane sends the token to the recorded way
Several parked tokens due to one way in one cycle    One a cycle, lowest source first; the others stay parked
Register write during traffic                        Takes effect for later requests; ``AXI_ATTR`` never changes a pending AR
``ENABLE`` cleared during a burst                    The burst completes; no further command is taken
Command and ``ENABLE`` write in one cycle            The command is taken only if ``cmd_ready`` was high in that cycle
Error beat and a write of 1 to ``MEM_ERROR``         Either outcome: ``MEM_ERROR`` may be left set or cleared
within four cycles
==================================================== ===============================================================

Latency rule
------------

A beat is *due* once every earlier beat of its source has left the return
port. A beat is due at its R handshake if every earlier beat of its source has
left the return port in that cycle or before. A beat that is due when its R handshake takes place leaves the return
port at most 8 cycles after its R handshake (the R handshake is cycle 0), if
``ret_ready`` stays high and no due beat of another source is inside the block
at any time between the two. This is the rule for a beat that is next in
raster order and has no other due beat ahead of it in its head queue or at the
merge, stated at the ports: a due beat of another source inside the block may
be ahead of it at the merge. The planned figure is 8 cycles, whether the beat
is read from the reorder buffer macros or from the input buffer. Under
contention the rule gives no bound. A due beat then also waits for the beats of
other sources that its way or the merge sends first.

Throughput
----------

With fragments spread evenly over the ways (lines aligned to 256 bytes), the
client always ready and each memory port taking every fragment's last R beat
at most 128 cycles after its AR handshake, the return port carries one beat a
cycle in steady state.

Reset
-----

Cycle 0 is the cycle at whose closing edge ``frst_n`` is first sampled low
(assertion) or first sampled high again (release). ``frst_n`` must stay low for
at least 8 cycles.

=========== ======================================== =====================================
Port        Quiet from (after assertion)             Accepts from (after release)
=========== ======================================== =====================================
``cmd_``    ``cmd_ready`` low from cycle 1           cycle 5, if ``ENABLE`` is set by then
``ret_``    ``ret_valid`` low from cycle 2           any cycle (it only presents beats)
``ahb_``    reset response from cycle 1              address phase in cycle 1
``mN_axi_`` ``arvalid``, ``rready`` low from cycle 4 ``rready`` high from cycle 5
=========== ======================================== =====================================

The reset response is ``hreadyout`` high, OKAY and ``hrdata`` 0, and an access
whose data phase falls in it is ignored.

The memory fabric's port must be reset by ``frst_n`` through four register
stages, so that it and the way's port enter and leave reset in the same cycle.
A reset returns every register of the map to its reset value, drops all
bursts, fragments and beats in flight, parks every token and sets every
source's sequence number back to 0.

Hardened partition ``gather_way``
---------------------------------

``gather_way`` has ``fclk``, ``frst_n`` (registered at the pin), ``scan_en``,
``scan_in[7:0]``, ``scan_out[7:0]``, the memory port as ``m_axi_`` and these
groups on its spine edge. All outputs are driven from flops next to the pin
except ``beat_data``, which comes from the reorder buffer macros through at
most a bypass mux and a buffer. All inputs go to flops next to the pin, and
``frst_n`` also to the flops of ``m_axi_arvalid`` and ``m_axi_rready`` at the
west edge.

========================= ===== =================================================================
Signal                    Dir   Meaning
========================= ===== =================================================================
``frag_valid``            in    A fragment descriptor for this way
``frag_addr[39:6]``       in    Granule address
``frag_source[5:0]``      in    Source
``frag_seq[11:0]``        in    Sequence number of the first beat (always even)
``frag_next_way[1:0]``    in    Way of the source's next fragment
``frag_next_park``        in    No next fragment is known: the token parks after this one
``frag_last``             in    Last fragment of the burst
``frag_token``            in    The way receives the source's token with this fragment
``frag_credit``           out   One pulse for each further fragment that the way can take (the walker starts with none)
``tok_in_valid[3:0]``     in    Token arrival, one lane for each sender
``tok_in_source[23:0]``   in    Source of each lane, lane ``k`` in bits ``6k+5:6k``
``tok_out_valid``         out   The way gives up a token
``tok_out_source[5:0]``   out   Its source
``tok_out_way[1:0]``      out   The way that receives it
``tok_out_park``          out   The token parks in the spine
``beat_valid``            out   A beat for the way's head queue
``beat_source[5:0]``      out   Source
``beat_seq[11:0]``        out   Sequence number
``beat_last``             out   Last beat of the burst
``beat_error``            out   Error response
``beat_data[255:0]``      out   Data, in the same cycle as ``beat_valid``
``beat_credit``           in    One pulse for each beat that the merge takes from the queue (the way starts with 4)
``cfg_way[1:0]``          in    The way's own number, static
``cfg_arcache[3:0]``      in    ``AXI_ATTR.ARCACHE``
``cfg_arprot[2:0]``       in    ``AXI_ATTR.ARPROT``
``stat_outstanding[7:0]`` out   Fragments held (0 to 127)
``stat_error``            out   One-cycle pulse for each beat pushed with an error response
``stat_idle``             out   No fragment held and no beat in the input buffer
========================= ===== =================================================================

Lane ``k`` of ``tok_in_`` carries tokens sent by way ``k``. The lane whose
number equals the way's own number carries tokens sent from the park.
``tok_out_way`` has no meaning while ``tok_out_park`` is high.

The way's reset tables, with cycles counted as in Reset above from the way's
own ``frst_n``:

============== =============================================== ====================================
Port           Quiet from (after assertion)                    Accepts from (after release)
============== =============================================== ====================================
``frag_``      ``frag_credit`` low from cycle 2                the cycle of the first ``frag_credit``
                                                               pulse (cycle 2)
``tok_in_``    tokens ignored from cycle 1                     cycle 1
``beat_``      ``beat_valid`` low from cycle 2                 ``beat_credit`` from cycle 1
``tok_out_``   ``tok_out_valid`` low from cycle 2              (it only presents tokens)
``m_axi_``     ``arvalid``, ``rready`` low from cycle 1        ``rready`` high from cycle 2
============== =============================================== ====================================

In the assembly the way's ``frst_n`` is the spine's third reset stage, so
its cycle 0 is the block's cycle 3, and the spine sends the way nothing
before the way's cycle 4.

Ordering protocol
-----------------

The walker numbers the beats of each source with a 12-bit sequence number that
counts across all of that source's bursts, two numbers to a fragment. A source
has at most 1,024 beats outstanding, so equality on 12 bits is enough.

Each source has one token. It names the one way that may push the source's
next fragment into its head queue, or it is parked in ``token_router``, or it
is in flight on a ``tok_`` lane. After reset every token is parked.

Walker
~~~~~~

- The walker sends each source's fragments in raster order, to the way given
  by the address hash, and only while it holds a fragment credit for that way.
  A single burst is walked at up to one fragment a cycle, so that one source
  alone can fill the return port.
- It walks one fragment ahead, so each fragment names the way of the source's
  next fragment in ``next_way``. For the last fragment of a burst it names the
  first way of the source's next burst if that burst is already being walked,
  and otherwise sets ``next_park``.
- Way of a fragment: the XOR of the 2-bit groups of address bits 39:6
  (bits 7:6 XOR bits 9:8 and so on up to bits 39:38).

Token router
~~~~~~~~~~~~

For each source the router keeps these flops. Every rule below reads them as
they are at the start of a cycle, and a change takes effect from the next
cycle.

=============== ==============================================================
Flop            Set
=============== ==============================================================
``parked``      The token is parked. Set after reset.
``free``        The token is parked and no record is valid. Set after reset.
``after_park``  The last fragment sent for the source carried ``next_park``.
                Set after reset.
``record``      A valid bit and a way, the way of a fragment that waits for
                the token to park. Clear after reset.
=============== ==============================================================

- A fragment carries ``frag_token`` exactly when ``free`` is set for its
  source. The token is then no longer parked.
- A fragment records its way exactly when ``after_park`` is set and
  ``parked`` is clear. No other fragment records. In particular, a fragment
  whose predecessor named a way never records, in whatever cycle it is sent,
  and the token reaches it from that way.
- A fragment for which neither holds carries no token and records nothing.
  This is the case for a later fragment of a burst whose first fragment
  holds the record, also while that token is parked and waiting for its
  park lane.
- The walker does not send a fragment whose predecessor carried
  ``next_park`` while a record for its source is valid. It holds that burst
  from the allocation of its context until the cycle after the router sends
  the token on a park lane. Later fragments of a burst are never held. So a
  fragment that records never finds a record valid, and a record is never
  overwritten.
- A token parks at the end of the cycle in which the router sees
  ``tok_out_valid`` with ``tok_out_park``. A fragment sent in that cycle still
  finds ``parked`` clear. It records its way if ``after_park`` is set, and the
  token goes out on that way's park lane in the next cycle. Otherwise it takes
  nothing and records nothing.
- A token stays parked until it is sent. In every cycle, for each way, the
  router sends on that way's park lane the lowest-numbered source whose token
  is parked with a valid record that names that way, and clears ``parked``
  and the record. The other tokens stay parked for later cycles.
- The router carries a token from a way's ``tok_out_`` flop to the receiver's
  ``tok_in_`` flop in one cycle, with no register of its own.

Way
~~~

- A way keeps, for each source, the list of its fragments in sequence order
  and a token bit. A token may arrive before the fragment that it is for.
- The way may push the first beat of the head fragment of source ``s`` when it
  holds ``s``'s token, the beat is in the reorder buffer or the input buffer,
  and it has at least two head-queue credits beyond the one reserved for a
  held second beat. A credit is reserved only for a second beat that is held
  and so must go in the next cycle. A second beat that is not held needs one
  free credit, like any other push, so that a late second beat does not keep
  a credit from the way's other sources while it waits.
- The second beat is held if it is in the reorder buffer or the input buffer
  in the cycle in which the first is decided (a beat on R in that cycle is not
  held). A held second beat is pushed in the next cycle, which needs both the
  read priority and the bypass. If it is not held, the way may push other
  sources' beats meanwhile, but keeps ``s``'s token until the second beat is
  pushed.
- The way pushes at most one beat a cycle. Sources that hold their tokens in
  the way and may push take turns in source order, by a round robin. It
  chooses the lowest such source above its position, or the lowest of all if
  none is above. Every choice of the round robin sets the position to the
  chosen source, a late second beat as well as a first beat, and the choice
  in cycle c is first used in cycle c + 2. A held second beat, pushed in the
  next cycle, leaves the position where it is. A source whose token arrives
  on a ``tok_in_`` lane in that cycle is chosen on a path of its own, which
  alternates with the round robin while both have a candidate and also
  leaves the position where it is.
- Fairness. Take a source ``w`` from the first cycle in which it may push a
  beat until the way chooses ``w``, and let ``n`` be the number of late
  second beats of other sources that the round robin chooses in that time.
  The round robin then chooses another source ``s`` for at most ``1 + n``
  fragments, and the lane path chooses ``s`` once at most for each arrival
  of ``s``'s token on a lane in that time. With every second beat held,
  ``n`` is 0. The reason is as follows. After the round robin chooses a
  fragment of ``s``, the token of ``s`` moves on with that first beat if its
  second is held, or else with the late second beat, which the round robin
  also chooses. The next fragment of ``s`` can be chosen two cycles after
  that choice at the earliest, so the position is then ``s`` or a later
  choice. Only the choice of a source that lies after ``w`` and before
  ``s``, counting upward from ``w`` and from 63 round to 0, can bring ``s``
  ahead of ``w`` again. While
  ``w`` may push, every choice lies after the position and no later than
  ``w``. Such a choice is therefore either a late second beat chosen in a
  cycle in which no first beat may go, or the choice in the cycle after
  ``s``'s own late second beat, which still uses the older position (after
  a held second beat that cycle carries the held beat). Each further
  fragment of ``s`` needs a late second beat between its choice and the one
  before.
- After the second beat is pushed, or once the first is pushed and the second
  is held, the token moves on: it stays in the way if ``next_way`` is the way
  itself, goes out on ``tok_out_`` to ``next_way``, or parks if ``next_park``.
  A token may be used in the cycle in which its ``tok_in_`` flop is valid. The
  path from a ``tok_out_`` flop to the receiving way's decision takes at least
  two cycles, so a beat pushed under the new holder always follows the held
  second beat.
- A way takes every token that reaches its pins in one cycle: one on each of
  its four ``tok_in_`` lanes (three senders and the park lane) and a
  ``frag_token`` with ``frag_valid``, five in all, each for a different
  source. None is lost, and a lane's token may be used in the cycle in
  which its ``tok_in_`` flop is valid, as above.
- A slot is freed when both beats are pushed.
- A fragment takes a slot and an entry of the way's AR queue when it
  arrives. The queue holds eight requests, seven in a store and one in the AR
  register that drives ``m_axi_ar*``. A request leaves the store when it moves
  to the AR register, in the cycle before the first cycle in which
  ``arvalid`` is high with it. The queue is first in, first out. The walker starts with no credit. The way
  counts the credits that it has granted and that no fragment has used yet,
  and raises ``frag_credit`` (at most once a cycle) while that count is below
  its free store entries and below the free slots of each fragment table
  bank. A fragment never arrives without a credit.
- The table bank of a slot is its bit 0, seen as ``arid[0]``. Which free slot
  a fragment takes is not specified, because its bank depends on the way's
  own table reads in the cycle in which it arrives. A way holds at most 127
  fragments. It grants no credit while either bank is full, so it may hold as
  few as 64 when the slots in use fall unevenly on the banks.
- Read window. The way numbers its requests in the order in which they go
  onto AR, from 0 after reset. Request ``n`` goes onto AR (is first presented
  with ``arvalid`` high) only while ``n - o < 17``, where ``o`` is the number
  of the oldest request of the way whose last R beat (``rvalid``, ``rready``
  and ``rlast`` high, ``rid`` of the request) has not been taken, or ``n``
  if there is none. The window therefore holds
  at most 17 reads at the memory, and while a read waits the memory can
  answer at most 16 reads that are younger than it, whatever order it answers
  in.
- The window follows the R channel by three cycles. If the last R beat of
  request ``n - 17`` is taken in cycle 0 and every older request is already
  answered, request ``n`` can be on AR from cycle 3 (captured in cycle 1,
  window freed at its end, moved to the AR register in cycle 2). It is on AR
  in cycle 3 if it is in the store by cycle 2 and the AR register is empty or
  handshakes in cycle 2.
- A read of a due beat wins the reorder buffer's single port over a write.
  R beats wait in a four-beat input buffer, and ``rready`` falls while it is
  full. A due beat may bypass the macros from any input buffer entry.

Merge
~~~~~

``beat_merge`` holds four beats for each way. A beat on a way's ``beat_``
pins is written to its queue at the end of that cycle, compared with the
expected sequence number of its source in the next cycle, and may be picked
from the cycle after that. In every cycle the merge picks one queue head
whose number matches (round robin over the ways), sends it up the return
path and increments that source's expected number by one. ``beat_credit``
for the picked way follows in the next cycle. A beat of a source is pushed
only by the way that holds its token. A token moves on only once the beats
before it have been pushed, or will be in the next cycle, and a token takes
two cycles to reach another way's decision. So each queue holds each source's
beats in order, and some queue head is always due.
