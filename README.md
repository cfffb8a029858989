# Conebill-MWD

Conebill-MWD is the memory-mirror write duplicator of a fault-tolerant dual-socket server chipset. It takes
64-byte writes from the home agent on the west edge, checks them, holds each line in a 256-entry write
buffer and sends it both to the local memory controller (east edge) and to the mirror controller on the
companion die over a double-data-rate forwarded-clock link. The completion goes back west once both copies
have committed. Reads are steered to either copy, and a read that fails its check is retried from the other
copy and the good line written back. The block is one flat level, `mwd`, in ASAP7 at 1.0 GHz, with 13 SRAM
macros, built from RTL with OpenROAD-flow-scripts and the project's own hook scripts.

![Routed layout](runs/routed.png)

The picture is the routed database of run r07 after its ECO round (bank 0 macros on the north edge, bank 1
on the south edge, the entry header and read scoreboard SRAMs in the centre band, west and east pins at the
sides).

**Status: not signed off.** Run r07 is the first full pass with the toggle transmit lane cell: synthesis to
GDS with `make finish`, one ECO round with `make eco` (variant r07_eco), and the whole sign-off run and the
project's own scripts on the result: `SIGNOFF FAIL`, 24 checks passed. Two of the four failed checks (ir, slack) failed only on pending rows that r07 had made stale, clocks fails on the clock slew at TT of the transmit branch, and record on the figures that moved since r04 (runs/signoff.csv has since been renewed with `--record`). The misses are listed in signoff/pending with their figures.
**RTL freeze** is declared at commit caff517 (the toggle lane cell); since then an RTL change needs a reason
from a report, a review or a failing test. Figures below name their run. r07 was built from the RTL of
caff517 with the flow of commit 541c4a3 (M8/M9 straps at 10.8 um); its ECO round (flow of c6ff57e, with the
net renaming of the following commit applied to its fill-stage database) rebuilt the grid at 5.4 um.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per mirrored write, sustained | <= 4.0 | 4.00 | bench test=workload, r07 |
| local latency, cycles | <= 6 | 6 | bench test=latency, r07 |
| mirror latency, cycles | <= 8 | 7 | bench test=latency, r07 |
| cells in the synthesized netlist | about 50,000 planned, 150,000 at most | 110,296 | r07 |
| core outline | 52% at freeze | 206.5 x 206.8 um (routed utilization 57.3%); 52% of the frozen netlist (14,388 um2 of cells, 7,198 um2 of SRAM) gives a 203.7 x 203.9 um core | r07 |
| setup, func, routed | >= 0 | +6.4 ps at SS on core paths; transmit lanes -11.1 ps at SS, -2.8 ps at TT | r07_eco |
| hold, func, routed | >= 0 | +3.6 ps at FF on core paths; transmit lanes -5.7 ps at SS | r07_eco |
| setup and hold, shift | >= 0 | +1.76 ns / +1.1 ps (FF) | r07_eco |
| mirror transmit window, 88 lanes | +-35 ps at SS and FF | SS: 83 lanes miss setup (worst -11.1 ps), 44 miss hold (-5.7 ps); FF: all within (worst +0.7 ps) | r07_eco, handoff/mwd_lanes.csv |
| mirror receive setup and hold, 88 lanes | >= 0 | +55.3 / +12.5 ps at SS, +74.2 / +44.9 ps at FF | r07_eco |
| core_clk insertion / skew, SRAM pins included | <= 350 / 80 ps | 344.5 / 61.9 ps at SS (SRAM pins 308 to 332 ps) | r07_eco |
| rx_fwd capture insertion / skew | <= 120 / 25 ps | 112.9 / 11.3 ps (rx_fwd0), 100.7 / 9.3 ps (rx_fwd1) at SS | r07_eco |
| clock pin slew at TT | <= 60 ps | 71.2 ps at 96 transmit lane flops | r07_eco |
| signal slew | <= 320 ps | 404 ps at SS, 47 pins | r07_eco |
| SLVT share of cells | <= 32% | 7.3% | r07_eco |
| static IR drop per rail | <= 2.5% | VDD 2.20%, VSS 2.18% | r07_eco |
| power, workload at TT | estimate | 114.8 mW (SRAMs 59.4 mW) | r07_eco |
| scan shift through 32 chains | every chain | pass (19,600 flops) | r07_eco |
| four-state reset simulation | no unknown control output | pass | make fourstate, HEAD |
| gate simulation, synthesized and final netlists | every run | 24 of 24 | r07_eco |
| coverage, lines / branches | >= 90% | 100% / 99.86% | r07_eco run, HEAD RTL |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | r07_eco run |
| DRC, LVS | clean | pass | r07_eco |

