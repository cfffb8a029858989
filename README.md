# Conebill-MWD

Conebill-MWD is the memory-mirror write duplicator of a fault-tolerant dual-socket server chipset. It takes
64-byte writes from the home agent on the west edge, checks them, holds each line in a 256-entry write
buffer and sends it both to the local memory controller (east edge) and to the mirror controller on the
companion die over a double-data-rate forwarded-clock link. The completion goes back west once both copies
have committed. Reads are steered to either copy, and a read that fails its check is retried from the other
copy and the good line written back. The block is one flat level, `mwd`, in ASAP7 at 1.0 GHz, with 13 SRAM
macros, built from RTL with OpenROAD-flow-scripts and the project's own hook scripts.

![Routed layout](runs/routed.png)

The picture is the routed database of release run r14 (bank 0 macros on the north edge, bank 1 on the
south edge, the entry header and read scoreboard SRAMs in the centre band, west and east pins at the
sides).

**Status: release 1.0, commit 9e07edd, SIGNOFF PASS; release 1.1 (functional ECO 1) not yet made.**
Release 1.0's release run r14 is `make signoff CORES=8 RECORD=1` on a clean checkout of 9e07edd with an
empty build folder, followed by `signoff run signoff/mwd.toml --release`, `make handoff` and `make
handoff-pin-order` (runs/r14_release_run.rst). Sign-off passed every check in both modes at SS, TT and
FF, or had nothing to judge, the own scripts passed, and the `--release` run passed as well. The
figures in the table are r14's. The one thin figure is the transmit window at SS, met with +0.61 ps of
setup (review L-34).

Functional ECO 1 adds the corrected-error threshold interrupt (CE_THRESHOLD, IRQ_STATUS[3],
IRQ_ENABLE[3]; see the interface and the specification, section "Functional ECO 1"). Its RTL, model and
bench changes are patches in eco/, its stage (`make eco1`) grafts the change into release 1.0's final
database, and its level `mwd_eco1` has a sign-off configuration of its own with a frozen table and the
ECO's goals. On the patched copy the bench, coverage, mutants and four-state simulation pass in CI.

The release run of 1.1, r16 (`make signoff CORES=8 RECORD=1` on a clean checkout of 474fe14, this
host, runs/r16_release_run.rst), rebuilt release 1.0 and signed it off again: SIGNOFF PASS on `mwd`
(27 passed), own scripts passed, transmit window at SS met with +0.98 ps. It stopped twice on faults
of `make signoff` itself (review L-35), mended in commits 54efaa4 and ed37c3b, and went on from the
last database each time. The ECO stage's first routing left the ECO's own 403 nets unrouted, since
its repair had given them no route guides (review E-15); mended in aaf046b, the stage ran again
(`make eco1` in the same checkout) and wrote ECO 1's routed database with 0 violations. On it, checks
run by hand in the last minutes of the session passed: sign-off's equiv, frozen and slack (48 of 48),
the ECO's goals (411 cells added, 7 removed, 0 moved, 0 resized, 628 nets rerouted), and the
per-lane report equals release 1.0's row for row. Release 1.1 is open: `mwd_eco1` has no full
sign-off run yet.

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
changed since, and ECO 1's change is a patch in eco/. The hand-off views and the files in handoff/ are
r14's.

## Targets and measured results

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

The ECO 1 figures so far come from trial r15-eco1 (runs/r15_eco1_trial.rst), a repaired database that
was not routed, started from run r15 before release 1.0's own rounds; they are not release figures:

| ECO 1 target | Goal | Trial r15-eco1 |
|---|---|---|
| equivalence with release 1.0's synthesized netlist plus the graft | proved | 6 of 6 items (sign-off equiv) |
| cells added / removed | <= 500 / <= 300 | 416 / 7 (19 flops, 340 cone gates, 45 hand-edit gates, 2 clock leaves, 10 hold buffers) |
| release 1.0 cells moved / resized | 0 / 0 | 0 / 0 |
| hold after repair, func and shift | >= 0 | +3.2 ps in the flow's estimate (shift, before repair: -19.0 ps at the new scan run's old successor) |
| routed, signed off, per-lane report equal to release 1.0's | all | not run in the trial; release run r16: routed with 0 violations after the fix of review E-15, equiv, frozen, slack and goals pass (411 added, 7 removed, 0 moved, 0 resized, 628 nets rerouted), per-lane report equal to release 1.0's; full sign-off not yet run |

## Throughput and latency

The three performance figures come from two runs of the testbench, both in the bench list of design.json,
which sign-off's bench check runs on the RTL. `+test=workload` brings the link up, queues 3,200 writes with
commit and acknowledge delays of 1 to 6 cycles, and prints `FIGURE cycles_per_write`, the core cycles per
mirrored completion between the 400th and the 2,900th. `+test=latency` sends 12 single writes into an idle
block, three at each of the four arrival phases, and prints the worst of each as `FIGURE local_latency`
(acceptance of beat 0 to its transfer on `lp_wr`) and `FIGURE mirror_latency` (to the first unit interval
of its frame on the mirror pins). The same run is repeated from a random start (`+test=latency
+verilator+rand+reset+2`). Sign-off reads them as `bench_cycles_per_write`, `bench_local_latency` and
`bench_mirror_latency`. To repeat them:

    signoff run signoff/mwd.toml --only bench -j 4 --out build/signoff_bench
    grep -H FIGURE build/signoff_bench/bench/run.test=*.log

