diff -ruN a/tb/sdir_ref_pkg.sv b/tb/sdir_ref_pkg.sv
--- a/tb/sdir_ref_pkg.sv
+++ b/tb/sdir_ref_pkg.sv
@@ -164,6 +164,11 @@
     logic [7:0] dram[addr_t];
     addr_t base = '0;
 
+    // agents certainly (low) and possibly (high) enabled while a write of
+    // AGENT_ENABLE settles
+    agents_t enabled_low = ALL_AGENTS;
+    agents_t enabled_high = ALL_AGENTS;
+
     function void clear_entries();
       entries.delete();
     endfunction
@@ -244,6 +249,8 @@
         must = '0;
         may = ALL_AGENTS;
       end
+      must &= enabled_low;
+      may &= enabled_high;
     endfunction
 
     function void host_bounds(line_t line, bit broadcast, output agents_t must, output agents_t may);
@@ -254,6 +261,8 @@
         must = '0;
         may = ALL_AGENTS;
       end
+      must &= enabled_low;
+      may &= enabled_high;
     endfunction
 
     function void apply_request(line_t line, logic [3:0] opcode, logic [3:0] agent, agents_t answered_invalid);
@@ -283,12 +292,14 @@
       entries[line] = entry;
     endfunction
 
+    // A disabled agent that a sharing snoop did not reach may stay in the set.
     function void apply_host(line_t line, logic [4:0] opcode, bit snooped, agents_t targets, agents_t answered_invalid);
       entry_t entry = get(line);
+      agents_t unreached = entry.high & ~enabled_low;
       entry.owned = 1'b0;
-      if (snooped && snoop_is_sharing(opcode)) begin
-        entry.low = targets & ~answered_invalid;
-        entry.high = entry.low;
+      if (snoop_is_sharing(opcode)) begin
+        entry.low = snooped ? targets & ~answered_invalid : '0;
+        entry.high = entry.low | unreached;
       end else begin
         entry.low = '0;
         entry.high = '0;
diff -ruN a/tb/sdir_tb.sv b/tb/sdir_tb.sv
--- a/tb/sdir_tb.sv
+++ b/tb/sdir_tb.sv
@@ -171,6 +171,26 @@
   int write_latency_max = 20;
   bit read_hold = 1'b0;
   bit read_reorder = 1'b1;
+  bit snp_ready_hold = 1'b0;
+  bit requests_gated = 1'b0;
+  bit link_gated = 1'b0;
+
+  // agent enable
+  // Until every transaction accepted before a write's response has ended, a
+  // snoop may have been formed with either value, so the checks take the
+  // agents in either value as possibly enabled and those in both as certainly
+  // enabled.
+  localparam logic [6:0] AGENT_ENABLE_ADDRESS = 7'h11;
+  agents_t enable_now = ALL_AGENTS;
+  agents_t enable_low = ALL_AGENTS;
+  agents_t enable_high = ALL_AGENTS;
+  bit enable_settling = 1'b0;
+  int enable_settle_txn = 0;
+
+  // agents that neither request nor hold lines, and those powered down
+  agents_t agents_off = '0;
+  agents_t agents_absent = '0;
+  longint ring_response_dir_edge = 0;
 
   // edge counters
   longint dir_edge = 0;
