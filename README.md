# Meizhou-TME

Meizhou-TME is the receive tag-match engine of one 400G port of an HPC
NIC. It offloads MPI partitioned and persistent receives: a message's
first fragment is matched against the posted receives and bound to a
template, every later fragment is counted against its partition and
turned into a DMA write, and partitions are reported to the host
strictly in order. The block is flat, in ASAP7 at 850 MHz, with twelve
SRAM macros, sixteen scan chains, March C- memory BIST and an IEEE
1149.1 TAP. The NIC instantiates it twice.

![Routed tme, run r12](doc/images/tme_routed.png)

*Final database of run r12, made by `make picture-routed`
(flow/picture_shapes.py, flow/picture.py): standard cells in grey,
macros outlined, the three clock trees by root. The placed design by
unit is in doc/images/tme_placed.png.*

**Release 1.0 is not signed off.** Run r12 (runs/r12_release_run.rst)
built the layout in a clean clone and ran `make
signoff SIGNOFF_RECORD=--record`. The checkout was moved forward during
the run, as its record says, and the layout is that of commit
`e60cbe7`. Its verdict was `SIGNOFF FAIL`: 22 checks passed, routing,
drc, lvs and slack failed only on stale pending rows, the utilisation
goal failed (53.34% against 53.5%), and slew stayed open (21 pins over
0.32 ns at SS). With the pending list of commit `4f4a75f` the same
build was judged again: `SIGNOFF OPEN tme (not signed off): 27 passed;
open: electrical, goals`. Setup and hold now pass in
every mode and corner, and the router, the deck, LVS and the RTL
comparison are clean. The ECO stage is switched off (`TME_ECO = 0`),
because its route of the repair does not yet complete. The release
commit, the run and the release check are listed in section "Release
1.0".

## Targets and results

