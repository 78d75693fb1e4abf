# Meizhou-TME

Meizhou-TME is the receive tag-match engine of one 400G port of an HPC
NIC. It offloads MPI partitioned and persistent receives: a message's
first fragment is matched against the posted receives and bound to a
template, every later fragment is counted against its partition and
turned into a DMA write, and partitions are reported to the host
strictly in order. The block is flat, in ASAP7 at 850 MHz, with twelve
SRAM macros, sixteen scan chains, March C- memory BIST and an IEEE
1149.1 TAP. The NIC instantiates it twice.

![Placed tme, run r21](doc/images/tme_placed.png)

*Placed database of run r21, release 1.2, made by `make picture`
(flow/picture_shapes.py, flow/picture.py): standard cells by unit,
macros outlined. The routed picture in doc/images/tme_routed.png is
that of release 1.0 (run r13), whose outline, macros and pins 1.2
keeps.*

**Release 1.2.1 (run r23) is not signed off: `SIGNOFF OPEN tme: 27
passed; open: goals`.** The one open item is the utilisation goal,
53.41% against 53.5 to 54.5% (`signoff/pending`). Release 1.2.1 is
release 1.2 with three mends, laid out once (runs/r22_status_and_shift_checks.rst):
the status crossing keeps its request and held word through a core
reset (`a591e70`, doc/specification.rst, section 12, with the test
`make ring-status-test`), and shift mode times the two scan links
between `clk` and `ring_clk` and the `scan_en` input (`a591e70`,
`740fd2a`, section 11). Its run of record, r23, began as `make signoff
SIGNOFF_RECORD=--record` in a fresh clone of `740fd2a` into an empty
build folder. The clone was then brought to `e32fe00`, whose new flow
stage (a Vt swap of the drivers of nets near the slew limit, after the
detailed route) mended a slew miss of 1.7 ps at FF, and `make signoff`
resumed at that stage; no stage before it changed. Every own check passed on r23's final netlist (make status 0), each fault run failing as it must: scan shift through all sixteen chains, four-state, SLVT share 10.18%, power pair, test loads and hold buffers (95 on scan links, 515 in all). The capture-pulse drop bound stays over the block's 2.4% (3.072%), as in r21.
The mended RTL synthesizes 0.2% smaller, and the frozen outline then
gives the lower utilisation (`signoff/pending`).

Release 1.2 (r21, `06d682c`) is signed off by the command, with one own
target missed: the capture-pulse drop bound of `make test-power`,
4.215% against the block's 2.4% (`capture_bound` in `signoff/pending`).
Releases 1.0 (r14) and 1.1 (r17) are signed off.

Release 1.2 is revision 1.1 on a new layout of the same outline, pins,
macros and locked limits. Its scan chains are stitched again after the
clock tree (doc/specification.rst, section 13.1): every hold buffer on
a scan link in 1.1 sat on a link between two clock-tree leaves
(runs/r18_scan_hold_diagnosis.rst), and the chains along the tree cut
them from 1,592 to 109.

## Targets of release 1.2

The goals below were set before run r19 (signoff/tme.toml and the own
check `make hold-buffers`). Release 1.2.1 keeps them and adds the two
shift checks of the last rows. Timing is from the sign-off command, flat
on the whole block, with extracted parasitics and 5% OCV. Paths through
the SRAMs rest on their typical-only timing views with a derate, and the
SRAM power on their Liberty, so those figures are estimates.

