Bench: tests for the surviving mutants
======================================

Runs of ``signoff run ... --only lock,design,bench,mutants`` on 2026-12-24,
before and after the bench gained four tests, each level in its own ``--out``
folder under ``build/signoff``. The partition's mutants sit in ``u_way0`` of
the top-level bench.

Before
------

The partition's set had the five survivors of its whole sign-off run of
2026-12-23 23:28 (``way_mut``, 01:20)::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivor 1 (all): rtl/frag_intake.sv:117: bit 2 of the value after 'if (!reset_n) begin' stuck at 0, in the logic of u_frag_intake.queue_room_q
   note: survivor 15 (all): rtl/delivery.sv:325: 'table_next_way == own_way' stuck at 0, in the logic of u_delivery.keep_table
   note: survivor 17 (all): rtl/delivery.sv:714: bit 0 of a constant inverted in 'if (release_token[source]) begin', in the logic of u_delivery.loaded_d

with survivors 13 and 22 as below. The partition's runs were still the twelve
single tests, without the chained tests that the top's runs had gained, and
with them alone every survivor still passed. The top (``top_mut``, 01:40) kept
the five survivors of commit ebd4b61, 28 of 30 and 17 of 20.

What each survivor breaks
-------------------------

- Partition 1, the AR queue's room reset to 3 instead of 7. The way then
  holds four requests at most instead of eight. No run held ``arready`` low
  long enough to fill a queue. ``ar_queue`` holds it low on every way and
  reads each ``OUTSTANDINGn``, which must settle at 8::

     BENCH FAIL cycle 2425: register 0x020 read 0x00000004, expected 0x00000008

- Partition 15, a head loaded from the table that names its own way as
  ``next_way``. The token then goes out on ``tok_out_`` to the way itself,
  where the router has no lane for it (the own lane is the park lane), and
  the source never finishes. Partition 17, ``loaded`` left set when a head
  releases its token. After a late second beat the released head is ready
  again and a beat goes out with the old sequence number. Both need three
  fragments of one source in a row in one way, the first with a late second
  beat, which no run had. ``same_way`` sends that for every source on every
  way::

     BENCH FAIL cycle 5188: no beat returned for 3000 cycles while 8 are owed
     BENCH FAIL cycle 5946: no beat returned for 3000 cycles while 4 are owed

- Top 15, ``IDLE`` blind to the command buffer and the walker. ``IDLE`` then
  falls only once a way holds the fragment, 9 cycles after the command's
  handshake, one more than the lag that the interface allows. ``idle_lag``
  reads ``STATUS`` with its data phase ending 9 cycles after the handshake::

     BENCH FAIL cycle 1097: STATUS.IDLE read 1 9 cycles after a command's handshake, with its burst still in the block

- Top 97, a fragment table read blocked by a write to either bank. A head
  promoted while the way takes a fragment in every cycle then waits for the
  table until the stream stops. ``head_load`` builds that stream from a
  burst of 32 one-granule lines with a pitch of 0xFF00 (the same way for 40
  lines from a 16 MB boundary), behind a first granule whose answer is late
  in another way, so that none of its beats is due. The third granule of the
  reading source is answered 10 to 22 cycles after its AR handshake, and in
  some of those cycles it is due at its R handshake::

     BENCH FAIL latency checker cycle 10089: source 36 beat 132 was due at its R handshake in cycle 10081 and has not left after 8 cycles

  Without the mutant the run's worst covered latency is 8 cycles.

After
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All
     - Control
   * - ``gather_way``
     - ``way_mut``, 01:20, before
     - 25 of 30 (83.3%)
     - 20 of 20
   * - ``gather_way``
     - ``way_mut2``, 02:12, commit 77ca5b7
     - 28 of 30 (93.3%)
     - 20 of 20
   * - ``gather_splitter``
     - ``top_mut``, 01:40, before
     - 28 of 30 (93.3%)
     - 17 of 20 (85%)
   * - ``gather_splitter``
     - ``top_mut2``, 02:15, commit 77ca5b7
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)

The twelve runs take about 9.4 s together on the top's bench build
(``top_bench``).

What still survives
-------------------

None of these changes an output that the interface specifies, so none has a
test.

- Partition 13: ``present0`` of source 35 is set when the source's list in
  the way empties. ``present0`` is read only through ``ready_first`` and
  ``ready_token``, which also need ``loaded`` or a load start. Neither can be
  set for a source with no list until an intake to the head or a promotion,
  and both write ``present0`` in the same cycle. No output of the way
  changes.
