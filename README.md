# Conebill-MWD

Conebill-MWD is the memory-mirror write duplicator of a fault-tolerant dual-socket server chipset. It takes
64-byte writes from the home agent on the west edge, checks them, holds each line in a 256-entry write
buffer and sends it both to the local memory controller (east edge) and to the mirror controller on the
companion die over a double-data-rate forwarded-clock link. The completion goes back west once both copies
have committed. Reads are steered to either copy, and a read that fails its check is retried from the other
copy and the good line written back. The block is one flat level, `mwd`, in ASAP7 at 1.0 GHz, with 13 SRAM
macros, built from RTL with OpenROAD-flow-scripts and the project's own hook scripts.

![Routed layout](runs/routed.png)

The picture is the routed database of r13-vt (bank 0 macros on the north edge, bank 1 on the south
edge, the entry header and read scoreboard SRAMs in the centre band, west and east pins at the sides).

**Status: SIGNOFF PASS on the routed database r13-vt; release 1.0 not declared.** Run r13 is `make
signoff CORES=8 RECORD=1` on a clean checkout of commit ee4f2a6 with an empty build folder, with no
step by hand and the checkout left as it was (runs/r13_hold_swaps.rst). With the gates in front of
the lane flops placed in the lane rows, it passed the transmit window at SS and FF, and every other
check but one: hold at FF in both modes, -0.28 ps at two SRAM address pins that the first ECO round
had left behind (review L-33). The swap round now mends hold as well (commit d09bca6). That stage,
run alone by hand on r13's first ECO round with the commands of `make eco-vt`, gave r13-vt, and
`signoff run` on a clean checkout of d09bca6 judged it **SIGNOFF PASS**: every check passed or had
nothing to judge (on the clean checkout the lock check had no master copy of the limits to compare
with; `signoff lock` in the working tree passes), and the own scripts passed. The pending list is
empty.

What is still missing for release 1.0 is the release run itself: one `make signoff` from a clean
checkout of d09bca6 or later with an empty build folder (about 4.5 h), then `make handoff`. r13-vt
joins r13's stages with one stage run again by hand, so it is a signed-off database but not a
reproducible run, and since detailed routing does not repeat exactly (review L-25) and the
transmit window is met at SS with +0.61 ps (review L-34), the release run may land either side of
that limit.

The outline is fixed at freeze: a core of 204.984 x 202.5 um in a die of 210.168 x 207.9 um (43,694
um2, 43,750 allowed). **RTL freeze** is declared at commit caff517 (the toggle lane cell); no RTL change
was made since. Figures below come from r13-vt's sign-off run and own scripts (runs/r13_hold_swaps.rst,
runs/signoff.csv); the hand-off views and the files in handoff/ are r13-vt's.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per mirrored write, sustained | <= 4.0 | 4.00 | r13-vt sign-off, bench test=workload (RTL of caff517) |
| local latency, cycles | <= 6 | 6 | r13-vt sign-off, bench test=latency |
| mirror latency, cycles | <= 8 | 7 | r13-vt sign-off, bench test=latency |
| cells in the synthesized netlist | about 50,000 planned | 110,296; sign-off's size check passed | r13-vt |
| die area at freeze | <= 43,750 um2 | 43,694 um2 (core 204.984 x 202.5 um) | r13-vt |
| routed utilization | 50 to 70% | 59.1% | r13-vt, make cells |
| mirror transmit window, 88 lanes | +-35 ps at SS and FF | 0 of 176 rows out at SS and FF; worst setup +0.6 ps and hold +2.8 ps at SS, +11.8 / +13.3 ps at FF | r13-vt, handoff/mwd_lanes.csv |
| mirror receive setup and hold, 88 lanes | >= 0 | +61.5 / +14.6 ps at SS, +75.2 / +47.5 ps at FF | r13-vt, handoff/mwd_lanes.csv |
| core_clk insertion / skew, SRAM pins included | <= 350 / 80 ps | 342.2 / 44.6 ps at SS | r13-vt, make clocks |
| rx_fwd capture insertion / skew | <= 120 / 25 ps | 115.8 / 13.0 ps (rx_fwd0), 98.5 / 8.7 ps (rx_fwd1) at SS | r13-vt, make clocks |
| setup, func | >= 0 | +5.4 ps at SS, +69.2 ps at TT, +75.2 ps at FF; transmit lanes +0.61 ps at SS, +8.2 ps at TT, +11.8 ps at FF | r13-vt sign-off |
| hold, func and shift | >= 0 | +3.8 ps (func, FF), +3.8 ps (shift, FF); transmit lanes +2.8 ps at SS (r13 before the hold swaps: -0.28 ps at FF) | r13-vt sign-off |
| clock pin slew at TT | <= 60 ps | 39.4 ps, 0 of 19,644 pins over, both modes | r13-vt sign-off |
| port registers against the mean arrival | <= 50 ps (func), 500 ps (shift) | 25.3 ps (func, SS), 150.4 ps (shift, SS) | r13-vt sign-off |
| signal slew / capacitance | Liberty and SDC limits | 0 pins over in both modes and all corners; worst slew 256.1 ps of 320 | r13-vt sign-off |
| a buffer at every switching port | every port | every port; the transmit lanes' output buffers are the same BUFx6f in all 90 lanes | r13-vt sign-off, make lanes |
| SLVT share of cells | <= 32% | 7.4% | r13-vt, make cells |
| static IR drop per rail | <= 2.5% | VDD 2.15%, VSS 2.12% | r13-vt sign-off |
| power, workload at TT | estimate | 114.8 mW (SRAMs 59.4 mW) | r13-vt sign-off |
| scan shift through 32 chains | every chain | pass, 19,600 flops | r13-vt, make scan-shift |
| four-state reset simulation | no unknown control output | pass | make fourstate in CI |
| coverage, lines / branches | >= 90% | 100% / 99.86% | r13-vt sign-off and CI |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | r13-vt sign-off and CI |
| DRC, LVS | clean | sign-off DRC (deck on 93 of 462 windows) and LVS pass; detailed routing 0 violations | r13-vt sign-off |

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
  (doc/design_review.rst, rows DR-1 to L-34 and T-1 to T-12) and the integration notes (doc/integration.rst);