## What is closed and what is open

Closed:
- the specification (doc/spec.rst), the interface (doc/interface.rst), the review table
  (doc/design_review.rst, rows DR-1 to L-14) and the integration notes;
- the RTL, frozen at caff517, and the self-checking testbench with its reference model, including the
  lane edge assertion that covers the same-edge transmit exceptions and a random-start run of the lane
  flops; coverage and mutants pass, and coverage is in CI;
- the flow to GDS: floorplan, pins, power grid up to M9, scan replacement and 32 chains by clock domain,
  east-edge lane placement, a hand-built transmit branch and receive capture drivers, the clock tree
  with a buffer per SRAM clock pin, a shift-mode hold repair stage, routing on M2 to M7, fill and GDS;
- the ECO stage on the routed database (`make eco`): grid rebuilt from flow/pdn.tcl, timing repair on the
  extraction, incremental routing of the changed nets only, a check of signal shapes against the grid;
- the own checks: floorplan check, per-lane report, clock report, SLVT and utilization, scan shift
  simulation, four-state simulation, hand-off views and bump feed points, grid collisions, each seen to
  fail on a bad input. The hand-off views (GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode)
  were written from r07_eco by `make handoff FLOW_VARIANT=r07_eco` with no step failed; they stay in build/,
  and the per-lane file is committed as handoff/mwd_lanes.csv.

Open (signoff/pending holds each sign-off miss with its figure):
- the transmit window at SS: with the toggle lane cell a lane that matches its clock exactly is still
  about 0.5 ps short at SS, and group 1's lanes come 3 to 10 ps after `tx_fwd1` (review row L-14). FF is
  within the window;
- signal slew at 47 pins (weak scan-flop outputs on long nets, long scan links): the ECO round repaired
  timing only, and a repair_design pass belongs in the next one;
- clock pin slew at TT on the transmit branch group nets (71.2 ps against 60): each group has one driver
  for its 90 lane flops;
- the cell count is about twice the plan (110,296 against about 50,000), and two mutants survive that no
  test can reach (an equivalent syndrome compare, a flop that reloads during any reset of legal length).

## Tools
## Tools

The project needs `signoff` (the sign-off command, which judges everything it builds), OpenROAD-flow-scripts
with the ASAP7 platform ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout,
and rumur (Debian package) for the protocol models.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/mwd.toml --only lock,design,bench,coverage,mutants`, the four-state
simulation, the flow through global placement, `signoff run --early` on the placed database, the floorplan
check and the bad-input cases of the floorplan and hand-off checks. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages, a database saved after each, under build/flow (`cts` ends with the shift-mode hold repair) |
| `make eco` | one ECO round on the routed database, written as the variant FLOW_VARIANT_eco |
| `make signoff` | the flow to GDS, the ECO round, the whole sign-off run on its result and the own scripts |
| `make timing` | placed timing at SS in both modes |
| `make lanes`, `clocks`, `cells` | per-lane report, clock insertion and skew, SLVT share and utilization of a routed database |
| `make scan-shift`, `scan-shift-case` | scan shift simulation of every chain, and its bad inputs |
| `make timing-cases`, `bench-cases` | the bad inputs of the lane, clock and cell reports and of the bench's lane checks |
| `make handoff`, `bumps` | hand-off views (GDS, LEF, netlist, SPEF, Liberty per corner, SDC) and IR feed points |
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
