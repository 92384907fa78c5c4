Interface
=========

Shishi-DIR is the snoop directory of one accelerator cluster of 16 caching
agents (agent IDs 0 to 15). It records which agents may hold each line,
filters the host's snoops down to those agents, and serializes the cluster's
coherence requests line by line. Entries that do not fit on chip are kept in a
compressed form in a directory region of DRAM. The data of a line never passes
through the block.

This document gives what is seen at the ports and registers. Every rule that a
testbench needs is stated here once. Internal structure is in the plan.

Clocks and resets
-----------------

======================  ===========  ==============================================
Port                    Direction    Description
======================  ===========  ==============================================
``dir_clk``             in           directory clock, 900 MHz (period 1.111 ns)
``dir_rst_n``           in           directory reset, active low, asynchronous assert
``ring_clk``            in           register ring clock, 100 MHz, asynchronous to ``dir_clk``
``ring_rst_n``          in           ring reset, active low, asynchronous assert
``test_mode``           in           0 in functional operation
``scan_en``             in           0 in functional operation
``scan_in[8:0]``        in           scan chain inputs, ignored in functional operation
``scan_out[8:0]``       out          scan chain outputs, 0 in the RTL
======================  ===========  ==============================================

Each reset is asserted asynchronously and released synchronously inside the
block, two edges of its own clock after the pin rises. Every port belongs to
the ``dir_clk`` domain except ``ring_in_*`` and ``ring_out_*``, which belong to
``ring_clk``. Either clock may be stopped while its own reset is held.

Host link
---------

The host snoop port is a subset of an AMBA CHI link. The block receives snoops
on the RXSNP channel and sends snoop responses on the TXRSP channel. Both
channels are credited: a flit may be sent only while the sender holds a credit
from the receiver, and each ``lcrdv`` pulse grants one credit. The host may have several snoops of one
line outstanding.

=========================  =====  =============================================
Port                       Dir    Description
=========================  =====  =============================================
``host_rxlinkactivereq``   in     host asks to activate the snoop channel
``host_rxlinkactiveack``   out    snoop channel active
``host_rxsnpflitv``        in     snoop flit valid
``host_rxsnpflit[67:0]``   in     snoop flit
``host_rxsnplcrdv``        out    one snoop credit granted to the host
``host_txlinkactivereq``   out    block asks to activate the response channel
``host_txlinkactiveack``   in     response channel active
``host_txrspflitv``        out    response flit valid
``host_txrspflit[41:0]``   out    response flit
``host_txrsplcrdv``        in     one response credit granted to the block
=========================  =====  =============================================

Snoop flit
~~~~~~~~~~

========  ============  =========================================================
Bits      Field         Meaning
========  ============  =========================================================
[4:0]     ``opcode``    CHI snoop opcode, see below
[16:5]    ``txn_id``    host transaction ID, returned in the response
[27:17]   ``src_id``    host node ID, returned as the response's target ID
[67:28]   ``line``      line address (physical address bits 45 to 6)
========  ============  =========================================================

=============  ==========================  =====================================
Opcode         Name                        Class
=============  ==========================  =====================================
0x00           SnpLCrdReturn               returns one credit, no snoop
0x01           SnpShared                   sharing
0x02           SnpClean                    sharing
0x03           SnpOnce                     sharing
0x04           SnpNotSharedDirty           sharing
0x05           SnpUniqueStash              invalidating
0x06           SnpMakeInvalidStash         invalidating
0x07           SnpUnique                   invalidating
0x08           SnpCleanShared              sharing
0x09           SnpCleanInvalid             invalidating
0x0A           SnpMakeInvalid              invalidating
0x0B to 0x1F   reserved                    invalidating
=============  ==========================  =====================================

After a sharing snoop the holders may keep a shared copy. After an
invalidating snoop every holder gives up the line.

The opcode is forwarded unchanged in the filtered snoop.

Response flit
~~~~~~~~~~~~~

========  ===============  ======================================================
Bits      Field            Meaning
========  ===============  ======================================================
[4:0]     ``opcode``       0x01 SnpResp (the block sends no other opcode)
[16:5]    ``txn_id``       the snoop's ``txn_id``
[27:17]   ``tgt_id``       the snoop's ``src_id``
[29:28]   ``resp``         merged state kept by the cluster: 0 I, 1 SC, 2 UC, 3 SD
[30]      ``pass_dirty``   always 0 (see Dirty data on a host snoop)
[41:31]   ``src_id``       the ``NODE_ID`` register
========  ===============  ======================================================

