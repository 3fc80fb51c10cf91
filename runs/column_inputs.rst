Column port inputs
==================

At release 1.0 the four worst setup paths at sign-off ran from column inputs
into the pin registers of column 15 (func, slow corner)::

    Startpoint: col_tag[92] (input port clocked by clk)
    Endpoint: g_col[15].u_col_port.port_tag[2]$_DFF_PN0_
         2   24.6871    0.0623    0.0349    6.7677 ^ col_tag[92] (in)
         1  124.7810    0.7950    1.1639    7.9316 ^ input34607/X (sg13g2_dlygate4sd3_1)
                        0.7992    0.0494    7.9810 ^ g_col[15].u_col_port.port_tag[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                 -0.5269    8.0120   library setup time
                                            0.0309   slack (MET)

The port buffer had become a delay cell, and it drove 125 fF of wire to a
register 653 um from its pin. The slew of 0.80 ns at the D pin raised the
setup time from about 0.33 ns to 0.53 ns.

Cause
-----

``make column-ports`` reads each stage's database and gives, for every column
input, the cell at the port and the chain to its pin register. On the layout
of release 1.0 it shows two causes.

The pin registers of the eastern columns stood far from their pins from global
placement on, and later stages moved each column's mean position by less than
10 um (release 1.0, routed):

=======  ==========================  ============================
Column   pin to register, mean (um)  pin to register, max (um)
=======  ==========================  ============================
0 to 12  64 to 239                   120 to 665
13       371                         906
14       697                         983
15       483                         809
=======  ==========================  ============================

The SRAM placer adds a soft blockage over the north band of quad 3, between
the top store of bank 12 and the core's corner (3297 to 4020 um by 1281 to
1349 um), besides the 10 um halos. The pins of columns 13 to 15 stand above
it, so global placement could not put their pin registers below their pins
and drew them west and south towards banks 13 to 15. The other columns had
no region either, and their registers spread up to 665 um along the band.

Hold repair then turned port buffers into delay cells. The input delay counts
from the registers' mean clock arrival, and a pin register whose own clock is
later than the mean needs delay on its input to meet hold. The clock tree
stage put that delay in front of the register (414 column inputs), or in 5
cases between the port and its buffer. On global routing, whose repair may
change a cell's footprint, hold repair resized 91 port buffers into
``sg13g2_dlygate4sd3_1``, which then drove the whole wire:

=====================  ===========================================
Stage of release 1.0   column inputs with a delay cell at the port
=====================  ===========================================
3_place                0
4_cts                  5
5_1_grt                97 (23 in column 15, 18 in column 1, 15 each in 0 and 14)
5_route                97
=====================  ===========================================

Every one of the 97 was a column input. No other input port had a delay cell.

Fix
---

``flow/regions.tcl`` takes out the soft blockage over quad 3's north band and
adds a region for each column's 33 pin registers: the rows under the column's
pin group, 12 um wider on each side (``RDO_PORT_MARGIN``), and deep enough
for the registers at the region density (101 by 34 um). Like the other
regions it holds them through global placement and is then lifted.

Each part was judged at placement with run B's other settings. With the
blockage taken out alone, the pin registers of column 15 stood 165 um from
their pins on average and up to 457 um, and every column spread along the
band (92 to 213 um on average). The regions bring every column to 35 to 41 um
on average:

==================================  ==================  ==================
Placed (``make timing``)            blockage out        and port regions
==================================  ==================  ==================
pin to register, column means (um)  92 to 213           35 to 41
pin to register, max (um)           457                 96
setup (ns)                          0.156               0.126
==================================  ==================  ==================

The regions cost 0.036 ns of placed setup on the reads of bank 8's store
(0.126 against 0.162 ns), its worst path in both.

``flow/place_repair.tcl`` holds each input port's buffer once repair of the
design has sized it for its wire, and the net from the port to the buffer as
well where the buffer stands within 20 um of its pin (every input but the 16
scan inputs, whose buffers stand by their chains). Hold repair then puts its
delay at the register.

With the registers at their pins, the hold repair on global routing stacked a
second delay cell on 272 column inputs, and 11 of them missed setup at
sign-off by up to 0.032 ns (run A below). At the clock tree stage two of them
(``col_hit[146]`` and ``col_hit[377]``) passed hold by 0.141 and 0.155 ns on
the placement estimate at the fast corner, just above the flow's 0.1 ns
margin, and at sign-off ``col_hit[146]`` passed hold by 0.497 ns with its two
delay cells. ``flow/post_cts.tcl`` therefore holds every column input from
port to pin register, delay cell included, once the clock tree stage has
repaired hold (run C). A setup margin of 0.1 ns for all repairs
(``SETUP_SLACK_MARGIN``) also kept the second delay cell off (run B), but it
reached the floorplan stage's repair as well, moved the placement and the
clock tree, and was taken back.

