# Meizhou-TME

Meizhou-TME is the receive tag-match engine of one 400G port of an HPC
NIC. It offloads MPI partitioned and persistent receives: a message's
first fragment is matched against the posted receives and bound to a
template, every later fragment is counted against its partition and
turned into a DMA write, and partitions are reported to the host
strictly in order. The block is flat, in ASAP7 at 850 MHz, with twelve
SRAM macros, sixteen scan chains, March C- memory BIST and an IEEE
1149.1 TAP. The NIC instantiates it twice.

![Routed tme, run r09](doc/images/tme_routed.png)

*Routed design of run r09 (commit `ee8391f`), made by `make
picture-routed` (flow/picture.py): macros in cyan, standard cells and
filler cells in green, M4 and M7.*

**The design is not signed off.** Run r09, one `make signoff` from a
clean checkout of commit `ee8391f`, rebuilt the level to GDS and ran
`signoff run signoff/tme.toml` in all four modes at the three corners,
then the project's own checks (the checkout was fast-forwarded to
`8cfb5d7`, with bench, pending and document changes only, a minute into
the sign-off step). Its verdict was `SIGNOFF FAIL`: 22 checks passed,
and setup
(-1.98 ps on 3 endpoints at SS), slew (2 pins), routing, DRC and LVS
failed, with the RTL comparison open. The routing, DRC and LVS failures
come from the detailed route of the new ECO stage; the route of the
flow's own stage was clean in r08 (runs/r09_release_run.rst). Every
miss is listed in `signoff/pending` with its figure. The same layout,
judged again with the configuration and pending list of commit
`a45f98f`, gave `SIGNOFF OPEN`: 23 checks passed, the record check
among them, and every failure stood under a pending row.

The RTL is frozen at commit `c2c68e2`, the last change to rtl/. From
here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Targets and results

