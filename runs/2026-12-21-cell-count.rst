Cell count and lane count, 2026-12-21
=====================================

The statement of work estimates 270,000 cells as placed, and the plan split
that into 50,000 for each bank, 30,000 for the directory and 40,000 for the
top. Every level was synthesized at full size with ``LANES`` at 8 and
counted by ``make cells`` (``flow/cells.py``), buffers and ties included.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - First synthesis
     - Latest synthesis
     - Placed (scan, repair, buffers)
   * - ``ifr_bank`` (each of four)
     - 50,000
     - 30,955
     - 30,471
     - 37,745
   * - ``ifr_dir``
     - 30,000
     - 32,735
     - 33,412
     - 37,697
   * - ``canterbury_ifr`` (own cells)
     - 40,000
     - 45,766
     - 45,750
     - 65,000
   * - Total
     - 270,000
     - 202,321
     - 201,046
     - 253,677

The placed column comes from the placement runs 5, 4 and 13 of the run
table, which used the first netlists.

A bank with ``LANES`` at 4, synthesized from a scratch copy of the RTL for
the bank route trials (run 18), had 21,187 cells against 30,955 at eight
lanes, which would bring the synthesized total to about 163,900. Eight lanes
come nearest the planned size, so ``LANES`` stays at 8, and four lanes are
not built. The total is still below the plan at synthesis, by 26%, because
each bank's eight lanes hold far fewer cells than the plan's 45,000; with
scan, repair and buffers the placed total is within 6% of 270,000. The
specification now gives the synthesized and placed counts of each level in
place of the plan's estimates. No logic was added to reach a size.
