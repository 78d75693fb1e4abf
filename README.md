# Meizhou-TME

Meizhou-TME is the receive tag-match engine of one 400G port of an HPC
NIC. It offloads MPI partitioned and persistent receives: a message's
first fragment is matched against the posted receives and bound to a
template, every later fragment is counted against its partition and
turned into a DMA write, and partitions are reported to the host
strictly in order. The block is flat, in ASAP7 at 850 MHz, with twelve
SRAM macros, sixteen scan chains, March C- memory BIST and an IEEE
1149.1 TAP. The NIC instantiates it twice.

![Routed tme, run r13](doc/images/tme_routed.png)

*Final database of run r13, made by `make picture-routed`
(flow/picture_shapes.py, flow/picture.py): standard cells in grey,
macros outlined, the three clock trees by root. The placed design by
unit is in doc/images/tme_placed.png.*

**Release 1.0 is signed off.** Run r14 (runs/r14_release_run.rst)
cloned commit `a5dff86` into an empty build folder and ran `make
signoff SIGNOFF_RECORD=--record` once, with nothing changed during the
run: `SIGNOFF PASS tme: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, and every own check passed. On the
same build, `signoff run signoff/tme.toml --release` gave
`SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Setup, hold and slew pass in every mode and corner,
and the router, the deck, LVS and the RTL comparison are clean. The
pending list holds only the project's own rows (the throughput
condition for bursts of misses, two surviving mutants). r14 built the
same layout as r13, whose databases gave the pictures above.

## Targets and results

