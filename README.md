# Conebill-MWD

Conebill-MWD is the memory-mirror write duplicator of a fault-tolerant dual-socket server chipset. It takes
64-byte writes from the home agent on the west edge, checks them, holds each line in a 256-entry write
buffer and sends it both to the local memory controller (east edge) and to the mirror controller on the
companion die over a double-data-rate forwarded-clock link. The completion goes back west once both copies
have committed. Reads are steered to either copy, and a read that fails its check is retried from the other
copy and the good line written back. The block is one flat level, `mwd`, in ASAP7 at 1.0 GHz, with 13 SRAM
macros, built from RTL with OpenROAD-flow-scripts and the project's own hook scripts.

![Routed layout](runs/routed.png)

The picture is the final database of release run r21, release 1.5 (bank 0 macros on the north edge,
bank 1 on the south edge, the entry header and read scoreboard SRAMs in the centre band, west and east
pins at the sides).

**Status: release 1.5 (commit 5f087a2) is signed off.** Its release run r21, `make signoff CORES=8
RECORD=1` on a clean checkout of 5f087a2 with an empty build folder, in one part, gave SIGNOFF PASS
(27 passed) and the own scripts passed (runs/r21_release_run.rst). It is the first release signed off
by one such run. Release 1.5 is release 1.2's RTL with four mends of the
mirror link (review rows P-6 to P-9):

- the wait for a credit ages as a request of its own, so a companion die that goes silent while it owes
  the block every credit fails the link on age (cause 0x040 and the interrupt) at the latest four age
  periods after the later of its last credit and the start of the wait;
- the start of such a wait counts like an arriving credit, so a slow controller that returns a credit
  within two age periods never fails the link, also when a burst finds the block idle;
- in training, when the receive groups' next frames differ in sequence number, the frame of the group
  that holds more frames is dropped, so a far-end frame that a core reset or a retrain leaves in one
  group no longer costs the far end's new training frames, whatever their numbers and its answer time;
- in training, when both groups have held as many frames with different next sequence numbers for two
  cycles, the two frames are taken as a pair, which fails its check and clears the run, so a sequence
  fault in a training frame no longer stalls the pairing until both buffers overflow.

Its layout is new, with one flow change: the clock tree's nets above the leaves route on M6 and M7,
since release 1.3's run r19 failed on a `core_clk` port net that global route had bent around
congestion on M4 and M5. In r21 `core_clk` arrives 301.0 to 331.8 ps with 30.8 ps of skew at SS
(r19: 353.9 to 462.6 ps, 108.7 ps). The bench test of review row P-9 (`sequence_fault_training`)
landed in 554d890, after r21 had started, so r21's sign-off ran the bench without it; 554d890 differs
from 5f087a2 only in the testbench, design.json's bench list and documents, and its bench, coverage
and mutants passed on their own. Release 1.4 (commit 377afc7) has no layout: its release run r20
stopped in the clock tree stage with the session that started it, and its build folder was lost
(runs/r20_release_run.rst). Release 1.2's SIGNOFF PASS (run r18) came from a run that continued
r17's checkout and build folder after a flow change.

Release 1.2 was built from RTL again: release 1.0's RTL with functional ECO 1 (the corrected-error
threshold interrupt: CE_THRESHOLD, IRQ_STATUS[3], IRQ_ENABLE[3]) in it, and five mends at the ports and
the link (review rows P-1 to P-5):

- a write or read ages only once its frame has left for the mirror controller, so a controller that
  returns credits slowly lowers the rate instead of failing the link on age;
- in training, a far-end frame that a core reset or a retrain leaves alone in one receive group is
  dropped after the 16-cycle silence window instead of failing the link on silence;
- reads at the mirror go to the local copy, and free their return slots, as soon as the link is down,
  so a failed link no longer stops reads of the local copy;
- the west and local ports stop at edge 4 after `core_rst_n` falls and the AXI4-Lite port takes no write
  from edge 5, so no port takes a transfer at an edge at which the logic behind it is in reset;
- `cfg_clk` may arrive up to 40 ps before or after `core_clk` at the pins, and the func constraints
  budget that skew on every path between the two domains.

