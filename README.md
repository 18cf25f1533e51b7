# Ponteland-OHP slice

`ohp_slice` is the egress ODU overhead insertion slice of a 6.4 Tb/s OTN
switch. It takes one 1,024-bit flit per cycle at 1.0 GHz, sources the PM and
TCM1 to TCM6 BIP-8, BEI/BIAE and STAT fields, the APS/PCC bytes and the GCC1 and
GCC2 HDLC channels of up to 512 ODUs, and delivers every flit 8 cycles later.
It is built flat in ASAP7 with 19 SRAM macros and about 50,000 cells, by the
Yosys and OpenROAD Tcl flow in `flow/`.

<img src="runs/overview.png" width="300" alt="Final placement of ohp_slice in run f18 (release 1.1), cell density per 4 um bin from white (0) to dark red (100%): GCC and APS macros in the centre, eight context (CTX) macros and the BIP macro along the south edge, two message FIFO (MSG) macros in the north-west corner, hatched keep-out in the south-east corner, flit input pins on the west edge and flit output pins on the east edge (M4 blue, M6 orange), and register, message, clock and scan pins on the north edge">

This is **release 1.1**, built from commit `575472b`. Run f18, `make
signoff` in a fresh clone, built the GDS and the hand-off views; its
sign-off run s19 ended `SIGNOFF PASS` at the locked limits, every own check
passed, and `make release` on the same database (run s20) ended `SIGNOFF
PASS` with the release bars. `signoff/pending` is empty. The release note,
with the changes since release 1.0, the views' sizes and SHA-256 sums and
every open item, is `doc/release_1.1.rst`, and the run record
`runs/f18_release.rst`. Release 1.0 (commit `034372f`, run f17) is
described in `doc/release_1.0.rst`.

