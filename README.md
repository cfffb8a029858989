# Conebill-MWD

Conebill-MWD is the memory-mirror write duplicator of a fault-tolerant dual-socket server chipset. It takes
64-byte writes from the home agent on the west edge, checks them, holds each line in a 256-entry write
buffer and sends it both to the local memory controller (east edge) and to the mirror controller on the
companion die over a double-data-rate forwarded-clock link. The completion goes back west once both copies
have committed. Reads are steered to either copy, and a read that fails its check is retried from the other
copy and the good line written back. The block is one flat level, `mwd`, in ASAP7 at 1.0 GHz, with 13 SRAM
macros, built from RTL with OpenROAD-flow-scripts and the project's own hook scripts.

![Routed layout](runs/routed.png)

The picture is ECO 1's routed database from release run r16, release 1.1 (bank 0 macros on the north
edge, bank 1 on the south edge, the entry header and read scoreboard SRAMs in the centre band, west and
east pins at the sides); ECO 1 moved no cell of release 1.0, so release 1.0's layout of r14 looks the
same at this scale.

**Status: release 1.1 (release 1.0 plus functional ECO 1), SIGNOFF PASS on `mwd` and `mwd_eco1`,
release run r16.** r16 is `make signoff CORES=8 RECORD=1` on a clean checkout of 474fe14 with an
empty build folder, on this host (runs/r16_release_run.rst). It ran in six parts on one checkout and
build folder, each going on from the last database written: it stopped on two faults of `make
signoff` itself (review L-35, mended in 54efaa4 and ed37c3b), on the ECO stage's nets left without
route guides (review E-15, mended in aaf046b, after which the stage ran again as `make eco1`), and
on `mwd_eco1`'s sign-off run, killed for memory when a second sign-off run had been started by hand
beside it (review L-36; part 6 ran the unfinished parts by name). The databases were made by the
scripts as they stand at aaf046b; the commits after it change documents, `make signoff`'s resume and
locks, and add a bad-input case, none a script or setting that makes a database.

In r16: SIGNOFF PASS on `mwd` (27 passed; `--release`: 28 passed) and on `mwd_eco1` (28 passed;
`--release`: 29 passed), every check in both modes at SS, TT and FF or nothing to judge; the own
scripts of both levels passed; the ECO's frozen figures lie within its goals (411 cells added, 7
removed, 0 moved, 0 resized, 628 nets rerouted); the per-lane report of the ECO database equals
release 1.0's row for row, and its pin order equals release 1.0's. The one thin figure is still the
transmit window at SS, met with +0.98 ps of setup in r16 (+0.61 ps in r14; review L-34).

Release 1.0 is commit 9e07edd, signed off in its release run r14; its figures stay in their own table
below. Functional ECO 1 adds the corrected-error threshold interrupt (CE_THRESHOLD, IRQ_STATUS[3],
IRQ_ENABLE[3]; see the interface, the specification, section "Functional ECO 1", and the integration
notes). Its RTL, model and bench changes are patches in eco/, its stage (`make eco1`) grafts the change
into release 1.0's final database, and its level `mwd_eco1` has a sign-off configuration of its own
with a frozen table and the ECO's goals. The hand-off views and handoff/ are r16's, from ECO 1's
database; runs/signoff.csv holds r16's rows of both levels. Release 1.1 is the commit titled
"Release 1.1", which brings r16's record.

The statements on repeatability rest on runs r14 (release 1.0, its host, cores 0 to 7), r15 and r16
(this host, an AMD EPYC with 15 cores and 48 GB; r15 on cores 0 to 7, r16 unpinned), and on one run of
release 1.0 on an Intel Xeon host of the same machine kind (runs/r15_repeatability.rst,
runs/r16_release_run.rst). r14 repeated r13 byte for byte. r15 and r16 gave the same design up to
global routing (equal DEF and route guides) in another internal order, and their detailed routing
differed from the first pass on: the order alone changes it. The Xeon run differs from r14, r15 and
r16 by the first detailed routing pass at the latest. Databases are compared as DEF, and every
release run is judged on its own figures.

The outline is fixed at freeze: a core of 204.984 x 202.5 um in a die of 210.168 x 207.9 um (43,694
um2, 43,750 allowed). **RTL freeze** is declared at commit caff517 (the toggle lane cell); rtl/ has not
changed since, and ECO 1's change is a patch in eco/.

## Targets and measured results

