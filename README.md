# Conebill-MWD

Conebill-MWD is the memory-mirror write duplicator of a fault-tolerant dual-socket server chipset. It takes
64-byte writes from the home agent on the west edge, checks them, holds each line in a 256-entry write
buffer and sends it both to the local memory controller (east edge) and to the mirror controller on the
companion die over a double-data-rate forwarded-clock link. The completion goes back west once both copies
have committed. Reads are steered to either copy, and a read that fails its check is retried from the other
copy and the good line written back. The block is one flat level, `mwd`, in ASAP7 at 1.0 GHz, with 13 SRAM
macros, built from RTL with OpenROAD-flow-scripts and the project's own hook scripts.

![Placed layout](runs/placed.png)

The picture is the placed database of run r03 (commit ae2c996) (bank 0 macros on the north edge, bank 1 on the south edge,
the entry header and read scoreboard SRAMs in the centre band, west and east pins at the sides).

**Status: not signed off.** The design is placed at full size, with placed timing within its placement
target, but it has no clock tree and is not routed. The figures below are from commit ae2c996 (runs r01 to
r03). See "What is open" below.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| cycles per mirrored write, sustained | <= 4.0 | 4.00 | bench test=workload, ae2c996 |
| local latency, cycles | <= 6 | 6 | bench test=latency, ae2c996 |
| mirror latency, cycles | <= 8 | 7 | bench test=latency, ae2c996 |
| cells in the synthesized netlist | about 50,000 planned | 109,780 | r03, ae2c996 |
| core outline at 52% | aspect 0.9 to 1.1 | 206.5 x 206.8 um | r02, 31875fe |
| setup WNS at SS, func, placed (ideal clocks) | >= -50 ps at placement, 0 at sign-off | -24.7 ps (TNS -0.16 ns) | r03, ae2c996 |
| setup WNS at SS, shift, placed | >= 0 | +1,565 ps | r03, ae2c996 |
| hold at SS and FF | >= 0 | not yet measured after the tree | |
| core_clk skew / insertion | <= 80 ps / <= 350 ps | no clock tree yet | |
| rx_fwd insertion / skew in a group | <= 120 ps / <= 25 ps | no clock tree yet | |
| mirror transmit window, 176 lanes | +-35 ps at SS and FF | not yet measured | |
| mirror receive setup and hold | >= 0 on every lane | not yet measured | |
| SLVT share of cells | <= 32% | not yet measured | |
| static IR drop per rail | <= 2.5% | not yet measured | |

## What is closed and what is open

Closed:
- the specification (doc/spec.rst), the interface (doc/interface.rst), the review table
  (doc/design_review.rst) and the integration notes (doc/integration.rst);
- the full RTL at its full size, behind wrappers for SRAMs, clock gates, synchronizers, DDR lane cells and test
  clock muxes, and the self-checking testbench with its reference model and controller models;
- the floorplan, pin, power-grid and scan scripts, and the flow through detailed placement with 32 stitched
  scan chains; the floorplan check holds the placed design to its targets in CI.

Open:
- the remaining placed misses (r03): receive capture flops timed against an ideal forwarded clock, which the
  clock tree insertion is expected to close, and the top bits of two write counters;
- mutants are not yet part of CI (their run time on this design was not measured);
- the cell count is about twice the planned 50,000 (the commit scoreboard and read control are well over their
  plans); the receive elastic depth is set to 6, the smallest accepted;
- clock tree, routing, GDS and the full sign-off run; the per-lane report, the scan shift simulation, the
  four-state reset simulation and the hand-off views (LEF, Liberty, SPEF) are not written yet;
- the DDR lane multiplexer puts one inverter delay on some data-lane edges, which the per-lane report must
  judge against the 11 ps left for lane mismatch; 42 receive-side flops with asynchronous reset stay out of
  the scan chains.

All 17 bench items pass (no row in tb/pending). RTL freeze is not declared yet.

## Tools

The project needs `signoff` (the sign-off command, which judges everything it builds), OpenROAD-flow-scripts
with the ASAP7 platform ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout,
and rumur (Debian package) for the protocol models.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/mwd.toml --only lock,design,bench`, the flow through global placement, `signoff
run --early` on the placed database and the floorplan check (with its bad-input case). Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages, a database saved after each, under build/flow |
| `make timing` | placed timing at SS in both modes |
| `make model` | the two Murphi protocol models (outside CI) |
| `make signoff` | the flow to GDS and the whole sign-off run |

`build/` is a scratch folder (usually a link to a cache folder); every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `mwd` |
| tb/ | testbench, controller and host models, SRAM simulation models, tb/pending |
| model/ | transaction-level reference model and the Murphi protocol models |
| constraints/ | one SDC per mode (func, shift) |
| flow/ | ORFS configuration, hook scripts and the generated pin order |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, review table, integration notes, protocol model check |
| runs/ | table of runs and a record of each run that decided something |
| tests/cases/ | inputs that the project's own checks must reject |