| Figure | Release 1.0 (r14, `a5dff86`) | Release 1.1 (r17, `96498bf`) | Goal of 1.2 | r19 (`9346936`) | Release 1.2 (r21, `06d682c`) | Release 1.2.1 (r23, `e32fe00`) |
|---|---|---|---|---|---|---|
| Hold buffers on scan links (`make hold-buffers`) | 1,592 (r14, `make hold-report`) | 1,592 (the layout of 1.0) | at most 400 | 109, met | 96, met | 95, met |
| Hold buffers in all | 1,872 | 1,872 | at most 800 | 519, met | 477, met | 515, met |
| Worst hold, every mode, SS / TT / FF | +6.8 / +3.3 / +3.8 ps | +6.6 / +3.8 / +3.9 ps | at least +3.3 ps at each | +7.1 / +9.5 / +1.9 ps, FF missed (`desc_valid` to `u_ingress.capture_valid`) | +20.5 / +17.9 / +6.6 ps, met | +23.4 / +18.6 / +6.8 ps, met |
| Setup, every mode, SS / TT / FF | +15.9 / +180.6 / +236.7 ps | +11.95 / +181.1 / +236.9 ps | at least 0 | +0.08 / +173.1 / +230.7 ps, met; worst `u_post.posting_valid` to `u_template0.u_macro/wd_in[35]`, a 110 um template write through the typical-only SRAM view | +30.0 / +170.3 / +227.2 ps, met; worst `u_bucket1.u_macro/rd_out[236]` to `u_template0.u_macro/wd_in[36]`, the bind's way compare and template write (typical-only SRAM views) |+28.4 / +166.6 / +225.9 ps, met; worst `u_map_cache.update_op[0]` to `u_complete.update_pointer[2]` |
| Placed cells | 56,470 | 56,472 | within the limits | 55,359 | 55,711 | 55,087 |
| Utilisation | 53.80% | 53.80% | 53.5 to 54.5% (54%) | 53.42%, missed | 53.64%, met | 53.41%, missed (`signoff/pending`) |
| Die, SLVT share, IR drop | 36,471 um2; not recorded here; 1.57% | 36,471 um2; 12.23%; 1.57% | within the limits | 36,471 um2; 11.21%; 1.42% | 36,471 um2; 9.20%; 1.48% | 36,471 um2; 10.18%; 1.41% |
| Capture-pulse drop | 1.61%, one pattern | 1.61%, one pattern (1.0's) | a bound within 2.4% | worst of 16 patterns 1.453%, bound 2.312% | worst of 16 patterns 1.714%, bound 4.215%, missed | worst of 16 patterns 1.720%, bound 3.072%, missed |
| Scan shift, 100 MHz | 10.17 mW, 0.24% | as 1.0 | (none) | worst of 4 patterns 10.16 mW, 0.213% | worst of 4 patterns 10.10 mW, 0.314% | worst of 4 patterns 9.96 mW, 0.243% |
| Scan links between `clk` and `ring_clk` in shift, setup / hold, worst corner | setup against 1.176 ns, hold not timed | as 1.0 | timed and met (1.2.1) | as 1.0 | as 1.0 | +4,341.7 / +4,800.8 ps (SS), met; with the constraints of 1.2, +1,092.4 ps against 1.176 ns and hold not timed |
| `scan_en` in shift, setup / hold | not timed | not timed | timed and met (1.2.1) | not timed | not timed | +2,521.4 ps (SS) / +57.9 ps (FF), met |

Everything else that 1.1 met stays met in r21 (and r19): every locked limit,
throughput and latency on the locked bench (1.000, 1.992, 1.968
cycles; 5 and 7 cycles of latency), sixteen chains that shift on the
final netlist, BIST on all twelve macros on the final netlist, the
four-state run, equivalence and the RTL comparison.

## Other figures of release 1.2

| Target | Specification | r19 | Release 1.2 (r21) | Release 1.2.1 (r23) |
|---|---|---|---|---|
| Clock skew, latency (clk, SS) | (command's limits) | 61.0 ps, 279.0 ps | 45.1 ps, 277.9 ps | 56.6 ps, 278.2 ps |
| Slew and capacitance | <= 0.32 ns | no pin over, every mode and corner | no pin over (electrical 25 of 25) | no pin over (electrical 25 of 25) after the Vt swap of one driver; 7 pins up to 1.7 ps over at FF before it |
| Power, workload | heavier load named | 62.43 mW (the workload stays heavier than BIST, 61.28 mW) | 62.13 mW (workload 50.20 mW weighted, heavier than BIST, 47.48 mW) | 62.17 mW (the workload stays heavier than BIST, 60.89 mW) |
| DRC (flow's KLayout deck) | no violation beyond stock classes | 0 (73,720 markers of stock classes) | pass (drc 3 of 3) | pass (drc 3 of 3) |
| Router's checker on the database | 0 | 0 | 0 (routing 5 of 5) | 0 (routing 5 of 5) |
| LVS (GDS traced to the database) | clean | pass | pass | pass (lvs 7 of 7) |
| Antenna | no violation | N/A, the kit has no antenna rules | N/A, as r19 | N/A, as r19 |
| Synthesized cells | at most 144,000 | 54,354 | 54,471 | 54,106 |
| Gather path, arrival bank to stored pointer (`make gather-report`) | (plan: completion unit above the banks) | +73.5 ps at SS; the placer kept the completion unit south-west of the banks (doc/specification.rst, section 14.1) | +60.0 ps at SS (`u_arrival3.u_macro` to `u_complete.store_pointer[1]`); completion unit again south-west of the banks (register centre 91.8, 22.4 um) | not run |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 96.7% and 95.0%, survivors 29 and 96 | as r19 (coverage 3 of 3, mutants 2 of 2, survivors 29 and 96) | 100% lines and branches; 96.7% and 95.0%, survivors 29 and 96 |
| Hand-off views (`make handoff`) | every view checked | 15 views, 119 checks, none failed; new chain description equal to the trace of the final database; TAP map unchanged from 1.1; 15 minutes at four threads | 15 views from r21's final database, make status 0, no check failed; new chain description equal to its trace; TAP map unchanged | 15 views from r23's final database (`make handoff` at `d23dce2`), make status 0, 98 `pass` lines and no line starting `FAIL`; new chain description equal to its trace; shift SDC with `scan_en` timed and the crossing bound from the handshake registers; TAP map unchanged |

## What is closed and what is open

Closed in release 1.2.1 (r23): a core reset no longer tears the
STATUS word (`make ring-status-test` failed on the RTL of 1.2 with
1,584 errors in 2,800 trials and passes on the mended RTL, in CI), the
two scan links between the clock domains are timed in shift, setup and
hold, and `scan_en` is timed in shift with its 4 ns budget, in the mode
files and the handed-off SDC (before and after in
runs/r22_status_and_shift_checks.rst). Closed for release 1.2: the
scan-link hold buffers, at their cause (r18, r19), the folding of
revision 1.1 into the sources of main, and, in r21, the hold, setup and
utilisation goals.

Open:

- Release 1.2.1 misses the utilisation goal: 53.41% against 53.5 to
  54.5%, with the outline of 1.2 (`signoff/pending`,
  `tme:goals:utilisation_pct*`), so `make signoff` ends with
  `SIGNOFF OPEN`. The mended RTL maps to 0.2% less synthesized area,
  spread over many cell types. Nothing in the layout was changed to
  add area.
- The capture-pulse drop bound is 3.072% in r23 (114.83 mW, pattern 1) against the block's 2.4% at the load; r21 gave 4.215% and r19 2.312%. The sixteen measured patterns stay within 2.4% (worst 1.720%). The cause in the grid was not traced and no remedy was run (`signoff/pending` row `capture_bound`), so the tester's rule of the integration notes rests on r19's bound.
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
| 1.2.1 | `e32fe00` | revision 1.1 with the status crossing mend to GDS, the Vt swap after the route, its sign-off and own checks | r23: `SIGNOFF OPEN tme: 27 passed; open: goals` (utilisation); own checks passed; capture bound missed (3.072%). r22 (`a591e70`): `SIGNOFF FAIL`, slack (hold of `scan_en` in shift) and goals |

The ECO stage's scripts stay as the block's flow for the next change
(`make eco-*`, doc/specification.rst, section 20). eco/ holds no patch
in release 1.2 or 1.2.1, which was laid out anew.

| Step | Command | Result |
|---|---|---|
| Release run (1.2.1) | `make signoff SIGNOFF_RECORD=--record` (r23, fresh clone of `740fd2a`, brought to `e32fe00` after its route, runs/r22_status_and_shift_checks.rst) | `SIGNOFF OPEN tme: 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record`; own checks passed (make status 0); runs/signoff.csv written |
| Release bars (1.2.1) | `signoff run signoff/tme.toml --release` (r23) | `SIGNOFF FAIL tme: 28 passed; failed: goals` (the release bars take no pending row, so the utilisation miss fails there); record 24 of 24 |
| Hand-off views (1.2.1) | `make handoff HANDOFF_SOURCE=<r23 results>` at `d23dce2` | 15 views, make status 0, 98 `pass` lines and no line starting `FAIL` in its log, chain description equal to the trace of r23's final database, TAP map of 1.1 with IDCODE `0x2A7E0001` |
| Release run (1.2) | `make signoff SIGNOFF_RECORD=--record` (r21, fresh clone of `06d682c`) | `SIGNOFF PASS tme: 28 passed`; own checks passed; 130 minutes (82 to GDS) |

CI (`.ci/run`) passed on a clean clone of `d23dce2`, which holds every
code change of 1.2.1, with an empty home and `SIGNOFF_JOBS=4` (`ci: 6
passed, 0 failed`); the commits after it change documents, records and
the pending list only. It runs the unit tests (`make ring-status-test`
among them), the lock, design and bench checks of the locked bench,
coverage and mutants, and the flow through placement.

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
| `make signoff` | Rebuilds the block to GDS (synthesis, floorplan, placement, trees with the scan chains stitched along them, global and detailed route, final, GDS), runs `signoff run signoff/tme.toml`, then the own checks on the final netlist; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
| `make own-checks` | Scan shift, four-state, SLVT share, power pair, test power and hold-buffer counts, each with its fault run |
| `make test-power`, `make test-power-fault` | Power and static drop of four shift and sixteen capture patterns of random fill and a BIST window on the final netlist, with the capture bound (doc/integration.rst, section 10) |
| `make hold-buffers`, `make hold-buffers-fault` | Hold buffers on scan links and in all, against the goals of release 1.2 |
| `make handoff`, `make handoff-fault`, `make handoff-chains`, `make handoff-chains-check` | Hand-off views into build/handoff/ with their checks (doc/integration.rst, section 2); `HANDOFF_SOURCE` names another run's results |
| `make bench` | `signoff run signoff/tme.toml --only lock,design,bench` |
| `make ring-status-test` | The status crossing under short core resets, 2,800 trials of ring phase, reset length and start (part of `make infra-test` and CI) |
| `make shift-report` | Worst setup and hold of the lockup-latch links and of `scan_en` in shift at SS and FF on the final database; `SHIFT_SDC_ROOT` times it with another checkout's constraints |
| `make synth floorplan place cts grt route final gds` | Flow stages; each saves its database under build/flow |
| `make scan-links`, `make hold-report` | Hold buffers on scan links by cause (links between leaves or inside one) with sample paths, after the tree; hold buffers by scan and functional paths after the tree and in the final database |
| `make gather-report` | The gather path from the arrival banks to the stored pointer with the sign-off extraction, and the centre of each unit's registers |
| `make route-check-fault` | The route check on the routed database after an extraction has dropped its patches, which must find markers |
| `make eco-source eco-bench eco-synth eco-patch eco-route eco-final eco-gds eco-signoff eco-own-checks eco-handoff` | ECO stage on the released final database for the next change, into the flow variant `ECO_VARIANT` with `signoff/tme_$(ECO_VARIANT).toml` and the patches in eco/ (doc/specification.rst, section 20); release 1.2 has no patch, so `eco-source` stops with "eco/ holds no patch" |
| `make cells-by-unit` | Cells and flops of each unit from a hierarchical synthesis (doc/cells_by_unit.txt) |
| `make early`, `make placed-checks`, `make check-floorplan` | Constraints and taps, then placement, macros, supplies, structure and crossings on the placed database; floorplan and scan targets |
| `make bumps` | Supply feed points of the bump pads, for the [power] table of signoff/implementation.toml |
| `make model`, `make model-counterexample` | Murphi models (outside CI) |
| `make picture`, `make picture-routed` | Placed design by unit and routed design with its clock trees; `PICTURE_RESULTS` names another run's results |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of revision 1.1 with the status crossing mend of 1.2.1, one module per file, top `tme` |
| tb/ | Bench, reference model, macro models (equal to the locked bench) |
| constraints/ | SDC for func, shift, capture and bist, and the flow's SDC |
| flow/ | ORFS settings, the project's Tcl hooks, scan, ECO and hand-off scripts |
| handoff/ | Scan chain description of the final database and the TAP map |
| model/ | Murphi models |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, integration notes, review table |
| runs/ | Run table, records and the recorded sign-off figures |
| tests/cases/ | The project's own tests |

eco/ holds no patch in release 1.2; the next ECO puts its patches there.
