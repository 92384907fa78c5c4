Protocol models
===============

The directory protocol and the bank pipeline are checked with Rumur before
their RTL is written. Two Murphi models of A0 and B0 as released stand in
``model/``. ``sdir_messages.m`` holds the messages between the agents, the
host, the directory and DRAM, with every lookup, install and replay as one
atomic step. ``sdir_pipeline.m`` holds one bank cycle by cycle, with the stalls
and bypasses that the plan states and the changes listed under Decisions below.
Both are kept at the smallest size at which requests collide on a line and on
a way. A third model, ``sdir_agent_enable.m``, is the message model of the ECO
revision of B0 (see `Agent enable model`_).

The models are run by ``model/run.sh`` (``make model``). It translates each model with
``rumur --threads 4 --deadlock-detection stuck``, compiles the C with
``gcc -O2 -mcx16`` and runs it with a limit of 300 s, all in
``build/model/``. It prints the states, rules fired and seconds of each model,
and exits non-zero when a model reports an error, ends without a verdict, runs
out of time or a tool is missing. Model files given as arguments are checked
instead of the three defaults.

Message model
-------------

Two agents, the host and the directory exchange the messages of the interface
specification: the agents' requests (ReadShared, ReadUnique, CleanUnique,
Evict, WriteBack), completions, filtered snoops and their responses, host
snoops (SnpShared, SnpUnique) and host responses. The directory has the bank
queue, one set of one way for two lines, the tracker, the pending-fill table
(PFT), the spill queue and the DRAM directory. A fill reads DRAM once its
spill fence has cleared, and spills are written in queue order, since they
share one AXI ID.

Each agent keeps its line in state I, SC, SD, UC or UD, drops a line when it
sends Evict (clean) or WriteBack (dirty), and can write a UC line, which makes
it UD. Completions and filtered snoops for an agent enter one queue in the
order in which they are accepted at the pins, and the agent applies them in
that order, as the port rule requires. An agent answers a snoop as soon as it
reaches the head of that queue.

==========================  =====  ===========================================
Item                        Size   Note
==========================  =====  ===========================================
agents                      2      agent 0 on ``acc0``, agent 1 on ``acc1``
lines                       2      one set of one way
requests in flight          2      one per agent and one host snoop at most
bank queue                  2      host snoops and requests in acceptance order
PFT                         2      entries, with 2 slots shared between them
tracker                     2      entries
completion and snoop queue  2      for each agent
spill queue                 2      victims
==========================  =====  ===========================================

A message that its receiver does not expect stops the check: a completion
for a line without a request, a snoop response to a tracker entry that does
not wait for it, a host response without a snoop, a replay or install that
finds the wrong entry. The properties are listed below.

=============================  ===============================================
Property                       Holds when
=============================  ===============================================
one unique owner               an agent in UC or UD is the only agent that
                               holds the line
one dirty copy                 at most one agent holds the line in SD or UD
sharers cover holders          every agent that holds the line, or has a
                               grant for it in its queue, is in the
                               directory's set (on chip, in the spill queue or
                               in DRAM), unless an invalidating snoop to it is
                               still open
unique entry names its owner   a UC or UD holder sees state U unless a
                               transaction on the line is open
clean way matches DRAM         an entry not marked as differing from DRAM
                               equals the DRAM byte or the queued spill
set state agrees               state I exactly when the set is empty
snoop reaches every holder     an invalidating transaction names every holder
                               other than the requester as a target
host response                  after SnpUnique no agent holds the line, after
                               SnpShared no agent holds it unique
acceptance order               transactions on a line start in the order in
                               which the bank queue accepted them
no overlap                     no transaction starts while the line is in the
                               tracker
every transaction finishes     from every state, a state with no request,
                               snoop, spill, PFT or tracker entry is reachable
=============================  ===============================================

Pipeline model
--------------

The pipeline model is one bank in ``dir_clk`` cycles. One rule firing is one
cycle, and every register is computed from the state at the start of the
cycle. The bank holds the arrival stage with its compare against the PFT
lines, the in-order bank queue with tags, the arbiter (write-back, install,
replay, head), the lookup stage with the write-back register bypass and the
busy check, the result stage with tracker allocation, the result queue, the
tracker, the PFT with its appends, joins, parks, installs, replays and frees,
the spill queue with the fence, and DRAM. Installs and every other SRAM write
go through the write-back register.