Run f19 rebuilt release 1.1 with `make signoff` from a fresh clone of
commit `ae44c26` (release 1.1's flow, records only since) on a machine
without any earlier build folder: its netlist, LEF abstract and five timing
models are byte-identical to release 1.1's, its sign-off run s21 ended
`SIGNOFF PASS` with every figure below unchanged, every own check
passed, and `make release` (run s22) ended `SIGNOFF PASS` with the release
bars (`runs/f19_rebuild.rst`). `make derate-margin` then timed f19's
final database with variation derates from sign-off's 5% up: the block
meets 6% (setup +2.9 ps at SS, hold +4.4 ps at FF) and misses 7%
(`doc/integration.rst`, section 3.3).

Since commit `4de3f6c` the flow writes the GDS, SPEF and SDC views so that
they repeat byte for byte on the same database: the GDS stream's library
and cell dates and the SPEF header's date are cleared, and the SDC views'
SRAM derate lines come in library cell order. Run f20 made the finish
stage and the views again on a copy of f19's database: the final database,
DEF and netlist are byte-identical to f19's, every view equals f19's but
for those dates and that order, sign-off run s23 ended `SIGNOFF PASS` with
every figure below unchanged, `make release` (run s24) ended `SIGNOFF PASS`
with the release bars, every own check and `make check-views` passed, and
the finish stage and the views made a second time gave the same SHA-256
sum for the GDS and every view (`runs/f20_views.rst`). The GDS, the three SPEF files and
the shift SDC view at SS therefore have other SHA-256 sums than those of
release 1.1's note; the other views keep them.

## Targets and results

Each figure names the run that made it (records in `runs/`). Run f18 ran
`make signoff`, `make release`, `make views` and `make check-views` in a
fresh clone of commit `9791bec`, updated to `575472b` during its ECO stage:
every script that differs between the two was first read after the update,
and the running make kept the rules of `9791bec`, which lack only one
dependency of the views (`runs/f18_release.rst`); sign-off run s19
is its sign-off and s20 its release run. Its databases up to the clock-net
ECO are byte-identical to those of run f17 (release 1.0); the hold-margin
ECO then added 176 hold buffers. Later commits add records, `make
derate-margin` and the dates and order of the views (run f20). The
RTL is frozen at commit `dfecb93`. Setup, hold, port timing, power and the block's
Liberty models rest on the SRAMs' typical-only Liberty view, scaled to each
corner (`doc/specification.rst`, section 3), and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 flit per cycle | 1.000 | s19 bench `workload` |
| Latency | at most 12 cycles, the same for every flit | 8, spread 0 | s19 bench, all twelve runs |
| Size | about 50,000 cells | 49,971 synthesized (+19 macros), 68,314 in the final database (macros, taps and fill left out) | f18 |
| Starting utilization | 52% | 51.7% | f14 floorplan, the same outline in f18 |
| Outline | 46,943 um2 at most, 1.5 times as tall as wide | 176.688 x 265.680 um (1.504), 46,942 um2 | s19 `goals` |
| Flit pins | M4 and M6, west in, east out | 634 on M4, 404 on M6 each edge | f18 |
| Setup, SS (estimate) | no negative slack | +14.3 ps (func); shift +4,354.4 ps; TT +256.9 ps | s19 |
| Hold, FF (estimate) | no negative slack | +9.1 ps (func and shift; +3.7 ps in release 1.0); SS +17.2 ps (func), +14.3 ps (shift) | s19 |
| SRAM checks (estimate) | scaled to the corner | 68.25 ps setup and hold at SS, 52.5 ps at FF; every macro endpoint within slack | s19 |
| Insertion delay, skew (routed) | 350 ps, 80 ps | 329.4 ps; skew 75.5 ps at SS (253.8 to 329.4 ps), 62.4 ps at FF | f18, `scripts/check_clocks.tcl` |
| Scheduled latency (routed) | within 15 ps at SS and FF | every group; FIFO write join 93.0 ps against 88 +/- 15 ps at SS | f18 |
| Hold buffers | under 10% of cell area | 10,466, 7.70% (763.0 um2); delay pipe 3.78%, scan 1.07%, flit ports 0.97% | f18 final database |
| SLVT share | at most 32% of cells | 8.66% | f18 final database |
| Detailed routing | no violation | none (router and sign-off) | s19 |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | s19 |
| Mutants | 85% of 30, 70% of 20 in control | 90.0%, 90.0% | s19 |
| Scan shift | every chain | 16 chains pass on the final netlist | f18, `scripts/scan_shift_sim` |
| Four-state reset | no unknown control output | passes on the synthesized netlist | f18, `scripts/xprop_sim` |
| Equivalence, structure, crossings, LVS | pass | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | s19 |
| Gate-level runs on the final netlist | pass | pass | s19 |
| DRC | clean | no judged marker (41,586 markers in rules that stock blocks break too are not judged) | s19 |
| Clock slew | 60 ps at TT | 42.0 ps | s19 |
| Port skew | 50 ps | core_clk 44.2 ps at SS, 40.1 ps at TT, 37.4 ps at FF | s19 |
| Slew | Liberty and SDC limits | no pin over | s19 |
| Static IR drop (estimate) | 3% per rail | 2.61% | s19, feed points every 20 um on the M7 straps |
| Power (estimate) | (reported) | 209.7 mW at TT on the bench's workload | s19 |
| Release bars | nothing open, figures as recorded | pass, 18 recorded figures within tolerance | s20 |
| Abutment | no spacing rule broken across the shared south edge | nearest shapes 0.074 um apart on M5 (limit 0.072 um), 0.096 um on M4, as in f17 | f18 GDS, `scripts/check_abutment.py` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, wrappers for macros, clock gates and synchronizers |
| `models/` | simulation models of the two kit macros |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC of modes `func` and `shift`, by clock and interface |
| `flow/` | one Yosys or OpenROAD script per stage, driven by the Makefile |
| `scripts/` | own checks: floorplan, clocks, hold buffers by path class, Vt mix, scan shift, four-state reset, read-back of the hand-off views, abutment; records: clock group table, worst paths by class, view manifest, slack against the variation derate |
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
and the hand-off views and runs the whole sign-off with the own checks. On
the database that it built:

| Target | What it does |
|---|---|
| `make release` | sign-off with the release bars: nothing may be open, and the figures are held to `runs/signoff.csv` |
| `make views` | GDS, LEF abstract, Liberty models of mode `func` at SS, TT and FF and of mode `shift` at SS and FF, netlist, SPEF per corner, SDC of each mode and corner with that corner's derates (`build/flow/views`) |
| `make check-views` | reads every view back (KLayout for the GDS and LEF, OpenSTA for the rest) and holds three port arcs of each interface in every model to the block's own timing |
| `make clock-table RUN=name` | the clock check at SS, TT and FF, then `doc/clock_groups.rst` |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF of each mode, by class, from sign-off's reports |
| `make overview-picture` | the picture above, from the final DEF |
| `make check-abutment` | the GDS and its mirror image abutted on the south edge, every metal and via layer held to its largest spacing in the kit's technology LEF (also part of `make signoff`'s own checks) |
| `make derate-margin` | worst setup and hold slack of the final database and its failing endpoints for variation derates from 5% to 15%, each mode at SS and FF (`build/flow/reports/derate_margin_*.txt`) |
| `make view-manifest RELEASE=n RUN=name COMMIT=hash` | the views with their sizes and SHA-256 sums, `doc/release_n_views.rst`, for the release note |