Each figure names the run that made it. Timing is from the sign-off
command, flat on the whole block (the level has no partitions, so flat
timing is the command's own), with extracted parasitics and 5% OCV.
Paths through the SRAMs rest on their typical-only timing views with a
derate, and the SRAM power on their Liberty, so those figures are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func (capture, bist the same) | >= 0 at 1.176 ns | WNS -1.98 ps, TNS -3.4 ps, 3 of 17,140 endpoints | r09 |
| Setup at TT and FF, func | >= 0 | +160.9 ps, +223.2 ps | r09 |
| Setup, shift (SS, FF) | >= 0 | +207.1 ps, +615.0 ps | r09 |
| Hold, every mode (SS, TT, FF) | >= 0 | +13.9, +11.6, +11.3 ps | r09 |
| Clock skew, latency (clk, SS) | (command's limits) | 58.7 ps, 282.5 ps | r09 |
| Slew | <= 0.32 ns | 2 pins over, worst 0.3595 ns at SS | r09 |
| Static IR drop at the heavier load | <= 2.4% | 1.44% (9.1 mV) at the workload | r09 |
| Power, workload / BIST | heavier named | 62.27 mW / 61.17 mW (47.2 mW in the SRAMs), workload heavier | r09, `make power-pair` |
| DRC (flow's KLayout deck) | no violation beyond stock classes | 19,215 (V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3); 0 in r08 | r09, r08 |
| LVS (GDS traced to the database) | clean | 11 M2 wires missing from the GDS; pass in r08 | r09, r08 |
| Router violations on the database | 0 | 31,324 after the ECO; 0 in r08 | r09, r08 |
| Antenna | no violation | N/A, the kit has no antenna rules | r09 |
| Placed cells | about 48,000 | 60,283 (53,204 before the trees and hold repair) | r09 |
| Synthesized cells | at most 144,000 | 54,097 (48,828 logic cells) | r09 |
| Utilization | 54% | 54.48% (cells, taps and macros) | r09 |
| Outline | 3:2 | core 229.39 x 152.82 um, die 233.71 x 157.14 um | r09 |
| SLVT share | at most 28% | 9.72% of cells | r09, `make slvt-share` |
| Scan shift, 16 chains | every chain shifts | pass, chains of 478 to 479 flops, 2 lockup latches; the cut chain fails alone | r09, `make scan-shift` |
| Four-state run | no control output unknown after reset | pass | r09, `make four-state` |
| BIST on all twelve macros, planted fault | pass, right macro and address | pass on the synthesized and the final netlist | r09, `gatesim` |
| Gate-level bench | all runs pass | 12 runs from 4 starts on both netlists | r09, `gatesim` |
| Final netlist against the synthesized one | equal | pass | r09, `equiv` |
| Final netlist against the RTL | equal | open, see below | r09, `rtl` |
| Crossings | every crossing listed | 3,670, pass | r09 |
| Coverage | 90% lines and branches | 100% of 892 lines and 455 branches | r09 |
| Mutants caught | 85% and 70% | 29/30 and 19/20 | r09 |
| cycles_per_fragment | <= 1.0 | 1.000 | bench `workload` |
| cycles_per_fragment_one_bank | <= 2.0 | 1.992 | bench `one_bank` |
| cycles_per_bind | <= 2.0 | 1.968 | bench `binds` |
| dma_latency_cycles | <= 5 | 5 | bench `latency` |
| completion_latency_cycles | <= 7 | 7 | bench `latency` |
| Fragments with bursts of 32 misses | (1.0 for any stream) | 1.318, a stated limit | bench `workload` |

The timing of r09 in each mode and corner is given below, in ps. TNS
is the setup total over the missing endpoints; hold has no miss.

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS |
|---|---|---|---|---|
| func | SS | -2.0 | -3.4 | +13.9 |
| func | TT | +160.9 | 0 | +11.6 |
| func | FF | +223.2 | 0 | +11.3 |
| shift | SS | +207.1 | 0 | +13.9 |
| shift | TT | +470.2 | 0 | +11.6 |
| shift | FF | +615.0 | 0 | +11.3 |
| capture | SS | -2.0 | -3.4 | +13.9 |
| capture | TT | +160.9 | 0 | +11.6 |
| capture | FF | +223.2 | 0 | +11.3 |
| bist | SS | -2.0 | -3.4 | +13.9 |
| bist | TT | +160.9 | 0 | +11.6 |
| bist | FF | +223.2 | 0 | +11.3 |

The three missing endpoints are wildcard-list entries
(`u_post.list_entry`); the worst path starts at the read data of
`u_bucket1`.

## What is closed and what is open

Closed: the specification (doc/), the review table, the two Murphi
models (`make model`), the RTL (frozen), the bench with its reference
model, constraints for the four modes, the flow to GDS with scan, the
three clock trees and hold repair at both corners, the ECO stage, the
project's own checks and the hand-off views (`make handoff`, checked
on r08's final database).

CI (`.ci/run`) was run on clean clones of commits `7a33519` and
`a45f98f` with an empty home and passed both times, in 24 and 20
minutes, with `SIGNOFF_JOBS=4` while other runs shared the machine.

Open, each in `signoff/pending` with its figure:

- The ECO's detailed route leaves routing and deck violations, and 11
  short M2 wires that do not reach the GDS. The route of the flow's own
  stage (r08) had none, so the next run either routes the ECO's changes
  through that stage or finds what the ECO session leaves out.
- Setup at SS misses by 1.98 ps on 3 endpoints and slew by 2 pins,
  after the ECO (-31.7 ps before it). A larger setup margin in the ECO
  is the next step.
- The comparison of the final netlist with the RTL fails on the 31
  reserved DMA data bits, which synthesis makes constant while the RTL
  keeps them in registers, and on the map cache and egress DMA queue
  registers, which the comparison does not pair. The comparison with
  the synthesized netlist passes, as do all bench runs on both
  netlists.
- Mutants 29 and 96 survive: neither changes an output that the
  specification defines.
- The placed cell count is about 26% above the planned 48,000 with
  the wildcard list at its lowest accepted depth, and the design keeps
  one fragment per cycle only while bursts of map-cache misses fit its
  eight-entry completion queue (doc/specification.rst, section 5).
- The core's configuration handshake needs the two resets to overlap
  at power-up (doc/interface.rst, section 10), found by the four-state
  run.

The SRAMs are the kit's fakeram abstracts: their GDS cells are empty,
and their timing and power views are typical only, so paths through
them, the power and the drop are estimates.

## Tools

The project needs the machine's `signoff` command, which is its
sign-off; only `SIGNOFF PASS` is signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`),
jq and, for `make model`, rumur (Debian package `rumur`). Nothing is
copied from the kit into the repository. The kit has no antenna rules
and the flow no metal fill for ASAP7, so the layout carries filler
cells but no fill shapes.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: unit tests, bench, coverage and mutants, flow through placement, `signoff run --early`, the placed-database checks, floorplan and scan check. CI runs it through `.ci/run`. |
| `make signoff` | Rebuilds the level to GDS (synthesis, floorplan, placement, trees, global and detailed route, ECO with its route check, final, GDS), runs `signoff run signoff/tme.toml`, then the own checks; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
| `make own-checks` | Scan shift, four-state, SLVT share, power pair and test power, each with its fault run |
| `make test-power`, `make test-power-fault` | Power and static drop of scan shift, capture and a BIST window on the final netlist (doc/integration.rst, section 10) |
| `make handoff`, `make handoff-fault`, `make handoff-chains`, `make handoff-chains-check` | Hand-off views into build/handoff/ with their checks (doc/integration.rst, section 2); `HANDOFF_SOURCE` names another run's results |
| `make bench` | `signoff run signoff/tme.toml --only lock,design,bench` |
| `make synth floorplan place cts grt route final gds` | Flow stages; each saves its database under build/flow |
| `make hold-report`, `make route-check-fault` | Hold buffers by scan and functional paths; the ECO's route check on a database whose patches extraction has dropped, which must fail |
| `make cells-by-unit` | Cells and flops of each unit from a hierarchical synthesis (doc/cells_by_unit.txt) |
| `make early`, `make placed-checks`, `make check-floorplan` | Constraints and taps, then placement, macros, supplies, structure and crossings on the placed database; floorplan and scan targets |
| `make bumps` | Supply feed points of the bump pads, for the [power] table of signoff/implementation.toml |
| `make model`, `make model-counterexample` | Murphi models (outside CI) |
| `make picture`, `make picture-routed` | Placed design by unit and routed design with its clock trees; `PICTURE_RESULTS` names another run's results |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `tme` |
| tb/ | Bench, reference model, macro models |
| constraints/ | SDC for func, shift, capture and bist, and the flow's SDC |
| flow/ | ORFS settings, the project's Tcl hooks, ECO and hand-off scripts |
| handoff/ | Scan chain description of the final database and the TAP map |
| model/ | Murphi models |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, integration notes, review table |
| runs/ | Run table, records and the recorded sign-off figures |
| tests/cases/ | The project's own tests |
