Design review
=============

The architecture plan was reviewed before any design work, against the
requirements and the plan alone. Concrete cases were worked through it step by
step: the protocol and pipeline hazards, the directory's behaviour under
resets, errors and mode changes, and the area, pin and density budgets of the
floorplan. Only faults that could be shown with a failing case were kept.

Every finding below was fixed in the plan, and no requirement was relaxed.
Each fix is part of the specification, and each finding is covered by a model,
a testbench run or a flow check. A later change to the architecture is
reviewed in the same way and added to this table.

Findings
--------

Severity is high where the failing case breaks coherence, loses a transfer,
deadlocks or breaks a hand-off rule, and medium where it costs throughput or
closure margin.

The status column gives the outcome of ``make model`` and of the testbench
runs under ``signoff run --only lock,design,bench``, and the floorplan
figures of run 3 in the run records. A passing run shows that the case was
exercised without a failure. How many faults the runs would catch is
measured separately by the mutant check.

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 30 19 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Two unique owners. Agents 3 and 7 send ReadUnique for line L (state S,
       sharer 5) in one cycle. The state is written at lookup, so the
       invalidation for agent 7 reaches agent 3 before agent 3's completion.
       Agent 3 answers I and both agents are then granted U. ReadUnique from
       agent 3 followed by a host SnpUnique fails the same way.
     - high
     - A line is busy from a request's lookup until its completion or host
       response is accepted and every snooped agent has answered. Later
       lookups of a busy line park in the PFT. The cluster must apply
       completions and snoops in pin order.
     - ``model/sdir_messages.m`` (an agent snooped with its own request
       pending), ``+test=races``
     - passes: message model, races run
   * - 2
     - A tagged head overtakes an older untagged lookup of the same line. Miss
       M, then Evict R (compared before the PFT entry existed, so untagged),
       then ReadShared R' (tagged). R' is appended in the cycle in which R
       joins, the list becomes M, R', R, and the reading agent is left out of
       the sharers. A head issued between an install's read and write fails
       the same way.
     - high
     - A tagged head is appended only while no lookup of its bank is in the
       lookup or result stage. Joins are recorded before appends of the same
       cycle. Heads wait from an install's read until its first replay.
     - ``model/sdir_pipeline.m``, ``+test=races``
     - passes: pipeline model, races run
   * - 3
     - Deadlock on a full PFT. Miss-heavy bank-spread traffic fills 32 lines in
       about 16 cycles. Installs and replays were held back by the rule that
       the PFT must have room, so nothing is ever freed. The same happens with
       all 64 slots in use.
     - high
     - The room rule applies to head requests only. Installs and replays never
       allocate and are exempt.
     - ``model/sdir_pipeline.m`` (full PFT), ``+test=pft_full``
     - passes: pipeline model, pft_full run
   * - 4
     - An install starves the replays. Five lines of one set miss. Four
       install and pin ways 0 to 3 while they replay. The fifth install finds
       no victim and, having priority over replays, blocks them forever.
     - high
     - An install is eligible only when its set has an unpinned way.
       Otherwise replays go first and free ways.
     - ``model/sdir_pipeline.m`` (set with every way pinned),
       ``+test=pft_full``
     - passes: pipeline model, pft_full run
   * - 5
     - A freed PFT entry is reused under a live tag. A request compared in the
       cycle in which entry 7 is freed keeps tag 7. Entry 7 is allocated again
       to line B, and the request is replayed against B in another bank.
     - high
     - A free also clears the tag in the arrival stage and in every queued
       request. An append checks the entry's line against the request's.
     - ``model/sdir_pipeline.m``, ``+test=races``, ``+test=pft_full``
     - passes: pipeline model, races and pft_full runs
   * - 6
     - Single-port resources are oversubscribed. Three slot writes and
       a replay read meet in one cycle on two single-port macros. Four banks
       miss in one cycle on one allocation compare. Two banks finish together
       for one completion port.
     - medium
     - Each slot macro has a write queue and a port arbiter. Each bank checks a
       miss against its own list of lines allocated since arrival. Each bank
       has a 4-entry result queue, counted in the rule for issuing a head. The PFT takes one
       missed request a cycle.
     - ``model/sdir_pipeline.m``, ``+test=stalls``
     - passes: pipeline model, stalls run
   * - 7
     - The throughput ceiling equals the target. With every lookup updating, a
       bank gives at most half a lookup a cycle, so random bank choice (about
       1.6 lookups a cycle) or 5% misses (about 1.86) fall short of two. These
       figures are estimates from the bank slot count.
     - medium
     - Bank-spread traffic is defined in the interface specification, and two
       lookups a cycle are measured on it. Random and miss mixes are reported
       beside it. An install applies its first waiting request, so a miss
       costs three bank slots.
     - ``+test=workload`` (``FIGURE lookups_per_cycle`` and the other mixes)
     - passes: workload run, 2.000 lookups a cycle
   * - 8
     - A directory reset alone loses or duplicates transfers. Stale AXI read
       data for ID 0 is taken as a new fill for entry 0. The host holds 16
       credits for an 8-flit queue. Ready is still 1 on the reset edge. A ring
       access reaches registers that are in reset.
     - high
     - Ready, credit and valid outputs are gated by the reset pin. The host
       link, the cluster ports and the memory controller are reset by
       ``dir_rst_n`` with the block, and the testbench's port models follow
       that rule. The ring node answers with an error while the directory is
       in reset or initializing.
     - ``+test=reset_dir`` (mid-traffic, access in the first cycle after),
       ``+test=ring`` (ring access during the reset)
     - passes: reset_dir and ring runs
   * - 9
     - A directory reset alone wipes sharers and configuration. Agent 3 holds
       line A. After the reset the walk clears A, ``DIR_BASE`` is back at its
       reset value, and the next SnpUnique is answered with no snoop.
     - high
     - After a directory reset the directory is disabled and works in
       broadcast, with no DRAM access, until software programs it and enables
       filtering with the cluster's caches empty.
     - ``+test=reset_dir`` (broadcast and the first access)
     - passes: reset_dir run
   * - 10
     - An uncorrectable ECC error was handled for host snoops only. A
       double-bit error hits line A's way, and a ReadUnique from agent 5 then
       invalidates only the listed sharers. The poisoned way can also be
       spilled over another line's DRAM byte. Injecting one bit can never
       produce a double error.
     - high
     - In broadcast, unique requests also invalidate all other agents. A
       poisoned way is never a victim and never spilled. Recovery is a flush
       and a commanded walk. Injection flips one or two bits.
     - ``+test=ecc`` (single and double injection)
     - passes: ecc run
   * - 11
     - B0 breaks the pin rule for north and south. An A0 pin at x between 159.9
       and 170.1 um is legal in A0 and must keep its place in B0, where the
       west 90% of the edge ends at 159.9 um.
     - high
     - North and south pins stay within the west 84.6% (90% of 94%) of the A0
       edges.
     - ``scripts/check_floorplan.tcl`` on the A0 and B0 pins
     - A0 passes (run 3); B0 not yet placed
   * - 12
     - The utilization figure hides the band density. With the channels
       blocked, the band holds S at about 62% in A0 and 72% in B0 before clock
       tree and repair add 8 to 24%.
     - medium
     - The channels are placeable under a partial blockage and hold each way
       pair's SRAM-side logic. The small macros stand against the macro rows.
       Band and channel densities are reported.
     - ``scripts/check_floorplan.tcl``, with band and channel density
       reported by the floorplan stage. B0 is judged at global placement.
     - A0 reported (run 3): band 59.3%, channels 8 to 33%; B0 not yet placed

