# Ponteland-OHP slice

`ohp_slice` is the egress ODU overhead insertion slice of a 6.4 Tb/s OTN
switch. It takes one 1,024-bit flit per cycle at 1.0 GHz, sources the PM and
TCM1 to TCM6 BIP-8, BEI/BIAE and STAT fields, the APS/PCC bytes and the GCC1 and
GCC2 HDLC channels of up to 512 ODUs, and delivers every flit 8 cycles later.
It is built flat in ASAP7 with 19 SRAM macros and about 50,000 cells, by the
Yosys and OpenROAD Tcl flow in `flow/`.

<img src="runs/routed.png" width="260" alt="Routed ohp_slice, wires on M4 (blue), M5 (green), M6 (orange) and M7 (red): APS and GCC macros in the centre, context and BIP macros along the south edge, keep-out in the south-east corner">

The design is **not signed off**. One `make signoff` from a clean checkout
(run f6) built the level to GDS with an ECO stage that repaired the
extracted routed database and routed the whole level again with no marker.
Sign-off in both modes at SS, TT and FF (run s3) passed setup, hold, DRC,
routing, IR drop and most other checks of the command. It found five pins
over the slew limit at SS, and two core_clk registers that the clock tree
leaves apart from the rest: one misses the port skew limit and the other the
clock slew limit. The own clock checks fail as well: the core_clk tree misses
its insertion, skew and schedule targets after routing (see State below).

## Targets and results

Each figure names the run that made it (records in `runs/`). Runs f6 and s3
used the frozen RTL of commit `dfecb93` and the flow of commit `ff1cfe0`;
sign-off figures are s3's on the final database of f6. The clock stage
changed after f6 (run k2, commit `4f4cb66`), and that change has not been
routed yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 flit per cycle | 1.000 | s3 bench `workload` |
| Latency | at most 12 cycles, the same for every flit | 8, spread 0 | s3 bench, all twelve runs |
| Contexts and macros | 384 to 512 contexts | 512, 19 macros | design |
| Size | about 50,000 cells | 49,990 synthesized, 72,481 in the final database (macros, taps and fill left out) | f6 |
| Starting utilization | 52% | 51.7% | f6 floorplan |
| Outline | 1.5 times as tall as wide | 176.688 x 265.680 um (1.504), 46,942 um2 | f6 floorplan |
| Flit pins | M4 and M6, west in, east out | 634 on M4, 404 on M6 each edge | f6 |
| Setup, SS | no negative slack | +4.9 ps (func); +4,327 ps (shift); TT +248.5 ps | s3 |
| Hold, FF | no negative slack | +3.7 ps (func and shift); SS +12.0 ps, TT +12.8 ps | s3 |
| Insertion delay, skew (routed) | 350 ps, 80 ps | 367.9 ps (62 sinks over), 131.2 ps at SS; 264.0 ps, 94.0 ps at FF (both missed) | f6, `scripts/check_clocks.tcl` |
| Scheduled latency (routed) | within 15 ps at SS and FF | fifo_read and fifo_write within; context, bip, aps and gcc up to 54 ps early at SS | f6 |
| Hold buffers | under 10% of cell area | 9,707, 6.91% (707.6 um2) | f6 final database |
| SLVT share | at most 32% of cells | 15.22% | f6 final database |
| Detailed routing | no violation | none (router and sign-off) | f6, s3 |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | s3 |
| Mutants | 85% of 30, 70% of 20 in control | 90.0%, 90.0% | s3 |
| Scan shift | every chain | 16 chains pass on the final netlist | f6, `scripts/scan_shift_sim` |
| Four-state reset | no unknown control output | passes on the synthesized netlist | f6, `scripts/xprop_sim` |
| Equivalence, structure, crossings, LVS | pass | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | s3 |
| Gate-level runs on the final netlist | pass | pass | s3 |
| DRC | clean | no judged marker on 98 of 486 windows (41,858 markers in 15 rules that stock blocks break too are not judged) | s3 |
| Clock slew | 60 ps | 135.1 ps at one register's clock pin at TT (missed); port skew on core_clk 72.0 ps at SS against 50 ps (missed) | s3 |
| Slew | Liberty and SDC limits | 5 pins over at SS (func and shift), worst 347.9 ps against 320 ps | s3 |
| Static IR drop | 3% per rail | VDD 2.60%, VSS 2.62% | s3, feed points every 20 um on the M7 straps |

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
clock leaf after the tree, hold repair in both modes, an ECO stage on the
extracted routed database that routes the whole level again, fill, GDS and
the hand-off views (GDS, LEF, Liberty at SS, TT and FF written one session a
corner, netlist, SPEF, SDC of both modes). On the final database of f6,
run s3 passed setup and hold at every corner in both modes, DRC, routing,
IR drop, design, bench, size, structure, coverage, crossings, equivalence,
placement, LVS, grid, parasitics, corners, power, macros, gatesim on the
final netlist, mutants, rtl, sdc, constrained, exceptions and goals
(`runs/f6_release.rst`). The own checks on the final database pass
for hold-buffer area (6.91%), SLVT share (15.22%), the scan shift of all
sixteen chains and the four-state reset run.

Open, each in `signoff/pending` with its figure and cause:

- Slew: five pins over the 320 ps limit at SS (worst 347.9 ps). The ECO
  repaired slew before its route, and the route that followed changed the
  wires.
- Clocks (sign-off): port skew on core_clk 72.0 ps at SS and 55.4 ps at TT
  against 50 ps at `flit_out_valid`, and 135.1 ps of clock slew at TT
  against 60 ps at one gcc framer register. Both registers hang on tree
  nets that also drive leaf buffers, which no balance chain reaches
  (run k2).
- The core_clk tree after routing: insertion 367.9 ps at SS (62 sinks over
  350 ps) and skew 131.2 ps at SS and 94.0 ps at FF against 80 ps; context,
  bip, aps and gcc come up to 54 ps early. Run k2 traced the late sinks to
  the branch balance, which read latencies on nets whose parasitics it had
  just dropped and gave 1,140 branches one to three buffers too many, and to
  the removal of a tree-builder delay buffer with a 213 um net; two
  registers are out of reach of any balance chain. With the fix of k2 the
  tree's estimate on f6's placement is 278.3 to 335.2 ps with every group in
  its window, and global route ends at -12.5 ps setup and -14.7 ps hold
  before the ECO, but that tree has not been routed.

Run s3 ended SIGNOFF FAIL. `signoff/pending` still held the rows of run f4
when it started, so the slack, drc and routing rows had nothing left failing
under them (the command fails a stale row), and the clock misses had no
row. The rows were replaced after it, and run s3b took slack, electrical,
clocks, routing and drc again on the same database: slack, drc and routing
passed, clocks and electrical stood open under their rows, and no row was
stale. The open items above are the whole list.

Run f6 was one `make signoff FLOW_THREADS=13` from a clean checkout
(`runs/f6_release.rst`). Sign-off took 35 minutes of it, the two
detailed routes about three hours.
