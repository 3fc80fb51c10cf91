Umbrine-RDO floorplan
=====================

Umbrine-RDO is one flat block in a rectangle three times as wide as it is tall,
with the pixel matrix along its north edge. A control column at the west end
holds the trigger, drain, APB, register and BIST logic, and four quads of equal
width follow from west to east. Each quad serves four column buses: it holds the
stores of its four banks and its tag store in one SRAM column at its east side,
the bank logic in the channels between the stores, and the tag store control,
walk command and merge stages in a band along the south edge. The floorplan is
built by the hooks in ``flow/`` from the synthesized netlist, so every size
below follows from the netlist's area and the macros' LEF.

The figures in this document are those of the latest layout run (see
``runs/README.rst``). They move with the synthesized area, and the scripts
derive them again on every run.

Outline
-------

The core holds the synthesized standard cells and the 20 SRAMs at 62%
utilization::

    core area = (cell area + macro area) / 0.62
    width     = sqrt(3 x core area),  height = width / 3

The macros take 1.742 mm2 (16 bank stores of 702.83 x 136.97 um and 4 tag
stores of 784.48 x 64.36 um). With 1.589 mm2 of cells this gives 5.372 mm2, so
a core of about 4,015 x 1,342 um. The width is rounded up to whole sites
(0.48 um) and the height to whole rows (3.78 um). The core sits 6.72 um
(14 sites) from the west and east die edges and 7.56 um (two rows) from the
north and south ones, so the rows and both track grids line up from the die
origin. The core is 4,015.20 x 1,341.90 um (355 rows) and the die
4,028.64 x 1,357.02 um. Since the first routed run this size is given in
``flow/config.mk`` (``RDO_CORE_SIZE``), so that later netlists no longer move
the SRAMs under the supply grid.

Scan flip-flops replace the plain ones right after the floorplan is made, which
takes the utilization from 61.8% to 70%, and placement with its repair buffers
ends at 70.4%.

Columns
-------

==========================  ============  =====================================
Part                        Width (um)    Derivation
==========================  ============  =====================================
control column              240           area of its units with their scan
                                          flip-flops, over the core height at a
                                          density of 0.65, plus a 24 um open
                                          strip (221.76 with the frozen RTL); at
                                          least 240, so that it no longer moves
quad (each)                 949           the rest of the core in four, on the
                                          site grid
SRAM column                 702.83        bank store width, at the quad's east
                                          side or up to 50 um west of it (below)
strip beside bank stores    246           quad width less the bank store
strip beside the tag store  164           quad width less the tag store
==========================  ============  =====================================

Quad stack
----------

From north to south each quad holds:

=====================  ===========  ==========================================
Band                   Height (um)  Contents
=====================  ===========  ==========================================
north band             78.5         column ports 4q to 4q+3, in column order
bank store 0, R0       136.97       pins facing south
channel A              184.3        logic of banks 0 and 1
bank store 1, MX       136.97       pins facing north
gap                    18.0         blocked under the stores
bank store 2, R0       136.97       pins facing south
channel B              184.3        logic of banks 2 and 3
bank store 3, MX       136.97       pins facing north
gap                    18.8         blocked under the stores
tag store, R0          64.36        pins facing south
south band             245.7        tag store control, walk commands, quad
                                    merge and the four output buffers
=====================  ===========  ==========================================

The north band and the gaps are at least 75 and 16 um. The south band is at
least 200 um and tall enough for the fullest quad's south units at a density of
0.65 over a 40 um open foot. The two channels share what is left, and every
macro's lower edge is rounded down onto the row grid, which is why the gaps
come out a little over 16 um.

SRAM placement
--------------

``flow/macro_place.tcl`` finds the macros by master and instance name
(``g_bank[b].u_bank.u_store.u_macro`` and ``g_quad[q].u_tag_store.u_store.u_macro``),
and places bank b in quad b / 4, slot b mod 4, at the positions above, fixed and
on the 0.005 um manufacturing grid. A quad's column then moves west a site at a
time until every edge of its SRAMs is at least a micron clear of the 10 um
TopMetal1 straps. An SRAM edge under a strap let the SRAM grid's TopVia1 array
overlap the rails' via stacks beside it, which the router reported as 349
cut-spacing and cut-short markers. The strip that a column leaves free at its
quad's east side is blocked. Every signal pin of both macros lies on the
lower long edge (y = 0 in the LEF, Metal2), so R0 faces the pins south and MX
north. Stores 0 and 1 thus face each other across channel A, stores 2 and 3
across channel B, and the tag store faces the south band. Metal1 to Metal4 are
blocked over the macros, so the vertical wires from the north band to banks 2
and 3, and from every bank to the south band, run in the strip west of the SRAM
column.

