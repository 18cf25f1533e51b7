# Ponteland-OHP slice

`ohp_slice` is the egress ODU overhead insertion slice of a 6.4 Tb/s OTN
switch. It takes one 1,024-bit flit per cycle at 1.0 GHz, sources the PM and
TCM1 to TCM6 BIP-8, BEI/BIAE and STAT fields, the APS/PCC bytes and the GCC1 and
GCC2 HDLC channels of up to 512 ODUs, and delivers every flit 8 cycles later.
It is built flat in ASAP7 with 19 SRAM macros and about 50,000 cells, by the
Yosys and OpenROAD Tcl flow in `flow/`.

<img src="runs/overview.png" width="300" alt="Final placement of ohp_slice in run f21, cell density per 4 um bin from white (0) to dark red (100%): GCC and APS macros in the centre, eight context (CTX) macros and the BIP macro along the south edge, two message FIFO (MSG) macros in the north-west corner, hatched keep-out in the south-east corner, flit input pins on the west edge and flit output pins on the east edge (M4 blue, M6 orange), and register, message, clock and scan pins on the north edge">

The design of this commit is signed off by run f21: `make signoff` in a
fresh clone of commit `1b3123a` built the GDS and the hand-off views, its
sign-off run s25 ended `SIGNOFF PASS` at the locked limits, every own check
passed, the keep-out check on the final database among them, and `make
check-views` passed (`runs/f21_reset_ports.rst`). `signoff/pending` is
empty. No release run was made on f21's database, so the latest release
remains release 1.1.

Commit `1b3123a` changes the frozen RTL for two reset defects found by
failing tests. `msg_in_ready` and `cfg_ack` are now low from the assertion
of their reset, where they stayed high until the next clock edge (a message
offered as `msg_rst_n` fell was accepted in reset), and no register access
is acknowledged from the assertion of `core_rst_n` to the end of the clear
sweep, where an access done just before a core reset could be acknowledged
inside it and its write then cleared. The same commit extends the keep-out's
routing obstructions over the whole required rectangle; they stopped one
site inside its west and north edges. Every ECO of the flow is a stage of
`make signoff`, and run f21 ran each of them on the new netlist, so no ECO
script or patch stands outside the flow.

Release 1.1 (commit `575472b`, run f18, sign-off runs s19 and s20) has the
frozen RTL with both reset defects and the narrower obstructions. Its
release note, with the views' sizes and SHA-256 sums and every open item, is
`doc/release_1.1.rst`; release 1.0 (commit `034372f`, run f17) is described
in `doc/release_1.0.rst`. Run f19 rebuilt release 1.1 from a fresh clone on
a new machine with the same netlist, abstract and timing models
(`runs/f19_rebuild.rst`), and since commit `4de3f6c` the GDS, SPEF and SDC
views repeat byte for byte on the same database (run f20,
`runs/f20_views.rst`).

## Targets and results

