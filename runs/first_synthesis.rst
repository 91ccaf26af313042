First synthesis and the engine count
====================================

The first synthesis of the complete RTL sets ``ENGINES``, the sizing parameter, to the value whose cell count comes nearest the specification's 80,000 cells. Both runs used the project's synthesis script at 709 ps with the slow-corner LVT and SLVT libraries, registers kept under their RTL names, and 4 threads (RTL of commit 701b280, with ``ENGINES`` set as shown).

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Cells
     - Registers
     - Area with macros (um2)
     - Macros
     - Worst slack, synthesis estimate (ps)
   * - 8
     - 155,817
     - 37,438
     - 57,657
     - 44
     - -267
   * - 3
     - 103,007
     - 25,471
     - 47,649
     - 34
     - -211

Each engine costs (155,817 - 103,007) / 5 = 10,562 cells: the engine itself (about 5,800), its copy channel in the dispatcher (about 2,750) and its share of the pairing input stage. At 3 engines the rest of the block is about 71,300 cells, of which the front end is about 60%. No value from 3 to 10 reaches 80,000, so 3 is the nearest, and it is also the only value under the 110,000 cells that the sign-off machine fits in one level. ``ENGINES`` is therefore 3.

What follows from it:

* The block has 28 + 2 x 3 = 34 macros instead of the plan's 44.
* The sustained header spacing is 16 / 3 cycles, rounded up, so one header every 6 cycles instead of every 2.
* The cell count is 29% over the specification's 80,000. The front end's beat ring (8 beats of 512 bits in registers) and the framer's context queue are the largest items that do not scale with ``ENGINES``, and they are the first candidates for a smaller implementation.
* Standard-cell area is about 47,649 - 32,600 = 15,000 um2, close to the plan's 14,500 um2, so the 400 x 200 um outline stays for the first placement.

The slack figures are the synthesis tool's own estimate with ideal clocks. The worst paths were the path-table flags in pairing (a write broadcast to 512 slots, and the sweep's unbuffered fanout) and the framer's context queue head into the dispatcher's copy channels.
