// Lost stage-1 slots of the workload window, by cause
// Bound into the bench top. A slot is lost when a path has a first-pass header or read
// waiting at its stage-1 offer and stage 1 takes none. A device read that stage 1 left
// in its hold entry (queued) is still first-pass when it replays.
module slot_count;

  // device hold states of device_port
  localparam int DEV_QUEUED = 1;
  localparam int DEV_REPLAY = 2;
  localparam int DEV_RECALL = 4;
  localparam int DEV_WAIT_FREE = 5;

  longint cycles;
  longint host_xfer;
  longint host_low;
  longint host_idle_port;
  longint host_taken;
  longint host_idle;
  longint host_lost;
  longint host_replay_recall;
  longint host_replay_line;
  longint host_replay_free;
  longint host_bank_full;
  longint host_bank_full_reserved;
  longint host_bank_pair;
  longint host_rob;
  longint host_wait_start;
  longint host_wait_end;
  longint host_done;

  longint dev_xfer;
  longint dev_low;
  longint dev_idle_port;
  longint dev_taken;
  longint dev_idle;
  longint dev_lost;
  longint dev_replay_recall;
  longint dev_replay_free;
  longint dev_bank_full;
  longint dev_bank_full_reserved;
  longint dev_wait_start;
  longint dev_wait_end;
  longint dev_done;

  // stage-2 cycles in which a path has an access for the banks and issues none
  longint host_stalls;
  longint host_stall_reserved;
  longint host_stall_behind;
  longint dev_stalls;
  longint dev_stall_reserved;
  longint dev_stall_behind;

  int host_origin;
  int dev_origin;
  bit window_seen;
  bit window_done;

  // Per-bank queue depth of bank_dispatch. The build defines BANK_DISPATCH_DEPTH only
  // where the RTL declares DEPTH, since a path to a missing parameter does not elaborate.
  function automatic int queue_depth();
`ifdef BANK_DISPATCH_DEPTH
    return ackee_dir_tb.dut.u_bank_dispatch.DEPTH;
`else
    return 2;
