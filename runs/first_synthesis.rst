===============
First synthesis
===============

The first synthesis of the whole RTL (commit 11d98c6, the project's synthesis script with every register kept) gave 51,234 cells, 10,287 of them registers, and about 0.87 mm2 of standard cells. The plan revisits the floorplan above 0.66 mm2. At the cell region's first height of 851 um the placed design filled 82% of its free rows, and the cell region at 53% would have needed the whole core and more.

A synthesis with every module kept showed where the area was (um2 of standard cells):

.. list-table::
   :header-rows: 1

   * - unit
     - area
     - cells
   * - return FIFO (64 x 34)
     - 176,749
     - 9,761
   * - ``fhb_rma``
     - 149,524
     - 9,208
   * - ``fhb_rebuilder``
     - 123,976
     - 8,689
   * - ``fhb_reorder`` (without SRAM wrappers)
     - 118,796
     - 8,242
   * - SRAM wrappers, 12
     - about 78,000
     - 
   * - ``fhb_seq_window``
     - 51,416
     - 3,453
   * - CPRI FIFO (32 x 18)
     - 49,418
     - 2,746
   * - ingress FIFO (16 x 34)
     - 44,438
     - 2,454
   * - ``fhb_parser``
     - 41,206
     - 2,518

Every flip-flop of the kit has a reset pin and is 49 um2, so registers were the cost. The FIFOs were sized beyond what the specification needs. The return FIFO needs one whole response, and with RMA data limited to 32 bytes a response takes at most 19 words, so 32 words serve. The CPRI FIFO only has to absorb the slip window of 4 words either side of its centre, so 16 words serve. The rebuilder's coarse stage held a 256-bit register of which only one lane was ever nonzero, and the SRAM wrappers held their one BIST pattern bit in as many flops as the data width.

.. list-table::
   :header-rows: 1

   * - 
     - before (11d98c6)
     - after (90ac30b)
   * - standard cells
     - 52,289
     - 39,073
   * - registers
     - 10,287
     - 7,871
   * - standard-cell area (um2)
     - 880,460
     - 665,961

With the area cut, the cell region at 53% needs 256 of the core's 261 rows, so the decap region above it is five rows. The remaining decap goes into the empty rows of the cell region.

``REORDER_SLOTS`` was then set by the plan's rule, to the allowed value whose placed count is nearest the planned 31,000. On commit 405452a, synthesis gave 39,138 cells at 16 slots, 39,171 at 32 and 40,718 at 64. The value is 16. All three are above the estimate, which counted neither the scan enable tree nor the tie cells nor the kit's reset pins.

After the freeze, ``REORDER_SLOTS`` was set to the planned 32 (design review at freeze, F3), and the descriptor check, the arrival margin and the gated FIFO words came in. ``make synth-units`` on that RTL gives 36,830 standard cells on 660,175 um2 with 8,114 registers; the unit table brought up to date and the placed size are in the specification, Sizing.