Requests come from the host (SnpUnique) and the two agents (ReadShared,
ReadUnique, Evict), at most one a cycle. In each cycle the environment can do
one more of these: take the head of the result queue, finish one tracker entry
whose result has left the queue, return the write response of the oldest spill,
or return one fill. Finishing a tracker entry applies its snoops and its grant
to the agents in one step. The snoop ordering inside a transaction is left to
the message model.

=========================  =====  ===========================================
Item                       Size   Note
=========================  =====  ===========================================
lines                      2      one set of one way, so every install of one
                                  line has the other as victim
sources                    3      host, ``acc0``, ``acc1``
requests in flight         2      one per source
bank queue                 1      plus the arrival stage
result queue               2      entries
PFT                        2      entries, with 2 slots
tracker                    2      entries
spill queue                1      victim, so an install can wait for it
=========================  =====  ===========================================

The pipeline model checks one unique owner, sharers cover holders (with the
set taken from the write-back register when it is pending), clean way matches
DRAM, acceptance order, no overlap (a line is never in the tracker and the
result stage at once, and no transaction starts on a line in either) and that
every request finishes. It also stops on a replay that misses or finds its
line busy, on a tag that names an entry of another line, on an append to an
entry freed in the same cycle, on an install whose victim has become pinned,
and on an overflow of the tracker or result queue at the result stage, which
the issue rule must prevent.

Results
-------

Measured with ``model/run.sh`` (Rumur v2025.02.02, 4 threads). Most of each
run is the check that every request finishes.

==================  ==========  ===========  =======
Model               States      Rules fired  Seconds
==================  ==========  ===========  =======
``sdir_messages``   1,951,519   5,851,556    116
``sdir_pipeline``   630,077     2,068,198    221
==================  ==========  ===========  =======

Both report no error.

Left out
--------

Neither model has broadcast mode, ECC errors and poisoned ways, resets, link
credits and activation, the register ring or reserved opcodes. DRAM holds the
exact state and set, because with two agents the coarse group format of the
interface specification is exact. Agents never drop a line silently, and
ReadUnique is sent only from I (an upgrade uses CleanUnique).

The pipeline model leaves out three requests in flight. With three, the
exploration of 3.8 million states ends without an error after about 250 s, but
the check that every request finishes does not end within five minutes, so the
model keeps two. The counterexamples below that need three requests were found
with three. It also leaves out the other banks, more than one arrival in a
cycle (the host, ``acc0``, ``acc1`` order within a cycle), bank queues deeper
than one, the write queues and port arbiter of the two slot macros, SnpShared,
CleanUnique and WriteBack, and the throughput.

Decisions
---------

These points are left open by the plan and were decided in the models. Where
the RTL settles one of them in another way, this is given under `Relation to
the RTL`_.

#. An entry is written once, at the lookup of its transaction. An agent that
   answers I to a sharing snoop stays in the set until its own Evict or
   WriteBack, or an invalidating transaction, removes it. The set stays a
   superset of the holders, but a later filtered snoop can name an agent that
   answered I before.
#. Every lookup, the head's, a replay's and an install's, needs a free tracker
   entry and a free result queue entry for itself and for every lookup in the
   lookup and result stages. A head lookup also needs a free PFT line and a
   free slot on the same count. Installs and replays are not held by the PFT
   rule.
#. A PFT entry replays its next slot only when its line is not in the tracker,
   the lookup stage or the result stage, so one replay of an entry is in flight
   at a time and a replay never finds its line busy.
#. A way is pinned by a tracker entry, by the transaction in the result stage,
   and by a PFT entry that is replaying or is parked on a busy line of that
   way.
#. An install is issued only while no lookup of its set is in the lookup stage,
   because its victim is chosen in the next cycle from the pins of that cycle.
#. A head lookup that hits and finds a PFT entry of its line allocated since
   its arrival compare joins that entry, as a miss does. The bank's short list
   of lines allocated since arrival is checked on hits too.
#. A tagged head is not appended in a cycle in which its entry issues a replay.
   The replay may be the last one and free the entry, which clears the tag, so
   the head is then looked up and parks behind the replay.
#. Installs write through the write-back register, so that register always
   holds the newest value of its way and the bypass needs no age check.
#. A way in state I is a free victim, but it is still spilled when it differs
   from DRAM, so that DRAM never keeps a holder that the chip has removed.