Each figure is from run r12 unless another run is named. Timing is from
the sign-off command, flat on the whole block, with extracted
parasitics and 5% OCV. Paths through the SRAMs rest on their
typical-only timing views with a derate, and the SRAM power on their
Liberty, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func, capture, bist | >= 0 at 1.176 ns | +2.93 ps, `u_post.posting_valid` to `u_post.list_entry[609]` | r12 |
| Setup at TT and FF, func | >= 0 | +181.8 ps, +236.2 ps | r12 |
| Setup, shift (SS, FF) | >= 0 | +258.8 ps, +590.2 ps | r12 |
| Hold, every mode (SS, TT, FF) | >= 0 | +18.9, +14.8, +6.2 ps | r12 |
| Clock skew, latency (clk, SS) | (command's limits) | 59.0 ps, 278.4 ps | r12 |
| Slew | <= 0.32 ns | open: 21 pins over at SS (worst 0.3624 ns), 4 at TT, 47 at FF | r12 |
| Static IR drop at the heavier load | <= 2.4% | 1.44% (9.1 mV) at the workload | r12 |
| Power, workload / BIST | heavier named | 62.33 mW / 61.06 mW, workload heavier | r12, `make power-pair` |
| Test loads (shift 100 MHz, capture 850 MHz) | below the mission load | 10.0 mW (0.21%), 49.7 mW (1.18%) weighted | r12, `make test-power` |
| DRC (flow's KLayout deck) | no violation beyond stock classes | 0 (71,893 markers of stock classes) | r12 |
| LVS (GDS traced to the database) | clean | pass | r12 |
| Router violations on the database | 0 | 0 | r12 |
| Antenna | no violation | N/A, the kit has no antenna rules | r12 |
| Final netlist against the RTL | equal | pass (8 of 25,320 points on 20,000 random cycles) | r12, `rtl` |
| Final netlist against the synthesized one | equal | pass | r12, `equiv` |
| Placed cells | about 48,000 | 56,313 (specification, section 17) | r12 |
| Synthesized cells | at most 144,000 | 54,241 | r12 |
| Utilization | 54% | 53.34%, goal 53.5 to 54.5 missed | r12 |
| Outline | 3:2, die at most 37,100 um2 | die 233.71 x 157.14 um (36,726 um2) | r12 |
| Hold buffers | (none) | 1,935, 1,640 on scan paths (5,706 with r09's margin) | r12, `make hold-report` |
| Scan shift, 16 chains | every chain shifts | pass, 16 chains of up to 479 flops; the cut chain fails alone | r12, `make scan-shift` |
| BIST on all twelve macros, planted fault | pass, right macro and address | pass on the synthesized and the final netlist | r12, `gatesim` |
| Gate-level bench | all runs pass | pass on both netlists | r12, `gatesim` |
| Four-state run | no control output unknown after reset | pass | r12, `make four-state` |
| Crossings | every crossing listed | pass | r12 |
| Coverage, mutants | 90%; 85% and 70% | pass; survivors 29 and 96 listed | r12 |
| cycles_per_fragment, eight templates | <= 1.0 | 1.000, 1.000 | bench `workload` |
| cycles_per_fragment_one_bank, cycles_per_bind | <= 2.0 | 1.992, 1.968 | bench |
| dma_latency_cycles, completion_latency_cycles | <= 5, <= 7 | 5, 7 | bench `latency` |
| Fragments with bursts of 32 misses | (1.0 for any stream) | 1.318; 1.0 holds up to 9 misses in a row | bench `workload` |

Setup and hold of r12 in ps, the same in func, capture and bist:

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func, capture, bist | SS | +2.9 | +18.9 |
| func, capture, bist | TT | +181.8 | +14.8 |
| func, capture, bist | FF | +236.2 | +6.2 |
| shift | SS | +258.8 | +18.9 |
| shift | TT | +483.6 | +14.8 |
| shift | FF | +590.2 | +6.2 |

## What is closed and what is open

Closed in r12, against r09: the route integrity failures (the ECO had
written its database after an extraction, which drops the router's
patches, runs/r10_route_integrity.rst), setup at SS (the posting unit's
paths and margins derived from the measured estimate gaps, runs/r11),
the RTL comparison (reserved DMA bits and constant bind fields as
constants, no FSM recoding), and the hold-buffer count.

Open, each in `signoff/pending` with its figure:

- Slew: 21 pins over 0.32 ns at SS, most on scan-enable and scan-out
  nets. The ECO repairs them, but its route of the repair stops with
  DRT-1231 where wires are kept, and a route of every wire lost 44 ps of
  setup, so the release takes the flow's own route.
- Utilisation 53.34% against the project's goal of 53.5%: the outline
  is frozen, and the derived hold margin removed about 3,800 hold
  buffers.
- Mutants 29 and 96 survive: neither changes an output that the
  specification defines.
- The design keeps one fragment per cycle only while no W consecutive
  fragments hold more than ceil(W/2) + 4 map-cache misses
  (doc/specification.rst, section 18.2).
- Not done: the scan chains were not stitched again by clock-tree leaf.
  The core's configuration handshake needs the two resets to overlap at
  power-up (doc/interface.rst, section 10).

The SRAMs are the kit's fakeram abstracts: their GDS cells are empty,
and their timing and power views are typical only, so paths through
them, the power and the drop are estimates.

## Release 1.0

Release 1.0 is commit `e60cbe7`, whose layout run r12 built and
judged; the commits after it change only the pending list, the
records, the chain description renewed from r12 and the documents.
Its figures are those above.

| Step | Command | Result |
|---|---|---|
| Layout and sign-off | `make signoff SIGNOFF_RECORD=--record` | `SIGNOFF FAIL`, 22 passed, on r09's pending rows; runs/signoff.csv written |
| Judged again with r12's pending list | `signoff run signoff/tme.toml` | `SIGNOFF OPEN`, 27 passed, open: electrical, goals |
| Release bars | `signoff run signoff/tme.toml --release` | `SIGNOFF FAIL tme (not signed off): 27 passed; failed: electrical, goals`, since the release bars allow nothing open |
| Scan shift through all sixteen chains of the final netlist | `make scan-shift` (in `make signoff`) | pass; 16 chains of up to 479 flops, 990 shift cycles; the cut chain fails alone |
| BIST on all twelve macros, planted fault | `gatesim` in `signoff run` | pass on the synthesized and the final netlist |
| Hand-off views | `make handoff-chains && make handoff` | all 15 views checked, 13 minutes at four threads |

CI (`.ci/run`) passed on clean clones of commits `3ed0a5e` and
`b48297a` with an empty home, in 26 and 25 minutes, with
`SIGNOFF_JOBS=4` while the release run shared the machine. The later
commits change only documents, records and the chain description.

To repeat the release run:

    git clone <repository> tme && cd tme
    mkdir -p /var/cache/tme-build && ln -s /var/cache/tme-build build
    make signoff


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