Second review
-------------

A second reading of the plan against the requirements raised six more cases.
Each held for the plan as written. The table gives how the specification and
the RTL answer it and the directed case of the ``review`` run that shows it.
Cases 1, 2, 4 and 5 pass on the RTL as it was before the review, and each was
also seen to fail on a copy of the RTL with the rule removed. Cases 3 and 6
failed on that RTL and pass since the fix. Finding 19 was added later, when the
specification was changed to handle a fill error as finding 18 handles a write
error. Its case is in the ``spill_fill`` run.

.. list-table::
   :header-rows: 1
   :widths: 3 34 34 17 12

   * - No.
     - Failing case in the plan
     - Answer
     - Covered by
     - Status
   * - 13
     - ReadShared to a line that another agent holds in U completes without a
       snoop, in broadcast and in filtering mode, so the owner keeps write
       permission beside a new sharer.
     - The specification sends SnpShared to the owner, and in broadcast to
       the 15 other agents, before the completion.
     - review case 1
     - already handled
   * - 14
     - A queued request overtakes an older request to the same line that
       parked behind a lookup in the result stage, because only misses check
       the lines allocated since arrival.
     - Tags of queued and issued requests are updated in the cycle an entry
       is allocated, so the later request joins the entry's slot list.
     - review case 2
     - already handled
   * - 15
     - A host snoop that finds dirty data has no way to return it, since the
       block has only a response channel.
     - The cluster returns the data in its own SnpRespData with the snoop's
       identifiers, which the filtered snoop now carries, and the block then
       sends no response.
     - review case 3
     - fixed
   * - 16
     - A lookup issues with every tracker entry in use and has nowhere to go
       in the result stage.
     - The issue rule counts free tracker entries of the bank against every
       lookup in flight, heads, replays and installs alike.
     - review case 4
     - already handled
   * - 17
     - Contended lines pin every way of a set, so a fill install never finds
       a victim while the traffic lasts.
     - An install issues only with a free tracker entry of its bank, so at
       most three of the bank's four entries can pin a way at its lookup.
     - review case 5
     - already handled
   * - 18
     - A spill write that fails leaves a DRAM byte with fewer holders than
       the agents that hold the line, and a later fill hides them.
     - A write error sets ``STATUS.poisoned``, and so broadcast mode, before
       the spill fence counts the write as answered.
     - review case 6
     - fixed
   * - 19
     - A fill error loses a unique holder. Agent 3 holds line L unique and
       dirty, L's entry is spilled, and the later fill of L returns SLVERR or
       a byte with bad parity. The entry is installed as S over all agents
       without broadcast, so a ReadShared from agent 5 completes with no
       snoop and agent 3 keeps write permission.
     - A fill parity or read error sets ``STATUS.poisoned``, and so broadcast
       mode, before the filled entry is used, as a spill write error does.
     - ``spill_fill`` run, case fill error with a unique holder
     - fixed