#. The snoop targets of a ReadShared are the owner only when the entry is U.
   A sharing snoop leaves a dirty owner in SD without passing data, and an
   invalidating snoop passes the dirty data in its response.
#. A CleanUnique is granted U even when its agent lost the line to a snoop
   while the request was pending.

Counterexamples
---------------

Each counterexample below was found by one of the models with the plan's rule
as written and is closed by the decision named. Each one is a case of the
testbench's ``races`` run, under the comment that carries its name. The cases
drive the sequence at the pins over a sweep of gaps and rely on the bench's
coherence and order checks. They keep a line busy by holding back a
completion rather than a host response credit, and they fill the set with
resident lines rather than pinning three ways, so whether a given gap hits
the internal race window is not observed.
Line A and line B map to the same bank and set. In the full design, with four
ways, the other three ways of the set must be pinned by open transactions so
that the install of one line has the other as its only victim.

``parked_entry_evicted`` (message model, decision 4)
   #. The host sends SnpUnique to B (not on chip). B misses, is filled
      (``mem_ar``, ``mem_r``) and installed with the snoop applied. The host
      holds back its response credit (``host_txrsp_lcrdv`` low), so B stays
      busy.
   #. Agent 0 sends ReadShared to B on ``acc0_req``. It hits the busy line and
      parks in a new PFT entry.
   #. The host grants a credit, the SnpResp for B is sent and B is no longer
      busy.
   #. Agent 1 sends ReadShared to A on ``acc1_req``. A misses and is filled,
      and, before agent 0's request replays, A's install takes B's way, since
      the plan pins only replaying entries.
   #. The replay of agent 0's ReadShared finds no entry for B.

   Expected: agent 0 gets its completion (S) for B on ``acc0_cpl``, and the
   install of A waits until that replay is issued.

``back_to_back_installs`` (pipeline model, decision 5)
   #. The host sends SnpUnique to B, and B misses.
   #. Agent 0 sends ReadShared to A on ``acc0_req``, and A misses.
   #. Agent 1 sends ReadShared to B on ``acc1_req``. It is tagged with B's PFT
      entry and appended.
   #. Memory returns B's fill and, one cycle later, A's fill on ``mem_r``.
   #. B's install reads the set. In the next cycle the way still looks free of
      pins, and A's install reads the set too. One cycle later A's install must
      choose a victim, but the only way now holds B, pinned by the host snoop
      in the result stage and by B's replaying entry.

   Expected: A's install is issued only after B's install has written and
   B's replays no longer pin the way. The host gets its response for B,
   agent 1 gets S for B and agent 0 gets S for A.

``append_to_freed_entry`` (pipeline model, three requests, decision 7)
   #. The host sends SnpUnique to B. B misses, is filled and installed with the
      snoop applied, and its PFT entry is freed at the install. The host
      response is held back.
   #. Agent 0 sends ReadShared to B on ``acc0_req``. It is not tagged, hits the
      busy line and parks in a new PFT entry E.
   #. Agent 1 sends ReadShared to B on ``acc1_req``. It is tagged with E and
      waits at the head of the bank queue behind the lookup of agent 0.
   #. The host response is accepted. In the next cycle E issues its last
      replay (agent 0) and is freed, and in the same cycle agent 1's request is
      appended to E.

   Expected: agent 1's request is not lost. It gets its completion (S) on
   ``acc1_cpl`` after agent 0's completion.

``hit_passes_parked_request`` (pipeline model, three requests, decision 6)
   #. The host sends SnpUnique to B. B misses, is filled and installed with the
      snoop applied, and its PFT entry is freed at the install.
   #. Agent 0 sends ReadShared to B on ``acc0_req``. Its lookup hits the busy
      line and allocates a PFT entry E to park.
   #. Agent 1 sends ReadShared to B on ``acc1_req`` so that its arrival
      compare falls in the cycle in which E is allocated. It is not tagged.
   #. The host response is accepted, and B is no longer busy. Agent 1's lookup
      hits B, finds no busy line and, since the plan lets only a miss join, is
      served before agent 0's parked request.

   Expected: agent 0's completion on ``acc0_cpl`` comes before agent 1's on
   ``acc1_cpl``, because agent 0's request was accepted first.

Relation to the RTL
-------------------

