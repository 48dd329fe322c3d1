r02 Cell count at both memory depths
====================================

Both depths were synthesized at the real clock (SS, LVT, 813.8 ps) from the
same RTL, with only the package parameter changed in a build copy
(``make cells``).

.. list-table::
   :header-rows: 1

   * - MEMORY_DEPTH
     - Cells
     - Buffers
     - Without buffers
     - Flops
     - Clock gates
     - Cell area
   * - 2
     - 47,388
     - 2,313
     - 45,075
     - 5,655
     - 77
     - 6,525 um2
   * - 3
     - 55,778
     - 2,650
     - 53,128
     - 6,561
     - 77
     - 7,674 um2

The synthesis buffers are removed at the floorplan, and placement with repair
then gives 48,675 cells at M = 2 (r03). M = 3 would place at about 57,000.
MEMORY_DEPTH stays 2, the depth nearest the planned 50,000 placed cells.