@@ -625,6 +645,13 @@
       probe_armed = 1'b0;
     end
     if (snoop.targets == '0) fail($sformatf("filtered snoop of line %010h with no target", line));
+    if ((snoop.targets & ~enable_high) != '0)
+      fail($sformatf("filtered snoop of line %010h names agents %04h, which AGENT_ENABLE %04h disables", line,
+                     snoop.targets & ~enable_high, enable_now));
+    if ((snoop.targets & agents_absent) != '0) begin
+      fail($sformatf("filtered snoop of line %010h names absent agents %04h", line, snoop.targets & agents_absent));
+      $error("filtered snoop of line %010h names absent agents %04h, which never answer", line, snoop.targets & agents_absent);
+    end
     if (pending_on_line(line) == 0) begin
       fail($sformatf("filtered snoop of line %010h with no transaction on it", line));
       return;
@@ -679,7 +706,7 @@
     if (!line_active.exists(line)) return;
     line_active[line].holders = holders_of(line);
     for (int agent = 0; agent < AGENTS; agent++) begin
-      if (snoop.targets[agent]) begin
+      if (snoop.targets[agent] && !agents_absent[agent]) begin
         logic [2:0] state = cache_state(line, agent);
         pending_response_t pending;
         snoop_response_t response;
@@ -1188,6 +1215,34 @@
     mem_rvalid <= 1'b0;
   endfunction
 
+  // agent enable bounds
+
+  function automatic void enable_bounds(agents_t low, agents_t high);
+    enable_low = low;
+    enable_high = high;
+    model.enabled_low = low;
+    model.enabled_high = high;
+  endfunction
+
+  function automatic void enable_settle_step();
+    int oldest;
+    if (!enable_settling || enable_settle_txn < 0) return;
+    if (txns.first(oldest) && oldest < enable_settle_txn) return;
+    enable_settling = 1'b0;
+    enable_bounds(enable_now, enable_now);
+  endfunction
+
+  function automatic void enable_write_begin(agents_t value);
+    enable_bounds(enable_low & value, enable_high | value);
+    enable_settling = 1'b1;
+    enable_settle_txn = -1;
+  endfunction
+
+  function automatic void enable_write_end(agents_t value);
+    enable_now = value;
+    enable_settle_txn = next_txn;
+  endfunction
+
   // directory clock domain
 
   bit snp_hold = 1'b0;
@@ -1241,6 +1296,9 @@
     workload_on = 1'b0;
     probe_armed = 1'b0;
     node_id = '0;
+    enable_now = ALL_AGENTS;
+    enable_settling = 1'b0;
+    enable_bounds(ALL_AGENTS, ALL_AGENTS);
     memory_reset();
     acc0_req_valid <= 1'b0;
     acc1_req_valid <= 1'b0;
@@ -1284,7 +1342,7 @@
   function automatic void host_drive();
     host_rxsnpflitv <= 1'b0;
     host_rxsnpflit <= noise(SNP_FLIT_BITS);
-    if (rx_want_active) begin
+    if (rx_want_active && !link_gated) begin
       host_rxlinkactivereq <= 1'b1;
       rx_req_low_edges = 0;
     end else begin
@@ -1391,10 +1449,10 @@
       if (!request_busy[port]) begin
         request_t request;
         bit have = 1'b0;
-        if (port_q[port].size() > 0 && !chance(request_gap)) begin
+        if (port_q[port].size() > 0 && !requests_gated && !chance(request_gap)) begin
           request = port_q[port].pop_front();
           have = 1'b1;
-        end else if (workload_on) begin
+        end else if (workload_on && !requests_gated) begin
           have = workload_request(port, request);
         end
         if (have) begin
@@ -1444,12 +1502,13 @@
       if (dir_high_edges >= 3) check_known_outputs();
       host_link_sample();
       outputs_step();
+      enable_settle_step();
       bound_step();
       memory_step();
       requests_step();
       answers_step();
       host_drive();
-      acc_snp_ready <= !chance(snp_ready_stall);
+      acc_snp_ready <= !snp_ready_hold && !chance(snp_ready_stall);
       acc0_cmp_ready <= !completion_hold[0] && !chance(completion_ready_stall);
       acc1_cmp_ready <= !completion_hold[1] && !chance(completion_ready_stall);
     end
@@ -1523,6 +1582,7 @@
         if (!out.error && sent.write && out.data != sent.data)
           fail($sformatf("ring write response carries %08h, written %08h", out.data, sent.data));
         ring_results.push_back('{out, ring_edge});
+        ring_response_dir_edge = dir_edge;
         ring_access_open = 1'b0;
       end
     end
@@ -1716,7 +1776,7 @@
     int agent = pick(0, AGENTS - 1);
     logic [3:0] opcode;
     for (int tries = 0; tries < AGENTS; tries++) begin
-      if (agent_free(line, agent)) begin
+      if (agent_free(line, agent) && !agents_off[agent]) begin
         opcode = choose_opcode(line, agent);
         if (!reserved_allowed && opcode_reserved(opcode)) opcode = REQ_READ_SHARED;
         queue_request(pick(0, 1), opcode, agent, line);
@@ -2500,7 +2560,7 @@
       reg_expect(REG_ECC_UE0 + 7'(bank), 32'hffff_ffff, 32'h0, "ECC_UE reset value");
     end
     reg_expect(REG_INJECT, 32'hffff_ffff, 32'h0, "INJECT reset value");
-    reg_expect(7'h11, 32'hffff_ffff, 32'h0, "unused address");
+    reg_expect(7'h12, 32'hffff_ffff, 32'h0, "unused address");
     reg_expect(7'h7f, 32'hffff_ffff, 32'h0, "unused address");
 
     // field widths
@@ -3697,6 +3757,622 @@
     response_delay_max = 0;
   endtask
 
+  // agent enable
+
+  // One process runs the background traffic of the agent-enable cases, since
+  // the simulator expands random_traffic in full at every call.
+  int traffic_cycles = 0;
+  int traffic_request_percent = 0;
+  int traffic_snoop_percent = 0;
+
+  initial forever begin
+    wait (traffic_cycles > 0);
+    random_traffic(traffic_cycles, traffic_request_percent, traffic_snoop_percent);
+    traffic_cycles = 0;
+  end
+
+  task automatic traffic(int cycles, int request_percent, int snoop_percent);
+    traffic_request_percent = request_percent;
+    traffic_snoop_percent = snoop_percent;
+    traffic_cycles = cycles;
+    wait (traffic_cycles == 0);
+  endtask
+
+  task automatic enable_write(agents_t value, logic [15:0] upper = '0);
+    enable_write_begin(value);
+    reg_write(AGENT_ENABLE_ADDRESS, {upper, value});
+    enable_write_end(value);
+  endtask
+
+  function automatic bit agent_outstanding(int agent);
+    foreach (agent_busy[key]) if (key[3:0] == 4'(agent)) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic wait_agent_idle(int agent);
+    for (int waited = 0; waited < 20000 && agent_outstanding(agent); waited++) dir_wait(1);
+    if (agent_outstanding(agent)) fail($sformatf("agent %0d still has a request outstanding", agent));
+  endtask
+
+  // The agent writes back or evicts every line that it holds and waits for
+  // their completions, so that its bit may be cleared.
+  task automatic agent_leave(int agent);
+    logic [43:0] keys[$];
+    agents_off[agent] = 1'b1;
+    wait_agent_idle(agent);
+    foreach (cache[key]) if (key[3:0] == 4'(agent)) keys.push_back(key);
+    foreach (keys[index]) begin
+      if (!cache.exists(keys[index])) continue;
+      queue_request(pick(0, 1), cache[keys[index]] inside {CACHE_UD, CACHE_SD} ? REQ_WRITE_BACK : REQ_EVICT, agent,
+                    keys[index][43:4]);
+    end
+    wait_agent_idle(agent);
+    foreach (cache[key]) if (key[3:0] == 4'(agent)) fail($sformatf("agent %0d still holds line %010h after leaving", agent, key[43:4]));
+  endtask
+
+  // powered down only after the response to the write that clears its bit
+  task automatic agent_disable(int agent);
+    agent_leave(agent);
+    enable_write(enable_now & ~(agents_t'(1) << agent));
+    agents_absent[agent] = 1'b1;
+  endtask
+
+  task automatic agent_restore(int agent);
+    agents_absent[agent] = 1'b0;
+    enable_write(enable_now | (agents_t'(1) << agent));
+    agents_off[agent] = 1'b0;
+  endtask
+
+  // quiet ports, empty cluster, filtering on
+  task automatic enable_start();
+    reserved_bits_percent = 0;
+    request_gap = 0;
+    response_delay_max = 0;
+    response_shuffle = 1'b0;
+    snp_ready_stall = 0;
+    completion_ready_stall = 0;
+    rsp_credit_limit = 15;
+    rsp_credit_stall = 0;
+    snoop_send_stall = 0;
+    aw_stall = 0;
+    w_stall = 0;
+    ar_stall = 0;
+    r_gap = 0;
+    b_gap = 0;
+    read_latency_min = 8;
+    read_latency_max = 30;
+    write_latency_min = 4;
+    write_latency_max = 20;
+    answer_hold = 1'b0;
+    answer_hold_agents = '0;
+    read_hold = 1'b0;
+    recover_directory();
+  endtask
+
+  // fill the set of the lines until every one of them has spilled
+  task automatic spill_all(line_t lines[$], int tag_base, int agent);
+    int bank = int'(lines[0][1:0]);
+    int set = int'(lines[0][9:2]);
+    int spills_before = spill_lines.size();
+    int left = lines.size();
+    for (int tag = 0; tag < 16 && left > 0; tag++) begin
+      queue_request(tag % 2, REQ_READ_SHARED, agent, make_line(bank, set, tag_base + tag));
+      wait_quiet();
+      wait_memory_idle();
+      left = 0;
+      foreach (lines[index]) begin
+        bit gone = 1'b0;
+        for (int spilled = spills_before; spilled < spill_lines.size(); spilled++) if (spill_lines[spilled] == lines[index]) gone = 1'b1;
+        if (!gone) left++;
+      end
+    end
+    if (left > 0) fail($sformatf("%0d lines of set %0d in bank %0d never left the chip", left, set, bank));
+  endtask
+
+  // one request and the filtered snoop that it must cause, if any
+  task automatic request_expecting(string what, int port, logic [3:0] opcode, int agent, line_t line, agents_t targets);
+    int start = seen.size();
+    int snooped;
+    int completed;
+    queue_request(port, opcode, agent, line);
+    wait_quiet();
+    snooped = find_seen(SEEN_SNOOP, line, start);
+    completed = find_seen(SEEN_COMPLETION, line, start, agent);
+    if (targets == '0 && snooped >= 0)
+      fail($sformatf("%s: opcode %0d of agent %0d on line %010h snooped %04h, expected no snoop", what, opcode, agent, line, seen[snooped].targets));
+    else if (targets != '0 && snooped < 0)
+      fail($sformatf("%s: opcode %0d of agent %0d on line %010h sent no snoop, expected targets %04h", what, opcode, agent, line, targets));
+    else if (snooped >= 0 && seen[snooped].targets != targets)
+      fail($sformatf("%s: opcode %0d of agent %0d on line %010h snooped %04h, expected %04h", what, opcode, agent, line,
+                     seen[snooped].targets, targets));
+    if (completed < 0) fail($sformatf("%s: no completion for agent %0d on line %010h", what, agent, line));
+    else if (seen[completed].state != expected_grant(opcode))
+      fail($sformatf("%s: agent %0d granted %0d on line %010h", what, agent, seen[completed].state, line));
+  endtask
+
+  // one host snoop answered with resp I and no filtered snoop
+  task automatic snoop_unsent(string what, logic [4:0] opcode, line_t line, output int latency);
+    int start = seen.size();
+    int sent;
+    int snooped;
+    int responded;
+    queue_snoop(opcode, line);
+    wait_quiet();
+    sent = find_seen(SEEN_HOST_SNOOP, line, start);
+    snooped = find_seen(SEEN_SNOOP, line, start);
+    responded = find_seen(SEEN_RESPONSE, line, start);
+    latency = -1;
+    if (snooped >= 0) fail($sformatf("%s: host snoop of line %010h sent to %04h, expected no filtered snoop", what, line, seen[snooped].targets));
+    if (sent < 0 || responded < 0) begin
+      fail($sformatf("%s: host snoop of line %010h got no response", what, line));
+    end else begin
+      if (seen[responded].state != RESP_I) fail($sformatf("%s: host snoop of line %010h answered resp %0d, expected I", what, line, seen[responded].state));
+      latency = int'(seen[responded].edge_seen - seen[sent].edge_seen);
+    end
+  endtask
+
+  // reset value and width
+  task automatic run_enable_register();
+    reg_expect(AGENT_ENABLE_ADDRESS, 32'hffff_ffff, 32'h0000_ffff, "AGENT_ENABLE reset value");
+    enable_write(ALL_AGENTS, 16'hffff);
+    reg_expect(AGENT_ENABLE_ADDRESS, 32'hffff_ffff, 32'h0000_ffff, "AGENT_ENABLE written with all ones");
+    enable_write(16'h5a3c, 16'ha5c3);
+    reg_expect(AGENT_ENABLE_ADDRESS, 32'hffff_ffff, 32'h0000_5a3c, "AGENT_ENABLE bits");
+    enable_write(16'h0000, 16'hffff);
+    reg_expect(AGENT_ENABLE_ADDRESS, 32'hffff_ffff, 32'h0000_0000, "AGENT_ENABLE all clear");
+    enable_write(ALL_AGENTS);
+    reg_expect(AGENT_ENABLE_ADDRESS, 32'hffff_ffff, 32'h0000_ffff, "AGENT_ENABLE all set again");
+    reg_expect(7'h12, 32'hffff_ffff, 32'h0, "unused address beside AGENT_ENABLE");
+  endtask
+
+  // Three lines are shared by the agent's group and the next one, and spilled,
+  // so that each comes back with both groups in its set, the agent included.
+  task automatic enable_targets_filter(int agent);
+    int mate = 4 * (agent / 4) + (agent + 1) % 4;
+    int other = (agent + 4) % 16;
+    int reader = (agent + 8) % 16;
+    int filler = (agent + 12) % 16;
+    agents_t disabled = agents_t'(1) << agent;
+    agents_t widened = group_expand((agents_t'(1) << mate) | (agents_t'(1) << other));
+    line_t lines[$];
+    string what = $sformatf("agent %0d disabled", agent);
+    for (int tag = 0; tag < 3; tag++) begin
+      lines.push_back(make_line(agent % 4, 100 + agent, 3400 + tag));
+      queue_request(0, REQ_READ_SHARED, mate, lines[tag]);
+      queue_request(1, REQ_READ_SHARED, other, lines[tag]);
+    end
+    wait_quiet();
+    spill_all(lines, 3410, filler);
+
+    // leaves under traffic
+    fork
+      traffic(400, 50, 20);
+      begin
+        dir_wait(40);
+        agent_disable(agent);
+      end
+    join
+    wait_quiet();
+
+    seen_start();
+    snoop_expecting(what, SNP_SHARED, lines[0], widened & ~disabled);
+    request_expecting(what, 0, REQ_READ_UNIQUE, reader, lines[1], widened & ~disabled);
+    request_expecting(what, 1, REQ_CLEAN_UNIQUE, mate, lines[2], widened & ~disabled & ~(agents_t'(1) << mate));
+    keep_seen = 1'b0;
+    traffic(300, 50, 20);
+    wait_quiet();
+    agent_restore(agent);
+  endtask
+
+  task automatic enable_targets_broadcast(int agent);
+    int requester = (agent + 1) % 16;
+    int other = (agent + 5) % 16;
+    line_t line = make_line(agent % 4, 130 + agent, 3420);
+    line_t unique_line = make_line((agent + 1) % 4, 130 + agent, 3421);
+    agents_t enabled = ALL_AGENTS & ~(agents_t'(1) << agent);
+    string what = $sformatf("broadcast, agent %0d disabled", agent);
+    fork
+      traffic(300, 50, 20);
+      begin
+        dir_wait(30);
+        agent_disable(agent);
+      end
+    join
+    wait_quiet();
+
+    seen_start();
+    snoop_expecting(what, SNP_SHARED, line, enabled);
+    request_expecting(what, 0, REQ_READ_SHARED, requester, line, enabled & ~(agents_t'(1) << requester));
+    request_expecting(what, 1, REQ_CLEAN_UNIQUE, requester, line, enabled & ~(agents_t'(1) << requester));
+    request_expecting(what, 0, REQ_READ_UNIQUE, other, unique_line, enabled & ~(agents_t'(1) << other));
+    snoop_expecting(what, SNP_UNIQUE, unique_line, enabled);
+    keep_seen = 1'b0;
+    agent_restore(agent);
+  endtask
+
+  // each agent disabled in turn
+  task automatic run_enable_targets();
+    enable_start();
+    build_pool(4, 3, 6, 4, 3500);
+    for (int agent = 0; agent < AGENTS; agent++) enable_targets_filter(agent);
+
+    wait_quiet();
+    reg_write(REG_CTRL, 32'h0);
+    mode = MODE_BROADCAST;
+    reg_expect(REG_STATUS, 32'hf, 32'h1, "broadcast for the agent-enable cases");
+    wait_memory_idle();
+    expect_no_memory = 1'b1;
+    for (int agent = 0; agent < AGENTS; agent++) enable_targets_broadcast(agent);
+    recover_directory();
+  endtask
+
+  // every agent of the set disabled
+  // Agents 4 and 5 share the lines, which spill and come back as agents 4 to 7.
+  // Evicts leave agents 6 and 7 alone in the sets (agent 5 keeps the third line).
+  task automatic run_enable_empty();
+    line_t lines[$];
+    line_t empty_line = make_line(1, 181, 3603);
+    int reference;
+    int latency;
+    int fills_before;
+    enable_start();
+    for (int tag = 0; tag < 3; tag++) begin
+      lines.push_back(make_line(1, 180, 3600 + tag));
+      queue_request(0, REQ_READ_SHARED, 4, lines[tag]);
+      queue_request(1, REQ_READ_SHARED, 5, lines[tag]);
+    end
+    wait_quiet();
+    spill_all(lines, 3610, 1);
+    foreach (lines[index]) queue_request(index % 2, REQ_EVICT, 4, lines[index]);
+    wait_quiet();
+    queue_request(0, REQ_EVICT, 5, lines[0]);
+    queue_request(1, REQ_EVICT, 5, lines[1]);
+    wait_quiet();
+
+    // a line on chip with no holder
+    shared_line(empty_line, 4);
+    queue_request(1, REQ_EVICT, 4, empty_line);
+    wait_quiet();
+    seen_start();
+    snoop_unsent("line with no holder", SNP_SHARED, empty_line, reference);
+
+    agent_disable(6);
+    agent_disable(7);
+    fills_before = fills_seen;
+    snoop_unsent("holders disabled", SNP_SHARED, lines[0], latency);
+    if (fills_seen != fills_before) fail("holders disabled: host snoop of a line on chip read DRAM");
+    if (latency > reference)
+      fail($sformatf("holders disabled: host snoop answered after %0d cycles, %0d for a line with no holder", latency, reference));
+    request_expecting("holders disabled", 0, REQ_READ_UNIQUE, 0, lines[1], '0);
+    request_expecting("holders disabled", 1, REQ_CLEAN_UNIQUE, 5, lines[2], '0);
+    keep_seen = 1'b0;
+    agent_restore(6);
+    agent_restore(7);
+
+    // broadcast with agent 0 alone enabled, then none
+    flush_cluster();
+    reg_write(REG_CTRL, 32'h0);
+    mode = MODE_BROADCAST;
+    wait_memory_idle();
+    expect_no_memory = 1'b1;
+    for (int agent = 1; agent < AGENTS; agent++) agent_leave(agent);
+    enable_write(16'h0001);
+    agents_absent = 16'hfffe;
+    seen_start();
+    snoop_expecting("broadcast, agent 0 alone", SNP_SHARED, make_line(2, 182, 3620), 16'h0001);
+    request_expecting("broadcast, agent 0 alone", 0, REQ_READ_SHARED, 0, make_line(3, 182, 3621), '0);
+    request_expecting("broadcast, agent 0 alone", 1, REQ_CLEAN_UNIQUE, 0, make_line(3, 182, 3621), '0);
+    request_expecting("broadcast, agent 0 alone", 1, REQ_READ_UNIQUE, 0, make_line(0, 182, 3622), '0);
+    agent_leave(0);
+    enable_write(16'h0000);
+    agents_absent = ALL_AGENTS;
+    snoop_unsent("broadcast, every agent disabled", SNP_UNIQUE, make_line(1, 182, 3623), latency);
+    snoop_unsent("broadcast, every agent disabled", SNP_SHARED, make_line(0, 182, 3622), latency);
+    keep_seen = 1'b0;
+    agents_absent = '0;
+    enable_write(ALL_AGENTS);
+    agents_off = '0;
+    recover_directory();
+  endtask
+
+  // Four lines are shared by agents 12 and 13 and spilled, so their snoops name
+  // agents 12 to 15. Agent 14 holds nothing, and its bit is cleared while the
+  // snoops wait behind acc_snp_ready (variant 0), agent 14's answers wait
+  // (variant 1), or the ReadUnique's completion waits (variant 2).
+  task automatic enable_wait_round(int variant);
+    line_t lines[5];
+    agents_t cleared = ALL_AGENTS & ~(agents_t'(1) << 14);
+    string what = $sformatf("enable write behind a held snoop, variant %0d", variant);
+    int busy_before;
+    int answered = -1;
+    int snooped;
+    bit response_found = 1'b0;
+    longint response_edge;
+    for (int index = 0; index < 5; index++) begin
+      line_t spilled[$];
+      lines[index] = index < 4 ? make_line(index, 150 + variant, 3700) : make_line(0, 160 + variant, 3700);
+      queue_request(0, REQ_READ_SHARED, 12, lines[index]);
+      queue_request(1, REQ_READ_SHARED, 13, lines[index]);
+      wait_quiet();
+      spilled.push_back(lines[index]);
+      spill_all(spilled, 3710 + 16 * index, 1);
+    end
+    agent_leave(14);
+
+    // snoops formed with agent 14 enabled
+    seen_start();
+    case (variant)
+      0: snp_ready_hold = 1'b1;
+      1: answer_hold_agents = agents_t'(1) << 14;
+      default: completion_hold[0] = 1'b1;
+    endcase
+    if (variant < 2) for (int index = 0; index < 3; index++) queue_snoop(SNP_SHARED, lines[index]);
+    queue_request(0, REQ_READ_UNIQUE, 0, lines[3]);
+    dir_wait(150);
+    if (variant == 2 && !acc0_cmp_valid) fail($sformatf("%s: ReadUnique of agent 0 not completed", what));
+
+    // the write waits
+    enable_write_begin(cleared);
+    @(negedge ring_clk);
+    ring_results.delete();
+    ring_tx_q.push_back(ring_request(1'b1, AGENT_ENABLE_ADDRESS, {16'h0, cleared}));
+    ring_wait(30);
+    if (!ring_access_open) fail($sformatf("%s: write answered while a transaction formed before it waits at the pins", what));
+    busy_before = ring_busy_answers;
+    ring_tx_q.push_back(ring_request(1'b0, REG_STATUS, '0));
+    ring_wait(4);
+    if (ring_busy_answers != busy_before + 1) fail($sformatf("%s: a read while the write waits was not answered busy", what));
+
+    // formed after the write
+    queue_snoop(SNP_SHARED, lines[4]);
+    dir_wait(80);
+    snp_ready_hold = 1'b0;
+    answer_hold_agents = '0;
+    completion_hold[0] = 1'b0;
+    for (int waited = 0; waited < 400 && ring_access_open; waited++) ring_wait(1);
+    response_edge = ring_response_dir_edge;
+    foreach (ring_results[index])
+      if (ring_results[index].packet.write && !ring_results[index].packet.error) response_found = 1'b1;
+    if (!response_found) fail($sformatf("%s: no response to the write", what));
+    enable_write_end(cleared);
+    agents_absent[14] = 1'b1;
+    wait_quiet();
+
+    for (int index = 0; index < 4; index++) begin
+      int found = find_seen(SEEN_ANSWER, lines[index], 0, 14);
+      if (found > answered) answered = found;
+    end
+    if (answered < 0) fail($sformatf("%s: agent 14 never answered", what));
+    else if (response_found && response_edge <= seen[answered].edge_seen)
+      fail($sformatf("%s: write answered at edge %0d, agent 14 answered at edge %0d", what, response_edge, seen[answered].edge_seen));
+    if (variant == 2) begin
+      int completed = find_seen(SEEN_COMPLETION, lines[3], 0, 0);
+      if (completed >= 0 && response_found && response_edge <= seen[completed].edge_seen)
+        fail($sformatf("%s: write answered at edge %0d, the held completion accepted at edge %0d", what, response_edge,
+                       seen[completed].edge_seen));
+    end
+    snooped = find_seen(SEEN_SNOOP, lines[4]);
+    if (snooped < 0 || seen[snooped].targets != 16'hb000)
+      fail($sformatf("%s: host snoop formed after the write sent to %04h, expected b000", what, snooped < 0 ? 16'h0 : seen[snooped].targets));
+    keep_seen = 1'b0;
+    agent_restore(14);
+  endtask
+
+  // Agent 1's Evict in bank 0 is held on port 0, and agent 2's ReadUnique in
+  // the same bank is held on port 1 after agent 3 has answered. The Evict's
+  // completion is then accepted, which must not end the ReadUnique, so the
+  // write and agent 4's ReadShared of the line both wait for its completion.
+  task automatic enable_wait_plain();
+    line_t plain = make_line(0, 172, 3760);
+    line_t line = make_line(0, 173, 3760);
+    agents_t cleared = ALL_AGENTS & ~(agents_t'(1) << 14);
+    string what = "enable write behind a held completion";
+    int completed;
+    int snooped;
+    bit response_found = 1'b0;
+    longint response_edge;
+    shared_line(plain, 1);
+    shared_line(line, 3);
+    agent_leave(14);
+    seen_start();
+    completion_hold[0] = 1'b1;
+    completion_hold[1] = 1'b1;
+    queue_request(0, REQ_EVICT, 1, plain);
+    dir_wait(20);
+    queue_request(1, REQ_READ_UNIQUE, 2, line);
+    dir_wait(60);
+    if (!acc0_cmp_valid || !acc1_cmp_valid) fail($sformatf("%s: completions not both waiting", what));
+    completion_hold[0] = 1'b0;
+    dir_wait(20);
+    queue_request(0, REQ_READ_SHARED, 4, line);
+
+    enable_write_begin(cleared);
+    @(negedge ring_clk);
+    ring_results.delete();
+    ring_tx_q.push_back(ring_request(1'b1, AGENT_ENABLE_ADDRESS, {16'h0, cleared}));
+    ring_wait(30);
+    if (!ring_access_open) fail($sformatf("%s: write answered while the ReadUnique's completion waits at the pins", what));
+    completion_hold[1] = 1'b0;
+    for (int waited = 0; waited < 400 && ring_access_open; waited++) ring_wait(1);
+    response_edge = ring_response_dir_edge;
+    foreach (ring_results[index])
+      if (ring_results[index].packet.write && !ring_results[index].packet.error) response_found = 1'b1;
+    if (!response_found) fail($sformatf("%s: no response to the write", what));
+    enable_write_end(cleared);
+    wait_quiet();
+
+    completed = find_seen(SEEN_COMPLETION, line, 0, 2);
+    snooped = find_seen(SEEN_SNOOP, line, 0);
+    if (snooped >= 0) snooped = find_seen(SEEN_SNOOP, line, snooped + 1);
+    if (completed < 0) begin
+      fail($sformatf("%s: no completion for the ReadUnique of agent 2", what));
+    end else begin
+      if (response_found && response_edge <= seen[completed].edge_seen)
+        fail($sformatf("%s: write answered at edge %0d, the ReadUnique's completion accepted at edge %0d", what, response_edge,
+                       seen[completed].edge_seen));
+      if (snooped < 0 || seen[snooped].edge_seen <= seen[completed].edge_seen)
+        fail($sformatf("%s: ReadShared of agent 4 snooped agent 2 before agent 2's completion was accepted", what));
+    end
+    keep_seen = 1'b0;
+    agent_restore(14);
+  endtask
+
+  task automatic run_enable_write_wait();
+    enable_start();
+    for (int variant = 0; variant < 3; variant++) enable_wait_round(variant);
+    enable_wait_plain();
+  endtask
+
+  // Agents 14 and 15 are absent. After the reset the port models keep the snoop
+  // channel down and present no request until AGENT_ENABLE is written again.
+  task automatic run_enable_reset_dir();
+    logic [31:0] data;
+    bit error;
+    agents_t present = 16'h3fff;
+    enable_start();
+    build_pool(4, 4, 6, 3, 3800);
+    agent_disable(14);
+    agent_disable(15);
+    response_delay_max = 6;
+    traffic(1000, 60, 15);
+
+    fork
+      traffic(500, 60, 15);
+      begin
+        dir_wait(pick(20, 120));
+        #(0.1 + 0.01 * real'(pick(0, 40)));
+        link_gated = 1'b1;
+        requests_gated = 1'b1;
+        dir_rst_n = 1'b0;
+        ring_wait(6);
+        @(negedge dir_clk);
+        dir_rst_n = 1'b1;
+        mode = MODE_BROADCAST;
+        expect_no_memory = 1'b1;
+        ring_wait(2);
+        ring_access(1'b1, AGENT_ENABLE_ADDRESS, {16'h0, present}, data, error);
+        if (!error || data != 32'd2) fail("AGENT_ENABLE write during the walk was not refused as not ready");
+        reg_read_ready(AGENT_ENABLE_ADDRESS, data);
+        if (data != 32'h0000_ffff) fail($sformatf("AGENT_ENABLE reads %08h after the directory reset", data));
+        reg_write(REG_NODE_ID, {21'h0, node_id_program});
+        node_id = node_id_program;
+        enable_write(present);
+        link_gated = 1'b0;
+        requests_gated = 1'b0;
+      end
+    join
+    wait_quiet();
+    reg_expect(REG_STATUS, 32'hf, 32'h5, "broadcast after the directory reset");
+
+    seen_start();
+    snoop_expecting("broadcast after the directory reset", SNP_SHARED, make_line(2, 40, 3850), present);
+    request_expecting("broadcast after the directory reset", 0, REQ_READ_UNIQUE, 3, make_line(3, 40, 3850), present & ~(agents_t'(1) << 3));
+    keep_seen = 1'b0;
+    traffic(1000, 50, 15);
+    wait_quiet();
+
+    flush_cluster();
+    model.clear_dram();
+    setup_filtering();
+    reg_expect(AGENT_ENABLE_ADDRESS, 32'hffff_ffff, {16'h0, present}, "AGENT_ENABLE kept by the walk");
+    traffic(1200, 60, 15);
+    wait_quiet();
+    agent_restore(14);
+    agent_restore(15);
+  endtask
+
+  // Agent 9 holds nothing, and a write that clears its bit is cut by a ring reset,
+  // first with nothing to wait for, then while a snoop that names agent 9 waits
+  // behind acc_snp_ready.
+  task automatic run_enable_reset_ring();
+    agents_t cleared = ALL_AGENTS & ~(agents_t'(1) << 9);
+    line_t held = make_line(2, 190, 3900);
+    line_t spilled[$];
+    logic [31:0] data;
+    enable_start();
+    build_pool(4, 4, 6, 1, 3950);
+    queue_request(0, REQ_READ_SHARED, 8, held);
+    queue_request(1, REQ_READ_SHARED, 10, held);
+    wait_quiet();
+    spilled.push_back(held);
+    spill_all(spilled, 3910, 1);
+    agent_leave(9);
+
+    fork
+      traffic(2500, 60, 15);
+      begin
+        ring_wait(20);
+        enable_write_begin(cleared);
+        @(negedge ring_clk);
+        ring_tx_q.push_back(ring_request(1'b1, AGENT_ENABLE_ADDRESS, {16'h0, cleared}));
+        ring_wait(2);
+        ring_rst_n = 1'b0;
+        ring_wait(4);
+        ring_rst_n = 1'b1;
+        @(negedge ring_clk);
+        ring_results.delete();
+        ring_tx_q.push_back(ring_request(1'b0, AGENT_ENABLE_ADDRESS, '0));
+        ring_wait(80);
+        if (ring_results.size() != 1 || ring_results[0].packet.error
+            || (ring_results[0].packet.data != {16'h0, ALL_AGENTS} && ring_results[0].packet.data != {16'h0, cleared}))
+          fail("AGENT_ENABLE read in the first ring cycle after a ring reset that cut its write");
+        enable_write(cleared);
+        reg_expect(AGENT_ENABLE_ADDRESS, 32'hffff_ffff, {16'h0, cleared}, "AGENT_ENABLE written after the ring reset");
+        enable_write(ALL_AGENTS);
+        reg_expect(AGENT_ENABLE_ADDRESS, 32'hffff_ffff, 32'h0000_ffff, "AGENT_ENABLE set again after the ring reset");
+      end
+    join
+    wait_quiet();
+
+    // cut while it waits
+    snp_ready_hold = 1'b1;
+    queue_snoop(SNP_SHARED, held);
+    dir_wait(100);
+    enable_write_begin(cleared);
+    @(negedge ring_clk);
+    ring_tx_q.push_back(ring_request(1'b1, AGENT_ENABLE_ADDRESS, {16'h0, cleared}));
+    ring_wait(10);
+    if (!ring_access_open) fail("AGENT_ENABLE write answered while a snoop formed before it waits for acc_snp_ready");
+    ring_rst_n = 1'b0;
+    ring_wait(4);
+    ring_rst_n = 1'b1;
+    ring_wait(10);
+    snp_ready_hold = 1'b0;
+    wait_quiet();
+    ring_wait(40);
+    reg_read(AGENT_ENABLE_ADDRESS, data);
+    if (data != {16'h0, ALL_AGENTS} && data != {16'h0, cleared})
+      fail($sformatf("AGENT_ENABLE reads %08h after a ring reset cut its write", data));
+    enable_write(ALL_AGENTS);
+    reg_expect(AGENT_ENABLE_ADDRESS, 32'hffff_ffff, 32'h0000_ffff, "AGENT_ENABLE written after a ring reset cut the waiting write");
+    agents_off[9] = 1'b0;
+    traffic(500, 60, 15);
+    wait_quiet();
+  endtask
+
+  // The agent-enable cases run in a process of their own, so that their code
+  // is compiled apart from the main sequence.
+  int enable_case = -1;
+
+  initial forever begin
+    wait (enable_case >= 0);
+    case (enable_case)
+      0: run_enable_register();
+      1: run_enable_targets();
+      2: run_enable_empty();
+      3: run_enable_write_wait();
+      4: run_enable_reset_dir();
+      5: run_enable_reset_ring();
+      default: ;
+    endcase
+    enable_case = -1;
+  end
+
+  task automatic run_enable_case(int number);
+    enable_case = number;
+    wait (enable_case < 0);
+  endtask
+
   // top sequence
 
   initial begin
@@ -3719,6 +4395,7 @@
       end
     end
     foreach (test_list[test]) if (test_list[test] == "review") watchdog_ns = 120000.0;
+    foreach (test_list[test]) if (test_list[test] inside {"enable_targets", "enable_empty", "enable_write_wait", "enable_reset_dir", "enable_reset_ring"}) watchdog_ns += 100000.0;
     foreach (test_list[test]) if (test_list[test] == "fairness") watchdog_ns += 60000.0;
     if (test_name == "ecc") watchdog_ns = 400000.0;
     foreach (test_list[test]) if (test_list[test] == "clock_stop") dir_clock_running = 1'b0;
@@ -3781,6 +4458,12 @@
       "link": run_link();
       "random": run_random();
       "issue": run_issue();
+      "enable_register": run_enable_case(0);
+      "enable_targets": run_enable_case(1);
+      "enable_empty": run_enable_case(2);
+      "enable_write_wait": run_enable_case(3);
+      "enable_reset_dir": run_enable_case(4);
+      "enable_reset_ring": run_enable_case(5);
       "fairness": run_fairness();
       "clock_stop": run_clock_stop();
       default: fail($sformatf("unknown test %s", test_list[test]));