Each figure names the run that made it (records in `runs/`). Run f21 ran
`make signoff` in a fresh clone of commit `1b3123a`, updated during its ECO
stages to `39a4005`, which adds the keep-out check, the testbench's reset
cases and documents and changes no stage script, constraint or RTL
statement; sign-off run s25 is its sign-off. Later commits add records,
documents and two testbench cases (a message held over a message reset, and
GCC aborts handed from one framer stage to the next), and change no RTL,
constraint or stage script. Sign-off's lock, design, bench, coverage and
mutant checks with those cases pass in run s26 (100% lines, 99.3% branches,
mutants 90.0% and 85.0%); the layout checks were not run again on them.
The RTL was frozen at commit
`dfecb93` and changed at `1b3123a` for the port resets. Setup, hold, port
timing, power and the block's Liberty models rest on the SRAMs'
typical-only Liberty view, scaled to each corner (`doc/specification.rst`,
section 3), and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 flit per cycle | 1.000 | s25 bench `workload` |
| Latency | at most 12 cycles, the same for every flit | 8, spread 0 | s25 bench, all twelve runs |
| Size | about 50,000 cells | 50,147 synthesized (+19 macros), 69,606 in the final database (macros, taps and fill left out) | s25 |
| Starting utilization | 52% | 51.76% | f21 floorplan check on the placed database |
| Outline | 46,943 um2 at most, 1.5 times as tall as wide | 176.688 x 265.680 um (1.504), 46,942 um2 | s25 `goals` |
| Flit pins | M4 and M6, west in, east out | 634 on M4, 404 on M6 each edge | f21 floorplan check |
| Setup, SS (estimate) | no negative slack | +2.7 ps (func); shift +4,344.7 ps; TT +231.4 ps | s25 |
| Hold, FF (estimate) | no negative slack | +9.9 ps (func), +8.6 ps (shift); SS +14.9 ps (func), +10.7 ps (shift) | s25 |
| SRAM checks (estimate) | scaled to the corner | 68.25 ps setup and hold at SS, 52.5 ps at FF; every macro endpoint within slack | s25 |
| Insertion delay, skew (routed) | 350 ps, 80 ps | 344.3 ps; skew 71.6 ps at SS (272.8 to 344.3 ps), 59.0 ps at FF | f21, `scripts/check_clocks.tcl` |
| Scheduled latency (routed) | within 15 ps at SS and FF | every group; FIFO write join 101.0 ps against 88 +/- 15 ps at SS | f21 |
| Hold buffers | under 10% of cell area | 9,675, 7.05% (705.3 um2); delay pipe 3.77%, scan 1.19%, register port 0.61% | f21 final database |
| SLVT share | at most 32% of cells | 11.42% | f21 final database |
| Detailed routing | no violation | none (router and sign-off) | s25 |
| Keep-out | no cell and no signal wire | none in the final database, 71,265 routed nets checked | f21, `make check-keepout` |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | s25 |
| Mutants | 85% of 30, 70% of 20 in control | 90.0%, 85.0% | s25 |
| Scan shift | every chain | 16 chains pass on the final netlist | f21, `scripts/scan_shift_sim` |
| Four-state reset | no unknown control output | passes on the synthesized netlist | f21, `scripts/xprop_sim` |
| Equivalence, structure, crossings, LVS | pass | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | s25 |
| Gate-level runs on the final netlist | pass | pass | s25 |
| DRC | clean | no judged marker (41,016 markers in rules that stock blocks break too are not judged) | s25 |
| Clock slew | 60 ps at TT | 29.5 ps | s25 |
| Port skew | 50 ps | core_clk 43.2 ps at SS, 39.3 ps at TT, 38.5 ps at FF | s25 |
| Slew | Liberty and SDC limits | no pin over | s25 |
| Static IR drop (estimate) | 3% per rail | 2.61% | s25, feed points every 20 um on the M7 straps |
| Power (estimate) | (reported) | 210.9 mW at TT on the bench's workload | s25 |
| Abutment | no spacing rule broken across the shared south edge | nearest shapes 0.074 um apart on M5 (limit 0.072 um), 0.096 um on M4 | f21 GDS, `scripts/check_abutment.py` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, wrappers for macros, clock gates and synchronizers |
| `models/` | simulation models of the two kit macros |
| `tb/` | self-checking testbench and reference model |
| `constraints/` | SDC of modes `func` and `shift`, by clock and interface |
| `flow/` | one Yosys or OpenROAD script per stage, driven by the Makefile |
| `scripts/` | own checks: floorplan, keep-out, clocks, hold buffers by path class, Vt mix, scan shift, four-state reset, read-back of the hand-off views, abutment; records: clock group table, worst paths by class, view manifest, slack against the variation derate |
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
| `make check-keepout` | no instance and no signal wire of the final database in the keep-out's required rectangle (also part of `make signoff`'s own checks) |
| `make derate-margin` | worst setup and hold slack of the final database and its failing endpoints for variation derates from 5% to 15%, each mode at SS and FF (`build/flow/reports/derate_margin_*.txt`) |
| `make view-manifest RELEASE=n RUN=name COMMIT=hash` | the views with their sizes and SHA-256 sums, `doc/release_n_views.rst`, for the release note |

## State

RTL freeze is declared: the RTL of commit `dfecb93` is frozen and changes
only with a reason from a report, a review or a failing test. It has changed
once, at commit `1b3123a`, for the port resets (failing testbench cases
`msg_reset_edge`, `cfg_reset_ack` and `core_reset_access`).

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

Closed by run f21: the port resets and the keep-out's routing blockage
(`runs/f21_reset_ports.rst`). The three testbench cases fail on the frozen
RTL and pass on `1b3123a` at 512 and 384 contexts, and `make check-keepout`,
one of `make signoff`'s own checks, finds no cell and no signal wire in the
keep-out's required rectangle of the final database. The interface
document now also states the discard flags under overlapping resets, the
bounds on GCC appends (3 us) and register accesses (1.43 us) with their
derivations in the specification, and five further cases of its
sections 5, 6, 8 and 9.

Open: nothing in sign-off. The items outside sign-off's checks, each with
its reason and what chip integration must do, are listed in the release
note, section 4 (SRAM views typical only, models without derates, macro
layout and LVS, stock DRC markers, keep-out strap ends, abutment margin,
static drop share, hold margin against the chip's flat timing, memory
test, mutant survivors). Those items hold for run f21 too, with its own
figures in `runs/f21_reset_ports.rst`. On the hold margin, `make
derate-margin` gives the widest chip derate that the block meets: 5% in run
f21 (setup at SS -9.4 ps at 6%, on GCC framer paths from the context
pipeline), where release 1.1 met 6% (run f19). The integration notes give
run f21's figures.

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

The run path is one `make signoff` in a fresh clone. In run f21 the stages
took 9,700 s on 12 threads and sign-off 1,675 s (`runs/f21_reset_ports.rst`).

Left alone: setup at SS is +2.7 ps in run f21 (s25, GCC framer paths from
the context pipeline; +14.3 ps in release 1.1), and hold at FF is +9.9 ps in
mode func and +8.6 ps in mode shift, which leaves 3 to 5 ps beyond the 4 to
6 ps that flat chip timing may take. The mutant survivors and why no run can
show them are in `doc/verification.rst`, section 7. The Liberty models are
written without the SDC's derates, because `write_timing_model` sets them
aside, and without the ports' driving cells (`flow/ideal_drivers.tcl`:
`set_drive 0` had left the SDC's driving cell in every arc, 8 ps of clock
to output at SS, up to commit `603b38a`); `make check-views` holds them to the block's timing without derates
and prints the derated difference, and the integration notes give it.
