Supply pins only at the taps
============================

The first floorplan check failed on the supply pins::

    FAIL: VDD has 93 pin shapes, not 5 taps
    FAIL: VDD pins on ['TopMetal1', 'TopMetal2']

The TopMetal1 straps had been extended to the die edge
(``-extend_to_boundary``) so that the taps could join them, and the grid
generator made a block pin of every strap end at the north and south edges. The
block would then be fed along both edges, not at its ten taps.

Fix
---

The TopMetal1 straps now end at the core edge. ``flow/supply_pins.tcl`` draws
each tap as a 12 by 12 um TopMetal2 pin at the die edge, carries the strap under
it on TopMetal1 from the core edge to the die edge, and joins the two with
30 TopVia2 cuts (5 by 6 at a 1.96 um pitch, about 126 mA at the derated limit).
The check then passed: five VDD and five VSS pins, all on TopMetal2 at the south
edge.
