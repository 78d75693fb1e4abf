# Meizhou-TME

Meizhou-TME is the receive tag-match engine of one 400G port of an HPC
NIC. It offloads MPI partitioned and persistent receives: a message's
first fragment is matched against the posted receives and bound to a
template, every later fragment is counted against its partition and
turned into a DMA write, and partitions are reported to the host
strictly in order. The block is flat, in ASAP7 at 850 MHz, with twelve
SRAM macros, sixteen scan chains, March C- memory BIST and an IEEE
1149.1 TAP. The NIC instantiates it twice.

![Placed tme, runs r21 and r25](doc/images/tme_placed.png)

*Placed database of release 1.2 (run r21) and of the base of release
1.2.1 (run r25), made by `make picture` (flow/picture_shapes.py,
flow/picture.py): standard cells by unit, macros outlined. The picture
drawn from r25's placement is byte for byte the committed one of r21.
The routed picture in doc/images/tme_routed.png, made by `make
picture-routed`, is r25's final database with its clock trees.*

**Release 1.2.1 (run r25, commit `b7e8f67`) is signed off: `SIGNOFF
PASS tme: 29 passed`, and every own check passed.** It is release 1.2 with
three mends: the status crossing keeps its request and held word
through a core reset (`a591e70`, doc/specification.rst, section 12,
with the test `make ring-status-test`), and shift mode times the two
scan links between `clk` and `ring_clk` and the `scan_en` input
(`a591e70`, `740fd2a`, section 11). The status mend is laid out as an
ECO: `make signoff` lays out release 1.2's RTL with the flow and
constraints of 1.2.1 (the checkout's `rtl/` with `eco/ring_status.patch`
applied in reverse), carries the mend into that layout's final database
(two gates added, one removed, no cell moved; section 20), and signs
off the result. Utilisation is 53.64%, within the goal. The capture-pulse
drop bound of `make test-power` stays over the block's 2.4%
(4.213%, `capture_bound` in `signoff/pending`), as in release 1.2.

Release 1.2 (r21, `06d682c`) is signed off by the command, with the same
own target missed (capture bound 4.215%). Releases 1.0 (r14) and 1.1
(r17) are signed off.

