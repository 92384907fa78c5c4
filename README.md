# Shishi-DIR

Shishi-DIR (`sdir`) is the snoop directory of one coherent accelerator port. It
records which of the cluster's 16 caching agents may hold each line, filters
the host's CHI snoops down to those agents, and serializes the cluster's
coherence requests line by line. Four banks of four 256x64 SRAM ways hold the
precise on-chip entries, a pending-fill table holds misses and the requests
that race them, and evicted entries are spilled in a compressed byte form to a
directory region in DRAM over an AXI4 master. The block runs at 900 MHz on
ASAP7, with a 100 MHz register ring.

![routed A0 of run 26, M2 to M7](runs/images/routed_a0_run26.png)

The RTL was frozen at commit a2b4578 and changed twice since: at commit
a92ab56, for a review finding (a fill with a DRAM parity or AXI read error
now poisons the directory, `doc/design_review.rst`, finding 19), and at
commit 60c940f, where each bank tags ports from its own pending lines (the
cross-bank arc of A0's worst paths, run 22). Release 1.0 (tag `v1.0`)
reports `make signoff` of commit a2877ca (run 18).

Neither revision is signed off. The latest `make signoff` is run 26, on a
clean clone of commit 240637c, which built A0 and B0 from the RTL to GDS
with one flow and ran both sign-off runs; both ended SIGNOFF FAIL. A0's
only open item is setup, -5.6 ps on 8 endpoints; B0 has setup at -49.3 ps
and port-register skew 5.5 ps over its bar. Both also failed on two
`signoff/pending` rows with nothing left under them (data slew and clock
slew, since removed) and on the record check against run 18's figures in
`runs/signoff.csv` (see Status). With `signoff/pending` brought to run 26,
`signoff run --record` on the same databases ended SIGNOFF OPEN for both (A0:
26 passed, slack open; B0: 26 passed, slack and clocks open), and
`runs/signoff.csv` now holds run 26's figures.

## RTL freeze

The scan-inserted netlist of the frozen RTL had 67,121 cells and a
standard-cell area S of 9,971.6 um2 (run 8, floorplan stage). The outline follows from S at 48%
utilization, core area = macro area + S / 0.48, at about 1.4:1. After the
fill-error change the netlist has 67,196 cells and S = 9,951.4 um2 (run 14,
floorplan stage), and the outline stands: the floorplan sizes the core from
the frozen S, so the utilization moves to 47.9% at A0 and 53.0% at B0. After
the arrival-tag change the netlist has 67,626 cells and S = 10,037.7 um2
(run 24, floorplan stage; the same in run 26): 48.3% at A0 and 53.5% at B0.

| Revision | Core (um) | Die (um) | Utilization at freeze | Now |
|---|---|---|---|---|
| A0 | 214.326 x 153.360 | 218.646 x 157.680 | 48.0% | 48.3% |
| B0 | 201.207 x 153.360 | 205.527 x 157.680 | 53.1% | 53.5% |

B0 keeps the height and gives 6% of the die width (13.119 um) to the east.
An RTL change needs a reason from a report, a review finding or a failing
test.

## Targets

| Target | Limit | A0 (run 26, commit 240637c) | B0 (run 26, commit 240637c) |
|---|---|---|---|
| Directory clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack -5.6 ps in `func` at SS, 8 of 25,015 endpoints, TNS -0.020 ns, from `srsp_data[5]` into the tracker's `correct_state` (run 18: -73.2 ps); `shift` meets, +878.6 ps (an estimate where a path touches an SRAM, whose view is typical only) | setup slack -49.3 ps in `func` at SS, 273 endpoints, TNS -4.851 ns (best: -39.3 ps in run 15); `shift` meets |
| Hold | 8 ps uncertainty, SS and FF | met in both modes at every corner, worst +4.7 ps | met, worst +3.5 ps |
| Data slew | 0.32 ns | met: none over, worst 0.281 ns at SS | met: none over, worst 0.285 ns at SS |
| Clock at port registers | within 30 ps of the mean (sign-off's bar is 55.6 ps) | met: worst 27.0 ps from the mean, none of 2,262 beyond 30 ps | 61.1 ps late on `core.tracker.entry[2].held_sent`, 2 of 1,572 over sign-off's bar; 5 of 2,262 beyond 30 ps by `port-skew` |
| Clock slew at TT | 60 ps | met: none over, worst 29.9 ps | met: none over, worst 23.6 ps |
| Snoop hit, host snoop in to filtered snoop out | at most 7 cycles | 6 cycles (bench) | 6 cycles (bench) |
| Lookups on bank-spread traffic | at least 2 a cycle | 2.000 (1.49 on random banks, 1.76 with 5% misses) | the same netlist |
| Port budgets | host 722 ps, acc 555 ps, mem 444 ps, ring 5 ns | the SDC meets them (sign-off `sdc`); their paths are in the setup figure | as A0 |
| Utilization | A0 48%; B0 at most 55% | S 48.3% of the core less macros | S 53.5% |
| Outline | A0 about 1.4:1; B0 6% narrower | die 218.646 x 157.680 um, 1.387:1 | die 205.527 x 157.680 um, 1.303:1 |
| North and south pins | A0 west 84.6%, B0 west 90% of the edge | end at 66.61% of the edge | end at 70.86% of the edge; B0 pin check passes |
| SLVT share | at most 32% of cells | 13.7% of 75,734 cells | 13.4% of 75,639 cells |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, straps on M8 and M9, pins on M9 | the same |
| Static IR drop | at most 2% per rail | VDD 1.12%, VSS 1.41% | VDD 1.20%, VSS 1.41% |
| Routing and DRC | no violation | sign-off `routing` passes and the kit's deck passes on 71 of 352 windows; the ECO's detailed router ended at 0 violations in one pass | sign-off `routing` passes and the kit's deck passes on 68 of 336 windows; the ECO's router ended at 0 |
| Size | about 50,000 cells, 20 SRAMs | 67,626 cells after synthesis, 75,734 routed; 20 SRAMs | 75,639 routed |
| Power | none given | 138.9 mW on the workload at 900 MHz (SRAMs as their Liberty and stated figures give) | 138.7 mW |

## Building

The project needs the installed tools `signoff` (the sign-off command, which
alone decides whether a revision is signed off), Verilator, Icarus Verilog,
Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Rumur.
`build/` holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: `make verify`, and beside it the flow through placement with plain global placement, the early sign-off run, the floorplan rule check, the scan shift and reset simulations of the placed netlist, B0's floorplan with the B0 pin check, and the bad-input case of each project check |
| `make verify` | sign-off checks of the RTL and testbench: lock, design, bench, coverage and mutants |
| `make bench`, `make coverage`, `make mutants` | parts of `make verify` |
| `make model` | the two Rumur models (outside CI, about six minutes) |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage, each redone when the content of its inputs changes |
| `make signoff` | A0 and B0 from the sources to GDS side by side, `signoff run` of `signoff/sdir.toml` and `signoff/sdir_b0.toml` with every check, and on each routed revision `check-layout`, `scan-shift`, `reset-xsim`, `port-skew` and `clock-tree`, with `check-b0-pins` on the routed B0 |
| `make handoff` | the hand-off views of both revisions under `build/handoff` (see `doc/integration.rst`) |
| `make SDIR_REVISION=B0 ...` | any flow target for B0, in `build/flow_b0`, from A0's netlist, A0's floorplan pins and A0's scan chains |
| `make check-b0-pins` | B0's pins against A0's: west, north and south pins keep name, coordinates and layer, east pins keep order and layer on the new edge (with `SDIR_REVISION=B0`) |
| `make port-skew` | clock arrival of the port registers of the routed database against the register mean (a report) |
| `make clock-tree` | the routed tree's insertion delay, skew, clock transition at TT and SS, derate cost on the worst setup paths and leaf sizes (a report) |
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
| `scripts/` | the floorplan and layout rule check, the B0 pin check, the scan shift and reset simulations, the port registers' clock arrival, the clock tree report, the worst paths' anatomy, the correlation of global routes with extracted wires and the fit of layer capacitance to it, the layout pictures, and the routing of a window of the die to judge routing settings |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, units, models, design review, integration notes |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |
| `tests/cases/` | inputs that the project's own checks are tested with |

## Status

The RTL, testbench, protocol models and the flow from synthesis to GDS are in
place for both revisions, with a timing ECO stage on the routed database and
the hand-off views. `make verify` passes: the bench passes 16 of 16 items,
coverage meets the 90% bars for lines and branches, and the mutant check
catches 29 of 30 over all modules and 20 of 20 in control logic.

`make signoff` on a clean clone of commit 240637c (run 26) built both
revisions in 4 h 7 min and ran both sign-off runs and the project's own
checks. Both sign-off runs passed equivalence and the RTL comparison of the
final netlist, gate simulation of both netlists (24 of 24), crossings,
structure, LVS, routing, power, IR drop, the grid, the SDC, the corners,
the data slew and the clock slew at TT on every register (A0 worst 29.9 ps,
B0 23.6 ps), and B0 its frozen comparison with A0 (logic and pin order).
What each run fails:

- A0: setup in `func` at SS, -5.6 ps on 8 of 25,015 endpoints (TNS
  -0.020 ns), the worst three from `srsp_data[5]` into the tracker's
  `correct_state`, listed in `signoff/pending`; two pending rows (data slew, clock slew) that
  nothing failed under any more, since removed.
- B0: setup -49.3 ps on 273 endpoints (TNS -4.851 ns) and port-register skew
  61.1 ps against 55.6 ps on 2 of 1,572 registers, both now in
  `signoff/pending`; the same two stale rows, since removed.
- Both: the record check against run 18's figures in `runs/signoff.csv`:
  A0's setup slack (-5.6 against -73.2 ps) and routed wire length (767,134
  against 822,737 um), and B0's wire length (809,781 against 842,018 um).

The project's own checks pass on both routed databases: `check-layout`,
`scan-shift` (9 chains), `reset-xsim`, `port-skew` (A0: none of 2,262 port
registers beyond 30 ps, worst 27.0 ps; B0: 5 beyond, worst 61.1 ps),
`clock-tree` (a report) and, on B0, `check-b0-pins` (898 west, north and
south pins on A0's coordinates and layers, 120 east pins in A0's order).

Known weaknesses:

- Setup misses on both revisions in run 26. A0's last class, `srsp_data[5]`
  into the tracker's `correct_state` (-5.6 ps), carries 57.5 ps of clock skew
  between a port register tied to the registers' mean and tracker registers
  at the early end of the tree; a second ECO round by sizing reached only
  -4.4 ps on its estimates, and a delay buffer in front of those registers'
  clock pins took the probe to -2.2 ps, unrouted and not in the flow (run
  26). B0's classes are the same path at
  -49.3 ps and bank 0's `r_valid` and `r_flushed` into the SRAM macros of
  banks 0 and 1; the spill engine's pick byte into the memory read address
  (logic depth, run 22) is not changed.
- Global route's figure after its repair depends on the routing of a few long
  nets: the incremental reroute at the end of the repair left B0 at -142.8 ps
  against -18.8 ps in the repair's own count, a fresh global route of the
  same netlist read -30.0 ps on B0 and -131.4 ps on A0 (runs 26 and 27).
  Timing-driven priority for the worst nets in the global router is not
  tried.
- B0's routed ECO read 25 ps worse after routing than in its own count (run
  26), and the ECO repairs setup by sizing only: with buffering, the
  incremental global route failed with GRT-0228 and every later repair of the
  session failed with it (run 20). A second ECO round's design repair stops
  with RSZ-0074 on the first round's guides (run 26).
