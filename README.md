# Shishi-DIR

Shishi-DIR (`sdir`) is the snoop directory of one coherent accelerator port. It
records which of the cluster's 16 caching agents may hold each line, filters
the host's CHI snoops down to those agents, and serializes the cluster's
coherence requests line by line. Four banks of four 256x64 SRAM ways hold the
precise on-chip entries, a pending-fill table holds misses and the requests
that race them, and evicted entries are spilled in a compressed byte form to a
directory region in DRAM over an AXI4 master. The block runs at 900 MHz on
ASAP7, with a 100 MHz register ring.

![routed A0 of run 18, M2 to M7](runs/images/routed_a0_run18.png)

The RTL was frozen at commit a2b4578 and changed once since, at commit a92ab56,
for a review finding: a fill with a DRAM parity or AXI read error now poisons
the directory (`doc/design_review.rst`, finding 19). Release 1.0 (tag `v1.0`)
reports `make signoff` run on a clean clone of commit a2877ca (run 18), which
built A0 and B0 from the RTL to GDS with one flow. Later commits change only
records, documents and `signoff/pending`.

Neither revision is signed off. In run 18 A0 passed 25 checks and B0 24, and
both sign-off runs ended SIGNOFF FAIL: each still held rows of
`signoff/pending` for items that now pass (A0's port-register skew; B0's hold,
port-register skew and frozen logic), and B0's recorded wire length predated
its new scan order. With the rows removed and the figures recorded again, the
sign-off runs on the same databases end SIGNOFF OPEN (see Status). What stays open on both is setup slack, data slew and clock slew at
TT, each in `signoff/pending` with its figure, cause and attempts. The
`--release` runs fail on those items.

## RTL freeze

The scan-inserted netlist of the frozen RTL had 67,121 cells and a
standard-cell area S of 9,971.6 um2 (run 8, floorplan stage). The outline follows from S at 48%
utilization, core area = macro area + S / 0.48, at about 1.4:1. After the
fill-error change the netlist has 67,196 cells and S = 9,951.4 um2 (run 14,
floorplan stage), and the outline stands: the floorplan sizes the core from
the frozen S, so the utilization moves to 47.9% at A0 and 53.0% at B0.

| Revision | Core (um) | Die (um) | Utilization at freeze | Now |
|---|---|---|---|---|
| A0 | 214.326 x 153.360 | 218.646 x 157.680 | 48.0% | 47.9% |
| B0 | 201.207 x 153.360 | 205.527 x 157.680 | 53.1% | 53.0% |

B0 keeps the height and gives 6% of the die width (13.119 um) to the east.
An RTL change needs a reason from a report, a review finding or a failing
test.

## Targets

