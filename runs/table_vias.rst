Partition: fragment table supply vias and M4.W.3
==============================================

The top's DRC run of 2026-12-24 17:39 drew 202 markers of M4.W.3 ("M4 vertical
width may not be an even integer multiple of its minimum width"), all in
windows over the partitions' spine-side edge. The partition's own sign-off had
passed DRC because its deck run draws a fifth of the windows, and none of them
lay over the fragment tables.

Cause
-----

Reading the shapes at one marker (x 192.431, y 58.2 in the top) gave an M4 pad
of 216 x 96 nm, the bottom of ``VIA_via4_5_216_96_2_1_250_58``, inside the
south-east partition and alone on M4. The fragment table grid's 0.216 um M5
straps cross the macro's M4 supply bars, which are 96 nm tall in the macro's
LEF, and the generated via of that strap width (``M5_M4widePWR0p864``) fills the
whole crossing. The macros are black boxes with no layout in the GDS, so the
pad is the only M4 there, and 96 nm is four times the minimum width. The
reorder buffer's grid uses 0.12 um straps and arrays of the kit's ``VIA45``,
whose pads are 24 nm tall, and had no markers.

Fix
---

``flow/gather_way/table_vias.tcl`` runs after the power grid
(``POST_PDN_TCL``) and replaces each 96 nm pad over a table with two vias of
one 216 x 24 nm cut on the bar's lower and upper 24 nm tracks: the same cut
area as the two cuts that the generated via had, and no pad taller than the
minimum. ``make way-eco`` applies the same script to a routed database that
predates it (``flow/gather_way/table_vias_eco.tcl``); the M4 lies inside the
macros' obstruction, so no signal wire moves. On the power grid stage of run
``base`` it replaced 232 pads (472 table vias in all, 63 bar rows, against 240
vias on 32 rows before).

We first tried arrays of ``VIA45`` (``add_pdn_connect -fixed_vias VIA45
-max_columns 2``). That cleared M4.W.3 but the cuts have a ninth of the area,
and the partition's whole sign-off run of 2026-12-24 20:16 failed IR drop::

   drop/VSS fail 0.61257 % (at most 0.5), 4.29 mV at u_frag_table/g_bank[1].u_ram.u_macro (118.285, 69.792)
   drop/VDD fail 0.62029 % (at most 0.5), 4.34 mV at u_frag_table/g_bank[1].u_ram.u_macro (118.285, 70.176)

Result
------

The routed partition of run ``base`` (trial ``p3``) got the split vias as an
ECO stage, then the final report and the GDS again; its views came out
identical to the earlier ones, byte for byte. A run of the flow's KLayout deck
on a clip of the table area (x 109 to 126.5, y 60 to 74 um) found 464 M4.W.3
markers before and none after; the other markers of that clip lie on its cut
edges and are the same in both. The partition's whole sign-off run of
2026-12-24 20:52 with ``--record`` ended SIGNOFF PASS::

   PASS  ir           2 of 2 items passed, 853 s
   drop/VSS pass 0.35886 % (at most 0.5), 2.51 mV at u_frag_table/g_bank[1].u_ram.u_macro (118.285, 69.792)
   SIGNOFF PASS gather_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Run
     - M4.W.3 in the table clip
     - IR drop VSS / VDD
     - Verdict
   * - 15:34, generated vias
     - 464
     - 0.36% / 0.36%
     - PASS (tables not in the drawn windows)
   * - 20:16, ``VIA45`` arrays
     - 0
     - 0.61% / 0.62%
     - FAIL (ir)
   * - 20:52, split vias
     - 0
     - 0.36% / 0.36%
     - PASS

The bench changed while that run went on (commit "Bench picks the reset moment
..." was merged at 20:59:57). Its bench, coverage and gate-level simulations
were built from the bench before the change and its mutant bench from the
bench after it, as their generated sources show.