The RTL was written after the models and settles some of their decisions in
another way. The table gives, for each decision and counterexample, what the
RTL does. Where it differs, the pin outcome that the counterexample expects
still holds, but the order of internal steps does not, so the testbench cases
check only the pins.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Decision or counterexample
     - RTL
   * - 1, entry written once
     - Differs. When an agent answers a sharing snoop with I, the tracker
       issues a read-modify-write lookup of the entry's way that removes the
       agent before the tracker entry frees, so the on-chip set is exact. The
       models keep such an agent in the set, which is a sound
       over-approximation: the agent holds nothing after its answer and can
       get the line again only by its own request, which starts after the
       correction has been written. The correction lookup itself is not in
       either model.
   * - 2, issue rule
     - Follows, with the counts kept for each bank. Heads and replays need a
       free result queue entry and a free tracker entry of the bank for
       themselves and for every head or replay in the lookup and result
       stages. Heads also need a PFT line, a slot and a place in the bank's
       slot write queue on the same count of heads. Installs are replays, and
       sharer corrections need no room.
   * - 3, one replay in flight
     - Follows in part. An entry has one replay in flight, and after a replay
       succeeds the next slot waits until that replay's tracker entry frees.
       The RTL does not rely on a replay never finding its line busy. A replay
       keeps its slot until it succeeds, and one that finds its line busy,
       missing or without an eligible victim parks again and runs later. The
       models stop on such a replay, so these retry paths are not
       model-checked.
   * - 4, ways pinned by parked entries
     - Differs. A way is pinned only by a tracker entry of the bank and by the
       lookup in the result stage. Every transaction, including one that sends
       no snoop, holds a tracker entry until it is finished. A PFT entry that
       waits on a busy line pins nothing.
   * - ``parked_entry_evicted``
     - Settled by a second fetch. A's install may take B's way. The replay of
       agent 0's ReadShared then misses, the entry requests B's fill again,
       which passes the spill fence after B's spill has its write response,
       and B is installed with agent 0's request applied. Agent 0 gets S for
       B, but A's install does not wait for that replay.
   * - 5, install and a lookup of its set
     - Differs. The victim is chosen in the install's own lookup stage, from
       the tracker entries of the bank and the lookup in the result stage, with
       the write-back register bypass. No install is issued while another
       install is in the lookup or result stage, or while the bank's one-entry
       spill register is full.
   * - ``back_to_back_installs``
     - Settled by the install rule above. A's install is issued only after B's
       install has left the result stage, and B's way is then pinned by the
       host snoop's tracker entry. With one way, A's install finds no eligible
       victim, keeps its slot and runs again after a tracker entry of the bank
       frees. The host, agent 1 and agent 0 get the expected responses and
       completions.
   * - 6, a hit joins a new entry
     - Follows in outcome, by another mechanism. No list of lines allocated
       since arrival is kept. In the cycle an entry is allocated, every request
       of its line in the arrival stage, the bank queue and the lookup stage
       takes its tag, and a tagged lookup joins the entry whether it hits or
       misses. A lookup of the same line as the request in the result stage
       parks behind it.
   * - ``hit_passes_parked_request``
     - Settled by the tag update. Agent 1's arrival compare falls in the cycle
       in which E is allocated, so the request takes E's tag and is appended
       behind agent 0's request.
   * - 7, no append while the entry replays
     - Differs. An entry is freed only in the result stage of its last
       successful replay, an append is made only while the bank's lookup and
       result stages are empty, and a free clears the entry's tag everywhere
       in the same cycle. An append and the free of its entry therefore never
       fall in one cycle.
   * - ``append_to_freed_entry``
     - Settled by the append rule above. Agent 1's request is either appended
       to E before the last replay, so E is not freed, or loses its tag when
       E is freed and then finds B busy with agent 0's transaction and parks
       behind it. Either way agent 1's completion follows agent 0's.
   * - 8, installs through the write-back register
     - Follows. Installs, sharer corrections and corrected ECC words are all
       written through the write-back register.
   * - 9, a way in state I
     - Follows. An invalid way is chosen first as a victim, and it is spilled
       when its dirty bit is set. Such a way also still matches its tag.
   * - 10, ReadShared targets
     - Follows. ReadShared snoops the owner only when the entry is U.
   * - 11, CleanUnique grant
     - Follows. CleanUnique is always granted U.
   * - spill queue and fence
     - Each bank holds its victim in a one-entry spill register from the
       install's write until the spill queue takes it, and an install waits
       only while that register is full. Fill requests leave the PFT a cycle
       or more after the miss and are held while any bank has a victim between
       its install and that acceptance. The spill and fill engine then passes
       a fill only when every spill that it accepted before the request has
       its write response. Together these give the fence of the models.

