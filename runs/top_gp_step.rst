Top global placement diverged on the partition views of 2026-12-25
==================================================================

The clean-checkout ``make signoff`` of commit 418d8bf (started 2026-12-25
21:03, 14 threads) placed the top on the ideal-clock views of the routed
partition at 22:21. Global placement stopped::

      390 |   0.4322 |  2.936220e+05 |   +0.34% |  1.27e-06 |
      400 |   0.5374 |  3.283346e+05 |  +11.82% |  2.06e-06 |
    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The jump came a hundred iterations after the routability pass's first revert
to its snapshot (weighted congestion 1.045, 0.65% of tiles overflowed), with
the step coefficient up to 1.05. Both RTL changes since trial ``t7`` (the bank
select of review finding R14 in the partition and the reset entry change) move
cells only slightly, so the placer's trajectory, not the design, decided it.

We ran global placement twice more on the same floorplan database, at 4
threads each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Result
   * - ``gp_a``
     - ``GPL_ROUTABILITY_DRIVEN = 0``
     - cells spread out: overflow 0.19 at iteration 380 with HPWL 793k um and
       rising; stopped
   * - ``gp_b``
     - ``MAX_PLACE_STEP_COEF = 1.0``
     - overflow 0.10 at iteration 2,070, eight routability rounds, then the
       unit regions to 0.10 by iteration 8,361; HPWL 279k um, final area
       +4.86% of inflation, 6.3 minutes

``gp_b``'s setting is in ``flow/gather_splitter/config.mk`` from commit
98e80c4. That commit changes no file that the partition's stages read, so the
release checkout was moved to it at 22:31 while the partition's ECO ran, and
the top's placement was run again from its floorplan by hand at 4 threads,
followed by ``make top-route-early CORES=9``. For comparison, trial ``t7`` on
the RTL before R14 converged at 296k um.
