# Ponteland-OHP slice

`ohp_slice` is the egress ODU overhead insertion slice of a 6.4 Tb/s OTN
switch. It takes one 1,024-bit flit per cycle at 1.0 GHz, sources the PM and
TCM1 to TCM6 BIP-8, BEI/BIAE and STAT fields, the APS/PCC bytes and the GCC1 and
GCC2 HDLC channels of up to 512 ODUs, and delivers every flit 8 cycles later.
It is built flat in ASAP7 with 19 SRAM macros and about 50,000 cells, by the
Yosys and OpenROAD Tcl flow in `flow/`.

<img src="runs/routed.png" width="260" alt="Routed ohp_slice, wires on M4 (blue), M5 (green), M6 (orange) and M7 (red): APS and GCC macros in the centre, context and BIP macros along the south edge, keep-out in the south-east corner">

The design is **not signed off**. The whole flow reaches a routed database
with no router violation and a GDS (run f3), and the whole sign-off ran on
it in both modes at SS, TT and FF (run s1): timing, clock skew and clock
slew after routing, data slew, the VSS drop and one DRC rule at the north
pins are the open items (see State below). The ECO stage that
would repair them was started on the routed database and stopped unfinished.

## Targets and results

Each figure names the run that made it (records in `runs/`). Runs f3 and s1
used the frozen RTL of commit `dfecb93`; the bench, coverage and mutant
figures are from the last commit. Sign-off figures are from run s1 on the
routed database of f3 with fill, before any ECO.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 flit per cycle | 1.000 | bench `workload` (`signoff --only bench`) |
| Latency | at most 12 cycles, the same for every flit | 8, spread 0 | bench, all twelve runs |
| Contexts and macros | 384 to 512 contexts | 512, 19 macros | design |
| Size | about 50,000 cells | 49,990 synthesized, 62,332 in the final database (macros, taps and fill left out) | f2 synthesis, f3 |
| Starting utilization | 52% | 51.7% | f2 floorplan |
| Outline | 1.5 times as tall as wide | 176.688 x 265.680 um (1.504), 46,942 um2 | f2 floorplan |
| Flit pins | M4 and M6, west in, east out | 634 on M4, 404 on M6 each edge | r6 |
| Setup, SS | no negative slack | -23.9 ps, 6 endpoints (func) | s1 |
| Hold, FF | no negative slack | -68.5 ps, 532 endpoints (func); shift alike | s1 |
| Insertion delay, skew (routed) | 350 ps, 80 ps | 341.6 ps, 105.0 ps at SS; 265.7 ps, 92.7 ps at FF (skew missed) | f3, `make check-clocks` |
| Scheduled latency (routed) | within 15 ps at SS and FF | fifo_write within; the five core_clk groups 8 to 59 ps early at SS | f3 |
| Hold buffers | under 10% of cell area | 4,186, 3.22% (305.2 um2) | f3 final database |
| SLVT share | at most 32% of cells | 10.61% | f3 final database |
| Detailed routing | no violation | 0 after five passes | f3 |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | `signoff --only mutants` |
| Scan shift | every chain | 16 chains pass on the final netlist | f3, `scripts/scan_shift_sim` |
| Four-state reset | no unknown control output | passes on the synthesized netlist | `scripts/xprop_sim` |
| Equivalence, structure, crossings, LVS | pass | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | s1 |
| Routing, gate-level runs on the final netlist | pass | pass | s1 |
| DRC | clean | 43 markers of M4.W.2 at the north-edge pins (98 of 486 windows) | s1 |
| Clock slew | 60 ps | 253.1 ps worst, 32 pins over at TT | s1 |
| Slew | Liberty and SDC limits | 120 pins over at SS (func and shift) | s1 |
| Static IR drop | 3% per rail | VDD within; VSS 3.65% (25.5 mV) | s1, feed points every 20 um on the M7 straps |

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
clock leaf after the tree, hold repair in both modes, detailed routing with
no violation, fill and GDS, and these sign-off checks on the routed
database (run s1): bench, coverage, design, size, structure, crossings,
equivalence, placement, grid, macros, LVS, parasitics, corners, power,
mutants, goals,
routing (no marker, open or short), gatesim on the final netlist, rtl, sdc,
constrained and exceptions.
The own checks on the final database pass for hold-buffer area (3.22%), SLVT
share (10.61%), the scan shift of all sixteen chains and the four-state
reset run.

Open, each in `signoff/pending` with its figure and cause:

- Timing on the routed database before any ECO: setup -23.9 ps at SS
  (6 endpoints), hold -68.5 ps at FF (532 endpoints), and 120 pins over the
  slew limit at SS. The ECO stage (func, then shift) repairs them on
  extracted parasitics; its first run added 1,627 hold buffers but its
  detailed route walked the whole die and was stopped for time.
- The core_clk tree after routing: 105.0 ps of skew at SS against 80 ps, and
  the scheduled macro groups 8 to 59 ps early, because the branch balance
  and the macro joins worked on placement estimates. Insertion delay is
  within its limit (341.6 ps).
- Static IR drop on VSS: 3.65% against 3%, at the keep-out's north edge.
- Clock slew: 32 clock pins over the 60 ps limit at TT (worst 253.1 ps),
  on a few routed leaf nets of the delay stages that reach their flops
  through long wires; the same nets give the routed skew.
- DRC: 43 markers of M4.W.2 on the north-edge pins, which are drawn 0.5 um
  deep against a 0.48 um limit (the deck sampled 98 of 486 windows).
- Record: `runs/signoff.csv` needs a whole run with `--record`, not made yet.

Run s1 ended SIGNOFF FAIL only because twelve checks that passed still had
old pending rows; with the present `signoff/pending` the open items above
are the whole list. Its figures: 49,971 synthesized cells (sign-off's
count), 9,483.2 um2 of cell area, 629,270 um of wire, 210.8 mW on the
workload.

The hand-off views (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF,
SDC of both modes) were written by `flow/views.tcl` from the same final
database, one corner a session, and are not committed.

The sign-off and own-check figures above were made stage by stage in one
build folder with the committed scripts (runs f3 and s1), not by one
`make signoff` from a clean checkout; the tree stage's database is run c2's,
built by the same script before comments were edited.