`endif
  endfunction

  function automatic int host_waiting();
    return int'(ackee_dir_tb.dut.u_host_ingress.edge_valid) + int'(ackee_dir_tb.dut.u_host_ingress.fifo_count);
  endfunction

  function automatic int dev_waiting();
    int count;
    count = int'(ackee_dir_tb.dut.u_device_port.edge_valid);
    for (int i = 0; i < ackee_pkg::DEV_ENTRIES; i++) begin
      if (int'(ackee_dir_tb.dut.u_device_port.state[i]) == DEV_QUEUED)
        count++;
      if (int'(ackee_dir_tb.dut.u_device_port.state[i]) == DEV_REPLAY && dev_origin == DEV_QUEUED)
        count++;
    end
    return count;
  endfunction

  // origin of the header or read in each path's replay register
  always @(posedge ackee_dir_tb.dut.clk) begin
    if (ackee_dir_tb.dut.u_hold_queue.replay_load)
      host_origin <= int'(ackee_dir_tb.dut.u_hold_queue.pick_kind);
    if (ackee_dir_tb.dut.u_device_port.replay_load)
      dev_origin <= int'(ackee_dir_tb.dut.u_device_port.state[ackee_dir_tb.dut.u_device_port.replay_pick]);
  end

  always @(posedge ackee_dir_tb.dut.clk) begin
    if (ackee_dir_tb.window_on && !window_seen) begin
      window_seen = 1;
      host_wait_start = host_waiting();
      dev_wait_start = dev_waiting();
    end
    if (ackee_dir_tb.window_on) begin
      cycles++;
      count_host();
      count_dev();
    end else if (window_seen && !window_done) begin
      window_done = 1;
      host_wait_end = host_waiting();
      dev_wait_end = dev_waiting();
    end
  end

  task automatic count_host();
    int bank;
    bit waiting;
    bit taken;
    bit offered;
    bit ready;
    bank = int'(ackee_dir_tb.dut.u_recall_check.host_q.line[3:0]);
    offered = ackee_dir_tb.dut.host_req_valid;
    ready = ackee_dir_tb.dut.host_req_hdr[3] ? ackee_dir_tb.dut.host_rwd_ready : ackee_dir_tb.dut.host_req_ready;
    if (offered && ready)
      host_xfer++;
    else if (offered)
      host_low++;
    else
      host_idle_port++;
    if (ackee_dir_tb.dut.dram_req_valid && ackee_dir_tb.dut.dram_req_ready)
      host_done++;
    waiting = ackee_dir_tb.dut.u_host_ingress.new_valid;
    taken = ackee_dir_tb.dut.u_host_ingress.new_take;
    if (taken)
      host_taken++;
    else if (!waiting)
      host_idle++;
    else begin
      host_lost++;
      if (ackee_dir_tb.dut.u_host_ingress.replay_valid) begin
        if (host_origin == int'(ackee_pkg::LINK_RECALL))
          host_replay_recall++;
        else if (host_origin == int'(ackee_pkg::LINK_LINE))
          host_replay_line++;
        else
          host_replay_free++;
      end else if (!ackee_dir_tb.dut.u_host_ingress.s1_ready) begin
        if (ackee_dir_tb.dut.u_bank_dispatch.same_bank && int'(ackee_dir_tb.dut.u_bank_dispatch.count[bank]) == queue_depth() - 1)
          host_bank_pair++;
        else if (ackee_dir_tb.dut.u_bank_dispatch.reserved[bank])
          host_bank_full_reserved++;
        else
          host_bank_full++;
      end else
        host_rob++;
    end
  endtask

  task automatic count_dev();
    int bank;
    bit first_waiting;
    bit taken;
    bit replay;
    bank = int'(ackee_dir_tb.dut.u_recall_check.dev_q.line[3:0]);
    if (ackee_dir_tb.dut.dev_req_valid && ackee_dir_tb.dut.dev_req_ready)
      dev_xfer++;
    else if (ackee_dir_tb.dut.dev_req_valid)
      dev_low++;
    else
      dev_idle_port++;
    if (ackee_dir_tb.dut.dev_gnt_valid)
      dev_done++;
    replay = ackee_dir_tb.dut.u_device_port.replay_valid;
    first_waiting = ackee_dir_tb.dut.u_device_port.edge_valid || (replay && dev_origin == DEV_QUEUED);
    for (int i = 0; i < ackee_pkg::DEV_ENTRIES; i++) begin
      if (int'(ackee_dir_tb.dut.u_device_port.state[i]) == DEV_QUEUED)
        first_waiting = 1;
    end
    taken = ackee_dir_tb.dut.u_device_port.pass && (!replay || dev_origin == DEV_QUEUED);
    if (taken)
      dev_taken++;
    else if (!first_waiting)
      dev_idle++;
    else begin
      dev_lost++;
      if (replay) begin
        if (dev_origin == DEV_RECALL)
          dev_replay_recall++;
        else
          dev_replay_free++;
      end else if (ackee_dir_tb.dut.u_bank_dispatch.reserved[bank])
        dev_bank_full_reserved++;
      else
        dev_bank_full++;
    end
  endtask

  // A stall counts as reserved when a head of the path waits on a reserved bank, else as
  // behind when an access of the path waits behind the other path's head.
  always @(posedge ackee_dir_tb.dut.clk) begin
    if (ackee_dir_tb.window_on)
      count_stalls();
  end

  task automatic count_stalls();
    bit host_any;
    bit dev_any;
    bit host_reserved;
    bit dev_reserved;
    bit host_behind;
    bit dev_behind;
    for (int b = 0; b < 16; b++) begin
      for (int e = 0; e < $size(ackee_dir_tb.dut.u_bank_dispatch.occupied[0]); e++) begin
        if (ackee_dir_tb.dut.u_bank_dispatch.occupied[b][e]) begin
          bit device;
          bit head;
          device = ackee_dir_tb.dut.u_bank_dispatch.payload[b][e].device;
          head = e == int'(ackee_dir_tb.dut.u_bank_dispatch.head_entry[b]);
          if (device)
            dev_any = 1;
          else
            host_any = 1;
          if (head && ackee_dir_tb.dut.u_bank_dispatch.reserved[b]) begin
            if (device)
              dev_reserved = 1;
            else
              host_reserved = 1;
          end
          if (!head) begin
            if (device)
              dev_behind = 1;
            else
              host_behind = 1;
          end
        end
      end
    end
    host_any = host_any || ackee_dir_tb.dut.u_bank_dispatch.host_take;
    dev_any = dev_any || ackee_dir_tb.dut.u_bank_dispatch.dev_take;
    if (host_any && ackee_dir_tb.dut.u_bank_dispatch.host_pick == '0) begin
      host_stalls++;
      if (host_reserved)
        host_stall_reserved++;
      else if (host_behind)
        host_stall_behind++;
    end
    if (dev_any && ackee_dir_tb.dut.u_bank_dispatch.dev_pick == '0) begin
      dev_stalls++;
      if (dev_reserved)
        dev_stall_reserved++;
      else if (dev_behind)
        dev_stall_behind++;
    end
  endtask

  final begin
    $display("SLOTS host stalls %0d reserved %0d behind %0d", host_stalls, host_stall_reserved, host_stall_behind);
    $display("SLOTS dev stalls %0d reserved %0d behind %0d", dev_stalls, dev_stall_reserved, dev_stall_behind);
    $display("SLOTS cycles %0d", cycles);
    $display("SLOTS host transfers %0d ready_low %0d no_offer %0d done %0d first_pass %0d idle %0d lost %0d",
             host_xfer, host_low, host_idle_port, host_done, host_taken, host_idle, host_lost);
    $display("SLOTS host lost replay_recall %0d replay_line %0d replay_free %0d bank_full %0d bank_full_reserved %0d bank_pair %0d rob %0d",
             host_replay_recall, host_replay_line, host_replay_free, host_bank_full, host_bank_full_reserved,
             host_bank_pair, host_rob);
    $display("SLOTS host waiting start %0d end %0d check %0d", host_wait_start, host_wait_end,
             host_lost - (host_low + host_idle_port + (host_wait_end - host_wait_start) - host_idle));
    $display("SLOTS dev transfers %0d ready_low %0d no_offer %0d done %0d first_pass %0d idle %0d lost %0d",
             dev_xfer, dev_low, dev_idle_port, dev_done, dev_taken, dev_idle, dev_lost);
    $display("SLOTS dev lost replay_recall %0d replay_free %0d bank_full %0d bank_full_reserved %0d",
             dev_replay_recall, dev_replay_free, dev_bank_full, dev_bank_full_reserved);
    $display("SLOTS dev waiting start %0d end %0d check %0d", dev_wait_start, dev_wait_end,
             dev_lost - (dev_low + dev_idle_port + (dev_wait_end - dev_wait_start) - dev_idle));
  end

endmodule

bind ackee_dir_tb slot_count u_slot_count();