Agent-enable ECO
----------------

The ECO plan for ``AGENT_ENABLE`` on B0 was reviewed in the same way, against
the requirements, the plan, the block's specification and the RTL as
released (findings 20 to 24). The RTL change was then reviewed against the
specification and the change alone (findings 25 to 30), and the ECO's message
model gave one more (finding 31). Each was fixed in the specification, the
plan or the patch. The bench cases named here are runs of the patched
testbench (``eco/agent_enable_tb.patch``), selected with ``+test=NAME`` in the
ECO level's design description, and the model cases are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 30 19 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 20
     - A directory reset brings the hang back. With ``AGENT_ENABLE`` at
       0x3FFF, a directory reset alone returns it to 0xFFFF, and the first
       ReadShared after the walk, in broadcast, snoops agents 14 and 15, which
       never answer. The ring refuses writes during the walk.
     - high
     - Integration rule, as for ``NODE_ID``: software writes
       ``AGENT_ENABLE`` after the walk and before the host activates the snoop
       channel and the cluster presents a request.
     - ``enable_reset_dir``: directory reset alone in mid-traffic with agents
       14 and 15 absent, port models following the rule
     - fixed
   * - 21
     - The enable in the wrong place. Masked at ``acc_snp_data``, the tracker
       has stored the unmasked pending set and waits for the absent agent, and
       a snoop whose holders are all disabled leaves with ``targets`` 0. Kept
       in the entry, it sits at the end of the bank loop.
     - high
     - The enable is applied only at the output of each bank's
       ``r_targets``, which feeds both the pending set and the snooped test,
       where the slack table of B0's extracted database shows hundreds of
       picoseconds.
     - ``enable_empty``: host snoop and ReadUnique whose holders are all
       disabled; ``model_enable_at_snoop.sh``; ``make eco-slack``
     - fixed
   * - 22
     - Fan-in cones copied from a new synthesis re-implement the lookup, a
       second path of several hundred cells a bank back to the SRAM read
       buses, in a band at 73%.
     - high
     - The netlist is edited with the new logic only, from nets that the
       released netlist has. Equivalence compares it with an incremental
       synthesis of the patched RTL, which keeps the released gates where the
       logic is unchanged (``doc/plan.rst``, Checks of the edit).
     - sign-off ``equiv`` and ``goals`` of ``sdir_b0_eco``; ``make eco-cones``;
       ``make eco-premap-bad``
     - fixed: no cone is copied (run 34: goals pass, 0 cells moved, and 47,747
       of 49,872 compare points keep B0's cones). Against the full new
       synthesis, equivalence left 96 ECC points undecided (run 34). Against
       the incremental synthesis it passes (run 35)
   * - 23
     - Two existing checks fail. The bench reads 0x11 as an unused address,
       and sixteen flops on one chain break the rule that the directory chains
       differ by at most one flop.
     - medium
     - The one difference at reset value is stated, the unused-address read
       moves to 0x12, and the new flops are spread over the eight chains.
     - ``ring`` on the patched copy; ``check-layout`` and ``scan-shift`` on
       the ECO database
     - fixed
   * - 24
     - Power-down is not safe. A SnpShared formed while agent 14's bit was set
       waits behind ``acc_snp_ready`` low, software clears bit 14, gets the
       response and powers the agent down, and the snoop then goes out and is
       never answered.
     - medium
     - The write's ring response waits until every tracker entry valid when
       the write took effect has freed.
     - ``enable_write_wait``: the write behind a held snoop and behind a held
       completion; ``model_without_enable_wait.sh``
     - fixed
   * - 25
     - The claim that the ECO revision is cycle for cycle the released B0 is
       wrong for a write of 0x11, whose response waits for the tracker, so a
       STATUS read meanwhile gets busy.
     - medium
     - The exception is stated as any access to 0x11.
     - ``enable_register``, ``enable_write_wait``
     - fixed
   * - 26
     - The entry after a host snoop whose holders are partly or wholly
       disabled is not defined: S{4,5,6,7} with agent 5 disabled after
       SnpUnique, or U{5} after SnpShared.
     - medium
     - The specification states the entry once: written as if every listed
       agent had been snooped, an agent that was not snooped stays in the set.
     - ``enable_targets``, ``enable_empty``
     - fixed
   * - 27
     - "Never waits for a disabled agent" is false when software powers an
       agent down before the response: the held snoop and the write's
       response then wait for ever.
     - medium
     - The rule and its breach are stated, with a directory reset as the only
       recovery.
     - specification only
     - fixed
   * - 28
     - The window in which either value may be used is not stated, and the
       register table said a 0 bit is never snooped.
     - low
     - The window runs from the request packet to the response, and every
       snoop formed after the response uses the new value.
     - ``enable_write_wait``
     - fixed
   * - 29
     - Rules stated twice in the new section.
     - low
     - Each rule is kept in one place.
     - specification only
     - fixed
   * - 30
     - "Every pin" does not hold in scan shift, where the new flops lengthen
       the chains.
     - low
     - The claim is limited to functional operation, and the new flops are
       on the chains.
     - ``scan-shift`` on the ECO database
     - fixed
   * - 31
     - A disabled agent that presents a ReadShared is granted S, and the next
       ReadUnique of another agent does not snoop it, so two agents hold the
       line.
     - high
     - The software rule states that a disabled agent presents no request
       until its bit is set again, and that it is powered up before the write
       that sets it.
     - ``sdir_agent_enable.m``
     - fixed

Liveness of the released RTL
----------------------------

Three faults of the released RTL broke the interface's rule that every
accepted request and host snoop is answered while the agents answer and the
outputs are accepted, or its line rule (findings 32 to 34). Each was shown at
the pins of the released RTL and of the ECO revision, and each is fixed in the
RTL, with the rule as built in the plan (Pipeline, Busy lines). The cases are
in the ``fairness`` run, which fails on the released RTL and passes since the
fix. Finding 35 is a gap of sign-off's constraints.

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 30 19 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 32
     - A port whose bank queue stays full is refused for ever. Among refused
       ports the arrival stage chose host, acc0, acc1 in a fixed order, so
       with acc0 and the host presenting to bank 1 in every cycle, acc1 did
       not enter in 6,000 cycles.
     - high
     - A refused port goes ahead of one not yet refused, and of two refused
       ports the one refused first goes first.
     - ``fairness`` cases A, B and C
     - fixed
   * - 33
     - In broadcast mode a parked request loses every retry to other lines
       of its set: all parked entries of the set became ready when a tracker
       entry freed, the lowest-numbered was staged first, and a new head of
       the bank queue could take the set ahead of them.
     - high
     - The PFT keeps an age order of its entries. Replays and fill requests
       go oldest first, and in broadcast a lookup waits behind every older
       parked line of its set.
     - ``fairness`` case D
     - fixed
   * - 34
     - A host response held for a credit does not hold its line. The install
       of a line with no holder leaves its way in state I, which no later
       lookup matched, so a ReadUnique fetched the line into another way and
       completed before the response left.
     - high
     - A lookup is busy when a valid tracker entry of its set names a way
       that holds its tag, whatever the state.
     - ``fairness`` case E
     - fixed
   * - 35
     - No sign-off mode timed ``scan_en``: the functional mode holds it at 0
       and the shift mode held it at 1.
     - medium
     - The shift mode leaves it free with the tester's input delays on both
       shift clocks.
     - sign-off ``slack`` in ``shift``; the bound between the clocks is
       listed in ``signoff/pending``
     - open: the 10 ns bound exceeds the specification's 1 ns limit
   * - 36
     - The ring node took a register access, and answered none, while the
       directory was held in reset with its clock stopped. ``directory_ready``
       and the acknowledge were cleared only on a ``dir_clk`` edge, so the
       node kept seeing the directory ready.
     - high
     - The handshake flip-flops that the other domain reads take their
       domain's synchronized reset asynchronously, on both sides of the
       crossing.
     - ``clock_stop``
     - fixed
