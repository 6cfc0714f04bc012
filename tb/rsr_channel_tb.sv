// ============================================================================
// rsr_channel_tb.sv
// Self-checking testbench of the channel partition
// ============================================================================

`timescale 1ns/1ps

module rsr_channel_tb;

  import rsr_model::*;
  import rsr_scoreboard::*;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  real  clk_period_ns;
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.68966;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  // The drivers are shared with the top-level bench, so the engine side keeps
  // eight lanes, of which lane 0 is the partition's own.
  logic         eng_tvalid [8];
  logic         eng_tready [8];
  logic [255:0] eng_tdata  [8];
  logic [31:0]  eng_tkeep  [8];
  logic [7:0]   eng_tid    [8];
  logic         eng_tlast  [8];

  logic         dsp_valid;
  logic         dsp_ready;
  logic [95:0]  dsp_data;

  logic         out_req_valid;
  logic [1:0]   out_req_port;
  logic [76:0]  out_req_flit;
  logic         out_req_crd;
  logic         out_dat_valid;
  logic [1:0]   out_dat_port;
  logic [296:0] out_dat_flit;
  logic         out_dat_crd;

  logic [379:0] thru_fwd_in;
  logic [379:0] thru_fwd_out;
  logic [1:0]   thru_bwd_in;
  logic [1:0]   thru_bwd_out;

  logic         cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_irq;

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [3:0]   scan_in   = '0;
  logic [3:0]   scan_out;

  // ==========================================================================
  // Pin timing
  // ==========================================================================

  // Inputs change a quarter period after the edge that decided them. Driving
  // them at the edge itself races gated clocks and zero-delay clock trees.
  logic         rst_n_pin = 1'b0;
  logic         eng_tvalid_pin = 1'b0;
  logic [255:0] eng_tdata_pin  = '0;
  logic [31:0]  eng_tkeep_pin  = '0;
  logic [7:0]   eng_tid_pin    = '0;
  logic         eng_tlast_pin  = 1'b0;
  logic         job_valid_pin  = 1'b0;
  logic [7:0]   job_tag_pin    = '0;
  logic [56:0]  job_entry_pin  = '0;
  logic         out_req_crd_pin = 1'b0;
  logic         out_dat_crd_pin = 1'b0;
  logic         cfg_valid_pin  = 1'b0;
  logic         cfg_write_pin  = 1'b0;
  logic [7:0]   cfg_addr_pin   = '0;
  logic [31:0]  cfg_wdata_pin  = '0;

  always @(posedge clk) begin
    #(clk_period_ns / 4.0);
    rst_n_pin       = rst_n;
    eng_tvalid_pin  = eng_tvalid[0];
    eng_tdata_pin   = eng_tdata[0];
    eng_tkeep_pin   = eng_tkeep[0];
    eng_tid_pin     = eng_tid[0];
    eng_tlast_pin   = eng_tlast[0];
    job_valid_pin   = dsp_valid;
    job_tag_pin     = dsp_data[10:3];
    job_entry_pin   = dsp_data[67:11];
    out_req_crd_pin = out_req_crd;
    out_dat_crd_pin = out_dat_crd;
    cfg_valid_pin   = cfg_valid;
    cfg_write_pin   = cfg_write;
    cfg_addr_pin    = cfg_addr;
    cfg_wdata_pin   = cfg_wdata;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  rsr_channel dut (
        .clk           (clk),
        .rst_n         (rst_n_pin),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .eng_tvalid    (eng_tvalid_pin),
        .eng_tready    (eng_tready[0]),
        .eng_tdata     (eng_tdata_pin),
        .eng_tkeep     (eng_tkeep_pin),
        .eng_tid       (eng_tid_pin),
        .eng_tlast     (eng_tlast_pin),
        .eng_tuser     (14'd0),
        .job_valid     (job_valid_pin),
        .job_tag       (job_tag_pin),
        .job_entry     (job_entry_pin),
        .job_ready     (dsp_ready),
        .out_req_valid (out_req_valid),
        .out_req_port  (out_req_port),
        .out_req_flit  (out_req_flit),
        .out_req_crd   (out_req_crd_pin),
        .out_dat_valid (out_dat_valid),
        .out_dat_port  (out_dat_port),
        .out_dat_flit  (out_dat_flit),
        .out_dat_crd   (out_dat_crd_pin),
        .thru_fwd_in   (thru_fwd_in),
        .thru_fwd_out  (thru_fwd_out),
        .thru_bwd_in   (thru_bwd_in),
        .thru_bwd_out  (thru_bwd_out),
        .cfg_valid     (cfg_valid_pin),
        .cfg_write     (cfg_write_pin),
        .cfg_addr      (cfg_addr_pin),
        .cfg_wdata     (cfg_wdata_pin),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .cfg_irq       (cfg_irq)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int KEEP_FULL   = 0;
  localparam int KEEP_NONE   = 1;
  localparam int KEEP_HEAD   = 2;
  localparam int KEEP_SPARSE = 3;
  localparam int KEEP_MIXED  = 4;

  localparam int ST_UNOPENED = 8;
  localparam int ST_LIMIT    = 9;
  localparam int ST_JT_CORR  = 10;
  localparam int ST_JT_FATAL = 11;
  localparam int ST_ST_CORR  = 12;
  localparam int ST_ST_FATAL = 13;
  localparam int ST_RO_CORR  = 14;
  localparam int ST_RO_FATAL = 15;

  string       test_name;
  rsr_checker  scoreboard;
  longint      cycle = 0;
  bit [31:0]   rng_state = 0;
  int          stream_contexts = 0;
  bit          monitor_on = 0;

  rsr_job      job_table[int];
  int          next_job_id = 0;
  bit [7:0]    next_tag[8] = '{default: 0};
  bit [7:0]    next_seq[64] = '{default: 0};
  int          opened[64] = '{default: 0};
  bit [31:0]   next_frame = 0;
  bit [31:0]   port_map[4] = '{default: 0};
  bit [31:0]   expected_status[8] = '{default: 0};
  bit          irq_enabled = 0;

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  // A private generator keeps the stimulus equal on every simulator and seed
  // of $urandom, so a run repeats exactly.
  function automatic bit [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(rnd() % 32'(limit));
  endfunction

  function automatic bit [255:0] random_data();
    bit [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = rnd();
    return value;
  endfunction

  function automatic bit [31:0] random_keep(int style);
    int count;
    case (style)
      KEEP_FULL:   return 32'hFFFF_FFFF;
      KEEP_NONE:   return 32'h0000_0000;
      KEEP_HEAD: begin
        count = 1 + below(32);
        return (count == 32) ? 32'hFFFF_FFFF : ((32'd1 << count) - 1);
      end
      KEEP_SPARSE: return rnd();
      default: begin
        count = below(20);
        if (count < 12)
          return 32'hFFFF_FFFF;
        if (count < 16) begin
          count = 1 + below(32);
          return (count == 32) ? 32'hFFFF_FFFF : ((32'd1 << count) - 1);
        end
        if (count < 19)
          return rnd();
        return 32'h0000_0000;
      end
    endcase
  endfunction

  // ==========================================================================
  // Jobs
  // ==========================================================================

  function automatic rsr_job new_job(int chan, int queue, int core);
    rsr_job job;
    job = new(next_job_id, chan, next_tag[chan]);
    next_job_id++;
    next_tag[chan]++;
    job.core  = 6'(core);
    job.level = 2'(below(4));
    job.queue = 3'(queue);
    job.flags = 6'(rnd());
    job_table[job.id] = job;
    return job;
  endfunction

  function automatic void add_beats(rsr_job job, int beats, int style);
    for (int beat = 0; beat < beats; beat++)
      job.add_beat(random_data(), random_keep(style));
  endfunction

  function automatic void place(rsr_job job);
    job.frame  = next_frame;
    next_frame = next_frame + 32'(job.line_count()) + 1 + 32'(below(3));
  endfunction

  function automatic rsr_job make_job(int chan, int queue, int core, int beats, int style);
    rsr_job job;
    job = new_job(chan, queue, core);
    add_beats(job, beats, style);
    place(job);
    return job;
  endfunction

  function automatic int core_on_port(int port);
    return 16 * port + below(16);
  endfunction

  function automatic int port_of(int core);
    return port_of_core(port_map[0], port_map[1], port_map[2], port_map[3], 6'(core));
  endfunction

  // ==========================================================================
  // Dispatcher and engine drivers
  // ==========================================================================

  typedef struct {
    int        job;
    int        gap;
    bit [95:0] word;
  } open_slot_t;

  typedef struct {
    int job;
    int index;
    int gap;
  } beat_slot_t;

  open_slot_t  open_queue[$];
  beat_slot_t  beat_queue[8][$];
  int          open_wait = 0;
  int          beat_wait[8] = '{default: 0};
  longint      open_cycle[int];
  int          first_delay[int];
  bit          needs_open[int];
  longint      first_beat_cycle[int];
  int          first_beat_stall[int];
  int          in_progress[8] = '{default: 0};
  longint      offered[8] = '{default: 0};
  longint      accepted[8] = '{default: 0};
  bit          flush_drivers = 0;
  int          outstanding_limit = 0;
  bit          dsp_ready_fell = 0;
  bit          tready_fell[8] = '{default: 0};
  int          opened_chan[8] = '{default: 0};
  int          stall_run[8] = '{default: 0};
  int          tag_job[int];
  bit          last_beat_done[int];
  bit          holds_context[int];
  longint      kept_beat_cycle[int];

  function automatic void open_job(rsr_job job, int gap, int port_mask);
    open_slot_t slot;
    job.seq = next_seq[job.chan * 8 + job.queue];
    next_seq[job.chan * 8 + job.queue]++;
    slot.job  = job.id;
    slot.gap  = gap;
    slot.word = {28'(rnd()), job.entry(), job.tag, 3'(job.chan)};
    open_queue.push_back(slot);
    needs_open[job.id] = 1'b1;
    if (port_mask == 0)
      port_mask = 1 << port_of(job.core);
    scoreboard.expect_record(job, port_mask);
    if (job.has_record && job.flags[0])
      expected_status[job.chan][job.queue] = 1'b1;
  endfunction

  // A delay of 1 puts the first beat in the cycle after its open is taken,
  // and -1 drives it without waiting for the open.
  function automatic void queue_beats(rsr_job job, int delay, int max_gap);
    beat_slot_t slot;
    first_delay[job.id] = delay;
    for (int beat = 0; beat < job.beats(); beat++) begin
      slot.job   = job.id;
      slot.index = beat;
      slot.gap   = (beat == 0) ? 0 : below(max_gap + 1);
      beat_queue[job.chan].push_back(slot);
    end
  endfunction

  function automatic void push_beat(rsr_job job, int index, int gap);
    beat_slot_t slot;
    slot.job   = job.id;
    slot.index = index;
    slot.gap   = gap;
    beat_queue[job.chan].push_back(slot);
  endfunction

  function automatic void send_job(rsr_job job, int delay, int max_gap);
    open_job(job, 0, 0);
    queue_beats(job, delay, max_gap);
  endfunction

  // Beats of several jobs of one channel, in a random interleave
  function automatic void queue_interleaved(rsr_job jobs[$], int delay);
    int next_beat[$];
    int live[$];
    beat_slot_t slot;
    foreach (jobs[i]) begin
      next_beat.push_back(0);
      live.push_back(i);
      first_delay[jobs[i].id] = delay;
    end
    while (live.size() != 0) begin
      int pick;
      int index;
      pick  = below(live.size());
      index = live[pick];
      slot.job   = jobs[index].id;
      slot.index = next_beat[index];
      slot.gap   = 0;
      beat_queue[jobs[index].chan].push_back(slot);
      next_beat[index]++;
      if (next_beat[index] == jobs[index].beats())
        live.delete(pick);
    end
  endfunction

  // A tag is opened again only once its previous job's record is written
  function automatic bit tag_free(rsr_job job);
    rsr_job previous;
    int key;
    key = job.chan * 256 + int'(job.tag);
    if (!tag_job.exists(key))
      return 1'b1;
    previous = job_table[tag_job[key]];
    if (previous.has_record)
      return scoreboard.record_done.exists(previous.id);
    return last_beat_done.exists(previous.id);
  endfunction

  function automatic bit open_allowed(open_slot_t slot);
    rsr_job job;
    int ring;
    job  = job_table[slot.job];
    ring = job.chan * 8 + job.queue;
    if (open_wait < slot.gap)
      return 1'b0;
    if (!tag_free(job))
      return 1'b0;
    if (opened_chan[job.chan] - scoreboard.chan_written[job.chan] >= 192)
      return 1'b0;
    return (opened[ring] - scoreboard.ring_written[ring]) < outstanding_limit;
  endfunction

  function automatic bit beat_allowed(int chan);
    beat_slot_t slot;
    slot = beat_queue[chan][0];
    if (beat_wait[chan] < slot.gap)
      return 1'b0;
    if (slot.index == 0 && first_delay[slot.job] >= 0 && needs_open.exists(slot.job)) begin
      if (!open_cycle.exists(slot.job))
        return 1'b0;
      if (cycle < open_cycle[slot.job] + longint'(first_delay[slot.job]) - 1)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void accept_beat(int chan);
    beat_slot_t slot;
    rsr_job job;
    slot = beat_queue[chan].pop_front();
    job  = job_table[slot.job];
    accepted[chan]++;
    beat_wait[chan] = 0;
    if (slot.index == 0) begin
      first_beat_cycle[job.id] = cycle;
      holds_context[job.id] = 1'b0;
      if (!needs_open.exists(job.id)) begin
        job.set_dropped();
        expected_status[chan][ST_UNOPENED] = 1'b1;
      end else if (job.has_lines && in_progress[chan] >= stream_contexts) begin
        job.set_limit();
        expected_status[chan][ST_LIMIT] = 1'b1;
      end else begin
        holds_context[job.id] = 1'b1;
        in_progress[chan]++;
      end
      scoreboard.expect_lines(job);
    end
    if (job.beat_keep[slot.index] != 0 && !kept_beat_cycle.exists(job.id))
      kept_beat_cycle[job.id] = cycle;
    if (slot.index == job.beats() - 1) begin
      last_beat_done[job.id] = 1'b1;
      if (holds_context[job.id])
        in_progress[chan]--;
    end
  endfunction

  function automatic void present_beat(int chan);
    beat_slot_t slot;
    rsr_job job;
    slot = beat_queue[chan][0];
    job  = job_table[slot.job];
    eng_tvalid[chan] <= 1'b1;
    eng_tdata[chan]  <= job.beat_data[slot.index];
    eng_tkeep[chan]  <= job.beat_keep[slot.index];
    eng_tid[chan]    <= job.tag;
    eng_tlast[chan]  <= (slot.index == job.beats() - 1);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // dispatcher link
    if (flush_drivers) begin
      open_queue.delete();
      dsp_valid <= 1'b0;
      open_wait = 0;
    end else begin
      bit taken;
      taken = dsp_valid && dsp_ready === 1'b1;
      if (taken) begin
        open_slot_t slot;
        rsr_job job;
        slot = open_queue.pop_front();
        job  = job_table[slot.job];
        open_cycle[slot.job] = cycle;
        opened[job.chan * 8 + job.queue]++;
        opened_chan[job.chan]++;
        tag_job[job.chan * 256 + int'(job.tag)] = job.id;
        open_wait = 0;
      end
      if (!dsp_valid || taken) begin
        if (open_queue.size() != 0 && open_allowed(open_queue[0])) begin
          dsp_valid <= 1'b1;
          dsp_data  <= open_queue[0].word;
        end else begin
          dsp_valid <= 1'b0;
          dsp_data  <= {rnd(), rnd(), rnd()};
          open_wait++;
        end
      end
    end
    if (monitor_on && rst_n === 1'b1 && dsp_ready === 1'b0)
      dsp_ready_fell = 1'b1;

    // engine channels
    for (int chan = 0; chan < 8; chan++) begin
      if (flush_drivers) begin
        beat_queue[chan].delete();
        eng_tvalid[chan] <= 1'b0;
        beat_wait[chan] = 0;
      end else begin
        bit taken;
        taken = eng_tvalid[chan] && eng_tready[chan] === 1'b1;
        if (eng_tvalid[chan]) begin
          offered[chan]++;
          if (!taken && beat_queue[chan][0].index == 0)
            first_beat_stall[beat_queue[chan][0].job]++;
          if (!taken && monitor_on && rst_n === 1'b1) begin
            stall_run[chan]++;
            if (stall_run[chan] >= 4)
              tready_fell[chan] = 1'b1;
          end else begin
            stall_run[chan] = 0;
          end
        end
        if (taken)
          accept_beat(chan);
        if (!eng_tvalid[chan] || taken) begin
          if (beat_queue[chan].size() != 0 && beat_allowed(chan)) begin
            present_beat(chan);
          end else begin
            eng_tvalid[chan] <= 1'b0;
            beat_wait[chan]++;
          end
        end
      end
    end
  end


  // ==========================================================================
  // Crossbar side
  // ==========================================================================

  // A flit offered at one edge is captured in the lane queue at the next and
  // popped, with its credit, two edges after that, so a credit taken at edge 0
  // can be taken again at edge 6 as in the crossbar's own loop.

  typedef struct {
    bit [79:0]  req;
    bit [299:0] dat;
    int         port;
    longint     pushed;
  } lane_entry_t;

  lane_entry_t req_lane[$];
  lane_entry_t dat_lane[$];
  int          xbar_delay = 0;
  int          req_pop_interval = 0;
  int          req_pop_idle = 0;
  int          dat_pop_interval = 0;
  int          dat_pop_idle = 0;
  bit          req_hold = 0;
  bit          dat_hold = 0;
  int          reset_edges = 0;
  int          release_edges = 0;
  bit          ready_seen = 0;
  bit          job_ready_seen = 0;
  bit          ready_reported = 0;
  bit          check_release = 0;
  longint      dat_total = 0;

  // Channel bits are the crossbar's; the partition's flits carry none
  function automatic bit [79:0] full_req(bit [76:0] flit);
    return {flit[76:73], 3'd0, flit[72:0]};
  endfunction

  function automatic bit [299:0] full_dat(bit [296:0] flit);
    return {3'd0, flit};
  endfunction

  // A txnid is offered again only after the credit for the second DAT flit
  // of its previous transaction
  function automatic void check_req_offer(bit [79:0] flit);
    bit [11:0] txnid;
    txnid = flit[75:64];
    foreach (req_lane[i])
      if (req_lane[i].req[75:64] == txnid) begin
        if (req_lane[i].req == flit)
          scoreboard.fail($sformatf("cycle %0d: REQ of txnid 0x%03h for line frame 0x%08h offered a second time, %0d cycles after the first, with no DAT flit between",
                                    cycle, txnid, flit[37:6], cycle - req_lane[i].pushed));
        else
          scoreboard.fail($sformatf("cycle %0d: txnid 0x%03h offered again before the credit for its last DAT flit",
                                    cycle, txnid));
        return;
      end
    if (scoreboard.open_txn.exists(txnid))
      scoreboard.fail($sformatf("cycle %0d: REQ of txnid 0x%03h for line frame 0x%08h offered while the transaction whose REQ left at cycle %0d has sent %0d of its two DAT flits",
                                cycle, txnid, flit[37:6], scoreboard.open_txn[txnid].req_cycle,
                                scoreboard.open_txn[txnid].halves));
  endfunction

  // A completion leaves only after the last DAT flit of its job has left the
  // crossbar queue, which the partition learns from the credit. A job without
  // lines, one discarded for the limit among them, is complete only at its
  // tlast, so no record may be written before that beat is accepted.
  function automatic void check_completion_offer(bit [11:0] txnid);
    int ring;
    ring = int'(txnid[7:5]);
    for (int i = 0; i < scoreboard.record_order[ring].size(); i++) begin
      int job_id;
      job_id = scoreboard.record_order[ring][i];
      if (scoreboard.jobs[job_id].seq[4:0] == txnid[4:0]) begin
        if (!scoreboard.job_started[job_id] || scoreboard.lines_left[job_id] != 0)
          scoreboard.fail($sformatf("cycle %0d: completion of %s offered with %0d lines still in the crossbar or unsent",
                               cycle, scoreboard.jobs[job_id].describe(),
                               scoreboard.job_started[job_id] ? scoreboard.lines_left[job_id] : -1));
        else if (!last_beat_done.exists(job_id))
          scoreboard.fail($sformatf("cycle %0d: completion of %s (status %0d) offered before its tlast beat was accepted",
                               cycle, scoreboard.jobs[job_id].describe(), scoreboard.jobs[job_id].status));
        return;
      end
    end
  endfunction

  always @(posedge clk) begin
    // flits offered by the partition
    if (monitor_on && rst_n_pin === 1'b1) begin
      if (out_req_valid === 1'b1) begin
        lane_entry_t entry;
        entry.req    = full_req(out_req_flit);
        entry.port   = int'(out_req_port);
        entry.pushed = cycle;
        if (req_lane.size() >= 4)
          scoreboard.fail($sformatf("cycle %0d: REQ flit offered with no credit left", cycle));
        check_req_offer(entry.req);
        if (entry.req[79:76] == OPCODE_COMPLETION)
          check_completion_offer(entry.req[75:64]);
        req_lane.push_back(entry);
      end
      if (out_dat_valid === 1'b1) begin
        lane_entry_t entry;
        entry.dat    = full_dat(out_dat_flit);
        entry.port   = int'(out_dat_port);
        entry.pushed = cycle;
        if (dat_lane.size() >= 4)
          scoreboard.fail($sformatf("cycle %0d: DAT flit offered with no credit left", cycle));
        if (!scoreboard.open_txn.exists(entry.dat[299:288]))
          scoreboard.fail($sformatf("cycle %0d: DAT flit of txnid 0x%03h offered before the credit for its REQ",
                               cycle, entry.dat[299:288]));
        dat_lane.push_back(entry);
      end
    end

    // flits leave for the ports and return their credits
    out_req_crd <= 1'b0;
    out_dat_crd <= 1'b0;
    if (rst_n_pin !== 1'b1) begin
      req_lane.delete();
      dat_lane.delete();
    end else begin
      if (req_lane.size() != 0 && cycle - req_lane[0].pushed >= longint'(xbar_delay) &&
          req_pop_idle >= req_pop_interval && !req_hold) begin
        lane_entry_t entry;
        entry = req_lane.pop_front();
        scoreboard.on_req(entry.port, entry.req, cycle);
        out_req_crd <= 1'b1;
        req_pop_idle = 0;
      end else begin
        req_pop_idle++;
      end
      if (dat_lane.size() != 0 && cycle - dat_lane[0].pushed >= longint'(xbar_delay) &&
          dat_pop_idle >= dat_pop_interval && !dat_hold) begin
        lane_entry_t entry;
        entry = dat_lane.pop_front();
        scoreboard.on_dat(entry.port, entry.dat, cycle);
        out_dat_crd <= 1'b1;
        dat_pop_idle = 0;
        dat_total++;
      end else begin
        dat_pop_idle++;
      end
    end

    // Reset at the pins. The value read at an edge is the one that the
    // previous edge left, so edge 7 shows the outputs 6 cycles into reset.
    if (rst_n_pin !== 1'b1) begin
      reset_edges++;
      release_edges  = 0;
      ready_seen     = 1'b0;
      job_ready_seen = 1'b0;
      ready_reported = 1'b0;
    end else begin
      reset_edges = 0;
      release_edges++;
    end
    if (monitor_on && reset_edges >= 7) begin
      if (eng_tready[0] !== 1'b0 || dsp_ready !== 1'b0 || out_req_valid !== 1'b0 || out_dat_valid !== 1'b0)
        scoreboard.note("reset_outputs",
                        $sformatf("tready/job_ready/out_req_valid/out_dat_valid %b%b%b%b %0d cycles into rst_n, 0 expected within 6",
                                  eng_tready[0], dsp_ready, out_req_valid, out_dat_valid, reset_edges - 1));
    end
    if (monitor_on && release_edges >= 1 && eng_tready[0] === 1'b1 && !ready_reported) begin
      $display("tready rose %0d cycles after rst_n", release_edges - 1);
      ready_reported = 1'b1;
    end
    if (monitor_on && release_edges >= 1 && release_edges <= 13) begin
      if (eng_tready[0] === 1'b1)
        ready_seen = 1'b1;
      if (dsp_ready === 1'b1)
        job_ready_seen = 1'b1;
      if (release_edges == 13 && (!ready_seen || !job_ready_seen) && check_release)
        scoreboard.note("release_ready",
                        $sformatf("tready %b job_ready %b 12 cycles after rst_n rose, both expected to have risen by then (interface, partition reset)",
                                  ready_seen, job_ready_seen));
    end
    if (monitor_on && cfg_valid_pin === 1'b1 && (rst_n_pin !== 1'b1 || release_edges <= 2))
      scoreboard.fail($sformatf("bench: cfg_valid high %0d cycles after rst_n rose", release_edges));
  end

  // ==========================================================================
  // Feedthrough
  // ==========================================================================

  bit thru_started = 0;

  always @(negedge clk) begin
    bit [383:0] pattern;
    for (int word = 0; word < 12; word++)
      pattern[32*word +: 32] = rnd();
    thru_fwd_in  <= pattern[379:0];
    thru_bwd_in  <= pattern[383:382];
    thru_started <= 1'b1;
  end

  always @(posedge clk)
    if (thru_started && (thru_fwd_out !== thru_fwd_in || thru_bwd_out !== thru_bwd_in))
      scoreboard.fail($sformatf("feedthrough differs: fwd in %095h out %095h, bwd in %b out %b",
                           thru_fwd_in, thru_fwd_out, thru_bwd_in, thru_bwd_out));

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit        cfg_lock = 0;
  int        cfg_requests = 0;
  int        cfg_acks = 0;
  longint    cfg_ack_cycle = 0;
  bit [31:0] cfg_ack_data = 0;

  always @(posedge clk)
    if (monitor_on && cfg_ack === 1'b1) begin
      cfg_acks++;
      cfg_ack_cycle = cycle;
      cfg_ack_data  = cfg_rdata;
      if (cfg_acks > cfg_requests)
        scoreboard.fail($sformatf("cycle %0d: cfg_ack without a request", cycle));
    end

  // Requests start at a clock edge; the answer must come 2 to 8 cycles later
  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] rdata);
    longint request_cycle;
    int     waited;
    while (cfg_lock)
      @(posedge clk);
    cfg_lock = 1'b1;
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= address[7:0];
    cfg_wdata <= data;
    @(posedge clk);
    request_cycle = cycle;
    cfg_requests++;
    cfg_valid <= 1'b0;
    waited = 0;
    while (cfg_acks < cfg_requests && waited < 16) begin
      @(posedge clk);
      waited++;
    end
    rdata = cfg_ack_data;
    if (cfg_acks < cfg_requests) begin
      string kind;
      kind = write ? "write" : "read";
      scoreboard.note("cfg_no_ack", $sformatf("no cfg_ack for the %s of 0x%02h at cycle %0d", kind, address[7:0], cycle));
      cfg_acks = cfg_requests;
    end else if (cfg_ack_cycle - request_cycle < 2 || cfg_ack_cycle - request_cycle > 8) begin
      scoreboard.note("cfg_latency", $sformatf("cfg_ack for 0x%02h came %0d cycles after the request, 2 to 8 expected",
                                          address[7:0], cfg_ack_cycle - request_cycle));
    end
    @(posedge clk);
    cfg_lock = 1'b0;
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    cfg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_check(input bit [15:0] address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      scoreboard.fail($sformatf("%s at 0x%02h reads 0x%08h, expected 0x%08h", name, address[7:0], data, expected));
  endtask

  function automatic bit [15:0] chan_reg(int chan, int offset);
    return 16'(offset);
  endfunction

  function automatic bit [15:0] queue_reg(int chan, int queue, int offset);
    return chan_reg(chan, 'h40 + 16 * queue + offset);
  endfunction

  task automatic set_queue(int chan, int queue, bit [31:0] base, bit [3:0] size);
    reg_write(queue_reg(chan, queue, 0), base);
    reg_write(queue_reg(chan, queue, 4), {28'd0, size});
    scoreboard.q_base[chan * 8 + queue] = base;
    scoreboard.q_size[chan * 8 + queue] = size;
  endtask

  task automatic move_head(int chan, int queue, bit [15:0] head);
    scoreboard.head[chan * 8 + queue] = head;
    reg_write(queue_reg(chan, queue, 8), {16'd0, head});
  endtask

  // the partition's copy of the core-to-port map
  task automatic set_port_map(int index, bit [31:0] value);
    reg_write(16'h00F0 + 16'(4 * index), value);
    port_map[index] = value;
  endtask

  task automatic standard_port_map();
    set_port_map(0, 32'h0000_0000);
    set_port_map(1, 32'h5555_5555);
    set_port_map(2, 32'hAAAA_AAAA);
    set_port_map(3, 32'hFFFF_FFFF);
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drivers_idle();
    if (open_queue.size() != 0 || dsp_valid)
      return 1'b0;
    if (beat_queue[0].size() != 0 || eng_tvalid[0])
      return 1'b0;
    return req_lane.size() == 0 && dat_lane.size() == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!(drivers_idle() && scoreboard.idle())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        scoreboard.fail($sformatf("%s did not drain in %0d cycles: %s", what, limit, scoreboard.summary()));
        break;
      end
    end
    $display("cycle %0d: %s drained", cycle, what);
    wait_cycles(8);
  endtask

  task automatic wait_records(int chan, int queue, int count, int limit);
    int waited;
    waited = 0;
    while (scoreboard.ring_records[chan * 8 + queue] < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        scoreboard.fail($sformatf("queue %0d has %0d records after %0d cycles, expected %0d: %s",
                             queue, scoreboard.ring_records[chan * 8 + queue], limit, count, scoreboard.summary()));
        break;
      end
    end
  endtask

  // first beat with a kept byte accepted to its REQ offered at the east edge
  function automatic int header_cycles(rsr_job job);
    if (!scoreboard.first_req_cycle.exists(job.id) || !kept_beat_cycle.exists(job.id))
      return 999;
    return int'(scoreboard.first_req_cycle[job.id] - kept_beat_cycle[job.id]) - xbar_delay;
  endfunction

  function automatic void reset_shadow();
    scoreboard.clear();
    for (int index = 0; index < 4; index++)
      port_map[index] = '0;
    for (int ring = 0; ring < 64; ring++) begin
      next_seq[ring] = '0;
      opened[ring]   = 0;
    end
    opened_chan[0]     = 0;
    expected_status[0] = '0;
    in_progress[0]     = 0;
    open_cycle.delete();
    tag_job.delete();
  endfunction

  task automatic check_channels();
    bit [31:0] value;
    reg_check(chan_reg(0, 'h08), 32'(scoreboard.records[0]), "CH_JOBS");
    reg_read(chan_reg(0, 'h00), value);
    if (value !== expected_status[0])
      scoreboard.fail($sformatf("CH_STATUS reads 0x%08h, expected 0x%08h", value, expected_status[0]));
    if (value != 0) begin
      reg_write(chan_reg(0, 'h00), value);
      reg_check(chan_reg(0, 'h00), 32'd0, "CH_STATUS after clearing");
    end
    expected_status[0] = '0;
  endtask

  // every register at its reset value
  task automatic check_reset_values();
    reg_check(chan_reg(0, 'h00), 32'd0, "CH_STATUS reset value");
    reg_check(chan_reg(0, 'h04), 32'd0, "CH_IRQ_EN reset value");
    reg_check(chan_reg(0, 'h08), 32'd0, "CH_JOBS reset value");
    reg_check(chan_reg(0, 'h0C), 32'd0, "CH_INJECT reset value");
    for (int index = 0; index < 4; index++)
      reg_check(16'h00F0 + 16'(4 * index), 32'd0, "port map reset value");
    for (int queue = 0; queue < 8; queue++) begin
      reg_check(queue_reg(0, queue, 'h0), 32'd0, $sformatf("Q_BASE of queue %0d reset value", queue));
      reg_check(queue_reg(0, queue, 'h4), 32'd4, $sformatf("Q_SIZE of queue %0d reset value", queue));
      reg_check(queue_reg(0, queue, 'h8), 32'd0, $sformatf("Q_HEAD of queue %0d reset value", queue));
      reg_check(queue_reg(0, queue, 'hC), 32'd0, $sformatf("Q_TAIL of queue %0d reset value", queue));
    end
  endtask

  task automatic start_up();
    bit [31:0] value;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    monitor_on = 1'b1;
    rst_n <= 1'b1;
    wait_cycles(4);
    reg_read(chan_reg(0, 'h10), value);
    if (value[31:16] != 16'h5253 || value[7:0] < 1 || value[7:0] > 4 || value[15:8] != 0)
      scoreboard.fail($sformatf("CH_ID reads 0x%08h", value));
    stream_contexts = int'(value[7:0]);
    $display("stream contexts %0d", stream_contexts);
    check_reset_values();
    reg_write(queue_reg(0, 5, 'hC), 32'h0000_FFFF);
    reg_check(queue_reg(0, 5, 'hC), 32'd0, "Q_TAIL after a write to it");
    reg_check(chan_reg(0, 'h20), 32'd0, "unlisted channel offset");
    standard_port_map();
  endtask

  // ==========================================================================
  // Run: burst acceptance
  // ==========================================================================

  // Jobs opened ahead on all eight queues, then their beats in groups of
  // the given interleave with the engine offering a beat in every cycle.
  // The bench's crossbar drains each lane as a port that carries this
  // channel alone. Each job counts a slot for each of its lines and one for
  // its record, and jobs are added while the burst fits the given slots.
  // An exact burst then gets a last job that makes up the rest: one without
  // kept bytes for one slot, or of full beats for more. Mixed keep draws
  // both kinds itself, and with full keep every job of one or two beats
  // takes two slots.
  task automatic accept_burst(string name, int interleave, int min_beats, int spread, int style,
                              int slot_budget, bit exact, output int figure);
    rsr_job jobs[$];
    rsr_job job;
    int     slots;
    int     rest;
    int     beats;
    longint offered_start;
    longint accepted_start;

    slots = 0;
    forever begin
      job = make_job(0, jobs.size() % 8, below(64), min_beats + below(spread), style);
      if (slots + job.line_count() + 1 > slot_budget)
        break;
      jobs.push_back(job);
      slots += job.line_count() + 1;
    end
    rest  = slot_budget - slots;
    beats = (rest == 1) ? min_beats : 2 * (rest - 1);
    if (exact && rest != 0 && style == KEEP_MIXED && beats < min_beats + spread) begin
      job = make_job(0, jobs.size() % 8, below(64), beats, (rest == 1) ? KEEP_NONE : KEEP_FULL);
      jobs.push_back(job);
      slots += job.line_count() + 1;
    end
    if (exact && slots != slot_budget)
      scoreboard.fail($sformatf("%s: a burst of %0d slots came to %0d slots", name, slot_budget, slots));
    foreach (jobs[index])
      open_job(jobs[index], 0, 0);
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(20);

    offered_start  = offered[0];
    accepted_start = accepted[0];
    for (int first = 0; first < jobs.size(); first += interleave) begin
      rsr_job group[$];
      for (int index = first; index < first + interleave && index < jobs.size(); index++)
        group.push_back(jobs[index]);
      queue_interleaved(group, 1);
    end
    while (beat_queue[0].size() != 0)
      @(posedge clk);
    @(posedge clk);
    figure = int'((accepted[0] - accepted_start) * 1000 / (offered[0] - offered_start));
    $display("burst %s: %0d jobs, %0d slots, %0d beats accepted in %0d cycles offered, %0d per 1,000",
             name, jobs.size(), slots, accepted[0] - accepted_start, offered[0] - offered_start, figure);
    wait_idle(6000, name);
  endtask

  // Mixed jobs first, then jobs of one beat, two beats, and one or two
  // beats, each with full and mixed keep, in two rounds of bursts of up to
  // 240 slots. The rate is a goal that sign-off judges from the figure, so a
  // low rate is reported here without failing the run, which mutants and
  // gate runs repeat.
  task automatic test_burst();
    int    figure;
    int    least;
    int    worst;
    int    styles[2]       = '{KEEP_FULL, KEEP_MIXED};
    string style_names[2]  = '{"full", "mixed"};
    int    shortest[3]     = '{1, 2, 1};
    int    spread[3]       = '{1, 1, 2};
    string length_names[3] = '{"1-beat", "2-beat", "1- or 2-beat"};
    int    budgets[5]      = '{240, 212, 184, 152, 124};
    string name;

    for (int queue = 0; queue < 8; queue++)
      set_queue(0, queue, 32'h0100_0000 + 32'(queue) * 32'h2000, 4'd15);

    accept_burst("mixed jobs, two interleaved", (stream_contexts < 2) ? 1 : 2, 1, 16, KEEP_MIXED, 240, 1'b0, figure);
    least = figure;
    accept_burst("mixed jobs, three interleaved", (stream_contexts < 3) ? stream_contexts : 3, 1, 16, KEEP_MIXED,
                 240, 1'b0, figure);
    least = (figure < least) ? figure : least;
    $display("alone on the port, mixed jobs: at least %0d beats accepted in 1,000 cycles offered", least);
    worst = least;

    foreach (shortest[length])
      foreach (styles[index]) begin
        name  = $sformatf("%s jobs, %s keep", length_names[length], style_names[index]);
        least = 1000;
        for (int round = 0; round < 2; round++)
          foreach (budgets[size]) begin
            accept_burst($sformatf("%s, %0d slots", name, budgets[size]), 1, shortest[length], spread[length],
                         styles[index], budgets[size], 1'b0, figure);
            least = (figure < least) ? figure : least;
          end
        $display("alone on the port, %s: at least %0d beats accepted in 1,000 cycles offered", name, least);
        if (least < 990)
          $display("ACCEPTANCE BELOW GOAL alone on the port, %s: %0d beats accepted in 1,000 cycles offered, at least 990 expected",
                   name, least);
        worst = (least < worst) ? least : worst;
      end
    $display("FIGURE accept_beats_per_kcycle %0d", worst);
    $display("FIGURE cycles %0d", cycle);
    check_channels();
  endtask

  // Frees the ring entries of channel 0's queues once a burst has drained,
  // as software reads them, so that a sweep of many draws never fills a
  // ring. Rings under the given use are left alone, so that a sweep's first
  // draw runs as before.
  task automatic sweep_free_rings(int used_limit);
    int used;
    bit waited;

    waited = 1'b0;
    for (int queue = 0; queue < 8; queue++) begin
      used = int'(16'(16'(scoreboard.ring_written[queue]) - scoreboard.head[queue]));
      if (used < used_limit)
        continue;
      // Q_TAIL passes a record a few cycles after its write
      if (!waited)
        wait_cycles(16);
      waited = 1'b1;
      move_head(0, queue, 16'(scoreboard.ring_written[queue]));
    end
  endtask

  // One case of the burst run, named by +sweep=CASE, at every burst size
  // from the smallest to 240 slots, each burst filled to exactly its size,
  // in +draws=N rounds (1 by default) numbered from +first_draw=K (1 by
  // default). Each round sweeps every size again with new jobs from the
  // bench's generator, and the first round of a run without +seed is the
  // sweep of one draw a size. Mixed jobs are run two and three interleaved
  // at every size. A line "sweep CASE SIZE slots, draw D: RATE per 1,000"
  // gives each burst's rate.
  task automatic test_accept_sweep();
    string case_name;
    string names[7];
    int    styles[2]       = '{KEEP_FULL, KEEP_MIXED};
    string style_names[2]  = '{"full", "mixed"};
    int    shortest[3]     = '{1, 2, 1};
    int    spread[3]       = '{1, 1, 2};
    string length_names[3] = '{"one-beat", "two-beat", "one-or-two-beat"};
    int    interleaves[2];
    int    chosen;
    int    length;
    int    style;
    int    step;
    int    figure;
    int    least;
    int    draws;
    int    first_draw;

    names[0] = "alone-mixed-jobs";
    for (int index = 0; index < 6; index++)
      names[index + 1] = $sformatf("alone-%s-%s", length_names[index / 2], style_names[index % 2]);
    if (!$value$plusargs("sweep=%s", case_name))
      case_name = "";
    chosen = -1;
    foreach (names[index])
      if (names[index] == case_name)
        chosen = index;
    if (chosen < 0) begin
      scoreboard.fail($sformatf("accept_sweep: unknown case '%s'", case_name));
      return;
    end

    if (!$value$plusargs("draws=%d", draws))
      draws = 1;
    if (!$value$plusargs("first_draw=%d", first_draw))
      first_draw = 1;
    if (draws < 1 || first_draw < 1) begin
      scoreboard.fail($sformatf("accept_sweep: %0d draws from draw %0d", draws, first_draw));
      return;
    end

    for (int queue = 0; queue < 8; queue++)
      set_queue(0, queue, 32'h0100_0000 + 32'(queue) * 32'h2000, 4'd15);

    least = 1000;
    for (int draw = first_draw; draw < first_draw + draws; draw++)
      if (chosen == 0) begin
        interleaves[0] = (stream_contexts < 2) ? 1 : 2;
        interleaves[1] = (stream_contexts < 3) ? stream_contexts : 3;
        for (int size = 1; size <= 240; size++)
          foreach (interleaves[index]) begin
            accept_burst($sformatf("%s, %0d slots, %0d interleaved, draw %0d", case_name, size, interleaves[index],
                                   draw), interleaves[index], 1, 16, KEEP_MIXED, size, 1'b1, figure);
            sweep_free_rings(16384);
            $display("sweep %s %0d slots, %0d interleaved, draw %0d: %0d per 1,000", case_name, size,
                     interleaves[index], draw, figure);
            least = (figure < least) ? figure : least;
          end
      end else begin
        length = (chosen - 1) / 2;
        style  = styles[(chosen - 1) % 2];
        step   = (style == KEEP_FULL) ? 2 : 1;
        for (int size = step; size <= 240; size += step) begin
          accept_burst($sformatf("%s, %0d slots, draw %0d", case_name, size, draw), 1, shortest[length],
                       spread[length], style, size, 1'b1, figure);
          sweep_free_rings(16384);
          $display("sweep %s %0d slots, draw %0d: %0d per 1,000", case_name, size, draw, figure);
          least = (figure < least) ? figure : least;
        end
      end
    $display("sweep %s: at least %0d beats accepted in 1,000 cycles offered over %0d draws a size", case_name, least,
             draws);
    check_channels();
  endtask

  // ==========================================================================
  // Run: completion order, reorder entries and rings
  // ==========================================================================

  task automatic test_order();
    rsr_job jobs[$];
    rsr_job job;
    rsr_job other;
    rsr_job moved;
    int     records_before;
    bit [31:0] new_map;

    // every ring but queue 0 full, so the release scan reads queue 0 in every cycle
    for (int queue = 1; queue < 8; queue++) begin
      set_queue(0, queue, 32'h0010_0000 + 32'(queue) * 32'h100, 4'd2);
      for (int index = 0; index < 4; index++) begin
        job = make_job(0, queue, below(64), 1, KEEP_MIXED);
        send_job(job, 1, 0);
      end
    end
    wait_idle(3000, "rings filled");
    set_queue(0, 0, 32'h0011_0000, 4'd4);
    for (int index = 0; index < 8; index++) begin
      jobs.push_back(make_job(0, 0, below(64), 1, KEEP_FULL));
      open_job(jobs[index], 0, 0);
    end
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(8);
    foreach (jobs[index])
      queue_beats(jobs[index], 1, 0);
    wait_idle(2000, "single queue release");
    reg_check(queue_reg(0, 0, 'hC), 32'd8, "Q_TAIL of queue 0 after eight records");
    for (int queue = 1; queue < 8; queue++)
      move_head(0, queue, 16'd4);
    jobs.delete();

    // out-of-order finishes on two queues
    set_queue(0, 1, 32'h0200_0000, 4'd4);
    set_queue(0, 2, 32'h0200_0100, 4'd4);
    for (int index = 0; index < 6; index++)
      jobs.push_back(make_job(0, 1 + index % 2, below(64), 1 + below(5),
                              index == 3 ? KEEP_NONE : KEEP_MIXED));
    foreach (jobs[index])
      open_job(jobs[index], 0, 0);
    foreach (jobs[index])
      queue_beats(jobs[jobs.size() - 1 - index], 1, 2);
    wait_idle(4000, "out-of-order queues");
    jobs.delete();

    // 32 jobs outstanding on one queue finish in reverse order, sequence 0
    // last and without bytes while the DAT lane is stalled. The 33rd open
    // reuses sequence 0's tag and entry and waits for its record.
    set_queue(0, 4, 32'h0300_0000, 4'd6);
    for (int index = 0; index < 33; index++)
      jobs.push_back(make_job(0, 4, below(64), 1 + below(2), index == 0 ? KEEP_NONE : KEEP_MIXED));
    jobs[32].tag = jobs[0].tag;
    foreach (jobs[index])
      open_job(jobs[index], 0, 0);
    for (int index = 31; index >= 1; index--)
      queue_beats(jobs[index], 1, 0);
    records_before = scoreboard.ring_records[4];
    while (beat_queue[0].size() != 0 || scoreboard.pending_lines() != 0 || scoreboard.open_txn.size() != 0)
      @(posedge clk);
    wait_cycles(100);
    if (scoreboard.ring_records[4] != records_before)
      scoreboard.fail("records of queue 4 released ahead of sequence 0");
    dat_hold = 1'b1;
    queue_beats(jobs[0], 1, 0);
    queue_beats(jobs[32], 1, 0);
    wait_cycles(100);
    if (open_cycle.exists(jobs[32].id))
      scoreboard.fail("bench: the 33rd open went out before the record of sequence 0");
    dat_hold = 1'b0;
    wait_idle(4000, "33rd open");
    jobs.delete();

    // ring full, another queue goes on, then the head moves
    set_queue(0, 3, 32'h0012_3400, 4'd1);
    reg_check(queue_reg(0, 3, 4), 32'd1, "Q_SIZE written below 2");
    for (int index = 0; index < 6; index++) begin
      jobs.push_back(make_job(0, 3, below(64), 1 + below(3), KEEP_MIXED));
      send_job(jobs[index], 1, 0);
    end
    wait_records(0, 3, 8, 3000);
    wait_cycles(300);
    other = make_job(0, 5, below(64), 2, KEEP_FULL);
    send_job(other, 1, 0);
    wait_records(0, 5, 5, 1000);
    wait_cycles(100);
    if (scoreboard.ring_records[3] != 8)
      scoreboard.fail($sformatf("queue 3 wrote %0d records into a ring of 4 with head 4, 8 expected",
                                scoreboard.ring_records[3]));
    reg_check(queue_reg(0, 3, 'hC), 32'd8, "Q_TAIL of the full ring");
    move_head(0, 3, 16'd7);
    wait_idle(3000, "ring after the head moved");
    reg_check(queue_reg(0, 3, 'hC), 32'd10, "Q_TAIL after the head moved");
    jobs.delete();

    // frames wrap modulo 2^32
    job = new_job(0, 1, below(64));
    add_beats(job, 8, KEEP_FULL);
    job.frame = 32'hFFFF_FFFE;
    send_job(job, 1, 1);
    wait_idle(2000, "frame wrap");

    // a map change in the middle of a job never splits it
    set_queue(0, 7, 32'h0400_0000, 4'd6);
    moved = make_job(0, 7, 40, 24, KEEP_FULL);
    open_job(moved, 0, 4'b1100);
    queue_beats(moved, 1, 2);
    while (!first_beat_cycle.exists(moved.id))
      @(posedge clk);
    wait_cycles(3);
    new_map = port_map[2];
    new_map[17:16] = 2'd3;
    set_port_map(2, new_map);
    $display("map change written with %0d beats of the job still to go", beat_queue[0].size());
    if (beat_queue[0].size() < 8)
      scoreboard.fail("bench: the map change came too late in the job to test it");
    wait_idle(3000, "map change");
    $display("job across the map change stayed on port %0d", scoreboard.job_port[moved.id]);
    // map changes that land at every offset after a job's first beat
    for (int offset = 0; offset < 12; offset++) begin
      new_map = port_map[2];
      new_map[17:16] = new_map[17:16] ^ 2'd1;
      job = make_job(0, 7, 40, 8, KEEP_FULL);
      open_job(job, 0, 4'b1100);
      while (open_queue.size() != 0 || dsp_valid)
        @(posedge clk);
      wait_cycles(4);
      queue_beats(job, 1, 0);
      while (!first_beat_cycle.exists(job.id))
        @(posedge clk);
      wait_cycles(offset);
      set_port_map(2, new_map);
      wait_idle(1000, "map change near the first beat");
    end
    standard_port_map();
    job = make_job(0, 6, 40, 3, KEEP_FULL);
    send_job(job, 1, 0);
    wait_idle(2000, "job after the map change");
    standard_port_map();

    // The last beat of a job of 16, 32 and 32 kept bytes completes one line
    // and ends the next, so the injector's ready queue takes both lines in
    // one cycle and the record marker later. Each job moves the queue by
    // three entries. Three idle cycles before each job let the port keep up,
    // so the markers keep their distance and 264 jobs write a pair starting
    // at every entry of the queue.
    for (int queue = 0; queue < 8; queue++)
      set_queue(0, queue, 32'h0020_0000 + 32'(queue) * 32'h1000, 4'd10);
    for (int batch = 0; batch < 2; batch++) begin
      for (int index = 0; index < 132; index++) begin
        job = new_job(0, index % 8, below(64));
        job.add_beat(random_data(), 32'h0000_FFFF);
        add_beats(job, 2, KEEP_FULL);
        place(job);
        jobs.push_back(job);
        open_job(job, 0, 0);
      end
      while (open_queue.size() != 0 || dsp_valid)
        @(posedge clk);
      wait_cycles(8);
      foreach (jobs[index]) begin
        first_delay[jobs[index].id] = 1;
        for (int beat = 0; beat < 3; beat++)
          push_beat(jobs[index], beat, (beat == 0) ? 3 : 0);
      end
      wait_idle(4000, $sformatf("line pairs through the ready queue, batch %0d", batch));
      jobs.delete();
    end

    check_channels();
  endtask

  // ==========================================================================
  // Run: interleave limit, padding, paused lines, discards
  // ==========================================================================

  task automatic test_interleave();
    rsr_job jobs[$];
    rsr_job job;
    rsr_job paused;
    rsr_job bulk;
    beat_slot_t slot;

    set_queue(0, 0, 32'h0500_0000, 4'd8);
    for (int index = 0; index < stream_contexts; index++) begin
      jobs.push_back(make_job(0, 0, below(64), 4 + below(5), KEEP_MIXED));
      open_job(jobs[index], 0, 0);
    end
    queue_interleaved(jobs, 1);
    wait_idle(3000, "interleave at the limit");
    jobs.delete();

    // one more than the limit: its first beat comes after every other first beat
    for (int index = 0; index <= stream_contexts; index++) begin
      jobs.push_back(make_job(0, 0, below(64), 4 + below(4), KEEP_MIXED));
      open_job(jobs[index], 0, 0);
    end
    foreach (jobs[index]) begin
      slot.job   = jobs[index].id;
      slot.index = 0;
      slot.gap   = 0;
      first_delay[jobs[index].id] = 1;
      beat_queue[0].push_back(slot);
    end
    for (int beat = 1; beat < 8; beat++)
      foreach (jobs[index])
        if (beat < jobs[index].beats()) begin
          slot.job   = jobs[index].id;
          slot.index = beat;
          slot.gap   = below(2);
          beat_queue[0].push_back(slot);
        end
    wait_idle(3000, "interleave beyond the limit");
    jobs.delete();

    // A job discarded for the limit holds no context: once a job ends, the
    // next first beat gets a context while the discarded job goes on.
    for (int index = 0; index < stream_contexts + 2; index++) begin
      jobs.push_back(make_job(0, 0, below(64), 4, KEEP_FULL));
      open_job(jobs[index], 0, 0);
      first_delay[jobs[index].id] = 1;
    end
    slot.gap = 0;
    for (int index = 0; index <= stream_contexts; index++) begin
      slot.job   = jobs[index].id;
      slot.index = 0;
      beat_queue[0].push_back(slot);
    end
    for (int beat = 1; beat < 4; beat++) begin
      slot.job   = jobs[0].id;
      slot.index = beat;
      beat_queue[0].push_back(slot);
    end
    slot.job   = jobs[stream_contexts + 1].id;
    slot.index = 0;
    beat_queue[0].push_back(slot);
    for (int beat = 1; beat < 4; beat++)
      for (int index = 1; index < stream_contexts + 2; index++) begin
        slot.job   = jobs[index].id;
        slot.index = beat;
        beat_queue[0].push_back(slot);
      end
    wait_idle(3000, "context freed beside a discarded job");
    if (jobs[stream_contexts + 1].status != STATUS_OK)
      scoreboard.fail("bench: the job after the freed context was not expected to get it");
    jobs.delete();

    // Empty last beats after full beats. The DAT lane stops until the
    // staging buffer is full, so every slot holds old bytes in its upper half.
    set_queue(0, 2, 32'h0600_0000, 4'd8);
    job = make_job(0, 2, below(64), 560, KEEP_FULL);
    send_job(job, 1, 0);
    dat_hold       = 1'b1;
    tready_fell[0] = 1'b0;
    while (beat_queue[0].size() > 0 && !tready_fell[0])
      @(posedge clk);
    wait_cycles(20);
    dat_hold = 1'b0;
    if (!tready_fell[0])
      scoreboard.fail("bench: the filler never filled the staging buffer");
    wait_idle(3000, "filler");
    for (int full = 1; full <= 3; full++) begin
      job = new_job(0, 2, below(64));
      add_beats(job, full, KEEP_FULL);
      add_beats(job, 1, KEEP_NONE);
      place(job);
      send_job(job, 1, 0);
    end
    wait_idle(2000, "empty last beats");

    // One job opens a line and pauses while another fills the staging
    // buffer. The complete lines drain first and nothing deadlocks.
    if (stream_contexts >= 2) begin
      set_queue(0, 1, 32'h0600_8000, 4'd5);
      paused = new_job(0, 1, below(64));
      paused.add_beat(random_data(), 32'h000F_FFFF);
      add_beats(paused, 2, KEEP_MIXED);
      place(paused);
      bulk = make_job(0, 1, below(64), 640, KEEP_FULL);
      open_job(paused, 0, 0);
      open_job(bulk, 0, 0);
      first_delay[paused.id] = 1;
      first_delay[bulk.id]   = 1;
      slot.job   = paused.id;
      slot.index = 0;
      slot.gap   = 0;
      beat_queue[0].push_back(slot);
      for (int beat = 0; beat < bulk.beats(); beat++) begin
        slot.job   = bulk.id;
        slot.index = beat;
        beat_queue[0].push_back(slot);
      end
      for (int beat = 1; beat < paused.beats(); beat++) begin
        slot.job   = paused.id;
        slot.index = beat;
        beat_queue[0].push_back(slot);
      end
      // slow the DAT lane until the staging buffer is full and tready falls
      dat_pop_interval = 12;
      tready_fell[0]   = 1'b0;
      while (beat_queue[0].size() > 2 && !tready_fell[0])
        @(posedge clk);
      dat_pop_interval = 0;
      if (!tready_fell[0])
        scoreboard.fail("staging never filled while the paused line was open");
      wait_idle(8000, "paused line");
      if (scoreboard.first_dat_cycle.exists(paused.id) && scoreboard.last_dat_cycle.exists(bulk.id) &&
          scoreboard.first_dat_cycle[paused.id] <= scoreboard.last_dat_cycle[bulk.id])
        scoreboard.fail("a line of the paused job left before the last line of the job that passed it");
    end else begin
      $display("paused line skipped: one stream context");
    end

    // REQ credits withheld for 100 cycles while the DAT lane keeps going
    req_hold = 1'b1;
    for (int index = 0; index < 4; index++) begin
      job = make_job(0, 2, below(64), 2 + below(6), KEEP_MIXED);
      send_job(job, 1, 0);
    end
    wait_cycles(100);
    req_hold = 1'b0;
    wait_idle(2000, "REQ credits withheld");

    // REQ credits come back one in 24 cycles while DAT credits come at once,
    // so complete lines wait in the ready queue for their REQ credits
    req_pop_interval = 24;
    for (int index = 0; index < 3; index++) begin
      job = make_job(0, 2, below(64), 6 + below(6), KEEP_FULL);
      send_job(job, 1, 0);
    end
    wait_idle(3000, "REQ lane slower than the DAT lane");
    req_pop_interval = 0;

    // Every context is held by a long job while twenty one-beat jobs come,
    // each discarded for the limit, so their records fill the record queue
    // in turn
    set_queue(0, 4, 32'h0600_C000, 4'd5);
    set_queue(0, 5, 32'h0600_D000, 4'd6);
    for (int index = 0; index < stream_contexts; index++) begin
      jobs.push_back(make_job(0, 4, below(64), 2, KEEP_MIXED));
      open_job(jobs[index], 0, 0);
      first_delay[jobs[index].id] = 1;
      push_beat(jobs[index], 0, 0);
    end
    for (int index = 0; index < 20; index++) begin
      job = make_job(0, 5, below(64), 1, KEEP_MIXED);
      open_job(job, 0, 0);
      first_delay[job.id] = 1;
      push_beat(job, 0, 0);
    end
    foreach (jobs[index])
      push_beat(jobs[index], 1, 0);
    wait_idle(3000, "limit records in a row");
    jobs.delete();

    // a tag that was never opened
    job = make_job(0, 3, below(64), 3, KEEP_MIXED);
    queue_beats(job, -1, 0);
    wait_idle(2000, "unopened tag");
    if (first_beat_stall[job.id] > 16)
      scoreboard.fail($sformatf("tready held low %0d cycles for an unopened tag, at most 16 allowed",
                           first_beat_stall[job.id]));
    $display("unopened tag: first beat waited %0d cycles", first_beat_stall[job.id]);
    job = make_job(0, 3, below(64), 3, KEEP_MIXED);
    send_job(job, 1, 0);
    wait_idle(2000, "job after the unopened tag");

    // one-beat jobs never opened, with no beat behind them, each after an
    // odd or even number of beats
    for (int round = 0; round < 4; round++) begin
      job = make_job(0, 3, below(64), 1, KEEP_MIXED);
      queue_beats(job, -1, 0);
      wait_idle(2000, "unopened one-beat job alone");
      if (first_beat_stall[job.id] > 16)
        scoreboard.fail($sformatf("tready held low %0d cycles for an unopened one-beat job, at most 16 allowed",
                             first_beat_stall[job.id]));
      job = make_job(0, 3, below(64), 1 + round % 2, KEEP_MIXED);
      send_job(job, 1, 0);
      wait_idle(2000, "job after the unopened one-beat job");
    end

    // zero kept bytes
    job = make_job(0, 3, below(64), 1, KEEP_NONE);
    send_job(job, 1, 0);
    job = make_job(0, 3, below(64), 3, KEEP_NONE);
    send_job(job, 1, 0);
    wait_idle(2000, "zero kept bytes");
    check_channels();
  endtask

  // ==========================================================================
  // Run: job opens
  // ==========================================================================

  task automatic test_opens();
    rsr_job job;
    rsr_job first;
    rsr_job second;
    rsr_job reopen;
    rsr_job jobs[$];

    // first beat to REQ at the partition edge, for the record
    for (int round = 0; round < 4; round++) begin
      job = make_job(0, 0, below(64), 4, KEEP_FULL);
      send_job(job, 40, 0);
      wait_idle(1000, "header");
      $display("partition header %0d cycles", header_cycles(job));
    end
    // an empty first beat: the bound counts from the first kept byte
    job = new_job(0, 0, below(64));
    add_beats(job, 1, KEEP_NONE);
    add_beats(job, 3, KEEP_FULL);
    place(job);
    send_job(job, 40, 0);
    wait_idle(1000, "header after an empty beat");
    $display("partition header after an empty first beat %0d cycles", header_cycles(job));

    // first beat in the cycle after its open, on a tag whose entry is stale
    for (int round = 0; round < 4; round++) begin
      job = make_job(0, 1, core_on_port(round), 1 + below(4), KEEP_MIXED);
      job.tag = 8'h25;
      send_job(job, 1, 0);
      wait_idle(1000, "stale entry");
    end

    // first beat in the same cycle as its open
    for (int round = 0; round < 4; round++) begin
      job = make_job(0, 1, below(64), 1 + below(4), KEEP_MIXED);
      open_job(job, 0, 0);
      queue_beats(job, -1, 0);
      wait_idle(1000, "open and first beat together");
    end

    // back-to-back one-beat jobs with their opens in between
    set_queue(0, 2, 32'h0700_0000, 4'd7);
    for (int index = 0; index < 64; index++) begin
      job = make_job(0, 2, below(64), 1, KEEP_MIXED);
      job.tag = 8'h40 + 8'(index);
      send_job(job, 1, 0);
    end
    wait_idle(3000, "one-beat jobs");

    // Opens run ahead of one-beat jobs whose lookups hold the job table,
    // so the open queue fills and job_ready falls.
    for (int queue = 3; queue < 8; queue++)
      set_queue(0, queue, 32'h0700_1000 + 32'(queue) * 32'h100, 4'd6);
    dsp_ready_fell = 1'b0;
    for (int index = 0; index < 60; index++) begin
      job = make_job(0, 3 + index % 5, below(64), 1, KEEP_MIXED);
      send_job(job, 4, 0);
    end
    wait_idle(3000, "opens ahead of one-beat jobs");
    if (!dsp_ready_fell)
      scoreboard.fail("job_ready stayed high while opens ran ahead of one-beat jobs");

    // A first beat waits for more than 16 cycles behind another job's beats
    // and is not discarded. Tag A is opened again once its record is written.
    first  = make_job(0, 0, below(64), 4, KEEP_FULL);
    second = make_job(0, 1, below(64), 3, KEEP_FULL);
    reopen = make_job(0, 0, below(64), 2, KEEP_FULL);
    reopen.tag = first.tag;
    open_job(first, 0, 0);
    open_job(second, 0, 0);
    open_job(reopen, 0, 0);
    first_delay[first.id]  = 1;
    first_delay[second.id] = 1;
    first_delay[reopen.id] = 1;
    push_beat(first, 0, 0);
    push_beat(second, 0, 0);
    push_beat(first, 1, 20);
    push_beat(second, 1, 0);
    push_beat(first, 2, 20);
    push_beat(first, 3, 0);
    push_beat(second, 2, 0);
    for (int beat = 0; beat < reopen.beats(); beat++)
      push_beat(reopen, beat, 0);
    wait_idle(3000, "first beat behind a long job, tag reopened");

    // one-beat jobs on every queue in every cycle, rings with room
    for (int queue = 0; queue < 8; queue++)
      set_queue(0, queue, 32'h0800_0000 + 32'(queue) * 32'h1000, 4'd8);
    for (int index = 0; index < 176; index++) begin
      jobs.push_back(make_job(0, index % 8, below(64), 1, KEEP_MIXED));
      open_job(jobs[index], 0, 0);
    end
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(8);
    foreach (jobs[index])
      queue_beats(jobs[index], 1, 0);
    wait_idle(4000, "a record in every cycle");
    jobs.delete();

    // The same with a DAT lane that takes one flit in three cycles, so the
    // free line slots run low while every beat opens a line
    dat_pop_interval = 2;
    tready_fell[0]   = 1'b0;
    for (int index = 0; index < 200; index++) begin
      jobs.push_back(make_job(0, index % 8, below(64), 1, KEEP_HEAD));
      open_job(jobs[index], 0, 0);
      queue_beats(jobs[index], 1, 0);
    end
    wait_idle(6000, "one-beat jobs against a slow DAT lane");
    dat_pop_interval = 0;
    if (!tready_fell[0])
      scoreboard.fail("bench: tready never fell while the DAT lane was slow");
    check_channels();
  endtask

  // ==========================================================================
  // Run: SEC-DED errors through CH_INJECT
  // ==========================================================================

  task automatic test_ecc();
    rsr_job job;
    rsr_job clean;
    rsr_job doomed[$];
    bit [31:0] value;
    int baseline;
    int next_beat;
    int reorder_bits[7] = '{1, 6, 12, 21, 44, 60, 63};

    set_queue(0, 0, 32'h0800_0000, 4'd5);

    // header of a clean job, for the corrected one below
    job = make_job(0, 0, below(64), 4, KEEP_FULL);
    open_job(job, 0, 0);
    while (!open_cycle.exists(job.id))
      @(posedge clk);
    wait_cycles(40);
    queue_beats(job, 1, 0);
    wait_idle(1000, "clean entry");
    baseline = header_cycles(job);

    // single-bit error in the destination core field of the job table
    job = make_job(0, 0, below(64), 4, KEEP_FULL);
    reg_write(chan_reg(0, 'h0C), 32'h0000_0102);
    open_job(job, 0, 0);
    while (!open_cycle.exists(job.id))
      @(posedge clk);
    wait_cycles(40);
    reg_read(chan_reg(0, 'h0C), value);
    if (value[11:8] != 4'd0)
      scoreboard.fail($sformatf("CH_INJECT reads 0x%08h after the job-table write", value));
    queue_beats(job, 1, 0);
    wait_idle(1000, "job-table single-bit error");
    expected_status[0][ST_JT_CORR] = 1'b1;
    $display("corrected entry: partition header %0d cycles, %0d without the error", header_cycles(job), baseline);
    if (header_cycles(job) != baseline + 1)
      scoreboard.fail($sformatf("REQ after a corrected core bit took %0d cycles, %0d expected (one more than without)",
                                header_cycles(job), baseline + 1));

    // A corrected core bit while REQ credits are withheld, so the rebuilt
    // REQ waits behind the REQs of an earlier job
    req_hold = 1'b1;
    clean = make_job(0, 0, below(64), 10, KEEP_FULL);
    send_job(clean, 1, 0);
    while (!open_cycle.exists(clean.id))
      @(posedge clk);
    wait_cycles(20);
    job = make_job(0, 0, below(64), 4, KEEP_FULL);
    reg_write(chan_reg(0, 'h0C), 32'h0000_0103);
    open_job(job, 0, 0);
    while (!open_cycle.exists(job.id))
      @(posedge clk);
    wait_cycles(20);
    queue_beats(job, 1, 0);
    wait_cycles(60);
    req_hold = 1'b0;
    wait_idle(2000, "corrected entry behind withheld REQ credits");

    // double-bit error in the job table: no lines, no record
    job = make_job(0, 6, below(64), 3, KEEP_FULL);
    job.set_dropped();
    reg_write(chan_reg(0, 'h0C), 32'h0000_0209);
    open_job(job, 0, 0);
    while (!open_cycle.exists(job.id))
      @(posedge clk);
    wait_cycles(40);
    queue_beats(job, 1, 0);
    wait_idle(1000, "job-table double-bit error");
    expected_status[0][ST_JT_FATAL] = 1'b1;

    // Double-bit errors on jobs that start while a clean job holds the
    // first context, so that they land in the other contexts
    clean = make_job(0, 0, below(64), 3 + 2 * stream_contexts, KEEP_FULL);
    open_job(clean, 0, 0);
    while (!open_cycle.exists(clean.id))
      @(posedge clk);
    wait_cycles(20);
    for (int index = 1; index < stream_contexts; index++) begin
      job = make_job(0, 6, below(64), 3, KEEP_FULL);
      job.set_dropped();
      reg_write(chan_reg(0, 'h0C), 32'h0000_0200 | 32'(8 * index + 3));
      open_job(job, 0, 0);
      while (!open_cycle.exists(job.id))
        @(posedge clk);
      wait_cycles(20);
      doomed.push_back(job);
    end
    first_delay[clean.id] = 1;
    push_beat(clean, 0, 0);
    foreach (doomed[index]) begin
      first_delay[doomed[index].id] = 1;
      push_beat(doomed[index], 0, 0);
    end
    next_beat = 1;
    for (int beat = 1; beat < 3; beat++)
      foreach (doomed[index]) begin
        push_beat(clean, next_beat, 0);
        push_beat(doomed[index], beat, 0);
        next_beat++;
      end
    for (; next_beat < clean.beats(); next_beat++)
      push_beat(clean, next_beat, 0);
    wait_idle(1000, "double-bit errors beside a clean job");

    // single-bit error in staging bank 0
    reg_write(chan_reg(0, 'h0C), 32'h0000_044D);
    job = make_job(0, 0, below(64), 3, KEEP_FULL);
    send_job(job, 1, 0);
    wait_idle(1000, "staging single-bit error");
    expected_status[0][ST_ST_CORR] = 1'b1;
    reg_read(chan_reg(0, 'h0C), value);
    if (value[11:8] != 4'd0)
      scoreboard.fail($sformatf("CH_INJECT reads 0x%08h after the staging write", value));

    // double-bit error in staging bank 0: the line goes out empty
    reg_write(chan_reg(0, 'h0C), 32'h0000_0882);
    job = make_job(0, 0, below(64), 4, KEEP_FULL);
    job.poison_line(0);
    send_job(job, 1, 0);
    wait_idle(1000, "staging double-bit error");
    expected_status[0][ST_ST_FATAL] = 1'b1;
    check_channels();

    // the interrupt follows the enabled status bits
    reg_write(chan_reg(0, 'h0C), 32'h0000_0882);
    job = make_job(0, 0, below(64), 2, KEEP_FULL);
    job.poison_line(0);
    send_job(job, 1, 0);
    wait_idle(1000, "staging double-bit error");
    expected_status[0][ST_ST_FATAL] = 1'b1;
    if (cfg_irq !== 1'b0)
      scoreboard.fail($sformatf("cfg_irq is %b with CH_IRQ_EN clear", cfg_irq));
    reg_write(chan_reg(0, 'h04), 32'h0000_2000);
    wait_cycles(4);
    if (cfg_irq !== 1'b1)
      scoreboard.fail("cfg_irq low with ST_FATAL set and enabled");
    reg_write(chan_reg(0, 'h00), 32'h0000_2000);
    expected_status[0][ST_ST_FATAL] = 1'b0;
    wait_cycles(4);
    if (cfg_irq !== 1'b0)
      scoreboard.fail("cfg_irq high after ST_FATAL was cleared");
    reg_write(chan_reg(0, 'h04), 32'h0000_0000);
    check_channels();

    // Flipped upper-half-empty flag on a line with an empty upper half, then
    // on a full line: corrected, data intact, ST_CORR set
    for (int beats = 1; beats <= 2; beats++) begin
      reg_write(chan_reg(0, 'h0C), 32'h0000_1000);
      job = make_job(0, 0, below(64), beats, KEEP_FULL);
      send_job(job, 1, 0);
      wait_idle(1000, "staging flag error");
      expected_status[0][ST_ST_CORR] = 1'b1;
      reg_read(chan_reg(0, 'h0C), value);
      if (value[12] != 1'b0)
        scoreboard.note("flag_inject", $sformatf("CH_INJECT reads 0x%08h after the staging write, bit 12 still armed", value));
      check_channels();
    end

    // Single-bit reorder errors in the port, core, slot, sequence, reserved
    // and check fields. Cores on port 2 make a flipped bit 1 send the
    // completion to port 0.
    set_queue(0, 3, 32'h0900_0000, 4'd4);
    set_queue(0, 4, 32'h0900_1000, 4'd4);
    foreach (reorder_bits[index]) begin
      reg_write(chan_reg(0, 'h0C), 32'h0000_2000 | 32'(reorder_bits[index]));
      job = make_job(0, 3, core_on_port(2), 1 + below(4), KEEP_MIXED);
      send_job(job, 1, 0);
      wait_idle(1000, $sformatf("reorder single-bit error at bit %0d", reorder_bits[index]));
      expected_status[0][ST_RO_CORR] = 1'b1;
      reg_read(chan_reg(0, 'h0C), value);
      if (value[14:13] != 2'd0)
        scoreboard.fail($sformatf("CH_INJECT reads 0x%08h after the reorder-table write", value));
      reg_check(queue_reg(0, 3, 'hC), 32'(scoreboard.tail[3]), "Q_TAIL of queue 3 after a corrected reorder word");
      if (index == 0) begin
        if (cfg_irq !== 1'b0)
          scoreboard.fail($sformatf("cfg_irq is %b with CH_IRQ_EN clear", cfg_irq));
        reg_write(chan_reg(0, 'h04), 32'h0000_4000);
        wait_cycles(4);
        if (cfg_irq !== 1'b1)
          scoreboard.fail("cfg_irq low with RO_CORR set and enabled");
      end
      check_channels();
      if (index == 0) begin
        wait_cycles(4);
        if (cfg_irq !== 1'b0)
          scoreboard.fail("cfg_irq high after RO_CORR was cleared");
        reg_write(chan_reg(0, 'h04), 32'h0000_0000);
      end
    end

    // An armed reorder error waits through jobs that park no record: one
    // lost to a job-table double error, armed with the same index, and one
    // never opened
    reg_write(chan_reg(0, 'h0C), 32'h0000_2200 | 32'd14);
    job = make_job(0, 6, below(64), 2, KEEP_FULL);
    job.set_dropped();
    open_job(job, 0, 0);
    while (!open_cycle.exists(job.id))
      @(posedge clk);
    wait_cycles(40);
    queue_beats(job, 1, 0);
    wait_idle(1000, "job-table double-bit error with a reorder error armed");
    expected_status[0][ST_JT_FATAL] = 1'b1;
    job = make_job(0, 3, core_on_port(1), 2, KEEP_FULL);
    queue_beats(job, -1, 0);
    wait_idle(1000, "unopened job with a reorder error armed");
    expected_status[0][ST_UNOPENED] = 1'b1;
    reg_read(chan_reg(0, 'h0C), value);
    if (value[14:8] != 7'b010_0000)
      scoreboard.fail($sformatf("CH_INJECT reads 0x%08h after two jobs without a record, bit 13 alone expected", value));
    job = make_job(0, 3, core_on_port(1), 2, KEEP_FULL);
    send_job(job, 1, 0);
    wait_idle(1000, "reorder single-bit error after two discarded jobs");
    expected_status[0][ST_RO_CORR] = 1'b1;
    reg_read(chan_reg(0, 'h0C), value);
    if (value[14:13] != 2'd0)
      scoreboard.fail($sformatf("CH_INJECT reads 0x%08h after the reorder-table write", value));
    check_channels();

    // A double error across the bit 63/0 wrap loses the record and stops
    // queue 3 until rst_n, while queue 4 goes on
    reg_write(chan_reg(0, 'h0C), 32'h0000_4000 | 32'd63);
    scoreboard.stop_queue(0, 3);
    job = make_job(0, 3, core_on_port(2), 3, KEEP_FULL);
    job.flags[0] = 1'b1;
    send_job(job, 1, 0);
    wait_idle(1000, "reorder double-bit error");
    expected_status[0][ST_RO_FATAL] = 1'b1;
    reg_read(chan_reg(0, 'h0C), value);
    if (value[14:13] != 2'd0)
      scoreboard.fail($sformatf("CH_INJECT reads 0x%08h after the reorder-table write", value));
    if (cfg_irq !== 1'b0)
      scoreboard.fail($sformatf("cfg_irq is %b with CH_IRQ_EN clear", cfg_irq));
    reg_write(chan_reg(0, 'h04), 32'h0000_8000);
    wait_cycles(4);
    if (cfg_irq !== 1'b1)
      scoreboard.fail("cfg_irq low with RO_FATAL set and enabled");
    for (int index = 0; index < 2; index++) begin
      job = make_job(0, 3, core_on_port(2), 1 + below(5), KEEP_MIXED);
      job.flags[0] = 1'b1;
      send_job(job, 1, 0);
      job = make_job(0, 4, core_on_port(1), 1 + below(5), KEEP_MIXED);
      job.flags[0] = 1'b1;
      send_job(job, 1, 0);
    end
    wait_idle(2000, "queue 4 beside the stopped queue 3");
    reg_check(queue_reg(0, 3, 'hC), 32'(scoreboard.tail[3]), "Q_TAIL of the stopped queue 3");
    reg_check(queue_reg(0, 4, 'hC), 32'(scoreboard.tail[4]), "Q_TAIL of queue 4");
    check_channels();
    wait_cycles(4);
    if (cfg_irq !== 1'b0)
      scoreboard.fail("cfg_irq high after RO_FATAL was cleared");

    // later records of the stopped queue raise no second RO_FATAL
    job = make_job(0, 3, core_on_port(2), 2, KEEP_FULL);
    send_job(job, 1, 0);
    wait_idle(1000, "stopped queue 3 after RO_FATAL was cleared");
    check_channels();
    reg_write(chan_reg(0, 'h04), 32'h0000_0000);

    // rst_n restarts queue 3 at sequence 0 and ring index 0
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(10);
    reset_shadow();
    rst_n <= 1'b1;
    wait_cycles(4);
    standard_port_map();
    set_queue(0, 3, 32'h0900_2000, 4'd4);
    job = make_job(0, 3, core_on_port(2), 2, KEEP_FULL);
    send_job(job, 1, 0);
    wait_idle(1000, "queue 3 after rst_n");
    reg_check(queue_reg(0, 3, 'hC), 32'd1, "Q_TAIL of queue 3 after rst_n and one record");
    check_channels();
  endtask

  // ==========================================================================
  // Run: reset in mid-traffic
  // ==========================================================================

  task automatic test_reset();
    rsr_job    job;
    rsr_job    first_job;
    rsr_job    waiting;
    rsr_job    parked;
    rsr_job    filler;
    bit [31:0] value;

    set_queue(0, 0, 32'h0A00_0000, 4'd6);
    for (int index = 0; index < 8; index++) begin
      job = make_job(0, 0, below(64), 4 + below(20), KEEP_MIXED);
      send_job(job, 1, 1);
    end
    wait_cycles(120);

    // reset in the middle of the traffic
    @(posedge clk);
    rst_n <= 1'b0;
    flush_drivers = 1'b1;
    wait_cycles(4);
    reset_shadow();
    wait_cycles(12);

    // Open and engine beat offered from the first cycle after release, and
    // a register request in the first cycle that the port allows
    first_job = make_job(0, 0, 5, 6, KEEP_FULL);
    @(negedge clk);
    flush_drivers = 1'b0;
    open_job(first_job, 0, 0);
    queue_beats(first_job, -1, 0);
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(2);
    reg_read(chan_reg(0, 'h10), value);
    if (value != {16'h5253, 8'd0, 8'(stream_contexts)})
      scoreboard.note("first_cfg", $sformatf("CH_ID read in the first allowed cycle after reset returns 0x%08h", value));
    wait_idle(2000, "job after reset");
    reg_check(queue_reg(0, 0, 4), 32'd4, "Q_SIZE after reset");
    reg_check(16'h00F0, 32'd0, "port map after reset");

    // normal traffic again
    standard_port_map();
    set_queue(0, 1, 32'h0A00_1000, 4'd6);
    for (int index = 0; index < 6; index++) begin
      job = make_job(0, 1, below(64), 1 + below(12), KEEP_MIXED);
      send_job(job, 1, 1);
    end
    wait_idle(4000, "traffic after reset");
    check_channels();

    // A record parked behind a full ring does not survive rst_n. Nothing is
    // written for queue 0 afterwards until a new job, which gets index 0.
    set_queue(0, 0, 32'h0A00_2000, 4'd2);
    for (int index = 0; index < 5; index++) begin
      job = make_job(0, 0, below(64), 1 + below(3), KEEP_MIXED);
      send_job(job, 1, 0);
    end
    wait_records(0, 0, 4, 2000);
    while (beat_queue[0].size() != 0 || eng_tvalid[0])
      @(posedge clk);
    wait_cycles(100);
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(10);
    reset_shadow();
    rst_n <= 1'b1;
    wait_cycles(4);
    check_reset_values();
    standard_port_map();
    set_queue(0, 0, 32'h0A00_2000, 4'd2);
    wait_cycles(1000);
    reg_check(queue_reg(0, 0, 'hC), 32'd0, "Q_TAIL of queue 0 after rst_n");

    // The first record after rst_n parks behind an unfinished job of its
    // queue while a filler takes the free line slots, none of which may be
    // its own. The unfinished job's record gets index 0.
    set_queue(0, 2, 32'h0A00_4000, 4'd8);
    waiting = make_job(0, 0, below(64), 2, KEEP_FULL);
    parked  = make_job(0, 0, below(64), 1, KEEP_FULL);
    filler  = make_job(0, 2, below(64), 560, KEEP_FULL);
    open_job(waiting, 0, 0);
    open_job(parked, 0, 0);
    first_delay[waiting.id] = 1;
    first_delay[parked.id]  = 1;
    push_beat(waiting, 0, 0);
    push_beat(parked, 0, 0);
    wait_cycles(100);
    send_job(filler, 1, 0);
    push_beat(waiting, 1, 0);
    dat_hold       = 1'b1;
    tready_fell[0] = 1'b0;
    while (beat_queue[0].size() > 1 && !tready_fell[0])
      @(posedge clk);
    wait_cycles(20);
    dat_hold = 1'b0;
    if (!tready_fell[0])
      scoreboard.fail("bench: the filler never filled the staging buffer");
    wait_idle(3000, "first record after rst_n, parked behind a filler");
    check_channels();
  endtask

  // ==========================================================================
  // Run: feedthrough under traffic
  // ==========================================================================

  task automatic test_feedthrough();
    rsr_job job;
    set_queue(0, 0, 32'h0B00_0000, 4'd6);
    for (int index = 0; index < 12; index++) begin
      job = make_job(0, 0, below(64), 1 + below(10), KEEP_MIXED);
      send_job(job, 1, 1);
    end
    wait_idle(4000, "feedthrough traffic");
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(10);
    reset_shadow();
    rst_n <= 1'b1;
    wait_cycles(10);
    check_channels();
  endtask

  // ==========================================================================
  // Run: REQ credits withheld under one-beat jobs
  // ==========================================================================

  // One-beat jobs with full keep, all opened ahead and all on port 0, come in
  // every cycle while the crossbar returns no REQ credit for a stretch. The
  // REQs of the lines taken meanwhile wait in the partition, and every one
  // must leave once, ahead of its two DAT flits, when credits return.
  task automatic test_req_stall();
    rsr_job jobs[$];
    int     stretches[4] = '{40, 100, 400, 100};
    int     lead[4]      = '{0, 0, 0, 12};

    for (int index = 0; index < 4; index++)
      set_port_map(index, 32'h0000_0000);
    for (int queue = 0; queue < 8; queue++)
      set_queue(0, queue, 32'h0C00_0000 + 32'(queue) * 32'h1000, 4'd8);

    foreach (stretches[round]) begin
      for (int index = 0; index < 48; index++) begin
        jobs.push_back(make_job(0, index % 8, below(64), 1, KEEP_FULL));
        open_job(jobs[index], 0, 0);
      end
      while (open_queue.size() != 0 || dsp_valid)
        @(posedge clk);
      wait_cycles(8);
      foreach (jobs[index])
        queue_beats(jobs[index], 1, 0);
      wait_cycles(lead[round]);
      req_hold = 1'b1;
      wait_cycles(stretches[round]);
      $display("cycle %0d: REQ credits return after %0d cycles, %0d of %0d beats taken", cycle,
               stretches[round], 48 - beat_queue[0].size(), 48);
      req_hold = 1'b0;
      wait_idle(3000, $sformatf("one-beat jobs after %0d cycles without REQ credits", stretches[round]));
      jobs.delete();
    end
    check_channels();
  endtask

  // ==========================================================================
  // Run: record of a job discarded for the limit
  // ==========================================================================

  // Every context is held by a long job when the first beat of a long job T
  // comes, which is discarded for the limit. The dispatcher opens T's tag
  // again as soon as T's record is written, and then a new tag U. U's first
  // beat follows the end of the first long job. T's record may only be
  // written once T's tlast is taken, and U's job must run.
  task automatic test_limit_record();
    rsr_job     busy[$];
    rsr_job     limited;
    rsr_job     reopened;
    rsr_job     late;
    beat_slot_t stream[$];
    beat_slot_t slot;
    bit         first_ended;
    bit         late_queued;
    int         waited;

    for (int queue = 0; queue < 3; queue++)
      set_queue(0, queue, 32'h0D00_0000 + 32'(queue) * 32'h1000, 4'd6);

    for (int index = 0; index < stream_contexts; index++) begin
      busy.push_back(make_job(0, 0, below(64), 200, KEEP_FULL));
      open_job(busy[index], 0, 0);
      first_delay[busy[index].id] = 1;
    end
    limited = make_job(0, 1, below(64), 300, KEEP_FULL);
    open_job(limited, 0, 0);
    first_delay[limited.id] = 1;
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(100);

    // the bench's dispatcher holds these until the record of T is written
    reopened = make_job(0, 1, below(64), 2, KEEP_FULL);
    reopened.tag = limited.tag;
    late = make_job(0, 2, below(64), 6, KEEP_FULL);
    open_job(reopened, 0, 0);
    open_job(late, 0, 0);
    first_delay[reopened.id] = 1;
    first_delay[late.id]     = 1;

    // beat by beat, T's first beat after four rounds of the others
    slot.gap = 0;
    for (int beat = 0; beat < 300; beat++) begin
      foreach (busy[index])
        if (beat < busy[index].beats()) begin
          slot.job   = busy[index].id;
          slot.index = beat;
          stream.push_back(slot);
        end
      if (beat >= 4) begin
        slot.job   = limited.id;
        slot.index = beat - 4;
        stream.push_back(slot);
      end
    end
    for (int beat = 296; beat < 300; beat++) begin
      slot.job   = limited.id;
      slot.index = beat;
      stream.push_back(slot);
    end

    // U's beats go in every second place once the first long job has ended
    // and U is opened
    first_ended = 1'b0;
    late_queued = 1'b0;
    waited      = 0;
    while (stream.size() != 0 || !late_queued) begin
      if (!late_queued && first_ended && open_cycle.exists(late.id)) begin
        for (int beat = 0; beat < late.beats(); beat++) begin
          slot.job   = late.id;
          slot.index = beat;
          stream.insert((2 * beat < stream.size()) ? 2 * beat : stream.size(), slot);
        end
        $display("cycle %0d: first beat of %s queued, its open taken at cycle %0d",
                 cycle, late.describe(), open_cycle[late.id]);
        late_queued = 1'b1;
      end
      while (beat_queue[0].size() < 2 && stream.size() != 0) begin
        slot = stream.pop_front();
        beat_queue[0].push_back(slot);
        if (slot.job == busy[0].id && slot.index == busy[0].beats() - 1)
          first_ended = 1'b1;
      end
      @(posedge clk);
      waited++;
      if (waited > 6000) begin
        scoreboard.fail($sformatf("bench: U (%s) was never opened", late.describe()));
        break;
      end
    end
    for (int beat = 0; beat < reopened.beats(); beat++)
      push_beat(reopened, beat, 0);
    wait_idle(3000, "job after the reopen of a tag discarded for the limit");
    if (!scoreboard.record_done.exists(late.id))
      scoreboard.fail($sformatf("%s lost: its first beat came after its open, but no record was written",
                                late.describe()));
    check_channels();
  endtask

  // ==========================================================================
  // Run: a stream of jobs without bytes
  // ==========================================================================

  // 96 one-beat jobs on eight queues come one beat a cycle, three of every
  // four without a byte. A job without lines is complete at its tlast, so
  // records arrive at up to one a cycle, faster than they are written. The
  // block must hold the engine stream and write every record once, in
  // order on each queue.
  task automatic test_empty_jobs();
    rsr_job jobs[$];

    for (int queue = 0; queue < 8; queue++)
      set_queue(0, queue, 32'h0F00_0000 + 32'(queue) * 32'h1000, 4'd6);
    for (int index = 0; index < 96; index++) begin
      jobs.push_back(make_job(0, index % 8, below(64), 1, index % 4 == 3 ? KEEP_FULL : KEEP_NONE));
      open_job(jobs[index], 0, 0);
    end
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(8);
    foreach (jobs[index])
      queue_beats(jobs[index], 1, 0);
    wait_idle(3000, "one-beat jobs without bytes");
    check_channels();
  endtask

  // ==========================================================================
  // Run: rebuilt REQs behind withheld REQ credits
  // ==========================================================================

  // REQ credits are withheld while a job whose job-table word carries a
  // corrected bit in a field of its REQ (core, level or frame) follows an
  // earlier job of 4 to 6 lines, so that its rebuilt REQ waits in the REQ
  // queue behind 0 to 2 line REQs and is sent after them once credits
  // return. The number of REQs ahead changes from round to round, so that
  // over the 12 rounds the rebuilt REQs take every place of the queue. Each
  // REQ must leave once, with the corrected fields and its own opcode.
  task automatic test_fix_stall();
    rsr_job clean;
    rsr_job job;
    int     bits[6] = '{0, 3, 6, 7, 20, 49};

    set_queue(0, 0, 32'h0E00_0000, 4'd6);
    for (int round = 0; round < 12; round++) begin
      req_hold = 1'b1;
      clean = make_job(0, 0, below(64), 2 * (4 + round % 3), KEEP_FULL);
      send_job(clean, 1, 0);
      while (!open_cycle.exists(clean.id))
        @(posedge clk);
      wait_cycles(20);
      job = make_job(0, 0, below(64), 4, KEEP_FULL);
      reg_write(chan_reg(0, 'h0C), 32'h0000_0100 | 32'(bits[round % 6]));
      open_job(job, 0, 0);
      while (!open_cycle.exists(job.id))
        @(posedge clk);
      wait_cycles(20);
      queue_beats(job, 1, 0);
      wait_cycles(60);
      req_hold = 1'b0;
      wait_idle(2000, $sformatf("rebuilt REQ behind %0d line REQs, job-table bit %0d",
                                round % 3, bits[round % 6]));
      expected_status[0][ST_JT_CORR] = 1'b1;
    end
    check_channels();
  endtask

  // ==========================================================================
  // Run: first beats behind a beat held at the pins
  // ==========================================================================

  // Reset in the middle of a run, after a fault that stops a queue
  task automatic restart_partition();
    @(posedge clk);
    rst_n <= 1'b0;
    flush_drivers = 1'b1;
    req_hold = 1'b0;
    wait_cycles(8);
    reset_shadow();
    @(negedge clk);
    flush_drivers = 1'b0;
    rst_n <= 1'b1;
    wait_cycles(16);
    standard_port_map();
    for (int queue = 0; queue < 8; queue++)
      set_queue(0, queue, 32'h0900_0000 + 32'(queue) * 32'h1_0000, 4'd12);
  endtask

  // The oldest job that still waits for a line, with the beat taken ahead
  // of it
  function automatic string oldest_missing(rsr_job jobs[$]);
    foreach (jobs[index])
      if (first_beat_cycle.exists(jobs[index].id) && scoreboard.lines_left.exists(jobs[index].id) &&
          scoreboard.lines_left[jobs[index].id] != 0) begin
        string  text;
        int     ahead;
        longint taken;
        taken = first_beat_cycle[jobs[index].id];
        text  = $sformatf("%s, opened in cycle %0d, beat taken in cycle %0d",
                          jobs[index].describe(), open_cycle[jobs[index].id], taken);
        ahead = -1;
        foreach (jobs[other])
          if (first_beat_cycle.exists(jobs[other].id) && first_beat_cycle[jobs[other].id] < taken &&
              (ahead < 0 || first_beat_cycle[jobs[other].id] > first_beat_cycle[jobs[ahead].id]))
            ahead = other;
        if (ahead >= 0)
          text = {text, $sformatf(", behind tag 0x%02h taken in cycle %0d after %0d cycles offered with eng_tready low",
                                  jobs[ahead].tag, first_beat_cycle[jobs[ahead].id],
                                  first_beat_stall.exists(jobs[ahead].id) ? first_beat_stall[jobs[ahead].id] : 0)};
        return text;
      end
    return "none found";
  endfunction

  // Opened one-beat jobs go in at one beat per cycle while the crossbar
  // returns no REQ credit. The beat of tag 141 that the pins refuse stays
  // offered, and once it has been refused for 20 cycles the beats behind it
  // are taken out and the job of tag 46 goes next. Credits return, and the
  // open of tag 46 is sent the given number of cycles later. Its beat
  // follows tag 141's as soon as both are allowed. The round tells whether
  // the open came one cycle before tag 141's beat was taken, with tag 46's
  // beat in the next cycle, and how far it was from that.
  task automatic held_beat_round(int open_after, inout int position, output longint open_to_beat,
                                 output bit reached);
    rsr_job     fill[$];
    rsr_job     order[$];
    rsr_job     held;
    rsr_job     next;
    beat_slot_t behind[$];
    longint     release_cycle;
    longint     beat_gap;
    int         waited;
    bit [31:0]  value;

    next_tag[0] = 8'd150;
    for (int index = 0; index < 24; index++) begin
      fill.push_back(make_job(0, 1 + index % 7, below(64), 1, KEEP_FULL));
      open_job(fill[index], 0, 0);
    end
    held = make_job(0, 1, below(64), 1, KEEP_FULL);
    held.tag = 8'd141;
    open_job(held, 0, 0);
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(8);

    // beats until the pins refuse one for 20 cycles
    req_hold = 1'b1;
    foreach (fill[index]) begin
      if (index == position)
        order.push_back(held);
      order.push_back(fill[index]);
    end
    foreach (order[index])
      queue_beats(order[index], 1, 0);
    waited = 0;
    while (!(eng_tvalid[0] && beat_queue[0].size() != 0 && first_beat_stall.exists(beat_queue[0][0].job) &&
             first_beat_stall[beat_queue[0][0].job] >= 20) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400) begin
      scoreboard.fail("bench: no beat was refused at the pins for 20 cycles with REQ credits held back");
      req_hold = 1'b0;
      return;
    end
    if (beat_queue[0][0].job != held.id) begin
      foreach (order[index])
        if (order[index].id == beat_queue[0][0].job)
          position = index;
      $display("cycle %0d: the pins refused beat %0d, so tag 141 moves there", cycle, position);
      req_hold = 1'b0;
      wait_idle(1500, "beats ahead of tag 141");
      return;
    end
    while (beat_queue[0].size() > 1)
      behind.push_back(beat_queue[0].pop_back());

    // credits back, then the open of tag 46 and its beat
    next = make_job(0, 0, below(64), 1, KEEP_FULL);
    next.tag = 8'd46;
    @(negedge clk);
    req_hold = 1'b0;
    release_cycle = cycle;
    wait_cycles(open_after);
    @(negedge clk);
    open_job(next, 0, 0);
    queue_beats(next, 1, 0);
    while (behind.size() != 0)
      beat_queue[0].push_back(behind.pop_back());
    order.push_back(next);
    waited = 0;
    while (!(drivers_idle() && scoreboard.idle()) && waited < 300) begin
      @(posedge clk);
      waited++;
    end

    if (!first_beat_cycle.exists(held.id) || !first_beat_cycle.exists(next.id) || !open_cycle.exists(next.id)) begin
      scoreboard.fail("bench: the beat of tag 141, the open of tag 46 or its beat was not taken");
      return;
    end
    open_to_beat = first_beat_cycle[held.id] - open_cycle[next.id];
    beat_gap     = first_beat_cycle[next.id] - first_beat_cycle[held.id];
    reached      = (open_to_beat == 1 && beat_gap == 1 && first_beat_stall[held.id] >= 16);
    $display("cycle %0d: tag 141 taken %0d cycles after the release and after %0d cycles refused; tag 46 opened %0d cycles before it and taken %0d cycles after it",
             cycle, first_beat_cycle[held.id] - release_cycle, first_beat_stall[held.id], open_to_beat, beat_gap);
    reg_read(chan_reg(0, 'h00), value);
    if (!scoreboard.record_done.exists(next.id) || value[ST_UNOPENED]) begin
      scoreboard.note($sformatf("held beat %0d", open_after),
                      $sformatf("cycle %0d: CH_STATUS 0x%08h, the job of tag 46 discarded although its open came first: %s",
                                cycle, value, oldest_missing(order)));
      restart_partition();
    end else if (value != expected_status[0]) begin
      scoreboard.note($sformatf("held beat status %0d", open_after),
                      $sformatf("cycle %0d: CH_STATUS reads 0x%08h, expected 0x%08h", cycle, value, expected_status[0]));
    end
  endtask

  // One-beat jobs with full keep while the crossbar keeps back REQ credits
  // for 40 to 400 cycles at a time. A job's open is sent when at most one
  // beat waits. Half of the opens go at once, so that a beat is offered in
  // every cycle, and the rest wait until the beat offered has been refused
  // for 8 to 40 cycles, or has been taken, so that opens come at every
  // point of a refusal.
  task automatic held_beat_traffic(int span);
    rsr_job    order[$];
    rsr_job    job;
    longint    stop;
    longint    switch_cycle;
    int        patience;
    int        refused;
    bit [31:0] value;

    stop         = cycle + span;
    patience     = 0;
    switch_cycle = cycle + 20;
    while (cycle < stop) begin
      @(negedge clk);
      if (cycle >= switch_cycle) begin
        req_hold     = !req_hold;
        switch_cycle = cycle + (req_hold ? 40 + below(361) : 20 + below(181));
      end
      refused = 0;
      if (eng_tvalid[0] && beat_queue[0].size() != 0 && first_beat_stall.exists(beat_queue[0][0].job))
        refused = first_beat_stall[beat_queue[0][0].job];
      if (open_queue.size() == 0 && !dsp_valid &&
          (beat_queue[0].size() == 0 || (beat_queue[0].size() == 1 && (patience == 0 || refused >= patience)))) begin
        job = make_job(0, below(8), below(64), 1, KEEP_FULL);
        send_job(job, 1, 0);
        order.push_back(job);
        patience = below(2) ? 0 : 8 + below(33);
      end
      if (!req_hold && below(64) == 0) begin
        @(posedge clk);
        reg_read(chan_reg(0, 'h00), value);
        if (value[ST_UNOPENED]) begin
          scoreboard.note("held beat traffic",
                          $sformatf("cycle %0d: CH_STATUS.UNOPENED set, every job was opened no later than its beat: %s",
                                    cycle, oldest_missing(order)));
          restart_partition();
          return;
        end
      end
    end
    req_hold = 1'b0;
    wait_idle(2000, "one-beat jobs with REQ credits held back");
    $display("%0d one-beat jobs in %0d cycles", order.size(), span);
  endtask

  task automatic test_held_beats();
    longint open_to_beat;
    int     open_after;
    int     position;
    bit     reached;

    scoreboard.max_failures = 50;
    for (int queue = 0; queue < 8; queue++)
      set_queue(0, queue, 32'h0900_0000 + 32'(queue) * 32'h1_0000, 4'd12);

    // The first round finds how long tag 141 waits after the release, and
    // the next ones move the open of tag 46 to one cycle before that beat
    open_after = 0;
    position   = 12;
    reached    = 1'b0;
    for (int round = 0; round < 8 && !reached; round++) begin
      open_to_beat = 0;
      held_beat_round(open_after, position, open_to_beat, reached);
      if (open_to_beat == 0)
        continue;
      open_after = open_after + int'(open_to_beat) - 1;
      if (open_after < 0)
        open_after = 0;
    end
    if (!reached)
      scoreboard.fail("bench: the open of tag 46 never came one cycle before the beat of tag 141");
    held_beat_traffic(3000);
    check_channels();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    int seed;
    for (int chan = 0; chan < 8; chan++) begin
      eng_tvalid[chan] = 1'b0;
      eng_tdata[chan]  = '0;
      eng_tkeep[chan]  = '0;
      eng_tid[chan]    = '0;
      eng_tlast[chan]  = 1'b0;
    end
    dsp_valid   = 1'b0;
    dsp_data    = '0;
    out_req_crd = 1'b0;
    out_dat_crd = 1'b0;
    cfg_valid   = 1'b0;
    cfg_write   = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;
    thru_fwd_in = '0;
    thru_bwd_in = '0;
    cycle       = 0;
    xbar_delay  = 2;
    next_frame  = 32'h0001_0000;
    outstanding_limit = 32;
    scoreboard       = new();
    rng_state   = 32'h2545_F491;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ (32'(seed) * 32'h9E37_79B9);
    if ($value$plusargs("max_failures=%d", seed))
      scoreboard.max_failures = seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "burst";
    check_release = (test_name == "reset");

    start_up();
    case (test_name)
      "burst":       test_burst();
      "accept_sweep": test_accept_sweep();
      "workload":    test_burst();
      "order":       test_order();
      "interleave":  test_interleave();
      "opens":       test_opens();
      "ecc":         test_ecc();
      "reset":       test_reset();
      "feedthrough": test_feedthrough();
      "req_stall":   test_req_stall();
      "limit_record": test_limit_record();
      "fix_stall":   test_fix_stall();
      "empty_jobs":  test_empty_jobs();
      "held_beats":  test_held_beats();
      default:       scoreboard.fail($sformatf("unknown run %s", test_name));
    endcase
    wait_idle(2000, "end of run");
    $display("run %s: %0d lines and %0d completion records checked in %0d cycles",
             test_name, scoreboard.lines_checked, scoreboard.records_checked, cycle);
    if (scoreboard.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", scoreboard.failures);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // The acceptance bursts take about 56,000 cycles, and each draw of a
  // sweep of one case up to about 300,000
  initial begin
    int limit_ns;
    int draws;
    #1;
    if (!$value$plusargs("draws=%d", draws) || draws < 1)
      draws = 1;
    limit_ns = (test_name == "burst" || test_name == "workload") ? 80000 :
               (test_name == "accept_sweep") ? 400000 * draws : 8000;
    #(limit_ns - 1);
    $display("BENCH FAIL watchdog: run %s still going after %0d us (%0d cycles): %s",
             test_name, limit_ns / 1000, cycle, scoreboard.summary());
    $finish;
  end

endmodule