- the RTL, frozen at caff517, and the self-checking testbench with its reference model; coverage,
  mutants and the bench's bad-input cases run in CI (about 16 minutes on a clean checkout);
- sign-off: SIGNOFF PASS on r13-vt, a routed, DRC- and LVS-clean database on the freeze outline,
  with setup and hold in both modes at SS, TT and FF, the transmit window at SS and FF (review
  L-32), the receive window, the clock targets (insertion, skew, port registers, clock slew at TT),
  signal slew and capacitance, port buffers, IR on both rails, SLVT, utilization and scan shift of
  every chain;
- the flow to that database: `make signoff` from an empty build folder runs the flow, the first ECO
  round with its detailed routing retried on DRT-1231 (review L-21), and the swap round, which
  mends setup and, from d09bca6, hold by threshold voltage swaps that change no wire (reviews L-24,
  L-33);
- an output buffer at every transmit pin, the same cell in every lane and both clock lanes, checked by
  the per-lane report (reviews L-23, L-29), and the scan link buffers and the gates in front of the
  lane flops in the lane rows (reviews L-31, L-32);
- the hand-off views from r13-vt (`make handoff FLOW_VARIANT=base_eco_vt2`), with the per-lane report
  and the pin order of r13-vt committed in handoff/;
- the own checks: floorplan check, per-lane report, clock report, SLVT and utilization, scan shift
  simulation, four-state simulation, hand-off views, pin order and its LEF check, bump feed points,
  grid collisions and the swap round's own check, each seen to fail on a bad input.

Open:
- the release run: `make signoff` once from a clean checkout of d09bca6 or later with an empty
  build folder, then `make handoff`, compared with the figures above; until it has been made and
  passes, release 1.0 is not declared and sign-off rests on r13-vt alone, which joins
  r13's stages with the swap round run again by hand;
- the transmit window is met at SS with +0.61 ps of setup (review L-34), so a run whose detailed
  routing lands differently can miss it;
- the cell count is about twice the plan (110,296 against about 50,000), and two mutants survive
  that no test can reach (an equivalent syndrome compare, a flop that reloads during any reset of legal
  length);
- detailed routing does not repeat exactly from run to run (review L-25), so a run's figures hold for
  that run alone;
- the sign-off DRC runs its deck on 93 of the die's 462 windows per draw, as sign-off reports; on
  r13-vt two further draws (seeds 2 and 3) passed too, and their overlap was not counted.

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
| `make eco-vt`, `eco-vt-case` | the second ECO round, threshold voltage swaps of data cells on the first round's result with its final extraction (to SLVT for setup, then to RVT for hold where setup allows), written as the variant FLOW_VARIANT_eco_vt; and its check's bad input |
| `make signoff` | the flow to GDS, both ECO rounds, the whole sign-off run on the result and the own scripts (`RECORD=1` writes runs/signoff.csv) |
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
| signoff/ | sign-off configuration, the locked limits and the pending list |
| handoff/ | the per-lane report handed to the package and top-level owners |
| doc/ | specification, interface, review table, integration notes, protocol model check |
| runs/ | table of runs, sign-off figures and a record of each run that decided something |
| tests/ | the four-state and scan benches, and in tests/cases the inputs that own checks must reject |
