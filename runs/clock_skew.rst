Clock skew over all sinks
=========================

The specification's 0.6 ns of skew counts every sink of the core clock,
the 72 clock pins of the SRAMs included. Whole run 4 (commit ``29194df``)
signed off with this one target of our own open: ``make clock-final`` with
sign-off's SPEF read 0.744 ns at the slow corner.

Where the skew came from
------------------------

The same layout, rebuilt at commit ``01abc20``, gives the same figures. We
dumped the arrival at every sink after the tree (placement estimates) and on
the routed block (sign-off's slow SPEF) and grouped them by trunk tap:

=======  ===============  =================  ==============
tap      registers, tree  registers, routed  SRAMs, routed
=======  ===============  =================  ==============
control  2.352 to 2.442   2.417 to 2.563     none
quad0    2.281 to 2.438   2.557 to 2.743     2.227 to 2.334
quad1    2.362 to 2.530   2.536 to 2.787     2.202 to 2.236
quad2    2.325 to 2.496   2.435 to 2.705     2.043 to 2.160
quad3    2.383 to 2.536   2.503 to 2.727     2.144 to 2.242
=======  ===============  =================  ==============

Routing added 0.10 to 0.28 ns by tap, and within a tap 0.05 to 0.30 ns by
leaf, the most on the 2.3 mm trunks (routed 1,040 to 1,740 ohm) and at the
crowded SRAM edges. The SRAM clocks were set 0.45 ns before the registers'
mean on the estimates, and the quad2 and quad3 SRAMs gained least, so the
lead grew to 0.74 ns from the earliest SRAM pin to the latest register.

The read paths show what the lead buys. Each SRAM's data output goes
straight to a scan flip-flop (0.33 ns of setup) with nothing between, and
the worst read at the slow corner had 0.230 ns (bank 9, whose SRAM clock
hangs on the quad3 tap while its read registers are on quad2's). Every other
SRAM read had 0.29 ns or more, and hold into the SRAMs had 0.10 ns at the
fast corner. Delaying each early SRAM clock to 0.57 ns before the latest
register would have cost at most 0.174 ns of read slack (the quad2 tag
store, which had 0.583 ns).

Attempt 1: balance on global routes, SRAM clocks on their read branch
----------------------------------------------------------------------

In the clock tree step the block was routed globally, and the trunk balance
and the SRAM clock placement were judged on global-route parasitics, each
edit routed again. Each SRAM clock was taken from the deepest net shared by
its read registers' clock pins, so that the common path would not be
derated both ways, with the lead cut to 0.35 ns. The global routes at that
stage still overflowed (8,982 tracks short in the late iterations), and the
figures jumped with each incremental route: one balance buffer moved quad1
by 0.45 ns, the latest register read 3.121 ns, and the SRAMs spread from
1.83 to 2.70 ns. Setup in the ECO stage fell to -0.14 ns.

=================================  =========  ===========  ===========
clock report (slow)                skew (ns)  SRAM pins    registers
=================================  =========  ===========  ===========
before, after the tree             0.571      1.965-2.059  2.281-2.536
attempt 1, after the tree          0.889      not read     not read
attempt 1, routed (flow's SPEF)    0.954      1.679-2.633  2.210-2.555
=================================  =========  ===========  ===========

Sign-off's parasitics were not run on this layout, since the flow's own
extraction already read it worse. The change was taken back.

Attempt 2: SRAM clocks set on the routed wires
----------------------------------------------

The ECO stage (``flow/eco.tcl``) already extracts the routed wires before it
repairs. It now reads every core clock sink there first, and puts
``sg13g2_buf_1`` buffers in front of the clock buffer of each SRAM whose
pins arrive more than ``ECO_CLOCK_WINDOW`` before the latest register, one
at a time until the SRAM is inside; the round's repair and routing follow.
The flow extracts at nominal RC and read 0.642 ns where sign-off's slow SPEF
read 0.744 ns on the same layout, so the window is 0.47 ns to land within
0.55 ns at sign-off. All 20 SRAMs got one buffer, and the quad0 and quad2
tag stores and bank 8 two::

    eco clocks: latest register 2.506 ns, SRAM clocks from 2.036 ns
    eco clocks: g_quad[2].u_tag_store.u_store.u_macro 1.864 to 2.059 ns with 2 buffers
    eco clocks: g_bank[9].u_bank.u_store.u_macro 1.969 to 2.072 ns with 1 buffers

``make clock-final`` with sign-off's parasitics of this layout (commit
``2c319e5``, ``signoff run --only parasitics,slack,clocks``)::

    clock slow clk: 23281 sinks (72 macro pins), 4957 tree cells
      mean 2.598 ns, skew 0.532 ns (limit 0.60), insertion delay 2.780 ns (limit 3.00)
      macro clock pins 2.248 to 2.461 ns
      registers alone 2.417 to 2.780 ns, skew 0.363 ns
    clock fast clk: 23281 sinks (72 macro pins), 4957 tree cells
      mean 1.198 ns, skew 0.313 ns (limit 0.60), insertion delay 1.339 ns (limit 3.00)
    CLOCK REPORT PASS: skew within 0.6 ns and insertion delay within 3.0 ns at both corners

=========================  ============  ============
figure                     before        attempt 2
=========================  ============  ============
skew, slow (ns)            0.744         0.532
skew, fast (ns)            0.396         0.313
SRAM pins, slow (ns)       2.043-2.334   2.248-2.461
registers, slow (ns)       2.417-2.787   2.417-2.780
insertion, slow (ns)       2.787         2.780
worst setup (ns)           0.135         0.058
worst hold (ns)            0.081         0.080
=========================  ============  ============

Slack passed in all 57 items (three modes, three corners). The worst setup
is now bank 9's read (0.058 ns), since one buffer (about 0.10 ns) was more
than its 0.05 ns of need, and its SRAM and read registers still share no
clock path below the port. The registers' own spread (0.363 ns) is left as
it is; the SRAM clocks now sit inside the window that it leaves.

Insertion delay after the supply buses and the new chain ends
-------------------------------------------------------------

Once the south supply buses (``runs/rail_em.rst``) and the chain ends on
reset flops (``runs/scan_chain_end.rst``) were in, placement moved and the
tree builder gave quad0, the tap that every other tap is balanced to, a tree
0.15 ns slower (2.534 ns on the estimates against 2.380). Sign-off's slow
corner then read (``signoff run --only parasitics,slack,clocks``, out folder
b4)::

    clock slow clk: 23281 sinks (72 macro pins), 4988 tree cells
      latest arrival 3.006 ns at g_bank[14].u_bank.a_q[0]$_DFF_P_/CLK
      mean 2.752 ns, skew 0.570 ns (limit 0.60), insertion delay 3.006 ns (limit 3.00)
    CLOCK REPORT FAIL: slow: clock clk insertion delay 3.006 ns over 3.00

Per tap on sign-off's parasitics, the registers of quad3 were latest (2.711
to 3.006 ns) and those of the control column earliest on the mean (2.676 ns),
and the flow's own extraction ordered the taps the same way, 0.22 to 0.36 ns
lower.

A repeater halfway along each trunk over 1.5 mm was tried first (no sign-off
run on it): on the estimates it made quad0 slower still (2.617 ns), and the
ECO read the latest register at 2.810 ns on the flow's extraction with setup
at -0.14 ns. It was taken back.

The ECO stage now balances the taps on its extracted wires before it sets
the SRAM clocks. While the tap that holds the latest register has balance
buffers in front of it, the last one comes out, as long as the latest arrival
falls and the registers' spread stays 0.05 ns inside ``ECO_CLOCK_WINDOW``::

    eco clocks: quad3 held the latest register at 2.644 ns, clock_balance_buffer_quad3_2 taken out (0.149 ns)
    eco clocks: quad1 held the latest register at 2.613 ns, clock_balance_buffer_quad1_2 taken out (0.149 ns)
    eco clocks: quad2 held the latest register at 2.575 ns, clock_balance_buffer_quad2_1 taken out (0.150 ns)
    eco clocks: quad0 holds the latest register at 2.555 ns and has no balance buffer

Registers of column port 15 then clocked 0.149 ns earlier, and its input
path from ``col_tag[95]`` missed setup by 0.045 ns at sign-off (out folder
b7) where the flow's ECO read +0.01 ns. The ECO's setup repair got a 0.08 ns
margin for that difference (out folder b8, commit ``97eaf84``)::

    clock slow clk: 23281 sinks (72 macro pins), 4986 tree cells
      mean 2.663 ns, skew 0.555 ns (limit 0.60), insertion delay 2.916 ns (limit 3.00)
      macro clock pins 2.361 to 2.563 ns
      registers alone 2.445 to 2.916 ns, skew 0.471 ns
    clock fast clk: mean 1.232 ns, skew 0.390 ns (limit 0.60), insertion delay 1.458 ns (limit 3.00)
    CLOCK REPORT PASS: skew within 0.6 ns and insertion delay within 3.0 ns at both corners

=========================  ============  ============  ============
figure (slow)              b4            b7            b8
=========================  ============  ============  ============
skew (ns)                  0.570         0.555         0.555
insertion (ns)             3.006         2.916         2.916
worst setup (ns)           +0.041        -0.045        +0.031
worst hold (ns)            +0.075        +0.053        +0.052
=========================  ============  ============  ============

The insertion delay keeps 0.084 ns to its limit and the skew 0.045 ns. The
column ports' input paths are the block's worst setup. Each drives a long
wire from its north-edge pin through a delay cell that hold repair chose,
which this record leaves as it is.