Link activation
~~~~~~~~~~~~~~~

The snoop channel starts stopped. When ``host_rxlinkactivereq`` is high, the
block raises ``host_rxlinkactiveack`` and then grants 8 credits, at most one a
cycle, as its snoop queue has room. A credit is granted again when the queue
entry that its flit used is freed. When the host lowers
``host_rxlinkactivereq``, the block grants no more credits. The host returns
each credit that it still holds with an SnpLCrdReturn flit, and the block
lowers ``host_rxlinkactiveack`` once it holds all 8 credits again. Snoops
already received are still answered. A credit can still be granted in the cycle
in which ``host_rxlinkactivereq`` is first low. The host returns it with the
others. An SnpLCrdReturn received while the link is active returns its credit,
which the block grants again.

``host_txlinkactivereq`` is first sampled high at the fourth ``dir_clk`` edge
after ``dir_rst_n`` rises, and stays high. It sends a response only while
``host_txlinkactiveack`` is high and it holds a credit from the host. The host
may grant up to 15 credits. The block never sends an RspLCrdReturn flit.

A snoop flit sent without a credit, or while ``host_rxlinkactiveack`` is low,
is a protocol error of the host, and the block's behaviour is then undefined.

Accelerator ports
-----------------

The cluster connects through two request ports, two completion ports, the
filtered snoop port and the snoop response port. All use valid and ready: a
transfer happens in a cycle in which both are high, the sender keeps valid and
data stable until then, and ready may wait for valid.

=========================  =====  =============================================
Port                       Dir    Description
=========================  =====  =============================================
``acc0_req_valid``         in     request valid, port 0
``acc0_req_ready``         out    request accepted, port 0
``acc0_req_data[95:0]``    in     request, port 0
``acc1_req_*``             as 0   request port 1
``acc0_cmp_valid``         out    completion valid, for requests of port 0
``acc0_cmp_ready``         in     completion accepted
``acc0_cmp_data[19:0]``    out    completion
``acc1_cmp_*``             as 0   completions for requests of port 1
``acc_snp_valid``          out    filtered snoop valid
``acc_snp_ready``          in     filtered snoop accepted
``acc_snp_data[88:0]``     out    filtered snoop
``acc_snprsp_valid``       in     snoop response valid
``acc_snprsp_ready``       out    snoop response accepted
``acc_snprsp_data[10:0]``  in     snoop response
=========================  =====  =============================================

Request
~~~~~~~

========  ============  =========================================================
Bits      Field         Meaning
========  ============  =========================================================
[3:0]     ``opcode``    0 ReadShared, 1 ReadUnique, 2 CleanUnique, 3 Evict,
                        4 WriteBack, 5 to 15 reserved
[7:4]     ``agent``     requesting agent
[19:8]    ``txn_id``    agent's transaction ID, returned in the completion
[59:20]   ``line``      line address
[95:60]   reserved      must be zero
========  ============  =========================================================

An agent issues Evict or WriteBack when it drops a line, and has dropped it
when the request is sent. An agent has at most one request outstanding for a
line.

Completion
~~~~~~~~~~

========  ===============  ======================================================
Bits      Field            Meaning
========  ===============  ======================================================
[3:0]     ``agent``        requesting agent
[15:4]    ``txn_id``       request's ``txn_id``
[17:16]   ``grant``        state granted: 0 I, 1 S, 2 U
[18]      ``error``        reserved opcode, nothing was done
[19]      ``broadcast``    served in broadcast mode
========  ===============  ======================================================

Every accepted request gets exactly one completion, on the completion port of
the request port that accepted it. ReadShared is granted S, ReadUnique and
CleanUnique are granted U, and Evict and WriteBack are granted I. A request
with a reserved opcode or a reserved bit set is granted I with ``error`` set
and changes nothing. A request with a reserved opcode or bit is looked up and
ordered on its line like any other request, so it can cause a fill and a
spill. It leaves the line's entry unchanged.

Filtered snoop
~~~~~~~~~~~~~~

