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
unit is in doc/images/tme_placed.png. Revision 1.1 differs from this
layout by 11 cells and the wires of 58 nets.*

**Releases 1.0 and 1.1 are signed off.** Run r17
(runs/r17_release_1_1_mended.rst) ran one `make signoff SIGNOFF_RECORD=--record`
in the clone of r16, whose 1.0 stages had been built there from a clean
checkout of `b2ab891` (the commits since change no input of those
stages, and the databases have r14's checksums), at commit `96498bf`.
Revision 1.0 gave `SIGNOFF PASS tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`.
Revision 1.1, built by the ECO stage on the 1.0 final database
(doc/specification.rst, section 20), gave `SIGNOFF PASS tme_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`.
Every own check passed on both final netlists, and `signoff run
--release` gave `SIGNOFF PASS tme: 29 passed` and `SIGNOFF PASS tme_eco1: 30 passed`. The corner-spacing markers that left 1.1 open in r16 are
mended by the ECO stage (26 markers to 0, section 20.5 of the
specification).

## Targets and results

Each figure is from run r17 (runs/r17_release_1_1_mended.rst). The 1.0
column holds the signed-off layout of r14, which r16 built again with
the same checksums and r17 signed off again with the same figures. Timing is from the sign-off
command, flat on the whole block, with extracted parasitics and 5% OCV.
Paths through the SRAMs rest on their typical-only timing views with a
derate, and the SRAM power on their Liberty, so those figures are
estimates.

| Target | Specification | Release 1.1 (ECO) | Release 1.0 |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |
| Setup at SS, func, capture, bist | >= 0 at 1.176 ns | +11.95 ps, `u_counter3.u_macro` to `u_counter2.u_macro` (through typical-only SRAM views) | +15.9 ps, same path |
| Setup at TT and FF, func | >= 0 | +181.1 ps, +236.9 ps | +180.6 ps, +236.7 ps |
| Setup, shift (SS, FF) | >= 0 | +286.2 ps, +651.2 ps | +286.2 ps, +651.2 ps |
| Hold, every mode (SS, TT, FF) | >= 0 | +6.6, +3.8, +3.9 ps, `scan_in[9]` to `u_bind.event_held[26]` | +6.8, +3.3, +3.8 ps, same path |
| Clock skew, latency (clk, SS) | (command's limits) | 61.4 ps, 281.2 ps | 61.3 ps, 281.1 ps |
| Slew and capacitance | <= 0.32 ns | no pin over, every mode and corner | no pin over |
| Static IR drop at the heavier load | <= 2.4% | 1.57% (9.9 mV) at the workload | 1.57% (9.9 mV) |
| Power, workload / BIST | heavier named | 62.36 mW / 61.12 mW, workload heavier | 62.36 mW / 61.12 mW |
| Test loads (shift 100 MHz, capture 850 MHz) | against the heavier mission load, tester limits where heavier | shift 10.2 mW, 0.24%; capture 60.5 mW, 1.61%, as in 1.0 | shift 10.2 mW, 0.24%; capture 60.5 mW, 1.61% (doc/integration.rst, section 10.2) |
| DRC (flow's KLayout deck) | no violation beyond stock classes | 0 (74,395 markers of stock classes) | 0 (74,384 markers of stock classes) |
| Router's checker on the database | 0 | 0 | 0 |
| LVS (GDS traced to the database) | clean | pass | pass |
| Antenna | no violation | N/A, the kit has no antenna rules | N/A |
| Final netlist against the RTL | equal | pass, against the 1.1 RTL | pass |
| Final netlist against the synthesized one | equal | pass, against the resynthesized 1.1 netlist | pass |
| Frozen from the 1.0 database | ports, pins, pin order, outline, clock tree, placement | pass; 11 cells added, 9 removed (the listed gates of the old cones), 0 moved or resized, 67 nets rerouted, each within its goal | (start) |
| ECO stage, `make eco-gds` | (none) | about 23 minutes at eight threads from the 1.0 database to GDS (synthesis, 1.5 min, from r16) | (none) |
| Placed cells | about 48,000 | 56,472 | 56,470 |
| Synthesized cells | at most 144,000 | 54,354 | 54,241 |
| Utilization | 54% | 53.80% (goal 53.5 to 54.5) | 53.80% |
| Outline | 3:2, die at most 37,100 um2 | die 232.09 x 157.14 um (36,471 um2), core 1.4905:1 | the same |
| Scan shift, 16 chains | every chain shifts | pass, 16 chains of up to 479 flops; the cut chain fails alone | pass, 16 chains of up to 479 flops; the cut chain fails alone |
| BIST on all twelve macros, planted fault | pass, right macro and address | pass on both netlists | pass |
| Gate-level bench | all runs pass | pass on both netlists | pass |
| Four-state run | no control output unknown after reset | pass | pass |
| Crossings | every crossing listed | pass | pass |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 96.7% and 95.0%, survivors 29 and 96 | the same |
| cycles_per_fragment, eight templates | <= 1.0 | 1.000, 1.000 | 1.000, 1.000 |
| cycles_per_fragment_one_bank, cycles_per_bind | <= 2.0 | 1.992, 1.968 | 1.992, 1.968 |
| dma_latency_cycles, completion_latency_cycles | <= 5, <= 7 | 5, 7 | 5, 7 |
| Fragments with bursts of 32 misses | (1.0 for any stream) | 1.318; 1.0 holds up to 9 misses in a row | 1.318 |
| IDCODE | 0x2A7E0001 in 1.1 | 0x2A7E0001 (bench, TAP map check) | 0x1A7E0001 |

## What is closed and what is open

Closed for release 1.1: the ECO stage and its sign-off. 1.0's timing
ECO ran the router over the whole block and stopped on pins without
access point on nets it had not touched (DRT-1231). The stage of 1.1
holds every untouched net as special metal, with its patch rectangles,
so the router sees only the 36 changed nets and 22 held nets over new
pins (6 minutes). The router does not hold corner spacing against
special metal; the stage's checker finds those markers in the sign-off's
tilings and `flow/eco_corner_fix.py` lengthens each routed shape to run
beside the held one (r17: 26 patches, then 0 markers; runs r15 to r17).

Closed for release 1.0 in r13 and r14: slew, at its cause, and
utilisation; in r12, the route integrity failures, setup at SS, the
RTL comparison and the hold-buffer count (runs/).

Open or not done:

- The ECO reuses the output of `_57486_`, which lies on the worst setup
  path of 1.0; the new load costs that path 4.0 ps (+15.9 to +11.95 ps
  at SS), so the issue's demand that the ECO leave that path as it is
  is not met. Keeping the path's nets out of reuse (r17, 10 ps margin)
  copied the compare back to the SRAM outputs (24 cells), whose own
  paths then missed setup by 302 ps: the stage has no timing repair of
  new cells. That repair, or a buffer at the reused output beside its
  driver, is the next step.
- 1.0's timing ECO stays off (`TME_ECO = 0`); its sign-off route is the
  flow's own.
- Hold is met with little margin: +3.3 ps at TT in 1.0, +3.9 ps at FF
  in 1.1 (+3.8 ps at TT), on a scan input path.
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

## Releases

Releases are named by commit. Release 1.0 is commit `0335e08`, whose
layout is that of commit `a5dff86` (run r14). Release 1.1 is the layout
of commit `96498bf`, built and judged by run r17; the commits after it
change only documents, records and runs/signoff.csv, which r17 wrote.
`make` from `96498bf` on rebuilds both: the checkout
keeps the 1.0 RTL and flow, and the 1.1 changes are the patches in
eco/ (rtl, bench, tests and the TAP map), which `make eco-source`
applies to a copy under build/eco.

| Step | Command | Result |
|---|---|---|
| 1.0 and 1.1 layout and sign-off | `make signoff SIGNOFF_RECORD=--record` (r17) | 1.0: `SIGNOFF PASS tme: 28 passed`; 1.1: `SIGNOFF PASS tme_eco1: 29 passed`; own checks passed on both final netlists, each fault run failing as it must; runs/signoff.csv written for both; 101 minutes from the ECO route to the last own check |
| 1.0 release bars | `signoff run signoff/tme.toml --release` | `SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| 1.1 release bars | `signoff run signoff/tme_eco1.toml --release` (r17) | `SIGNOFF PASS tme_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults` |
| 1.1 hand-off views | `make eco-handoff` (r17) | 15 views, 119 checks, none failed; TAP map with IDCODE 0x2A7E0001 held to the patched RTL; chain description equal to 1.0's; 14 minutes at four threads |
| 1.1 bench on the 1.0 RTL | `make eco-bench-on-1.0` | fails the errors run on the directed case (cause 3 given, 5 expected) and the resets and ring_tap runs on IDCODE only, as it must |
| 1.0 release run | `make signoff` at `a5dff86` (r14) | `SIGNOFF PASS tme: 28 passed`; `--release`: `SIGNOFF PASS tme: 29 passed` |

CI (`.ci/run`) passed on a clean clone of commit `72c3b79` (the code
of r17; later commits change documents and records) with an empty home,
in 21 minutes with `SIGNOFF_JOBS=4` while r17's `--release` run shared
the machine (`ci: 6 passed, 0 failed`). It runs the lock, design and
bench checks of revision 1.1 on the patched copy too (`make
eco-bench`).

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
| `make ci` | The test command: unit tests, bench, coverage and mutants, the bench of revision 1.1, flow through placement, `signoff run --early`, the placed-database checks, floorplan and scan check. CI runs it through `.ci/run`. |
| `make signoff` | Rebuilds the 1.0 level to GDS (synthesis, floorplan, placement, trees, global and detailed route, final, GDS) and revision 1.1 by the ECO stage, runs `signoff run` with signoff/tme.toml and signoff/tme_eco1.toml, each followed by the own checks on its final netlist; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
| `make eco-source`, `make eco-bench`, `make eco-bench-on-1.0` | Patched copy of revision 1.1 under build/eco; its lock, design and bench checks (in CI); its bench on the 1.0 RTL, which must fail |
| `make eco-synth eco-patch eco-route eco-final eco-gds` | ECO stage of revision 1.1 on the 1.0 final database, into the flow variant `eco1`; `make eco-patch-equiv` proves the patched netlist |
| `make eco-signoff`, `make eco-own-checks`, `make eco-handoff` | Sign-off, own checks and hand-off views (build/handoff_eco1) of revision 1.1 |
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
| eco/ | Patches of revision 1.1: RTL, bench, own tests, TAP map |
| handoff/ | Scan chain description of the final database and the TAP map |
| model/ | Murphi models |
| signoff/ | Sign-off configurations of 1.0 (tme) and 1.1 (tme_eco1), locked limits, open items |
| doc/ | Specification, interface, integration notes, review table |
| runs/ | Run table, records and the recorded sign-off figures |
| tests/cases/ | The project's own tests |
