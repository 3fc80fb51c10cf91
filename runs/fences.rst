Placement regions are fences
============================

The first full-size placement stopped in global placement. Every region held
its cells inside, but it also kept all other cells out, whatever its type, so
the cells of no region (port buffers, the root merge and the framer, the top
level's glue and every repair buffer) had only the gaps between stacked
stores left::

    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type: cells of no region,
    buffers of ports and clock trees among them, need rows outside.
    [ERROR GPL-0301] Utilization 405.066 % exceeds 100% in region top-level.

The bank RTL was not yet in the tree for this run and the next two, so a
placeholder with the bank's ports, its store and about 3,700 cells stood in for
each bank. All 20 macros and every other unit were present.

Fix
---

The regions now leave open rows for the free cells: the middle fifth of each
channel, the north bands (the column ports follow their pins there), a 40 um
foot along the south edge for the root merge and the framer, and a 24 um strip
along the east side of the control column.

The next run stopped in the south band of quad 0::

    [INFO LPN-0111] In region south_0: the cells, with padding, take 141174.84 um^2, and the rows have
    131397.94 um^2 beside taps, fixed cells and blockages
    [ERROR GPL-0301] Utilization 107.441 % exceeds 100% in region south_0.

The four output buffers of a quad (about 600 cells each) are larger than the
plan's estimate. The south band and the control column are now sized from the
synthesized area of their units (with 14.5 um2 added for each flip-flop's scan
twin) at a region density of 0.65, with the plan's 200 um as the least size.
The two channels share what is left of the core height.

============================  ==================  ==================
Run                           before              after
============================  ==================  ==================
top-level utilization         405%                placed
south_0 utilization           107%                71% (regions at floorplan)
south band height             200 um (fixed)      227 um (from area)
============================  ==================  ==================
