# Umbrine-RDO

Umbrine-RDO is the two-level trigger readout buffer in the digital periphery
of a tracker pixel chip, built as one flat block in IHP SG13G2 at 160 MHz. It
gives each first-level trigger one of 64 tags and broadcasts it to the pixel
matrix, stores the hits that 16 credit-based column buses return in 16 banks
of linked lists (one two-port 256x32 SRAM each, with four 64x64 tag stores),
and on the second-level decision sends the event as a frame on a 32-bit
valid/ready stream or frees it unread. Control and memory BIST are on APB.

![Placed block](runs/layout_place.png)

The block is not signed off. It has been placed at full size, and the clock
tree, routing and the whole sign-off run are still to come.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingest | 8,000 hits a kcycle or more | 8,000 | bench `test=workload`, commit 9a1234e |
| Testbench on RTL | every run passes | 12 of 12 | `make bench`, commit 9a1234e |
| Bank protocol model check | no error, under 5 minutes | no error, 3 min 21 s | `make model`, commit 9a1234e |
| Core clock, slow corner, 5% OCV | 6.25 ns | WNS +0.121 ns, TNS 0, at placement with ideal clocks | `runs/real_bank.rst` |
| Size | about 95,000 placed cells (locked bound 190,000) | 86,527 placed, 69,812 synthesized | `runs/real_bank.rst` |
| Outline | 3:1, 62% starting utilization | 4,015 x 1,342 um core, 61.8% before scan swap | `runs/first_rtl.rst` |
| Clock skew and insertion delay | 0.6 ns and 3.0 ns | not measured yet | |
| Hold, slow and fast corners | no violation | not measured yet (no clock tree) | |
| Static IR drop at peak power | 1.6% | not measured yet | |
| Supply electromigration | 0.42 of the LEF's DC limit | not measured yet | |
| Scan | 16 balanced chains | 16 chains of 1,454 to 1,455 flops, one lockup latch; shift not simulated yet | `runs/real_bank.rst` |
| DRC, LVS, antennas | clean | not run yet | |
| BIST on the final netlist | passes | not run yet (passes on RTL) | bench `test=bist` |
| Mutants caught | 85% of 30, 70% of 20 in control | 70% of 30 (pending), control passes | `signoff run --only mutants`, commit f58d1e5 |
| Constraints, every mode | sign-off's early run | lock, sdc, constrained, exceptions pass | `make early` on the stitched placement |

## What is closed and what is open

Closed: the interface and unit specification, the design review table, the
model check of the bank's list protocol, the full RTL at 16 banks (the 8-bank build also passes the bench), the
self-checking testbench with its reference model (all twelve runs pass on the
RTL), constraints for the three modes, synthesis and placement at full size
with timing met at the slow corner, scan chains stitched, and the early run of
the sign-off command passing on the placed design.

Open: the mutant score (21 of 30 caught, survivors listed in `signoff/pending`), the scan shift simulation, the clock tree, routing, GDS, the whole
sign-off run and its pending list, coverage, gate-level simulation, IR drop and
electromigration at peak power, and RTL freeze. The 8-bank build is tested by
`make bench8` but not laid out. Open items stand in `signoff/pending`.

## Use

The test command, which CI runs, is `make ci`. It runs the sign-off command's
function checks (`signoff run signoff/rdo.toml --only lock,design,bench,mutants`),
the 8-bank bench, and the flow at full size through placement with the
floorplan check and the sign-off command's early run on the placed DEF.

| Target | Does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when its inputs' content changes |
| `make timing`, `make check`, `make image` | placed timing by unit, floorplan and scan targets, layout picture |
| `make early` | the sign-off command's early run on the placed DEF |
| `make bench`, `make bench8` | the testbench on the RTL, and on the 8-bank build |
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
