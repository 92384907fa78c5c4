Units and internal interfaces
=============================

The block is split into a directory core, which holds the coherence protocol,
and the units around it, which hold the pins, the link protocols, the memory
master and the registers. Every signal below is in the ``dir_clk`` domain,
except where the ring node is named. Streams use valid and ready as at the
pins. Line addresses are 40 bits, agent sets 16 bits, states as the package
``sdir_pkg`` gives them.

Every flip-flop that is reset uses a synchronous reset on its domain's
synchronized reset, because no ASAP7 scan flip-flop has an asynchronous reset.
The two stages of the reset synchronizers and the register handshake
flip-flops that the other domain reads are the exceptions. They take the
synchronized reset asynchronously and get a scan multiplexer in front of D.
Data registers that are written before they are read have no reset. Every valid, ready, credit and
link output at a pin is ANDed with the synchronized reset, which falls as soon
as the pin is asserted. Register groups with a load enable (PFT entries, tracker
entries, bank queue entries, skid buffers, the write-back register and the
ring registers) are clocked through an ``sdir_clock_gate``, whose test enable
is ``scan_en``.

Module list
-----------

=========================  ====================================================
Module                     Contents
=========================  ====================================================
``sdir``                   top: pins, reset synchronizers, unit instances
``sdir_core``              arrival CAM, crossbar and bank queues, four bank
                           pipelines, pending-fill table, tracker, result
                           queues and the completion and snoop output ports
``sdir_arrival``           arrival compare and the choice of one request for
                           each bank
``sdir_bank``              one bank queue and pipeline with its four way
                           wrappers and its spill register
``sdir_pft``               pending-fill table in four bank sections, with its
                           two slot wrappers and the fill request register
``sdir_tracker``           response tracker and busy lines
``sdir_output``            result queues, round-robin and output registers
``sdir_ecc_encode``        SEC-DED encoder, 57 data bits into 64
``sdir_ecc_decode``        SEC-DED syndrome and correction
``sdir_host_link``         CHI link activation, snoop queue, credits, responses
``sdir_skid``              two-entry skid buffer at a valid/ready input pin
``sdir_spill_fill``        spill queue wrappers, spill fence, AXI4 master,
                           DRAM byte packing and unpacking
``sdir_regs``              registers, error log, ECC counters, injection
``sdir_ring_node``         ring transport in the ``ring_clk`` domain
``sdir_sram_256x64``       wrapper of one directory way macro
``sdir_sram_128x64``       wrapper of one spill queue macro
``sdir_sram_32x46``        wrapper of one PFT slot macro
``sdir_clock_gate``        wrapper of the integrated clock gate cell
``sdir_sync``              two-stage synchronizer
``sdir_reset_sync``        reset synchronizer with scan bypass
=========================  ====================================================

Core boundary
-------------

