# Shishi-DIR

Shishi-DIR (`sdir`) is the snoop directory of one coherent accelerator port. It
records which of the cluster's 16 caching agents may hold each line, filters
the host's CHI snoops down to those agents, and serializes the cluster's
coherence requests line by line. Four banks of four 256x64 SRAM ways hold the
precise on-chip entries, a pending-fill table holds misses and the requests
that race them, and evicted entries are spilled in a compressed byte form to a
directory region in DRAM over an AXI4 master. The block runs at 900 MHz on
ASAP7, with a 100 MHz register ring.

![routed A0 of run 31: SRAM macros, units in colour, signal pins as ticks on the edges](runs/images/layout_a0_run31.png)

The routed A0 of run 31 (`make images`; B0 in
`runs/images/layout_b0_run31.png`, the routed wires in
`runs/images/routed_a0_run29.png`, which run 31 repeats).

The RTL was frozen at commit a2b4578 and changed four times since: at commit
a92ab56, for a review finding (a fill with a DRAM parity or AXI read error
now poisons the directory, `doc/design_review.rst`, finding 19), at
commit 60c940f, where each bank tags ports from its own pending lines (the
cross-bank arc of A0's worst paths, run 22), at commit 2cb2fc0 for three
liveness faults (findings 32 to 34), and at commit 608ac50, where the
register handshake's flip-flops that the other clock domain reads take their
reset asynchronously (finding 36). Release 1.0, commit a2877ca,
reports `make signoff` of commit a2877ca (run 18).

Release 1.1 is commit f04d88e, with the flow of commit a6bbc79: `make signoff` of a
clean checkout of it with an empty `build/` (run 31) built both revisions from the RTL to GDS and ended
SIGNOFF PASS for both (Status), and `signoff run --release` of both revisions
ended SIGNOFF PASS (run 30, on run 29's databases, which run 31 repeats byte
for byte in the DEF).

Release 1.2 is commit 7f5e48a. `make signoff` of a clean checkout of it with an
empty `build/` (run 37) built A0, B0 and the agent-enable ECO of B0 from the
sources and ended SIGNOFF PASS at all three levels, each with its recorded
figures compared, and `signoff run --release` of each level on its databases
passed too. A0 and B0 are release 1.1's layouts byte for byte.

The liveness repairs of commit 2cb2fc0, the shift mode's timing of `scan_en`
(finding 35) and the register handshake's asynchronous reset of commit
608ac50 (finding 36) came after release 1.2. Run 41 laid the repaired RTL
out at all three levels (the run record gives the sequence of commits), and
run 42 redid B0 from its first timing ECO on, with the clock gate step of
commit a2545a2, and the agent-enable ECO with the edit of commit 4e35327:

- A0 (run 41, rebuilt byte for byte in run 42) ends `SIGNOFF OPEN sdir: 28
  passed; open: sdc`, the one open item being the shift mode's 10 ns bound on
  `scan_en` in `signoff/pending`. Setup +21.02 ps, hold +4.67 ps; its figures
  are recorded in `runs/signoff.csv` and run 42 compared them.
- B0 (run 42) ends `SIGNOFF OPEN sdir_b0: 29 passed; open: sdc` once its
  recorded figures are compared. Setup +6.68 ps, hold +5.06 ps, frozen
  against A0 passed; its figures are recorded in `runs/signoff.csv`.
- The agent-enable ECO (run 42, edit of commit 4e35327) ends `SIGNOFF OPEN
  sdir_b0_eco: 29 passed; open: sdc` once its recorded figures are compared.
  Setup +4.45 ps, hold +3.78 ps; frozen (no cell of B0 moved), equivalence
  with the incremental synthesis, the RTL comparison and gate simulation
  passed. Its edit took 305 cells and its
  repairs 422, routed in one pass; its figures are recorded in
  `runs/signoff.csv`.

`make signoff` of commit 1743986 in a clean checkout, on run 42's build folder,
repeated the three sign-off runs with every recorded figure compared and ended
with status 0 and these verdicts (run 42).

No revision is signed off: every level stays open on the pending `sdc` item,
which only a change of the locked limits or constraints that meet the
specification's 1 ns bound can close. Release 1.2 (commit 7f5e48a) stays the
delivered one; the Targets table gives the current layout, and the ECO table
below is of release 1.2's RTL unless it names run 42. On the bench the
repaired RTL keeps 2 lookups a cycle on bank-spread traffic and the 6-cycle
snoop hit, with 1.595 lookups a cycle on random banks and 1.79 with 5% misses;
it adds 67 flip-flops. Its S is 10,117.3 um2, 48.70% of A0's core less the
macros and 53.9% of B0's, on the outline fixed at RTL freeze (run 39's
floorplan check). `check-floorplan` holds that outline to the frozen S at 48%
and the current S to 55%.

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

