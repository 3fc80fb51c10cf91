# Umbrine-RDO

Umbrine-RDO is the two-level trigger readout buffer in the digital periphery
of a tracker pixel chip, built as one flat block in IHP SG13G2 at 160 MHz. It
gives each first-level trigger one of 64 tags and broadcasts it to the pixel
matrix, stores the hits that 16 credit-based column buses return in 16 banks
of linked lists (one two-port 256x32 SRAM each, with four 64x64 tag stores),
and on the second-level decision sends the event as a frame on a 32-bit
valid/ready stream or frees it unread. Control and memory BIST are on APB.

![Floorplan of the routed block](runs/floorplan_small.png)

The control column lies at the west end, and each of the four quads carries
its SRAM column (four bank stores and a tag store) at its east side, the bank
logic in the channels between facing stores and its south band along the
south edge. `make floorplan-image` draws the picture from the routed DEF.

The sign-off command passes on the routed block (SIGNOFF PASS). One of the
project's own targets is still open and stands in `signoff/pending`: the clock
skew over all sinks with the SRAM pins included. The RTL is
frozen at commit `d93c921`; a later RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

## Targets and results

Figures are from the whole sign-off run recorded in `runs/signoff_run.rst`
(`make signoff` at commit 29194df) unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingest | 8,000 hits a kcycle or more | 8,000 | bench `test=workload`, whole run |
| Testbench on RTL and netlists | every run passes | 12 of 12 on RTL; gate-level from three random starts and all ones on both netlists | whole run (bench, gatesim) |
| BIST on the final netlist | passes | passes (`test=bist` and both fault runs in gatesim); on the simulator 3 of 3 runs in 43 s | whole run, `make bist-final` |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches, no exclusion | whole run |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | `build/signoff/mut3` on commit 108cf43 |
| Bank protocol model check | no error, under 5 minutes | no error, 3 min 21 s | `make model` |
| Core clock 6.25 ns, every mode, slow and fast corners, 5% OCV | no negative slack | setup +0.135 ns (func, slow), hold +0.081 ns (fast), every mode and corner met | whole run |
| Clock skew and insertion delay | 0.6 ns and 3.0 ns over all sinks | over all sinks 0.744 ns slow (open: registers alone 0.370 ns, the rest is the SRAM clocks' lead), 0.396 ns fast; insertion 2.79 ns; sign-off's register skew 0.350 ns | `make clock-final` with sign-off's SPEF |
| Static IR drop at peak power | 1.6% | 0.64% (7.7 mV, VSS; VDD 0.61%) at 162.5 mW, fed at the ten TopMetal2 taps alone | run pw2 of `runs/rail_em.rst` (power and ir only, with the south buses) |
| Supply electromigration | 0.42 of the LEF's DC limit | 0.355 (a Metal1 rail; straps 0.130, vias 0.028 a cut) | `make em` on run pw2's `ir/` |
| Router, DRC, LVS, antennas | clean | router 0 markers, DRC and LVS pass (extra rules not run), antennas pass | whole run |
| Equivalence of the final netlist | proved | sign-off's equiv and rtl pass; the equivalence checker proves it against the RTL | whole run, `make equivalence` |
| Scan | 16 chains within one flop, shift through every chain | 16 chains of 1,454 to 1,455, one lockup latch; shift passes on the routed netlist | `make scan-shift` |
| Four-state check after reset | no unknown control output | passes on the RTL and on the routed netlist, every chain ending on a flop that reset clears | `make xcheck`, `make xcheck-final` (`runs/scan_chain_end.rst`) |
| Size | about 95,000 placed cells (locked bound 190,000) | 100,801 placed (70,054 synthesized); 2.310 mm2 of cells, 75.2% of the core with the SRAMs | whole run |
| Power at the workload | no limit; gives the IR and EM load | 162.6 mW, of which 46.2 in the SRAMs and 40.3 in the clock network | whole run |

## What is closed and what is open

Closed: the specification and review table, the bank protocol model check,
the RTL at 16 banks (frozen), the testbench with its reference model, coverage
and mutants, constraints for the three modes, synthesis, floorplan, scan,
clock tree, routing with an ECO on extracted wires, fill and GDS at full size,
and the project's scan shift, X check, electromigration and equivalence
scripts. The whole sign-off run ends SIGNOFF PASS (29 checks passed; record, frozen, rebuilt, levels and faults not applicable), and CI passed on clean clones of commits 5d231ae and 1a54923 in 21 and 20 minutes.

Open: the points below are being closed, and the README is brought to the next whole sign-off run.

## Use

The test command, which CI runs, is `make ci`. It runs the sign-off command's
function checks (`--only lock,design,bench,mutants,coverage`) and the 8-bank
bench beside the flow from synthesis to GDS at full size, then the floorplan
check, the early run on the placed DEF, the clock report, sign-off's layout,
netlist and timing checks on the routed block (`--only structure,equiv,
crossings,placement,macros,grid,routing,antenna,parasitics,corners,slack,
clocks,electrical,sdc,constrained,exceptions`), the equivalence check of the
routed netlist, the scan shift and the X check on it, and the X check on the
RTL. A project check fails CI unless `signoff/pending` lists its key.

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, each redone only when its inputs' content changes |
| `make timing`, `make check`, `make image` | placed timing by unit, floorplan and scan targets, layout picture |
| `make floorplan-image` | the floorplan picture above, from the routed DEF |
| `make clock`, `make clock-final` | skew and insertion delay after the tree, and on the routed block |
| `make early` | the sign-off command's early run on the placed DEF |
| `make signoff` | the whole sign-off run and the project's own checks (about 35 minutes) |
| `make em`, `make scan-shift`, `make xcheck`, `make xcheck-final`, `make equivalence` | the project's own checks, also run by `make signoff` |
| `make bist-final`, `make pin-orders` | the bench's BIST runs on the routed netlist, and the pin order tables of the integration notes, checked against the interface |
| `make power-report REPORT_OUT=FOLDER` | IR drop, tap currents, EM by layer and a drop map from a sign-off run's folder |
| `make em-cases`, `make power-report-cases` | the EM check and the power report on their bad cases, each expected to fail |
| `make bench`, `make bench8` | the testbench on the RTL, and on the 8-bank build |
| `make model` | the bank protocol model check (needs the Debian package rumur; outside CI) |
| `make views` | the block's views for the chip from `6_final.odb` into `build/rdo/views/`: GDS, abstract LEF, netlists with and without supplies, SPEF and Liberty at the slow, typical and fast corners, and each mode's SDC |
| `make views-check`, `make views-check-bad` | the readback of the views in OpenROAD against the netlists and the routed block's timing, and its bad cases |
| `make ci` | all landing checks |

The project needs the installed `signoff` command (only its SIGNOFF PASS
signs the block off), OpenROAD-flow-scripts, Verilator, Yosys, OpenROAD and
KLayout, and the team's synthesis, layout, simulation and equivalence tools,
whose versions and roles are in `tools/README.rst`. Build results go to
`build/`.

## Documents

- `doc/specification.rst`: the units and their interfaces
- `doc/interface.rst`: ports, registers, frames, outcomes and resets
- `doc/bank.rst`: the bank's list protocol and its model check
- `doc/floorplan.rst`: floorplan, power grid and clocking as built
- `doc/budgets.rst`: the main sizes and margins
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: the table of layout runs and their records
