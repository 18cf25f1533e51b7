# Ponteland-OHP slice

`ohp_slice` is the egress ODU overhead insertion slice of a 6.4 Tb/s OTN
switch. It takes one 1,024-bit flit per cycle at 1.0 GHz, sources the PM and
TCM1 to TCM6 BIP-8, BEI/BIAE and STAT fields, the APS/PCC bytes and the GCC1 and
GCC2 HDLC channels of up to 512 ODUs, and delivers every flit 8 cycles later.
It is built flat in ASAP7 with 19 SRAM macros and about 50,000 cells, by the
Yosys and OpenROAD Tcl flow in `flow/`.

<img src="runs/routed.png" width="260" alt="Routed ohp_slice, wires on M4 (blue), M5 (green), M6 (orange) and M7 (red): APS and GCC macros in the centre, context and BIP macros along the south edge, keep-out in the south-east corner">

The design is **signed off**: in run f14, `make signoff` in a fresh clone
ran every stage from synthesis to the GDS, and its sign-off run s10 on
the final database ended `SIGNOFF PASS` in both modes at SS, TT and FF;
every own check passes (`runs/f14_release.rst`). Sign-off run s11 repeated
the whole sign-off and the own checks on the same database with the bench
of commit `b524dec`, and passed with every figure equal to s10's
(`runs/s11_bench_full_drop.rst`). Run s12 passed sign-off with the release
bars on the same database, and thirty more draws of the DRC windows found
no judged marker (`runs/s12_release_drc_draws.rst`).

## Targets and results

Each figure names the run that made it (records in `runs/`). Run f14 ran
`make signoff` on commit `65cffad`, whose flow scripts, constraints and RTL
(frozen at commit `dfecb93`) are those of this commit. Sign-off figures are
run s11's on f14's final database, made by `make signoff` on commit
`b524dec` (this commit's testbench), which rebuilt no stage; they equal run
s10's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 flit per cycle | 1.000 | s11 bench `workload` |
| Latency | at most 12 cycles, the same for every flit | 8, spread 0 | s11 bench, all twelve runs |
| Size | about 50,000 cells | 49,990 synthesized, 67,437 in the final database (macros, taps and fill left out) | f14 |
| Starting utilization | 52% | 51.7% | f14 floorplan |
| Outline | 1.5 times as tall as wide | 176.688 x 265.680 um (1.504), 46,942 um2 | f14 floorplan |
| Flit pins | M4 and M6, west in, east out | 634 on M4, 404 on M6 each edge | f14 |
| Setup, SS | no negative slack | +12.9 ps (func); shift +4,373.5 ps; TT +254.5 ps | s11 |
| Hold, FF | no negative slack | +4.9 ps (func and shift); SS +13.0 ps, TT +12.5 ps | s11 |
| Insertion delay, skew (routed) | 350 ps, 80 ps | 319.0 ps; skew 74.9 ps at SS (244.0 to 319.0 ps) and 67.3 ps at FF | f14, `scripts/check_clocks.tcl` |
| Scheduled latency (routed) | within 15 ps at SS and FF | every group at both corners; core_clk joins 7.0 ps before to 7.0 ps after, FIFO write joins up to 13.5 ps after, at SS | f14 |
| Hold buffers | under 10% of cell area | 10,068, 7.45% (734.0 um2) | f14 final database |
| SLVT share | at most 32% of cells | 8.12% | f14 final database |
| Detailed routing | no violation | none (router and sign-off) | s11 |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | s11 |
| Mutants | 85% of 30, 70% of 20 in control | 90.0%, 90.0% | s11 |
| Scan shift | every chain | 16 chains pass on the final netlist | f14, `scripts/scan_shift_sim` |
| Four-state reset | no unknown control output | passes on the synthesized netlist | f14, `scripts/xprop_sim` |
| Equivalence, structure, crossings, LVS | pass | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | s11 |
| Gate-level runs on the final netlist | pass | pass | s11 |
| DRC | clean | no judged marker on 98 of 486 windows (41,442 markers in 15 rules that stock blocks break too are not judged); none on 388 windows reached by 31 draws, 362 of the 389 that hold a standard cell | s11; s12 |
| Clock slew, port skew | 60 ps at TT; 50 ps | 41.5 ps; core_clk 39.6 ps at SS, 42.2 ps at TT, 45.2 ps at FF | s11 |
| Slew | Liberty and SDC limits | no pin over | s11 |
| Static IR drop | 3% per rail | 2.61% | s11, feed points every 20 um on the M7 straps |
| Power | (reported) | 209.6 mW at TT on the bench's workload | s11 |
| Release bars | nothing open, figures as recorded | `SIGNOFF PASS`, 29 checks, every figure of `runs/signoff.csv` measured again and equal | s12 |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, wrappers for macros, clock gates and synchronizers |
| `models/` | simulation models of the two kit macros |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC of modes `func` and `shift`, by clock and interface |
| `flow/` | one Yosys or OpenROAD script per stage, driven by the Makefile |
| `scripts/` | own checks: floorplan, clocks, hold buffers, Vt mix, scan shift, four-state reset; the count of DRC windows drawn |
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
and runs the whole sign-off with the own checks. On the database that it
built, `make release` runs sign-off with the release bars, and `make
drc-draws` runs sign-off's drc check on thirty more draws of the die's 10 um
windows (`DRC_SEEDS`) and counts the windows covered
(`scripts/drc_windows.py`, which judges nothing).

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
session a corner, netlist, SPEF, SDC of both modes). Sign-off runs s10 and
s11 passed every check of the command on the final database of f14, and the own
checks pass: insertion delay, skew and the schedule at SS and FF, hold-buffer
area (7.45%), SLVT share (8.12%), the scan shift of all sixteen chains and
the four-state reset run. `signoff/pending` is empty.