The interface (doc/interface.rst), the specification (doc/spec.rst) and the integration notes
(doc/integration.rst) describe release 1.5. Releases 1.0 (commit 9e07edd, release run r14) and 1.1
(commit 1de07c5, release run r16, release 1.0 plus ECO 1 grafted into its routed database) and 1.2
(commit 805b8b4, release run r18) stay buildable at their commits: there `make signoff` rebuilds release 1.0 and, for 1.1, ECO 1's stage and
level. ECO 1's patches, stage scripts and level (eco/, flow/eco1_*.tcl, signoff/mwd_eco1.toml) stay in
the tree for that commit, outside the build and CI of release 1.2. Their figures are in the README and
run records of those commits (runs/r14_release_run.rst, runs/r16_release_run.rst).

The outline is the one fixed at freeze: a core of 204.984 x 202.5 um in a die of 210.168 x 207.9 um
(43,694 um2, 43,750 allowed).

## Targets and measured results

Release 1.5, `mwd`, release run r21 from a clean checkout of 5f087a2:

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per mirrored write, sustained | <= 4.0 | 4.00 | r21 sign-off, bench |
| local / mirror latency, cycles | <= 6 / 8 | 6 / 7 | r21 sign-off, bench |
| cells in the synthesized netlist | about 50,000 planned | 111,787 | r21 sign-off |
| die area | <= 43,750 um2 | 43,694 um2 (core 204.984 x 202.5 um) | r21 |
| routed utilization / SLVT share | 50 to 70% / <= 32% | 59.7% / 7.5% | r21, make cells |
| mirror transmit window, 88 lanes | +-35 ps at SS and FF | 0 of 352 rows out; worst setup +0.7 ps, hold +2.3 ps at SS, +11.3 / +12.9 ps at FF | r21, make lanes |
| core_clk insertion / skew | <= 350 / 80 ps | 331.8 / 30.8 ps at SS (15,474 sinks) | r21, make clocks |
| rx_fwd capture insertion / skew | <= 120 / 25 ps | 114.1 / 13.6 ps (rx_fwd0), 104.3 / 8.0 ps (rx_fwd1) at SS | r21, make clocks |
| setup / hold, func and shift, SS and FF, with the 40 ps cfg_clk skew | >= 0 | +0.7 ps / +2.3 ps | r21 sign-off |
| signal slew | <= 320 ps | worst 279.3 ps at SS, 291.2 ps at FF | r21 sign-off |
| power, workload at TT | estimate | 115.8 mW | r21 sign-off |
| IR, DRC, LVS, equivalence, crossings, clocks | pass | pass | r21 sign-off |
| scan shift through 32 chains | every chain | pass, 19,918 flops | r21, make scan-shift |
| coverage, mutants, gate-level runs | bars of the limits | pass | r21 sign-off; 554d890's coverage and mutants on their own |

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
  (doc/design_review.rst, rows DR-1 to L-37, T-1 to T-12, E-1 to E-15 and P-1 to P-9) and the
  integration notes (doc/integration.rst), true of release 1.5's RTL;
- the mends of releases 1.3 to 1.5, each with a bench test that fails on the RTL before it and passes
  on release 1.5's (bench 18 of 18 items on 5f087a2's tree, all runs 23 s together):
  - `sequence_fault_training` (review P-9, in `+test=link,failed_link_reads,sequence_fault_training`,
    commit 554d890): 240 retrains whose far end answers 0 to 7 cycles after it sees the block's
    training, with a bit error on sequence bit 0 of either group (CRC as sent) or group 1 numbered 15
    with a fitting CRC in its first or third training frame, groups in phase and a cycle apart;
    release 1.4's RTL fails the 96 retrains with the groups in phase (cause 0x00C), release 1.5's none;
  - `stale_training` (review P-7, in `+test=lone_frame,stale_training`): a far-end frame numbered 0 to
    15 left whole in one group by a core reset or a retrain's drain, with the far end answering the
    block's training 0 to 3 cycles after it sees it; release 1.3's RTL fails 28 of 64 cases after the
    core reset and after the retrain with group 1 late, and 24 of 64 with group 0 late (stale numbers 2
    to 8, cause 0x020), release 1.5's none;
  - `idle_credit_bursts` (review P-8, in `+test=mirror_toggle,silent_credits,idle_credit_bursts`): one
    credit at AGE_PERIOD 100 returned 180 to 190 cycles after each frame, 100 bursts of three writes
    into an idle block at every phase of the age sweep; release 1.3's RTL fails burst 81 with cause
    0x040, release 1.5 keeps the link up through all 100;
  - `silent_credits` (review P-6): a companion die silent while 25 writes, and then eight mirror
    reads, wait for a credit; release 1.2's RTL never fails the link, release 1.5 fails it on age
    within four age periods of the later of the last credit and the start of the wait, and the case of
    one credit returned 180 to 190 cycles late and `slow_credits` run without a failure;
