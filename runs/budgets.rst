Partition port budgets from flat timing
=======================================

The partition port budgets of ``gather_way`` were revised once, from flat
timing of the four copies on the final netlists and SPEFs of 2026-12-23 (the
first pass to GDS). ``make signoff-budgets`` ran one ``sta`` session per
corner at 4 threads, in mode ``func`` with ``scan_en`` held at 0: setup at SS,
hold at SS and FF. The SS session took 5 minutes and the FF session 3.

Measurement
-----------

The budgets count from each copy's mean clock arrival, the mean over its
6,560 flops of the midpoint between early and late arrival. For every
partition pin the session reads:

- at an input, the latest (earliest) arrival at the pin's load less the mean,
  which is the delay that ``set_input_delay -max`` (``-min``) needs;
- at an output, the required time at the pin's driver, given as the
  ``set_output_delay`` that sets the same required time against the mean;
- the clock offset, the midpoint arrival of the register at the other end
  less the mean, and the data part, which is the figure with that offset
  taken out;
- the largest maximum (least minimum) delay that the pin meets now inside
  the partition.

.. list-table:: Mean flop clock arrival (ps)
   :header-rows: 1

   * - Corner
     - ``u_way0``
     - ``u_way1``
     - ``u_way2``
     - ``u_way3``
   * - SS
     - 495.8
     - 493.1
     - 498.6
     - 492.8
   * - FF
     - 306.6
     - 304.2
     - 309.0
     - 304.0

The spine's registers at the other end sit 98 to 169 ps before the copies'
mean at SS and 82 to 105 ps at FF, because the present top was balanced to
the wrong partition insertion. This helps every path into a partition and
costs every path out of one the same amount, so the raw figures cannot be
used as budgets. The top's AXI port delays count, in flat timing, from the
flop that its constraints pick nearest the mean of the whole design (in
``u_way0``), 32 to 38 ps before the copies' mean at SS.

Result
------

Each maximum is the worst data part of the four copies at SS plus 70 ps of
skew, rounded up to 10 ps, unless a pin of the group would then get less
inside time than it meets now. The budget then stops at what the partition
meets, rounded down. Each minimum is the smallest data part at SS or FF less
35 ps, rounded down to 10 ps and never above 0 ps. The first draft of the
set took the full 70 ps for hold as well (the session's lines below and the
hold repair table show it), but that asked for up to 102 ps of delay on 2,112
AXI input pin-corners, which the partition's hold-buffer share could not
carry, so we took half.

.. list-table:: Partition port budgets, before and after (ps)
   :header-rows: 1

   * - Group
     - Before
     - Raw max
     - Offset
     - Data max
     - Meets
     - After max
     - Data min
     - After min
   * - ``frag_``, ``beat_credit``, ``cfg_``, ``frst_n`` in
     - 400 / 0
     - 724.2
     - -123.3
     - 847.6
     - 423.7
     - 420
     - 35.5 FF
     - 0
   * - ``tok_in_`` in
     - 550 / 0
     - 681.1
     - -122.6
     - 803.7
     - 802.4
     - 800
     - 62.4 FF
     - 0
   * - ``frag_credit``, ``stat_`` out
     - 400 / 0
     - 408.0
     - -129.0
     - 278.9
     - 716.3
     - 350
     - 14.1 FF
     - -30
   * - ``beat_`` control out
     - 700 / 0
     - 1,142.5
     - -119.2
     - 1,023.3
     - 676.9
     - 670
     - -41.7 SS
     - -80
   * - ``tok_out_`` out
     - 828 / 0
     - 744.2
     - -119.0
     - 625.2
     - 802.8
     - 700
     - 35.9 FF
     - 0
   * - ``beat_data`` out
     - 200 / 0
     - 318.4
     - -128.7
     - 189.7
     - 269.5
     - 260
     - -45.8 SS
     - -90
   * - ``m_axi_`` in
     - 540 / 0
     - 576.3
     - -32.4
     - 608.7
     - 560.7
     - 560
     - -17.7 SS
     - -60
   * - ``m_axi_`` out
     - 540 / 0
     - 556.2
     - -37.9
     - 518.3
     - 805.0
     - 590
     - 41.4 FF
     - 0