Release 1.1, `mwd_eco1` (ECO 1's routed database), release run r16:

| Target | Limit or goal | Measured | Run |
|---|---|---|---|
| equivalence with release 1.0's synthesized netlist plus the graft | proved | 6 of 6 items | r16, mwd_eco1 sign-off |
| cells added / removed | <= 500 / <= 300 | 411 / 7 (19 flops, 340 cone gates, 45 read data gates, 2 clock leaf buffers, 5 hold buffers added; 7 old cone gates removed) | r16, frozen and goals |
| release 1.0 cells moved / resized | 0 / 0 | 0 / 0 | r16, frozen and goals |
| nets rerouted | <= 1,000 | 628 | r16, goals |
| pins, pin order, outline, clock tree, placement | unchanged but for frozen.except | 0 changes (21 clock tree and 7 placement changes allowed, with their reasons) | r16, frozen |
| per-lane report against release 1.0's | equal row for row | equal (0 of 352 rows out at SS and FF) | r16, make lanes-equal |
| hand-off pin order against release 1.0's | equal | equal but for the header line | r16, make handoff-pin-order |
| bench figures: cycles per write, local and mirror latency | <= 4.0, 6, 8 | 4.00, 6, 7 (patched RTL) | r16, mwd_eco1 sign-off |
| setup, func | >= 0 | +6.5 ps at SS, +69.3 ps at TT, +75.3 ps at FF; transmit lanes +0.98 ps at SS, +8.4 ps at TT, +11.9 ps at FF | r16, mwd_eco1 sign-off |
| hold, func and shift | >= 0 | +4.4 ps (func, FF), +4.4 ps (shift, FF); transmit lanes +2.8 ps at SS | r16, mwd_eco1 sign-off |
| clock pin slew at TT | <= 60 ps | 36.3 ps, 0 of 19,663 pins over | r16, mwd_eco1 sign-off |
| port registers against the mean arrival | <= 50 ps (func), 500 ps (shift) | 25.2 ps (func, SS), 150.2 ps (shift, SS) | r16, mwd_eco1 sign-off |
| core_clk insertion / skew, SRAM pins included | <= 350 / 80 ps | 340.2 / 43.1 ps at SS (15,175 sinks) | r16, make clocks |
| rx_fwd capture insertion / skew | <= 120 / 25 ps | 113.8 / 10.8 ps (rx_fwd0), 98.2 / 8.7 ps (rx_fwd1) at SS | r16, make clocks |
| signal slew / capacitance | Liberty and SDC limits | 0 pins over in both modes and all corners; worst slew 255.6 ps of 320 | r16, mwd_eco1 sign-off |
| static IR drop per rail | <= 2.5% | VDD 2.15%, VSS 2.12% | r16, mwd_eco1 sign-off |
| power, workload at TT | estimate | 114.8 mW | r16, mwd_eco1 sign-off |
| SLVT share of cells / routed utilization | <= 32% / 50 to 70% | 7.4% / 59.2% | r16, make cells |
| scan shift through 32 chains | every chain | pass, 19,619 flops | r16, make scan-shift |
| coverage, lines / branches | >= 90% | 100% / 99.86% | r16, mwd_eco1 sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | r16, mwd_eco1 sign-off |
| DRC, LVS | clean | sign-off DRC and LVS pass; detailed routing 0 violations | r16, mwd_eco1 sign-off |

Release 1.0, `mwd`, release run r14 (r16 rebuilt it and signed it off again, with the figures in
runs/r16_release_run.rst):

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per mirrored write, sustained | <= 4.0 | 4.00 | r14 sign-off, bench test=workload (RTL of caff517) |
| local latency, cycles | <= 6 | 6 | r14 sign-off, bench test=latency |
| mirror latency, cycles | <= 8 | 7 | r14 sign-off, bench test=latency |
| cells in the synthesized netlist | about 50,000 planned | 110,296; sign-off's size check passed | r14 |
| die area at freeze | <= 43,750 um2 | 43,694 um2 (core 204.984 x 202.5 um) | r14 |
| routed utilization | 50 to 70% | 59.1% | r14, make cells |
| mirror transmit window, 88 lanes | +-35 ps at SS and FF | 0 of 176 rows out at SS and FF; worst setup +0.6 ps and hold +2.8 ps at SS, +11.8 / +13.3 ps at FF | r14, handoff/mwd_lanes.csv |
| mirror receive setup and hold, 88 lanes | >= 0 | +61.5 / +14.6 ps at SS, +75.2 / +47.5 ps at FF | r14, handoff/mwd_lanes.csv |
| core_clk insertion / skew, SRAM pins included | <= 350 / 80 ps | 342.2 / 44.6 ps at SS | r14, make clocks |
| rx_fwd capture insertion / skew | <= 120 / 25 ps | 115.8 / 13.0 ps (rx_fwd0), 98.5 / 8.7 ps (rx_fwd1) at SS | r14, make clocks |
| setup, func | >= 0 | +5.4 ps at SS, +69.2 ps at TT, +75.2 ps at FF; transmit lanes +0.61 ps at SS, +8.2 ps at TT, +11.8 ps at FF | r14 sign-off |
| hold, func and shift | >= 0 | +3.8 ps (func, FF), +3.8 ps (shift, FF); transmit lanes +2.8 ps at SS (r13 before the hold swaps: -0.28 ps at FF) | r14 sign-off |
| clock pin slew at TT | <= 60 ps | 39.4 ps, 0 of 19,644 pins over, both modes | r14 sign-off |
| port registers against the mean arrival | <= 50 ps (func), 500 ps (shift) | 25.3 ps (func, SS), 150.4 ps (shift, SS) | r14 sign-off |
| signal slew / capacitance | Liberty and SDC limits | 0 pins over in both modes and all corners; worst slew 256.1 ps of 320 | r14 sign-off |
| a buffer at every switching port | every port | every port; the transmit lanes' output buffers are the same BUFx6f in all 90 lanes | r14 sign-off, make lanes |
| SLVT share of cells | <= 32% | 7.4% | r14, make cells |
| static IR drop per rail | <= 2.5% | VDD 2.15%, VSS 2.12% | r14 sign-off |
| power, workload at TT | estimate | 114.8 mW (SRAMs 59.4 mW) | r14 sign-off |
| scan shift through 32 chains | every chain | pass, 19,600 flops | r14, make scan-shift |
| four-state reset simulation | no unknown control output | pass | make fourstate in CI |
| coverage, lines / branches | >= 90% | 100% / 99.86% | r14 sign-off and CI |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | r14 sign-off and CI |
| DRC, LVS | clean | sign-off DRC (deck on 93 of 462 windows) and LVS pass; detailed routing 0 violations | r14 sign-off |

## Throughput and latency

The three performance figures come from two runs of the testbench, both in the bench list of design.json,
which sign-off's bench check runs on the RTL. `+test=workload` brings the link up, queues 3,200 writes with
commit and acknowledge delays of 1 to 6 cycles, and prints `FIGURE cycles_per_write`, the core cycles per
mirrored completion between the 400th and the 2,900th. `+test=latency` sends 12 single writes into an idle
block, three at each of the four arrival phases, and prints the worst of each as `FIGURE local_latency`
(from the start of the cycle in which beat 0 is accepted to the edge that transfers it on `lp_wr`) and
`FIGURE mirror_latency` (from the start of the same cycle to the start of the cycle of its frame's first
unit interval on the mirror pins). The same run is repeated from a random start (`+test=latency
+verilator+rand+reset+2`). Sign-off reads them as `bench_cycles_per_write`, `bench_local_latency` and
`bench_mirror_latency`. To repeat them:

    signoff run signoff/mwd.toml --only bench -j 4 --out build/signoff_bench
    grep -H FIGURE build/signoff_bench/bench/run.test=*.log

## What is closed and what is open

Closed:
- the specification (doc/spec.rst), the interface (doc/interface.rst), the review table
  (doc/design_review.rst, rows DR-1 to L-36, T-1 to T-12 and E-1 to E-15) and the integration notes
  (doc/integration.rst), with functional ECO 1 in each;
- ECO 1's RTL, model and bench patches: on the patched copy the bench passes (18 of 18), coverage is
  100% of lines and 99.86% of branches, mutants 29 of 30 and 19 of 20, the four-state simulation
  passes, and the bench rejects its bad input (a crossing taken from the old count), all in CI;
- release 1.1: SIGNOFF PASS on `mwd_eco1` in release run r16 (28 passed; `--release`
  29 passed), the ECO stage as a make target on release 1.0's final database (graft, scan and
  clock leaves, repair in both modes, detailed routing with 0 violations, final report and GDS), its
  own scripts (per-lane report, clocks, cells, scan shift of 32 chains with 19,619 flops), the
  per-lane report and the pin order equal to release 1.0's, and the hand-off views from ECO 1's
  database; the repair sessions' check that every net has a wire or a guide is seen to fail on a bad
  input (`make eco1-guides-case`: 511 nets, no database written);