- a probe of release 1.3's credit-wait rule at its boundaries, written from the documents and run
  outside the bench since it reads signals inside the block, met each case on release 1.3's RTL; it was not
  run again on the rule of releases 1.4 and 1.5;
- the five cases mended in release 1.2 (review rows P-1 to P-5): the age rule counts from the frame's
  departure, a lone far-end frame in training is dropped instead of failing the link, reads at the
  mirror go to the local copy when the link is down, no port takes a transfer at an edge at which the
  logic behind it is in reset, and the func constraints budget 40 ps of skew between the `cfg_clk` and
  `core_clk` pins; each of the first four has a bench run that fails on release 1.1's RTL and passes
  on release 1.2's (`slow_credits`, `lone_frame`, `failed_link_reads`, `reset_ports`, and the
  four-state reset edges), and the fifth is met by sign-off at SS and FF;
- the RTL with ECO 1 in it, and the self-checking testbench with its reference model: bench 18 of
  18 items, coverage, mutants, the four-state simulation and the bench's bad-input cases in CI;
- an output buffer at every transmit pin, the same cell in every lane and both clock lanes, checked by
  the per-lane report (reviews L-23, L-29), and the scan link buffers and the gates in front of the
  lane flops in the lane rows (reviews L-31, L-32);
- the hand-off views of release 1.5 from r21's final database (`make handoff
  HANDOFF_DB=build/flow/results/asap7/mwd/base_eco_vt/6_final.odb`), with its per-lane report and pin
  order committed in handoff/;
- the own checks: floorplan check, per-lane report, clock report, SLVT and utilization, scan shift
  simulation, four-state simulation, hand-off views, pin order and its LEF check, bump feed points,
  grid collisions and the swap round's own check, each seen to fail on a bad input; the Murphi
  protocol models (`make model`, 9 passed, outside CI).

Open:
- the test of review row P-9 (`sequence_fault_training`) landed in 554d890, after the release
  commit 5f087a2 from which r21 was started, so r21's sign-off ran the bench without it; the bench
  (18 of 18), coverage and mutants of 554d890 passed on their own (`signoff run --only
  lock,design,bench,coverage,mutants`), and no `make signoff` has run on 554d890;
- a retrain that recovers a link which failed while the far end was still training can time out
  (cause 0x010): far-end training frames sent before the far end saw the new training can bring the
  block's run to four, the far end then goes up on the block's trained bit, and its renumbering from 0
  has already broken the block's run. This was seen on release 1.4's RTL while the P-9 test was
  written, with the far end answering 4 cycles after the block's first training frame, and was not
  simulated on release 1.5's; both ends keep to the documented rules, so it is a gap in the training
  handshake. The bench holds the far end quiet until it sees the block's new training before each
  such recovery;
- release 1.4 (377afc7) has no layout: its run r20 stopped in the clock tree stage and left no
  figures (runs/r20_release_run.rst);
- the lock is compared by `signoff lock` in the project checkout, not in the release run's clean
  checkout, where sign-off finds it not applicable;
- the testbench restores the mirror controller's timing and the receive clocks with lines of the
  same shape in three tests (`stale_training`, `sequence_fault_training` and an earlier one in
  tb/mwd_tb.sv, found by the duplicate check), left as they are;
- the credit-wait age rule with a rewrite waiting for a credit, AGE_PERIOD changed while the count
  runs, and a core reset while it runs were not simulated; rewrites wait in the same scoreboard entries
  as writes;
- the swap round's new slew guard on hold swaps (a swap is undone if a pin goes over its slew limit)
  made no decision in r18 or r21, which needed no hold swap, so it has not been seen to act;
- no release run on a second host; two runs of one commit give other databases (review
  L-25), since the database's internal order alone changes detailed routing, so every release run is
  judged on its own figures. The transmit window at SS is thin in every run so far (+0.7 ps in r21, +1.0 ps in r17 and r18,
  +0.98 ps in r16, +0.61 ps in r14; review L-34), so a run on another host may miss it;
- the release run takes about 5 h 30 min of work on this host (r21: 02:32 to 07:59); on the slower Xeon host of the same
  machine kind it would take about twice that and go on across sessions (see "Release run time");
- `test=reset_ports` judges the port readies and valids by level from edge 5, since the bench's home
  agent and local controller drop their own valids at the first edge of a reset, so no handshake at
  edge 5 can happen in the bench; an AXI4-Lite write met edge 5 in only 1 of its 16 resets, and the
  readies were caught high in every reset of release 1.1's RTL;
- `test=lone_frame` catches release 1.1's defect in 1 or 2 points of each sweep of 33 and 97 starts
  (the failing window is about 0.2 ns wide), and only with a far end that answers training 32 cycles
  late, as the rules allow;
- a lone frame whose sequence number equals that of the far end's first training frame pairs with it
  in training; the pair fails its check and training takes one training frame more (the link trains,
  `stale_training` number 0);

Open from earlier releases (none of them a failed check):
- the cell count is about twice the plan (111,434 against about 50,000), and mutants that no test
  can reach survive (an equivalent syndrome compare, a flop that reloads during any reset of legal
  length);
- the sign-off DRC runs its deck on a sample of the die's windows per draw, as sign-off reports;
- the SRAM views are typical only, so every figure on a path through an SRAM is an estimate (see
  the integration notes).

## Release run time

The stage times of the release runs r17 and r18 (release 1.2, this host: an AMD EPYC with 15 cores
and 48 GB, 8 threads), against r16's rebuild of release 1.0 on the same host, in minutes
(runs/r17_release_run.rst, runs/r18_release_run.rst):

| Stage | r17 / r18 | r16 |
|---|---|---|
| synthesis, floorplan, placement | 15 | 17 |
| clock tree, shift-mode hold, global route | 37 | 42 |
| detailed route (peak 42.2 GB) | 104 | 82 |
| fill, final report | 8 | 6 |
| first ECO round: repair, routing (three tries on DRT-1231 in r17, one in r16), report | 113 | 42 |
| design-rule round: repair, routing (one try, peak 41.4 GB), report (r18) | 51 | - |
| swap round, report and GDS | 11 | 8 |
| sign-off run, with the own scripts beside it | 63 (r18 part 2) | 30 |

Detailed routing at 8 threads needs about 42 GB of the 48, so no router runs beside another and
nothing large runs beside a router; more router threads do not fit. Every round is a chain of file
targets (repair, routing, final report), and the sign-off run and own scripts leave stamps in
build/stamps, so that `make signoff` run again in the same checkout and build folder, or in a new
checkout of the same sources (scripts/build_stamp.sh re-dates the kept build folder), goes on from the
last database written; build/release_run.log names each part.

With the design-rule round, a release run comes to about 5 h 45 min of work here if the first
round's routing needs no retry, and about 6 h 40 min with r17's two failed tries. On the Intel Xeon
host of the same machine kind, where release 1.0's flow took about twice as long
(runs/r15_repeatability.rst), the run would go on across sessions.

## Hand-off views

The views for the package and top-level owners are generated, not committed. After `make signoff`,
`make handoff HANDOFF_DB=build/flow/results/asap7/mwd/base_eco_vt/6_final.odb` writes them into
build/handoff from the swap round's final database, each in an OpenROAD session of its own, and checks
each (a Liberty pin for every port, every driven net annotated when a view reads a SPEF, the LEF's pins
against the pin order and the floorplan); build/handoff/manifest.txt lists them with their sizes and
the database they came from. The views of release 1.5 are those of the release run r21, written in
its checkout after its `make signoff` (0 steps failed, 0 views missing):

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
(handoff/mwd_pin_order.csv, `make handoff-pin-order` with the same HANDOFF_DB), both from r21 (the
pin order equals r18's, r17's and release 1.1's). There
is no Liberty view at TT. The Liberty views keep only port arcs, so the paths between `cfg_clk` and
`core_clk` are met inside the block for the skew that the integration notes allow, and the chip must
keep its pins within it.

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
the floorplan check and the bad-input cases of the floorplan and hand-off checks. `make ci-summary` lists
each part with its time. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages, a database saved after each, under build/flow (`cts` ends with the shift-mode hold repair) |
| `make eco` | the first ECO round on the routed database (repair, then detailed routing in sessions of its own, tried again with the nets of any pin that DRT-1231 names), written as the variant FLOW_VARIANT_eco |
| `make eco-drv` | the design-rule ECO round: slew and capacitance repair on the first round's routed result with its final extraction, the same routing sessions, written as the variant FLOW_VARIANT_eco_drv |
| `make eco-vt`, `eco-vt-case` | the last ECO round, threshold voltage swaps of data cells on the design-rule round's result with its final extraction (to SLVT for setup, then to RVT for hold where setup and the slew limit allow), written as the variant FLOW_VARIANT_eco_vt; and its check's bad input |
| `make signoff` | the release run: the flow and the three ECO rounds, then the sign-off run and the own scripts side by side (`signoff-mwd`); run again on the same checkout and build folder, it goes on from the last database written and repeats no sign-off run or own scripts that passed (stamps in build/stamps; `RECORD=1` writes runs/signoff.csv) |
| `scripts/run_record.sh` | stage times, peak memory, database sums (`MWD_RECORD_DEF=1`: also as DEF) and the router's violations after each pass, for a run record |
| `make timing` | placed timing at SS in both modes |
| `make lanes`, `clocks`, `cells` | per-lane report, clock insertion and skew, SLVT share and utilization of a routed database |
| `make scan-shift`, `scan-shift-case` | scan shift simulation of every chain, and its bad inputs |
| `make timing-cases`, `bench-cases` | the bad inputs of the lane, clock and cell reports and of the bench (lane checks, lane cell start state, corrected-error crossing) |
| `make handoff`, `bumps` | hand-off views (GDS, LEF, pin order, netlist, SPEF, Liberty per corner, SDC) and IR feed points |
| `make handoff-pin-order` | the pin order of the final database, committed as handoff/mwd_pin_order.csv |
| `make coverage`, `fourstate` | coverage run, four-state reset simulation |
| `make model` | the two Murphi protocol models (outside CI) |

ECO 1's targets (`make eco1`, `eco1-src`, `eco1-design` and the rest) and `lanes-equal` are in the
Makefile of commit 1de07c5, which builds release 1.1.

`build/` is a scratch folder (usually a link to a cache folder); every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `mwd` |
| tb/ | testbench, controller and host models, SRAM simulation models |
| model/ | transaction-level reference model and the Murphi protocol models |
| constraints/ | one SDC per mode (func, shift) and the view SDC |
| flow/ | ORFS configuration, hook scripts and the generated pin order; flow/eco1_*.tcl are ECO 1's stage (run at 1de07c5) |
| scripts/ | the project's own checks, reports and hand-off scripts |
| signoff/ | the sign-off configuration of `mwd`, its shared settings, the locked limits and the pending list; signoff/mwd_eco1.toml is ECO 1's level (run at 1de07c5) |
| eco/ | ECO 1's RTL, model and bench patches, design file and flow settings, which build release 1.1 at 1de07c5 |
| handoff/ | the per-lane report and pin order handed to the package and top-level owners |
| doc/ | specification, interface, review table, integration notes, protocol model check |
| runs/ | table of runs, sign-off figures and a record of each run that decided something |
| tests/ | the four-state and scan benches, and in tests/cases the inputs that own checks must reject |
