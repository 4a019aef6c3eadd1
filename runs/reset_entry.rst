Reset entry: port flops quiet from the first cycle of reset
===========================================================

Cause
-----

Each port's handshake and response flops were reset by the same synchronous
stage as the logic behind them, so they went quiet one cycle after that logic.
In that cycle the command port took a command that ``cmd_intake`` then
dropped, the register port answered an address phase of cycle 0 (an ERROR
response for an unmapped word, the ``ID`` value for a read of ``ID``), and each
way took R beats that its capture register discarded. A review of the change
found the same of ``arvalid``, which stayed high in the way's cycle 1, when the
fabric's port is in reset (design review row R18).

Fix
---

``cmd_ready``, ``rready`` and ``arvalid`` take their level's reset pin into
their next value, and the AHB-Lite slave's response and capture flops take
reset from the pin as well as from the first stage (commits 7405bdc and
c9bb8ef). Release cycles are unchanged, since the flops still follow their
logic's stage.

The test
--------

``reset_entry`` (top bench) resets the block twice in traffic with ``ENABLE``
set, a command waiting from cycle 0, a read of 0x018 and then of ``ID`` with
its address phase in cycle 0, and each way holding an R beat back until
cycle 4. On the RTL before the change, alone and on seeds 1 to 25::

    BENCH FAIL reset entry, 6 misses; cycle 162: cmd_ready high in cycle 1 with a command waiting; cycle 162: read of 0x018 gave hreadyout 0 hresp 1 hrdata 0x00000000 in cycle 1; cycle 165: rready 1111 in cycle 4 with R beats offered; cycle 414: cmd_ready high in cycle 1 with a command waiting; cycle 414: read of 0x000 gave hreadyout 1 hresp 0 hrdata 0x47530001 in cycle 1; cycle 417: rready 1111 in cycle 4 with R beats offered

With the change it prints ``BENCH PASS``. The bench's port monitors now start
at each port's first quiet cycle (design review row R19). On the RTL before
the change every chained run that resets the block in traffic then fails, for
example::

    BENCH FAIL cycle 3444: cmd_ready high while the command port is in reset, after: test latency_stream from cycle 3442
    BENCH FAIL m3_axi cycle 334: arvalid 0 rready 1 while the port is in reset, after: test reset from cycle 0

The task ``start`` of chained tests now presents its first command from
cycle 1 of its reset, not cycle 2. Cycle 0 is not possible: ``cmd_ready`` is
still high there, since ``frst_n`` has not yet been sampled, and a command
taken then is dropped by the reset, so five runs failed on missing AR
requests when it was tried.

In the partition, the unit case ``way_reset`` moves a request to the AR
register in the way's cycle 0 of reset while the memory keeps an R beat on
the port. On the RTL before the change::

    WAY RESET FAIL: arvalid high in cycle 1 of reset, while the way's logic and a fabric port reset with it are in reset
    WAY RESET FAIL: rready high in cycle 1 of reset, the interface gives low from cycle 1

and the partition bench fails seeds 2 and 3 of three with ``memory port
active in cycle 1 after reset``. The partition bench's credit count is no
longer held in the way's cycle 1 of reset: a request that left the AR store
in cycle 0 is then dropped with ``arvalid``, so the bench cannot count its
store entry, and 17 of 60 seeds failed on that count until the check was
moved. The interface gives ``frag_credit`` low only from cycle 2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run (2026-12-25)
     - RTL before the change
     - RTL at 418d8bf
   * - ``signoff run --only lock,design,bench``, top
     - FAIL, bench 7 of 15 (8 of its 12 runs)
     - PASS, bench 15 of 15 (76 s)
   * - ``make unit``
     - ``way`` (3 seeds): 2 fail; ``way_reset`` fails
     - passes, ``way`` 60 seeds, ``way_directed`` 504 of 504

The gate-level runs, coverage and mutants of the change are left to the
sign-off runs of both levels.
