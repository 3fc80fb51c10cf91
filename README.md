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

Release 1.1 is signed off: whole sign-off run 9 (`make signoff` on a clean
checkout of commit `5457dce`) ends SIGNOFF PASS, every project check passes,
`signoff/pending` is empty, and the release run on that checkout passes. It
has the same RTL, ports, pin positions and layers, outline and supply taps as
release 1.0 (commit `8cdb1ea`), with a new layout: the flow extracts and
estimates wires as sign-off does (`runs/parasitics.rst`), the clock tree was
rebuilt (`runs/clock_tree.rst`), the column port registers stand under their
pins (`runs/column_inputs.rst`), and the taps feed only the south supply
buses (`runs/rail_taps.rst`). `runs/release_1_1.rst` records its runs and
the comparison with release 1.0. The RTL is frozen at commit `d93c921`; a
later RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

Release 1.2 is the current release: commit `499f00d`, the column bus disable
(COL_DISABLE and COL_OPEN, so that one silent column bus no longer stops the
chip's readout), built as a functional ECO on release 1.1's routed database
with the same ports, pins, outline and supply taps. Whole run 12 (`make
signoff` with `--record` on a clean checkout of it) gave SIGNOFF PASS for
release 1.1 and for the ECO with every project check passing, and the release
run of the ECO and its views followed on that checkout. Release 1.1 (commit
`5457dce`) still builds unchanged: `make final` on a clean checkout of it
rebuilt the DEF with the checksum that the pin tables name (`b7c0bfb5cb13`),
as the 1.1 part of whole run 12 did. See section Release 1.2
and `runs/release_1_2.rst`.

## Targets and results

Release 1.0's figures are from whole run 5 on commit `8cdb1ea`
(`runs/signoff_run.rst`), release 1.1's from whole run 9 on commit `5457dce`
(`runs/release_1_1.rst`), and release 1.2's from whole run 12 on commit
`499f00d` (`runs/release_1_2.rst`), unless the row names another run.

| Target | Limit | Release 1.0 (whole run 5, `8cdb1ea`) | Release 1.1 (whole run 9, `5457dce`) | Release 1.2 (whole run 12, `499f00d`) |
|---|---|---|---|---|
| Sustained ingest | 8,000 hits a kcycle or more | 8,000 | 8,000 | 8,000; 7,500 from the other fifteen with one bus disabled |
| Testbench on RTL and netlists | every run passes | 16 of 16 on RTL; gate-level from three random starts and all ones on both netlists (24 of 24) | the same, passes (bench, gatesim) | 12 of 12 on the patched RTL (each run adds a release 1.2 test), gatesim 24 of 24, `make eco-bench8` 20 of 20 (local build) |
| BIST on the final netlist | passes | passes (gatesim, `make bist-final`) | passes (gatesim, `make bist-final`) | passes (`make eco-bist-final`) |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches, no exclusion | 99.8%, 99.1% | 99.8%, 99.1% on the patched copy |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20; survivor 16 proved equal to the RTL on a cut (`make mutant-pdr-16`), 13 and 21 unproved, 30 a change of order that the interface leaves free (specification, Verification) | 26 of 30, 20 of 20, the same survivors | 26 of 30, 20 of 20, the same survivors |
| Bank protocol model check | no error, under 5 minutes | no error, 3 min 21 s (`make model`) | RTL unchanged; not rerun | `make eco-model`: a lane whose disable changes at any edge, no error, 2 min 40 s |
| Core clock 6.25 ns, every mode, slow and fast corners, 5% OCV | no negative slack | setup +0.031 ns (func, slow), hold +0.052 ns (fast), all 57 items met | setup +0.116 ns (func, slow), hold +0.059 ns (fast), all 57 items met | setup +0.116 ns, hold +0.059 ns, all 57 items met |
| Clock skew and insertion delay (`make clock-final` on the run's SPEF) | 0.6 ns and 3.0 ns over all sinks | skew 0.555 ns slow, 0.390 ns fast; insertion 2.916 ns slow | skew 0.459 ns slow, 0.351 ns fast; insertion 2.624 ns slow, 1.278 ns fast | skew 0.486 ns slow, 0.367 ns fast; insertion 2.656 ns slow, 1.296 ns fast (whole run 10 had 0.835 ns, fixed in `85d605f`) |
| Outline | die at most 5,470,000 um2, aspect 2.9 to 3.1 | die 4028.64 x 1357.02 um (5,466,945 um2), aspect 2.969; core 4015.20 x 1341.90 um | the same | the same (frozen outline) |
| Utilization | 62% at the start | 61.9% synthesized, 70.1% placed with scan flip-flops, 75.9% routed (cells and SRAMs over the core; `make check` on the placed design) | 75.4% routed | 2,354,170 um2 of cells |
| Static IR drop at peak power | 1.6% at peak, 2% at 1.25 times peak | 0.84% (10.1 mV, VSS) at 216.1 mW; 1.05% at 1.25 times (`runs/ir_em_report.rst`) | 0.88% (10.6 mV, VSS) at 215.1 mW; 1.10% at 1.25 times (`make power-report`) | 0.89% (10.7 mV, VSS) at 216.8 mW; 1.115% at 1.25 times (`make eco-power-report`) |
| Supply electromigration (`make em`) | 0.42 of the LEF's DC limit, rails included | 0.410 (a VSS Metal1 rail by a tap); straps 0.177; vias 0.038 a cut (1.061 read per um2 of cut, not judged) | 0.325 (a VSS Metal1 rail); TopMetal2 taps 0.216; vias 0.020 a cut (0.544 read per um2 of cut, not judged) | 0.329 (a VSS Metal1 rail); vias 0.556 read per um2 of cut, not judged |
| Router, DRC, LVS, antennas | clean | router 0 markers, DRC (main rules) and LVS pass, antennas pass; the kit's extra rules not run on this layout | the same; the kit's extra rules (`signoff/rdo_extra.toml`, every deck, 2 h 26 min) pass with no marker (`runs/release_1_1.rst`) | router 0 violations, DRC (main rules) and LVS pass; the kit's extra rules not run on the ECO's layout |
| Equivalence of the final netlist | proved | sign-off's equiv and rtl pass; `make equivalence` proves it against the RTL | the same | sign-off's equiv and rtl pass with the patched RTL; `make eco-equivalence` passes |
| Scan | 16 chains within one flop, shift through every chain | 16 chains of 1,454 to 1,455, one lockup latch; `make scan-shift` passes on the routed netlist | the same | 16 chains of 1,459; `make eco-scan-shift` passes |
| Four-state check after reset | no unknown control output | `make xcheck`, `make xcheck-final` pass | pass | `make eco-xcheck`, `make eco-xcheck-final` pass |
| Size | about 95,000 placed cells (locked bound 190,000) | 104,894 placed (70,054 synthesized); 2.347 mm2 of cells | 102,237 placed (70,054 synthesized); 2.319 mm2 of cells | 3,325 cells added by the ECO to 1.1's placed cells |
| Power at peak | no limit; gives the IR and EM load | 216.1 mW over the sustained window, 81.5 in the SRAMs and 45.0 in the clock network | 215.1 mW, 81.5 in the SRAMs and 43.6 in the clock network | 216.8 mW |
| Views for the chip (`make views`, `make views-check`) | built from the routed database, read back | GDS, abstract LEF, netlists, SPEF and Liberty at three corners, SDC of three modes; readback within 4 ps (`runs/views_readback.rst`) | the same set; readback passes, 24 figures within 0.01 ns; abstract pins and outline equal to 1.0's (`make abstract-pins`) | the same set from the ECO's database (`make eco-views`); readback passes, 24 figures within 0.01 ns; abstract pins and outline equal to 1.0's |

Release 1.1's own targets, on the same runs (the locked limits above are
unchanged):

| Target of release 1.1 | Bar | 1.0 | 1.1 | |
|---|---|---|---|---|
| Setup, slow corner, every mode | +0.10 ns | +0.031 ns | +0.116 ns | met |
| Hold, fast corner | +0.05 ns | +0.052 ns | +0.059 ns | met |
| Skew over all sinks, slow (fast) | 0.50 ns | 0.555 (0.390) ns | 0.459 (0.351) ns | met |
| Registers alone, slow (fast) | 0.25 ns | 0.471 (0.335) ns | 0.354 (0.283) ns | missed, see below |
| Insertion delay, slow (fast) | 2.70 ns | 2.916 (1.458) ns | 2.624 (1.278) ns | met |
| Worst supply segment at peak | 0.38 of the LEF limit | 0.410 | 0.325 | met |
| Pins, layers, outline and taps as in 1.0 | equal | | pin tables regenerate with every row unchanged; abstract pins equal | met |
| Placed cells by class, clock power | reported | | `runs/release_1_1.rst` (clock network 45.0 to 43.6 mW) | done |

## Release 1.2

Release 1.2 is commit `499f00d`. It adds the column bus disable: COL_DISABLE
(0x014) takes a column bus out of service, so that a sender that stops inside
an event no longer stalls the whole readout, and COL_OPEN (0x018) shows which
buses still owe a close; ID's revision byte reads 8'h12. Ports, pins, pin
order, outline, supply taps, clocks, modes and timing budgets are release
1.1's. *Umbrine-RDO integration notes*, section Column bus out of service,
gives how the run control finds and disables a bus and what the frames then
carry.

The change is specified in *Umbrine-RDO interface* (section Column bus
disable), reviewed (rows R33 to R48 of `doc/design_review.rst`) and built as
an ECO: `eco/rtl.patch` and `eco/tb.patch` on copies of `rtl/` and `tb/` in
`build/eco`, and `eco/graft.tcl` on release 1.1's routed database, which
`make final` still builds unchanged (its DEF has the checksum that the pin
tables name, `b7c0bfb5cb13`, in whole run 12). `signoff/rdo_eco.toml` includes
the locked limits and `signoff/rdo_shared.toml` (the settings shared with
`rdo.toml`, which is unchanged) and holds the ECO's [frozen] table and its
goal.

On a clean checkout of `499f00d`, `make signoff` with `--record` gave SIGNOFF
PASS for `rdo` (29 checks) and `rdo_eco` (30 checks) with every project check
passing on both databases (whole run 12, which repeated whole run 11 of
`bedfd25` with the same figures and the same ECO DEF), and `signoff run
signoff/rdo_eco.toml --release` on that checkout then gave SIGNOFF PASS with
31 checks passed, the record check included (33 minutes). `make eco-views`,
`make eco-views-check`, `make eco-abstract-pins` and `make eco-pin-orders`
then passed on that checkout: the views read back within 0.01 ns, the
abstract's pins and outline equal release 1.0's, and the pin tables written
from the ECO's DEF equal the committed ones. The commits after `499f00d` change documents and records only.

Its own targets, from whole run 12 unless a row says so:

| Target of release 1.2 | Bar | Result | |
|---|---|---|---|
| SIGNOFF PASS for `rdo_eco`, `rdo` still passing | pass | both pass, 30 and 29 checks | met |
| Every project check on both databases | pass | all pass (whole run 10 failed `eco_clock_tree` at 0.835 ns; fixed in `85d605f`) | met |
| Setup, slow corner, every mode | +0.10 ns | +0.116 ns | met |
| Hold, fast corner | +0.05 ns | +0.059 ns | met |
| Skew over all sinks, insertion delay | 0.50 ns, 2.70 ns | 0.486 ns, 2.656 ns | met |
| Worst supply segment | 0.38 of the LEF limit | 0.329 | met |
| Pins, layers, outline and taps as 1.0's | equal | [frozen] ports, pins, pin order and outline unchanged; abstract pins and outline equal to 1.0's (`make eco-abstract-pins`); pin tables regenerate unchanged (`make eco-pin-orders`) | met |
| [frozen] with the cells added, removed, resized, moved and nets rerouted | pass, reported | passes; 3,325 added, 0 removed, 91 resized, 32 moved, 8,087 nets rerouted, against 2,586 cells of the graft synthesized alone (+155 cells, +79 flip-flops for the patched RTL synthesized whole) | met |
| Sustained ingest, none and one bus disabled | 8,000 and 7,500 | 8,000 and 7,500 | met |
| Stall on 1.1, recovery on 1.2, and the other tests | fail on 1.1, pass on 1.2 | `silent` fails on the 1.1 RTL (every trigger refused from trigger 79 on) and passes on 1.2, as does `silent_two` (two stuck buses, then a third); all 12 runs pass | met |
| Mutants and coverage of the patched copy | as 1.1 | 26 of 30, 20 of 20; 99.8% and 99.1% | met |
| Model check of a lane whose disable changes any cycle | no error, under 5 minutes | 2 min 40 s, no error; its counterexample is test `disable_lag` | met |
| Release run, views and readback of the ECO | pass | release run SIGNOFF PASS, 31 checks with the record; `make eco-views`, `make eco-views-check` pass (24 figures within 0.01 ns) | met |

CI (`.ci/run` with an empty HOME) passed all 18 steps on a clean clone of
commit `7a5bc60` in 26 minutes, the patched copy's function checks (bench,
mutants, coverage) and its 8-bank bench (20 runs) included.