- the RTL, frozen at caff517, and the self-checking testbench with its reference model; coverage,
  mutants and the bench's bad-input cases run in CI, for both levels (11 parts passed, 1,046 s on a
  clean checkout of 1de07c5 with an empty HOME, on this host with nothing beside it);
- release 1.0's sign-off: SIGNOFF PASS on the release run r14 (and again on r16's rebuild), a routed, DRC- and LVS-clean database on the
  freeze outline, with setup and hold in both modes at SS, TT and FF, the transmit window at SS and
  FF (review L-32), the receive window, the clock targets (insertion, skew, port registers, clock
  slew at TT), signal slew and capacitance, port buffers, IR on both rails, SLVT, utilization and
  scan shift of every chain; `signoff run --release` on the same database: SIGNOFF PASS (28 passed, nothing open);
- the release run itself: `make signoff` once from a clean checkout of 9e07edd with an empty build
  folder, with no step by hand: the flow, the first ECO round with its detailed routing retried on
  DRT-1231 (review L-21), and the swap round, which mends setup and hold by threshold voltage swaps
  that change no wire (reviews L-24, L-33);
- an output buffer at every transmit pin, the same cell in every lane and both clock lanes, checked by
  the per-lane report (reviews L-23, L-29), and the scan link buffers and the gates in front of the
  lane flops in the lane rows (reviews L-31, L-32);