========  ===============  ======================================================
Bits      Field            Meaning
========  ===============  ======================================================
[15:0]    ``targets``      one bit for each agent that must answer
[19:16]   ``tracker``      tracker entry, returned in each response
[24:20]   ``opcode``       CHI snoop opcode
[64:25]   ``line``         line address
[65]      ``host``         1 for a snoop sent for a host snoop, 0 for one sent
                           for an accelerator request
[77:66]   ``txn_id``       host snoop only: the host snoop's ``txn_id``; 0 otherwise
[88:78]   ``src_id``       host snoop only: the host snoop's ``src_id``; 0 otherwise
========  ===============  ======================================================

Each agent named in ``targets`` answers exactly once, on ``acc_snprsp_*``, with
the snoop's ``tracker``. ``targets`` is never zero.

Snoop response
~~~~~~~~~~~~~~

========  ===============  ======================================================
Bits      Field            Meaning
========  ===============  ======================================================
[3:0]     ``agent``        answering agent
[7:4]     ``tracker``      the snoop's ``tracker``
[9:8]     ``resp``         state the agent keeps: 0 I, 1 SC, 2 UC, 3 SD
[10]      ``pass_dirty``   the agent passed dirty data
========  ===============  ======================================================

After an invalidating snoop the agent keeps nothing and answers I. After a
sharing snoop an agent that held the line unique keeps it shared.

Dirty data on a host snoop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has no data channel to the host. When a filtered snoop with
``host`` 1 finds dirty data, the cluster returns the data to the host itself,
as one CHI SnpRespData flit on its own data channel, with the snoop's
``txn_id`` as TxnID, its ``src_id`` as TgtID and the block's ``NODE_ID`` as
SrcID. Its resp is the largest ``resp`` among the answers of all the snoop's
targets, which the cluster sees on ``acc_snprsp_*``, and PassDirty is set. The
agent that passed the data answers the block with ``pass_dirty`` 1.

When any answer to a host snoop has ``pass_dirty`` 1, the block sends no
response flit for that snoop: the cluster's SnpRespData is the only response
that the host receives. The transaction ends once every target has answered.
The snoop's queue entry and credit are freed as for any other snoop, when the
snoop leaves the queue. When no answer has
``pass_dirty`` 1, the block sends one SnpResp as below, so the host always
receives exactly one response for each snoop. For a snoop sent for an
accelerator request (``host`` 0), ``pass_dirty`` means only that the agent's
dirty data moves inside the cluster, and the completion is sent as usual.

Port rule
~~~~~~~~~

The cluster must apply completions and filtered snoops in the order in which
they are accepted at the pins, and must answer a snoop without waiting for any
of its own requests to complete. The cluster's data requests to the host do
not pass through this block.

Memory port
-----------

The block is an AXI4 master on a 128-bit data bus with 48-bit addresses and
6-bit IDs. It uses only the following signals.

==========================  =====  ============================================
Port                        Dir    Description
==========================  =====  ============================================
``mem_aw*``                 out    valid, id, addr[47:0], len[7:0], size[2:0], burst[1:0]; ready in
``mem_w*``                  out    valid, data[127:0], strb[15:0], last; ready in
``mem_b*``                  in     valid, id, resp[1:0]; ready out
``mem_ar*``                 out    valid, id, addr[47:0], len[7:0], size[2:0], burst[1:0]; ready in
``mem_r*``                  in     valid, id, data[127:0], resp[1:0], last; ready out
==========================  =====  ============================================

The DRAM directory keeps one byte for each line, at byte address
``DIR_BASE + line`` (48-bit sum). The region must hold zeros, which mean no
agent holds the line, before filtering is enabled.

========  ======================================================================
Bits      Meaning
========  ======================================================================
[1:0]     kind: 0 no holder, 1 one sharer, 2 one unique holder, 3 shared by groups
[5:2]     kind 1 or 2: the agent ID. Kind 3: one bit for each group of four
          agents (bit 2 for agents 0 to 3, up to bit 5 for agents 12 to 15)
[6]       0, and a byte with bit 6 set is taken as a parity error
[7]       even parity over bits 6 to 0
========  ======================================================================

