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

Release 1.0 is signed off: whole sign-off run 5 (`make signoff` on a
clean checkout of commit `8cdb1ea`) ends SIGNOFF PASS, every project check
passes, and `signoff/pending` is empty. The layout has since changed for
release 1.1, with the same RTL, ports, pins and outline: the flow extracts
and estimates wires as sign-off does (`runs/parasitics.rst`), the clock tree
was rebuilt (`runs/clock_tree.rst`), the column port registers stand under
their pins (`runs/column_inputs.rst`), and the taps feed only the south
supply buses (`runs/rail_taps.rst`). The table below gives release 1.0's
figures until a whole run of release 1.1 is recorded. The RTL is frozen at commit
`d93c921`; a later RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

## Targets and results

Figures are from whole run 5 (`runs/signoff_run.rst`, commit `8cdb1ea`)
unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingest | 8,000 hits a kcycle or more | 8,000 | bench `test=workload`, whole run 5 |
| Testbench on RTL and netlists | every run passes | 16 of 16 on RTL; gate-level from three random starts and all ones on both netlists (24 of 24) | whole run 5 (bench, gatesim) |
| BIST on the final netlist | passes | passes: `test=bist` and both fault runs on the routed netlist | whole run 5 (gatesim, `make bist-final`) |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches, no exclusion | whole run 5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20; survivor 16 proved equal to the RTL on a cut, 13 and 21 unproved, 30 a change of order that the interface leaves free (specification, Verification) | whole run 5; `make mutant-pdr-16` |
| Bank protocol model check | no error, under 5 minutes | no error, 3 min 21 s | `make model` |
| Core clock 6.25 ns, every mode, slow and fast corners, 5% OCV | no negative slack | setup +0.031 ns (func, slow), hold +0.052 ns (fast), all 57 items met | whole run 5 |
| Clock skew and insertion delay | 0.6 ns and 3.0 ns over all sinks | skew 0.555 ns slow, 0.390 ns fast; insertion 2.916 ns slow (`runs/clock_skew.rst`) | `make clock-final` on whole run 5's SPEF |
| Outline | die at most 5,470,000 um2, aspect 2.9 to 3.1 | die 4028.64 x 1357.02 um (5,466,945 um2), aspect 2.969; core 4015.20 x 1341.90 um | whole run 5 (goals) |
| Utilization | 62% at the start | 61.9% of the synthesized netlist, 70.1% placed with scan flip-flops, 75.9% routed (cells and SRAMs over the core) | `make check` on the placed design of commit `8cdb1ea`; whole run 5 (placement) |
| Static IR drop at peak power | 1.6% at peak, 2% at 1.25 times peak | 0.84% (10.1 mV, VSS; VDD 0.81%) at 216.1 mW; 1.05% at 1.25 times | whole run 5, `make power-report` (`runs/ir_em_report.rst`) |
| Supply electromigration | 0.42 of the LEF's DC limit, rails included | 0.410 (a VSS Metal1 rail by a tap); straps 0.177; vias 0.038 a cut (1.061 read per um2 of cut, not judged) | `make em` on whole run 5 |
| Router, DRC, LVS, antennas | clean | router 0 markers, DRC (main rules) and LVS pass, antennas pass; extra rules: see below | whole run 5 |
| Equivalence of the final netlist | proved | sign-off's equiv and rtl pass; the equivalence checker proves it against the RTL | whole run 5, `make equivalence` |
| Scan | 16 chains within one flop, shift through every chain | 16 chains of 1,454 to 1,455, one lockup latch; shift passes on the routed netlist | `make scan-shift` in whole run 5 |
| Four-state check after reset | no unknown control output | passes on the RTL and on the routed netlist | `make xcheck`, `make xcheck-final` in whole run 5 |
| Size | about 95,000 placed cells (locked bound 190,000) | 104,894 placed (70,054 synthesized); 2.347 mm2 of cells | whole run 5 |
| Power at peak | no limit; gives the IR and EM load | 216.1 mW over the sustained window, of which 81.5 in the SRAMs and 45.0 in the clock network | whole run 5 |
| Views for the chip | built from the routed database, read back | GDS, abstract LEF, netlists, SPEF and Liberty at three corners, SDC of three modes; readback within 4 ps | `make views`, `make views-check` on the layout of commit `8cdb1ea` (`runs/views_readback.rst`) |

## Release 1.0