Regions and keep-outs
---------------------

The regions steer global placement, and are lifted before repair
(``runs/lift_regions.rst``):

=============  ===========================================================
Region         Boxes
=============  ===========================================================
bank b         the strip beside its own store, and its two fifths of the
               channel next to its store's pins
south q        the south band of quad q above its 40 um foot
control        the control column less its 24 um east strip
port c         the top rows of the north band under column c's pin group,
               12 um wider on each side (101 by 34 um)
=============  ===========================================================

A port region holds only the column port's 33 pin registers (``port_valid``,
``port_eoe``, ``port_tag``, ``port_hit`` and ``col_credit``), and is as deep as
they need at the region density. The rest of the column port, with its forward
registers, settles between them and its bank.

At the latest floorplan the bank regions stand at 0.67 to 0.70, the south
regions at 0.72, the control region at 0.66 and the port regions at 0.61 of
their rows. The middle fifth of each channel, the north bands around the port
regions, the south foot and the control column's east strip are left open for
the rest of the column ports, the root merge and framer (which settle by the
readout pins at the south centre), the port buffers, the clock tree and
repair. Hard placement blockages cover the strip beside each tag store (164 by
64 um), kept for the quad's vertical wiring, and the gaps under the stores.
Each SRAM also has a 10 um soft halo. The SRAM placer adds one more soft
blockage over the north band of quad 3, between its top store and the core's
corner, and ``flow/regions.tcl`` takes it out, since the pin registers of
columns 13 to 15 stand there (run record *Column port inputs*).

Tie cells
---------

The kit has no flip-flop without a reset pin, so each of the 12,384
registers without a reset has its RESET_B tied high, and about 2,700 SRAM
pins are constant as well. Repair after placement leaves about one tie cell
for every three of these pins. ``flow/tie_groups.tcl`` then splits the pins
of each tie kind by place into groups of at most eight (the kit's fanout
limit) within 100 um, or 30 um at the SRAM pins, and gives each group one
tie cell at its centre, held so that later repair keeps the group: about
2,700 ties in place of 4,400 (run record *Release 1.3*). The SRAM pins get
the shorter span so that the long tie wires stay on register pins, whose
gates the router's antenna check sees. Ties on held nets, on ports or with
held loads are left as repair placed them.

Pins
----

``flow/pins.tcl`` places every port. Signal pins are on Metal2 on the north and
south edges and on Metal3 on the west edge.

=====  =====  ==============================================================
Edge   Pins   Order and pitch
=====  =====  ==============================================================
north  535    ``tag_valid`` and ``tag_id`` over the control column, then one
              group of 33 pins per column bus at a 2.4 um pitch, centred
              over its quarter of its quad (``col_valid``, ``col_eoe``,
              ``col_tag``, ``col_hit``, ``col_credit``), columns 0 to 15 from
              west to east
west   129    from the north end down at a 4.2 um pitch: the 43 trigger pins,
              the 81 APB pins, ``pclk``, ``presetn``, ``rst_n``, ``test_mode``
              and ``scan_en``
south  67     the 34 readout pins centred on ``clk`` at the middle of the
              edge, and under each quad the scan inputs and outputs of its
              four chains
=====  =====  ==============================================================

A column group spans 77 um, and its port region keeps the column port's pin
registers directly below it.

Power grid
----------

================  ==========  ========  ========================================
Layer             Width (um)  Pitch     Use
================  ==========  ========  ========================================
Metal1            0.44        row       rails on every row
Metal5            3.0         16 um     horizontal, over each SRAM only
TopMetal1         10.0        100 um    vertical straps, VDD and VSS 50 um apart
TopMetal2         10.0        100 um    horizontal straps, VDD and VSS 50 um
                                        apart, the first 75 um above the core