A spill is one write: ``awlen`` 0, ``awsize`` 4, ``awburst`` INCR, ``awid`` 0,
the address ``DIR_BASE + line`` with bits 3 to 0 cleared, ``wstrb`` with the
single bit of those address bits set, and the byte on that lane of ``wdata``
(other lanes are don't care). A fill is one read: ``arlen`` 3, ``arsize`` 4,
``arburst`` INCR, the address with bits 5 to 0 cleared, and ``arid`` the
pending-fill entry number (0 to PFT_ENTRIES-1). The byte is taken from beat
bits 5 and 4 of the address, lane bits 3 to 0. Responses may come in any
order. A fill is issued only after every spill that was issued before the
miss that caused it has its write response, so DRAM is never read ahead of an
older update of the same byte.

A read response other than OKAY on the beat that carries the byte, or a byte
with bad parity, is taken as all 16 agents sharing the line, is logged and
poisons the directory (see Errors). A write response other than OKAY is logged
and poisons it too.

Register ring
-------------

=========================  =====  =============================================
Port                       Dir    Description
=========================  =====  =============================================
``ring_in_valid``          in     packet from the previous node
``ring_in_data[47:0]``     in     packet
``ring_out_valid``         out    packet to the next node
``ring_out_data[47:0]``    out    packet
=========================  =====  =============================================

========  ===============  ======================================================
Bits      Field            Meaning
========  ===============  ======================================================
[5:0]     ``hop``          nodes still to pass before the target
[6]       ``write``        1 write, 0 read
[7]       ``response``     1 for a response
[8]       ``error``        response only: the access was not done
[15:9]    ``address``      register word address
[47:16]   ``data``         write data, read data, or the error code
========  ===============  ======================================================

A packet moves one node per ring cycle: every packet that the node does not
take leaves it on the next ``ring_clk`` edge. A request with ``hop`` other than
0 leaves with ``hop`` one less. A response leaves unchanged. A request with
``hop`` 0 is for this node and is taken. The node does one access at a time,
in the ``dir_clk`` domain, and then sends the response in the first cycle in
which no packet arrives. The response keeps ``write`` and ``address`` and
carries the read data (or the write data for a write), with ``hop`` 0.

A request that arrives while the node is still busy, or while the directory is
in reset or running its initialization walk, is answered at once in its own
slot, with ``error`` set and ``data`` 1 (busy) or 2 (directory not ready).
When both apply, the code is 1. A request that arrives within three ring
cycles after ``dir_rst_n`` falls can still be taken, since the reset reaches
the node through a synchronizer, and is then answered with ``error`` set and
``data`` 2 in a later slot. The node stays busy until its clock-crossing
handshake is idle again, so a request that arrives up to two ring cycles after
the node's response can still be answered busy (code 1). A read of an unused
address returns 0. In the ECO revision of B0, 0x11 is
``AGENT_ENABLE`` and no longer an unused address.

Registers
~~~~~~~~~

========  ================  ======  ===========================================
Address   Name              Reset   Fields
========  ================  ======  ===========================================
0x00      ``CTRL``          0       [0] ``enable``: filter with the on-chip and
                                    DRAM directory. [1] ``init``: write 1 to
                                    start the initialization walk, reads 0
0x01      ``STATUS``        0x3     read only. [0] ``broadcast``, [1]
                                    ``init_busy``, [2] ``init_done``, [3]
                                    ``poisoned``
0x02      ``DIR_BASE_LO``   0       DRAM directory base, bits 31 to 6 (bits 5
                                    to 0 read 0)
0x03      ``DIR_BASE_HI``   0       base bits 47 to 32 in [15:0]
0x04      ``NODE_ID``       0       [10:0] CHI node ID of the block
0x05      ``ERR_LOG``       0       first error, sticky. [0] ``valid``, [2:1]
                                    type (0 uncorrectable ECC, 1 DRAM parity,
                                    2 AXI read error, 3 AXI write error), [4:3]
                                    bank, [6:5] way. Writing 1 to [0] clears
                                    ``valid`` only. The other fields and
                                    ``ERR_LINE`` keep the last error until the
                                    next one is logged
0x06      ``ERR_LINE_LO``   0       line address of the first error, bits 31
                                    to 0
0x07      ``ERR_LINE_HI``   0       line address bits 39 to 32 in [7:0]
0x08+b    ``ECC_CE[b]``     0       corrected errors of bank b, 16 bits,
                                    saturating; a write clears it
0x0C+b    ``ECC_UE[b]``     0       uncorrectable ECC errors of bank b, as
                                    above
0x10      ``INJECT``        0       [0] ``arm``, [1] ``double``, [7:2] first
                                    bit, [13:8] second bit, [15:14] bank. The
                                    next SRAM write of that bank has the first
                                    bit, and with ``double`` the second one
                                    too, inverted; ``arm`` then clears. Reads
                                    back as written
0x11      ``AGENT_ENABLE``  0xFFFF  ECO revision of B0 only. [15:0] one bit
                                    for each agent, 1 if it may be snooped
                                    (see Agent enable)
========  ================  ======  ===========================================

``STATUS.broadcast`` is 1 unless ``CTRL.enable`` is 1, ``init_done`` is 1 and
``poisoned`` is 0. ``poisoned`` is set by an uncorrectable ECC error, by an AXI
write error response to a spill, and by a fill with an AXI read error or a DRAM
byte with bad parity, and cleared by the next initialization walk. The walk writes all four ways of one set of
every bank in each cycle, with no holder, so it takes 256 directory cycles,
and then sets ``init_done``. It runs after every directory reset and when
``CTRL.init`` is written with 1. Writing ``CTRL.init`` with 1 or ``CTRL.enable``
with 0 clears ``init_done``, so filtering can only be enabled again after a new
walk, because entries are not kept up to date in broadcast mode. No port
accepts a transfer while a walk runs: no snoop credit is granted, every ready
is low, and the ring node answers accesses with error code 2, so
``init_busy`` is seen as 1 only through that error. The snoop link may still
become active during a walk. A snoop sent on a credit that was granted before
a commanded walk began waits in the snoop queue and is looked up after the
walk. An injection armed for a bank during a walk flips the chosen bits in all
four words of the first set written, and a double injection that names one
bit twice flips it once.

The line address in ``ERR_LINE`` is that of the request that found the error,
of the filled line for a DRAM parity or AXI read error, and of the spilled
line for an AXI write error. ``bank`` is the line's bank, and ``way`` is the
poisoned way for an ECC error and 0 otherwise. ``NODE_ID`` is reset with the
directory, so software must write it before the host activates the snoop
channel. A response sent before the ring response to a ``NODE_ID`` write may
carry the old or the new value.

Directory function
------------------

States
~~~~~~

For each line the directory keeps a state and a set of agents: I (no agent
holds the line), S (the listed agents may hold shared copies) or U (the one
listed agent may hold the line unique, clean or dirty). The set is always a
superset of the agents that hold the line. It is exact while the entry is on
chip and becomes a superset after a round trip through DRAM.

Requests
~~~~~~~~

Each request is handled as one transaction on its line, in this way. The
entry is the line's state and set before the transaction, and ``a`` is the
requesting agent.

=============  ===============================================  ====================
Request        Snoop sent                                       State after
=============  ===============================================  ====================
ReadShared     SnpShared to the owner, if U with an owner       S, set plus ``a``
               other than ``a``
ReadUnique     SnpUnique to the set less ``a``, if not empty    U, ``a``
CleanUnique    as ReadUnique                                    U, ``a``
Evict          none                                             set less ``a``
WriteBack      none                                             set less ``a``
reserved       none                                             unchanged
=============  ===============================================  ====================

An agent that answers a snoop with I leaves the set. A set that becomes empty
gives state I. The completion is sent after every snooped agent has answered.

Host snoops
~~~~~~~~~~~

A host snoop of a line whose set is empty is answered at once with resp I. A
host snoop of a line with holders sends one filtered snoop to the whole set,
with the host's opcode, and is answered after every target has answered.
``resp`` is the largest ``resp`` among the answers, as numbers. If any answer
has ``pass_dirty`` 1, the block sends no response (see Dirty data on a host
snoop). After an invalidating snoop the state is
I. After a sharing snoop agents that answered I leave the set and a U state
becomes S.

Broadcast mode
~~~~~~~~~~~~~~

While ``STATUS.broadcast`` is 1 the directory neither reads nor writes its
SRAMs or DRAM and takes every line as shared by all 16 agents. Spills and
fills that were already queued when broadcast mode began are still carried out
on the memory port, and no new one is made. A host snoop
goes to all 16 agents. ReadShared sends SnpShared, and ReadUnique and
CleanUnique send SnpUnique, to the other 15 agents. Evict and WriteBack are
completed without a snoop. Completions carry ``broadcast``. Lines are still
serialized as below.

Agent enable
~~~~~~~~~~~~

This section and the register ``AGENT_ENABLE`` hold for the ECO revision of B0
only. In A0 and B0 as released every agent may be snooped.

A cluster can be built with fewer than 16 agents, and an agent can be powered
down. An absent agent never answers a snoop, so ``AGENT_ENABLE`` names the
agents that may be snooped. The enable is applied to the targets of each
snoop as it is formed, and nowhere else:

- A host snoop is sent to the entry's set ANDed with ``AGENT_ENABLE``. When
  that is empty, the host snoop is answered at once with resp I, as for a line
  with no holder.
- The snoops of ReadShared, ReadUnique and CleanUnique go to the agents of the
  table above ANDed with ``AGENT_ENABLE``. When that is empty, the request is
  completed without a snoop.
- In broadcast mode a host snoop goes to every enabled agent, and ReadShared,
  ReadUnique and CleanUnique snoop every enabled agent other than the
  requester.

The enable has no effect on lookups, spills or fills. Entries are written as
if every agent of the table had been snooped: after an invalidating host
snoop the state is I, after a sharing host snoop a U becomes S, ReadUnique and
CleanUnique leave only the requester, and an agent that was not snooped stays
in the set otherwise, since it gave no answer. A request from an agent whose
bit is 0 is served as from any other agent, though the rule below does not
allow one.

A write of ``AGENT_ENABLE`` takes effect between the arrival of its request
packet and its response: a snoop formed in that time may use either value, and
every snoop, completion without a snoop and resp I sent at once that is formed
after the response uses the new value. The response is sent only after every
transaction that held a tracker entry when the write took effect has ended,
so every filtered snoop formed with the old value has been sent and answered.
It can therefore wait as long as a filtered snoop, a completion or a host
response waits at the pins. The node is busy until then.

Software clears an agent's bit only after the agent has written back and
evicted every line that it holds and while it has no request outstanding, and
sets it only while the agent holds no line. A disabled agent presents no
request until its bit is set again. Software powers an agent down only after
the response to the write that cleared its bit, and powers it up before the
write that sets it. Under this rule a disabled
agent holds no line, so each entry stays a superset of the holders. When this
rule is broken, every transaction still ends, but coherence is
lost for the lines that a disabled agent holds: it is not snooped, so it can
keep a copy after another agent is granted the line unique or after a host
snoop has been answered, and dirty data that it holds is not returned. A
request that a disabled agent has outstanding is completed on its port as
usual, and the cluster must accept that completion. A snoop that was sent to
an agent must be answered whatever its bit is now. If an agent is powered down
before that response, a snoop already sent to it and the write's response wait
for ever, and only a directory reset recovers.

A directory reset returns ``AGENT_ENABLE`` to its reset value, and the
directory then serves in broadcast mode, which snoops every enabled agent. By
integration rule, as for ``NODE_ID``, software writes ``AGENT_ENABLE`` after
the initialization walk and before the host activates the snoop channel and
the cluster presents a request, so that no snoop reaches an absent agent.

In functional operation, with ``AGENT_ENABLE`` at its reset value and no
access to address 0x11, the ECO revision is cycle for cycle the released B0 at
every pin. A read of 0x11 returns the register where the released revisions
return 0 for an unused address, and a write of 0x11 is answered as above where
they answer at once.

Ordering
~~~~~~~~

Transactions on one line never overlap. A transaction ends when its completion
or host response has been accepted at the pin and every agent that it snooped
has answered. The next transaction on the line sends nothing, no snoop,
completion or response, before then.

Requests of one port are ordered as they were accepted at that port. Between
ports the order of two requests to one line is free, except that a request
accepted after another request's completion or response was accepted at the
pin comes after it. Inside the block, requests that enter the directory in the
same cycle are ordered host snoop, then ``acc0``, then ``acc1``, so with empty
snoop queue and skid buffers, requests presented in the same cycle take that
order. Between lines the order of transactions, snoops, completions and
responses is free.

Every accepted request and host snoop is answered as long as the agents answer
their snoops and the outputs are accepted, whatever other traffic the ports
carry. Contention for the lines of one set delays a fill's install only until a
tracker entry of its bank frees.

When two agents race for one line, the one ordered first is completed first,
and the second one's snoops then reach it after its completion (for example
ReadUnique from agents 3 and 7 in one cycle on ports 0 and 1: agent 3 is
granted U, then agent 3 is sent SnpUnique and agent 7 is granted U). A host
snoop that meets a pending request is likewise either wholly before or wholly
after it.

