# Ponteland-OHP slice

`ohp_slice` is the egress ODU overhead insertion slice of a 6.4 Tb/s OTN
switch. It takes one 1,024-bit flit per cycle at 1.0 GHz, sources the PM and
TCM1 to TCM6 BIP-8, BEI/BIAE and STAT fields, the APS/PCC bytes and the GCC1 and
GCC2 HDLC channels of up to 512 ODUs, and delivers every flit 8 cycles later.
It is built flat in ASAP7 with 19 SRAM macros and about 50,000 cells, by the
Yosys and OpenROAD Tcl flow in `flow/`.

<img src="runs/placed.png" width="260" alt="Placed ohp_slice: flit pins west and east, APS and GCC macros in the centre, context and BIP macros along the south edge, keep-out in the south-east corner">

The design is **not signed off**. It is placed and has a clock tree and a
global route at 1.0 GHz, but detailed routing does not converge yet, so there
is no GDS and no whole sign-off run (see State below).

## Targets and results

Each figure names the run that made it (records in `runs/`). Runs r6, f1 and
g1 used the RTL of commit `d7cc00c`, before the last RTL change (delay stages
gated in 128-bit segments, made because f1 missed the skew limit); the bench,
coverage and mutant figures are from the last commit. Placement figures are at
the slow corner with ideal clocks and placement parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 flit per cycle | 1.000 | bench `workload` (`signoff --only bench`) |
| Latency | at most 12 cycles, the same for every flit | 8, spread 0 | bench, all twelve runs |
| Contexts and macros | 384 to 512 contexts | 512, 19 macros | design |
| Size | about 50,000 cells | 50,242 synthesized, 54,040 placed | r6 |
| Starting utilization | 52% | 51.76% | r6 |
| Outline | 1.5 times as tall as wide | 176.688 x 265.680 um (1.504) | r6 |
| Flit pins | M4 and M6, west in, east out | 634 on M4, 404 on M6 each edge | r6 |
| Setup, core_clk, SS | no negative slack | +8.9 ps placed | r6 |
| Hold, SS | no negative slack | +19.6 ps placed | r6 |
| SLVT share | at most 32% of cells | 3.9% placed | r6 |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% | `signoff --only mutants` |
| Gate-level runs | every run from 3 random starts and all ones | 12 of 12 on the synthesized and placed netlists | g1 |
| Insertion delay, skew | 350 ps, 80 ps | 358.7 ps, 98.8 ps at SS (missed); 363.8 ps, 104.9 ps with segmented gates | f1, f2, tree on placement estimates |
| Scheduled latency | within 15 ps at SS and FF | 4 of 5 core_clk groups within; context 15.6 ps off | f1 |
| Hold buffers | under 10% of cell area | 6.42% (617 um2) | f1, after the tree |
| Setup and hold after global route | no negative slack | -16.0 ps setup SS, -6.4 ps hold FF | f1 |
| Routing, DRC, LVS | clean | open: detailed routing does not converge | b2, f1 |
| Static IR drop | 3% per rail | open | not routed |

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

RTL freeze is declared: the RTL changes only with a reason from a report, a
review or a failing test.

Closed: specification, review table, reference model, RTL, testbench (twelve
runs, all passing at 512 and 384 contexts), coverage and mutants in CI,
placement on the designed floorplan at 1.0 GHz, gate-level runs of the
synthesized netlist, clock-domain crossings and netlist structure (sign-off
checks on the placed netlist), and the hold-buffer and Vt-mix budgets after the
clock tree.

Open, each in `signoff/pending` with its figure and cause:

- Detailed routing stops at about 17,000 markers on M2 and M3 (runs b2 and
  f1). The 8,500 to 9,500 hold buffers, most of them on scan inputs of chains
  stitched by location before the tree, crowd pin access there. The next step
  is to restitch the chains by clock leaf after the tree.
- The core_clk tree misses its insertion and skew limits (358.7 to 363.8 ps
  and 98.8 to 104.9 ps against 350 and 80). Splitting each delay stage's clock
  gate into 128-bit segments (run f2) did not help: the spread lies between
  gated and ungated branches, which the tree builder balances coarsely, so the
  next change is in the clock tree script.
- GDS, hand-off views, IR drop, DRC, LVS and the whole sign-off run follow the
  routed database.
