Top tree-stage fixes for slew, clock slew and scan outputs
==========================================================

The top's whole sign-off run of 2026-12-23 (08:50, repeated at 12:19) left
three misses that we traced to the flow scripts, and the review's placement
item for the token router. We judged each change on copies of the top's
placed database of 06:06 (``base``), taken to the tree stage at 1 to 3
threads, and never routed. Figures are OpenSTA on the database at SS (TT for
clock slew), functional mode (``scan_en`` low), placement parasitics after
the tree and ideal clocks at placement. The partition views were those of
``gather_way`` ``base`` (from its ``6_final.odb``).

Variants, all in the worktree's own build folder:

- ``t3``: the flow before these changes, tree stage of 16:46 in the shared build folder
- ``cts_fix``: tree stage on the base placement with the enable repair and ICGx4 clones
- ``place_fix``: placed again from the base floorplan with the north scan ports and a router band
- ``all_fix``: tree stage on ``place_fix`` with every tree-stage change
- ``place_pins``: placed again with the north scan ports only
- ``cts_diam``: as ``cts_fix`` with a 40 um sink cluster diameter

Causes and fixes
----------------

- Slew. ``scan_en`` does get a buffer tree at placement (it is neither
  dont_touch nor ideal). The clock gate clones are made after that, in
  ``pre_clock_tree.tcl``, and join their gate's ENA and SE nets, which nothing
  repairs again before global route. One ``scan_en`` leaf went from 9 to 132
  gate SE pins. Global route's repair then passed most nets on estimated
  wires. The partition's Liberty also has no slew limit on its pins, so the
  long nets into them were never repaired. The flow now runs
  ``repair_design`` after the clones with a design-wide 320 ps limit, and
  ``SLEW_MARGIN = 20`` for every repair.
- Clock slew. Each ICGx2 clone drives up to 16 flops over 24 um. The clones
  are now ICGx4, which has the same ENA setup time.
- ``scan_out``. The two failing ports (``scan_out[15]``, ``scan_out[23]``) are
  the ends of chain 7 of the north partitions, which run straight through to
  the top. Their ports were on the south edge, 200 um away. The ports of the
  chains through the north pair are now on the north edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - Input pins over 320 ps at SS (tree stage)
     - 2,041, worst 864.9 ps (``t3``)
     - 197, worst 582.4 ps (``cts_fix``); 2, worst 388.9 ps (``all_fix``)
   * - SE pins over 320 ps at SS (tree stage)
     - 951, worst 652.9 ps (``t3``)
     - 72, worst 350.8 ps (``cts_fix``); 0 (``all_fix``)
   * - Flop clock pins over 60 ps at TT (tree stage)
     - 110 of 11,242, worst 65.2 ps (``t3``)
     - 0, worst 35.7 ps (``cts_fix``)
   * - ``scan_out[15]``, ``scan_out[23]`` setup at placement
     - +14.0, +10.7 ps (``base``)
     - +97.8, +107.9 ps (``place_fix``)
   * - ``scan_out[15]``, ``scan_out[23]`` setup (tree stage)
     - -42.1, -44.0 ps (``t3``)
     - +18.2, +19.0 ps (``all_fix``)
   * - Setup WNS and TNS (tree stage)
     - -44.0 ps, -330.1 ps (``t3``)
     - -50.6 ps, -905.5 ps (``cts_fix``); -5.4 ps, -25.4 ps (``all_fix``)

In ``cts_fix`` the worst setup paths run from ``ret_ready`` to the output
gate's clones' ENA, through two hold buffers that hold repair put on the
input where ``t3`` had one. ``all_fix`` does not show this. The flow's own
count of hold buffers was 3,026 in ``t3``, 4,623 in ``cts_fix`` and 2,334 in
``all_fix``. However, the ``t3`` database holds 5,101 ``hold`` cells and
``cts_fix`` 4,710, so the log lines and the databases do not agree. One
clock gate's own CLK pin (``u_ahb_registers/_939_``) stays at 72.3 ps at TT
on a leaf net that the tree builder spread over 90 um. Sign-off's clock slew
check counts only the flop pins.

What did not work
-----------------

- Router band. Giving ``u_token_router`` a band of its own across the spine,
  midway between the partitions' ``tok_`` and ``frag_`` pins, moved its cells
  from (172.2, 168.7) um to (160.8, 130.7) um. At placement this made the
  crossings worse. ``frag_token`` went from +72.1 to +48.7 ps and
  ``tok_in_source`` from +227.6 to +193.1 ps. At the tree stage the figures
  were -3.6 and +34.3 ps (``all_fix``), against +12.2 and +108.8 ps on the base
  placement (``cts_fix``). ``frag_token`` starts at the walker's
  ``frag_valid`` flop at the north end, so every path from it to the south
  pair is as long wherever the router stands. The band was not kept. Without
  it (``place_pins``) the router stays where it was (172.3, 169.1) um, and the
  crossings read +88.8 and +219.7 ps.
- A 40 um sink cluster diameter (``cts_diam``) left the gate pin at 72.3 ps
  and raised the worst flop clock pin to 58.3 ps. It was not kept.
- On the base placement, the enable repair leaves 72 SE pins over 320 ps
  (worst 350.8 ps) at the tree stage, in ``cts_fix`` and again in
  ``cts_diam``, which also had the 320 ps design limit (78 pins over in all,
  worst 381.3 ps). Only ``all_fix``, whose placement also repaired with
  ``SLEW_MARGIN = 20``, is clean. So the tree-stage repair alone does not
  close the SE nets, and global route's repair still has to.
- Global route of ``all_fix`` was started at one thread at 20:03. It was
  still in its extra congestion iterations (22 of 30, against 9 for
  ``base``) at 20:55 and was stopped there, so no global-route figure is
  given. Whether the extra buffers or the router band crowd it is not known.

Not run: global route to completion, detailed routing, extraction and
sign-off. The partition views of ``base`` were rebuilt at 20:25 during this
work. ``place_pins``, the second ``base`` placement reading and ``cts_diam``
were read with the views of the partition's handoff build of 19:46 in their
place. At placement, with ideal clocks, those views gave the same router crossing
figures on ``base`` as the original views. Their clock latencies differ, so
``cts_diam``'s slack at the partition pins is not comparable with the other
tree-stage figures.
