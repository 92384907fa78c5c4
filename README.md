# Shishi-DIR

Shishi-DIR (`sdir`) is the snoop directory of one coherent accelerator port. It
records which of the cluster's 16 caching agents may hold each line, filters
the host's CHI snoops down to those agents, and serializes the cluster's
coherence requests line by line. Four banks of four 256x64 SRAM ways hold the
precise on-chip entries, a pending-fill table holds misses and the requests
that race them, and evicted entries are spilled in a compressed byte form to a
directory region in DRAM over an AXI4 master. The block runs at 900 MHz on
ASAP7, with a 100 MHz register ring.

![layout after global route](runs/images/global_route.png)

The RTL is frozen at commit a2b4578. Revision A0 has been taken through clock
tree, repair and global route, but its detailed routing has not finished, so
there is no routed database, no GDS and no whole sign-off run yet. A0 is not
signed off.

## RTL freeze

The scan-inserted netlist of the frozen RTL has 67,121 cells and a
standard-cell area S of 9,971.6 um2 (run 8, floorplan stage). The outline follows from S at 48%
utilization, core area = macro area + S / 0.48, at about 1.4:1.

| Revision | Core (um) | Die (um) | Utilization |
|---|---|---|---|
| A0 | 214.326 x 153.360 | 218.646 x 157.680 | 48.0% |
| B0 | 201.207 x 153.360 | 205.527 x 157.680 | 53.1% |

B0 keeps the height and gives 6% of the die width (13.119 um) to the east. From
now on an RTL change needs a reason from a report, a review finding or a
failing test.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Directory clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack -25.5 ps, TNS -193 ps after the tree and its repair, on placement wire estimates; -178.3 ps on the global router's estimates (an estimate: the SRAMs have a typical view only) | run 8 |
| Hold | 8 ps uncertainty, SS and FF | -29.3 ps worst after 4,645 hold buffers, on placement wire estimates | run 8 |
| Snoop hit, host snoop in to filtered snoop out | at most 7 cycles | 6 cycles | bench, `test=review,latency` |
| Lookups on bank-spread traffic | at least 2 a cycle | 2.000 (1.49 on random banks, 1.76 with 5% misses) | bench, `test=workload` |
| Port budgets | host 722 ps, acc 555 ps, mem 444 ps, ring 5 ns | the SDC meets them in `signoff --early` (constraints only, no slack) | CI |
| Utilization at A0 | 48% (S over core less macros) | 48.0% | run 8 |
| Outline | about 1.4:1, wider than tall | die 218.646 x 157.680 um, 1.387:1 | run 8 |
| North and south pins | within the west 84.6% of the A0 edge | end at 62.4% of the edge | run 8, placement |
| SLVT share | at most 32% of cells | 7.8% at placement | run 8, placement |
| Layers | signals M1 to M7, power M8 and M9 | signals routed globally on M2 to M7, supply straps on M8 and M9 with pins on M9 | run 8 |
| Size | about 50,000 cells, 20 SRAMs | 67,121 cells after synthesis, 79,783 after the tree and its repair; 20 SRAMs | run 8 |
| Static IR drop | at most 2% per rail | not run (needs the routed database) | |
| Detailed routing and DRC | no violation | 37,573 router violations after its first pass; not finished | run 8 |
| B0 | 6% narrower outline, pins checked against A0 | outline derived (205.527 x 157.680 um die); not placed | |

## Building

The project needs the installed tools `signoff` (the sign-off command, which
alone decides whether a revision is signed off), Verilator, Icarus Verilog,
Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Rumur.
`build/` holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: `make verify`, and beside it the flow through placement with plain global placement, the early sign-off run, the floorplan rule check, the scan shift and reset simulations of the placed netlist, and the bad-input case of each project check |
| `make verify` | sign-off checks of the RTL and testbench: lock, design, bench, coverage and mutants |
| `make bench`, `make coverage`, `make mutants` | parts of `make verify` |
| `make model` | the two Rumur models (outside CI, about six minutes) |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage, each redone when the content of its inputs changes |
| `make signoff` | A0 from the sources to GDS, `signoff run signoff/sdir.toml` with every check, then `check-layout`, `scan-shift` and `reset-xsim` on the routed database |
| `make check-floorplan`, `make check-layout` | the project's floorplan, pin, scan, Vt and layer rules on the placed or the routed database |
| `make scan-shift`, `make reset-xsim` | shift through all nine chains, and the four-state reset simulation, on a netlist written from the database (`SDIR_DFT_ODB` picks it) |
| `make images` | the layout picture of the placed database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench, its reference model and the spill SRAM model |
| `model/` | Rumur models of the protocol and of one bank pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | the floorplan and layout rule check, the scan shift and reset simulations, and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, units, models, design review, integration notes |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |
| `tests/cases/` | inputs that the project's own checks are tested with |

## Status

The RTL, testbench, protocol models and the flow through global route are in
place. `make verify` passes on the frozen RTL: the bench passes 16 of 16
items, coverage meets the 90% bars for lines and branches, and the mutant check
catches 27 of 30 over all modules and 18 of 20 in control logic. On the
database after the tree and its repair, `signoff run --only
structure,crossings,equiv,rtl,gatesim,size` passes every item, the gate
simulation of all twelve runs on both netlists included (run 8).

The flow has stages for detailed routing, fill, extraction and GDS, and `make
signoff` runs the whole sign-off and the project's own checks on the routed
database. Neither has been run to the end, because detailed routing of the
frozen RTL did not converge within the working session (run 8). Until it does,
the timing, layout and deck groups of the sign-off run, the IR drop, and the
scan shift and reset simulations of the routed netlist have not been run. The
scan shift and reset simulations pass on the placed netlist in CI.

Known weaknesses:

- Detailed routing leaves 37,573 violations after its first pass, with the
  band at 66% after global route and no overflow. The cause is not found yet
  (run 8).
- Setup fails by 25.5 ps after the tree on placement estimates. The clock
  gates' clock pins arrive up to 195 ps before the registers, so every enable
  path loses that much. The tracker's status gates, whose enables follow the
  completion ports' ready, are the worst (run 6). Their RTL has not been
  changed.
- Hold fails by 29.3 ps after 4,645 buffers. Most failing paths are scan shift
  inputs between registers behind different clock gates, because the chains
  are stitched by location before the tree exists (run 7).
- The repairer ignores its move limits, so each repair is bounded by the share
  of endpoints or of buffers it may take.
- Five mutants survive: three change nothing the specification constrains at
  the pins (a result-queue count that only slows issue, the first-free tracker
  index, a wait index), one is a victim choice that another way absorbs, and
  one (an install's spill grant) needs cross-bank timing that no test builds
  yet.
- The block has 67,121 cells after synthesis against the planned 50,000, even
  at the lowest accepted PFT_ENTRIES (run 1 gives the causes).
- The model counterexamples are driven at the pins, but whether each sweep
  hits the internal race window is not observed.
- The flow relaxes `scan_en` by a multicycle in its own session. The
  relaxation rests on the shift-mode timing of the sign-off run, which has not
  run yet.
- A DRAM read error or a byte with bad parity is taken as all 16 agents in
  state S, so an agent that held the line unique loses that status and a
  later ReadShared sends it no snoop. The testbench injects these errors only
  on lines without a unique holder.
- The review case of a queued Evict and ReadShared from one agent breaks the
  rule that an agent has one request outstanding for a line. The testbench
  runs it anyway, and also in legal variants.
- CI took about 30 minutes on this machine before this change, against an aim
  of 20, and now also runs coverage and the scan shift and reset simulations.