| Target | Limit | A0 (run 18, commit a2877ca) | B0 (run 18, commit a2877ca) |
|---|---|---|---|
| Directory clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack -73.2 ps in `func` at SS, 27 of 25,015 endpoints, TNS -0.524 ns, worst from bank 1's queue into bank 0's arrival tags (run 14: -72.0 ps, TNS -0.860 ns); `shift` meets (an estimate where a path touches an SRAM, whose view is typical only) | setup slack -46.4 ps in `func` at SS, 63 of 25,014 endpoints, TNS -1.356 ns, worst into bank 0's SRAM address (run 15: -39.3 ps) |
| Hold | 8 ps uncertainty, SS and FF | met in both modes at every corner, worst +3.6 ps | met, worst +2.0 ps (run 15: -8.7 ps) |
| Data slew | 0.32 ns | 6 pins over at SS, worst 0.334 ns | 50 pins over at SS, worst 0.493 ns on a 106 um net between two repair buffers |
| Clock at port registers | within 30 ps of the mean (sign-off's bar is 55.6 ps) | met: worst 21.1 ps from the mean by `port-skew`, none of 2,262 beyond 30 ps | within sign-off's bar (54.8 ps); 732 of 2,262 beyond 30 ps by `port-skew`, worst 54.7 ps |
| Clock slew at TT | 60 ps | 44 pins over, worst 94.2 ps | 52 pins over, worst 139.5 ps |
| Snoop hit, host snoop in to filtered snoop out | at most 7 cycles | 6 cycles (bench) | 6 cycles (bench) |
| Lookups on bank-spread traffic | at least 2 a cycle | 2.000 (1.49 on random banks, 1.76 with 5% misses) | the same netlist |
| Port budgets | host 722 ps, acc 555 ps, mem 444 ps, ring 5 ns | the SDC meets them (sign-off `sdc`); their paths are in the setup figure | as A0 |
| Utilization | A0 48%; B0 at most 55% | S 47.9% of the core less macros; 53.6% with the placed cells (11,137 um2) | S 53.0%; 59.2% with the placed cells (11,112 um2) |
| Outline | A0 about 1.4:1; B0 6% narrower | die 218.646 x 157.680 um, 1.387:1 | die 205.527 x 157.680 um, 1.303:1 |
| North and south pins | A0 west 84.6%, B0 west 90% of the edge | end at 66.61% of the edge | end at 70.86% of the edge; B0 pin check passes |
| SLVT share | at most 32% of cells | 10.2% of 76,557 cells | 10.3% of 76,281 cells |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, straps on M8 and M9, pins on M9 | the same |
| Static IR drop | at most 2% per rail | VDD 0.96%, VSS 1.42% | VDD 0.97%, VSS 1.41% |
| Routing and DRC | no violation | sign-off `routing` passes (no short, no rule violation) and the kit's deck passes on 71 of 352 windows; the ECO's detailed router itself ended with 3,457 violations after rerouting every net | sign-off `routing` passes and the kit's deck passes on 68 of 336 windows; the ECO's router ended with 2,716 |
| Size | about 50,000 cells, 20 SRAMs | 67,196 cells after synthesis, 76,557 routed; 20 SRAMs | 76,281 routed |
| Power | none given | 137.1 mW on the workload at 900 MHz (SRAMs as their Liberty and stated figures give) | 137.2 mW |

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

`make signoff` on a clean clone of commit a2877ca (run 18) built both
revisions, ran both sign-off runs and the project's own checks. The kernel
stopped A0's sign-off run for want of memory when a `--release` run was
started beside it; it was run again on the same databases with the same
command. A0 passed 25 checks and B0 24, among them equivalence and the RTL
comparison of the final netlist, gate simulation of both netlists (24 of 24),
crossings, structure, LVS, routing, the kit's DRC deck on the sampled
windows, power, IR drop, the grid, the SDC and hold in every mode at every
corner; B0 also passed its frozen comparison with A0 (logic and pin order).
Both ended SIGNOFF FAIL, on rows of `signoff/pending` with nothing under them
(A0's port-register skew; B0's hold, port-register skew and frozen logic) and,
for B0, on the recorded wire length, which predated B0's new scan order. The
open items are setup slack, data slew and clock slew at TT on both. With the
rows removed (commit 07c0178), the sign-off runs on the same databases with
`--record` ended SIGNOFF OPEN: A0 with 24 checks passed, B0 with 25, and
slack, clocks and electrical open on both (`runs/signoff.csv`). The
`--release` runs ended SIGNOFF FAIL, since a release run fails every open
item. The project's own checks pass
on both routed databases: `check-layout`, `scan-shift` (9 chains),
`reset-xsim`, `port-skew` (a report) and, on B0, `check-b0-pins` (898 west,
north and south pins on A0's coordinates and layers, 120 east pins in A0's
order on the new edge).

Known weaknesses:

- Setup misses on both revisions in run 18. A0's worst class, bank 1's
  queue into bank 0's arrival tags, came from a cross-bank arc of the arrival
  stage's tagging, which the RTL no longer has (run 22). B0's worst class, bank
  0's r_flushed into the address of ways 2 and 3 through the same-cycle
  broadcast term, and the spill engine's pick byte into the memory read
  address (logic depth) are not changed.
- Global route reads long nets light even with the fitted layer capacitance:
  the estimate counts no vias, and the routed nets have 60% more of them than
  their guides (run 21). The gap on run 18's worst path is 33.4 ps with the
  fit, against 68.3 ps with the kit's values.
- The routed ECO repairs setup by sizing only. With buffering, the incremental
  global route failed with GRT-0228 and every later repair of the session
  failed with it (run 20).
- The ECO's detailed route stops with DRT-1231 on scan pins (SE, SI) of
  registers whose neighbourhood the ECO did not change, a new pin in each pass
  (run 20). After two stopped passes every signal net is routed again, which
  loses the wires that the repairs were timed against.
- B0 takes A0's scan chain order, which crosses B0's own placement: its
  global routes were 58,578 um longer in run 18 than in run 15, where B0
  stitched its own chains.
- The clock tree's mean insertion delay is about 480 ps at SS on the current
  placement, against the 400 ps planned: each gate's net gets a tree of its own
  below the gate, and every other branch is delayed to meet the gated ones
  (run 23). Gates are not cloned per leaf, and the registers of a tracker entry
  spread over 140 um of the band.
- The clock slew at TT on routed wires has not been measured with the leaf
  buffers at their registers: run 25 judged the change on placement
  estimates only.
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
  setup and hold on both routed revisions (run 18).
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
- Release 1.0 is tagged with neither revision signed off: setup, data slew
  and clock slew stay open on both, as listed in `signoff/pending`.
- CI takes longer than the aim of 20 minutes: a clean clone with an empty
  HOME passed `.ci/run` in 24 minutes at commit 65d3276, at low priority
  beside the flows of run 24, and in 25 minutes at commit cdd639c beside a
  sign-off run.