Errors
~~~~~~

An SRAM word with a single-bit error is corrected and written back, and the
request carries on unchanged; ``ECC_CE`` of the bank counts it. A word with a
double-bit error counts in ``ECC_UE``, is logged in ``ERR_LOG`` if it is empty,
sets ``STATUS.poisoned`` and so broadcast mode, and the request that met it is
served in broadcast mode. Software recovers by flushing the cluster, running
the initialization walk and enabling the directory again.

An AXI write error response to a spill means that the line's DRAM byte may
still show fewer holders than the agents that hold the line. It is handled as
an uncorrectable directory error, though not counted in ``ECC_UE``: it is logged in ``ERR_LOG`` if that is empty
(type 3), and it sets ``STATUS.poisoned``, and so broadcast mode, in the cycle
in which the response is accepted, before the spill counts as answered for the
spill fence. Every fill that passes the fence after it is therefore served in
broadcast mode and is taken as all 16 agents.

A DRAM byte with bad parity, or a fill with an AXI read error response, means
that the line's holders are unknown: one agent may hold the line unique and
dirty. It is handled as a spill write error is: it is logged in ``ERR_LOG`` if
that is empty (type 1 or 2, with the filled line), and it sets
``STATUS.poisoned``, and so broadcast mode, before the filled entry is used.
The request that was waiting for the fill, and every later request, is then
served in broadcast mode, so that a unique holder is snooped. The entry is
installed as all 16 agents in state S, as broadcast mode leaves entries
unused until the next initialization walk.

