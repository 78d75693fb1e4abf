# Meizhou-TME

Meizhou-TME is the receive tag-match engine of one 400G port of an HPC
NIC. It offloads MPI partitioned and persistent receives: a message's
first fragment is matched against the posted receives and bound to a
template, every later fragment is counted against its partition and
turned into a DMA write, and partitions are reported to the host
strictly in order. The block is flat, in ASAP7 at 850 MHz, with twelve
SRAM macros, sixteen scan chains, March C- memory BIST and an IEEE
1149.1 TAP. The NIC instantiates it twice.

![Placed tme, run r04](doc/images/tme_placed.png)

*Placed design of run r04 (commit `c2c68e2`), made by `make picture`
(flow/picture.py): macros in cyan, standard cells in green, M4 and M7.*

**The design is not signed off.** It has been taken through placement in
CI, and one run has built the clock trees and routed globally (r05,
setup -6.1 ps at SS, hold +20.0 ps at FF, no overflow). Detailed
routing, GDS and the full sign-off run are the next work.

## Targets and results

Each figure names the run that made it. Bench figures are RTL
simulation. Placement figures are before the clock tree, with ideal
clocks, and rest on the typical-only SRAM views with a 10% derate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (func, placed) | 1.176 ns, WNS >= -60 ps at placement | WNS +18.4 ps, TNS 0 | r04 (`c2c68e2`) |
| Hold at FF (placed, ideal clocks) | >= 0 | -0.3 ps | r04 |
| Placed cells | about 48,000 | 53,204 (+5,719 taps) | r04 |
| Synthesized cells | at most 144,000 (1.5 x 96,000) | 54,109 | r04 |
| Utilization | 54% | 51.9% at placement | r04 |
| Outline | 3:2 | 229.39 x 152.82 um core (1.501) | r04 |
| SLVT share | at most 28% | 10.7% | r04 |
| Global-route overflow (estimate) | 0 | 0 | r04 |
| cycles_per_fragment | <= 1.0 | 1.000 | bench `workload`, `684db17` |
| cycles_per_fragment_one_bank | <= 2.0 | 1.992 | bench `one_bank`, `684db17` |
| cycles_per_bind | <= 2.0 | 1.968 | bench `binds`, `684db17` |
| dma_latency_cycles | <= 5 | 5 | bench `latency`, `684db17` |
| completion_latency_cycles | <= 7 | 7 | bench `latency`, `684db17` |
| Fragments with bursts of 32 misses | (1.0 for any stream) | 1.318, a stated limit | bench `workload`, `684db17` |
| Mutants caught | 26/30 and 14/20 | 28/30 and 19/20 | `make mutants`, `02a560a` |
| Constraints and taps (`signoff run --early`) | no failure | PARTIAL, no failure | r04 |
| Placement, macros, grid, structure, crossings on the placed database | pass | pass | `make placed-checks`, `c2c68e2` design |
| Scan chains | 16, within 8 flops | 16, within 1 flop | r04, tests/cases/check_floorplan.tcl |
| Static IR drop | <= 2.4% at the heavier load | not run yet | |
| DRC, LVS, antenna, routed timing | clean | not run yet | |

The worst placed paths of r04 at SS are all positive. Seven run from
`u_post.posting_valid` into the wildcard-list entries (slack 17 to
23 ps, 22 cells), two from the map-cache stage register into the event
and pointer registers (19 and 23 ps), and the next is the counter
read-modify-write through `u_counter3` (32 ps). runs/r04_placed_timing.rst
gives the report lines.

## What is closed and what is open

Closed in this stage: the specification (doc/), the review table, the
two Murphi models (`make model`), the full RTL, the bench with its
reference model (twelve runs passing), constraints for the four modes,
the flow through global placement and placement repair with the
project's floorplan, pins, power grid and scan hooks, and CI.

CI (`.ci/run`) was run on a clean clone of commit `35664f5` with an
empty home and passed in about 20 minutes.

Open, each listed in `signoff/pending` with its figure where one
exists: clock trees, routing, GDS, DRC, LVS, antennas, IR drop, power,
gate-level simulation, equivalence, coverage, the scan shift simulation
on the final netlist, the hand-off views, and RTL freeze. The placed
cell count is about 11% above the planned 48,000 with the wildcard
list at its lowest accepted depth (runs/r01_first_synthesis.rst). The
design keeps one fragment per cycle only while bursts of map-cache
misses fit its eight-entry completion queue (doc/specification.rst,
section 5).

## Tools

The project needs the machine's `signoff` command, which is its
sign-off; only `SIGNOFF PASS` is signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator 5, Icarus Verilog and, for `make model`, rumur (Debian package
`rumur`). Nothing is copied from the kit into the repository.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: unit tests, bench and mutants, flow through placement, `signoff run --early`, the placed-database checks, floorplan and scan check. CI runs it through `.ci/run`. |
| `make bench` | `signoff run signoff/tme.toml --only lock,design,bench` |
| `make synth floorplan place cts grt` | Flow stages; each saves its database under build/flow |
| `make early`, `make placed-checks`, `make check-floorplan` | Constraints and taps, then placement, macros, supplies, structure and crossings on the placed database; floorplan and scan targets |
| `make model`, `make model-counterexample` | Murphi models (outside CI) |
| `make picture` | The layout picture above |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `tme` |
| tb/ | Bench, reference model, macro models |
| constraints/ | SDC for func, shift, capture and bist, and the flow's SDC |
| flow/ | ORFS settings and the project's Tcl hooks |
| model/ | Murphi models |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, integration notes, review table |
| runs/ | Run table and records |
| tests/cases/ | The project's own tests |
