# Umbrine-RDO

Umbrine-RDO is the two-level trigger readout buffer in the digital periphery
of a tracker pixel chip, built as one flat block in IHP SG13G2 at 160 MHz. It
gives each first-level trigger one of 64 tags and broadcasts it to the pixel
matrix, stores the hits that 16 credit-based column buses return in 16 banks
of linked lists (one two-port 256x32 SRAM each, with four 64x64 tag stores),
and on the second-level decision sends the event as a frame on a 32-bit
valid/ready stream or frees it unread. Control and memory BIST are on APB.

![Routed block](runs/layout_final.png)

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
| BIST on the final netlist | passes | passes (`test=bist` and both fault runs in gatesim) | whole run |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches, no exclusion | whole run |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20; of the four survivors one is proved equal to the RTL, and the others are answered in the specification's Verification section | `signoff run --only bench,coverage,mutants` on commit 8e86fe4; `make mutant-pdr-16` |
| Bank protocol model check | no error, under 5 minutes | no error, 3 min 21 s | `make model` |
| Core clock 6.25 ns, every mode, slow and fast corners, 5% OCV | no negative slack | setup +0.135 ns (func, slow), hold +0.081 ns (fast), every mode and corner met | whole run |
| Clock skew and insertion delay | 0.6 ns and 3.0 ns over all sinks | over all sinks 0.744 ns slow (open: registers alone 0.370 ns, the rest is the SRAM clocks' lead), 0.396 ns fast; insertion 2.79 ns; sign-off's register skew 0.350 ns | `make clock-final` with sign-off's SPEF |
| Static IR drop at peak power | 1.6% | 1.12% (13.5 mV) at 162.6 mW, fed at the ten TopMetal2 taps alone | whole run |
| Supply electromigration | 0.42 of the LEF's DC limit | 0.200 (TopMetal1 beside a VSS tap, 30.0 mA) | `make em` on the whole run's `ir/` |
| Router, DRC, LVS, antennas | clean | router 0 markers, DRC and LVS pass (extra rules not run), antennas pass | whole run |
| Equivalence of the final netlist | proved | sign-off's equiv and rtl pass; eqcheck proves it against the RTL | whole run, `make eqcheck` |
| Scan | 16 chains within one flop, shift through every chain | 16 chains of 1,454 to 1,455, one lockup latch; shift passes on the routed netlist | `make scan-shift` |
| Four-state check after reset | no unknown control output | passes on the RTL | `make xcheck` |
| Size | about 95,000 placed cells (locked bound 190,000) | 100,801 placed (70,054 synthesized); 2.310 mm2 of cells, 75.2% of the core with the SRAMs | whole run |
| Power at the workload | no limit; gives the IR and EM load | 162.6 mW, of which 46.2 in the SRAMs and 40.3 in the clock network (whole workload run; sign-off now takes the sustained window from 4,722 to 20,721 ns alone) | whole run |

## What is closed and what is open

Closed: the specification and review table, the bank protocol model check,
the RTL at 16 banks (frozen), the testbench with its reference model, coverage
and mutants, constraints for the three modes, synthesis, floorplan, scan,
clock tree, routing with an ECO on extracted wires, fill and GDS at full size,
and the project's scan shift, X check, electromigration and equivalence
scripts. The whole sign-off run ends SIGNOFF PASS (29 checks passed; record, frozen, rebuilt, levels and faults not applicable), and CI passed on clean clones of commits 5d231ae and 1a54923 in 21 and 20 minutes.

Open: the clock skew over all sinks, SRAM pins included (0.744 ns against 0.6 at the slow corner, in `signoff/pending` as `clock_tree`). The 8-bank build is tested by `make bench8` but not laid out
(its quads are narrower than the tag store). Hand-off views other than the
GDS, DEF, netlist, SPEF and SDC of the flow (the block's LEF and Liberty) are
not built yet.

## Use

The test command, which CI runs, is `make ci`. It runs the sign-off command's
function checks (`--only lock,design,bench,mutants,coverage`) and the 8-bank
bench beside the flow from synthesis to GDS at full size, then the floorplan
check, the early run on the placed DEF, the clock report, sign-off's layout,
netlist and timing checks on the routed block (`--only structure,equiv,
crossings,placement,macros,grid,routing,antenna,parasitics,corners,slack,
clocks,electrical,sdc,constrained,exceptions`), the equivalence check of the
routed netlist, the scan shift on it and the X check. A project check fails CI
unless `signoff/pending` lists its key.

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, each redone only when its inputs' content changes |
| `make timing`, `make check`, `make image` | placed timing by unit, floorplan and scan targets, layout picture |
| `make clock`, `make clock-final` | skew and insertion delay after the tree, and on the routed block |
| `make early` | the sign-off command's early run on the placed DEF |
| `make signoff` | the whole sign-off run and the project's own checks (about 35 minutes) |
| `make em`, `make scan-shift`, `make xcheck`, `make eqcheck` | the project's own checks, also run by `make signoff` |
| `make bench`, `make bench8` | the testbench on the RTL, and on the 8-bank build |
| `make mutant-proofs`, `make mutant-pdrs` | equivalence of the surviving mutants with the RTL, on the equivalence checker and, where it gives no answer, on the open tools (`-bad` twins must fail) |
| `make model` | the bank protocol model check (needs the Debian package rumur; outside CI) |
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
