# Conebill-MWD

Conebill-MWD is the memory-mirror write duplicator of a fault-tolerant dual-socket server chipset. It takes
64-byte writes from the home agent on the west edge, checks them, holds each line in a 256-entry write
buffer and sends it both to the local memory controller (east edge) and to the mirror controller on the
companion die over a double-data-rate forwarded-clock link. The completion goes back west once both copies
have committed. Reads are steered to either copy, and a read that fails its check is retried from the other
copy and the good line written back. The block is one flat level, `mwd`, in ASAP7 at 1.0 GHz, with 13 SRAM
macros, built from RTL with OpenROAD-flow-scripts and the project's own hook scripts.

![Routed layout](runs/routed.png)

The picture is the routed database of run r04 (bank 0 macros on the north edge, bank 1 on the south edge,
the entry header and read scoreboard SRAMs in the centre band, west and east pins at the sides).

**Status: not signed off.** Run r04 is routed (no overflow, no router violation) and has been through the
whole sign-off run and the project's own scripts: `SIGNOFF FAIL`, with 20 checks passed and the misses
listed in signoff/pending. The transmit lane cell cannot meet the 35 ps window as it stands, and its
replacement is under way. RTL freeze is not declared. Figures below name their run; r04 was built from the
RTL and flow of commit e365361 and judged with the constraints of commit cc78dc1.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| cycles per mirrored write, sustained | <= 4.0 | 4.00 | bench test=workload, r04 |
| local latency, cycles | <= 6 | 6 | bench test=latency, r04 |
| mirror latency, cycles | <= 8 | 7 | bench test=latency, r04 |
| cells in the synthesized netlist | about 50,000 planned, 150,000 at most | 110,270 | r04 |
| core outline at 52% | aspect 0.9 to 1.1 | 206.5 x 206.8 um (routed utilization 57.3%) | r04 |
| setup at SS, func, routed | >= 0 | -44.8 ps (37 endpoints, read of a scoreboard pointer) | r04 |
| hold at FF, func, routed | >= 0 | -1.3 ps (2 SRAM write data pins) | r04 |
| hold, shift | >= 0 | -185 ps (links between clock trees; 96 left before routing in r05) | r04, r05 |
| mirror transmit window, 88 lanes | +-35 ps at SS and FF | -33.0 ps margin at SS, -17.3 ps at FF (all lanes fail) | r04, handoff/mwd_lanes.csv |
| mirror receive setup and hold, 88 lanes | >= 0 | +45.4 / +16.7 ps at SS, +77.0 / +47.5 ps at FF | r04 |
| core_clk insertion / skew | <= 350 / 80 ps | 365 / 88 ps with SRAM pins, 333 / 56 ps flops alone (SS) | r04 |
| rx_fwd capture insertion / skew | <= 120 / 25 ps | 125 / 17 ps (rx_fwd0), 99 / 10 ps (rx_fwd1) at SS | r04 |
| SLVT share of cells | <= 32% | 8.8% | r04 |
| static IR drop per rail | <= 2.5% | see signoff/pending | r04 |
| scan shift through 32 chains | every chain | pass (19,500 flops) | r04 |
| four-state reset simulation | no unknown control output | pass | make fourstate, HEAD |
| coverage, lines / branches | >= 90% | 99.9% / 99.7% | HEAD |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | HEAD |

## What is closed and what is open

Closed:
- the specification (doc/spec.rst), the interface (doc/interface.rst) with the reset edges of every port,
  the review table (doc/design_review.rst) and the integration notes;
- the full RTL and the self-checking testbench with its reference model; coverage and mutants pass;
- the flow to GDS: floorplan, pins, power grid up to M9, scan replacement and 32 chains, east-edge lane
  placement, a hand-built transmit branch and receive capture nets, the clock tree with the SRAMs on the
  register tree, routing on M2 to M7, fill and GDS (run r04);
- the own checks: floorplan check, per-lane report, clock report, SLVT and utilization, scan shift
  simulation, four-state simulation, hand-off views and bump feed points, each with a bad-input case.

Open (signoff/pending holds each sign-off miss with its figure):
- the transmit window: with the clock as data through the AO222 lane cell, the 5% derate and the Liberty
  pin-capacitance range on a 250 ps branch leave no room, although the lanes switch within 11 ps of their
  clock. A toggle lane cell, whose flops share the branch with the forwarded clock, is being built;
- one core setup path at SS (-44.8 ps), to be mended by an ECO stage on the routed database;
- hold in shift on links between clock trees (r05 cuts them from 1,018 to 96; the shift-mode hold repair
  is not in the flow yet), and the transmit pins, which switch with the branch in shift;
- the receive capture flops sit 140 ps ahead of their domain's mean clock arrival (sign-off allows 50 ps);
  core_clk insertion and skew miss their limits at the SRAM clock pins;
- the multicycle paths of the transmit comparison need a proof or a bench assertion;
- the cell count is about twice the plan; RTL freeze is not declared.

## Tools

The project needs `signoff` (the sign-off command, which judges everything it builds), OpenROAD-flow-scripts
with the ASAP7 platform ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout,
and rumur (Debian package) for the protocol models.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/mwd.toml --only lock,design,bench,mutants`, the four-state simulation, the flow
through global placement, `signoff run --early` on the placed database, the floorplan check and the
bad-input cases of the floorplan and hand-off checks. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages, a database saved after each, under build/flow |
| `make timing` | placed timing at SS in both modes |
| `make lanes`, `clocks`, `cells` | per-lane report, clock insertion and skew, SLVT share and utilization of the routed database |
| `make scan-shift`, `scan-shift-case` | scan shift simulation of every chain, and its bad inputs |
| `make handoff`, `bumps` | hand-off views (GDS, LEF, netlist, SPEF, Liberty per corner, SDC) and IR feed points |
| `make coverage`, `fourstate` | coverage run, four-state reset simulation |
| `make model` | the two Murphi protocol models (outside CI) |
| `make signoff` | the flow to GDS and the whole sign-off run |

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
