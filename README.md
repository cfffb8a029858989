# Conebill-MWD

Conebill-MWD is the memory-mirror write duplicator of a fault-tolerant dual-socket server chipset. It takes
64-byte writes from the home agent on the west edge, checks them, holds each line in a 256-entry write
buffer and sends it both to the local memory controller (east edge) and to the mirror controller on the
companion die over a double-data-rate forwarded-clock link. The completion goes back west once both copies
have committed. Reads are steered to either copy, and a read that fails its check is retried from the other
copy and the good line written back. The block is one flat level, `mwd`, in ASAP7 at 1.0 GHz, with 13 SRAM
macros, built from RTL with OpenROAD-flow-scripts and the project's own hook scripts.

![Routed layout](runs/routed.png)

The picture is the routed database of run r11 after its ECO rounds (bank 0 macros on the north edge, bank 1
on the south edge, the entry header and read scoreboard SRAMs in the centre band, west and east pins at the
sides).

**Status: not signed off.** Run r11 is `make signoff CORES=8 RECORD=1` on a clean checkout with an empty
build folder, with no step by hand: flow to GDS, both ECO rounds, the whole sign-off run and the own
scripts. It started at commit 02b04a7, and the checkout was moved forward twice while it ran, to fixes
found by trials beside it, each time before the stage that reads the changed files; every file a stage
read has its content of commit 0f2f541, apart from comment lines (runs/r11_release_run.rst). Its
verdict is SIGNOFF FAIL:

- `slack:output_setup/func/SS`: two transmit lanes of group 0 miss the window at the rising edge by 0.9
  and 0.7 ps (mtx0_cmd[1], mtx0_data[30]); the other 174 transmit rows at SS and all 176 at FF are within
  it. This is the one miss of the design, in signoff/pending.
- `electrical:pending/port_buffers` and `slack:pending/setup/func/SS`: the run's pending list still held
  the rows of r10's two misses, and sign-off fails a pending row under which nothing fails. Both checks
  passed (a buffer at every port; core setup +4.7 ps at SS), and the rows are removed.

Every other check passed on r11 or had nothing to judge (on the clean checkout the lock check had no
master copy of the limits to compare with; `signoff lock` in the working tree passes), among them both
hold modes, clock slew and skew, signal slew, IR, DRC and LVS as sign-off runs them, and the own scripts
(clocks, SLVT, utilization, scan shift of all 32 chains). The outline is fixed at freeze: a core of
204.984 x 202.5 um in a die of 210.168 x 207.9 um (43,694 um2, 43,750 allowed). **RTL freeze** is
declared at commit caff517 (the toggle lane cell); no RTL change was made since. Figures below come from
r11's sign-off run and own scripts (runs/r11_release_run.rst, runs/signoff.csv) unless a row names
another run. Release 1.0 is not declared.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per mirrored write, sustained | <= 4.0 | 4.00 | bench test=workload, HEAD RTL |
| local latency, cycles | <= 6 | 6 | bench test=latency, HEAD RTL |
| mirror latency, cycles | <= 8 | 7 | bench test=latency, HEAD RTL |
| cells in the synthesized netlist | about 50,000 planned | 110,296; sign-off's size check passed | r11 |
| die area at freeze | <= 43,750 um2 | 43,694 um2 (core 204.984 x 202.5 um) | r11 |
| routed utilization | 50 to 70% | 59.1% | r11, make cells |
| mirror transmit window, 88 lanes | +-35 ps at SS and FF | **2 of 176 rows out at SS**: worst setup -0.9 ps (mtx0_cmd[1], rising edge), worst hold +0.3 ps; within at FF, +11.3 / +13.2 ps | r11, handoff/mwd_lanes.csv |
| mirror receive setup and hold, 88 lanes | >= 0 | +57.1 / +21.5 ps at SS, +75.1 / +50.9 ps at FF | r11, handoff/mwd_lanes.csv |
| core_clk insertion / skew, SRAM pins included | <= 350 / 80 ps | 335.9 / 43.5 ps at SS | r11, make clocks |
| rx_fwd capture insertion / skew | <= 120 / 25 ps | 114.6 / 11.2 ps (rx_fwd0), 94.2 / 7.3 ps (rx_fwd1) at SS | r11, make clocks |
| setup, func | >= 0 | core +4.7 ps at SS, +68.6 ps at TT, +75.1 ps at FF; transmit lanes **-0.9 ps at SS** (signoff/pending), +7.3 ps at TT, +11.3 ps at FF | r11 sign-off |
| hold, func and shift | >= 0 | +3.3 ps (func, FF), +3.3 ps (shift, FF); transmit lanes +0.25 ps at SS | r11 sign-off |
| clock pin slew at TT | <= 60 ps | 34.7 ps, 0 of 19,644 pins over, both modes | r11 sign-off |
| port registers against the mean arrival | <= 50 ps (func), 500 ps (shift) | 17.5 ps (func, SS), 147.1 ps (shift, SS) | r11 sign-off |
| signal slew / capacitance | Liberty and SDC limits | 0 pins over in both modes and all corners; worst slew 263.7 ps of 320 | r11 sign-off |
| a buffer at every switching port | every port | every port; the transmit lanes' output buffers are the same BUFx6f in all 90 lanes | r11 sign-off, make lanes |
| SLVT share of cells | <= 32% | 7.4% | r11, make cells |
| static IR drop per rail | <= 2.5% | VDD 2.15%, VSS 2.12% | r11 sign-off |
| power, workload at TT | estimate | 114.7 mW (SRAMs 59.4 mW) | r11 sign-off |
| scan shift through 32 chains | every chain | pass, 19,600 flops | r11, make scan-shift |
| four-state reset simulation | no unknown control output | pass | make fourstate in CI |
| coverage, lines / branches | >= 90% | 100% / 99.86% | CI, HEAD RTL |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | CI, HEAD RTL |
| DRC, LVS | clean | sign-off DRC (deck on 93 of 462 windows) and LVS pass; detailed routing 0 violations | r11 sign-off |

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
  (doc/design_review.rst, rows DR-1 to L-31 and T-1 to T-12) and the integration notes (doc/integration.rst);
