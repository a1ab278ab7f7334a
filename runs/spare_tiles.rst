===========
Spare tiles
===========

The routed run at 21d2003 (rebuilt in a build folder of its own, run "baseline at 21d2003") placed 61 spare groups, and the spare check failed on two tiles:

.. code-block:: text

   tiles whose rows have no room for a group: 2 {(355, 555)} {(355, 955)}
   spares: tiles of 200.0 um with rows 63, without a whole group 2
   FAIL 2 of 63 tiles without a spare group, first at (355, 555), (355, 955)

Cause
=====

The tile grid starts at the core's lower left corner (355.20, 355.32), so the first column runs from x = 355.20 to 555.20. ``u_desc_0``, ``u_bank_0`` and ``u_bank_4`` start 20 um inside the core, at x = 375.36 on the site grid, and their 10 um halo leaves rows from x = 355.20 to 365.28 only, 10.08 um wide. In that column the halos of rows C and A meet, so from y = 386.01 to 774.09 the strip holds the only rows, and the same holds beside row B from y = 957.68 to 1,197.45. The tiles at (355, 555) and (355, 955) lie wholly inside these two bands. The spare flop (``sg13g2_dfrbpq_1``) is 12.96 um wide, so no group can be whole in either tile, whatever the spare script does.

Neither the tile size nor the row B gap blockages are at fault. With any tile of 200 um or less the first column covers the strip and ``u_bank_0``, and the band of 388 um beside rows C and A holds at least one whole tile row. The soft blockages in the row B gaps lie in the fourth, eighth and twelfth columns, whose tiles have rows of 60 um in the gaps and full rows above and below.

Fix
===

``flow/spares.tcl`` now removes the rows of a tile whose rows all lie inside it and are all narrower than the spare flop, before the groups are placed. Such a tile keeps no rows, so it is no tile of the cell region, and the check passes it over. Only the strips inside the two tiles meet that rule. The rows of the strip outside them stay, because those tiles have full rows as well. The halos, the soft blockages and the floorplan are unchanged.

On the run "strips removed, pad nets left out" (commit 539456f, which also carries the CPRI reset change of baa2ac1):

.. code-block:: text

   rows too narrow for a spare group removed: 106, 4039 um2, with 1 cells to move: rebuffer5095
   tiles whose rows have no room for a group: 0
   spares: 488 cells and 122 tie cells, 7415 um2, 0.86 % of 860552 um2 of cells
   spares: tiles of 200.0 um with rows 61, without a whole group 0
   spares check: passed

.. list-table::
   :header-rows: 1

   * - figure
     - baseline at 21d2003
     - strips removed, pad nets left out
   * - tiles with rows
     - 63
     - 61
   * - tiles without a whole group
     - 2
     - 0
   * - spare groups, area, share of the cell area
     - 61, 7,415 um2, 0.86%
     - 61, 7,415 um2, 0.86%
   * - free rows of the cell region (um2)
     - 1,556,356
     - 1,552,317
   * - utilization check
     - 55.7%, fails the 53% limit
     - 55.4%, fails the 53% limit

The removed rows take 4,039 um2, which adds 0.15 points to the utilization. The utilization check failed before this change and still fails. The floorplan could avoid the strips altogether with a west margin equal to the halo (10 um), or with one of at least 23 um, which leaves a strip wide enough for the spare flop. That would change the stages up to detailed placement and has not been tried.

The clock check, decap check and detailed route (0 violations) passed on the same run. On the run "margin 0.4" (commit 4cc70b0) the spare check passed again, 61 of 61 tiles.
