// ============================================================================
// rsr_scoreboard.sv
// Mesh-side checker of lines, completions and flit order
// ============================================================================

`timescale 1ns/1ps

package rsr_scoreboard;

  import rsr_model::*;

  typedef struct {
    int         port;
    bit         completion;
    int         job;
    int         line;
    int         halves;
    longint     req_cycle;
    bit [511:0] data;
    bit [63:0]  enables;
  } transaction_t;

  class rsr_checker;

    // ========================================================================
    // State
    // ========================================================================

    rsr_job       jobs[int];
    int           job_port[int];
    int           job_port_mask[int];
    bit           job_started[int];
    int           lines_left[int];
    longint       last_dat_cycle[int];
    longint       first_req_cycle[int];

    int           line_job[bit [31:0]];
    int           line_number[bit [31:0]];
    longint       sent_line_cycle[bit [31:0]];
    int           sent_line_job[bit [31:0]];
    transaction_t open_txn[bit [11:0]];

    // rings by chan * 8 + queue
    int           record_order[64][$];
    bit [15:0]    tail[64];
    bit [15:0]    head[64];
    bit [31:0]    q_base[64];
    bit [3:0]     q_size[64];
    bit           stopped[64];

    int           records[8];
    int           ring_records[64];
    int           ring_written[64];
    int           chan_written[8];
    bit [15:0]    next_index[64];
    bit [15:0]    record_index[int];
    bit           record_done[int];
    longint       first_dat_cycle[int];
    bit           per_port_order;
    longint       dat_flits[4];
    longint       req_flits[4];
    longint       lines_checked;
    longint       records_checked;
    int           failures;
    int           max_failures;

    function new();
      max_failures    = 1;
      per_port_order  = 1'b0;
      failures        = 0;
      lines_checked   = 0;
      records_checked = 0;
      for (int port = 0; port < 4; port++) begin
        dat_flits[port] = 0;
        req_flits[port] = 0;
      end
      clear();
    endfunction

    function void fail(string message);
      $display("BENCH FAIL %s", message);
      failures++;
      if (failures >= max_failures)
        $finish;
    endfunction

    // A miss that leaves the rest of the run worth checking: reported once,
    // and the run still ends without a pass.
    bit noted[string];

    function void note(string key, string message);
      if (noted.exists(key))
        return;
      noted[key] = 1'b1;
      $display("BENCH FAIL %s", message);
      failures++;
    endfunction

    // ========================================================================
    // Expectations
    // ========================================================================

    // After a main reset every ring and counter is back at its reset value
    function void clear();
      jobs.delete();
      job_port.delete();
      job_port_mask.delete();
      job_started.delete();
      lines_left.delete();
      last_dat_cycle.delete();
      first_req_cycle.delete();
      first_dat_cycle.delete();
      record_index.delete();
      record_done.delete();
      line_job.delete();
      line_number.delete();
      sent_line_cycle.delete();
      sent_line_job.delete();
      open_txn.delete();
      for (int ring = 0; ring < 64; ring++) begin
        record_order[ring].delete();
        tail[ring]   = '0;
        head[ring]   = '0;
        q_base[ring] = '0;
        q_size[ring] = 4'd4;
        ring_records[ring] = 0;
        ring_written[ring] = 0;
        next_index[ring]   = '0;
        stopped[ring]      = 1'b0;
      end
      for (int chan = 0; chan < 8; chan++) begin
        records[chan]      = 0;
        chan_written[chan] = 0;
      end
    endfunction

    // Called in sequence order per queue, when the job is opened. Records of
    // one queue take ring indices in sequence order, whatever port they use.
    function void expect_record(rsr_job job, int port_mask);
      int ring;
      ring                  = job.chan * 8 + job.queue;
      jobs[job.id]          = job;
      job_port[job.id]      = -1;
      job_port_mask[job.id] = port_mask;
      job_started[job.id]   = 1'b0;
      if (stopped[ring])
        job.set_unrecorded();
      if (job.has_record) begin
        record_order[ring].push_back(job.id);
        record_index[job.id] = next_index[ring];
        next_index[ring]++;
      end
    endfunction

    // A reorder word that fails its check stops its queue until rst_n. Called
    // before that record is released: it and every later record of the
    // queue are never written, while their lines still go out.
    function void stop_queue(int chan, int queue);
      int ring;
      ring = chan * 8 + queue;
      stopped[ring] = 1'b1;
      foreach (record_order[ring][i])
        jobs[record_order[ring][i]].set_unrecorded();
      record_order[ring].delete();
    endfunction

    // Port of a job as far as it is known before its first transaction
    function int known_port(int job_id);
      if (job_port[job_id] >= 0)
        return job_port[job_id];
      for (int port = 0; port < 4; port++)
        if (job_port_mask[job_id] == (1 << port))
          return port;
      return -1;
    endfunction

    // Called when the first beat is accepted and the outcome is known
    function void expect_lines(rsr_job job);
      if (!jobs.exists(job.id)) begin
        jobs[job.id]          = job;
        job_port[job.id]      = -1;
        job_port_mask[job.id] = 4'hF;
      end
      job_started[job.id] = 1'b1;
      lines_left[job.id]  = job.line_count();
      last_dat_cycle[job.id] = -1;
      for (int line = 0; line < job.line_count(); line++) begin
        bit [31:0] frame;
        frame = job.line_frame(line);
        if (line_job.exists(frame))
          fail($sformatf("bench: line frame 0x%08h given to two jobs", frame));
        line_job[frame]    = job.id;
        line_number[frame] = line;
        sent_line_cycle.delete(frame);
        sent_line_job.delete(frame);
      end
    endfunction

    // ========================================================================
    // Port binding
    // ========================================================================

    function void check_port(rsr_job job, int port, string what);
      if (job_port[job.id] < 0) begin
        if (((job_port_mask[job.id] >> port) & 1) == 0)
          fail($sformatf("%s of %s on port %0d, allowed mask 0x%0h",
                         what, job.describe(), port, job_port_mask[job.id]));
        job_port[job.id] = port;
      end else if (job_port[job.id] != port) begin
        fail($sformatf("%s of %s on port %0d, earlier transactions on port %0d",
                       what, job.describe(), port, job_port[job.id]));
      end
    endfunction

    // ========================================================================
    // REQ flit
    // ========================================================================

    function void on_req(int port, bit [79:0] flit, longint cycle);
      bit [3:0]  opcode;
      bit [11:0] txnid;
      bit [5:0]  core;
      bit [1:0]  level;
      bit [47:0] address;
      transaction_t txn;

      opcode  = flit[79:76];
      txnid   = flit[75:64];
      core    = flit[63:58];
      level   = flit[57:56];
      address = flit[47:0];
      req_flits[port]++;

      if (open_txn.exists(txnid))
        fail($sformatf("cycle %0d port %0d: txnid 0x%03h reused while its DAT flits are outstanding",
                       cycle, port, txnid));
      if (flit[55:48] != 8'd0)
        fail($sformatf("cycle %0d port %0d: REQ reserved bits 0x%02h", cycle, port, flit[55:48]));
      if (address[5:0] != 6'd0 || address[47:38] != 10'd0)
        fail($sformatf("cycle %0d port %0d: REQ address 0x%012h not a 32-bit line frame",
                       cycle, port, address));

      txn.port      = port;
      txn.halves    = 0;
      txn.req_cycle = cycle;

      if (opcode == OPCODE_LINE) begin
        bit [31:0] frame;
        rsr_job job;
        int line;
        frame = address[37:6];
        if (!line_job.exists(frame) && sent_line_job.exists(frame)) begin
          fail($sformatf("cycle %0d port %0d: second REQ for line frame 0x%08h of %s (txnid 0x%03h), the first left at cycle %0d",
                         cycle, port, frame, jobs[sent_line_job[frame]].describe(), txnid, sent_line_cycle[frame]));
          return;
        end
        if (!line_job.exists(frame)) begin
          fail($sformatf("cycle %0d port %0d: REQ for line frame 0x%08h that no job expects (txnid 0x%03h)",
                         cycle, port, frame, txnid));
          return;
        end
        job  = jobs[line_job[frame]];
        line = line_number[frame];
        line_job.delete(frame);
        line_number.delete(frame);
        sent_line_job[frame]   = job.id;
        sent_line_cycle[frame] = cycle;
        if (txnid[8] != 1'b0 || int'(txnid[11:9]) != job.chan)
          fail($sformatf("cycle %0d port %0d: line %0d of %s has txnid 0x%03h",
                         cycle, port, line, job.describe(), txnid));
        if (core != job.core || level != job.level)
          fail($sformatf("cycle %0d port %0d: line %0d of %s has core %0d level %0d",
                         cycle, port, line, job.describe(), core, level));
        check_port(job, port, $sformatf("line %0d", line));
        if (line == 0)
          first_req_cycle[job.id] = cycle;
        txn.completion = 1'b0;
        txn.job        = job.id;
        txn.line       = line;
        job.line_contents(line, txn.data, txn.enables);
        open_txn[txnid] = txn;
      end else if (opcode == OPCODE_COMPLETION) begin
        int ring;
        int job_id;
        int position;
        rsr_job job;
        bit [31:0] frame;
        bit [15:0] index;
        ring = int'(txnid[11:9]) * 8 + int'(txnid[7:5]);
        if (txnid[8] != 1'b1)
          fail($sformatf("cycle %0d port %0d: completion with txnid 0x%03h, cmpl bit clear",
                         cycle, port, txnid));
        position = -1;
        foreach (record_order[ring][i])
          if (jobs[record_order[ring][i]].seq[4:0] == txnid[4:0]) begin
            position = i;
            break;
          end
        if (position < 0 && stopped[ring]) begin
          fail($sformatf("cycle %0d port %0d: completion with txnid 0x%03h for chan %0d queue %0d, which is stopped",
                         cycle, port, txnid, txnid[11:9], txnid[7:5]));
          return;
        end
        if (position < 0) begin
          fail($sformatf("cycle %0d port %0d: completion for chan %0d queue %0d that expects none with txnid 0x%03h",
                         cycle, port, txnid[11:9], txnid[7:5], txnid));
          return;
        end
        job_id = record_order[ring][position];
        job    = jobs[job_id];
        // Rule 4: in sequence order per queue, at the pins among the writes of one port
        for (int i = 0; i < position; i++) begin
          int earlier;
          earlier = record_order[ring][i];
          if (!per_port_order || known_port(earlier) == port ||
              (known_port(earlier) < 0 && ((job_port_mask[earlier] >> port) & 1) != 0))
            fail($sformatf("cycle %0d port %0d: completion of %s ahead of %s",
                           cycle, port, job.describe(), jobs[earlier].describe()));
        end
        if (!job_started[job_id])
          fail($sformatf("cycle %0d port %0d: completion of %s before its first beat",
                         cycle, port, job.describe()));
        else if (lines_left[job_id] != 0)
          fail($sformatf("cycle %0d port %0d: completion of %s with %0d lines not yet sent",
                         cycle, port, job.describe(), lines_left[job_id]));
        else if (last_dat_cycle[job_id] >= cycle)
          fail($sformatf("cycle %0d port %0d: completion of %s in the cycle of its last DAT flit",
                         cycle, port, job.describe()));
        index = record_index[job_id];
        if (32'(16'(index - head[ring])) >= (32'd1 << ring_bits(q_size[ring])))
          fail($sformatf("cycle %0d port %0d: completion of %s overtakes the ring (index %0d head %0d size %0d)",
                         cycle, port, job.describe(), index, head[ring], q_size[ring]));
        frame = ring_line_frame(q_base[ring], index, q_size[ring]);
        if (address[37:6] != frame)
          fail($sformatf("cycle %0d port %0d: completion of %s to line frame 0x%08h, expected 0x%08h (index %0d)",
                         cycle, port, job.describe(), address[37:6], frame, index));
        if (core != job.core || level != job.level)
          fail($sformatf("cycle %0d port %0d: completion of %s has core %0d level %0d",
                         cycle, port, job.describe(), core, level));
        check_port(job, port, "completion");
        txn.completion = 1'b1;
        txn.job        = job_id;
        txn.line       = int'(index);
        job.completion_contents(index, q_size[ring], txn.data, txn.enables);
        open_txn[txnid] = txn;
        record_order[ring].delete(position);
        tail[ring]++;
        ring_records[ring]++;
        records[job.chan]++;
      end else begin
        fail($sformatf("cycle %0d port %0d: REQ opcode %0d", cycle, port, opcode));
      end
    endfunction

    // ========================================================================
    // DAT flit
    // ========================================================================

    function void on_dat(int port, bit [299:0] flit, longint cycle);
      bit [11:0]  txnid;
      bit [255:0] data;
      bit [31:0]  enables;
      transaction_t txn;
      string what;

      txnid   = flit[299:288];
      enables = flit[287:256];
      data    = flit[255:0];
      dat_flits[port]++;

      if (!open_txn.exists(txnid)) begin
        fail($sformatf("cycle %0d port %0d: DAT flit with txnid 0x%03h before its REQ", cycle, port, txnid));
        return;
      end
      txn = open_txn[txnid];
      what = txn.completion ? $sformatf("completion %0d", txn.line) : $sformatf("line %0d", txn.line);
      if (txn.port != port)
        fail($sformatf("cycle %0d port %0d: DAT flit of txnid 0x%03h whose REQ left on port %0d",
                       cycle, port, txnid, txn.port));
      if (enables != txn.enables[32*txn.halves +: 32] || data != txn.data[256*txn.halves +: 256])
        fail($sformatf("cycle %0d port %0d: %s half %0d of %s\n  got  be %08h data %064h\n  want be %08h data %064h",
                       cycle, port, what, txn.halves, jobs[txn.job].describe(),
                       enables, data, txn.enables[32*txn.halves +: 32], txn.data[256*txn.halves +: 256]));
      if (!txn.completion && !first_dat_cycle.exists(txn.job))
        first_dat_cycle[txn.job] = cycle;
      txn.halves++;
      if (txn.halves == 2) begin
        open_txn.delete(txnid);
        if (txn.completion) begin
          rsr_job job;
          job = jobs[txn.job];
          records_checked++;
          record_done[txn.job] = 1'b1;
          ring_written[job.chan * 8 + job.queue]++;
          chan_written[job.chan]++;
        end else begin
          lines_checked++;
          lines_left[txn.job]--;
          last_dat_cycle[txn.job] = cycle;
        end
      end else begin
        open_txn[txnid] = txn;
      end
    endfunction

    // ========================================================================
    // Link and status
    // ========================================================================

    // The mesh drops every transaction that has not sent both DAT flits
    function void link_down(int port);
      bit [11:0] dropped[$];
      foreach (open_txn[txnid])
        if (open_txn[txnid].port == port)
          dropped.push_back(txnid);
      foreach (dropped[i])
        open_txn.delete(dropped[i]);
    endfunction

    function int pending_lines();
      return line_job.size();
    endfunction

    function int pending_records();
      int count;
      count = 0;
      for (int ring = 0; ring < 64; ring++)
        count += record_order[ring].size();
      return count;
    endfunction

    function bit idle();
      return line_job.size() == 0 && open_txn.size() == 0 && pending_records() == 0;
    endfunction

    function string summary();
      string text;
      text = $sformatf("%0d lines, %0d open transactions, %0d records pending",
                       line_job.size(), open_txn.size(), pending_records());
      foreach (line_job[frame]) begin
        text = {text, $sformatf("\n  line frame 0x%08h of %s", frame, jobs[line_job[frame]].describe())};
        break;
      end
      for (int ring = 0; ring < 64; ring++)
        if (record_order[ring].size() != 0) begin
          text = {text, $sformatf("\n  chan %0d queue %0d waits for %s", ring / 8, ring % 8,
                                  jobs[record_order[ring][0]].describe())};
        end
      return text;
    endfunction

  endclass

endpackage