- The ECO's detailed route stopped with DRT-1231 on scan pins in runs 14, 18
  and 20, a new pin in each pass; run 26's ECOs routed in one pass without
  it. After two stopped passes every signal net is routed again.
- B0 takes A0's scan chain order, which crosses B0's own placement: its
  global routes were 58,578 um longer in run 18 than in run 15, where B0
  stitched its own chains, and 43,966 um longer than A0's in run 26.
- The clock tree's mean insertion delay is 477.0 ps at SS on A0 and
  463.6 ps on B0 (run 26), against the 400 ps planned: each gate's net gets a
  tree of its own below the gate, and every other branch is delayed to meet
  the gated ones (run 23). Gates are not cloned per leaf, and the registers of
  a tracker entry spread over up to 158 um of the band. B0's latest
  registers, all in tracker entry 2, stand 67 ps after the mean.
- Clock slew at TT meets on every register clock pin (A0 29.0 ps, B0
  23.3 ps, run 26), but inside the tree a leaf copy's input reaches 169.4 ps
  at SS on A0 and 199.9 ps on B0 (`clock-tree`), which sign-off does not
  count.
- The clock balancing aims at the 90th percentile of the register arrivals, so
  the latest tenth stays where the builder put it.
- The repairer ignores its move limits, so each repair is bounded by the share
  of endpoints or of buffers it may take.
