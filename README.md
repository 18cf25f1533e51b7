# Ponteland-OHP slice

`ohp_slice` is the egress ODU overhead insertion slice of a 6.4 Tb/s OTN
switch. It takes one 1,024-bit flit per cycle at 1.0 GHz, sources the PM and
TCM1 to TCM6 BIP-8, BEI/BIAE and STAT fields, the APS/PCC bytes and the GCC1 and
GCC2 HDLC channels of up to 512 ODUs, and delivers every flit 8 cycles later.
It is built flat in ASAP7 with 19 SRAM macros and about 50,000 cells, by the
Yosys and OpenROAD Tcl flow in `flow/`.

<img src="runs/routed.png" width="260" alt="Routed ohp_slice, wires on M4 (blue), M5 (green), M6 (orange) and M7 (red): APS and GCC macros in the centre, context and BIP macros along the south edge, keep-out in the south-east corner">

The design is **not signed off**. One `make signoff` from a clean checkout
(run f4) reached a routed database with one router marker left, and stopped
in the ECO stage, whose detailed route ran into over a million markers. The
routed database was given fill and a GDS and went through the whole
sign-off in both modes at SS, TT and FF (run s2). Setup and hold timing, 18
slew pins, 85 DRC markers at the north pins and one routing marker are the
open sign-off items, and the clock tree misses its insertion, skew and
schedule targets after routing (see State below).

## Targets and results

Each figure names the run that made it (records in `runs/`). Runs f4 and s2
used the frozen RTL of commit `dfecb93` and the flow of commit `1820b27`;
sign-off figures are from run s2 on the routed database of f4 with fill,
before any ECO. The bench, coverage and mutant figures are s2's as well.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 flit per cycle | 1.000 | s2 bench `workload` |
| Latency | at most 12 cycles, the same for every flit | 8, spread 0 | s2 bench, all twelve runs |
| Contexts and macros | 384 to 512 contexts | 512, 19 macros | design |
| Size | about 50,000 cells | 49,990 synthesized, 65,382 in the final database (macros, taps and fill left out) | f4 |
| Starting utilization | 52% | 51.7% | f4 floorplan |
| Outline | 1.5 times as tall as wide | 176.688 x 265.680 um (1.504), 46,942 um2 | f4 floorplan |
| Flit pins | M4 and M6, west in, east out | 634 on M4, 404 on M6 each edge | f4 |
| Setup, SS | no negative slack | -82.4 ps, 30 endpoints (func) | s2 |
| Hold, FF | no negative slack | -38.6 ps, 229 endpoints (func), 276 (shift) | s2 |
| Insertion delay, skew (routed) | 350 ps, 80 ps | 385.7 ps, 112.0 ps at SS; 279.5 ps, 84.1 ps at FF (both missed) | f4, `scripts/check_clocks.tcl` |
| Scheduled latency (routed) | within 15 ps at SS and FF | bip, aps, fifo_write within; context, gcc and fifo_read up to 49 ps early at SS | f4 |
| Hold buffers | under 10% of cell area | 4,033, 3.02% (294.0 um2) | f4 final database |
| SLVT share | at most 32% of cells | 14.67% | f4 final database |
| Detailed routing | no violation | 1 end-of-line marker on M4 at a FIFO macro's pins | f4 |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | s2 |
| Mutants | 85% of 30, 70% of 20 in control | 90.0%, 90.0% | s2 |
| Scan shift | every chain | 16 chains pass on the final netlist | f4, `scripts/scan_shift_sim` |
| Four-state reset | no unknown control output | passes on the synthesized netlist | `scripts/xprop_sim` |
| Equivalence, structure, crossings, LVS | pass | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | s2 |
| Routing, gate-level runs on the final netlist | pass | gate-level runs pass; routing has 1 end-of-line marker on M4 at a FIFO macro's pins | s2 |
| DRC | clean | 85 markers of M4.W.3 at the north-edge pins (98 of 486 windows) | s2 |
| Clock slew | 60 ps | 21.7 ps worst at TT, none over | s2 |
| Slew | Liberty and SDC limits | 18 pins over at SS (func and shift), worst 392.4 ps against 320 ps | s2 |
| Static IR drop | 3% per rail | VDD 2.60%, VSS 2.62% | s2, feed points every 20 um on the M7 straps |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, wrappers for macros, clock gates and synchronizers |
| `models/` | simulation models of the two kit macros |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC of modes `func` and `shift`, by clock and interface |
| `flow/` | one Yosys or OpenROAD script per stage, driven by the Makefile |
| `scripts/` | own checks: floorplan, clocks, hold buffers, Vt mix, scan shift, four-state reset |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | runs table, run records and pictures |