Figures of the current layout: A0 of run 41 (commit fc1fdf6; run 42 rebuilt it
byte for byte) and B0 of run 42 (commit ac695ca), both from sign-off unless a
project check is named. Neither revision is signed off, since both end
SIGNOFF OPEN on the pending `sdc` item (see Status). Release 1.2's figures
(run 31's layouts) are in `runs/031-clean-release-run.rst`.

| Target | Limit | A0 (run 41) | B0 (run 42) |
|---|---|---|---|
| Directory clock | 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack +21.02 ps in `func` at SS, from `srsp_data[4]` to `core.tracker.correct_state[16]`; `shift` meets, +837.7 ps | setup slack +6.68 ps in `func` at SS, from `core.results.read_pointer[6]` to `core.results.output_stage[3].out_held[22]`; `shift` meets, +863.6 ps |
| Hold | 8 ps uncertainty, SS and FF | met in both modes at every corner, worst +4.67 ps at FF in `shift` (`scan_en` to a result queue flop's SE); `func` +5.16 ps | met in both modes at every corner, worst +5.06 ps at FF (a shift path inside `acc1_skid`) |
| Data slew | 0.32 ns | met: none over, worst 0.276 ns at SS | met: none over, worst 0.287 ns at SS |
| Clock at port registers | within 30 ps of the mean (sign-off's bar is 55.6 ps) | met: 24.4 ps from the mean at SS; none of 2,330 beyond 30 ps by `port-skew` | 36.9 ps from the mean at SS on `core.tracker.entry[7].held_sent`, within sign-off's bar; 4 of 2,330 beyond 30 ps by `port-skew` |
| Clock slew at TT | 60 ps | met: none over, worst 28.5 ps | met: none over, worst 32.0 ps |
| Snoop hit, host snoop in to filtered snoop out | at most 7 cycles | 6 cycles (bench) | 6 cycles (bench) |
| Lookups on bank-spread traffic | at least 2 a cycle | 2.000 (1.595 on random banks, 1.79 with 5% misses) | the same netlist |
| Port budgets | host 722 ps, acc 555 ps, mem 444 ps, ring 5 ns | the SDC meets them (sign-off `sdc`, but for the pending shift-mode item); their paths are in the setup figure | as A0 |
| Utilization | A0 48%; B0 at most 55% | S 48.9% of the core less macros (`check-layout`) | S 54.1% |
| Outline | A0 about 1.4:1; B0 6% narrower | die 218.646 x 157.680 um, 1.387:1 | die 205.527 x 157.680 um, 1.303:1 |
| North and south pins | A0 west 84.6%, B0 west 90% of the edge | end at 66.61% of the edge | end at 70.86% of the edge; B0 pin check passes |
| SLVT share | at most 32% of cells | 13.9% of 76,199 cells | 14.9% of 76,367 cells |
| Layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, straps on M8 and M9, pins on M9 | the same |
| Static IR drop | at most 2% per rail | VDD 1.05%, VSS 1.41% | VDD 0.97%, VSS 1.41% |
| Routing and DRC | no violation | sign-off `routing` and `drc` pass; the ECO's detailed router ended at 0 violations in one pass | the same |
| Size | about 50,000 cells, 20 SRAMs | 68,221 cells after synthesis, 76,199 placed; 20 SRAMs | 76,367 placed |
| Power | none given | 138.85 mW on the workload at 900 MHz (SRAMs as their Liberty and stated figures give) | 138.96 mW |

## Agent-enable ECO (B0)

B0 gets an `AGENT_ENABLE` register (address 0x11, reset 0xFFFF) that names the
agents that may be snooped, so that a cluster with absent or powered-down
agents never waits for one (`doc/interface.rst`, Agent enable). It is made as
an ECO of B0's signed-off database: the frozen sources stay as release 1.1 has
them, the RTL and bench change is a patch in `eco/`, and
`eco/agent_enable_edit.tcl` edits B0's routed database with the new logic only
(`doc/plan.rst`, Agent-enable ECO of B0). A0 ships as released in 1.1.

![routed B0 ECO of runs 33 and 34: cells added by the ECO in magenta](runs/images/layout_b0_eco_run33.png)

Release 1.2 (commit 7f5e48a) delivers the ECO. `make signoff` of a clean
checkout of that commit (run 37) built A0 and B0, edited and routed the ECO on
B0's routed database, and ended SIGNOFF PASS for `sdir`, `sdir_b0` and
`sdir_b0_eco`, with the record check passing at each level. The ECO level's 30
passed checks include frozen (no cell of B0 moved), equivalence against the
incremental synthesis (`make eco-synth-reuse`, all 11,778 registers and 1,456
macro inputs), the RTL comparison, gate simulation, DRC, LVS, power, IR drop
and the ECO's own goals. The ECO's own checks pass: the B0 pin check, scan
shift through chains of 1,455 or 1,456 flops, the reset simulation and
`make eco-cones` (all 620 ECC compare points keep B0's signed-off gates, cell
for cell).

Equivalence with a plain synthesis of the patched RTL does not decide the ECC
logic: ABC maps the unchanged ECC logic another way once the design around it
has changed, and the SAT sweep cannot prove two parity trees of different
shape equal (run 35). The incremental synthesis keeps the released
synthesis's gates on every compare point and named net whose logic the patch
keeps, and the patched synthesis's gates on the rest.

| Figure | B0, release 1.1 (run 32's rebuild) | ECO, run 32 (whole sign-off) | ECO, run 34 (whole sign-off; run 33's database) | ECO, run 42 (whole sign-off; on run 42's B0) |
|---|---|---|---|---|
| Setup slack, `func` at SS | +4.5 ps | +2.0 ps | +0.9 ps | +4.45 ps |
| TNS | 0 | 0 | 0 | 0 |
| Hold slack, worst (FF) | +3.1 ps | -1.35 ps | +2.6 ps | +3.78 ps |
| Data slew, worst at SS | 0.282 ns | 0.378 ns | 0.293 ns | 0.296 ns |
| Clock slew at TT, worst | 28.5 ps | 33.1 ps | 28.7 ps | 33.75 ps |
| Port registers from the mean at SS | 45.6 ps | 46.1 ps | 46.2 ps | 37.0 ps |
| Cells added, removed, moved | | 494, 64, 0 | 527, 64, 0 (463 new cells; the 64 are the renamed `r_targets` registers) | 486, 64, 0 |
| Nets rerouted (sign-off's count) | | 1,078 | 1,116 | 1,033 |
| Routed wire | 810,558 um | 821,721 um | 821,793 um | 818,574 um |
| Power, workload at TT | 138.76 mW | 138.90 mW | 138.90 mW | 139.10 mW |
| Static IR drop, worst rail | 1.41% | 1.41% | 1.41% | 1.41% |
| `r_targets` setup slack at SS | input 21.5 ps, output 299.3 ps | output 271.7 ps after the AND; enable copies 197.8 ps | output 243.3 ps; enable copies 196.5 ps | input 33.2 ps, output 259.4 ps |
| Worst path through the new logic at SS | | | setup 72.3 ps (`init_busy` to an enable copy), hold 43.2 ps | setup 96.0 ps (`init_busy` to an enable copy), hold 48.8 ps |
| Directory scan chains | 1,445 or 1,446 flops | 1,455 or 1,456 flops | 1,455 or 1,456 flops | 1,463 or 1,464 flops |

## Building

The project needs the installed tools `signoff` (the sign-off command, which
alone decides whether a revision is signed off), Verilator, Icarus Verilog,
Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Rumur.
`build/` holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command: `make verify` and `make eco-bench`, and beside them the flow through placement with plain global placement, the early sign-off run, the floorplan rule check, the scan shift and reset simulations of the placed netlist, B0's floorplan with the B0 pin check, and the bad-input case of each project check |
| `make verify` | sign-off checks of the RTL and testbench: lock, design, bench, coverage and mutants |
| `make bench`, `make coverage`, `make mutants` | parts of `make verify` |
| `make model` | the three Rumur models and their failing variants (outside CI, about nine minutes) |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the flow up to each stage, each redone when the content of its inputs changes |
| `make signoff` | A0 and B0 from the sources to GDS side by side, then the ECO on B0's routed database, `signoff run` of `signoff/sdir.toml`, `signoff/sdir_b0.toml` and `signoff/sdir_b0_eco.toml` with every check (two at a time), and on each routed database `check-layout`, `scan-shift`, `reset-xsim`, `port-skew` and `clock-tree`, with `check-b0-pins` on B0 and on the ECO |
| `make handoff` | the hand-off views of both revisions and of the ECO under `build/handoff` (see `doc/integration.rst`) |
| `make eco-source`, `make eco-synth` | the patched copy of the RTL and bench under `build/eco/src`, and its synthesis with the frozen flow's settings |
| `make eco-bench` | sign-off's lock, design and bench checks of the ECO level on the patched copy |
| `make eco-slack`, `make eco-slack-after` | setup slack at SS at the input and output of each bank's `r_targets` on B0's routed database, and on the ECO's with the worst setup and hold paths through the new logic |
| `make eco-synth-reuse` | equivalence's reference for the ECO: the released and patched designs compared before mapping, and the patched synthesis with the released gates wherever the logic is unchanged, in `build/eco/synth/sdir_reuse.v` (about ten minutes) |
| `make eco`, `make eco-checks` | the agent-enable ECO on B0's routed database to GDS in `build/flow_b0_eco`, and the project's own checks on it, with `make eco-cones` (fan-in cones kept from B0), `make eco-premap-bad` (a changed gate must lose its point in the comparison before mapping) and `make eco-cones-bad` |
| `make SDIR_REVISION=B0 ...` | any flow target for B0, in `build/flow_b0`, from A0's netlist, A0's floorplan pins and A0's scan chains |
| `make check-b0-pins` | B0's pins against A0's: west, north and south pins keep name, coordinates and layer, east pins keep order and layer on the new edge (with `SDIR_REVISION=B0`) |
| `make port-skew` | clock arrival of the port registers of the routed database against the register mean (a report) |
| `make clock-tree` | the routed tree's insertion delay, skew, clock transition at TT and SS, derate cost on the worst setup paths and leaf sizes (a report) |
| `make check-floorplan`, `make check-layout` | the project's floorplan, pin, scan, Vt and layer rules on the placed or the routed database |
| `make scan-shift`, `make reset-xsim` | shift through all nine chains, and the four-state reset simulation, on a netlist written from the database (`SDIR_DFT_ODB` picks it) |
| `make images` | the layout picture (macros, cells coloured by unit, pin edges) of the placed database, or of the one that `IMAGE_ODB` names, with the cells that `IMAGE_REFERENCE` lacks marked |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench, its reference model and the spill SRAM model |
| `model/` | Rumur models of the protocol and of one bank pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `eco/` | the agent-enable ECO: the RTL and bench patches, the design description of the patched copy, the slack table and netlist edit scripts, and its make targets |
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

`make signoff` of a clean checkout of commit a6bbc79 (run 31), with `build/`
empty, built both revisions from the RTL to GDS in 3 h 48 min, repeating run
29 stage by stage (each revision's `final.def` is byte for byte run 29's),
and ended with status 0 and:

```
SIGNOFF PASS sdir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sdir_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

`make signoff` of release 1.2's commit (run 37) rebuilt both revisions byte
for byte as run 31 and signed them off again, with the ECO level (see
Agent-enable ECO).

Both runs compared the project with the locked limits and all 30 recorded
figures with `runs/signoff.csv` (written from run 29's databases); every
figure of the two reports equals run 29's but the RTL simulation's run time.
`signoff run --release` of both revisions on run 29's databases ended with the
same two verdicts (run 30). Both passed, among the rest, equivalence and the
RTL comparison of the final netlist, gate simulation of both netlists (24 of
24), crossings, structure, LVS, routing, the kit's DRC deck, power, IR drop,
the grid, the SDC, the corners, slack in both modes at every corner, data
slew, clock slew and port-register skew, and B0 its frozen comparison with A0
(logic and pin order). Not applicable, with signoff's reasons: `antenna` (the
kit has no antenna rules), `rebuilt` (no committed view is listed), `levels`
(no macro is a hardened block), `faults` (the project lists no fault of its
own) and, on A0, `frozen` (it freezes nothing).

The project's own checks pass on both routed databases: `check-layout`,
`scan-shift` (9 chains), `reset-xsim`, `port-skew` (A0: none of 2,262 port
registers beyond 30 ps, worst 27.2 ps; B0: 8 beyond, worst 45.6 ps),
`clock-tree` (a report) and, on B0, `check-b0-pins` (898 west, north and
south pins on A0's coordinates and layers, 120 east pins in A0's order), all
in run 31.

Known weaknesses:

- Setup meets on both revisions with small margins after the routed ECO
  (runs 29 and 31, flow's extraction: A0 +1.9 ps, B0 +4.3 ps). The ECO moves
  clock edges: it delays the registers that capture the worst paths where
  their paths out have room (one buffer per leaf), so A0's `correct_state`
  class and B0's reached their margins through clock skew, and the ECO's
  repair of the data paths is by sizing only. On run 26's routed A0 the same
  ECO, then with a 5 ps sizing margin, left bank 1's SRAM addresses at
  -13.0 ps where its own count read +5.5 ps (run 28); the margin is 20 ps
  since, and runs 29 and 31 (the same result twice) are the only routed
  results with it.
- The global-route repair's incremental reroute can detour changed nets:
  B0's first round read -142.8 ps against -18.8 ps in the repair's own count,
  and its third round lost again (-28.9 to -37.2 ps) before the fourth reached
  -15.9 ps (run 29). The stage keeps the best of up to four rounds, so the
  result rests on how the router treats a few long nets in each round.
  Timing-driven priority for the worst nets in the global router is not
  tried.
- The ECO repairs setup by sizing only: with buffering, the incremental global
  route failed with GRT-0228 and every later repair of the session failed with
  it (run 20). The second round's design repair stops with RSZ-0074 on the
  first round's guides (runs 26 and 40).
- The ECO's detailed route stopped with DRT-1231 on scan pins in runs 14, 18
  and 20, a new pin in each pass; the ECOs of runs 26 and 29 routed in one
  pass without it. After two stopped passes every signal net is routed again.
- B0 takes A0's scan chain order, which crosses B0's own placement: its
  global routes were 58,578 um longer in run 18 than in run 15, where B0
  stitched its own chains, and 43,966 um longer than A0's in run 26 (run 29's
  global routes start from run 26's trees).
- The clock tree's mean insertion delay is 477.3 ps at SS on A0 and
  462.3 ps on B0 (run 29), against the 400 ps planned: each gate's net gets a
  tree of its own below the gate, and every other branch is delayed to meet
  the gated ones (run 23). Gates are not cloned per leaf, and the registers of
  a tracker entry spread over up to 158 um of the band. B0's latest
  register, `core.tracker.entry[2].held_error` (not a port register), stands
  66.8 ps after the mean; its port registers lie within 45.6 ps of the mean, after
  the ECO moved the last buffers of tracker entries 0 and 2 (run 29).
- Clock slew at TT meets on every register clock pin (A0 29.7 ps, B0
  27.8 ps, run 29), but inside the tree a leaf copy's input reaches 173.1 ps
  at SS on A0 and 200.0 ps on B0 (`clock-tree`), which sign-off does not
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
  relaxation rests on the shift mode of sign-off, which leaves `scan_en` free
  with the tester's input delays on both shift clocks, so its changes are timed
  at every scan flop and clock gate test enable, at SS, TT and FF. Between the
  two clocks it is bounded by one shift cycle (10 ns), beyond the
  specification's 1 ns for ring crossings, so sign-off's `sdc` check fails that
  limit in the shift mode (`signoff/pending`). Release 1.2's databases were
  signed off while the shift mode held `scan_en` at 1 and timed no path from it.
  With the shift constraints as they are now, sign-off's slack, constrained and
  exceptions checks pass on release 1.2's A0 and B0, and A0's worst `scan_en`
  paths have +3.62 ns of setup at SS and +16.5 ps of hold at FF (run 37).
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
- Release 1.0 is tagged with neither revision signed off. Release 1.1 rests
  on one clean build (run 31) and one release run (run 30, on run 29's equal
  databases); the signed-off margins are small (setup +1.9 / +4.5 ps, hold
  +2.7 / +3.1 ps at sign-off), so a change anywhere in the flow or the tools
  can take either revision below zero. `make handoff` built all twelve views
  of each revision from run 31's routed databases; none is committed, since
  `build/` is not, and no `[[rebuilt]]` view is listed for sign-off to compare.
- A sign-off run takes up to 14 GB and the ECO route 13 GB, so `make signoff`
  runs at most two of them at once. With three, on a 48 GB machine, the
  kernel killed one (runs 29 and 36).
- Release 1.2 rests on one clean build of all three levels (run 37). Its
  margins are release 1.1's and the ECO's (setup +1.9 / +4.5 / +0.9 ps, hold
  +2.7 / +3.1 / +2.6 ps at sign-off). `make handoff` was not run on it.
- Equivalence compares the ECO's ECC logic with the released synthesis's gates,
  not with a fresh mapping of it. The incremental synthesis takes the released
  gates wherever the patched and the released design have equal logic before
  mapping, by equal structure or by an ABC proof (`doc/plan.rst`, Checks of the
  edit). That those gates implement the RTL rests on B0's sign-off, and for the
  ECC points on the RTL comparison's 20,000 random cycles, as it did for B0.
  The scripts that build the reference are the project's own. A fault in them
  would change what equivalence compares against. Gate simulation of the bench
  on the reference passes (run 35).
- The repaired RTL bounds every wait, but not tightly. In broadcast a line
  parked behind busy lines of its set waited up to 1,027 cycles in the
  `fairness` run, against that case's bound of 2,000. A lookup parked behind an
  older line of its set wakes on any tracker free of its bank, so some replays
  are wasted. The tracker offers one completion or host response at a time, so
  a host response that waits for a credit holds up the tracker's completions
  to both request ports, which the liveness rule allows since an output is
  then not accepted.
- Before the clock tree the flow adds 50 ps to the host, accelerator and
  memory port budgets (`sdir_port_margin`), a figure from one path of run
  38's A0, where the tree's derate cost a port path 60 ps. A port path into a
  clock gate loses more, since a gate's clock pin arrives earlier than the
  registers' (272 against 462 ps in run 38). With the margin A0's global route
  went from -54.9 to -6.4 ps, but B0's from -21.3 to -44.8 ps. The
  `acc1_cmp_ready` paths into the tracker status gates are mended only in the
  routed timing ECO, by moving balancing buffers from each gate's output to
  its clock pin (`flow/gate_skew.tcl`): on B0 they went from -16.05 ps at
  sign-off (run 41) to +15.4 ps in the flow's final report (run 42). That
  step has only the balancing buffers on a gate's output to move, at most two
  a gate, and five of the eight gates had a single one. Each status gate
  still drives registers at both ends of the band, 90 um apart, since gates
  are not cloned.
- The timing ECO's own count and the routed result agreed on run 41 (A0
  +21.0 against +21.0 ps, B0 -16.3 against -15.4 ps) once pin swaps were
  left out; before, a swap kept the old wires on the swapped pins, and an
  untouched path lost 24 ps in the reroute (run 40). On run 42's B0 the first
  round's count read +12.8 ps and its routed result -8.9 ps, on a flip-flop
  path into `core.results.output_stage[3]` that the second round then took to
  +6.7 ps. B0 ends SIGNOFF OPEN on the pending item alone, with +6.68 ps of setup
  (run 42).
- A leaf copy of a gated clock can stand far from its gate's driver. The clock
  slew stage buffers such loads on the routed database (one buffer on A0 in
  run 41), but the tree builder still places them so.
- The `clock_stop` run's power-up case holds only when every flip-flop powers
  up at 1, as the run's plusarg sets it. From random power-up values it failed
  in 4 of 12 RTL seeds: where the reset synchronizer's last stage starts at 0,
  the simulator sees no falling reset edge, so a handshake flip-flop that
  starts at 1 keeps its value, which a level-sensitive reset in silicon would
  clear. Gate simulation, whose models evaluate the asynchronous reset at
  power-on, passed from three random starts and from all ones (run 41, A0).
  The ring-side case passes on the unrepaired RTL too, since the
  specification lets a write cut by a ring reset take effect or not, and a
  read that arrives within two ring cycles of the directory reset is not
  tested. Ring power-up with `ring_clk` stopped is not tested.
- The `fairness` run bounds only transactions that were accepted: a port whose
  ready stays low before anything is accepted is not flagged, since the
  specification sets no bound on acceptance. Its traffic always uses seed 1.
  On the released RTL, case E also fails for a ReadUnique from 37 up to 1,500
  cycles after the snoop, and the full run stops on case D's errors before
  cases A, B and E report, so those three show their failures only when run
  alone (`+case=N`).
- CI meets its aim of 20 minutes only on the current machine: a clean clone
  with an empty HOME passed `.ci/run` in 17 min 17 s at commit 442a692, with
  no other heavy job running, in 20 min 12 s at commit 3298bb2 beside a
  sign-off run, and in 16 min 51 s at commit 1743986 beside two sign-off
  runs. On the earlier machine it took 27 minutes idle
  (commit a143210) and 32 minutes beside an ECO route and a sign-off run
  (commit e88510e), since the locked A0 flow from synthesis to placement alone
  took about 20.5 minutes there.