- One mutant survives, and it changes nothing at the pins, cycle timing
  included: bank 0's first-free tracker index reads 3 instead of 0 while all
  four of the bank's tracker entries are taken. The bank lets a request into
  its lookup stage only while the free entries outnumber the requests already
  in the lookup and result stages, and only a success in the result stage
  takes an entry, so the free entries never fall below the requests in those
  two stages. With all four taken, both stages are empty, and every use of the
  index (tracker allocation, the stored result, a finished replay's wait index,
  the wait index of a request behind the same line) has its enable low. A
  simulation of all twelve runs on an instrumented copy of the RTL met the
  all-taken state hundreds of times, with no use of the index in it.
- Two of the `issue` cases compare cycle counts of the current RTL (a replay
  staged behind an install starts at most 3 cycles after it), so a change of
  timing in that path trips them. An install's dirty victim that is never
  written when a lower bank's spill delays bank 2 by a cycle is not built by
  any test.
- The block has 67,196 cells after synthesis against the planned 50,000, even
  at the lowest accepted PFT_ENTRIES (run 1 gives the causes), and about
  76,600 routed.
- The model counterexamples are driven at the pins, but whether each sweep
  hits the internal race window is not observed.
- The flow relaxes `scan_en` by a multicycle in its own session. The
  relaxation rests on the shift-mode timing of the sign-off run, which meets
  setup and hold on both routed revisions (run 26).