Raw and offset are those of the pin with the worst raw figure. The plan's
table gave ``beat_`` control 400 ps, and the constraints 700 ps, which is the
figure before. The session's own lines::

    group           data max   rule   meets    max  short  data min    min  to repair
    spine_inputs       847.6    920   423.7    420    500      35.5    -40   11  72.8
                   capped by u_way2/frag_addr[13]; outside need 917.6 ps
    token_inputs       803.7    880   802.4    800     80      62.4    -10    0     -
    beat_control      1023.3   1100   676.9    670    430     -41.7   -120   83 110.8
                   capped by u_way0/beat_source[3]; outside need 1093.3 ps
    axi_inputs         608.7    680   560.7    560    120     -17.7    -90 2112 101.7
                   capped by u_way2/m_axi_rlast; outside need 678.7 ps

Four groups are capped, and in each the worst path is longer than the cycle
with its inside part as it is now:

- ``frag_token`` comes from the walker 848 ps after its clock. With the skew
  and the 290 ps that it takes inside, it is 130 ps over. The rest of the
  group needs at most 561 ps outside with the skew (``frst_n``), and
  ``frag_addr`` needs 654 ps inside, which sets the cap.
- ``tok_in_source`` is launched by the token router's own flops, not by
  another way's ``tok_out_`` flop as the first set assumed. It is 67 ps over.
- ``beat_source`` feeds the merge's expect lookup, which needs 1,023 ps after
  the pin. This is the flat setup miss of -387.1 ps. It is about 420 ps over,
  so no budget can close it, and the way keeps the 408 ps that it meets.
- ``m_axi_rlast`` needs 561 ps outside, because the top's path from the port
  to the pin takes 61 ps (up to 109 ps for ``m_axi_rdata``) where the first
  set allowed 40 ps. It is 71 ps over, which is the skew allowance.

Hold repair
-----------

Every minimum was 0 ps before. The new minimums are below what some pins
meet now, so the partition's hold repair has to add delay at them. Counted
over the copies and both corners:

.. list-table:: Pins that need more hold delay (ps)
   :header-rows: 1

   * - Group
     - Pins
     - Largest
   * - ``frag_``, ``beat_credit``, ``cfg_``, ``frst_n``
     - 11
     - 72.8 (``cfg_arcache[1]``)
   * - ``frag_credit``, ``stat_``
     - 11
     - 10.5
   * - ``beat_`` control
     - 83
     - 110.8 (``beat_valid``)
   * - ``tok_out_``
     - 32
     - 31.5
   * - ``beat_data``
     - 909
     - 67.6
   * - ``m_axi_`` in
     - 2,112
     - 101.7 (``m_axi_rdata[214]``)
   * - ``m_axi_`` out
     - 20
     - 20.1

The repair at ``beat_data`` and the spine outputs is all at FF, where the
partition's own paths are fastest and the minimum still carries the SS
figure. The AXI inputs need it at both corners, up to 101.7 ps at SS and
90.7 ps at FF, and already fail hold by up to 45.2 ps in flat timing. Hold
buffers are 8.5% of the partition's cell area now. The repair above may take
that past the 10% target, which the next partition run will show.

Not measured
------------

- The scan ports, whose budgets stay at half the period.
- Setup at FF and TT, hold at TT and the shift mode.
- Pins that are tied off (``cfg_way``, and ``m_axi_araddr[5:0]``,
  ``m_axi_arburst``, ``m_axi_arlen`` and ``m_axi_arsize`` inside the
  partition) or read by nothing (``frag_seq[0]`` and ``m_axi_rresp[0]``
  inside, ``stat_error`` at the top). The session lists them, and any other
  pin without a timed path stops it.
- At an output, the register at the other end is found by a path search of
  about half a second. Only the eight pins with the worst figure in each
  group and copy get one, so the data part of the others is not known.
- At an input, the data part is taken on the pin's latest (earliest) path
  only.

When the sessions ran, the flow's top results had been replaced by a new top
run. We used the netlist that the top's sign-off run of 04:40 exported from
the same database, and its SS extraction with the divider line changed from
``|`` to ``/``. Joined with the partition's SPEF, these gave the same three
parasitic files as the flat timing run of 04:22 (compared with ``cmp``, the
date line aside), and the SS lines matched a trial session on the flow's
own files.
