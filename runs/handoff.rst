Hand-off views from the first pass's final databases
====================================================

We tried ``make handoff`` on the first pass's final databases of both levels
(partition ``base`` of 2026-12-23 03:40, top ``base`` of 08:44), copied into a
build folder of their own, with the views of the partition rebuilt from
``6_final.odb`` (runs/model_insertion.rst). The sign-off runs that it reads
for SPEF and SDC were the partition's whole run of 04:22 and the top's of
12:19, given by ``HANDOFF_SIGNOFF``. The target checks that each of them read
the same ``6_final.odb`` by its checksum, and both did. Nothing in the flow ran
again. This is a trial of the target, not a release.

Those databases predate the pin scripts' pin order, so each level's pin script
was run alone on its ``3_1_place_gp_skip_io.odb`` to write it
(``flow/common/pin_order.tcl``). The floorplan check then held each final
database to its list::

    gather_way       8 passed, 0 failed (750 pins on M4, west and east edges in rank order)
    gather_splitter  16 passed, 0 failed (1,273 pins in rank order, 604 in their ranges)

With two spine pins swapped in the partition's placed database
(``tests/cases/faults/swap_pins.py``) the check fails::

    FAIL pin rank right: 413 pins in rank order along the edge, 1 out of order [('beat_data[204]', 'beat_data[205]')]

and sign-off's faults check catches it (``--only faults``, 2 of 2 items).

The flat result's reports are those of ``make signoff-timing`` on the same
databases, run again here because the build folder was new. Its figures are
unchanged: flat timing fails on setup (-110.7 ps at SS) and hold (-21.1 ps at
SS, -43.1 ps at FF), flat clock on insertion (636.2 ps) and skew, and model
insertion passes. The flat SPEF, read with the flat netlist in one session,
gave every one of the 37,498 register clock arrivals of the flat check at SS
and the same worst setup and hold slack (-110.65 and -21.15 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Views
     - Size
   * - ``gather_way``
     - GDS, LEF, Liberty and insertion at SS, TT and FF, netlist, SPEF at SS,
       TT and FF, SDC by mode at SS, TT and FF, pin order
     - 377 MB
   * - ``gather_splitter``
     - GDS with the partition merged, netlist, SPEF at SS and FF, SDC by mode
       at SS and FF, pin order
     - 399 MB
   * - flat
     - Netlist and SPEF of the assembly, flat timing reports by mode and corner,
       clock arrivals at SS and FF, the three checks' summaries
     - 1,000 MB

The partition views in the hand-off are the ones rebuilt with the clock pin's
wire left to the top, whose clock tree path is about 28 ps shorter than that of
the views that the top was built on and that its sign-off run of 12:19 read.
That run's SPEF and SDC do not depend on the partition's Liberty, but its
timing figures do, and the top has not been timed again on the new views.

What was not done: the listing names the commit of the checkout that made the
hand-off, since a database does not record the commit that built it. For these
databases, which earlier commits built, that commit is not theirs. The SPEFs of
all corners hold the same extraction, since ASAP7 has one set of rules.
