Clock tree for release 1.1
==========================

Release 1.0 closed with little clock margin: at sign-off's slow corner the
skew over all sinks was 0.555 ns, the registers alone spread 0.471 ns, and
the insertion delay was 2.916 ns. Release 1.1 aims at 0.50, 0.25 and 2.70 ns.
Figures below are at the slow corner; "estimate" means the flow's wire
estimates after the tree (``make clock``), "sign-off" means ``make
clock-final`` on the SPEF of ``signoff run --only parasitics,slack,electrical``
on the routed layout.

Why the tree was deep and wide
------------------------------

On the release 1.0 layout a quad's tree was nine to eleven buffers deep from
its tap, and the path to the latest register read::

    clock_trunk_buffer_quad0   in 0.135 out 0.333  wire->0.536  dist 2308 um
    clock_tap_buffer_quad0     in 0.536 out 0.796  wire->0.865  dist  496 um
    clkbuf_0_clock_tap_quad0   in 0.865 out 1.057  ...          fanout 2
    clkbuf_1_0_0_clock_tap_quad0  ...                           fanout 1
    ...
    clkbuf_leaf_105_clock_tap_quad0 in 2.751 out 2.907 wire->2.916

The tree builder splits its loads in two at each level, about 0.17 ns a
level, so a quad's 1,700 loads (210 leaf clusters) take eight levels, and a
gated register sits three more below its gate. The 756 clock gates stood a
median 124 um (up to 579 um) from the centre of their registers, and the
trees behind them took 0.45 to 0.57 ns. The registers spread for three
reasons: the builder's own bound of 0.25 ns inside each tap's tree, the
balance of the taps in steps of a whole buffer, and wire estimates whose
resistance was 1.75 times sign-off's on long nets, which routing then
corrected unevenly (``runs/parasitics.rst``).

Attempts
--------

A: zones. Each quad's tap drove up to seven zone buffers, each over about 800
registers, so that the builder got smaller trees. The trees below the zones
were still five to eleven levels deep, since their depth followed the gates
and their spread, and the estimate was no better than release 1.0's (2.683 ns
and 0.212 ns against 2.624 and 0.197 ns). Not routed.

B: two levels of zones, down to about 100 registers, each zone balanced to
the latest of its region. The small zones' trees differed by up to 0.5 ns, so
balance took 2,296 buffers and the latest register came to 3.52 ns. Stopped
after the tree.

C: a tighter bound in the builder alone (0.08 ns). The builder keeps a
reserve of about 0.1 ns for routing, so it had no room and left 0.147 ns in
quad 0's tree; the estimate read 2.807 and 0.263 ns. Not routed.

D: the gates moved to the centre of their registers before their trees, the
builder bounded to 0.15 ns, and the last trunk balance buffer sized from
``sg13g2_buf_2`` to ``sg13g2_buf_16``. The estimate read 2.478 ns of insertion
and 0.209 ns for the registers. Routed with the old extraction in the flow
(run r1), sign-off read 2.771 ns and 0.358 ns, but the skew over all sinks
was 0.637 ns, because the routed-wire step still held the SRAM clocks to the
old calibration, and one gate's enable path missed setup by 0.044 ns.

With the kit's parasitics in the flow (run r2) the regions came out of
routing up to 0.19 ns apart, and the routed-wire step then took quad 1's only
balance buffer out. The router laid that trunk again around the routed block,
and it took 0.40 ns where it had taken 0.09 ns: quad 1's registers came
0.3 ns late, 0.645 ns of spread. The routed-wire step no longer moves taps.

E: the taps balanced again on the global routes, before detailed routing
(``flow/grt_balance.tcl``). With the balance buffers in front of the taps
(run r3), adding one changed the end of a 2 mm trunk, whose global route then
moved by up to 0.15 ns from one try to the next, and the balance ran away to
a 0.559 ns spread. With the balance buffers by the port (run r4), where they
drive short wires, the trunks stay as they are.

F: each SRAM hung on the tree of the tap that clocks its read registers. In
run r5 (the column port placement merged, SRAM clocks held within 0.47 ns)
bank 8's SRAM hung on a net of quad 3's tree, beside it, while its read
registers sit on quad 2's: the read path and its capture shared no clock
buffer, got no credit for common path pessimism, and were the worst setup
path (+0.076 ns). Run r6 keeps each SRAM on its read registers' tree.

Results
-------

========================  =======  =======  =======  =========  =======  =======  =======  =======
Sign-off, slow corner     1.0      r1 (D)   r2       r4 (D, E)  r5       r6 (F)   w9       aim
========================  =======  =======  =======  =========  =======  =======  =======  =======
skew over all sinks (ns)  0.555    0.637    0.778    0.510      0.478    0.485    0.459    0.50
registers alone (ns)      0.471    0.358    0.645    0.409      0.379    0.351    0.354    0.25
insertion delay (ns)      2.916    2.771    2.813    2.626      2.663    2.646    2.624    2.70
setup, all modes (ns)     +0.031   -0.044   -0.076   +0.113     +0.076   +0.129   +0.116   +0.10
hold, all modes (ns)      +0.052   +0.082   +0.071   +0.091     +0.061   +0.071   +0.059   +0.05
========================  =======  =======  =======  =========  =======  =======  =======  =======

At the fast corner run r6 reads 0.350 ns of skew over all sinks, 0.292 ns for
the registers alone and 1.304 ns of insertion delay. Column w9 is whole
sign-off run 9 on commit ``5457dce``, the layout of release 1.1: r6's tree with
the trunk drivers 15 um apart going north from the port and the balance
buffers 40 um north of them, off the supply rail that they had overloaded
(``release_1_1.rst``). At the fast corner it reads 0.351 ns over all sinks,
0.283 ns for the registers alone and 1.278 ns of insertion delay.

The registers alone stay over 0.25 ns after three different attempts (A and
B, D, E). In run r6 the regions' mean arrivals lie between 2.37 and 2.44 ns,
and 98% of the registers arrive between 2.317 and 2.563 ns (0.246 ns). The
spread of 0.351 ns comes from the last 1% at each end: the late ones are
gated groups of SRAM read registers and output buffers (``a_q`` and ``b_q``
of banks 1 and 13, ``captured`` of quad 1's tag store, ``arrive_data`` of the
output buffers of banks 12 and 15), each behind one clock gate with 29 to 64
registers, and the early ones are column port and bank lane registers. The
tree builder's own trees spread 0.11 to 0.13 ns before routing and about
0.1 ns more after it.

Run r4's skew over all sinks (0.510 ns) came from the routed-wire step's
repair rounds, which moved the latest register 0.023 ns after the SRAM clocks
had been set to within 0.50 ns of it; the step now holds them within 0.47 ns.

Not checked here: the clock trees at the typical corner, and the fast
corner on runs other than r6 and w9.