TopMetal2 buses   24.0        --        one of each net along the south edge
TopMetal2 taps    12 x 12     --        five VDD and five VSS at the south edge
TopMetal1         10.0, 3.9   --        bridges of the VDD bus under the five
bridges                                 VSS taps, below the core edge
================  ==========  ========  ========================================

Over each SRAM the Metal5 straps cross its vertical Metal4 supply pins (VDD!
and VDDARRAY! on VDD, VSS! on VSS) and reach the TopMetal1 straps above. At a
16 um pitch a VDD strap crosses both the periphery supply and the array supply
of each macro, which part at 47 um on the bank store and at 39 um on the tag
store. Metal5 carries no supply anywhere else.

The taps are the block's only supply pins. Each sits at a tenth of the die
width, alternating VDD and VSS, over the TopMetal1 strap of its net, and feeds
the grid through its net's south bus alone. Along the south edge each net has
a TopMetal2 bus, VDD at y = 26 um and VSS at y = 55 um, joined to every
TopMetal1 strap of its net by 60 TopVia2 cuts. A VDD tap reaches up into the
VDD bus on TopMetal2, and a VSS tap rises on TopMetal2 to the VSS bus through
a gap in the VDD bus, 5 um clear on each side. The straps, the one under a
tap included, end at the core edge, so every strap takes its current from the
bus.

The gaps cut the VDD bus into six pieces. Under each gap a TopMetal1 bridge
joins the two pieces beside it: a 10 um leg under each piece, joined to it by
60 TopVia2 cuts, drops to a bar below the core edge (y = 1.0 to 4.93 um), which
passes under the VSS tap and stays 2 um clear of the bottom of the VSS strap
above it. Without the bridges the piece east of the last VSS tap had no tap of
its own.

The buses spread each tap's current along the edge before it turns north.
Without them a tap fed the grid through its own TopMetal1 strap, which carried
27 mA past the lowest rows while the straps beside it carried under 3.5 mA. The
via stacks on that strap put up to 0.9 mA into each rail, and the rails
carried it across to the neighbouring straps, up to 1.17 of the LEF's limit
for a 0.44 um rail (run record *Rail current at the taps*). In release 1.0
each tap was also joined to its own strap at the die edge by 30 TopVia2 cuts,
which left that strap below every other strap of its net in the rows south of
the buses. Its via stacks then took four to ten times the current of the
neighbouring straps' stacks, and at peak power a VSS rail beside the westernmost
VSS tap carried 0.410 of the limit. With the taps on the buses alone and the
bridges, the worst rail is at 0.364 (VDD) and 0.280 (VSS), and the static drop
is 0.83% on VDD and 0.90% on VSS at 216.1 mW (run record *Rails by the supply
taps*). On the layout of release 1.1, whole sign-off run 9 reads 0.325
(a VSS rail) and 0.289 (a VDD rail) at 215.1 mW, and a static drop of 0.84%
on VDD and 0.88% on VSS (run record *Release 1.1*).

