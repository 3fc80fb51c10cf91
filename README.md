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

| Target | Limit | Release 1.5 (whole run 15, `d6476a4`) | Release 1.4 (whole run 14, `afbb68a`) |
|---|---|---|---|
| Sustained ingest | 8,000 hits a kcycle or more | 8,000, and 7,500 with one bus disabled | 8,000, and 7,500 with one bus disabled |
| Testbench on RTL and netlists | every run passes | 16 of 16 bench items, gate level 24 of 24; `make bench-clear` passes | 16 of 16 bench items, gate level 24 of 24 |
| BIST on the final netlist | passes | passes | passes |
| Coverage | 90% of lines and branches | 99.8% and 98.8% | 99.8% and 99.0% |
| Mutants caught | 85% of 30, 70% of the 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Bank protocol model check | no error, under 5 minutes | no error, 145 s at most | no error, 2 min at most |
| Setup, 6.25 ns, every mode, slow corner, 5% OCV | no negative slack, +0.10 ns since 1.1 | +0.245 ns | +0.157 ns |
| Hold, fast corner | no negative slack, +0.05 ns since 1.1 | +0.078 ns | +0.091 ns |
| Clock skew over all sinks | 0.6 ns, 0.50 ns since 1.1 | 0.464 ns | 0.467 ns |
| Clock insertion delay | 3.0 ns, 2.70 ns since 1.1 | 2.471 ns | 2.692 ns |
| Clock skew of the registers alone | 0.25 ns (aim of 1.1) | 0.307 ns, missed | 0.431 ns, missed |
| Outline | at most 5,470,000 um2, aspect 2.9 to 3.1 | 4028.64 x 1357.02 um, as in 1.0 | as in 1.0 |
| Static IR drop | 1.6% at peak, 2% at 1.25 times peak | 0.778%, 0.973% at 1.25 times | 0.794%, 0.993% at 1.25 times |
| Supply electromigration | 0.42 of the LEF's DC limit, 0.38 since 1.1 | 0.311 | 0.281 |
| Router, DRC, LVS, antennas | clean, and the kit's extra DRC rules | clean; extra rules not run | clean; extra rules not run |
| Equivalence of the final netlist with the RTL | proved | proved | proved |
| Scan | 16 chains within one flop, shift through each | 16 chains of 1,467, shift passes | 16 chains of 1,459, shift passes |
| Four-state check after reset | no unknown control output | passes on RTL and routed netlist | passes on RTL and routed netlist |
| Placed standard cells | at most 96,000 (goal), 190,000 locked | 94,673 | 94,763 |
| Power at peak, sustained window | at most 200 mW (goal) | 187.7 mW | 188.6 mW |
| Clock network power at peak | at most 41 mW (goal) | 36.0 mW | 36.7 mW |

## Release 1.5

Release 1.5 is commit `d6476a4`. It mends a hang of the column bus disable:
a bus whose bit was cleared while its forced closes still lagged the triggers
waited for words that the disable had dropped, so its tags stayed in use and
STATUS.IDLE never came. After a clear the lane now closes every tag issued
before it saw the clear and then takes words again (*Umbrine-RDO interface*,
section Column bus disable). The test `disable_clear` fails on release 1.4's
RTL and passes on this one in both builds (`make bench-clear`, `make
bench-clear-bad`), and the lane model shows the old lane failing and the new
one passing (`make model`, `make model-bad`). The testbench is locked, so the
test is a patch that make applies to a copy of it. Ports, pins, pin order,
layers, outline and supply taps are release 1.0's, so chip integration only
swaps the views. The layout gives `scan_en` a buffer tree at placement, and
the routed ECO can delay the clock of SRAM read capture registers and repair
the hold of column inputs. Whole run 15 (`make signoff` with `--record` on a
clean checkout of it) ends SIGNOFF PASS with `tb/pending` empty and every
project check passing, and every locked limit, release 1.1's bars and release
1.4's goals hold, so it is the release. `runs/release_1_5.rst` records the
cause, the change, every layout attempt and the runs.

## Open items

No locked limit or goal is open; these are listed here only.

- The kit's extra DRC rules have not finished on releases 1.2 to 1.5: the single deck needs about six hours of one core, and sign-off stopped it after 180 minutes on release 1.3 (`runs/release_1_4.rst`).
- The registers alone spread 0.307 ns in release 1.5 against the aim of 0.25 ns (`runs/release_1_1.rst`).
- Mutant survivors 13 and 21 are unproved and no test of the bench kills them; survivor 93 is caught only by the port comparison's SRAM pin check (*Umbrine-RDO specification*, section Verification; `runs/release_1_4.rst`).
- Sign-off's bench is the locked one, so the lane's flush after a clear is covered only by `make bench-clear`: sign-off's coverage misses its branch (`rtl/rdo_bank_lane.v`, the flush's hold), and its mutants are drawn without that test.
- The lane's free list ends stay on the free-running clock: gated, they fail in the sign-off simulator though the project's simulator matches release 1.3 (*Umbrine-RDO design review*, row R52).
- The port A write address gate costs 0.4 mW more than its flip-flops give back (`runs/release_1_4.rst`, section Attempts).
- Sign-off's RTL check rests 16 of 76,163 compare points (counter sums of the register file) on random cycles; the project's equivalence check proves them.
- Untested cases of the column bus disable: words without a credit on a disabled bus, a clear while triggers still come, and a clear of a silent bus other than at STATUS.IDLE (*Umbrine-RDO specification*, section Release 1.2 runs; *Umbrine-RDO bank*, section Model check).
- A sender that lags a whole rotation of tags relies on the integration rule for clearing a bit (*Umbrine-RDO integration notes*, section Column bus out of service).
- Via current is judged per cut; read per um2 the worst via is at 0.459 (*Umbrine-RDO floorplan*, section Power grid).
- The layout tool's timer reads 0.04 to 0.08 ns less slack than sign-off (`runs/parasitics.rst`).
- Metal density is not checked, as the block carries no fill (*Umbrine-RDO integration notes*, section Metal fill).
- The 8-bank build is tested but not laid out (`runs/real_bank.rst`).

## Releases

| Release | Commit | Build |
|---|---|---|
| 1.5 | `d6476a4` | `make final` |
| 1.4 | `afbb68a` | `make final` on a checkout of that commit |
| 1.3 | `765779c` | `make final` on a checkout of that commit |
| 1.2 | `499f00d` | `make eco-final` on a checkout of that commit |
| 1.1 | `5457dce` | `make final` on a checkout of that commit |
| 1.0 | `8cdb1ea` | `make final` on a checkout of that commit |

`doc/release_notes.rst` gives what each release changed, its runs and its
results, release 1.2's column of this table included.

## Use

`make final` builds the block from synthesis to GDS, each stage redone only
when its inputs' content changes, and `make views` the hand-off views.
`make signoff` is the whole sign-off run with the project's own checks, and
`make ci` the landing checks, which CI runs through `.ci/run`: sign-off's
function checks and the 8-bank bench beside the flow to GDS, then sign-off's
layout, netlist and timing checks and the project's own checks. A project
check fails CI unless `tb/pending` lists its key. The Makefile's comments
describe the other targets.

The project needs the installed `signoff` command, which is the project's
sign-off (only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts,
Verilator, Yosys, OpenROAD and KLayout. `tools/README.rst` gives the
synthesis, layout, simulation and equivalence tools, their versions and
their steps. The design documents are in `doc/`, and `runs/README.rst` lists
the layout runs and their records.

Figures are from the runs that each column names.
