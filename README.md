# Shishi-DIR

Shishi-DIR (`sdir`) is the snoop directory of one coherent accelerator port. It
records which of the cluster's 16 caching agents may hold each line, filters
the host's CHI snoops down to those agents, and serializes the cluster's
coherence requests line by line. Four banks of four 256x64 SRAM ways hold the
precise on-chip entries, a pending-fill table holds misses and the requests
that race them, and evicted entries are spilled in a compressed byte form to a
directory region in DRAM over an AXI4 master. The block runs at 900 MHz on
ASAP7, with a 100 MHz register ring.

![placed layout](runs/images/place.png)

Revision A0 is being implemented. It is not signed off.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Directory clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack +0.7 ps, TNS 0, at placement with ideal clocks (an estimate: the SRAMs have a typical view only) | run 5 |
| Hold | 8 ps uncertainty, SS and FF | not yet timed (no clock tree) | |
| Snoop hit, host snoop in to filtered snoop out | at most 7 cycles | 6 cycles | bench, `test=latency` |
| Lookups on bank-spread traffic | at least 2 a cycle | 2.000 (1.54 on random banks, 1.77 with 5% misses) | bench, `test=workload` |
| Port budgets | host 722 ps, acc 555 ps, mem 444 ps, ring 5 ns | the SDC meets them in `signoff --early` (constraints only, no slack) | CI |
| Utilization at A0 | 48% (S over core less macros) | 48.0% | run 5 |
| Outline | about 1.4:1, wider than tall | die 217.89 x 157.68 um, 1.38:1 | run 5 |
| North and south pins | within the west 84.6% of the A0 edge | end at 62.6% | run 5 |
| SLVT share | at most 32% of cells | 8.0% | run 5 |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M9 | run 5 |
| Size | about 50,000 cells, 20 SRAMs | 66,681 cells after synthesis at PFT_ENTRIES 24, the lowest accepted value; 20 SRAMs | run 5 |
| Static IR drop | at most 2% per rail | not yet run | |
| B0 | 6% narrower outline, pins checked against A0 | not yet placed | |

## Building

The project needs the installed tools `signoff` (the sign-off command),
Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, and
Rumur for the protocol models. `build/` holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the RTL and testbench with mutants, the flow through placement, the early sign-off run on the placed database, and the floorplan rule check |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the two Rumur models (outside CI, about six minutes) |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench, its reference model and the spill SRAM model |
| `model/` | Rumur models of the protocol and of one bank pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from floorplan to placement |
| `scripts/` | the floorplan and scan rule check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, units, models, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are tested with |

## Status

The RTL, testbench, protocol models and the flow through detailed placement
are in place, and placement meets the directory clock on ideal clocks. The
clock tree, routing, GDS, the hand-off views and the whole `signoff run` are
not built or run yet, so A0 is not signed off. `runs/index.rst` lists every
run with its record.

The checks that CI runs (lock, design, bench, mutants and the early run) pass.
Known weaknesses:

- The mutant check passes at 27 of 30 over all modules and 15 of 20 in control
  logic. Eight survivors have no test that catches them yet: the tracker-free
  and busy-way terms of `sdir_bank.sv` (lines 256 and 529), the way-match
  state term (line 513, drawn twice), the install and replay enables (lines
  319 and 581), the PFT join wait (`sdir_pft.sv` line 339) and the tracker's
  response match (`sdir_tracker.sv` line 209).
- The block has 66,681 cells after synthesis against the planned 50,000, even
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
- An AXI write error is only logged, so the line's DRAM byte stays stale and
  a later fill returns an older set. The testbench stops checking such a line.
- CI takes about 24 minutes on this machine, against an aim of 20.