- A fill error poisons the directory two cycles before its entry can replay,
  a margin set by the PFT's staging and slot read. No assertion guards that
  margin if the replay path is shortened. A read beat accepted in the cycle
  before a commanded walk starts gives a fill error during the walk, which the
  walk's end then clears; that is safe only under the rule that software
  flushes the cluster before the walk. Only the beat that carries the byte has
  its response checked.
- The testbench injects fill errors only in directed cases of the
  `spill_fill` run, one at a time, with at most two requests waiting on the
  failed fill. After an AXI read error it marks every pending line of the
  64-byte block as broadcast-only, since `arid` names the entry and not the
  line, and it requires broadcast only from the STATUS read after the error.
- The review case of a queued Evict and ReadShared from one agent breaks the
  rule that an agent has one request outstanding for a line. The testbench
  runs it anyway, and also in legal variants.
- Hand-off SDC files refer their port delays to an internal register clock
  pin, and the SPEF of both corners is one extraction, since the kit has one
  set of extraction rules.
- Release 1.0 is tagged with neither revision signed off. Release 1.1 is not
  tagged: run 26 leaves setup open on both revisions and port-register skew
  on B0. `make handoff` built all twelve views of each revision from run
  26's routed databases; none is committed, since `build/` is not.
- CI takes longer than the aim of 20 minutes: a clean clone with an empty
  HOME passed `.ci/run` in 24 minutes at commit 65d3276, at low priority
  beside the flows of run 24, and in 57 minutes at commit 240637c, at the
  lowest priority beside the global and detailed routes of run 26.