## Release 1.1

Release 1.1 is commit `5457dce`. On a clean checkout of it, `make signoff`
with `--record` gave SIGNOFF PASS (29 checks passed) and every project check
passed (whole run 9, which repeated whole run 8 on the same commit with the
same figures), and `signoff run signoff/rdo.toml --release` then gave SIGNOFF PASS with 30
checks passed, the record check included (34 minutes). Then `make views`, `make views-check` and
`make abstract-pins` passed on that checkout, and `make pin-orders` rewrote
the pin tables with every row unchanged. The kit's extra DRC rules
then ran on that layout alone and every deck passed with no marker. Against release 1.0 it gains 0.085 ns
of setup, 0.007 ns of hold, 0.096 ns of skew and 0.292 ns of insertion delay,
and the worst supply segment falls from 0.410 to 0.325 of the LEF limit. The
registers alone spread 0.354 ns against the release's own aim of 0.25 ns
(below). The commits after `5457dce` change documents and records only. CI (`.ci/run`
with an empty HOME) passed all 15 steps on a clean clone of commit `57e0918`
in 21 minutes, with the same slack figures as whole run 9.

## Release 1.0

Release 1.0 is commit `8cdb1ea`. On a clean checkout of it, `make signoff`
with `--record` gave SIGNOFF PASS (28 checks passed) and every project check
passed (whole run 5), and `signoff run signoff/rdo.toml --release` then gave
SIGNOFF PASS with 29 checks passed, the record check included. `make final`
on a clean checkout of it still builds the same routed block (104,894 placed
cells).

