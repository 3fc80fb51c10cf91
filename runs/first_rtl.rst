First synthesis and placement of the whole RTL
==============================================

Synthesis (slow corner, the flow constraints, registers kept under their RTL
names) gives 69,907 cells and 1.589 mm2 beside the SRAMs, with 23,265
flip-flops::

    Note: [FLOW-040] 69927 cells, 23265 of them registers, area 3331251.2; the clock of 6.25 ns is met
    with 0.14 ns to spare, by an estimate of the layout

Cells by unit
-------------

=======================  ======  ============  ==========  ==========  ===========
Unit                     Copies  Cells in all  Per copy    Plan, each  Flip-flops
=======================  ======  ============  ==========  ==========  ===========
column port              16      1,895         118         150         1,248
bank                     16      42,669        2,667       3,800       12,464
output buffer            16      9,449         591         (in bank)   4,848
tag store                4       2,725         681         700         1,172
trigger                  1       4,169         4,169       3,000       853
drain                    1       1,278         1,278       2,500       310
merge and framer         6       4,771         4,771       3,500       1,765
APB and registers        2       2,474         2,474       3,500       567
BIST                     1       152           152         2,500       34
reset synchronizers      2       11            --          --          4
top level                1       314           --          --          0
total                            69,907                    81,000      23,265
=======================  ======  ============  ==========  ==========  ===========

The bank and its output buffer together (3,258 cells) come under the plan's
3,800, the trigger is 40% over, and the BIST controller is small because each
macro's comparator sits in its bank or tag store. There are 23,265 flip-flops
against the plan's 12,600, mostly in the banks and output buffers, so scan
costs more area than planned (62% to 70% utilization).

Placement ends at 85,770 cells (with port, repair and tie buffers). The same
RTL at ``NUM_BANKS`` = 8 synthesizes to 61,591 cells, about 75,600 placed at the
same ratio (1.23). So 16 banks, 9,200 under the plan's 95,000, comes nearest.
At 8 banks the core at 62% is only about 3,150 um wide, and its quads would be
narrower than the 784 um tag store, so that build needs another arrangement of
the tag stores.

Placed timing
-------------

=================  =========  ========
Path group         WNS (ns)   TNS (ns)
=================  =========  ========
clk                0.157      0.000
pclk               10.885     0.000
asynchronous       0.594      0.000
set_max_delay      0.709      0.000
=================  =========  ========

The worst paths of every bank and tag store are the SRAM reads into their
capture registers, as the plan expects (before any early macro clock)::

    g_bank[11].u_bank   0.157  g_bank[11].u_bank.u_store.u_macro/A_DOUT[0] -> g_bank[11].u_bank.a_q[0]$_DFF_P_/D
    g_quad[2].u_tag_store 0.157 g_quad[2].u_tag_store.u_store.u_macro/A_DOUT[5] -> ...captured[5]$_DFF_PN0_/D
    u_regs              0.488  g_counter[6].g_lanes.lane_sum[1] -> g_counter[6].count[31]
    u_trigger           0.558  u_drain.ro_tag[0] -> u_trigger.tags_in_use[6]
    u_drain             0.558  search_group[1] -> sent[45] (the latest path at synthesis)
    u_framer            0.663  tag[1] -> ro_data[29]
    g_col[10].u_col_port 0.670 owed[1] -> credits_home
    col_hit[280] -> g_col[11].u_col_port.port_hit[16]  0.787 (north input budget)

Every path met the 6.25 ns period at placement. ``scripts/check_floorplan.py``
passes on the placed DEF (70.3% utilization, 23,265 scan flip-flops and every
clock gate's test enable on ``scan_en``).

Not yet checked: clock tree, hold (-0.629 ns with ideal clocks, mostly SRAM
inputs), global routing congestion in the strips, IR drop and
electromigration.