## Tools and test command

The project needs the `signoff` command (sign-off of this block), Verilator,
Yosys with `read_slang`, OpenROAD, KLayout, Icarus Verilog, `jq` and tcllib,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks on the RTL
and then the flow through detailed placement, the floorplan check and
`signoff run --early` on the placed database. `make bench` and `make bench-384`
run the testbench at 512 and 384 contexts, and `make signoff` builds the GDS
and runs the whole sign-off with the own checks.

## State

RTL freeze is declared: the RTL of commit `dfecb93` is frozen and changes
only with a reason from a report, a review or a failing test.

Closed: specification, review table, reference model, RTL, testbench (twelve
runs, all passing at 512 and 384 contexts), coverage and mutants in CI,
placement on the designed floorplan at 1.0 GHz, scan chains cut again by
clock leaf after the tree, hold repair in both modes before routing, fill
and GDS, and these sign-off checks on the routed database of f4 (run s2):
design, bench, size, structure, coverage, crossings, equivalence,
placement, LVS, grid, parasitics, corners, power (214.3 mW on the
workload), macros, gatesim on the final netlist, mutants, IR drop, rtl,
clocks (clock slew and port skew), exceptions, constrained, sdc and goals.
The own checks on the final database pass for hold-buffer area (3.02%),
SLVT share (14.67%), the scan shift of all sixteen chains and the
four-state reset run.

Open, each in `signoff/pending` with its figure and cause:

- Timing on the routed database before any ECO: setup -82.4 ps at SS
  (30 endpoints; the clear sweep's enable fanning out to the APS macros'
  write data, and a balance chain fed by a long tree wire), hold -38.6 ps at
  FF (229 endpoints in func, 276 in shift), and 18 pins over the slew limit
  at SS. The ECO stage that repairs them ran its repair (1,266 hold buffers,
  12 slew buffers) but its detailed route ran into over a million markers
  and was stopped; the cause was not found, and the stage is back to one
  detailed route a mode, which has not finished a run either.
- The core_clk tree after routing: insertion 385.7 ps at SS (134 sinks over
  350 ps) and skew 112.0 ps at SS and 84.1 ps at FF against 80 ps. On the
  placement of f4 the tree builder left the ungated leaves late, and the
  branch balance and the macro joins work on placement estimates. The
  context, gcc and fifo_read groups are up to 49 ps early at SS.
- DRC: 85 markers of M4.W.3 on the north-edge pins, drawn 0.432 um deep,
  an even multiple of M4's 24 nm minimum width. `flow/pins.tcl` now draws
  them 0.456 um deep; that has not been through the deck.
- Routing: one end-of-line marker on M4 between two read-data nets at a
  FIFO macro's pins, which the router left after its last pass.

Run s2 ended SIGNOFF FAIL because the drc and routing misses had no pending
row when it started; the rows were added after it. With the present
`signoff/pending` the open items above are the whole list. The lock check
was not applicable in that run, because the clean checkout stood outside
the project's folder.

Run f4 was one `make signoff FLOW_THREADS=14` from a clean checkout
(`runs/f4_release.rst`). It reached the routed database and stopped in the
ECO stage; the finish stage was then run by hand on the routed database and
sign-off on its result. The hand-off views were not written from it.