## What is closed and what is open

Closed: the specification and review table, the bank protocol model check,
the RTL at 16 banks (frozen), the testbench with its reference model, coverage
and mutants, constraints for the three modes, synthesis, floorplan, scan,
clock tree, routing with an ECO on extracted wires, fill cells and GDS at full
size, the clock skew over all sinks with the SRAM pins, the peak power window,
the supply rails' electromigration, the four-state check on the routed
netlist, the views for the chip with their readback, the pin order tables and
the integration notes; for release 1.1, the flow's parasitics matched to
sign-off's, the setup, hold, skew, insertion and supply targets, and the pins
and outline held to release 1.0's, and the kit's extra DRC rules on its
layout; for release 1.2, the specification of the column bus disable and its
review, the model check of a lane with the disable, the patched testbench with
its runs, mutants and coverage, the ECO's flow, its whole sign-off run with
every project check, its release run, views, readback and abstract pins, and
the review row of a second stuck bus (R37, test `silent_two`).

Open, and listed here rather than in `signoff/pending` because no limit
names them:
- Release 1.2's registers alone spread 0.379 ns at the slow corner (whole
  run 12), against release 1.1's aim of 0.25 ns (below); the kit's extra DRC
  rules were not run on the ECO's layout.
- Release 1.2 runs leave out words without a credit on a disabled bus, clears
  while triggers come and a clear of a silent bus other than at STATUS.IDLE;
  COL_OPEN is read in quiet states only. The reference model's bound on a
  reject's free was loosened where a reject stays open over 1,000 cycles
  (`runs/release_1_2.rst`, section Two and three stuck buses), so around a
  stall it predicts fewer refusals and acceptances than before. The ECO's model check
  reaches a forced close of at most one hit and proves liveness at one cell
  (`doc/specification.rst`, `doc/bank.rst`). A sender that lags a whole
  rotation of tags stores a held-back word in the new event; only the
  integration rule for clearing a bit prevents it.