``sdir_core`` has these ports besides ``clk``, ``rst_n`` (the synchronized
reset) and ``scan_en`` (the clock gates' test enable).

Inside the core the pending-fill table and the tracker are divided statically
among the banks. Each bank owns PFT_ENTRIES/4 PFT entries, 16 request slots
and 4 tracker entries. PFT entry numbers, as carried by ``fill_req_entry``,
``fill_rsp_entry`` and the AXI read ID, are local entry x 4 + bank. Tracker
numbers, as carried in the filtered snoop and its responses, are bank x 4 +
local entry. The slots of banks 0 and 1 are in the first slot macro and those
of banks 2 and 3 in the second.

Host snoops, from the snoop queue of ``sdir_host_link``:
``snp_valid``, ``snp_ready``, ``snp_opcode[4:0]``, ``snp_txn_id[11:0]``,
``snp_src_id[10:0]``, ``snp_line[39:0]``. SnpLCrdReturn flits never reach the
core.

Host responses, to ``sdir_host_link``, which adds the opcode and node ID:
``hrsp_valid``, ``hrsp_ready``, ``hrsp_txn_id[11:0]``, ``hrsp_tgt_id[10:0]``,
``hrsp_resp[1:0]``. The response flit's ``pass_dirty`` bit is always 0.

Accelerator requests, from the two request skid buffers:
``req_valid[1:0]``, ``req_ready[1:0]``, ``req0_data[95:0]``, ``req1_data[95:0]``.

Completion and filtered snoop pins, driven by registers inside the core:
``acc0_cmp_*``, ``acc1_cmp_*``, ``acc_snp_*`` as at the block's pins.

Snoop responses, from the response skid buffer: ``srsp_valid``,
``srsp_ready``, ``srsp_data[10:0]``.

Fill requests, one for each missed line, from the PFT's fill request register a
cycle or more after the miss: ``fill_req_valid``, ``fill_req_ready``,
``fill_req_entry[PFT_INDEX_BITS-1:0]``, ``fill_req_line[39:0]``. No request is
offered while any bank holds a victim between its install and its acceptance
on ``spill_ready``.

Fill returns: ``fill_rsp_valid``, ``fill_rsp_ready``,
``fill_rsp_entry[PFT_INDEX_BITS-1:0]``, ``fill_rsp_state[1:0]``,
``fill_rsp_sharers[15:0]``. The state and set are already unpacked, and a DRAM
error arrives as S with all 16 agents. ``fill_rsp_ready`` is high whenever the
core is out of reset.

Spills, one for each victim that differs from DRAM, from the one-entry spill
registers of the banks, lowest bank first and held until taken:
``spill_valid``, ``spill_ready``, ``spill_line[39:0]``, ``spill_state[1:0]``,
``spill_sharers[15:0]``. ``spill_ready`` is high while the spill queue has
room. An install waits only while its bank's spill register is full.

Configuration and status, with ``sdir_regs``: ``cfg_filter`` (1 when
``STATUS.broadcast`` is 0), ``init_start`` (one-cycle pulse), ``init_busy``
(a flop that resets to 1 and is high while the walk runs),
``inject_arm``, ``inject_double``, ``inject_bit0[5:0]``, ``inject_bit1[5:0]``,
``inject_bank[1:0]``, ``inject_done`` (one-cycle pulse when applied),
``ecc_corrected[3:0]`` and ``ecc_uncorrectable[3:0]`` (one-cycle pulses for
each bank), and ``ecc_error_way[1:0]``, ``ecc_error_bank[1:0]``,
``ecc_error_line[39:0]`` for the first of the uncorrectable pulses of a cycle.
The core enters broadcast mode on its own uncorrectable pulse, in the same
cycle, so the request that met the error is already served in broadcast.

Accept enables
--------------

``sdir_host_link``, the three ``sdir_skid`` instances and ``sdir_spill_fill``
each have an ``accept_enable`` input, driven at the top by the inverse of the
core's ``init_busy``. While it is low the host link grants no snoop credits,
the skid buffers hold their input ready low, and the spill and fill engine
holds ``mem_bready`` and ``mem_rready`` low. Because ``init_busy`` resets to 1,
no port accepts a transfer from the end of a directory reset until the walk
ends. The snoop queue itself is not gated, because a CHI receiver cannot refuse a
flit. A snoop sent on a credit that was granted before a walk commanded
through ``CTRL.init`` is therefore still taken, and it is looked up after the
walk.

Spill and fill boundary
-----------------------

``sdir_spill_fill`` takes ``dir_base[47:6]`` from the registers and reports
``fill_error`` and ``spill_error`` pulses with ``error_line[39:0]`` and
``error_type[1:0]`` to ``sdir_regs``. It holds up to 8 fill requests and
lowers ``fill_req_ready`` when they fill the queue. It issues a fill only after
every spill that it accepted before the fill request has its write response,
and never issues a read ID again before the last beat of the earlier burst
with that ID. For a failed spill it reads the line back from the spill macro
and reports it on ``error_line``.

A failed write response also gives a ``spill_failed`` pulse in the cycle in
which it is accepted, combinational from the ``mem_b*`` pins, and
``sdir_regs`` sets ``poisoned`` from it on the same edge that counts the spill
as answered for the fence. ``spill_failed_traced`` marks the failures whose
line will follow with ``spill_error``, which are those that arrive while no
earlier failure is still being read back. Only such a failure takes an empty
``ERR_LOG``, and its bank and line are filled in when ``spill_error`` arrives.
Register accesses wait until then.

``fill_error`` is registered on the edge that writes the failed fill's return
entry, so it is high in the first cycle in which that entry can be offered on
``fill_rsp_*``. ``sdir_regs`` sets ``poisoned`` from it no later than the edge
that makes the PFT entry ready, and so broadcast mode holds before the entry
can be staged for replay.

Register boundary
-----------------

The ring node and the registers exchange one access at a time by a four-phase
handshake. The ring node holds ``access_write``, ``access_address[6:0]`` and
``access_data[31:0]`` steady and raises ``access_request``. The registers see
it through a synchronizer, carry out the access, hold ``access_read_data`` and
``access_error`` steady and raise ``access_acknowledge``. The ring node sees
that through a synchronizer, takes the data and lowers the request, and the
registers then lower the acknowledge. ``directory_ready`` (out of reset and
not walking) reaches the ring node through a synchronizer. These are the three
``sdir_sync`` instances of the block. The access fields and the read data are
not synchronized, because the handshake holds them steady while they are
sampled. ``test_mode`` holds the handshake idle on both sides.
