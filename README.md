# Umbrine-RDO

Umbrine-RDO is the two-level trigger readout buffer in the digital periphery
of a tracker pixel chip, built as one flat block in IHP SG13G2 at 160 MHz. It
gives each first-level trigger one of 64 tags and broadcasts it to the pixel
matrix, stores the hits that 16 credit-based column buses return in 16 banks
of linked lists (one two-port 256x32 SRAM each, with four 64x64 tag stores),
and on the second-level decision sends the event as a frame on a 32-bit
valid/ready stream or frees it unread. Control and memory BIST are on APB.

![Floorplan of the routed block](runs/floorplan_small.png)

The control column lies at the west end, and each of the four quads has its
SRAM column (four bank stores and a tag store) at its east side.

## Targets and results

| Target | Limit | Release 1.3 (whole run 13, `765779c`) | Release 1.2 (whole run 12, `499f00d`) |
|---|---|---|---|
| Sustained ingest | 8,000 hits a kcycle or more | 8,000, and 7,500 with one bus disabled | 8,000, and 7,500 with one bus disabled |
| Testbench on RTL and netlists | every run passes | 16 of 16 bench items (12 runs), gate level 24 of 24 | 12 of 12 runs, gate level 24 of 24, 8-bank bench 20 of 20 (local build) |
| BIST on the final netlist | passes | passes (gatesim, `make bist-final`) | passes |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | 99.8% of lines, 99.1% of branches |
| Mutants caught | 85% of 30, 70% of the 20 in control | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 |
| Bank protocol model check | no error, under 5 minutes | RTL as in 1.2; not rerun | no error, 2 min 40 s (outside the whole run) |
| Setup, core clock 6.25 ns, every mode, slow corner, 5% OCV | no negative slack, +0.10 ns since 1.1 | +0.126 ns | +0.116 ns |
| Hold, fast corner | no negative slack, +0.05 ns since 1.1 | +0.084 ns | +0.059 ns |
| Clock skew over all sinks | 0.6 ns, 0.50 ns since 1.1 | 0.476 ns slow, 0.291 ns fast | 0.486 ns slow, 0.367 ns fast |
| Clock insertion delay | 3.0 ns, 2.70 ns since 1.1 | 2.510 ns slow, 1.201 ns fast | 2.656 ns slow |
| Clock skew of the registers alone | 0.25 ns (aim of 1.1) | 0.361 ns slow, missed | 0.379 ns slow, missed (1.1 missed it too) |
| Outline | die at most 5,470,000 um2, aspect 2.9 to 3.1 | 4028.64 x 1357.02 um (5,466,945 um2), as in 1.0 | 4028.64 x 1357.02 um (5,466,945 um2), aspect 2.969 |
| Utilization | 62% at the start | 2,275,709 um2 of cells after routing (74.6%) | 2,354,170 um2 of cells after routing |
| Static IR drop | 1.6% at peak, 2% at 1.25 times peak | 0.842% (VSS), 1.052% at 1.25 times | 0.89% (VSS), 1.115% at 1.25 times |
| Supply electromigration, rails included | 0.42 of the LEF's DC limit, 0.38 since 1.1 | 0.346 (a VDD Metal1 rail) | 0.329 (a VSS Metal1 rail) |
| Router, DRC, LVS, antennas, the kit's extra DRC rules | clean | router 0, DRC (main rules), LVS and antennas pass; of the extra rules, the well, front-end and back-end decks found no marker, and the last was killed for memory | clean; of the extra rules, the well, front-end and back-end decks found no marker, and the rest was stopped by a full disk after 2.5 h |
| Equivalence of the final netlist with the RTL | proved | proved (sign-off's equiv and rtl, `make equivalence`) | proved |
| Scan | 16 chains within one flop, shift through every chain | 16 chains of 1,459, shift passes | 16 chains of 1,459, shift passes |
| Four-state check after reset | no unknown control output | passes on the RTL and the routed netlist | passes on the RTL and the routed netlist |
| Size | about 95,000 placed cells (locked bound 190,000) | 95,690 placed, 70,209 synthesized | 105,562 placed (1.1's 102,237 and 3,325 added), 70,209 synthesized |
| Placed standard cells (`make cell-classes`) | at most 96,000 (new in 1.3) | 95,690, met | 105,562 (`make cell-classes` on whole run 12's DEF) |
| Power at peak, sustained window | at most 208 mW (new in 1.3) | 208.7 mW, missed by 0.7 mW (open in `tb/pending`) | 216.8 mW |
| Clock network power at peak | at most 41 mW (new in 1.3) | 37.8 mW, met | 43.9 mW (sign-off's `clock_power_mw`, clock gates included) |

## Open items

The power goal of release 1.3 is open in `tb/pending`. No locked limit names
the others, so they are listed here only.

- Release 1.3's peak power is 208.7 mW against its goal of 208 mW, after nine trials of the layout; the rest lies in the SRAM accesses and register clock pins that the RTL sets (`runs/release_1_3.rst`, section The power goal). It is open in `tb/pending`, so whole run 13 ends SIGNOFF OPEN.
- The registers alone spread 0.361 ns at the slow corner in release 1.3 (0.379 ns in 1.2) against the aim of 0.25 ns (`runs/release_1_1.rst`, section The registers-alone target).
- Mutant survivors 13 and 21 are unproved and no test kills them (*Umbrine-RDO specification*, section Verification).
- No run of the column bus disable sends words without a credit on a disabled bus, clears a bit while triggers come or clears a silent bus other than at STATUS.IDLE (*Umbrine-RDO specification*, section Release 1.2 runs).
- The reference model predicts less around a reject that stays open over 1,000 cycles (`runs/release_1_2.rst`, section Two and three stuck buses).
- The model check of a disabled lane reaches a forced close of one hit and proves liveness at one cell (*Umbrine-RDO bank*, section Model check).
- A sender that lags a whole rotation of tags stores its held-back word in the new event, and only the integration rule for clearing a bit prevents it (*Umbrine-RDO integration notes*, section Column bus out of service).
- Via current is judged per cut. Read per um2 of cut, the worst via would be at 0.466 in release 1.3 (0.556 in release 1.2) (*Umbrine-RDO floorplan*, section Power grid).
- The layout tool's timer reads 0.04 to 0.08 ns less slack than sign-off (`runs/parasitics.rst`); in release 1.3 it read +0.09 ns of setup where sign-off reads +0.126 ns.
- Metal density is not checked, because the block carries no fill (*Umbrine-RDO integration notes*, section Metal fill).
- The kit's extra DRC rules did not finish on release 1.2's layout: the well, front-end and back-end decks found no marker, and the last deck was stopped after 2.5 h when the disk filled (`runs/release_1_3.rst`, section Not done).
- The 8-bank build is tested but not laid out, as its quads are narrower than the tag store (`runs/real_bank.rst`).

## Releases

| Release | Commit | Build |
|---|---|---|
| 1.3 | `765779c` | `make final` |
| 1.2 | `499f00d` | `make eco-final` on a checkout of that commit |
| 1.1 | `5457dce` | `make final` on a checkout of that commit |
| 1.0 | `8cdb1ea` | `make final` on a checkout of that commit |

Release 1.3 is commit `765779c`: release 1.2's function in a new layout
with release 1.0's ports, pins, pin order, layers, outline and supply taps,
95,690 placed cells and 208.7 mW at peak (105,562 and 216.8 mW in release
1.2). Whole run 13 (`make signoff` with `--record` on a clean checkout of
it) ends SIGNOFF OPEN with only the power goal open and every project check
passing, and the release run on the same checkout passes every check but that
goal (`SIGNOFF FAIL rdo: 29 passed; failed: goals`). Every locked limit and
release 1.1's bars hold, and it has fewer cells and less power than release
1.2, so it is the release; the power goal of 208 mW and the kit's extra DRC
rules, whose last deck did not finish, stay open. `runs/release_1_3.rst`
records the runs.

Release 1.2 added the column bus disable as a functional ECO on release
1.1's routed database. From release 1.3 on, the column bus disable is part of
`rtl/` and `tb/`. The ECO's patches, its `eco/` folder, its sign-off
configuration and its make targets are no longer on the main line, and
releases 1.1 and 1.2 build from their own commits: on empty build folders,
`make final` at `5457dce` rebuilt release 1.1's DEF with the checksum that its
pin tables name (SHA-256 `b7c0bfb5cb13`), and `make eco-final` at `499f00d`
rebuilt release 1.2's ECO DEF equal byte for byte to whole run 12's (MD5
`23fd0c0f0384`). `doc/release_notes.rst`
gives what each release changed, its runs and its results.

## Use

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages, each redone only when its inputs' content changes |
| `make timing`, `check`, `image` | placed timing by unit, floorplan and scan targets, layout picture |
| `make floorplan-image` | the floorplan picture above, from the routed DEF |
| `make clock`, `clock-final` | skew and insertion delay after the tree, and on the routed block |
| `make correlation`, `correlation-bad` | the flow's parasitics against sign-off's, and its bad case |
| `make column-ports`, `cell-classes` | the column port inputs at each stage, and placed cells by class |
| `make causes`, `causes-bad` | added cells and peak power by cause (ties, repair steps, hold endpoints, diodes, clock levels, power classes), and its bad case |
| `make abstract-pins`, `abstract-pins-bad` | the abstract's pins and outline against release 1.0's, and its bad case |
| `make early` | sign-off's early run on the placed DEF |
| `make signoff` | the whole sign-off run from the sources, with the project's own checks |
| `make em`, `scan-shift`, `xcheck`, `xcheck-final`, `equivalence` | the project's own checks, also run by `make signoff` |
| `make bist-final`, `pin-orders` | BIST on the routed netlist, and the pin order tables |
| `make power-report REPORT_OUT=FOLDER` | IR drop, tap currents, EM by layer and a drop map of a sign-off run |
| `make em-cases`, `power-report-cases` | the EM check and the power report on their bad cases |
| `make mutant-proofs`, `mutant-pdrs` | proofs of the surviving mutants against the RTL |
| `make bench`, `bench8` | the testbench on the RTL, and on the 8-bank build |
| `make model`, `model-bad` | the bank protocol and column bus disable model checks, and the disable model's broken lanes (need rumur, outside CI) |
| `make views`, `views-check`, `views-check-bad` | the views for the chip, their readback, and its bad cases |
| `make ci` | all landing checks |

The test command, which CI runs through `.ci/run`, is `make ci`. It runs
sign-off's function checks (`--only lock,design,bench,mutants,coverage`) and
the 8-bank bench beside the flow to GDS at full size, then sign-off's layout,
netlist and timing checks and the project's own checks on the routed block. A
project check fails CI unless `tb/pending` lists its key.

The project needs the installed `signoff` command, which is the project's
sign-off (only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts,
Verilator, Yosys, OpenROAD and KLayout. `tools/README.rst` gives the
synthesis, layout, simulation and equivalence tools, their versions and
their steps. Build results go to `build/`. The design documents are in
`doc/`, and `runs/README.rst` lists the layout runs and their records.

Figures are from the runs that each column names.