Runs
----

Run A has the regions and the held port buffers. Run B adds the held port
nets and the 0.1 ns setup margin. Run C has run A's settings with the held
port nets and the column inputs held after the clock tree, and is the state
of the flow. Each is ``make final`` followed by ``signoff run
signoff/rdo.toml --only parasitics,slack,electrical``. Release 1.0 is read
from its kept layout (``make column-ports`` with ``RESULTS`` set to its
results folder) and its sign-off results. Slack at placement is ``make
timing`` (slow corner, ideal clocks); after the clock tree it is the flow's
own report at the end of the stage.

============================================  ============  ============  ============  ============
Figure                                        release 1.0   run A         run B         run C
============================================  ============  ============  ============  ============
setup, placed (ns)                            0.032         -0.017        0.126         -0.017 (**)
setup / hold after the clock tree (ns)        0.05 / 0.10   0.12 / 0.10   0.12 / 0.10   0.12 / 0.10
column inputs, worst setup, slow (ns)         0.031         -0.032        0.433         0.452
column inputs, worst hold, fast (ns)          0.155         0.186         0.122         0.091
column inputs under 0.1 ns of setup           2             53            0             0
input ports with a delay cell at the port     97            1             0             0
column inputs with one / two delay cells      438 / 49 (*)  240 / 272     512 / 0       512 / 0
column 15, pin to register, mean / max (um)   483 / 809     39 / 67       41 / 73       39 / 67
all columns, pin to register, max (um)        983           103           96            103
cells, routed (fill, decap, diodes left out)  100,217       99,130        98,169        98,287
buffers                                       23,569        21,659        20,842        21,082
delay cells                                   2,213         2,247         2,093         1,979
sign-off setup, worst of all modes (ns)       0.031         -0.032        -0.082        -0.008
sign-off hold, worst of all modes (ns)        0.052         -0.010        0.087         0.052
clock skew over all sinks, slow (ns)          0.555         not run       0.649         0.618
============================================  ============  ============  ============  ============

(*) 25 had none. (**) The same placement as run A.

In run C the worst column input is ``col_hit[106]`` into column 4 (+0.452
ns), and ``col_tag[92]`` reaches its register through its port buffer and one
delay cell, 37 um from the pin::

    col_tag[92]  input35219  sg13g2_buf_1  sg13g2_buf_1,sg13g2_dlygate4sd3_1
                 g_col[15].u_col_port.port_tag[2]$_DFF_PN0_  pin to register 36.9 um

The skew over all sinks is ``make clock-final`` on sign-off's parasitics of
each run (release 1.0 from the release record). ``make final`` on commit
``f3c41e4`` gave the same final DEF as run C. ``make check`` passes on runs
B and C.

What failed and what is open
----------------------------

Run C fails one item of sign-off's slack group: the recovery check of three
clear pins of quad 1's tag store from the core reset synchronizer, -0.008 ns
(``g_quad[1].u_tag_store.captured[42]$_DFF_PN0_/RESET_B``). Its worst setup
on register paths is +0.060 ns (the A port reads of bank 9's store), below
release 1.1's 0.10 ns. ``make clock-final`` fails on runs B and C: the skew
over all sinks at the slow corner is 0.618 ns in run C (limit 0.60), from the
B port BIST clock of bank 8's store at 2.161 ns to the framer's ``tag[1]`` at
2.779 ns, while the registers alone span 0.442 ns (0.471 in release 1.0).
Both belong to the reset and clock trees, which these runs changed only
through the placement, and were not worked on here.

Run B failed setup on the B port reads of bank 8's store, 33 endpoints, the
worst -0.082 ns. The clock tree stage hung the store's clock on a net of
quad 3's tree, chosen for its arrival, while its capture registers are on
quad 2's (release 1.0 and runs A and C used quad 2's), and after the ECO's
SRAM clock buffers its clock came 0.23 ns after theirs. Run A failed on the
column inputs as described, on ``u_regs.init_busy_q`` (-0.018 ns) and on a
scan hold path from column 7's forward register into bank 8 (-0.010 ns at
fast).

Not checked: the other sign-off groups (routing, antennas, DRC, LVS, power,
IR and clocks) on any run. The held nets on the column inputs and at the other
input ports are kept from repair and from antenna diodes, which is safe only
while they stay short (the longest is 103 um, pin to register). The clock
tree stage is being rewritten, and the hold delay that the column inputs need
depends on how late their registers' clocks are against the mean.
