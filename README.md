# Ponteland-OHP slice

`ohp_slice` is the egress ODU overhead insertion slice of a 6.4 Tb/s OTN
switch. It takes one 1,024-bit flit per cycle at 1.0 GHz, sources the PM and
TCM1 to TCM6 BIP-8, BEI/BIAE and STAT fields, the APS/PCC bytes and the GCC1 and
GCC2 HDLC channels of up to 512 ODUs, and delivers every flit 8 cycles later.
It is built flat in ASAP7 with 19 SRAM macros and about 50,000 cells, by the
Yosys and OpenROAD Tcl flow in `flow/`.

<img src="runs/routed.png" width="260" alt="Routed ohp_slice, wires on M4 (blue), M5 (green), M6 (orange) and M7 (red): APS and GCC macros in the centre, context and BIP macros along the south edge, keep-out in the south-east corner">

The design is **signed off**: in run f12, `make signoff` in a fresh clone
with an empty build folder ran every stage from synthesis to the GDS, and
its sign-off run s8 on the final database ended `SIGNOFF PASS` in both
modes at SS, TT and FF; every own check passes (`runs/f12_release.rst`).

## Targets and results

Each figure names the run that made it (records in `runs/`). Run f12 ran
`make signoff` on commit `f76e53e`, whose flow scripts, constraints and RTL
(frozen at commit `dfecb93`) are those of this commit; sign-off figures are
run s8's on f12's final database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 flit per cycle | 1.000 | s8 bench `workload` |
| Latency | at most 12 cycles, the same for every flit | 8, spread 0 | s8 bench, all twelve runs |
| Size | about 50,000 cells | 49,990 synthesized, 67,297 in the final database (macros, taps and fill left out) | f12 |
| Starting utilization | 52% | 51.7% | f12 floorplan |
| Outline | 1.5 times as tall as wide | 176.688 x 265.680 um (1.504), 46,942 um2 | f12 floorplan |
| Flit pins | M4 and M6, west in, east out | 634 on M4, 404 on M6 each edge | f12 |
| Setup, SS | no negative slack | +11.0 ps (func); shift +4,365.8 ps; TT +218.6 ps | s8 |
| Hold, FF | no negative slack | +3.0 ps (func and shift); SS +12.2 ps, TT +7.3 ps | s8 |
| Insertion delay, skew (routed) | 350 ps, 80 ps | 328.7 ps; skew 74.9 ps at SS (253.8 to 328.7 ps) and 75.3 ps at FF | f12, `scripts/check_clocks.tcl` |
| Scheduled latency (routed) | within 15 ps at SS and FF | every group at both corners; context 297.8 to 317.8 ps at SS against 303 ps | f12 |
| Hold buffers | under 10% of cell area | 9,890, 7.33% (721.0 um2) | f12 final database |
| SLVT share | at most 32% of cells | 8.08% | f12 final database |
| Detailed routing | no violation | none (router and sign-off) | s8 |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | s8 |
| Mutants | 85% of 30, 70% of 20 in control | 90.0%, 90.0% | s8 |
| Scan shift | every chain | 16 chains pass on the final netlist | f12, `scripts/scan_shift_sim` |
| Four-state reset | no unknown control output | passes on the synthesized netlist | f12, `scripts/xprop_sim` |
| Equivalence, structure, crossings, LVS | pass | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | s8 |
| Gate-level runs on the final netlist | pass | pass | s8 |
| DRC | clean | no judged marker on 98 of 486 windows (41,527 markers in 15 rules that stock blocks break too are not judged) | s8 |
| Clock slew, port skew | 60 ps at TT; 50 ps | 43.7 ps; core_clk 38.0 ps at SS, 42.2 ps at TT, 46.4 ps at FF | s8 |
| Slew | Liberty and SDC limits | no pin over | s8 |
| Static IR drop | 3% per rail | 2.61% | s8, feed points every 20 um on the M7 straps |
| Power | (reported) | 209.5 mW at TT on the bench's workload | s8 |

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
extracted routed database that routes the whole level again, the routed
clock balance and last timing repair by threshold-voltage swaps, fill, GDS
and the hand-off views (GDS, LEF, Liberty at SS, TT and FF written one
session a corner, netlist, SPEF, SDC of both modes). Sign-off run s8 passed
every check of the command on the final database of f12, and the own
checks pass: insertion delay, skew and the schedule at SS and FF, hold-buffer
area (7.33%), SLVT share (8.08%), the scan shift of all sixteen chains and
the four-state reset run. `signoff/pending` is empty.

The last stages, after the ECO's route of the whole level, change no wire
and move no cell. A cell's twin of another threshold voltage differs from
it only in the implant layer, so:

- `flow/extract.tcl` extracts the routed level in a session that writes no
  database (extraction drops the router's patch rectangles from the wires it
  reads, which in run f8 left 18,654 V1 enclosure markers in the GDS);
- `flow/eco_clock.tcl` gives the clock buffers and gates of early subtrees
  their slower twins, on the extracted routed tree: the registers' spread
  at SS went from 101.3 ps (run f7) to 74.9 ps with 45 swaps;
- `flow/eco_vt.tcl` mends setup misses at SS with faster twins and hold
  misses at FF with slower ones, once a mode: 5 cells of the clear sweep's
  buffer tree took setup from -64.7 ps (-53.7 ps in f7; the balance
  delayed the sweep register's clock) to +11.0 ps, and 54 slower cells took
  hold from -1.9 to +3.0 ps;
- `flow/eco_vt_shift.tcl`, the same in mode shift, holds the scan enable
  on the registers' SE pins and not at the port: held at the port, it holds
  every clock gate's test enable, OpenSTA passes no edge through the gates,
  and the session left the gated registers untimed (run f9 read +6.1 ps of
  shift hold where sign-off read +0.8 ps); one slower buffer then took it to
  +3.0 ps (run f10).

The run path was one `make signoff` from an empty build folder (run f12):
about 70 minutes of stages to the GDS on 13 threads, then the views,
sign-off (18 minutes) and the own checks. Runs f7 and f10 had reached the
same figures in two parts, f7 to the ECO's route and f10 from there.

Left alone, and listed in `runs/h1_shift_enable.rst`: the earlier shift
sessions of the flow (the shift hold stage after the tree and the ECO's
shift session) still hold the scan enable at the port, so their hold
repair does not see the gated registers. On f7's post-tree database that
left three gated scan inputs short by up to 6.2 ps at FF and repaired 188
flit input paths that read short only because the gated registers drop
out of the ports' mean clock arrival (probe h1). Only the swap session and
sign-off time them; a run from the shift hold stage on would be needed to
change them. Hold at FF is +3.0 ps in both modes, and the context group's
latest pin lies 0.2 ps inside its window at SS. The mutant survivors and
why no run can show them are in `doc/verification.rst`, section 7.