With the derated limits (0.42 of the LEF's), a 0.44 um rail carries 0.185 mA,
a 10 um TopMetal1 strap 63 mA, a 10 um TopMetal2 strap 67 mA, a bus 161 mA, a
12 um tap 80 mA, a bridge's bar 24.8 mA, an array of 60 TopVia2 cuts 252 mA
and a 3 um Metal5 strap 2.5 mA.
``make em`` reads each segment's current from sign-off's ``ir/`` folder and
judges every supply segment against these limits: the straps, the rail
segments and the metal inside the via stacks, each at its width across the
current, and every via array by its cuts. The analysis sends an array's
current through a few of its cuts, so neighbouring vias of one cut layer are
judged as one array. A step from a rail into a cell's own pin carries only that
cell's current and is left out, as are the segments on the SRAMs' pins.
``make power-report`` adds the drop at 1.25 times the power, the current of
each tap and a map of the drop over the die.

The technology LEF gives each cut layer a ``DCCURRENTDENSITY`` of 0.4 (Via1 to
Via4), 1.4 (TopVia1) and 10 (TopVia2). The LEF standard reads a cut layer's
value in mA per square micron of cut, but the kit's process specification
(SG13G2 Process Specification, section 2.15 Maximum Current Densities) gives
the same figures in mA per via, so we read them as a current per cut. Read per
square micron they would be 28 times stricter for the 0.19 um cuts of Via1 to
Via4, 5.7 times for TopVia1 and 1.2 times for TopVia2. The EM check judges the
per-cut reading and prints the worst via under both. At peak power on this
grid the worst via is at 0.022 of the limit per cut (a rail's via
stack under a VDD tap's strap), and at 0.62 read per square micron.

Clocking
--------

``clk`` enters at the south centre and ``pclk`` on the west edge, by the APB
pins. Up to placement both clocks are ideal. Clock gates are the instantiated
``sg13g2_slgcp_1`` cells of ``rdo_clock_gate``, kept through synthesis, and
their test enable is joined to ``scan_en`` together with the scan flip-flops.
``flow/cts.tcl`` builds the core clock in four parts, and the tree builder
builds the ``pclk`` tree (57 registers) on its own.

Trunk
  Five ``sg13g2_buf_16`` by the port, 15 um apart going north from it so
  that no two share a supply rail, each drive one trunk, to the control
  column and to each quad, on a rule of double width and double spacing that
  the router lays on Metal2 to Metal5. Each trunk ends in a ``sg13g2_buf_16``
  tap at the centre of its region's clock loads. The trunks are 1.4 to 2.3 mm
  long and take 0.1 to 0.2 ns of wire, and their slow edge adds about as
  much again to the tap buffer's delay.

Clock gates
  Placement leaves a clock gate by the logic of its enable, a median 124 um
  (up to 579 um) from the centre of its registers, whose own spread has a
  median half-perimeter of 289 um. The tree behind such a gate started far
  off and took 0.45 to 0.57 ns. Before any tree is built, each of the 756
  gates is moved to the centre of its registers, and the tree builder then
  builds the tree behind it, at most eight sinks a cluster (the kit's fanout
  limit). The gates are legalized with the tree, and the timing repair after
  the tree sees their enables.

Tap trees
  The tree builder then builds one tree from each tap, with the gates among
  its loads, and balances it at the registers, counting the time behind each
  gate. Its skew is bounded to 0.15 ns, its own reserve for routing included.
  A quad has about 1,500 ungated registers and 180 gates, the control column
  929 and 32. The builder splits its loads in two at each level, so a quad's
  210 leaf clusters take eight levels, and a gated register sits eight to ten
  buffers below its tap (six in the control column). From release 1.3 the
  builder aims at a slew of 0.16 ns at the register clock pins at the slow
  corner (about 0.11 ns at the typical corner, where sign-off allows
  0.15 ns). Its own aim from the libraries, 92.5 ps, drove most leaves with
  ``sg13g2_buf_16``, whose clock power the register pins did not need. Zones of up to eight
  buffers above smaller trees gave no shorter path, because the trees below
  them differed by more than a zone level saved (``runs/clock_tree.rst``).

Balance and SRAM clocks
  The control column's tree is two to four levels shallower than a quad's.
  Buffers go in front of each early region's trunk driver, 40 um north of
  it and so off the rails of the drivers' rows, until the mean arrival of its registers is within 0.05 ns of the latest
  region's, and the last of them is sized from ``sg13g2_buf_2`` to
  ``sg13g2_buf_16`` to land nearest. By the port they drive short wires with
  sharp edges, and adding one leaves the trunk's wire as it is. After global
  routing, ``flow/grt_balance.tcl`` does the same again on the global routes,
  which foretell each region within about 0.04 ns where the estimates missed
  by up to 0.12 ns. Beside the drivers in the lowest rows, the balance buffers
  and drivers put 0.44 to 0.48 of the LEF's current limit on one VDD rail at
  peak power (run record *Release 1.1*). Each SRAM's clock pins get a ``sg13g2_buf_4``
  beside them, joined to a tree net with seven loads or fewer whose arrival
  gives the SRAM a lead of 0.45 ns over the mean of the registers that
  capture its read data, but never earlier than the latest register less
  0.4 ns. The lead buys the read path (5.6 ns from the SRAM clock at the slow
  corner) its margin, and the bound keeps the skew over all sinks within
  0.5 ns.

Placement, the tree and global routing estimate wires with the resistance and
capacitance of each layer fitted to sign-off's extraction
(``flow/wire_rc.tcl``). ``flow/post_cts.tcl`` reads the constraints again with
the tree built, so that the port budgets count from the mean arrival, and
repairs setup and hold at both corners. After routing, ``flow/eco.tcl``
extracts the wires as sign-off does, delays any SRAM clock that has come out
more than 0.47 ns before the latest register, and then repairs setup and hold.
A register that captures an SRAM read and still misses the setup margin on the
routed wires has no cell on that path to repair, so the ECO's second round puts
a buffer in front of its leaf group, the strongest that brings the group to the
margin. A column input whose pin register misses hold on the routed wires is
released from its hold at the tree and repaired with the rest.
It moves no tap, since a trunk that the router has to lay again in the routed
block comes out longer. ``scripts/clock_report.tcl`` measures the tree over
all sinks, SRAM pins included (``make clock`` after the tree, ``make
clock-final`` on the routed block with sign-off's SPEF). The limits are
0.6 ns of skew over all sinks and 3.0 ns of insertion delay; the layout aims
at 0.50 ns, 0.25 ns for the registers alone, and 2.70 ns.

Routing
-------

Signals use Metal2 to Metal5 on tracks at the cells' grid (0.48 um across,
0.42 um up). Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of
Metal4 and Metal5 out of its capacity, which leaves room for the pins and
for the detailed router. Antennas are repaired after global and after
detailed routing. The SRAM abstracts give each input's gate area and each
output's diffusion area, so the router's check covers the nets at the SRAMs
as well (release 1.0 to 1.2 placed a diode by every SRAM pin as well, about
4,650 in all, which the check did not need). After detailed routing ``flow/eco.tcl`` extracts the wires as
sign-off does, repairs capacitance and slew to their limits and setup and hold
to +0.10 and +0.05 ns on them, and routes again only the nets it touched. Fill is ``sg13g2_fill_1`` and
``sg13g2_fill_2`` alone, since decap cells under the wiring break Metal1
spacing.

Scan
----

``flow/scan_swap.tcl`` replaces every flip-flop with its scan twin under the
same name (``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1`` and so on), with SCE on
``scan_en``. Until the chains are stitched, SCD reads the flop's own output.
Once global placement is done and the regions are lifted,
``flow/scan_stitch.tcl`` cuts the flops into 16 chains by location. Each quad
gives its flops to its four chains in stripes from west to east, and the
control column's flops are shared out at the heads of all chains. A chain
that changes clock does so once, through a lockup latch. The 23,472 flops form
16 chains of 1,467, with one lockup latch. The order is written to
``build/rdo/scan_chains.txt``.

Right after the stitch, ``flow/scan_en_tree.tcl`` gives ``scan_en`` a buffer
tree of fanout eight: the 24,505 scan enables of the flops and clock gates
are walked in serpentine bands about 42 um high, each eight in a row get a
``sg13g2_buf_1`` at their centre, and the buffers are grouped the same way in
bands of 120, 340 and 960 um under larger buffers, until eight or fewer are
left on the port's net (3,501 buffers in four levels). Left to the repair of
the design, the net became a string of slew buffers 30 levels deep with about
1,100 buffers more, and the layout as a whole took about 2,000 cells more
(run record *Release 1.5*).

Once the clock tree is built, ``flow/scan_reorder.tcl`` walks each chain's
flops on ``clk`` again, leaf net by leaf net, so that most shifts stay on one
clock leaf. Behind the 1,016 clock gates of release 1.4, shifts between leaves
cross up to 0.43 ns of skew, and the chains stitched by place took 1,938 hold
cells. Each chain keeps its flops, its first and last flop, its lockup latch
and its synchronizer stages, and the chain listing is written again in the
new order (run record *Release 1.4*).

``scripts/check_floorplan.py`` holds the placed design to these rules: every
flop a scan flop with its enable on ``scan_en``, 16 balanced chains that list
each scan flop once, each ``scan_out`` driven by its chain, and further the
pin sides, the SRAM orientations and the keep-outs.