Each figure is from run r14 (runs/r14_release_run.rst) unless another
run is named. Timing is from the sign-off command, flat on the whole
block, with extracted parasitics and 5% OCV. Paths through the SRAMs
rest on their typical-only timing views with a derate, and the SRAM
power on their Liberty, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func, capture, bist | >= 0 at 1.176 ns | +15.9 ps, `u_counter3.u_macro` to `u_counter2.u_macro` (through typical-only SRAM views) | r14 |
| Setup at TT and FF, func | >= 0 | +180.6 ps, +236.7 ps | r14 |
| Setup, shift (SS, FF) | >= 0 | +286.2 ps, +651.2 ps | r14 |
| Hold, every mode (SS, TT, FF) | >= 0 | +6.8, +3.3, +3.8 ps, `scan_in[9]` to `u_bind.event_held[26]` | r14 |
| Clock skew, latency (clk, SS) | (command's limits) | 61.3 ps, 281.1 ps | r14 |
| Slew and capacitance | <= 0.32 ns | no pin over, every mode and corner | r14 |
| Static IR drop at the heavier load | <= 2.4% | 1.57% (9.9 mV) at the workload | r14 |
| Power, workload / BIST | heavier named | 62.36 mW / 61.12 mW, workload heavier | r14, `make power-pair` |
| Test loads (shift 100 MHz, capture 850 MHz) | against the heavier mission load, tester limits where heavier | shift 10.2 mW, 0.24%; capture 60.5 mW, 1.61% weighted, a larger drop than the workload's 1.48% but inside the 2.4% share (doc/integration.rst, section 10.2) | r14, `make test-power` |
| DRC (flow's KLayout deck) | no violation beyond stock classes | 0 (74,384 markers of stock classes) | r14 |
| LVS (GDS traced to the database) | clean | pass | r14 |
| Router violations on the database | 0 | 0 | r14 |
| Antenna | no violation | N/A, the kit has no antenna rules | r14 |
| Final netlist against the RTL | equal | pass (8 of 25,320 points on 20,000 random cycles) | r14, `rtl` |
| Final netlist against the synthesized one | equal | pass | r14, `equiv` |
| Placed cells | about 48,000 | 56,470 (specification, section 17) | r14 |
| Synthesized cells | at most 144,000 | 54,241 | r14 |
| Utilization | 54% | 53.80% (goal 53.5 to 54.5) | r14 |
| Outline | 3:2, die at most 37,100 um2 | die 232.09 x 157.14 um (36,471 um2), core 1.4905:1 | r14 |
| Hold buffers | (none) | 1,872, 1,592 on scan paths (1,935 in r12, 5,706 with r09's margin) | r14, `make hold-report` |
| Scan shift, 16 chains | every chain shifts | pass, 16 chains of up to 479 flops, 990 shift cycles; the cut chain fails alone | r14, `make scan-shift` |
| BIST on all twelve macros, planted fault | pass, right macro and address | pass on the synthesized and the final netlist | r14, `gatesim` |
| Gate-level bench | all runs pass | pass on both netlists | r14, `gatesim` |
| Four-state run | no control output unknown after reset | pass | r14, `make four-state` |
| Crossings | every crossing listed | pass | r14 |
| Coverage, mutants | 90%; 85% and 70% | pass; survivors 29 and 96 listed | r14 |
| cycles_per_fragment, eight templates | <= 1.0 | 1.000, 1.000 | bench `workload` |
| cycles_per_fragment_one_bank, cycles_per_bind | <= 2.0 | 1.992, 1.968 | bench |
| dma_latency_cycles, completion_latency_cycles | <= 5, <= 7 | 5, 7 | bench `latency` |
| Fragments with bursts of 32 misses | (1.0 for any stream) | 1.318; 1.0 holds up to 9 misses in a row | bench `workload` |

Setup and hold of r14 in ps, the same in func, capture and bist:

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func, capture, bist | SS | +15.9 | +6.8 |
| func, capture, bist | TT | +180.6 | +3.3 |
| func, capture, bist | FF | +236.7 | +3.8 |
| shift | SS | +286.2 | +6.8 |
| shift | TT | +521.0 | +3.3 |
| shift | FF | +651.2 | +3.8 |

## What is closed and what is open

Closed in r13 and r14, against r12: slew, at its cause (the scan-out
buffers stand at their ports, and every repair_design aims 30% under
the limit, from the 1.41 times that r12's extracted slew reached over
its estimate), and utilisation (the core 30 sites narrower, 53.80%).
Closed in r12, against r09: the route integrity failures (the ECO had
written its database after an extraction, which drops the router's
patches, runs/r10_route_integrity.rst), setup at SS (the posting unit's
paths and margins derived from the measured estimate gaps, runs/r11),
the RTL comparison (reserved DMA bits and constant bind fields as
constants, no FSM recoding), and the hold-buffer count.

Open or not done:

- The ECO stage is off (`TME_ECO = 0` in flow/flow.mk). Its route of
  the changed nets ran 28 minutes on r12's database and stopped on a
  pin without access point on an untouched net (DRT-1231); the flow
  can add such nets session by session, but each session costs as much
  again (runs/r13_slew_and_outline.rst). The sign-off route is the
  flow's own, carried by the global route's margins.
- Hold is met with little margin: +3.3 ps at TT, on a scan input path.
- Mutants 29 and 96 survive: neither changes an output that the
  specification defines (`signoff/pending`).
- The design keeps one fragment per cycle only while no W consecutive
  fragments hold more than ceil(W/2) + 4 map-cache misses
  (doc/specification.rst, section 18.2; `signoff/pending`).
- Not done: the scan chains were not stitched again by clock-tree leaf.
  The core's configuration handshake needs the two resets to overlap at
  power-up (doc/interface.rst, section 10).

The SRAMs are the kit's fakeram abstracts: their GDS cells are empty,
and their timing and power views are typical only, so paths through
them, the power and the drop are estimates.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout is that of commit
`a5dff86`, which run r14 built and judged; the commits after it change
only documents, records, comments, the chain description renewed from
the same layout, and runs/signoff.csv written by r14. Its figures are
those above.

| Step | Command | Result |
|---|---|---|
| Layout and sign-off, clean checkout of `a5dff86` | `make signoff SIGNOFF_RECORD=--record` | `SIGNOFF PASS tme: 28 passed`; own checks passed; runs/signoff.csv written; 84 minutes to GDS, 16.5 minutes of sign-off, 30 minutes of own checks |
| Release bars | `signoff run signoff/tme.toml --release` | `SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| Scan shift through all sixteen chains of the final netlist | `make scan-shift` (in `make signoff`) | pass; 16 chains of up to 479 flops, 990 shift cycles; the cut chain fails alone |
| BIST on all twelve macros, planted fault | `gatesim` in `signoff run` | pass on the synthesized and the final netlist |
| Hand-off views | `make handoff HANDOFF_SOURCE=<r14 results>` | all 15 views checked (119 checks), 14 minutes at four threads |
| Route check on extracted data | `make route-check-fault` (r13, same layout) | 526,319 markers confirmed, as it must |

CI (`.ci/run`) passed on a clean clone of commit `8203756` with an
empty home, in 24 minutes, with `SIGNOFF_JOBS=4` while r14 shared the
machine. The commits after it change only documents, records, the
chain description and runs/signoff.csv; the CI run of the release
commit is recorded in runs/r14_release_run.rst.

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
| `make signoff` | Rebuilds the level to GDS (synthesis, floorplan, placement, trees, global and detailed route, final, GDS; the ECO stage with its route check only with `TME_ECO=1`), runs `signoff run signoff/tme.toml`, then the own checks; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
| `make own-checks` | Scan shift, four-state, SLVT share, power pair and test power, each with its fault run |
| `make test-power`, `make test-power-fault` | Power and static drop of scan shift, capture and a BIST window on the final netlist (doc/integration.rst, section 10) |
| `make handoff`, `make handoff-fault`, `make handoff-chains`, `make handoff-chains-check` | Hand-off views into build/handoff/ with their checks (doc/integration.rst, section 2); `HANDOFF_SOURCE` names another run's results |
| `make bench` | `signoff run signoff/tme.toml --only lock,design,bench` |
| `make synth floorplan place cts grt route final gds` | Flow stages; each saves its database under build/flow |
| `make hold-report`, `make route-check-fault` | Hold buffers by scan and functional paths; the route check on the routed database after an extraction has dropped its patches, which must find markers |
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