Every session that repairs timing in mode shift (the shift hold stage
after the tree, the ECO's shift session and the swap session) holds the
scan enable on the registers' SE pins and not at the port
(`flow/shift_enable.tcl`). Held at the port, the case value also holds
every clock gate's test enable, OpenSTA passes no edge through the gates,
and the gated registers go untimed: the shift hold stage then missed three
gated scan inputs and repaired 188 flit input paths that read short only
because the gated registers dropped out of the ports' mean clock arrival
(probe h1, `runs/h1_shift_enable.rst`). Since run f13 the swap session
finds nothing to mend in mode shift.

The clock stage joins each macro's clock pins to the register tree at a
tap chosen on its estimate. The routed joins came 6.2 ps later than that
estimate on average (run f13, standard deviation 5.7 ps), and one context
join 17.5 ps after its intended latency, outside the 15 ps window; the
core_clk joins now aim 6 ps early, and a join goes back to its best tap
if the last move of the tap loop left it worse (run f14: every join within
its window at SS and FF).

The last stages, after the ECO's route of the whole level, change no wire
and move no cell. A cell's twin of another threshold voltage differs from
it only in the implant layer, so:

- `flow/extract.tcl` extracts the routed level in a session that writes no
  database (extraction drops the router's patch rectangles from the wires it
  reads, which in run f8 left 18,654 V1 enclosure markers in the GDS);
- `flow/eco_clock.tcl` gives the clock buffers and gates of early subtrees
  their slower twins, on the extracted routed tree: the registers' spread
  at SS went from 101.3 ps (run f7) to 74.9 ps with 45 swaps, and from
  90.1 to 74.9 ps with 6 in run f14;
- `flow/eco_vt.tcl` mends setup misses at SS with faster twins and hold
  misses at FF with slower ones, once a mode: in run f12, 5 cells of the
  clear sweep's buffer tree took setup from -64.7 ps to +11.0 ps and 54
  slower cells took hold from -1.9 to +3.0 ps; in run f14 setup needed no
  swap (+12.9 ps) and one slower cell took hold from +3.0 to +4.9 ps.

The run path is one `make signoff` in a fresh clone: in run f12, about 70
minutes of stages to the GDS on 13 threads, then the views, sign-off (18
minutes) and the own checks. In run f14 the stages from the clock tree on
took 71 minutes and sign-off 20, on a slower machine; its first invocation
was stopped after the tree's repair stage, and the second redid the stages
from the clock tree on (`runs/f14_release.rst`).

Left alone: margins stay thin. Hold at FF is +4.9 ps in both modes, setup
at SS +12.9 ps, core_clk port skew at FF 45.2 ps against 50 ps, and the
second FIFO write join lies 13.5 ps after its intended latency at SS (the
msg_clk joins keep no offset). The mutant survivors and why no run can
show them are in `doc/verification.rst`, section 7.