Agent enable model
------------------

``sdir_agent_enable.m`` is the message model of the ECO revision of B0, which
adds ``AGENT_ENABLE`` as the interface specification gives it under Agent
enable. It is ``sdir_messages.m`` with the register, the software that writes
it and the power state of each agent added. ``sdir_messages.m`` is left as it
is and stays the model of the released revisions.

The enable is applied where a transaction forms its targets, at its lookup, so
the tracker entry's targets and the snoop that it sends are the same set.
Entries are written as before. A write of ``AGENT_ENABLE`` changes one bit,
takes effect at once for every later lookup, and samples the valid bits of the
tracker entries. Its ring response waits until every sampled entry has freed,
and the node takes no other write until then. Software powers the agent down
at that response, and the agent then never answers again. A snoop formed
before the write can wait in its tracker entry for as long as the model
chooses before it is sent, which is a snoop held behind ``acc_snp_ready`` low.
The model's cover property counts the states in which such a snoop names the
agent being disabled.

Under the software rule a disabled agent holds no line, so a snoop can name
it only when an entry lists it without its holding the line. With two agents
the entries are exact, so the model may spill an S entry to DRAM widened to
both agents. This stands in for the group format of the DRAM
byte: when agents 12 and 13 share a line, its byte names the group of agents
12 to 15, and after a fill agent 14 is listed without ever having held the
line.

=========================  =====  ===========================================
Item                       Size   Note
=========================  =====  ===========================================
agents                     2      at most one disabled at a time
request types              4      ReadShared, ReadUnique, Evict, WriteBack
bank queue                 1      request
other sizes                       as in the message model
=========================  =====  ===========================================

The properties of the message model are kept. The model adds these.

===================================  =========================================
Property                             Holds when
===================================  =========================================
disabled agent holds no line         no agent with its bit clear holds a line
                                     or has a grant queued for it
nothing waits for a powered-down     no completion or snoop is queued for a
agent                                powered-down agent, and no tracker entry
                                     names it in its targets or waits for its
                                     answer
filtered snoop has a target          every filtered snoop names an agent
every transaction finishes           as before, and every write of
                                     ``AGENT_ENABLE`` is answered
===================================  =========================================

Two cases in ``tests/cases/`` run by ``make model`` check that the model finds
the faults that the register must avoid. ``model_without_enable_wait.sh``
answers the write at once, and ``model_enable_at_snoop.sh`` forms the targets
without the enable and applies it to the snoop as it is sent. Both must fail.

=============================  =========  ===========  =======  ==========================
Run                            States     Rules fired  Seconds  Result
=============================  =========  ===========  =======  ==========================
``sdir_agent_enable``          2,551,879  8,077,047    148      no error
write answered at once         15,785     38,000       1        nothing waits for a
                                                                powered-down agent fails
enable applied at the snoop    4,328      9,979        0        nothing waits for a
                                                                powered-down agent fails
=============================  =========  ===========  =======  ==========================

The figures are from one run of ``make model`` with four threads. The states
of a failing run change from run to run, because the threads reach the error
in a different order. The cover property of ``sdir_agent_enable`` was hit in
7,795 states.

Left out
~~~~~~~~

The model leaves out what the message model leaves out, and in particular
broadcast mode, directory reset with the integration rule for
``AGENT_ENABLE``, and the ring itself (busy refusals, a ring reset during a
write). It also leaves out the following, to keep the run under five minutes.

- CleanUnique. The directory serves it as ReadUnique, so its targets are
  formed and masked in the same way. With CleanUnique the model has 3.6
  million states and took 239 s.
- A bank queue of two. With two and with CleanUnique the model has 4.3
  million states, and the check that every transaction finishes was not run
  on it.
- Two agents disabled at once.
- The wait of a write that sets a bit. That write is answered at once in the
  model. Its wait is the one modelled for a write that clears a bit and only
  adds states.

The pipeline model is not extended. The RTL samples the tracker's valid bits
two cycles after the write, so that a lookup that read the old value has its
entry by then. That timing is checked by the testbench only.

Decisions
~~~~~~~~~

