Token router logic depth
========================

With the revised partition port budgets, ``frag_token`` needs 918 ps outside
the partition and ``tok_in_source`` 874 ps, both over the cycle (Gather
splitter plan, Timing budgets). A register on either path costs a beat in
every three on one aligned stream, so we shortened the router's logic
instead. Two parts of ``token_router`` were deep:

- ``frag_token`` decoded ``frag_source``, and-ed the result with ``parked``
  and the inverted record valid bits, and or-ed the 64 products.
- The park lanes found the lowest due source with ``due & ~(due - 1)``, which
  maps to a 64-bit borrow chain, and then encoded it. The park lane's
  ``tok_in_valid`` and ``tok_in_source`` came out of that chain.

The router now keeps "parked with no record" in a flop of its own (``free``),
so ``frag_token`` is ``free`` selected by ``frag_source``. The lowest due
source is found by a tree of two-way choices. The sender lanes were already
wires from the ``tok_out_`` ports to the ``tok_in_`` ports and are unchanged.

Measurement
-----------

We synthesized ``token_router`` alone with yosys 0.69 before and after the
change:

.. code-block:: text

   read_liberty -lib SIMPLE.lib AO.lib OA.lib INVBUF.lib SEQ.lib
   read_slang rtl/gather_pkg.sv rtl/token_router.sv --top token_router
   synth -top token_router -flatten
   dfflibmap -liberty SEQ.lib
   abc -D 1111 -liberty SIMPLE.lib -liberty AO.lib -liberty OA.lib -liberty INVBUF.lib
   stat
   write_json token_router.json

The libraries are the ASAP7 RVT SS cells of the installed kit, unpacked. A
level is one cell, counted on the written netlist as the longest chain from a
flop output or an input port to the output port. Inputs of the router are
driven by flops at the top (the walker's ``frag_`` register and the ways'
``tok_out_`` flops), so both counts are flop to port.

.. list-table:: Levels of ASAP7 cells to each output port
   :header-rows: 1

   * - Port
     - From
     - Before
     - After
   * - ``frag_token``
     - router flops
     - 6
     - 6
   * - ``frag_token``
     - ``frag_source``, ``frag_valid``
     - 10
     - 8
   * - ``tok_in_source`` (park lane)
     - router flops
     - 20
     - 9
   * - ``tok_in_source`` (sender lanes)
     - ``tok_out_source``
     - 0
     - 0
   * - ``tok_in_valid`` (park lane)
     - router flops
     - 19
     - 6
   * - ``tok_in_valid`` (sender lanes)
     - ``tok_out_valid``, ``tok_out_park``, ``tok_out_way``
     - 4
     - 4

The router grew from 2,874 to 2,954 cells, of which 320 and 384 are flops.
With generic two-input gates instead of the library (``abc -g``), the park
lane went from 69 to 21 levels, ``frag_token`` stayed at 11 behind
``frag_source``, and yosys ``ltp`` gave 70 and 28 levels for the module.

Not checked
-----------

The flat setup of these crossings was not run again. It needs the top
rebuilt on this RTL, and the router's placement between its pin groups,
which this change does not touch.