- Top 21: ``push_forced_q`` of way 3 without its reset. The flop copies
  ``forced_q``, which is reset, so it is 0 from the second cycle of a reset.
  In the first it steers only the way's beat fields, the reorder buffer's
  read address and ``free_slot``, while ``beat_valid``, ``free_valid`` and
  ``stat_error`` are held in reset. A reset lasts at least 8 cycles, so the
  state at release is the same.
- Top 94: way 2 writes ``head`` of a source whose list has just emptied.
  That head is read only by the capture match, which needs ``listed``, by a
  table load, which needs ``need_load``, and by a push, which needs a grant.
  None can happen before an intake to the head writes ``head`` again.
- Top 108: way 2's copy of ``cfg_way`` with bit 1 stuck at 1. The top ties
  way 2's ``cfg_way`` to 2, so the flop holds 1 in bit 1 from the first clock
  edge. The two differ only before that edge, before any reset.

Turns inside a way
------------------

Runs of 2026-12-24 from the branch's own checkout, with the same
``--only lock,design,bench,mutants`` and each level in its own ``--out``
folder. Before the change the partition (``way_mut``, 21:51) kept survivors 13
and 22, and the top (``top_mut``, 21:33) kept survivors 21, 94 and 108.

An earlier reading of partition 22 had sources 3 to 7 always after the last
grant. The netlist builds each bit of ``within_above`` from its own chain of
ORs, and the stuck gate is the first of the chain for bit 7 of the lowest
group, so only source 7 always counts as after the last grant. Whenever source
7 is ready it goes before every source above it, also right after its own
grant, so another source that holds its token in the same way waits until
source 7 has nothing ready there, however long that is. The interface had left
the way's choice between sources open, so we stated it (Gather splitter
interface, Ordering protocol, Way): the sources that hold their tokens take
turns by round robin, and of two such sources neither is passed by more than
one further fragment of the other.

``way_turns`` checks that at the ports. In each of 16 rounds every way gets a
stream of 24 granules from one source, all in that way, and once 8 of its
beats have returned another source reads one granule there. Every source
streams once. The memories answer in 4 cycles, oldest first, so the stream
always has beats ready. From the cycle of the joining fragment's last R
handshake to its first beat on the return port, the stream may return at most
11 beats: five picked in the cycles before the fragment can be decided, four
holding the way's credits then, and two of one further fragment. In the bench
run of ``way_mut2`` the stream returns 4 or 5. The run joins
``unaligned,same_way`` in both design files, and its 16 rounds add 3,780
cycles and about 0.5 s to that run.

With the mutant applied by hand to a copy of the RTL (``within_above[7]``
forced to 1 in group 0), the bench run of 23:02 (``--only design,bench``)
fails, and the sign-off mutant run ``way_mut2`` fails the same way::

   BENCH FAIL way_turns cycle 9976: source 7 returned 12 beats from way 0 after source 15's fragment was held there, and source 15 none, at most 11 allowed

Partition 13 still survives, and it changes no output. It sets ``present0``
of source 35 in the cycle in which that source's list in the way empties.
``present0`` is read only into ``ready_first`` and ``ready_token``, and there
only with ``loaded`` or a load start. Both are clear when the list empties,
since the release a cycle before clears ``loaded``, ``need_load`` is clear and
a direct load needs a promotion. The next event that can set either is an
intake to the head, which clears ``present0`` in the same cycle, or a
promotion, which writes it. The bench with the change applied by hand to
every source passes all twelve runs (run of 22:39). Top 21, 94 and 108 stay
for the reasons given above.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All
     - Control
     - Survivors
   * - ``gather_way``
     - ``way_mut``, 21:51, before
     - 28 of 30 (93.3%)
     - 20 of 20
     - 13, 22
   * - ``gather_way``
     - ``way_mut2``, 22:40, commit 863f9f6
     - 29 of 30 (96.7%)
     - 20 of 20
     - 13
   * - ``gather_splitter``
     - ``top_mut``, 21:33, before
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 21, 94, 108
   * - ``gather_splitter``
     - ``top_mut2``, 22:45, commit 863f9f6
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 21, 94, 108

The top keeps its three survivors, which change no output for the reasons
given above, and its bench passes with the new run (``top_mut2``).