#. A disabled agent sends no request until its bit is set again. The
   specification says when software may clear and set a bit, and that a
   request from a disabled agent is served as from any other, but not that
   the agent stays idle in between. With such requests allowed the model
   fails at once: a disabled agent is granted S, and the next ReadUnique of
   the other agent leaves it out of its snoop, so two agents hold the line.
#. Software powers an agent up before the write that sets its bit, and the
   model powers it down at the response to the write that clears it.
   Powering down later or up earlier adds no case, because no snoop to the
   agent is formed while its bit is clear.
#. The write takes effect and samples the tracker in one step, between two
   lookups, since lookups are atomic in this model.

Counterexamples
~~~~~~~~~~~~~~~

The cases below come from the shortest traces of the two failing variants,
from runs with one thread. They are written for the testbench of the ECO
revision and are not yet in it. Each one runs with
filtering enabled and ``AGENT_ENABLE`` at 0xFFFF at the start. Lines B, B2
and B3 and four more lines X1 to X4 map to one bank and set. The model's agent
that holds the line stands for agents 12 and 13, and the model's agent that is
disabled stands for agent 14. Agent 14 follows the software rule throughout.

``enable_write_answered_early`` (write answered at once)
   #. Agents 12 and 13 send ReadShared to B, on ``acc0_req`` and ``acc1_req``,
      and both get S. Agent 0 then sends ReadShared to X1 to X4, and to more
      lines of the set if needed, until B's spill is seen on ``mem_aw`` and
      ``mem_w`` and has its write response. The spilled byte must be 0xA3
      (kind 3, the group of agents 12 to 15). B2 is made the same way.
   #. ``acc_snp_ready`` is held low.
   #. The host sends SnpShared to B. B is filled with 0xA3, and a filtered
      snoop with ``targets`` 0xF000 and ``host`` 1 is presented on
      ``acc_snp_valid`` and held.
   #. Software writes ``AGENT_ENABLE`` with 0xBFFF over the ring. Agent 14
      holds no line and has no request.
   #. ``acc_snp_ready`` stays low for 200 cycles after the write, and is then
      raised. Agents 12 and 13 answer SC, and agents 14 and 15 answer I.
   #. After the ring response, the bench powers agent 14 down (its port model
      stops answering) and the host sends SnpShared to B2.

   Expected: the held snoop leaves with ``targets`` 0xF000, unchanged by the
   write. No ring response comes while it is held. The response has no
   ``error`` and comes only after all four answers and the SnpResp for B
   (``resp`` 1) on ``host_txrspflit``. The snoop for B2 has ``targets``
   0xB000, and the host gets its SnpResp. Without the wait the response comes
   while the snoop is held, agent 14 is powered down before the snoop leaves,
   and the host never gets a response for B.

   The same case in broadcast mode needs no spill: before filtering is
   enabled, a host SnpShared to any line is sent to ``targets`` 0xFFFF, and
   the checks are the same. A third round holds ``acc0_cmp_ready`` low instead,
   with a ReadShared from agent 12 to B2 completing, and checks that the
   response waits until that completion is accepted.

``enable_at_snoop_output`` (enable applied to the snoop as it leaves)
   #. B is given the byte 0xA3 as in the first case.
   #. The fill of B is held back on ``mem_r``, and the host sends SnpShared to
      B, so that B's lookup comes after the write below.
   #. Software writes ``AGENT_ENABLE`` with 0xBFFF. No tracker entry is valid,
      so the response comes without waiting, and the bench powers agent 14
      down.
   #. The fill is released.

   Expected: the filtered snoop for B has ``targets`` 0xB000 and never names
   agent 14. The SnpResp for B is sent once agents 12, 13 and 15 have
   answered. With the enable at the snoop output the snoop has the same
   targets, but the tracker entry still waits for agent 14 and no SnpResp is
   sent.

   With the check above removed, the same variant fails next on a filtered
   snoop whose ``targets`` is 0. The bench covers it in a second round. B3
   is given the byte 0xA3 as B was, and agents 12 and 13 send Evict to B3, so
   its set is agents 14 and 15. Software writes 0x3FFF. The host then sends
   SnpShared to B3, and agent 0 sends ReadUnique to B3. Expected: no filtered
   snoop is sent for B3. The host gets SnpResp with ``resp`` 0 at once, and
   agent 0 gets U without a snoop.