Resets
------

While ``dir_rst_n`` is low the block drives every valid, ready, credit and link
request or acknowledge output of the ``dir_clk`` domain low, and accepts
nothing. Directory reset loses every transaction in flight, every credit, the
snoop queue and every register. By integration rule the host link, the cluster
ports and the memory controller are reset by ``dir_rst_n`` together with the
block, so that neither side keeps credits, outstanding requests or AXI
transactions. After the reset the directory runs its initialization walk (256
cycles), during which no port accepts, and then serves requests in broadcast
mode with ``CTRL.enable`` 0 and ``init_done`` 1. A request presented in the
first cycle after the reset ends is accepted when the walk ends. The agents
keep their lines across a directory reset, so software enables filtering only
with the cluster's caches empty.

While ``ring_rst_n`` is low the ring node drives ``ring_out_valid`` low and
drops any packet. Ring reset alone does not touch the registers or the
directory. A register write that was being carried out when the ring reset
came may or may not take effect. After the ring reset the node forwards and
takes packets from the first ring cycle.

While ``dir_rst_n`` alone is low, the ring node keeps forwarding packets and
answers every request for itself with ``error`` and ``data`` 2. An access that
was in progress when the directory reset came is answered the same way.

Performance
-----------

Each bank makes at most one SRAM access, a lookup or a write, a cycle. A
lookup that changes the entry also needs a write, so updating traffic gives at
most half a lookup per bank per cycle.

Bank-spread traffic is defined as follows: both accelerator ports present a
new request in every cycle, port 0 in cycle ``c`` to bank ``c mod 4`` and port
1 to bank ``(c + 2) mod 4``; every request is a ReadShared or an Evict that
changes the entry of a line held on chip; no two requests in flight share a
line; and every output is always ready. The bank of a line is ``line[1:0]`` and
its set ``line[9:2]``. On this traffic the block sustains two lookups a cycle,
measured as requests accepted over at least 2,000 cycles after a warm-up of
200 cycles.

The snoop-hit latency is counted in ``dir_clk`` edges, from the edge that
samples ``host_rxsnpflitv`` high to the first edge that samples
``acc_snp_valid`` high, for a snoop that finds its line on chip with holders,
in an otherwise idle block whose snoop queue is empty. It is 6 and must not
exceed 7.