- the RTL, frozen at caff517, and the self-checking testbench with its reference model; coverage,
  mutants and the bench's bad-input cases run in CI (about 15 minutes on a clean checkout);
- one reproducible `make signoff` from an empty build folder to a routed, DRC- and LVS-clean database
  on the freeze outline (run r11), with the first ECO round's detailed routing retried on DRT-1231
  (review L-21) and a second round of threshold voltage swaps that changes no wire (review L-24);
- an output buffer at every transmit pin, the same cell in every lane and both clock lanes, checked by
  the per-lane report (reviews L-23, L-29);
- on r11: core setup and hold in both modes at SS, TT and FF, the receive window, the clock targets
  (insertion, skew, port registers, clock slew at TT), signal slew and capacitance, port buffers, IR on
  both rails, SLVT, utilization, scan shift of every chain, and the transmit window at FF;
- the hand-off views from r11 (`make handoff FLOW_VARIANT=base_eco_vt`), with the per-lane report
  and the pin order of r11 committed in handoff/;
- the own checks: floorplan check, per-lane report, clock report, SLVT and utilization, scan shift
  simulation, four-state simulation, hand-off views, pin order and its LEF check, bump feed points,
  grid collisions and the swap round's own check, each seen to fail on a bad input.

Open (signoff/pending):
- the transmit window at SS (review L-31): with the output buffer each lane's setup and hold margins
  add up to only 4 to 6.6 ps, and two lanes of group 0 miss setup by 0.9 and 0.7 ps. Their lane flops
  carry the heaviest `QN` loads, with scan link buffers that the legalizer put 15 and 19 um away. A
  placement of those buffers in the nearest free sites (trial r11-tap) did not bring them closer. The
  flow at HEAD puts them in the lane's own row beside their flops (trial r11-link: every lane's sum 6.2
  to 7.6 ps and all 176 rows within the window at the clock tree, on placement parasitics); it has not
  been routed or signed off, and r11's figures come from the flow without it;
- so release 1.0 is not declared, and the hand-off views are those of a database that is not signed
  off;
- the cell count is about twice the plan (110,296 against about 50,000), and two mutants survive
  that no test can reach (an equivalent syndrome compare, a flop that reloads during any reset of legal
  length);
- the sign-off DRC ran its deck on 93 of the die's 462 windows, as sign-off reports.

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
| `make eco-vt`, `eco-vt-case` | the second ECO round, threshold voltage swaps of data cells on the first round's result with its final extraction, written as the variant FLOW_VARIANT_eco_vt; and its check's bad input |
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