Release 1.0 is commit `8cdb1ea`. On a clean checkout of it, `make signoff`
with `--record` gave SIGNOFF PASS (28 checks passed) and every project check
passed (whole run 5), and `signoff run signoff/rdo.toml --release` then gave
SIGNOFF PASS with 29 checks passed, the record check included; nothing is
pending. The commits after it change documents, records and the place of one
make target only. CI (`.ci/run` with an empty HOME) passed all 14 steps on a
clean clone of commit `2a35dd1` in 25 minutes. What stays open is listed
below: the kit's extra DRC rules on this layout, metal density, and two
mutant survivors without a proof or a test.

## What is closed and what is open

Closed: the specification and review table, the bank protocol model check,
the RTL at 16 banks (frozen), the testbench with its reference model, coverage
and mutants, constraints for the three modes, synthesis, floorplan, scan,
clock tree, routing with an ECO on extracted wires, fill cells and GDS at full
size, the clock skew over all sinks with the SRAM pins, the peak power window,
the supply rails' electromigration, the four-state check on the routed
netlist, the views for the chip with their readback, the pin order tables and
the integration notes.

Open, and listed here rather than in `signoff/pending` because no limit
names them:
- The kit's extra DRC rules have not run on the signed-off layout. On the
  layout before the south supply buses five of the six extra-rule decks found
  nothing, and the front-end deck had not finished after 3 h 35 min
  (`runs/signoff_run.rst`). Metal density is not checked, as the block carries
  no fill (`doc/integration.rst`).
- Mutant survivors 13 and 21 are argued unobservable in the specification's
  Verification section, but neither the equivalence checker (no answer after
  8 and 18 minutes) nor the open tools (no answer in 3 hours and in 1.5 hours) proved
  them, and no test kills them. Survivor 30 changes only the order of hit
  words between buses, which the interface leaves free; survivor 16 is proved
  equal on a cut of the design.
- The supply via stacks under the taps would be over the limit if the LEF's cut density
  were read per square micron (1.061); the project reads it per cut, as the
  kit's process specification does (`doc/floorplan.rst`).
- The 8-bank build is tested by `make bench8` but not laid out (its quads are
  narrower than the tag store).

## Use

The test command, which CI runs, is `make ci`. It runs the sign-off command's
function checks (`--only lock,design,bench,mutants,coverage`) and the 8-bank
bench beside the flow from synthesis to GDS at full size, then the floorplan
check, the early run on the placed DEF, the clock report, sign-off's layout,
netlist and timing checks on the routed block (`--only structure,equiv,
crossings,placement,macros,grid,routing,antenna,parasitics,corners,slack,
clocks,electrical,sdc,constrained,exceptions`), the equivalence check of the
routed netlist, the scan shift, the X check and the BIST runs on it, the EM
check and the power report on their bad cases, and the X check on the RTL. A project check fails CI unless `signoff/pending` lists its key.

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, each redone only when its inputs' content changes |
| `make timing`, `make check`, `make image` | placed timing by unit, floorplan and scan targets, layout picture |
| `make floorplan-image` | the floorplan picture above, from the routed DEF |
| `make clock`, `make clock-final` | skew and insertion delay after the tree, and on the routed block |
| `make correlation`, `make correlation-bad` | the flow's extraction and wire estimates of a routed block against sign-off's parasitics, and its bad case |
| `make column-ports`, `make cell-classes` | the column port inputs at each stage, and placed cells by class of routed layouts |
| `make abstract-pins`, `make abstract-pins-bad` | the abstract's pins and outline against release 1.0's (`doc/pins/abstract_pins_1.0.txt`), and its bad case |
| `make early` | the sign-off command's early run on the placed DEF |
| `make signoff` | the whole sign-off run and the project's own checks (about 35 minutes) |
| `make em`, `make scan-shift`, `make xcheck`, `make xcheck-final`, `make equivalence` | the project's own checks, also run by `make signoff` |
| `make bist-final`, `make pin-orders` | the bench's BIST runs on the routed netlist, and the pin order tables of the integration notes, checked against the interface |
| `make power-report REPORT_OUT=FOLDER` | IR drop, tap currents, EM by layer and a drop map from a sign-off run's folder |
| `make em-cases`, `make power-report-cases` | the EM check and the power report on their bad cases, each expected to fail |
| `make mutant-proofs`, `make mutant-pdrs` | equivalence of the surviving mutants with the RTL, on the equivalence checker and, where it gives no answer, on the open tools (`-bad` twins must fail) |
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