## State

RTL freeze is declared: the RTL of commit `dfecb93` is frozen and changes
only with a reason from a report, a review or a failing test.

Closed: specification, review table, reference model, RTL, testbench (twelve
runs, all passing at 512 and 384 contexts), coverage and mutants in CI,
placement on the designed floorplan at 1.0 GHz, scan chains cut again by
clock leaf after the tree, hold repair in both modes, an ECO stage on the
extracted routed database that routes the whole level again, the routed
clock balance and last timing repair by threshold-voltage swaps, fill, GDS
and the hand-off views with their read-back. The SRAMs' setup and hold
checks are scaled to the corner, and setup and hold pass at SS and FF in
both modes with them (runs s13 and s14).

Closed by run f16: the clocks that run f15 missed (core_clk port skew at
FF and TT, one clock pin's slew at TT, the first FIFO write join at SS,
register skew at FF; `runs/f15_closure.rst`). The clock-net ECO stage
`flow/eco_clock_nets.tcl`, first run as probe e4 (`runs/e4_clock_nets.rst`),
reads its own extraction of the swapped database and mends three kinds of
routed clock net at their cause: a net whose wire delays its far buffer
loads by more than 60 ps at FF gets a buffer at their centroid, a register
clock pin over 60 ps of slew gets a buffer from its driver, and a
scheduled macro pin out of its window behind a weak tap gets a larger
tap. Each cell is chosen by the latency change it makes on the placement
estimate, and only the touched nets are routed again. In run f16 it added
two buffers and resized one tap (port skew 37.4 ps at FF, clock slew
42.0 ps, FIFO write join 93.0 ps at SS, register skew 62.4 ps at FF).

Closed by run f17: release 1.0, from a clean checkout of commit `034372f`
through sign-off, the release bars and the views, with its release note
(`doc/release_1.0.rst`), the integration notes and the clock group table
from its database, and the abutment check on its GDS.

Closed by run f18: release 1.1 (`doc/release_1.1.rst`). Timed flat in the
chip, a block's hold paths come out a few picoseconds worse than alone (4
to 6 ps on ASAP7 blocks in the signoff tool's notes on closing), and
release 1.0 held +3.7 ps at FF. The hold-margin ECO stage
`flow/eco_hold.tcl`, after the clock-net ECO, repairs hold at FF to 10 ps
in mode func in a session that loads the FF corner alone with the sign-off
constraints and its own extraction, so that it times the block as sign-off
does; it locks every other cell and routes only the nets that it changed.
First run as probe e5 on f17's database (`runs/e5_hold_margin.rst`), it
added 176 buffers (12.8 um2) on the 175 endpoints under 10 ps, and hold at
FF went to +9.1 ps in both modes with setup unchanged. The SDC views are
now written one a mode and corner with that corner's derates (release 1.0
had one a mode with the SS derates), and the shift views hold the scan
enable on the registers' SE pins while the model is written, so that the
shift models have the gated flit output registers' arcs, which release
1.0's lacked.

Open: nothing in sign-off. The items outside sign-off's checks, each with
its reason and what chip integration must do, are listed in the release
note, section 4 (SRAM views typical only, models without derates, macro
layout and LVS, stock DRC markers, keep-out strap ends, abutment margin,
static drop share, hold margin against the chip's flat timing, memory
test, mutant survivors). On the hold margin, `make derate-margin` gives the
widest chip derate that the block meets: 6%, with 4.4 ps of hold at FF
left, which the 4 to 6 ps of flat timing may take (run f19).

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

The swap stages after the ECO's route of the whole level change no wire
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

The clock-net ECO and the hold-margin ECO after the swaps add cells and
route only the nets that they touch.

The run path is one `make signoff` in a fresh clone. In run f18 it took
11,820 s on 12 threads (`runs/f18_release.rst`), against f17's
7,800 s; the hold-margin ECO takes 23 minutes, and other jobs shared the
machine during f18's first 40 minutes.

Left alone: setup at SS stays at +14.3 ps (run s19, GCC framer), and hold
at FF is +9.1 ps, which leaves 3 to 5 ps beyond the 4 to 6 ps that flat
chip timing may take. The mutant survivors and why no run can
show them are in `doc/verification.rst`, section 7. The Liberty models are
written without the SDC's derates, because `write_timing_model` sets them
aside, and without the ports' driving cells (`flow/ideal_drivers.tcl`:
`set_drive 0` had left the SDC's driving cell in every arc, 8 ps of clock
to output at SS, up to commit `603b38a`); `make check-views` holds them to the block's timing without derates
and prints the derated difference, and the integration notes give it.