Release 1.2 is revision 1.1 on a new layout of the same outline, pins,
macros and locked limits. Its scan chains are stitched again after the
clock tree (doc/specification.rst, section 13.1): every hold buffer on
a scan link in 1.1 sat on a link between two clock-tree leaves
(runs/r18_scan_hold_diagnosis.rst), and the chains along the tree cut
them from 1,592 to 109. The base of release 1.2.1 repeats that layout
from the same synthesized netlist: the same placement (its placed
picture is r21's) and chain description, with the hold repair now also
on the `scan_en` branches (479 hold buffers against 477) and a route of
its own.

## Targets of release 1.2

The goals below were set before run r19 (signoff/tme.toml and the own
check `make hold-buffers`). Release 1.2.1 keeps them and adds the two
shift checks of the last rows. The figures of the last column are
those of run r25 (runs/r24_release_1_2_1_eco.rst), which also gives
those of r23, the first layout of 1.2.1, that missed utilisation. Timing is from the sign-off command, flat
on the whole block, with extracted parasitics and 5% OCV. Paths through
the SRAMs rest on their typical-only timing views with a derate, and the
SRAM power on their Liberty, so those figures are estimates.

| Figure | Release 1.0 (r14, `a5dff86`) | Release 1.1 (r17, `96498bf`) | Goal of 1.2 | r19 (`9346936`) | Release 1.2 (r21, `06d682c`) | Release 1.2.1 (r25, `b7e8f67`) |
|---|---|---|---|---|---|---|
| Hold buffers on scan links (`make hold-buffers`) | 1,592 (r14, `make hold-report`) | 1,592 (the layout of 1.0) | at most 400 | 109, met | 96, met | 96, met |
| Hold buffers in all | 1,872 | 1,872 | at most 800 | 519, met | 477, met | 479, met |
| Worst hold, every mode, SS / TT / FF | +6.8 / +3.3 / +3.8 ps | +6.6 / +3.8 / +3.9 ps | at least +3.3 ps at each | +7.1 / +9.5 / +1.9 ps, FF missed (`desc_valid` to `u_ingress.capture_valid`) | +20.5 / +17.9 / +6.6 ps, met | +19.7 / +17.1 / +7.2 ps, met |
| Setup, every mode, SS / TT / FF | +15.9 / +180.6 / +236.7 ps | +11.95 / +181.1 / +236.9 ps | at least 0 | +0.08 / +173.1 / +230.7 ps, met; worst `u_post.posting_valid` to `u_template0.u_macro/wd_in[35]`, a 110 um template write through the typical-only SRAM view | +30.0 / +170.3 / +227.2 ps, met; worst `u_bucket1.u_macro/rd_out[236]` to `u_template0.u_macro/wd_in[36]`, the bind's way compare and template write (typical-only SRAM views) | +21.9 / +169.9 / +227.5 ps, met; worst `u_bucket1.u_macro/rd_out[236]` to `u_template0.u_macro/wd_in[36]`, as in r21 |
| Placed cells | 56,470 | 56,472 | within the limits | 55,359 | 55,711 | 55,714 |
| Utilisation | 53.80% | 53.80% | 53.5 to 54.5% (54%) | 53.42%, missed | 53.64%, met | 53.64%, met |
| Die, SLVT share, IR drop | 36,471 um2; not recorded here; 1.57% | 36,471 um2; 12.23%; 1.57% | within the limits | 36,471 um2; 11.21%; 1.42% | 36,471 um2; 9.20%; 1.48% | 36,471 um2; 9.20%; 1.48% |
| Capture-pulse drop | 1.61%, one pattern | 1.61%, one pattern (1.0's) | a bound within 2.4% | worst of 16 patterns 1.453%, bound 2.312% | worst of 16 patterns 1.714%, bound 4.215%, missed | worst of 16 patterns 1.713%, bound 4.213%, missed |
| Scan shift, 100 MHz | 10.17 mW, 0.24% | as 1.0 | (none) | worst of 4 patterns 10.16 mW, 0.213% | worst of 4 patterns 10.10 mW, 0.314% | worst of 4 patterns 10.10 mW, 0.314% |
| Scan links between `clk` and `ring_clk` in shift, setup / hold, worst corner | setup against 1.176 ns, hold not timed | as 1.0 | timed and met (1.2.1) | as 1.0 | as 1.0 | +4,350.6 / +4,841.3 ps (SS), met; with the constraints of 1.2, +1,075.9 ps on one link against 1.176 ns, the other link and both holds not timed |
| `scan_en` in shift, setup / hold | not timed | not timed | timed and met (1.2.1) | not timed | not timed | +2,707.8 ps (SS) / +60.8 ps (FF), met |

Everything else that 1.1 met stays met in r21, r25 (and r19): every locked limit,
throughput and latency on the locked bench (1.000, 1.992, 1.968
cycles; 5 and 7 cycles of latency), sixteen chains that shift on the
final netlist, BIST on all twelve macros on the final netlist, the
four-state run, equivalence and the RTL comparison.

## Other figures of release 1.2

| Target | Specification | r19 | Release 1.2 (r21) | Release 1.2.1 (r25) |
|---|---|---|---|---|
| Clock skew, latency (clk, SS) | (command's limits) | 61.0 ps, 279.0 ps | 45.1 ps, 277.9 ps | 45.3 ps, 277.7 ps |
| Slew and capacitance | <= 0.32 ns | no pin over, every mode and corner | no pin over (electrical 25 of 25) | no pin over (electrical 25 of 25) |
| Power, workload | heavier load named | 62.43 mW (the workload stays heavier than BIST, 61.28 mW) | 62.13 mW (workload 50.20 mW weighted, heavier than BIST, 47.48 mW) | 62.13 mW (the workload stays heavier than BIST, 61.13 mW) |
| DRC (flow's KLayout deck) | no violation beyond stock classes | 0 (73,720 markers of stock classes) | pass (drc 3 of 3) | pass (drc 3 of 3) |
| Router's checker on the database | 0 | 0 | 0 (routing 5 of 5) | 0 (routing 5 of 5) |
| LVS (GDS traced to the database) | clean | pass | pass | pass (lvs 7 of 7) |
| Antenna | no violation | N/A, the kit has no antenna rules | N/A, as r19 | N/A, as r19 |
| Synthesized cells | at most 144,000 | 54,354 | 54,471 | 54,106 in the checkout's synthesis, against which equivalence proves the final netlist; the layout holds release 1.2's netlist with the patch |
| Gather path, arrival bank to stored pointer (`make gather-report`) | (plan: completion unit above the banks) | +73.5 ps at SS; the placer kept the completion unit south-west of the banks (doc/specification.rst, section 14.1) | +60.0 ps at SS (`u_arrival3.u_macro` to `u_complete.store_pointer[1]`); completion unit again south-west of the banks (register centre 91.8, 22.4 um) | +59.5 ps at SS (`u_arrival3.u_macro` to `u_complete.store_pointer[1]`); completion unit where r21 put it (register centre 91.8, 22.4 um) |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 96.7% and 95.0%, survivors 29 and 96 | as r19 (coverage 3 of 3, mutants 2 of 2, survivors 29 and 96) | 100% lines and branches; 96.7% and 95.0%, survivors 29 and 96 |
| Hand-off views (`make handoff`) | every view checked | 15 views, 119 checks, none failed; new chain description equal to the trace of the final database; TAP map unchanged from 1.1; 15 minutes at four threads | 15 views from r21's final database, make status 0, no check failed; new chain description equal to its trace; TAP map unchanged | 15 views from r25's final database (`make handoff HANDOFF_SOURCE=<r25 results>`), 119 `pass` lines and no line starting `FAIL` in its log; chain description equal to its trace and to that of release 1.2; shift SDC with `scan_en` timed and the crossing bound from the handshake registers; TAP map of 1.1 with IDCODE `0x2A7E0001` |

## What is closed and what is open

Closed in release 1.2.1 (r25): a core reset no longer tears the
STATUS word (`make ring-status-test` failed on the RTL of 1.2 with
1,584 errors in 2,800 trials and passes on the mended RTL, in CI), the
two scan links between the clock domains are timed in shift, setup and
hold, and `scan_en` is timed in shift with its 4 ns budget, in the mode
files and the handed-off SDC, and the utilisation goal is met again
(53.64%; r23, a new layout of the mended RTL from its own synthesis,
gave 53.41%). Closed for release 1.2: the scan-link hold buffers, at
their cause (r18, r19), the folding of revision 1.1 into the sources
of main, and, in r21, the hold, setup and utilisation goals.

Open:

- The capture-pulse drop bound is 4.213% in r25 (115.08 mW, pattern 4) against the block's 2.4% at the load; r21 gave 4.215% and r19 2.312%. The sixteen measured patterns stay within 2.4% (worst 1.713%). The cause in the grid was not traced and no remedy was run (`signoff/pending` row `capture_bound`), so the tester's rule of the integration notes rests on r19's bound.
- Mutants 29 and 96 survive: neither changes an output that the
  specification defines (`signoff/pending`).
- The design keeps one fragment per cycle only while no W consecutive
  fragments hold more than ceil(W/2) + 4 map-cache misses
  (doc/specification.rst, section 18.2; `signoff/pending`).
- The core's configuration handshake needs the two resets to overlap at
  power-up (doc/interface.rst, section 10).
- A capture burst of more than two pulses after a load, and a fill
  other than random, were not measured.

The SRAMs are the kit's fakeram abstracts: their GDS cells are empty,
and their timing and power views are typical only, so paths through
them, the power and the drop are estimates.

## Releases

Releases are named by commit. Each is rebuilt by `make signoff` in a
fresh clone of its commit, with `build/` linked to an empty folder.

| Release | Commit to build | What `make signoff` builds there | Run of record |
|---|---|---|---|
| 1.0 | `0335e08` (layout of `a5dff86`) | revision 1.0 to GDS and its sign-off | r14: `SIGNOFF PASS tme: 28 passed`; `--release` 29 passed |
| 1.1 | `96498bf` | revision 1.0 to GDS, then revision 1.1 by the ECO stage (patches in eco/, `make eco-source`), and both sign-offs | r17: `SIGNOFF PASS tme_eco1: 29 passed`; `--release` 30 passed |
| 1.2 | `06d682c` | revision 1.1 to GDS with the chains along the tree, its sign-off and own checks | r21: `SIGNOFF PASS tme: 28 passed`; `--release` 29 passed; own checks passed; capture bound missed (above). r19 (`9346936`): `SIGNOFF FAIL`, goals |
| 1.2.1 | `b7e8f67` | release 1.2's RTL (the checkout with `eco/ring_status.patch` reversed) to GDS with the flow and constraints of 1.2.1, then the status mend by the ECO stage, the sign-off of the ECO's result and the own checks | r25: `SIGNOFF PASS tme: 29 passed`; `--release` 30 passed; own checks passed; capture bound missed (4.213%). r23 (`e32fe00`, a new layout of the mended RTL): `SIGNOFF OPEN`, utilisation 53.41%. r22 (`a591e70`): `SIGNOFF FAIL`, slack (hold of `scan_en` in shift) and goals |

The ECO stage (`make eco-*`, doc/specification.rst, section 20) builds
release 1.2.1 from eco/ring_status.patch. The flow's own timing ECO
after the route (flow/eco.tcl, flow/eco_route.tcl, `TME_ECO=1`) stays
off, as from release 1.0 on (section 16.1); it last ran on r12's
database with the scripts of `883d63d`.

| Step | Command | Result |
|---|---|---|
| Release run (1.2.1) | `make signoff SIGNOFF_RECORD=--record` (r25, fresh clone of `b7e8f67`) | `SIGNOFF PASS tme: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`; own checks passed (make ended without an error); runs/signoff.csv written; 122 minutes (78 to the base's GDS, 11 for the ECO stage) |
| Release bars (1.2.1) | `signoff run signoff/tme.toml --release` (r25) | `SIGNOFF PASS tme: 30 passed; not applicable: antenna, rebuilt, levels, faults`; record 24 of 24 |
| Hand-off views (1.2.1) | `make handoff` (r25's results) | 15 views from r25's final database (`make handoff HANDOFF_SOURCE=<r25 results>`), 119 `pass` lines and no line starting `FAIL` in its log; chain description equal to its trace and to that of release 1.2; shift SDC with `scan_en` timed and the crossing bound from the handshake registers; TAP map of 1.1 with IDCODE `0x2A7E0001` |
| Release run (1.2) | `make signoff SIGNOFF_RECORD=--record` (r21, fresh clone of `06d682c`) | `SIGNOFF PASS tme: 28 passed`; own checks passed; 130 minutes (82 to GDS) |

CI (`.ci/run`) passed on clean clones of `b7e8f67`, which holds every code change of 1.2.1 (18 minutes), and of `3310b5e`, which adds the records, documents, chain description, pictures and runs/signoff.csv of r25 (21 minutes), each with an empty home and `SIGNOFF_JOBS=4` (`ci: 6 passed, 0 failed`); the commit after it changes this paragraph and one line of the integration notes. It runs the unit tests (`make ring-status-test`
among them), the lock, design and bench checks of the locked bench,
coverage and mutants, and the flow of the base through placement.

To repeat the release run:

    git clone <repository> tme && cd tme
    mkdir -p /var/cache/tme-build && ln -s /var/cache/tme-build build
    make signoff

## Tools

The project needs the machine's `signoff` command, which is its
sign-off; only `SIGNOFF PASS` is signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`),
jq, tclsh and, for `make model`, rumur (Debian package `rumur`).
Nothing is copied from the kit into the repository. The kit has no
antenna rules and the flow no metal fill for ASAP7, so the layout
carries filler cells but no fill shapes.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: unit tests, bench, coverage and mutants, flow through placement, `signoff run --early`, the placed-database checks, floorplan and scan check. CI runs it through `.ci/run`. |
| `make signoff` | Rebuilds the base to GDS (synthesis, floorplan, placement, trees with the scan chains stitched along them, global and detailed route, Vt swap, final, GDS), then the ECO stage of the patches in eco/ to GDS, runs `signoff run signoff/tme.toml` on the ECO's results, then the own checks on its final netlist; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
| `make own-checks` | Scan shift, four-state, SLVT share, power pair, test power and hold-buffer counts, each with its fault run |
| `make test-power`, `make test-power-fault` | Power and static drop of four shift and sixteen capture patterns of random fill and a BIST window on the final netlist, with the capture bound (doc/integration.rst, section 10) |
| `make hold-buffers`, `make hold-buffers-fault` | Hold buffers on scan links and in all, against the goals of release 1.2 |
| `make handoff`, `make handoff-fault`, `make handoff-chains`, `make handoff-chains-check` | Hand-off views into build/handoff/ with their checks (doc/integration.rst, section 2); `HANDOFF_SOURCE` names another run's results |
| `make bench` | `signoff run signoff/tme.toml --only lock,design,bench` |
| `make ring-status-test` | The status crossing under short core resets, 2,800 trials of ring phase, reset length and start (part of `make infra-test` and CI) |
| `make shift-report` | Worst setup and hold of the lockup-latch links and of `scan_en` in shift at SS and FF on the final database; `SHIFT_SDC_ROOT` times it with another checkout's constraints |
| `make synth floorplan place cts grt route final gds` | Flow stages of the base; each saves its database under build/flow |
| `make scan-links`, `make hold-report` | Hold buffers on scan links by cause (links between leaves or inside one) with sample paths, after the tree; hold buffers by scan and functional paths after the tree and in the final database |
| `make gather-report` | The gather path from the arrival banks to the stored pointer with the sign-off extraction, and the centre of each unit's registers |
| `make route-check-fault` | The route check on the routed database after an extraction has dropped its patches, which must find markers |
| `make eco-source eco-synth eco-patch eco-patch-equiv eco-route eco-final eco-gds` | The base's sources (the checkout's `rtl/` with the patches of eco/ reversed, into build/flow/base_src) and the ECO stage on the base's final database, into the flow variant `eco2` (doc/specification.rst, section 20); with no patch in eco/, `eco-source` stops with "eco/ holds no patch" and the flow lays out `rtl/` itself |
| `make cells-by-unit` | Cells and flops of each unit from a hierarchical synthesis (doc/cells_by_unit.txt) |
| `make early`, `make placed-checks`, `make check-floorplan` | Constraints and taps, then placement, macros, supplies, structure and crossings on the placed database; floorplan and scan targets |
| `make bumps` | Supply feed points of the bump pads, for the [power] table of signoff/implementation.toml |
| `make model`, `make model-counterexample` | Murphi models (outside CI) |
| `make picture`, `make picture-routed` | Placed design by unit and routed design with its clock trees; `PICTURE_RESULTS` and `PICTURE_ROUTED` name another run's results |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of revision 1.1 with the status crossing mend of 1.2.1, one module per file, top `tme` |
| eco/ | The change of 1.2.1 from release 1.2's RTL, as a patch that the flow reverses for the base |
| tb/ | Bench, reference model, macro models (equal to the locked bench) |
| constraints/ | SDC for func, shift, capture and bist, and the flow's SDC |
| flow/ | ORFS settings, the project's Tcl hooks, scan, ECO and hand-off scripts |
| handoff/ | Scan chain description of the final database and the TAP map |
| model/ | Murphi models |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, integration notes, review table |
| runs/ | Run table, records and the recorded sign-off figures |
| tests/cases/ | The project's own tests |

