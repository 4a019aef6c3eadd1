Top input budgets against the flat mean clock arrival
=====================================================

Trial ``e4`` of 2026-12-25: a fourth ECO round on the top's run ``base``
(trial ``e3``), 8 threads, with ``flow/common/flat_inputs.tcl``. It became run
``base`` at 04:25.

Cause
-----

The port budgets count from the mean clock arrival at the registers. The
top's own sign-off sees the spine's flops only, since the partitions are
models; the flat assembly sees every flop, and the partitions' flops land
about 46 ps after the spine's. Flat timing of run ``base`` (``e3``) at SS:

::

    level     flops  SRAMs      min     mean      max
    top       11338      0    378.2    405.7    450.7
    u_way0     6707      4    428.3    451.8    472.8
    ...
                      437.8  437.8   clock network delay (propagated)
                      720.0 1157.8 v input external delay
                            1414.5   data arrival time
                      336.3 1447.3   clock network delay (propagated)     (u_return_pipe/ret_error)
                             -16.7   slack (VIOLATED)

So every input path into the spine is about 32 ps shorter flat than at the
top. ``ret_ready`` passes six gates to ``u_return_pipe/ret_error`` and
``ret_last``, which met the top's reference and missed the flat one.

Fix
---

In the top's ECO the setup repair and the threshold swap read each input's
largest delay raised by the difference between the assembly's mean flop
arrival and the spine's. The assembly's mean takes each partition's flops at
its clock pin's arrival plus the view's mean flop insertion, which is about
10 ps under flat (model insertion check), so the shift comes out a little
short of the flat one:

::

  [INFO FLW-0807] Flat input reference: spine flops 405.7 ps (11338), assembly 430.6 ps (38166), inputs 24.9 ps later
  [INFO FLW-0809] Flat input reference: 1260 input delays raised
       0* | ... |   -1.129 | ... | u_return_pipe/ret_error$_SDFFE_PN0P_/D
  [INFO RSZ-0051] Resized 5 instances: 3 up, 0 up match, 0 down, 2 VT
  [INFO RSZ-0032] Inserted 25 hold buffers.

The resized cells are the input buffer of ``ret_ready`` and the two gates
after it. The round then routed the whole level again (router to 0), and the
swap found nothing to take.

Figures
-------

============================= ======================= =======================
Figure                        ``e3`` (before)         ``e4`` (after)
============================= ======================= =======================
Flat setup, func, SS          -16.7 ps, 2 endpoints   +4.8 ps
Flat hold, FF                 +5.9 ps                 +4.4 ps
Flat insertion / skew, SS     472.8 / 94.6 ps         473.5 / 94.7 ps
Model against flat, SS / FF   10.4 / 5.0 ps           10.6 / 5.1 ps
Top setup / hold (sign-off)   +8.2 / +9.0 ps          +7.6 / +9.6 ps
============================= ======================= =======================

The flat figures are from ``make signoff-timing`` on the ``e4`` netlist and
SPEF (04:01); the top's from ``signoff run --only slack,clocks,electrical`` on
``e4`` (03:41 to 04:24: all three passed) and its whole run in
``signoff.rst``. The flat worst setup path is now the partition's own
(``u_delivery/advance_more_q``, +4.7 ps in the partition's sign-off). The
route of the changed nets alone was tried in the same round first and stopped
(``eco_changed_nets.rst``).