- The ECO adds 3,325 cells for a change that synthesis writes in 155 cells and
  79 flip-flops, since the graft works at the 1.1 netlist's register
  boundary; the timing repair moved 32 sized-up 1.1 cells (listed in
  [frozen]), and the moved set changes whenever the ECO's inputs do
  (`eco/frozen_except.py` rewrites the list).
- The registers alone spread 0.354 ns at the slow corner and 0.283 ns at the
  fast one (whole run 9), against release 1.1's aim of 0.25 ns, after the
  attempts of `runs/clock_tree.rst` (zones, a tighter bound in the tree
  builder, gates moved to their registers, balance on the global routes, each
  SRAM on its read registers' tree). The cause is about 1% of the registers at
  each end: gated groups of SRAM read and output buffer registers arrive late,
  column port and bank lane registers early, and the tree builder's own trees
  spread 0.11 to 0.13 ns before routing and about 0.1 ns more after it. The
  locked skew limit (0.6 ns over all sinks) passes with 0.14 ns to spare.
- Metal density is not checked, as the block carries no fill
  (`doc/integration.rst`).
- Mutant survivors 13 and 21 are argued unobservable in the specification's
  Verification section, but neither the equivalence checker (no answer after
  8 and 18 minutes) nor the open tools (no answer in 3 hours and in 1.5 hours) proved
  them, and no test kills them. Survivor 30 changes only the order of hit
  words between buses, which the interface leaves free; survivor 16 is proved
  equal on a cut of the design.
- The supply via stacks would be over the limit if the LEF's cut density were
  read per square micron (0.544 at most in whole run 9, 1.061 in release 1.0);
  the project reads it per cut, as the kit's process specification does
  (`doc/floorplan.rst`).
- The layout tool's timer reads 0.04 to 0.08 ns less slack than sign-off on
  the same parasitics (`runs/parasitics.rst`), so the routed-wire step works
  with that much in hand.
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
check, the power report and the cause tables on their bad cases, and the X check on the RTL. Beside them it runs the function checks of the release 1.2
patched copy (`signoff/rdo_eco.toml --only lock,design,bench,mutants,coverage`)
and its 8-bank bench. The ECO's layout stage and every check on the ECO's
database run only in `make signoff` (CI would take about 42 minutes with
them). A project check fails CI unless `signoff/pending` lists its key.

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages, each redone only when its inputs' content changes |
| `make timing`, `make check`, `make image` | placed timing by unit, floorplan and scan targets, layout picture |
| `make floorplan-image` | the floorplan picture above, from the routed DEF |
| `make clock`, `make clock-final` | skew and insertion delay after the tree, and on the routed block |
| `make correlation`, `make correlation-bad` | the flow's extraction and wire estimates of a routed block against sign-off's parasitics, and its bad case |
| `make column-ports`, `make cell-classes` | the column port inputs at each stage, and placed cells by class of routed layouts |
| `make causes`, `make causes-bad` | the cells and power that layout repair adds, by cause (ties, repair steps, hold endpoints, diodes, clock levels, power by class and unit; `runs/causes_1_2.rst`), and its bad case |
| `make abstract-pins`, `make abstract-pins-bad` | the abstract's pins and outline against release 1.0's (`doc/pins/abstract_pins_1.0.txt`), and its bad case |
| `make early` | the sign-off command's early run on the placed DEF |
| `make signoff` | the whole sign-off run and the project's own checks of release 1.1, then of the ECO (80 minutes) |
| `make em`, `make scan-shift`, `make xcheck`, `make xcheck-final`, `make equivalence` | the project's own checks, also run by `make signoff` |
| `make bist-final`, `make pin-orders` | the bench's BIST runs on the routed netlist, and the pin order tables of the integration notes, checked against the interface |
| `make power-report REPORT_OUT=FOLDER` | IR drop, tap currents, EM by layer and a drop map from a sign-off run's folder |
| `make em-cases`, `make power-report-cases` | the EM check and the power report on their bad cases, each expected to fail |
| `make mutant-proofs`, `make mutant-pdrs` | equivalence of the surviving mutants with the RTL, on the equivalence checker and, where it gives no answer, on the open tools (`-bad` twins must fail) |
| `make bench`, `make bench8` | the testbench on the RTL, and on the 8-bank build |
| `make model` | the bank protocol model check (needs the Debian package rumur; outside CI) |
| `make views` | the block's views for the chip from `6_final.odb` into `build/rdo/views/`: GDS, abstract LEF, netlists with and without supplies, SPEF and Liberty at the slow, typical and fast corners, and each mode's SDC |
| `make views-check`, `make views-check-bad` | the readback of the views in OpenROAD against the netlists and the routed block's timing, and its bad cases |
| `make eco-sources`, `make eco-synth`, `make eco-graft` | the patched copies of `rtl/` and `tb/`, their synthesis, and the graft's modules synthesized alone |
| `make eco-route`, `make eco-fill`, `make eco-final` | the ECO on release 1.1's routed database, its fillers, and its final database and GDS in `build/eco` |
| `make eco-bench`, `make eco-bench8`, `make eco-model`, `make eco-model-bad` | the patched testbench, its 8-bank build, and the model check of a lane with the disable (with its broken lanes) |
| `make eco-clock-final`, `make eco-em`, `make eco-power-report`, `make eco-scan-shift`, `make eco-xcheck`, `make eco-xcheck-final`, `make eco-equivalence`, `make eco-bist-final`, `make eco-xcheck-bad` | the project's own checks on the ECO's database and patched copy |
| `make eco-views`, `make eco-views-check`, `make eco-abstract-pins`, `make eco-pin-orders` | the ECO's views, readback, abstract pins and pin tables |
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
- `runs/release_1_2.rst`: the ECO of release 1.2, its attempts, whole runs 10 to 12, its release run and views