- the hand-off views of release 1.1 from r16's ECO 1 database (`make handoff
  HANDOFF_DB=.../base_eco_vt_eco1/6_final.odb`), with its per-lane report and pin order committed in
  handoff/ (release 1.0's, from r14, are in the history at 9e07edd);
- the own checks: floorplan check, per-lane report, clock report, SLVT and utilization, scan shift
  simulation, four-state simulation, hand-off views, pin order and its LEF check, bump feed points,
  grid collisions and the swap round's own check, each seen to fail on a bad input.

Open:
- the release run of both levels takes about 4 h 55 min of work on this host without stops (r16)
  and about twice that on the Xeon host, so it resumes across sessions (see "Release run time"); a
  run inside about five hours on the slower host, as planned, is not reached. The resume with
  sign-off stamps (commit 003a966) was tested after the release on r16's build folder: stopped
  during `mwd_eco1`'s sign-off, `make signoff` went on with that run alone, and a third start ran
  nothing (runs/r16_release_run.rst, last section);
- two runs of one commit give other databases (review L-25): the content is equal up to global
  routing on this host (runs r15 and r16: equal DEF and route guides), but the internal order differs
  (caused by `flow/east_edge.tcl` ordering by handle text, which release 1.0's frozen scripts keep),
  and that order alone changes detailed routing (44,723 against 44,882 violations after the first
  pass); between hosts the runs differ by the first routing pass at the latest. The transmit
  window at SS came out +0.6, +0.6 and +1.0 ps in r14, r15 and r16, so a release run on a second
  host may miss it;
- review row E-8: the AXI4-Lite port still takes a write in the few edges after `core_rst_n` falls
  while the registers behind it are already in reset (release 1.0's behaviour, stated in the
  interface), against the requirement that no port accepts a transfer while its logic is in reset;

Open from release 1.0 (none of them a failed check):
- the transmit window is met at SS with +0.61 ps of setup (review L-34): a flow change that moves a
  lane cell or wire can take it either side of the limit;
- the cell count is about twice the plan (110,296 against about 50,000), and two mutants survive
  that no test can reach (an equivalent syndrome compare, a flop that reloads during any reset of legal
  length);
- the sign-off DRC runs its deck on 93 of the die's 462 windows per draw, as sign-off reports; on
  the same database two further draws (seeds 2 and 3, run on r13-vt) passed too, and their overlap
  was not counted;
- the SRAM views are typical only, so every figure on a path through an SRAM is an estimate (see
  the integration notes).

## Release run time

The stage times of release 1.0's flow on three hosts, in minutes: r14's host, this host (an AMD EPYC
with 15 cores and 48 GB; runs r15 and r16) and an Intel Xeon host at 2.0 GHz of the same machine kind,
all at 8 threads (runs/r15_repeatability.rst, runs/r16_release_run.rst):

| Stage | r14 | r15 | r16 | Xeon |
|---|---|---|---|---|
| synthesis, floorplan, placement | 14 | 17 | 17 | 26 |
| clock tree, shift-mode hold, global route | 31 | 40 | 42 | 54 |
| detailed route (peak 43 GB) | 76 | 98 | 82 | 177 |
| fill, final report (r14 and Xeon: with GDS) | 6 | 8 | 6 | 11 |
| first ECO round (repair, routing tries, report) | 76 | not run | 42, one try | 139 |
| swap round and its report | 9 | not run | 8 | about 10 |
| sign-off and own scripts (side by side) | 48 | not run | 30 | not finished |
| ECO 1: graft and both repairs (beside release 1.0's sign-off) | | | 7 | |
| ECO 1: detailed route, final report and GDS | | | 29 + 5 | |
| ECO 1: sign-off and own scripts (side by side) | | | 34 | |

Detailed routing at 8 threads needs about 43 GB of the 48, so no router runs beside another and
nothing large runs beside a router (run r15's router was killed once by the kernel); more router
threads do not fit. `make signoff` therefore runs release 1.0's sign-off and own scripts beside the ECO
1 stage's graft and repair, starts the ECO's routing once they hold no memory (a lock in build/), and
runs ECO 1's sign-off beside its own scripts. Every round is a chain of file targets (repair,
routing, final report), so that `make signoff` run again in the same checkout and build folder, or
in a new checkout of the same sources (scripts/build_stamp.sh re-dates the kept build folder), goes
on from the last database written; build/release_run.log names each part. Since commit 003a966 each
sign-off run and each level's own scripts leave a stamp in build/stamps when they pass, so that a
resumed run repeats none of them either, and the two sign-off runs never run at once (one lock,
commit 82c1c8c): two at once ran out of the 48 GB in r16 (review L-36). The release run r16 stopped
on two faults of `make signoff` itself (review L-35), on the ECO's unrouted nets (review E-15) and on
that memory kill, and went on each time from the last database written, without routing again;
release 1.0's sign-off ran twice in it, since sign-off runs had no stamps yet.

The whole release run of 1.1 on this host comes to about 4 h 55 min of work without stops (r16:
release 1.0's flow to its routed database 2 h 21 min, its final report 6 min, its ECO rounds 50 min,
its sign-off 30 min beside the ECO's graft and repair, the ECO's routing 29 min, its report and GDS
5 min, its sign-off 34 min), and about twice that on the Xeon host, so there it does not fit one
session and goes on in the next. The `--release` runs, about 35 minutes a level, come on top
(r16: one at a time, after `make signoff`).

## Hand-off views

The views for the package and top-level owners are generated, not committed. After `make signoff`,
`make handoff HANDOFF_DB=build/flow/results/asap7/mwd/base_eco_vt_eco1/6_final.odb` writes them into
build/handoff from ECO 1's final database (release 1.1; release 1.0's came from the swap round's,
`FLOW_VARIANT=base_eco_vt`), each in an OpenROAD session of its own, and checks each (a Liberty pin for every port,
every driven net annotated when a view reads a SPEF, the LEF's pins against the pin order and the floorplan);
build/handoff/manifest.txt lists them with their sizes and the database they came from. The views
of release 1.1 are those of the release run r16 (release 1.0's: r14):

| View | File | Note |
|---|---|---|
| layout | mwd.gds | the flow's merged GDS of the final database |
| abstract | mwd.lef | pins, and each layer the block uses as one obstruction over it; checked against the pin order and the floorplan |
| netlist | mwd.v | the routed netlist without taps, fillers and decaps |
| parasitics | mwd_SS.spef, mwd_FF.spef | one extraction per corner |
| timing models | mwd_SS.lib, mwd_FF.lib | one session per corner, from the view SDC without driving cells |
| constraints | mwd_func.sdc, mwd_shift.sdc | one per mode |
| pin order | mwd_pin_order.csv | also committed as handoff/mwd_pin_order.csv (`make handoff-pin-order`) |
| supply feed points | bumps.toml | the M9 feed points of both rails |

Committed in handoff/, each with the line that names its generator and its database: the per-lane
report (handoff/mwd_lanes.csv, written by `make lanes` on ECO 1's database inside `make signoff`) and
the pin order (handoff/mwd_pin_order.csv, `make handoff-pin-order` with the same HANDOFF_DB), both
from r16. There is no Liberty view at TT.

## Tools

The project needs `signoff` (the sign-off command, which judges everything it builds), OpenROAD-flow-scripts
with the ASAP7 platform ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout,
and rumur (Debian package) for the protocol models.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, side by side with pinned thread counts, `signoff run signoff/mwd.toml --only
lock,design,bench,coverage,mutants`, the four-state simulation, the bench's bad-input cases (`make
bench-cases`) and the flow through global placement, and then `signoff run --early` on the placed database,
the floorplan check and the bad-input cases of the floorplan and hand-off checks. For ECO 1 it runs the same
function checks of `signoff/mwd_eco1.toml` on the patched copy, its four-state simulation and its bench's
bad input. `make ci-summary` lists each part with its time. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages, a database saved after each, under build/flow (`cts` ends with the shift-mode hold repair) |
| `make eco` | the first ECO round on the routed database (repair, then detailed routing in sessions of its own, tried again with the nets of any pin that DRT-1231 names), written as the variant FLOW_VARIANT_eco |
| `make eco-vt`, `eco-vt-case` | the second ECO round, threshold voltage swaps of data cells on the first round's result with its final extraction (to SLVT for setup, then to RVT for hold where setup allows), written as the variant FLOW_VARIANT_eco_vt; and its check's bad input |
| `make signoff` | the release run: release 1.0's flow and both rounds, then its sign-off and own scripts (`signoff-mwd`) beside the ECO 1 stage, then ECO 1's sign-off and own scripts (`signoff-mwd-eco1`) and `lanes-equal`; run again on the same checkout and build folder, it goes on from the last database written and repeats no sign-off run or own scripts that passed (stamps in build/stamps; `RECORD=1` writes runs/signoff.csv, a row set for each level) |
| `make eco1-src`, `eco1-synth` | the patched copy of the RTL, model and benches (eco/*.patch applied under build/eco1/src), and its synthesis with release 1.0's settings |
| `make eco1` | the ECO 1 stage on release 1.0's final database: graft, repair in each mode, detailed routing with the DRT-1231 retry, final report and GDS, written as the variant base_eco_vt_eco1 |
| `make eco1-design`, `eco1-fourstate`, `eco1-bench-case` | the ECO level's function checks, four-state simulation and the bench's bad input |
| `make eco1-guides-case` | the bad input of the repair sessions' wire-or-guide check: the func session on the ECO stage's graft without the global route of the nets that lost their wires (needs the graft of `make eco1`) |
| `make lanes-equal` | the ECO's per-lane report against release 1.0's, row for row |
| `scripts/run_record.sh` | stage times, peak memory, database sums (`MWD_RECORD_DEF=1`: also as DEF) and the router's violations after each pass, for a run record |
| `make timing` | placed timing at SS in both modes |
| `make lanes`, `clocks`, `cells` | per-lane report, clock insertion and skew, SLVT share and utilization of a routed database |
| `make scan-shift`, `scan-shift-case` | scan shift simulation of every chain, and its bad inputs |
| `make timing-cases`, `bench-cases` | the bad inputs of the lane, clock and cell reports and of the bench's lane checks |
| `make handoff`, `bumps` | hand-off views (GDS, LEF, pin order, netlist, SPEF, Liberty per corner, SDC) and IR feed points |
| `make handoff-pin-order` | the pin order of the final database, committed as handoff/mwd_pin_order.csv |
| `make coverage`, `fourstate` | coverage run, four-state reset simulation |
| `make model` | the two Murphi protocol models (outside CI) |

`build/` is a scratch folder (usually a link to a cache folder); every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `mwd` |
| tb/ | testbench, controller and host models, SRAM simulation models |
| model/ | transaction-level reference model and the Murphi protocol models |
| constraints/ | one SDC per mode (func, shift) and the view SDC |
| flow/ | ORFS configuration, hook scripts and the generated pin order |
| scripts/ | the project's own checks, reports and hand-off scripts |
| signoff/ | sign-off configurations of both levels, their shared settings, the locked limits and the pending list |
| eco/ | ECO 1: RTL, model and bench patches, the ECO level's design file and flow settings, and its bench's bad input |
| handoff/ | the per-lane report handed to the package and top-level owners |
| doc/ | specification, interface, review table, integration notes, protocol model check |
| runs/ | table of runs, sign-off figures and a record of each run that decided something |
| tests/ | the four-state and scan benches, and in tests/cases the inputs that own checks must reject |
