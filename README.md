# Conebill-MWD

Conebill-MWD is the memory-mirror write duplicator of a fault-tolerant dual-socket server chipset. It takes
64-byte writes from the home agent on the west edge, checks them, holds each line in a 256-entry write
buffer and sends it both to the local memory controller (east edge) and to the mirror controller on the
companion die over a double-data-rate forwarded-clock link. The completion goes back west once both copies
have committed. Reads are steered to either copy, and a read that fails its check is retried from the other
copy and the good line written back. The block is one flat level, `mwd`, in ASAP7 at 1.0 GHz, with 13 SRAM
macros, built from RTL with OpenROAD-flow-scripts and the project's own hook scripts.

![Routed layout](runs/routed.png)

The picture is the routed database of run r09 (bank 0 macros on the north edge, bank 1
on the south edge, the entry header and read scoreboard SRAMs in the centre band, west and east pins at the
sides).

**Status: not signed off.** Run r09 reached a routed, DRC-clean database on the freeze outline, on
which every project script passes with the flow's extraction, but the whole sign-off run has not been
made on it (signoff/pending).

Run r09 is `make signoff CORES=8 RECORD=1` from an empty build folder at commit 1e9dead. Synthesis to a
routed database went through with no step by hand, but its ECO round stopped in detailed routing
(DRT-1231: a scan-enable pin of an unchanged flop without an access point once the ECO's new buffers
were placed), and a second try that rerouted the neighbouring cells' nets stopped on the same pin, so the
sign-off run did not start. The outline is fixed at freeze: a core of 204.984 x 202.5 um in a die of
210.168 x 207.9 um (43,694 um2, 43,750 allowed). **RTL freeze** is declared at commit caff517 (the toggle
lane cell); no RTL change was made since. Figures below name their run. r09's come from the project's
scripts on its routed database (variant base) with the flow's extraction, before the ECO round; the
sign-off figures are still those of r07_eco, on the earlier outline.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per mirrored write, sustained | <= 4.0 | 4.00 | bench test=workload, HEAD RTL |
| local latency, cycles | <= 6 | 6 | bench test=latency, HEAD RTL |
| mirror latency, cycles | <= 8 | 7 | bench test=latency, HEAD RTL |
| cells in the synthesized netlist | about 50,000 planned | 110,296; sign-off's size check passed | r07 sign-off |
| die area at freeze | <= 43,750 um2 | 43,694 um2 (core 204.984 x 202.5 um) | r09 |
| routed utilization | 50 to 70% | 59.1% | r09, make cells |
| mirror transmit window, 88 lanes | +-35 ps at SS and FF | within at both: worst setup +0.7 / hold +3.4 ps at SS, +12.5 / +14.6 ps at FF | r09, flow extraction, handoff/mwd_lanes.csv |
| mirror receive setup and hold, 88 lanes | >= 0 | +57.2 / +14.5 ps at SS, +73.5 / +47.8 ps at FF | r09, flow extraction |
| core_clk insertion / skew, SRAM pins included | <= 350 / 80 ps | 337.6 / 45.9 ps at SS, 217.8 / 45.1 ps at FF | r09, flow extraction |
| rx_fwd capture insertion / skew | <= 120 / 25 ps | 108.8 / 9.7 ps (rx_fwd0), 99.1 / 7.7 ps (rx_fwd1) at SS | r09, flow extraction |
| transmit lane flops against the tree | inside the 80 ps skew | 313.2 to 330.0 ps at SS (tree 291.7 to 337.6 ps) | r09, flow extraction |
| setup and hold, func, core paths | >= 0 | flow extraction before the ECO round: -35.1 ps setup (14 endpoints), -0.7 ps hold; r07_eco sign-off: +6.4 / +3.6 ps | r09, r07_eco |
| clock pin slew at TT | <= 60 ps | not judged on r09 (71.2 ps on r07_eco with one driver for 90 flops) | r07_eco |
| signal slew | <= 320 ps | not judged on r09 (the ECO round found 31 nets to repair) | r09 |
| SLVT share of cells | <= 32% | 7.3% | r09, make cells |
| static IR drop per rail | <= 2.5% | not judged on r09 (VDD 2.20%, VSS 2.18% on r07_eco) | r07_eco |
| power, workload at TT | estimate | 114.8 mW (SRAMs 59.4 mW) | r07_eco |
| scan shift through 32 chains | every chain | pass on r07_eco; not run on r09 | r07_eco |
| four-state reset simulation | no unknown control output | pass | make fourstate in CI |
| coverage, lines / branches | >= 90% | 100% / 99.86% | CI, HEAD RTL |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | CI, HEAD RTL |
| DRC, LVS | clean | detailed routing clean on r09; sign-off DRC and LVS pass on r07_eco | r09, r07_eco |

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
  (doc/design_review.rst, rows DR-1 to L-20 and T-1 to T-12) and the integration notes (doc/integration.rst);
- the RTL, frozen at caff517, and the self-checking testbench with its reference model; coverage,
  mutants and the bench's bad-input cases run in CI (about 15 minutes on a clean checkout);
- the flow to a routed database on the freeze outline, with the transmit lanes built as the pin XOR
  alone, one branch driver per group and edge, transmit pins at the row pitch and clock lanes with the
  data lanes' loads (runs r08 and r09): on r09 every transmit lane is within its window at SS and FF,
  and the clock targets are met, with the flow's extraction;
- the own checks: floorplan check, per-lane report, clock report, SLVT and utilization, scan shift
  simulation, four-state simulation, hand-off views, pin order and its LEF check, bump feed points,
  grid collisions, each seen to fail on a bad input.

Open (signoff/pending):
- the ECO round on r09, which stops with DRT-1231 (run record r09), and then the sign-off run: `make
  signoff` from an empty build folder has to be run again once the ECO stage routes, and its failures are
  the next work;
- the core setup paths that the ECO round repairs (-35.1 ps before it on r09's flow extraction);
- the hand-off views and the pin order file are still those of r07_eco (build/, and handoff/ holds the
  per-lane report of r09); release 1.0 waits for a signed-off database;
- the cell count is about twice the plan (110,296 against about 50,000), and two mutants survive
  that no test can reach (an equivalent syndrome compare, a flop that reloads during any reset of legal
  length).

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
| `make eco` | one ECO round on the routed database (repair, then detailed routing in sessions of its own, tried again with the nets of any pin that DRT-1231 names), written as the variant FLOW_VARIANT_eco |
| `make signoff` | the flow to GDS, the ECO round, the whole sign-off run on its result and the own scripts (`RECORD=1` writes runs/signoff.csv) |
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