## What is closed and what is open

Closed:
- the specification (doc/spec.rst), the interface (doc/interface.rst), the review table
  (doc/design_review.rst, rows DR-1 to L-35, T-1 to T-12 and E-1 to E-15) and the integration notes
  (doc/integration.rst), with functional ECO 1 in each;
- ECO 1's RTL, model and bench patches: on the patched copy the bench passes (18 of 18), coverage is
  100% of lines and 99.86% of branches, mutants 29 of 30 and 19 of 20, the four-state simulation
  passes, and the bench rejects its bad input (a crossing taken from the old count), all in CI;
- the ECO 1 stage up to its repair, tried on run r15's routed database before release 1.0's rounds
  (runs/r15_eco1_trial.rst): 19 flops, 340 cone gates, 45 hand-edit gates and 2 clock leaf buffers
  added, 7 gates removed, no old cell moved; sign-off's equivalence on the repaired database passed
  (6 of 6) and its frozen figures lie within the ECO's goals;
- the RTL, frozen at caff517, and the self-checking testbench with its reference model; coverage,
  mutants and the bench's bad-input cases run in CI, for both levels (11 parts, 1,577 s on a clean
  checkout of 9be738a with an empty HOME; the ECO level's function checks start after global
  placement, so CI takes about 26 minutes against about 14 for release 1.0's parts alone);
- sign-off: SIGNOFF PASS on the release run r14, a routed, DRC- and LVS-clean database on the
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
- the hand-off views from r14 (`make handoff FLOW_VARIANT=base_eco_vt`), with the per-lane report
  and the pin order of r14 committed in handoff/;
- the own checks: floorplan check, per-lane report, clock report, SLVT and utilization, scan shift
  simulation, four-state simulation, hand-off views, pin order and its LEF check, bump feed points,
  grid collisions and the swap round's own check, each seen to fail on a bad input.

Open:
- release 1.1: the release run r16 has release 1.0's part signed off (SIGNOFF PASS on `mwd`, own
  scripts passed) and ECO 1's routed database (0 violations; equiv, frozen, slack and the ECO's goals
  pass on it, and its per-lane report equals release 1.0's), but `mwd_eco1` has no full sign-off
  run, and its clock report, scan shift, `make signoff`'s own `lanes-equal`, hand-off views and pin
  order from the ECO database are not yet run. The next `make signoff` in r16's checkout and build
  folder goes on from there. The new check that every net has a wire or a guide has not yet been
  seen to fail on a bad input;
- the release run of both levels takes about five and a half hours on this host without stops and
  about twice that on the Xeon host, so it resumes across sessions (see "Release run time"); a
  run inside about five hours on the slower host, as planned, is not reached;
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

Detailed routing at 8 threads needs about 43 GB of the 48, so no router runs beside another and
nothing large runs beside a router (run r15's router was killed once by the kernel); more router
threads do not fit. `make signoff` therefore runs release 1.0's sign-off and own scripts beside the ECO
1 stage's graft and repair, starts the ECO's routing once they hold no memory (a lock in build/), and
runs ECO 1's sign-off beside its own scripts. Every round is a chain of file targets (repair,
routing, final report), so that `make signoff` run again in the same checkout and build folder, or
in a new checkout of the same sources (scripts/build_stamp.sh re-dates the kept build folder), goes
on from the last database written; build/release_run.log names each part. The release run r16
stopped twice on faults of `make signoff` itself (review L-35) and went on each time from the last
database written, without routing again.

The whole release run of 1.1 on this host comes to about five and a half hours without stops (r16:
release 1.0's flow to its routed database 2 h 21 min, its final report 6 min, its ECO rounds 50 min, its sign-off 30 min
beside the ECO's graft and repair, then the ECO's routing, report and sign-off), and about twice that on
the Xeon host, so there it does not fit one session and goes on in the next.

## Hand-off views

The views for the package and top-level owners are generated, not committed. After `make signoff`,
`make handoff FLOW_VARIANT=base_eco_vt` writes them into build/handoff from the swap round's final
database, each in an OpenROAD session of its own, and checks each (a Liberty pin for every port,
every driven net annotated when a view reads a SPEF, the LEF's pins against the pin order and the floorplan);
build/handoff/manifest.txt lists them with their sizes and the database they came from. The views
of release 1.0 are those of the release run r14:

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
report (handoff/mwd_lanes.csv, written by `make lanes` inside `make signoff`) and the pin order
(handoff/mwd_pin_order.csv). There is no Liberty view at TT.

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
| `make signoff` | the release run: release 1.0's flow and both rounds, then its sign-off and own scripts (`signoff-mwd`) beside the ECO 1 stage, then ECO 1's sign-off and own scripts (`signoff-mwd-eco1`) and `lanes-equal`; run again on the same checkout and build folder, it goes on from the last database written (`RECORD=1` writes runs/signoff.csv, a row set for each level) |
| `make eco1-src`, `eco1-synth` | the patched copy of the RTL, model and benches (eco/*.patch applied under build/eco1/src), and its synthesis with release 1.0's settings |
| `make eco1` | the ECO 1 stage on release 1.0's final database: graft, repair in each mode, detailed routing with the DRT-1231 retry, final report and GDS, written as the variant base_eco_vt_eco1 |
| `make eco1-design`, `eco1-fourstate`, `eco1-bench-case` | the ECO level's function checks, four-state simulation and the bench's bad input |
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
