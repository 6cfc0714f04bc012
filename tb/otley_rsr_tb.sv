// ============================================================================
// otley_rsr_tb.sv
// Self-checking testbench of the Otley-RSR top level
// ============================================================================

`timescale 1ns/1ps

module otley_rsr_tb;

  import rsr_model::*;
  import rsr_scoreboard::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  clk_period_ns;
  logic clk       = 1'b0;
  logic fab_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.68966;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // 800 MHz with an odd phase, so the two domains drift against each other
  initial begin
    #0.211;
    forever #0.625 fab_clk = ~fab_clk;
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         eng_tvalid [8];
  logic         eng_tready [8];
  logic [255:0] eng_tdata  [8];
  logic [31:0]  eng_tkeep  [8];
  logic [7:0]   eng_tid    [8];
  logic         eng_tlast  [8];

  logic         dsp_valid;
  logic         dsp_ready;
  logic [95:0]  dsp_data;

  logic         msh_link_up   [4];
  logic         msh_req_valid [4];
  logic [79:0]  msh_req_flit  [4];
  logic         msh_req_crd   [4];
  logic         msh_dat_valid [4];
  logic [299:0] msh_dat_flit  [4];
  logic         msh_dat_crd   [4];

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         fab_irq;

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [32:0]  scan_in   = '0;
  logic [32:0]  scan_out;

  // ==========================================================================
  // Pin timing
  // ==========================================================================

  // Inputs change a quarter period after the edge that decided them. Driving
  // them at the edge itself races gated clocks and zero-delay clock trees.
  logic         eng_tvalid_pin  [8];
  logic [255:0] eng_tdata_pin   [8];
  logic [31:0]  eng_tkeep_pin   [8];
  logic [7:0]   eng_tid_pin     [8];
  logic         eng_tlast_pin   [8];
  logic         dsp_valid_pin;
  logic [95:0]  dsp_data_pin;
  logic         msh_req_crd_pin [4];
  logic         msh_dat_crd_pin [4];
  logic         fab_rst_n_pin;
  logic         ahb_hsel_pin;
  logic [15:0]  ahb_haddr_pin;
  logic [1:0]   ahb_htrans_pin;
  logic         ahb_hwrite_pin;
  logic [2:0]   ahb_hsize_pin;
  logic [2:0]   ahb_hburst_pin;
  logic [3:0]   ahb_hprot_pin;
  logic [31:0]  ahb_hwdata_pin;
  logic         ahb_hready_pin;

  always @(posedge clk) begin
    #(clk_period_ns / 4.0);
    for (int chan = 0; chan < 8; chan++) begin
      eng_tvalid_pin[chan] = eng_tvalid[chan];
      eng_tdata_pin[chan]  = eng_tdata[chan];
      eng_tkeep_pin[chan]  = eng_tkeep[chan];
      eng_tid_pin[chan]    = eng_tid[chan];
      eng_tlast_pin[chan]  = eng_tlast[chan];
    end
    for (int port = 0; port < 4; port++) begin
      msh_req_crd_pin[port] = msh_req_crd[port];
      msh_dat_crd_pin[port] = msh_dat_crd[port];
    end
    dsp_valid_pin = dsp_valid;
    dsp_data_pin  = dsp_data;
  end

  // HREADY comes back from the single subordinate on the bus
  always @(posedge fab_clk) begin
    #0.3;
    fab_rst_n_pin  = fab_rst_n;
    ahb_hsel_pin   = ahb_hsel;
    ahb_haddr_pin  = ahb_haddr;
    ahb_htrans_pin = ahb_htrans;
    ahb_hwrite_pin = ahb_hwrite;
    ahb_hsize_pin  = ahb_hsize;
    ahb_hburst_pin = ahb_hburst;
    ahb_hprot_pin  = ahb_hprot;
    ahb_hwdata_pin = ahb_hwdata;
    ahb_hready_pin = ahb_hreadyout;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  otley_rsr dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .fab_clk         (fab_clk),
        .fab_rst_n       (fab_rst_n_pin),
        .eng0_tvalid    (eng_tvalid_pin[0]),
        .eng0_tready    (eng_tready[0]),
        .eng0_tdata     (eng_tdata_pin[0]),
        .eng0_tkeep     (eng_tkeep_pin[0]),
        .eng0_tid       (eng_tid_pin[0]),
        .eng0_tlast     (eng_tlast_pin[0]),
        .eng1_tvalid    (eng_tvalid_pin[1]),
        .eng1_tready    (eng_tready[1]),
        .eng1_tdata     (eng_tdata_pin[1]),
        .eng1_tkeep     (eng_tkeep_pin[1]),
        .eng1_tid       (eng_tid_pin[1]),
        .eng1_tlast     (eng_tlast_pin[1]),
        .eng2_tvalid    (eng_tvalid_pin[2]),
        .eng2_tready    (eng_tready[2]),
        .eng2_tdata     (eng_tdata_pin[2]),
        .eng2_tkeep     (eng_tkeep_pin[2]),
        .eng2_tid       (eng_tid_pin[2]),
        .eng2_tlast     (eng_tlast_pin[2]),
        .eng3_tvalid    (eng_tvalid_pin[3]),
        .eng3_tready    (eng_tready[3]),
        .eng3_tdata     (eng_tdata_pin[3]),
        .eng3_tkeep     (eng_tkeep_pin[3]),
        .eng3_tid       (eng_tid_pin[3]),
        .eng3_tlast     (eng_tlast_pin[3]),
        .eng4_tvalid    (eng_tvalid_pin[4]),
        .eng4_tready    (eng_tready[4]),
        .eng4_tdata     (eng_tdata_pin[4]),
        .eng4_tkeep     (eng_tkeep_pin[4]),
        .eng4_tid       (eng_tid_pin[4]),
        .eng4_tlast     (eng_tlast_pin[4]),
        .eng5_tvalid    (eng_tvalid_pin[5]),
        .eng5_tready    (eng_tready[5]),
        .eng5_tdata     (eng_tdata_pin[5]),
        .eng5_tkeep     (eng_tkeep_pin[5]),
        .eng5_tid       (eng_tid_pin[5]),
        .eng5_tlast     (eng_tlast_pin[5]),
        .eng6_tvalid    (eng_tvalid_pin[6]),
        .eng6_tready    (eng_tready[6]),
        .eng6_tdata     (eng_tdata_pin[6]),
        .eng6_tkeep     (eng_tkeep_pin[6]),
        .eng6_tid       (eng_tid_pin[6]),
        .eng6_tlast     (eng_tlast_pin[6]),
        .eng7_tvalid    (eng_tvalid_pin[7]),
        .eng7_tready    (eng_tready[7]),
        .eng7_tdata     (eng_tdata_pin[7]),
        .eng7_tkeep     (eng_tkeep_pin[7]),
        .eng7_tid       (eng_tid_pin[7]),
        .eng7_tlast     (eng_tlast_pin[7]),
        .msh0_link_up   (msh_link_up[0]),
        .msh0_req_valid (msh_req_valid[0]),
        .msh0_req_flit  (msh_req_flit[0]),
        .msh0_req_crd   (msh_req_crd_pin[0]),
        .msh0_dat_valid (msh_dat_valid[0]),
        .msh0_dat_flit  (msh_dat_flit[0]),
        .msh0_dat_crd   (msh_dat_crd_pin[0]),
        .msh1_link_up   (msh_link_up[1]),
        .msh1_req_valid (msh_req_valid[1]),
        .msh1_req_flit  (msh_req_flit[1]),
        .msh1_req_crd   (msh_req_crd_pin[1]),
        .msh1_dat_valid (msh_dat_valid[1]),
        .msh1_dat_flit  (msh_dat_flit[1]),
        .msh1_dat_crd   (msh_dat_crd_pin[1]),
        .msh2_link_up   (msh_link_up[2]),
        .msh2_req_valid (msh_req_valid[2]),
        .msh2_req_flit  (msh_req_flit[2]),
        .msh2_req_crd   (msh_req_crd_pin[2]),
        .msh2_dat_valid (msh_dat_valid[2]),
        .msh2_dat_flit  (msh_dat_flit[2]),
        .msh2_dat_crd   (msh_dat_crd_pin[2]),
        .msh3_link_up   (msh_link_up[3]),
        .msh3_req_valid (msh_req_valid[3]),
        .msh3_req_flit  (msh_req_flit[3]),
        .msh3_req_crd   (msh_req_crd_pin[3]),
        .msh3_dat_valid (msh_dat_valid[3]),
        .msh3_dat_flit  (msh_dat_flit[3]),
        .msh3_dat_crd   (msh_dat_crd_pin[3]),
        .dsp_valid       (dsp_valid_pin),
        .dsp_ready       (dsp_ready),
        .dsp_data        (dsp_data_pin),
        .ahb_hsel        (ahb_hsel_pin),
        .ahb_haddr       (ahb_haddr_pin),
        .ahb_htrans      (ahb_htrans_pin),
        .ahb_hwrite      (ahb_hwrite_pin),
        .ahb_hsize       (ahb_hsize_pin),
        .ahb_hburst      (ahb_hburst_pin),
        .ahb_hprot       (ahb_hprot_pin),
        .ahb_hwdata      (ahb_hwdata_pin),
        .ahb_hready      (ahb_hready_pin),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_hrdata      (ahb_hrdata),
        .fab_irq         (fab_irq),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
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
  bit          open_hold = 0;
  int          outstanding_limit = 0;
  bit          dsp_ready_fell = 0;
  bit          tready_fell[8] = '{default: 0};
  int          stall_run[8] = '{default: 0};
  int          stall_starts[8] = '{default: 0};
  bit [7:0]    last_tag[8] = '{default: 0};
  int          opened_chan[8] = '{default: 0};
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
    last_tag[chan]  = job.tag;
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
        if (open_queue.size() != 0 && !open_hold && open_allowed(open_queue[0])) begin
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
            if (stall_run[chan] == 0)
              stall_starts[chan]++;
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
  // Mesh ports
  // ==========================================================================

  int      req_credit[4] = '{default: 0};
  int      dat_credit[4] = '{default: 0};
  int      credit_limit[4] = '{default: 0};
  int      grant_interval[4] = '{default: 0};
  int      req_interval[4] = '{default: 0};
  longint  chan_last_dat[4][8];
  int      req_idle[4] = '{default: 0};
  int      dat_idle[4] = '{default: 0};
  bit      link_seen[4] = '{default: 0};
  bit      force_credit_pulse = 0;
  bit      req_hold[4] = '{default: 0};
  bit      dat_hold[4] = '{default: 0};
  bit      check_release = 0;
  bit      ready_seen = 0;
  bit      link_reported = 0;
  bit      ready_reported = 0;
  int      reset_edges = 0;
  int      release_edges = 0;
  longint  first_ready_cycle[8] = '{default: -1};
  longint  dat_total = 0;

  // Line REQs, and the byte enables of each line's first DAT flit, by line
  // frame, so that a run can tell two faults apart
  bit          flit_log_on = 0;
  int          req_count[bit [31:0]];
  longint      req_first_cycle[bit [31:0]];
  bit [31:0]   first_enables[bit [31:0]];
  bit [31:0]   txn_frame[bit [11:0]];

  always @(posedge clk) begin
    // REQ flits before DAT flits, so a txnid freed in this cycle is still busy
    for (int port = 0; port < 4; port++)
      if (monitor_on && msh_req_valid[port] === 1'b1) begin
        if (msh_link_up[port] !== 1'b1)
          scoreboard.fail($sformatf("cycle %0d port %0d: REQ valid while link_up is 0", cycle, port));
        else if (req_credit[port] == 0)
          scoreboard.fail($sformatf("cycle %0d port %0d: REQ flit without a credit", cycle, port));
        else
          req_credit[port]--;
        scoreboard.on_req(port, msh_req_flit[port], cycle);
        if (flit_log_on && msh_req_flit[port][79:76] == OPCODE_LINE) begin
          if (req_count.exists(msh_req_flit[port][37:6]))
            req_count[msh_req_flit[port][37:6]]++;
          else begin
            req_count[msh_req_flit[port][37:6]]       = 1;
            req_first_cycle[msh_req_flit[port][37:6]] = cycle;
          end
          txn_frame[msh_req_flit[port][75:64]] = msh_req_flit[port][37:6];
        end
      end
    for (int port = 0; port < 4; port++)
      if (monitor_on && msh_dat_valid[port] === 1'b1) begin
        if (msh_link_up[port] !== 1'b1)
          scoreboard.fail($sformatf("cycle %0d port %0d: DAT valid while link_up is 0", cycle, port));
        else if (dat_credit[port] == 0)
          scoreboard.fail($sformatf("cycle %0d port %0d: DAT flit without a credit", cycle, port));
        else
          dat_credit[port]--;
        scoreboard.on_dat(port, msh_dat_flit[port], cycle);
        chan_last_dat[port][int'(msh_dat_flit[port][299:297])] = scoreboard.dat_flits[port];
        if (flit_log_on && txn_frame.exists(msh_dat_flit[port][299:288])) begin
          if (!first_enables.exists(txn_frame[msh_dat_flit[port][299:288]]))
            first_enables[txn_frame[msh_dat_flit[port][299:288]]] = msh_dat_flit[port][287:256];
          txn_frame.delete(msh_dat_flit[port][299:288]);
        end
        dat_total++;
      end

    // A credit counts in the cycle the block samples it with link_up high;
    // pulses forced while the link is down are never counted.
    for (int port = 0; port < 4; port++) begin
      if (!monitor_on || msh_link_up[port] !== 1'b1) begin
        if (link_seen[port])
          scoreboard.link_down(port);
        link_seen[port]   = 1'b0;
        req_credit[port]  = 0;
        dat_credit[port]  = 0;
        msh_req_crd[port] <= force_credit_pulse;
        msh_dat_crd[port] <= force_credit_pulse;
      end else begin
        if (!link_seen[port] && monitor_on) begin
          if (!link_reported)
            $display("link_up rose %0d cycles after rst_n", release_edges - 1);
          link_reported = 1'b1;
          if (release_edges > 11 && check_release)
            scoreboard.note("link_up", $sformatf("port %0d: link_up rose %0d cycles after rst_n, at most 10 allowed",
                                                 port, release_edges - 1));
        end
        link_seen[port] = 1'b1;
        if (msh_req_crd[port])
          req_credit[port]++;
        if (msh_dat_crd[port])
          dat_credit[port]++;
        if (req_credit[port] < credit_limit[port] && req_idle[port] >= grant_interval[port] &&
            req_idle[port] >= req_interval[port] && !force_credit_pulse && !req_hold[port]) begin
          msh_req_crd[port] <= 1'b1;
          req_idle[port] = 0;
        end else begin
          msh_req_crd[port] <= 1'b0;
          req_idle[port]++;
        end
        if (dat_credit[port] < credit_limit[port] && dat_idle[port] >= grant_interval[port] && !force_credit_pulse &&
            !dat_hold[port]) begin
          msh_dat_crd[port] <= 1'b1;
          dat_idle[port] = 0;
        end else begin
          msh_dat_crd[port] <= 1'b0;
          dat_idle[port]++;
        end
      end
    end

    // Main reset at the pins. The value read at an edge is the one that the
    // previous edge left, so edge 7 shows the outputs 6 cycles into reset.
    if (rst_n !== 1'b1) begin
      reset_edges++;
      release_edges  = 0;
      for (int chan = 0; chan < 8; chan++)
        first_ready_cycle[chan] = -1;
      ready_seen     = 1'b0;
      link_reported  = 1'b0;
      ready_reported = 1'b0;
    end else begin
      reset_edges = 0;
      release_edges++;
    end
    if (monitor_on && reset_edges >= 7) begin
      for (int chan = 0; chan < 8; chan++)
        if (eng_tready[chan] !== 1'b0)
          scoreboard.note($sformatf("tready%0d", chan),
                     $sformatf("eng%0d_tready is %b %0d cycles after rst_n fell, 0 expected within 6",
                               chan, eng_tready[chan], reset_edges - 1));
      if (dsp_ready !== 1'b0)
        scoreboard.note("dsp_ready", $sformatf("dsp_ready is %b %0d cycles after rst_n fell, 0 expected within 6",
                                               dsp_ready, reset_edges - 1));
      for (int port = 0; port < 4; port++)
        if (msh_link_up[port] !== 1'b0 || msh_req_valid[port] !== 1'b0 || msh_dat_valid[port] !== 1'b0)
          scoreboard.note($sformatf("mesh%0d", port),
                     $sformatf("mesh port %0d link_up/req_valid/dat_valid %b%b%b %0d cycles after rst_n fell",
                               port, msh_link_up[port], msh_req_valid[port], msh_dat_valid[port], reset_edges - 1));
    end
    if (monitor_on && release_edges >= 1) begin
      bit all_ready;
      for (int chan = 0; chan < 8; chan++)
        if (eng_tready[chan] === 1'b1 && first_ready_cycle[chan] < 0)
          first_ready_cycle[chan] = cycle;
      all_ready = (dsp_ready === 1'b1);
      for (int chan = 0; chan < 8; chan++)
        if (eng_tready[chan] !== 1'b1)
          all_ready = 1'b0;
      if (all_ready && !ready_reported) begin
        $display("tready and dsp_ready up %0d cycles after rst_n", release_edges - 1);
        ready_reported = 1'b1;
      end
      if (all_ready && release_edges <= 17)
        ready_seen = 1'b1;
      if (release_edges == 17 && !ready_seen && check_release)
        scoreboard.note("release_ready", "tready and dsp_ready not all up 16 cycles after rst_n rose");
    end
  end

  // interrupt low while nothing is enabled, bus at OKAY while idle
  bit ahb_lock          = 0;
  bit ahb_address_taken = 0;
  int ahb_idle_edges    = 0;

  always @(posedge fab_clk) begin
    if (monitor_on && !irq_enabled && fab_rst_n === 1'b1 && fab_irq !== 1'b0)
      scoreboard.fail($sformatf("fab_irq is %b with every CH_IRQ_EN clear", fab_irq));
    if (ahb_lock || fab_rst_n !== 1'b1)
      ahb_idle_edges = 0;
    else
      ahb_idle_edges++;
    if (monitor_on && ahb_idle_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      scoreboard.fail($sformatf("idle bus with hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end


  // ==========================================================================
  // AHB-Lite manager
  // ==========================================================================

  // Address phase first, then wait states; a fabric reset abandons the access.
  // With aligned set the address phase is driven at once, for the cycle that
  // follows the caller's edge.
  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                              input bit [2:0] size, input bit aligned,
                              output bit [31:0] rdata, output bit error, output bit aborted);
    while (ahb_lock)
      @(posedge fab_clk);
    ahb_lock = 1'b1;
    if (!aligned)
      @(posedge fab_clk);
    ahb_address_taken = 1'b0;
    aborted = 1'b0;
    error   = 1'b0;
    rdata   = '0;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= size;
    ahb_hburst <= 3'b000;
    ahb_hprot  <= 4'b0011;
    forever begin
      @(posedge fab_clk);
      if (fab_rst_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hready_pin === 1'b1)
        break;
    end
    // An idle bus may carry anything, so address and control change after
    // the address phase
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr  <= ~address;
    ahb_hwrite <= ~write;
    ahb_hsize  <= ~size;
    if (!aborted) begin
      ahb_address_taken = 1'b1;
      ahb_hwdata <= wdata;
      forever begin
        @(posedge fab_clk);
        if (fab_rst_n !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (ahb_hreadyout === 1'b1)
          break;
        if (ahb_hreadyout !== 1'b0)
          scoreboard.fail($sformatf("hreadyout is %b in the data phase of 0x%04h", ahb_hreadyout, address));
      end
      if (!aborted) begin
        rdata = ahb_hrdata;
        error = (ahb_hresp === 1'b1);
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
          scoreboard.fail($sformatf("hresp is %b for 0x%04h", ahb_hresp, address));
      end
    end
    ahb_lock = 1'b0;
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, 1'b0, data, error, aborted);
    if (error)
      scoreboard.fail($sformatf("AHB read of 0x%04h: ERROR response", address));
    else if (aborted)
      scoreboard.fail($sformatf("AHB read of 0x%04h: aborted", address));
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused, error, aborted);
    if (error)
      scoreboard.fail($sformatf("AHB write of 0x%08h to 0x%04h: ERROR response", data, address));
    else if (aborted)
      scoreboard.fail($sformatf("AHB write of 0x%08h to 0x%04h: aborted", data, address));
  endtask

  task automatic reg_check(input bit [15:0] address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      scoreboard.fail($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  function automatic bit [15:0] chan_reg(int chan, int offset);
    return 16'h1000 + 16'(chan * 256 + offset);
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

  // The scoreboard takes the new head before the write, since the block may use
  // it before the response comes back.
  task automatic move_head(int chan, int queue, bit [15:0] head);
    scoreboard.head[chan * 8 + queue] = head;
    reg_write(queue_reg(chan, queue, 8), {16'd0, head});
  endtask

  task automatic set_port_map(int index, bit [31:0] value);
    reg_write(16'h0100 + 16'(4 * index), value);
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
    for (int chan = 0; chan < 8; chan++)
      if (beat_queue[chan].size() != 0 || eng_tvalid[chan])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(int limit, string what, bit quiet = 1'b0);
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
    if (!quiet)
      $display("cycle %0d: %s drained", cycle, what);
    wait_cycles(8);
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!(msh_link_up[0] === 1'b1 && msh_link_up[1] === 1'b1 &&
             msh_link_up[2] === 1'b1 && msh_link_up[3] === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > 64) begin
        scoreboard.fail("link_up did not rise after rst_n");
        break;
      end
    end
  endtask

  task automatic wait_records(int chan, int queue, int count, int limit);
    int waited;
    waited = 0;
    while (scoreboard.ring_records[chan * 8 + queue] < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        scoreboard.fail($sformatf("chan %0d queue %0d has %0d records after %0d cycles, expected %0d: %s",
                               chan, queue, scoreboard.ring_records[chan * 8 + queue], limit, count,
                               scoreboard.summary()));
        break;
      end
    end
  endtask

  // first beat with a kept byte at a west pin to its REQ at an east pin
  function automatic int header_cycles(rsr_job job);
    if (!scoreboard.first_req_cycle.exists(job.id) || !kept_beat_cycle.exists(job.id))
      return 999;
    return int'(scoreboard.first_req_cycle[job.id] - kept_beat_cycle[job.id]);
  endfunction

  // Back to reset values, as the block is after rst_n
  function automatic void reset_shadow();
    scoreboard.clear();
    for (int index = 0; index < 4; index++)
      port_map[index] = '0;
    for (int ring = 0; ring < 64; ring++) begin
      next_seq[ring] = '0;
      opened[ring]   = 0;
    end
    for (int chan = 0; chan < 8; chan++) begin
      expected_status[chan] = '0;
      in_progress[chan]     = 0;
      opened_chan[chan]     = 0;
    end
    open_cycle.delete();
    tag_job.delete();
  endfunction

  // Records written and status bits, then clear the status
  task automatic check_channels();
    bit [31:0] value;
    for (int chan = 0; chan < 8; chan++) begin
      reg_check(chan_reg(chan, 'h08), 32'(scoreboard.records[chan]), $sformatf("CH_JOBS of chan %0d", chan));
      reg_read(chan_reg(chan, 'h00), value);
      if (value !== expected_status[chan])
        scoreboard.fail($sformatf("CH_STATUS of chan %0d reads 0x%08h, expected 0x%08h",
                               chan, value, expected_status[chan]));
      if (value != 0) begin
        reg_write(chan_reg(chan, 'h00), value);
        reg_check(chan_reg(chan, 'h00), 32'd0, $sformatf("CH_STATUS of chan %0d after clearing", chan));
      end
      expected_status[chan] = '0;
    end
  endtask

  // every register of a channel at its reset value
  task automatic check_reset_values(int chan);
    reg_check(chan_reg(chan, 'h00), 32'd0, $sformatf("CH_STATUS of chan %0d reset value", chan));
    reg_check(chan_reg(chan, 'h04), 32'd0, $sformatf("CH_IRQ_EN of chan %0d reset value", chan));
    reg_check(chan_reg(chan, 'h08), 32'd0, $sformatf("CH_JOBS of chan %0d reset value", chan));
    reg_check(chan_reg(chan, 'h0C), 32'd0, $sformatf("CH_INJECT of chan %0d reset value", chan));
    for (int queue = 0; queue < 8; queue++) begin
      reg_check(queue_reg(chan, queue, 'h0), 32'd0, $sformatf("Q_BASE of chan %0d queue %0d reset value", chan, queue));
      reg_check(queue_reg(chan, queue, 'h4), 32'd4, $sformatf("Q_SIZE of chan %0d queue %0d reset value", chan, queue));
      reg_check(queue_reg(chan, queue, 'h8), 32'd0, $sformatf("Q_HEAD of chan %0d queue %0d reset value", chan, queue));
      reg_check(queue_reg(chan, queue, 'hC), 32'd0, $sformatf("Q_TAIL of chan %0d queue %0d reset value", chan, queue));
    end
  endtask

  task automatic start_up();
    bit [31:0] value;
    rst_n     = 1'b0;
    fab_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    monitor_on = 1'b1;
    @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    wait_link_up();
    reg_check(16'h0000, 32'h5253_0800, "ID");
    reg_read(chan_reg(0, 'h10), value);
    if (value[31:16] != 16'h5253 || value[7:0] < 1 || value[7:0] > 4 || value[15:8] != 0)
      scoreboard.fail($sformatf("CH_ID reads 0x%08h", value));
    stream_contexts = int'(value[7:0]);
    $display("stream contexts %0d", stream_contexts);
    standard_port_map();
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic test_workload();
    localparam int BEATS_PER_CHANNEL = 1700;
    rsr_job  pending[8][$];
    longint  start_cycle;
    longint  window_cycle;
    longint  window_flits;
    longint  end_cycle;
    longint  end_flits;
    int      interleave;

    for (int chan = 0; chan < 8; chan++) begin
      set_queue(chan, 0, 32'h0100_0000 + 32'(chan) * 32'h0001_0000, 4'd15);
      set_queue(chan, 1, 32'h0100_8000 + 32'(chan) * 32'h0001_0000, 4'd15);
    end

    // each channel's jobs go to the cores of port chan / 2
    interleave = (stream_contexts < 2) ? stream_contexts : 2;
    for (int chan = 0; chan < 8; chan++) begin
      int beats;
      beats = 0;
      while (beats < BEATS_PER_CHANNEL) begin
        rsr_job job;
        job = make_job(chan, below(2), core_on_port(chan / 2), 1 + below(24), KEEP_MIXED);
        pending[chan].push_back(job);
        beats += job.beats();
      end
    end

    // opens in round robin over the channels, beats interleaved per channel
    for (int round = 0; ; round++) begin
      bit any;
      any = 1'b0;
      for (int chan = 0; chan < 8; chan++)
        if (round < pending[chan].size()) begin
          open_job(pending[chan][round], 0, 0);
          any = 1'b1;
        end
      if (!any)
        break;
    end
    for (int chan = 0; chan < 8; chan++)
      for (int first = 0; first < pending[chan].size(); first += interleave) begin
        rsr_job group[$];
        for (int index = first; index < first + interleave && index < pending[chan].size(); index++)
          group.push_back(pending[chan][index]);
        queue_interleaved(group, 1);
      end

    start_cycle = cycle;
    while (scoreboard.dat_flits[0] == 0 || scoreboard.dat_flits[1] == 0 ||
           scoreboard.dat_flits[2] == 0 || scoreboard.dat_flits[3] == 0)
      @(posedge clk);
    wait_cycles(300);
    window_cycle = cycle;
    window_flits = dat_total;

    // the window closes when the first engine runs out of beats
    while (beat_queue[0].size() != 0 && beat_queue[1].size() != 0 && beat_queue[2].size() != 0 &&
           beat_queue[3].size() != 0 && beat_queue[4].size() != 0 && beat_queue[5].size() != 0 &&
           beat_queue[6].size() != 0 && beat_queue[7].size() != 0)
      @(posedge clk);
    end_cycle = cycle;
    end_flits = dat_total;
    if (end_cycle - window_cycle < 2000)
      scoreboard.fail($sformatf("steady window of %0d cycles is shorter than 2000", end_cycle - window_cycle));
    $display("window cycles %0d to %0d, %0d DAT flits", window_cycle, end_cycle, end_flits - window_flits);
    $display("FIGURE dat_flits_per_kcycle %0d", (end_flits - window_flits) * 1000 / (end_cycle - window_cycle));
    if ((end_flits - window_flits) * 1000 / (end_cycle - window_cycle) < 3900)
      scoreboard.note("drain", $sformatf("%0d DAT flits in 1,000 cycles over four ports, at least 3,900 expected",
                                         (end_flits - window_flits) * 1000 / (end_cycle - window_cycle)));

    wait_idle(20000, "workload");
    for (int chan = 0; chan < 8; chan++)
      $display("chan %0d: %0d beats accepted of %0d cycles offered", chan, accepted[chan], offered[chan]);
    for (int port = 0; port < 4; port++)
      $display("port %0d: %0d REQ and %0d DAT flits", port, scoreboard.req_flits[port], scoreboard.dat_flits[port]);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    check_channels();
  endtask

  // ==========================================================================
  // Run: completion order, reorder entries and rings
  // ==========================================================================

  task automatic test_order();
    rsr_job jobs[$];
    rsr_job first;
    rsr_job second;
    rsr_job other;
    rsr_job moved;
    bit [31:0] new_map;

    // out-of-order finishes on two queues of one channel
    set_queue(6, 1, 32'h0200_0000, 4'd4);
    set_queue(6, 2, 32'h0200_0100, 4'd4);
    for (int index = 0; index < 6; index++)
      jobs.push_back(make_job(6, 1 + index % 2, core_on_port(3), 1 + below(5),
                              index == 3 ? KEEP_NONE : KEEP_MIXED));
    foreach (jobs[index])
      open_job(jobs[index], 0, 0);
    foreach (jobs[index])
      queue_beats(jobs[jobs.size() - 1 - index], 1, 2);
    wait_idle(4000, "out-of-order queues");
    jobs.delete();

    // 32 jobs outstanding on one queue finish in reverse order, sequence 0
    // last. The 33rd open reuses sequence 0's tag and entry, and the
    // dispatcher holds it until that record is written.
    set_queue(7, 4, 32'h0300_0000, 4'd6);
    for (int index = 0; index < 33; index++)
      jobs.push_back(make_job(7, 4, core_on_port(3), 1 + below(2), index == 0 ? KEEP_NONE : KEEP_MIXED));
    jobs[32].tag = jobs[0].tag;
    foreach (jobs[index])
      open_job(jobs[index], 0, 0);
    for (int index = 31; index >= 1; index--)
      queue_beats(jobs[index], 1, 0);
    while (beat_queue[7].size() != 0 || scoreboard.pending_lines() != 0 || scoreboard.open_txn.size() != 0)
      @(posedge clk);
    wait_cycles(100);
    if (scoreboard.ring_records[7 * 8 + 4] != 0)
      scoreboard.fail("records of chan 7 queue 4 released ahead of sequence 0");
    queue_beats(jobs[0], 1, 0);
    queue_beats(jobs[32], 1, 0);
    wait_idle(4000, "33rd open");
    jobs.delete();

    // ring full, another queue goes on, then the head moves
    set_queue(0, 3, 32'h0012_3400, 4'd1);
    for (int index = 0; index < 6; index++) begin
      jobs.push_back(make_job(0, 3, core_on_port(0), 1 + below(3), KEEP_MIXED));
      send_job(jobs[index], 1, 0);
    end
    wait_records(0, 3, 4, 3000);
    wait_cycles(150);
    other = make_job(0, 4, core_on_port(0), 2, KEEP_FULL);
    send_job(other, 1, 0);
    wait_records(0, 4, 1, 1000);
    wait_cycles(100);
    if (scoreboard.ring_records[3] != 4)
      scoreboard.fail($sformatf("chan 0 queue 3 wrote %0d records into a ring of 4", scoreboard.ring_records[3]));
    reg_check(queue_reg(0, 3, 'hC), 32'd4, "Q_TAIL of the full ring");
    move_head(0, 3, 16'd3);
    wait_idle(3000, "ring after the head moved");
    reg_check(queue_reg(0, 3, 'hC), 32'd6, "Q_TAIL after the head moved");
    jobs.delete();

    // frames wrap modulo 2^32
    first = new_job(3, 1, core_on_port(1));
    add_beats(first, 8, KEEP_FULL);
    first.frame = 32'hFFFF_FFFE;
    send_job(first, 1, 1);
    wait_idle(2000, "frame wrap");
    // a map change in the middle of a job never splits it
    set_queue(2, 7, 32'h0400_0000, 4'd6);
    moved = make_job(2, 7, 40, 64, KEEP_FULL);
    open_job(moved, 0, 4'b1100);
    queue_beats(moved, 1, 3);
    while (!first_beat_cycle.exists(moved.id))
      @(posedge clk);
    new_map = port_map[2];
    new_map[17:16] = 2'd3;
    set_port_map(2, new_map);
    $display("map change written with %0d beats of the job still to go", beat_queue[2].size());
    if (beat_queue[2].size() < 8)
      scoreboard.fail("bench: the map change came too late in the job to test it");
    wait_idle(3000, "map change");
    $display("job across the map change stayed on port %0d", scoreboard.job_port[moved.id]);
    // map changes that land at every offset around a job's first beat
    for (int offset = 0; offset < 32; offset++) begin
      new_map = port_map[2];
      new_map[17:16] = new_map[17:16] ^ 2'd1;
      second = make_job(2, 7, 40, 4, KEEP_FULL);
      open_job(second, 0, 4'b1100);
      while (open_queue.size() != 0 || dsp_valid)
        @(posedge clk);
      wait_cycles(2);
      fork
        set_port_map(2, new_map);
        begin
          wait_cycles(offset);
          queue_beats(second, 1, 0);
        end
      join
      wait_idle(1000, "map change near the first beat");
    end
    standard_port_map();
    second = make_job(2, 6, 40, 3, KEEP_FULL);
    send_job(second, 1, 0);
    wait_idle(2000, "job after the map change");
    standard_port_map();

    check_channels();
  endtask

  // ==========================================================================
  // Run: interleave limit, padding, paused lines, discards
  // ==========================================================================

  task automatic test_interleave();
    longint flits_before;
    longint worst_gap;
    rsr_job jobs[$];
    rsr_job job;
    rsr_job paused;
    rsr_job bulk;
    rsr_job trailing;
    rsr_job ahead[8][$];
    longint stalls_before[8];
    beat_slot_t slot;

    // as many interleaved jobs as there are stream contexts
    set_queue(3, 0, 32'h0500_0000, 4'd5);
    for (int index = 0; index < stream_contexts; index++) begin
      jobs.push_back(make_job(3, 0, core_on_port(1), 4 + below(5), KEEP_MIXED));
      open_job(jobs[index], 0, 0);
    end
    queue_interleaved(jobs, 1);
    wait_idle(3000, "interleave at the limit");
    jobs.delete();

    // one more than the limit: its first beat comes after every other first beat
    for (int index = 0; index <= stream_contexts; index++) begin
      jobs.push_back(make_job(3, 0, core_on_port(1), 4 + below(4), KEEP_MIXED));
      open_job(jobs[index], 0, 0);
    end
    foreach (jobs[index]) begin
      slot.job   = jobs[index].id;
      slot.index = 0;
      slot.gap   = 0;
      first_delay[jobs[index].id] = 1;
      beat_queue[3].push_back(slot);
    end
    for (int beat = 1; beat < 8; beat++)
      foreach (jobs[index])
        if (beat < jobs[index].beats()) begin
          slot.job   = jobs[index].id;
          slot.index = beat;
          slot.gap   = below(2);
          beat_queue[3].push_back(slot);
        end
    wait_idle(3000, "interleave beyond the limit");
    jobs.delete();

    // empty last beats after full beats, on staging slots full of old data
    set_queue(4, 0, 32'h0600_0000, 4'd5);
    job = make_job(4, 0, core_on_port(2), 80, KEEP_FULL);
    send_job(job, 1, 0);
    wait_idle(3000, "filler");
    for (int full = 1; full <= 3; full++) begin
      job = new_job(4, 0, core_on_port(2));
      add_beats(job, full, KEEP_FULL);
      add_beats(job, 1, KEEP_NONE);
      place(job);
      send_job(job, 1, 0);
    end
    wait_idle(2000, "empty last beats");

    // One job opens a line and pauses while another fills the staging
    // buffer. The complete lines drain first and nothing deadlocks.
    if (stream_contexts >= 2) begin
      set_queue(4, 1, 32'h0600_8000, 4'd5);
      paused = new_job(4, 1, core_on_port(2));
      paused.add_beat(random_data(), 32'h000F_FFFF);
      add_beats(paused, 2, KEEP_MIXED);
      place(paused);
      bulk = make_job(4, 1, core_on_port(2), 640, KEEP_FULL);
      open_job(paused, 0, 0);
      open_job(bulk, 0, 0);
      first_delay[paused.id] = 1;
      first_delay[bulk.id]   = 1;
      slot.job   = paused.id;
      slot.index = 0;
      slot.gap   = 0;
      beat_queue[4].push_back(slot);
      for (int beat = 0; beat < bulk.beats(); beat++) begin
        slot.job   = bulk.id;
        slot.index = beat;
        beat_queue[4].push_back(slot);
      end
      for (int beat = 1; beat < paused.beats(); beat++) begin
        slot.job   = paused.id;
        slot.index = beat;
        beat_queue[4].push_back(slot);
      end
      // slow port 2 until the staging buffer is full and tready falls
      grant_interval[2] = 12;
      tready_fell[4]    = 1'b0;
      while (beat_queue[4].size() > 2 && !tready_fell[4])
        @(posedge clk);
      grant_interval[2] = 0;
      if (!tready_fell[4])
        scoreboard.fail("staging never filled while the paused line was open");
      wait_idle(8000, "paused line");
      if (scoreboard.first_dat_cycle.exists(paused.id) && scoreboard.last_dat_cycle.exists(bulk.id) &&
          scoreboard.first_dat_cycle[paused.id] <= scoreboard.last_dat_cycle[bulk.id])
        scoreboard.fail("a line of the paused job left before the last line of the job that passed it");
    end else begin
      $display("paused line skipped: one stream context");
    end

    // REQ credits withheld on port 2 beyond the credits the block holds,
    // while DAT credits keep coming
    req_hold[2] = 1'b1;
    flits_before = scoreboard.req_flits[2];
    for (int index = 0; index < 6; index++) begin
      job = make_job(4 + index % 2, 0, core_on_port(2), 16, KEEP_FULL);
      send_job(job, 1, 0);
    end
    wait_cycles(150);
    $display("REQ credits withheld: %0d REQ flits left port 2 in 150 cycles", scoreboard.req_flits[2] - flits_before);
    if (scoreboard.req_flits[2] - flits_before > 31)
      scoreboard.fail("more REQ flits left port 2 than the block held credits for");
    // then one REQ credit in 24 cycles while DAT credits come at once, so
    // complete lines wait for their REQ credits
    req_hold[2]     = 1'b0;
    req_interval[2] = 24;
    wait_cycles(300);
    req_interval[2] = 0;
    wait_idle(3000, "REQ credits withheld");

    // Every context is held by a long job while twenty one-beat jobs come,
    // each discarded for the limit, so their records fill the record queue
    // in turn
    set_queue(5, 4, 32'h0600_C000, 4'd5);
    set_queue(5, 5, 32'h0600_D000, 4'd6);
    for (int index = 0; index < stream_contexts; index++) begin
      jobs.push_back(make_job(5, 4, core_on_port(2), 2, KEEP_MIXED));
      open_job(jobs[index], 0, 0);
      first_delay[jobs[index].id] = 1;
      push_beat(jobs[index], 0, 0);
    end
    for (int index = 0; index < 20; index++) begin
      job = make_job(5, 5, core_on_port(2), 1, KEEP_MIXED);
      open_job(job, 0, 0);
      first_delay[job.id] = 1;
      push_beat(job, 0, 0);
    end
    foreach (jobs[index])
      push_beat(jobs[index], 1, 0);
    wait_idle(3000, "limit records in a row");
    jobs.delete();

    // Every channel sends to port 3 at once. While all of them still have
    // lines to send, each gets a DAT flit within 24 flits of the port.
    for (int chan = 0; chan < 8; chan++) begin
      set_queue(chan, 6, 32'h0610_0000 + 32'(chan) * 32'h100, 4'd5);
      jobs.push_back(make_job(chan, 6, core_on_port(3), 48, KEEP_FULL));
      open_job(jobs[chan], 0, 0);
    end
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(8);
    flits_before = scoreboard.dat_flits[3];
    worst_gap    = 0;
    for (int chan = 0; chan < 8; chan++) begin
      chan_last_dat[3][chan] = flits_before;
      queue_beats(jobs[chan], 1, 0);
    end
    forever begin
      bit all_busy;
      @(posedge clk);
      all_busy = 1'b1;
      foreach (jobs[chan])
        if (!scoreboard.job_started.exists(jobs[chan].id) || !scoreboard.job_started[jobs[chan].id] ||
            scoreboard.lines_left[jobs[chan].id] == 0)
          all_busy = 1'b0;
      if (!all_busy && scoreboard.dat_flits[3] - flits_before > 16)
        break;
      if (all_busy && scoreboard.dat_flits[3] - flits_before > 16)
        for (int chan = 0; chan < 8; chan++) begin
          if (scoreboard.dat_flits[3] - chan_last_dat[3][chan] > worst_gap)
            worst_gap = scoreboard.dat_flits[3] - chan_last_dat[3][chan];
          if (scoreboard.dat_flits[3] - chan_last_dat[3][chan] > 24)
            scoreboard.note("round_robin", $sformatf("cycle %0d: chan %0d sent no DAT flit in the last %0d flits of port 3",
                                                     cycle, chan, scoreboard.dat_flits[3] - chan_last_dat[3][chan]));
        end
    end
    $display("every channel on port 3: at most %0d DAT flits between two of one channel", worst_gap);
    wait_idle(4000, "every channel on port 3");
    jobs.delete();

    // a tag that was never opened, on every channel
    for (int chan = 0; chan < 8; chan++) begin
      job = make_job(chan, 0, core_on_port(chan / 2), 3, KEEP_MIXED);
      queue_beats(job, -1, 0);
      jobs.push_back(job);
    end
    wait_idle(2000, "unopened tags");
    foreach (jobs[chan])
      if (first_beat_stall[jobs[chan].id] > 16)
        scoreboard.fail($sformatf("chan %0d: tready held low %0d cycles for an unopened tag, at most 16 allowed",
                                  chan, first_beat_stall[jobs[chan].id]));
    $display("unopened tag: first beat waited %0d cycles", first_beat_stall[jobs[5].id]);
    jobs.delete();

    // The tag of a job closes with its last beat, so an unopened job of the
    // same tag right behind it waits for an open and is discarded
    for (int chan = 0; chan < 8; chan++) begin
      job = make_job(chan, 0, core_on_port(chan / 2), 3, KEEP_MIXED);
      send_job(job, 1, 0);
      trailing = make_job(chan, 0, core_on_port(chan / 2), 2, KEEP_MIXED);
      trailing.tag = job.tag;
      queue_beats(trailing, -1, 0);
      jobs.push_back(trailing);
    end
    wait_idle(2000, "unopened jobs behind a job of their tag");
    foreach (jobs[chan])
      if (first_beat_stall[jobs[chan].id] > 16)
        scoreboard.fail($sformatf("chan %0d: tready held low %0d cycles for a closed tag, at most 16 allowed",
                                  chan, first_beat_stall[jobs[chan].id]));
    jobs.delete();

    // Jobs opened well ahead and sent back to back, one line each, meet no
    // hold, so every beat is taken in the cycle in which it is offered
    for (int chan = 0; chan < 8; chan++) begin
      for (int index = 0; index < 4; index++) begin
        job = new_job(chan, 0, core_on_port(chan / 2));
        for (int beat = 0; beat < 4; beat++)
          job.add_beat(random_data(), 32'h0000_FFFF);
        place(job);
        open_job(job, 0, 0);
        first_delay[job.id] = 1;
        ahead[chan].push_back(job);
      end
    end
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(20);
    for (int chan = 0; chan < 8; chan++) begin
      stalls_before[chan] = offered[chan] - accepted[chan];
      foreach (ahead[chan][index])
        for (int beat = 0; beat < 4; beat++)
          push_beat(ahead[chan][index], beat, 0);
      ahead[chan].delete();
    end
    wait_idle(2000, "jobs back to back");
    for (int chan = 0; chan < 8; chan++)
      if (offered[chan] - accepted[chan] != stalls_before[chan])
        scoreboard.fail($sformatf("chan %0d: tready low for %0d cycles between jobs opened ahead",
                                  chan, offered[chan] - accepted[chan] - stalls_before[chan]));

    // zero kept bytes
    job = make_job(5, 0, core_on_port(2), 1, KEEP_NONE);
    send_job(job, 1, 0);
    job = make_job(5, 0, core_on_port(2), 3, KEEP_NONE);
    send_job(job, 1, 0);
    wait_idle(2000, "zero kept bytes");
    check_channels();
  endtask

  // ==========================================================================
  // Run: header bound at every open lead
  // ==========================================================================

  // Job-table bits that the REQ uses: core bits 2, 4 (the port) and 0, level
  // bits 6 and 7, frame bits 19, 35 and 50
  int header_bits[8] = '{2, 4, 6, 19, 0, 7, 35, 50};

  // Over the leads each channel meets every port and every bit
  function automatic int header_port(int chan, int step);
    return (chan + step) % 4;
  endfunction

  function automatic int header_bit(int chan, int step);
    return header_bits[(chan + step) % 8];
  endfunction

  task automatic arm_table_bit(int chan, int bit_index);
    reg_write(chan_reg(chan, 'h0C), 32'h0000_0100 | 32'(bit_index));
    expected_status[chan][ST_JT_CORR] = 1'b1;
  endtask

  // One job alone in the block, its open accepted at the dsp_ pins `lead`
  // cycles before its first beat, or -lead cycles after it. Open and beat are
  // queued at falling edges, so each is on its pins from the next rising edge
  // and taken at the one after, since dsp_ready and tready stay high in an
  // idle block. Once the job's REQ has left, the job-table error of the next
  // case is armed on another channel while this job drains.
  task automatic header_case(rsr_job job, int lead, int arm_chan, int arm_bit,
                             output int header, output int kept_lead);
    int waited;
    @(negedge clk);
    if (lead >= 0) begin
      open_job(job, 0, 0);
      repeat (lead) @(negedge clk);
      queue_beats(job, -1, 0);
    end else begin
      open_hold = 1'b1;
      open_job(job, 0, 0);
      queue_beats(job, -1, 0);
      repeat (-lead) @(negedge clk);
      open_hold = 1'b0;
    end
    if (arm_chan >= 0) begin
      waited = 0;
      while (!scoreboard.first_req_cycle.exists(job.id) && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      arm_table_bit(arm_chan, arm_bit);
    end
    wait_idle(400, "header case", 1'b1);
    header    = header_cycles(job);
    kept_lead = 999;
    if (open_cycle.exists(job.id) && kept_beat_cycle.exists(job.id))
      kept_lead = int'(kept_beat_cycle[job.id] - open_cycle[job.id]);
  endtask

  task automatic test_header();
    rsr_job    job;
    int        figure;
    int        kept_lead;
    int        clean[8];
    int        corrected[8];
    int        empty_header;
    bit [31:0] value;

    // First beat at a west pin to its REQ at an east pin, for a job of two
    // full beats alone in the block. Every lead runs on every channel, first
    // with a corrected job-table bit that the REQ uses and then with a clean
    // entry. The figure is the largest at a lead of 4 or more.
    figure = 0;
    arm_table_bit(0, header_bit(0, 0));
    for (int lead = 8; lead >= -8; lead--) begin
      int    step;
      int    bound;
      int    worst;
      string worst_case;
      string clean_row;
      string corrected_row;
      step       = 8 - lead;
      bound      = (lead >= 4) ? 10 : 14 - lead;
      worst      = 0;
      worst_case = "";
      for (int chan = 0; chan < 8; chan++) begin
        int next_chan;
        int next_step;
        int arm_chan;
        next_chan = (chan + 1) % 8;
        next_step = (chan == 7) ? step + 1 : step;
        arm_chan  = (next_step <= 16) ? next_chan : -1;
        for (int pass = 0; pass < 2; pass++) begin
          int header;
          job = make_job(chan, step % 8, core_on_port(header_port(chan, step)), 2, KEEP_FULL);
          if (pass == 0)
            header_case(job, lead, -1, 0, header, kept_lead);
          else
            header_case(job, lead, arm_chan, header_bit(next_chan, next_step), header, kept_lead);
          if (kept_lead != lead)
            scoreboard.fail($sformatf("chan %0d: open and first beat %0d cycles apart at the pins, %0d intended",
                                      chan, kept_lead, lead));
          if (pass == 0)
            corrected[chan] = header;
          else
            clean[chan] = header;
          if (header > worst) begin
            worst      = header;
            worst_case = $sformatf("chan %0d port %0d, %s", chan, header_port(chan, step),
                                   (pass == 0) ? $sformatf("corrected entry bit %0d", header_bit(chan, step)) :
                                                 "clean entry");
          end
        end
        if (corrected[chan] != clean[chan] + 1)
          scoreboard.note($sformatf("header one more %0d", lead),
                          $sformatf("lead %0d, chan %0d: REQ after corrected entry bit %0d took %0d cycles, %0d expected",
                                    lead, chan, header_bit(chan, step), corrected[chan], clean[chan] + 1));
      end
      clean_row     = "";
      corrected_row = "";
      for (int chan = 0; chan < 8; chan++) begin
        clean_row     = {clean_row, $sformatf(" %2d", clean[chan])};
        corrected_row = {corrected_row, $sformatf(" %2d", corrected[chan])};
      end
      $display("header lead %2d, at most %2d: clean%s, corrected%s", lead, bound, clean_row, corrected_row);
      if (worst > bound)
        scoreboard.note($sformatf("header lead %0d", lead),
                        $sformatf("open accepted %0d %s the first beat: first beat to REQ took %0d cycles on %s, at most %0d allowed",
                                  (lead >= 0) ? lead : -lead,
                                  (lead == 1 || lead == -1) ? ((lead > 0) ? "cycle before" : "cycle after") :
                                                              ((lead >= 0) ? "cycles before" : "cycles after"),
                                  worst, worst_case, bound));
      if (lead >= 4 && worst > figure)
        figure = worst;
    end
    for (int chan = 0; chan < 8; chan++) begin
      reg_read(chan_reg(chan, 'h0C), value);
      if (value[11:8] != 4'd0)
        scoreboard.fail($sformatf("chan %0d: CH_INJECT reads 0x%08h after the job-table write", chan, value));
    end

    // An empty first beat: the bound counts from the first beat with a kept
    // byte, whose open leads it by 4 cycles
    job = new_job(1, 0, core_on_port(0));
    add_beats(job, 1, KEEP_NONE);
    add_beats(job, 3, KEEP_FULL);
    place(job);
    header_case(job, 3, -1, 0, empty_header, kept_lead);
    $display("chan 1: header %0d cycles after an empty first beat, open %0d cycles ahead of the kept beat",
             empty_header, kept_lead);
    if (kept_lead != 4)
      scoreboard.fail($sformatf("chan 1: open %0d cycles ahead of the first kept beat, 4 intended", kept_lead));
    if (empty_header > 10)
      scoreboard.note("header empty beat",
                      $sformatf("chan 1: first kept beat to REQ took %0d cycles, at most 10 allowed", empty_header));
    if (empty_header > figure)
      figure = empty_header;
    $display("FIGURE header_cycles %0d", figure);
    check_channels();
  endtask

  // ==========================================================================
  // Run: job opens
  // ==========================================================================

  task automatic test_opens();
    rsr_job job;

    // first beat in the cycle after its open, on a tag whose entry is stale
    for (int chan = 1; chan < 8; chan += 5) begin
      for (int round = 0; round < 3; round++) begin
        job = make_job(chan, 1, core_on_port(round), 1 + below(4), KEEP_MIXED);
        job.tag = 8'h25;
        send_job(job, 1, 0);
        wait_idle(1000, "stale entry");
      end
    end

    // first beat in the same cycle as its open
    for (int round = 0; round < 4; round++) begin
      job = make_job(6, 1, core_on_port(3), 1 + below(4), KEEP_MIXED);
      open_job(job, 0, 0);
      queue_beats(job, -1, 0);
      wait_idle(1000, "open and first beat together");
    end

    // back-to-back one-beat jobs with their opens in between
    set_queue(2, 2, 32'h0700_0000, 4'd7);
    for (int index = 0; index < 64; index++) begin
      job = make_job(2, 2, core_on_port(1), 1, KEEP_MIXED);
      job.tag = 8'h40 + 8'(index);
      send_job(job, 1, 0);
    end
    wait_idle(3000, "one-beat jobs");

    // Opens run ahead of one-beat jobs on channel 4, whose lookups hold its
    // job table, so its open queues fill and dsp_ready falls for every channel
    for (int queue = 3; queue < 8; queue++)
      set_queue(4, queue, 32'h0700_1000 + 32'(queue) * 32'h100, 4'd6);
    dsp_ready_fell = 1'b0;
    for (int index = 0; index < 60; index++) begin
      job = make_job(4, 3 + index % 5, core_on_port(2), 1, KEEP_MIXED);
      send_job(job, 4, 0);
      if (index % 10 == 9) begin
        job = make_job(0, 5, core_on_port(0), 2, KEEP_FULL);
        send_job(job, 1, 0);
      end
    end
    wait_idle(3000, "opens ahead of one-beat jobs");
    if (!dsp_ready_fell)
      scoreboard.fail("dsp_ready stayed high while opens ran ahead of one-beat jobs on channel 4");

    // The same on each channel alone, since every channel queue must stall
    // the link by itself
    for (int chan = 0; chan < 8; chan++) begin
      dsp_ready_fell = 1'b0;
      for (int index = 0; index < 12; index++) begin
        job = make_job(chan, 3 + index % 4, core_on_port(chan / 2), 1, KEEP_MIXED);
        send_job(job, 6, 0);
      end
      wait_idle(2000, $sformatf("opens ahead of one-beat jobs on channel %0d", chan));
      if (!dsp_ready_fell)
        scoreboard.fail($sformatf("dsp_ready stayed high while opens ran ahead of one-beat jobs on channel %0d", chan));
    end
    check_channels();
  endtask

  // ==========================================================================
  // Run: SEC-DED errors through CH_INJECT
  // ==========================================================================

  // The same error armed on every channel, since each channel has its own
  // check logic
  task automatic arm_all(bit [31:0] value);
    for (int chan = 0; chan < 8; chan++)
      reg_write(chan_reg(chan, 'h0C), value);
  endtask

  task automatic test_ecc();
    rsr_job job;
    rsr_job clean;
    rsr_job doomed[$];
    bit [31:0] value;
    int next_beat;
    int waited;
    int reorder_bits[5] = '{1, 12, 21, 44, 60};

    set_queue(1, 0, 32'h0800_0000, 4'd5);

    // double-bit error in the job table: no lines, no record
    job = make_job(1, 6, core_on_port(0), 3, KEEP_FULL);
    job.set_dropped();
    reg_write(chan_reg(1, 'h0C), 32'h0000_0209);
    open_job(job, 0, 0);
    while (!open_cycle.exists(job.id))
      @(posedge clk);
    wait_cycles(40);
    queue_beats(job, 1, 0);
    wait_idle(1000, "job-table double-bit error");
    expected_status[1][ST_JT_FATAL] = 1'b1;

    // a double-bit error on every other channel at once
    for (int chan = 0; chan < 8; chan++)
      if (chan != 1)
        reg_write(chan_reg(chan, 'h0C), 32'h0000_0214);
    for (int chan = 0; chan < 8; chan++)
      if (chan != 1) begin
        job = make_job(chan, 6, core_on_port(chan / 2), 2, KEEP_FULL);
        job.set_dropped();
        send_job(job, 1, 0);
        expected_status[chan][ST_JT_FATAL] = 1'b1;
      end
    wait_idle(1000, "job-table double-bit errors on every channel");

    // Double-bit errors on jobs that start while a clean job holds the
    // first context, so that they land in the other contexts
    clean = make_job(1, 0, core_on_port(0), 3 + 2 * stream_contexts, KEEP_FULL);
    open_job(clean, 0, 0);
    while (!open_cycle.exists(clean.id))
      @(posedge clk);
    wait_cycles(20);
    for (int index = 1; index < stream_contexts; index++) begin
      job = make_job(1, 6, core_on_port(0), 3, KEEP_FULL);
      job.set_dropped();
      reg_write(chan_reg(1, 'h0C), 32'h0000_0200 | 32'(8 * index + 3));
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

    // single-bit error in staging bank 0 of every channel
    arm_all(32'h0000_044D);
    for (int chan = 0; chan < 8; chan++) begin
      job = make_job(chan, 0, core_on_port(chan / 2), 3, KEEP_FULL);
      send_job(job, 1, 0);
      expected_status[chan][ST_ST_CORR] = 1'b1;
    end
    wait_idle(1000, "staging single-bit errors");
    reg_read(chan_reg(1, 'h0C), value);
    if (value[11:8] != 4'd0)
      scoreboard.fail($sformatf("CH_INJECT reads 0x%08h after the staging write", value));

    // double-bit error in staging bank 0: the line goes out empty
    arm_all(32'h0000_0882);
    for (int chan = 0; chan < 8; chan++) begin
      job = make_job(chan, 0, core_on_port(chan / 2), 4, KEEP_FULL);
      job.poison_line(0);
      send_job(job, 1, 0);
      expected_status[chan][ST_ST_FATAL] = 1'b1;
    end
    wait_idle(1000, "staging double-bit errors");
    check_channels();

    // Flipped upper-half-empty flag on a line with an empty upper half on
    // every channel, then on a full line: corrected, data intact, ST_CORR set
    for (int beats = 1; beats <= 2; beats++) begin
      for (int chan = 0; chan < 8; chan++)
        if (chan == 1 || beats == 1) begin
          reg_write(chan_reg(chan, 'h0C), 32'h0000_1000);
          job = make_job(chan, 0, core_on_port(chan / 2), beats, KEEP_FULL);
          send_job(job, 1, 0);
          expected_status[chan][ST_ST_CORR] = 1'b1;
        end
      wait_idle(1000, "staging flag errors");
      reg_read(chan_reg(1, 'h0C), value);
      if (value[12] != 1'b0)
        scoreboard.note("flag_inject", $sformatf("CH_INJECT reads 0x%08h after the staging write, bit 12 still armed", value));
      check_channels();
    end

    // Single-bit reorder errors in the port, slot, sequence, reserved and
    // check fields, the port on every channel. Cores on port 2 make a
    // flipped bit 1 send the completion to port 0.
    set_queue(1, 3, 32'h0900_0000, 4'd4);
    set_queue(1, 4, 32'h0900_1000, 4'd4);
    set_queue(2, 3, 32'h0900_2000, 4'd4);
    foreach (reorder_bits[index]) begin
      for (int chan = 0; chan < 8; chan++)
        if (chan == 1 || index == 0) begin
          reg_write(chan_reg(chan, 'h0C), 32'h0000_2000 | 32'(reorder_bits[index]));
          job = make_job(chan, 3, core_on_port(2), 1 + below(4), KEEP_MIXED);
          send_job(job, 1, 0);
          expected_status[chan][ST_RO_CORR] = 1'b1;
        end
      wait_idle(1000, $sformatf("reorder single-bit errors at bit %0d", reorder_bits[index]));
      reg_read(chan_reg(1, 'h0C), value);
      if (value[14:13] != 2'd0)
        scoreboard.fail($sformatf("CH_INJECT reads 0x%08h after the reorder-table write", value));
      reg_check(queue_reg(1, 3, 'hC), 32'(scoreboard.tail[1 * 8 + 3]), "Q_TAIL of chan 1 queue 3 after a corrected reorder word");
      check_channels();
    end

    // A double error across the bit 63/0 wrap loses the record and stops
    // queue 3 of every channel until rst_n. Queue 4 goes on.
    arm_all(32'h0000_4000 | 32'd63);
    for (int chan = 0; chan < 8; chan++) begin
      scoreboard.stop_queue(chan, 3);
      job = make_job(chan, 3, core_on_port(2), 3, KEEP_FULL);
      job.flags[0] = 1'b1;
      send_job(job, 1, 0);
      expected_status[chan][ST_RO_FATAL] = 1'b1;
    end
    wait_idle(1000, "reorder double-bit errors");
    reg_read(chan_reg(1, 'h0C), value);
    if (value[14:13] != 2'd0)
      scoreboard.fail($sformatf("CH_INJECT reads 0x%08h after the reorder-table write", value));
    irq_enabled = 1'b1;
    reg_write(chan_reg(1, 'h04), 32'h0000_8000);
    waited = 0;
    while (fab_irq !== 1'b1 && waited < 60) begin
      @(posedge fab_clk);
      waited++;
    end
    if (fab_irq !== 1'b1)
      scoreboard.fail("fab_irq did not rise for an enabled RO_FATAL");
    reg_check(16'h0110, 32'h0000_0002, "IRQ_SUMMARY with RO_FATAL of chan 1");
    for (int index = 0; index < 2; index++)
      for (int chan = 0; chan < 8; chan++) begin
        job = make_job(chan, 3, core_on_port(2), 1 + below(5), KEEP_MIXED);
        job.flags[0] = 1'b1;
        send_job(job, 1, 0);
        job = make_job(chan, 4, core_on_port(chan / 2), 1 + below(5), KEEP_MIXED);
        job.flags[0] = 1'b1;
        send_job(job, 1, 0);
      end
    wait_idle(2000, "other queues beside the stopped queues");
    reg_check(queue_reg(1, 3, 'hC), 32'(scoreboard.tail[1 * 8 + 3]), "Q_TAIL of the stopped chan 1 queue 3");
    reg_check(queue_reg(1, 4, 'hC), 32'(scoreboard.tail[1 * 8 + 4]), "Q_TAIL of chan 1 queue 4");
    check_channels();
    waited = 0;
    while (fab_irq !== 1'b0 && waited < 60) begin
      @(posedge fab_clk);
      waited++;
    end
    if (fab_irq !== 1'b0)
      scoreboard.fail("fab_irq still high after RO_FATAL was cleared");

    // later records of the stopped queues raise no second RO_FATAL
    for (int chan = 0; chan < 8; chan++) begin
      job = make_job(chan, 3, core_on_port(2), 2, KEEP_FULL);
      send_job(job, 1, 0);
    end
    wait_idle(1000, "stopped queues after RO_FATAL was cleared");
    check_channels();
    reg_write(chan_reg(1, 'h04), 32'h0000_0000);
    irq_enabled = 1'b0;
  endtask

  // ==========================================================================
  // Run: acceptance with two channels on one port
  // ==========================================================================

  // Channels 2r and 2r+1 send to the cores of port r, with every job opened
  // ahead, then every engine offers a beat in every cycle. Each job counts a
  // slot for each of its lines and one for its record, and a channel's jobs
  // are added while its burst fits the given slots. Four queues keep a burst
  // of up to 128 jobs within the 32 that each may have outstanding.
  //
  // Bursts take ports 0 and 1 (channels 0 to 3) and ports 2 and 3 (channels
  // 4 to 7) in turn. A burst starts once the burst before it on the same
  // channels has written its last record, and the opens of the next burst
  // go out as the dispatcher's limits allow while the burst runs, so one
  // half of the block drains while the other is measured.
  rsr_job accept_jobs[4][8][$];
  int     accept_last_open[4];

  task automatic accept_open(int burst, int min_beats, int spread, int style, int slot_budget);
    rsr_job job;
    int     slot;
    int     half;
    int     slots;
    int     longest;

    slot    = burst % 4;
    half    = burst % 2;
    longest = 0;
    for (int chan = 0; chan < 8; chan++) begin
      accept_jobs[slot][chan].delete();
      if (chan / 4 != half)
        continue;
      slots = 0;
      while (accept_jobs[slot][chan].size() < 128) begin
        job = make_job(chan, accept_jobs[slot][chan].size() % 4, core_on_port(chan / 2),
                       min_beats + below(spread), style);
        if (slots + job.line_count() + 1 > slot_budget)
          break;
        accept_jobs[slot][chan].push_back(job);
        slots += job.line_count() + 1;
      end
      if (accept_jobs[slot][chan].size() > longest)
        longest = accept_jobs[slot][chan].size();
    end
    for (int index = 0; index < longest; index++)
      for (int chan = 4 * half; chan < 4 * half + 4; chan++)
        if (index < accept_jobs[slot][chan].size()) begin
          open_job(accept_jobs[slot][chan][index], 0, 0);
          accept_last_open[slot] = accept_jobs[slot][chan][index].id;
        end
  endtask

  // A burst's records are written once every line has left. Each channel's
  // jobs are checked from the oldest one not yet seen done.
  task automatic accept_drain(string name, int burst);
    int slot;
    int done[8];
    int waited;
    bit busy;

    slot   = burst % 4;
    done   = '{default: 0};
    waited = 0;
    forever begin
      busy = 1'b0;
      for (int chan = 0; chan < 8; chan++) begin
        while (done[chan] < accept_jobs[slot][chan].size() &&
               scoreboard.record_done.exists(accept_jobs[slot][chan][done[chan]].id))
          done[chan]++;
        if (done[chan] < accept_jobs[slot][chan].size())
          busy = 1'b1;
      end
      if (!busy || waited > 6000)
        break;
      @(posedge clk);
      waited++;
    end
    if (busy)
      scoreboard.fail($sformatf("%s did not drain in 6000 cycles: %s", name, scoreboard.summary()));
  endtask

  task automatic accept_burst(string name, int burst, output int figure, output int port_figure[4]);
    longint offered_start[8];
    longint accepted_start[8];
    int     slot;
    int     rate;
    bit     busy;

    slot = burst % 4;
    while (!open_cycle.exists(accept_last_open[slot]))
      @(posedge clk);
    wait_cycles(20);

    for (int chan = 0; chan < 8; chan++) begin
      offered_start[chan]  = offered[chan];
      accepted_start[chan] = accepted[chan];
      foreach (accept_jobs[slot][chan][index])
        queue_beats(accept_jobs[slot][chan][index], 1, 0);
    end
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int chan = 0; chan < 8; chan++)
        if (accept_jobs[slot][chan].size() != 0 && (beat_queue[chan].size() != 0 || eng_tvalid[chan]))
          busy = 1'b1;
    end while (busy);

    figure      = 1000;
    port_figure = '{default: 1000};
    for (int chan = 0; chan < 8; chan++)
      if (accept_jobs[slot][chan].size() != 0) begin
        rate = int'((accepted[chan] - accepted_start[chan]) * 1000 / (offered[chan] - offered_start[chan]));
        $display("%s, chan %0d on port %0d: %0d jobs, %0d beats accepted in %0d cycles offered, %0d per 1,000",
                 name, chan, chan / 2, accept_jobs[slot][chan].size(), accepted[chan] - accepted_start[chan],
                 offered[chan] - offered_start[chan], rate);
        if (rate < figure)
          figure = rate;
        if (rate < port_figure[chan / 2])
          port_figure[chan / 2] = rate;
      end
  endtask

  // Jobs of one beat, two beats, and one or two beats, each with full and
  // mixed keep, in bursts of 240, 210 and 180 slots. The rate is a goal that
  // sign-off judges from the figure, so a low rate is reported without
  // failing the run.
  task automatic test_accept();
    int    figure;
    int    port_figure[4];
    int    least[6];
    int    worst;
    int    styles[2]       = '{KEEP_FULL, KEEP_MIXED};
    string style_names[2]  = '{"full", "mixed"};
    int    shortest[3]     = '{1, 2, 1};
    int    spread[3]       = '{1, 1, 2};
    string length_names[3] = '{"1-beat", "2-beat", "1- or 2-beat"};
    int    budgets[3]      = '{240, 210, 180};
    string names[$];
    int    cases[$];
    int    sizes[$];

    foreach (shortest[length])
      foreach (styles[index])
        foreach (budgets[size]) begin
          names.push_back($sformatf("%s jobs, %s keep, %0d slots", length_names[length], style_names[index],
                                    budgets[size]));
          cases.push_back(2 * length + index);
          sizes.push_back(budgets[size]);
        end
    foreach (least[index])
      least[index] = 1000;

    // the first opens go out while the rings are set up
    accept_open(0, shortest[cases[0] / 2], spread[cases[0] / 2], styles[cases[0] % 2], sizes[0]);
    for (int chan = 0; chan < 8; chan++)
      for (int queue = 0; queue < 4; queue++)
        set_queue(chan, queue, 32'h0A00_0000 + 32'(chan * 4 + queue) * 32'h1000, 4'd10);

    foreach (names[burst]) begin
      if (burst >= 2)
        accept_drain(names[burst - 2], burst - 2);
      while (!open_cycle.exists(accept_last_open[burst % 4]))
        @(posedge clk);
      if (burst + 1 < names.size())
        accept_open(burst + 1, shortest[cases[burst + 1] / 2], spread[cases[burst + 1] / 2],
                    styles[cases[burst + 1] % 2], sizes[burst + 1]);
      accept_burst(names[burst], burst, figure, port_figure);
      if (figure < least[cases[burst]])
        least[cases[burst]] = figure;
    end
    wait_idle(6000, "acceptance bursts");

    worst = 1000;
    foreach (least[index]) begin
      $display("two channels on each port, %s jobs, %s keep: at least %0d beats accepted in 1,000 cycles offered",
               length_names[index / 2], style_names[index % 2], least[index]);
      if (least[index] < 990)
        $display("ACCEPTANCE BELOW GOAL two channels on each port, %s jobs, %s keep: %0d beats accepted in 1,000 cycles offered, at least 990 expected",
                 length_names[index / 2], style_names[index % 2], least[index]);
      worst = (least[index] < worst) ? least[index] : worst;
    end
    $display("FIGURE accept_beats_per_kcycle %0d", worst);

    accept_floor(1, 186);
    accept_floor(2, 233);
    check_channels();
  endtask

  // ==========================================================================
  // Run: acceptance over every burst size
  // ==========================================================================

  // A burst of exactly the given slots on one channel. Jobs are drawn while
  // they fit, and a last job makes up the rest: one without kept bytes for
  // one slot, or of full beats for more. Mixed keep draws both kinds itself,
  // and with full keep every job of one or two beats takes two slots. A
  // channel has two bursts in flight, so a burst holds at most 128 jobs for
  // the 256 tags, and a draw of more jobs, which only many one-slot jobs of
  // mixed keep give, is drawn again.
  function automatic void fill_burst(int slot, int chan, int port, int min_beats, int spread, int style, int size);
    rsr_job job;
    int     slots;
    int     rest;
    int     beats;

    for (int attempt = 0; attempt < 64; attempt++) begin
      accept_jobs[slot][chan].delete();
      slots = 0;
      while (slots < size) begin
        job = make_job(chan, accept_jobs[slot][chan].size() % 4, core_on_port(port), min_beats + below(spread),
                       style);
        if (slots + job.line_count() + 1 > size) begin
          rest  = size - slots;
          beats = (rest == 1) ? min_beats : 2 * (rest - 1);
          if (style != KEEP_MIXED || beats >= min_beats + spread)
            break;
          job = make_job(chan, accept_jobs[slot][chan].size() % 4, core_on_port(port), beats,
                         (rest == 1) ? KEEP_NONE : KEEP_FULL);
        end
        accept_jobs[slot][chan].push_back(job);
        slots += job.line_count() + 1;
      end
      if (accept_jobs[slot][chan].size() <= 128)
        break;
    end
    if (slots != size || accept_jobs[slot][chan].size() > 128)
      scoreboard.fail($sformatf("chan %0d: a burst of %0d slots came to %0d slots in %0d jobs",
                                chan, size, slots, accept_jobs[slot][chan].size()));
  endfunction

  // Each port of the burst's half takes its own size, 0 for none. Alone on
  // its port, only the even channel of the port sends.
  task automatic sweep_open(int burst, int min_beats, int spread, int style, bit alone, int size_even,
                            int size_odd);
    int slot;
    int half;
    int size;
    int longest;

    slot    = burst % 4;
    half    = burst % 2;
    longest = 0;
    for (int chan = 0; chan < 8; chan++) begin
      accept_jobs[slot][chan].delete();
      size = ((chan / 2) % 2 == 0) ? size_even : size_odd;
      if (chan / 4 != half || size == 0 || (alone && chan % 2 != 0))
        continue;
      fill_burst(slot, chan, chan / 2, min_beats, spread, style, size);
      if (accept_jobs[slot][chan].size() > longest)
        longest = accept_jobs[slot][chan].size();
    end
    for (int index = 0; index < longest; index++)
      for (int chan = 4 * half; chan < 4 * half + 4; chan++)
        if (index < accept_jobs[slot][chan].size()) begin
          open_job(accept_jobs[slot][chan][index], 0, 0);
          accept_last_open[slot] = accept_jobs[slot][chan][index].id;
        end
  endtask

  // Frees the ring entries of a half's channels once a burst of that half
  // has drained and before its next burst's beats, as software reads them,
  // so that a sweep of many draws never fills a ring. The records are
  // written, and a few cycles later Q_TAIL has passed them. Rings under the
  // given use are left alone, so that a sweep's first draw runs as before.
  task automatic sweep_free_rings(int half, int used_limit);
    int  ring;
    int  used;
    bit  waited;

    waited = 1'b0;
    for (int chan = 4 * half; chan < 4 * half + 4; chan++)
      for (int queue = 0; queue < 4; queue++) begin
        ring = chan * 8 + queue;
        used = int'(16'(16'(scoreboard.ring_written[ring]) - scoreboard.head[ring]));
        if (used < used_limit)
          continue;
        if (!waited)
          wait_cycles(16);
        waited = 1'b1;
        move_head(chan, queue, 16'(scoreboard.ring_written[ring]));
      end
  endtask

  // One case of the accept run, named by +sweep=CASE, at every burst size
  // from the smallest to 240 slots, two channels to a port or one alone on
  // it, in +draws=N rounds (1 by default) numbered from +first_draw=K (1 by
  // default). Each round sweeps every size again with new jobs from the
  // bench's generator, and the first round of a run without +seed is the
  // sweep of one draw a size. Bursts alternate between the halves as in the
  // accept run, and each burst measures two sizes, one on each port of its
  // half. A line "sweep CASE SIZE slots, draw D: RATE per 1,000" gives the
  // least rate of the port's channels.
  task automatic test_accept_sweep();
    string case_name;
    string names[12];
    int    styles[2]       = '{KEEP_FULL, KEEP_MIXED};
    string style_names[2]  = '{"full", "mixed"};
    int    shortest[3]     = '{1, 2, 1};
    int    spread[3]       = '{1, 1, 2};
    string length_names[3] = '{"one-beat", "two-beat", "one-or-two-beat"};
    int    chosen;
    bit    alone;
    int    length;
    int    style;
    int    sizes[$];
    int    size_draws[$];
    int    draws;
    int    first_draw;
    int    bursts;
    int    figure;
    int    port_figure[4];
    int    least;

    for (int index = 0; index < 6; index++) begin
      names[index]     = $sformatf("shared-%s-%s", length_names[index / 2], style_names[index % 2]);
      names[index + 6] = $sformatf("top-alone-%s-%s", length_names[index / 2], style_names[index % 2]);
    end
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
    alone  = (chosen >= 6);
    length = (chosen % 6) / 2;
    style  = styles[chosen % 2];
    for (int draw = first_draw; draw < first_draw + draws; draw++) begin
      for (int size = (style == KEEP_FULL) ? 2 : 1; size <= 240; size += (style == KEEP_FULL) ? 2 : 1) begin
        sizes.push_back(size);
        size_draws.push_back(draw);
      end
      while (sizes.size() % 4 != 0) begin
        sizes.push_back(0);
        size_draws.push_back(draw);
      end
    end
    bursts = sizes.size() / 2;

    // Rings of 2^14 entries fit the 0x1000 lines between their bases
    sweep_open(0, shortest[length], spread[length], style, alone, sizes[0], sizes[1]);
    for (int chan = 0; chan < 8; chan++)
      for (int queue = 0; queue < 4; queue++)
        set_queue(chan, queue, 32'h0A00_0000 + 32'(chan * 4 + queue) * 32'h1000, 4'd14);

    least = 1000;
    for (int burst = 0; burst < bursts; burst++) begin
      if (burst >= 2) begin
        accept_drain($sformatf("%s burst %0d", case_name, burst - 2), burst - 2);
        sweep_free_rings(burst % 2, 8192);
      end
      while (!open_cycle.exists(accept_last_open[burst % 4]))
        @(posedge clk);
      if (burst + 1 < bursts)
        sweep_open(burst + 1, shortest[length], spread[length], style, alone, sizes[2 * burst + 2],
                   sizes[2 * burst + 3]);
      accept_burst($sformatf("%s burst %0d", case_name, burst), burst, figure, port_figure);
      for (int port = 2 * (burst % 2); port < 2 * (burst % 2) + 2; port++)
        if (sizes[2 * burst + port % 2] != 0) begin
          $display("sweep %s %0d slots, draw %0d: %0d per 1,000", case_name, sizes[2 * burst + port % 2],
                   size_draws[2 * burst + port % 2], port_figure[port]);
          least = (port_figure[port] < least) ? port_figure[port] : least;
        end
    end
    wait_idle(6000, "acceptance sweep");
    $display("sweep %s: at least %0d beats accepted in 1,000 cycles offered over %0d draws a size", case_name, least,
             draws);
    check_channels();
  endtask

  // One-beat floor
  // Channel 0 sends 116 one-beat jobs with full keep (232 slots) to port 0,
  // alone and then beside channel 1 with the same burst, every job opened
  // ahead. The burst may take at most 186 cycles offered alone and 233 beside
  // channel 1 (623 and 497 beats per 1,000 cycles), the cycles that it took
  // before the engine slice held tready after a long refusal. Unlike the 990
  // goal, a miss of this floor fails the run.
  task automatic accept_floor(int channels, int limit);
    rsr_job jobs[2][$];
    rsr_job job;
    longint offered_start[2];
    int     cycles;
    bit     busy;
    string  name;

    name = (channels == 1) ? "one-beat floor, chan 0 alone on port 0" : "one-beat floor, chans 0 and 1 on port 0";
    for (int index = 0; index < 116; index++)
      for (int chan = 0; chan < channels; chan++) begin
        job = make_job(chan, index % 4, core_on_port(0), 1, KEEP_FULL);
        jobs[chan].push_back(job);
        open_job(job, 0, 0);
      end
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(20);

    for (int chan = 0; chan < channels; chan++) begin
      offered_start[chan] = offered[chan];
      foreach (jobs[chan][index])
        queue_beats(jobs[chan][index], 1, 0);
    end
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int chan = 0; chan < channels; chan++)
        if (beat_queue[chan].size() != 0 || eng_tvalid[chan])
          busy = 1'b1;
    end while (busy);

    for (int chan = 0; chan < channels; chan++) begin
      cycles = int'(offered[chan] - offered_start[chan]);
      $display("%s, chan %0d: 116 beats accepted in %0d cycles offered, %0d per 1,000, at most %0d cycles allowed",
               name, chan, cycles, 116000 / cycles, limit);
      if (cycles > limit)
        scoreboard.note(name, $sformatf("%s, chan %0d: 116 beats accepted in %0d cycles offered (%0d per 1,000), at most %0d allowed (%0d per 1,000)",
                                        name, chan, cycles, 116000 / cycles, limit, 116000 / limit));
    end
    wait_idle(6000, name);
  endtask

  // ==========================================================================
  // Run: back-pressure through the engine input slices
  // ==========================================================================

  // An opened job, a job whose tag is never opened, and another opened job,
  // back to back on every channel. The unopened first beat holds the
  // partition's ready low while it waits for an open, so the slice fills and
  // engN_tready falls. An idle gap of 0 to 2 cycles is put at one of six
  // places around the unopened job, so that the stall starts and ends with
  // the slice in every state. Each channel must stall exactly once, for at
  // most the 16 cycles of an unopened tag, and take every other beat in the
  // cycle in which it is offered.
  task automatic unopened_stalls(int round);
    rsr_job    ahead[8];
    rsr_job    unopened[8];
    rsr_job    behind[8];
    longint    stalls_before[8];
    int        starts_before[8];
    int        position[8];
    int        gap[8];

    for (int chan = 0; chan < 8; chan++) begin
      ahead[chan]    = make_job(chan, 0, core_on_port(chan / 2), 6, KEEP_FULL);
      unopened[chan] = make_job(chan, 0, core_on_port(chan / 2), 2, KEEP_MIXED);
      behind[chan]   = make_job(chan, 0, core_on_port(chan / 2), 6, KEEP_MIXED);
      open_job(ahead[chan], 0, 0);
      open_job(behind[chan], 0, 0);
    end
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(8);

    for (int chan = 0; chan < 8; chan++) begin
      rsr_job order[$];
      int     index[$];
      position[chan] = (round * 8 + chan) % 6 - 2;
      gap[chan]      = ((round * 8 + chan) / 6) % 3;
      stalls_before[chan] = offered[chan] - accepted[chan];
      starts_before[chan] = stall_starts[chan];
      first_delay[ahead[chan].id]    = 1;
      first_delay[unopened[chan].id] = -1;
      first_delay[behind[chan].id]   = 1;
      for (int beat = 0; beat < 6; beat++) begin
        order.push_back(ahead[chan]);
        index.push_back(beat);
      end
      for (int beat = 0; beat < 2; beat++) begin
        order.push_back(unopened[chan]);
        index.push_back(beat);
      end
      for (int beat = 0; beat < 6; beat++) begin
        order.push_back(behind[chan]);
        index.push_back(beat);
      end
      foreach (order[beat])
        push_beat(order[beat], index[beat], (beat == 6 + position[chan]) ? gap[chan] : 0);
    end
    wait_idle(2000, $sformatf("unopened stalls, round %0d", round));

    for (int chan = 0; chan < 8; chan++) begin
      longint stalled;
      int     starts;
      stalled = offered[chan] - accepted[chan] - stalls_before[chan];
      starts  = stall_starts[chan] - starts_before[chan];
      $display("round %0d chan %0d, gap %0d before beat %0d: %0d cycles stalled in %0d runs",
               round, chan, gap[chan], 6 + position[chan], stalled, starts);
      if (stalled == 0)
        scoreboard.fail($sformatf("chan %0d: eng%0d_tready never fell behind an unopened tag", chan, chan));
      if (stalled > 16)
        scoreboard.note($sformatf("stall length %0d", chan),
                        $sformatf("chan %0d: eng%0d_tready low %0d cycles for an unopened tag, at most 16 allowed",
                                  chan, chan, stalled));
      if (starts > 1)
        scoreboard.note($sformatf("stall runs %0d", chan),
                        $sformatf("chan %0d: eng%0d_tready fell %0d times around one unopened tag, once expected",
                                  chan, chan, starts));
    end
  endtask

  // Long jobs on every channel while both lanes of every port get no new
  // credits, until every engN_tready has been low for four cycles. Credits
  // then come one in a few cycles, so the partition's ready rises and falls
  // against beats offered with and without gaps, and at last at full rate.
  task automatic credit_stalls(int round);
    rsr_job job;
    int     waited;

    for (int port = 0; port < 4; port++) begin
      req_hold[port] = 1'b1;
      dat_hold[port] = 1'b1;
    end
    for (int chan = 0; chan < 8; chan++) begin
      tready_fell[chan] = 1'b0;
      for (int index = 0; index < 14; index++) begin
        job = make_job(chan, 1 + index % 2, core_on_port(chan / 2), 40, KEEP_FULL);
        send_job(job, 1, round % 2);
      end
    end
    waited = 0;
    while (!(tready_fell[0] && tready_fell[1] && tready_fell[2] && tready_fell[3] &&
             tready_fell[4] && tready_fell[5] && tready_fell[6] && tready_fell[7]) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    for (int chan = 0; chan < 8; chan++)
      if (!tready_fell[chan])
        scoreboard.fail($sformatf("chan %0d: eng%0d_tready did not fall with every credit withheld", chan, chan));
    $display("round %0d: every engine held %0d cycles after the credits stopped", round, waited);

    wait_cycles(round);
    for (int port = 0; port < 4; port++) begin
      req_hold[port]       = 1'b0;
      dat_hold[port]       = 1'b0;
      grant_interval[port] = 3 + round;
    end
    wait_cycles(300);
    for (int port = 0; port < 4; port++)
      grant_interval[port] = 0;
    wait_idle(6000, $sformatf("credit stalls, round %0d", round));
  endtask

  task automatic test_backpressure();
    for (int chan = 0; chan < 8; chan++)
      for (int queue = 0; queue < 3; queue++)
        set_queue(chan, queue, 32'h0B00_0000 + 32'(chan * 4 + queue) * 32'h1000, 4'd8);
    for (int round = 0; round < 3; round++)
      unopened_stalls(round);
    for (int chan = 0; chan < 8; chan++)
      expected_status[chan][ST_UNOPENED] = 1'b1;
    check_channels();
    for (int round = 0; round < 2; round++)
      credit_stalls(round);
    check_channels();
  endtask

  // ==========================================================================
  // Run: main reset alone in mid-traffic
  // ==========================================================================

  task automatic start_traffic(int jobs_per_channel, int queue, int min_beats, int spread);
    rsr_job job;
    for (int chan = 0; chan < 8; chan++)
      for (int index = 0; index < jobs_per_channel; index++) begin
        job = make_job(chan, queue, core_on_port(chan / 2), min_beats + below(spread), KEEP_MIXED);
        send_job(job, 1, 1);
      end
  endtask

  task automatic test_main_reset();
    bit [31:0] value;
    bit        error;
    bit        aborted;
    int        polls;
    rsr_job    first_job;
    rsr_job    second_job;
    longint    req_before;
    longint    dat_before;
    rsr_job    first_unopened[8];
    longint    release_cycle;

    start_traffic(4, 0, 4, 24);
    wait_cycles(150);

    // rst_n falls while a main-domain read is in flight
    ahb_address_taken = 1'b0;
    fork
      begin
        ahb_transfer(1'b0, chan_reg(0, 'h10), 32'd0, 3'd2, 1'b0, value, error, aborted);
        if (aborted)
          scoreboard.fail("read in flight at rst_n got no response, ERROR expected");
        else if (!error)
          scoreboard.fail("read in flight at rst_n ended OKAY, ERROR expected");
      end
      begin
        wait (ahb_address_taken);
        #0.05;
        rst_n = 1'b0;
        flush_drivers = 1'b1;
      end
    join

    // new accesses while the main domain is in reset
    while (msh_link_up[0] !== 1'b0 || msh_link_up[1] !== 1'b0 ||
           msh_link_up[2] !== 1'b0 || msh_link_up[3] !== 1'b0)
      @(posedge clk);
    wait_cycles(2);
    reset_shadow();
    polls = 0;
    do begin
      reg_read(16'h0004, value);
      polls++;
    end while (value[0] != 1'b1 && polls < 10);
    if (value[0] != 1'b1)
      scoreboard.fail($sformatf("STATUS reads 0x%08h while rst_n is low", value));
    ahb_transfer(1'b0, chan_reg(3, 'h10), 32'd0, 3'd2, 1'b0, value, error, aborted);
    if (!error)
      scoreboard.fail("read of CH_ID during rst_n ended OKAY, ERROR expected");
    ahb_transfer(1'b1, 16'h0100, 32'h1234_5678, 3'd2, 1'b0, value, error, aborted);
    if (!error)
      scoreboard.fail("write of PORT_MAP0 during rst_n ended OKAY, ERROR expected");
    reg_check(16'h0000, 32'h5253_0800, "ID during rst_n");
    wait_cycles(10);

    // every interface active in the first cycle after release
    first_job  = make_job(0, 0, 5, 6, KEEP_FULL);
    second_job = make_job(7, 0, 60, 5, KEEP_MIXED);
    for (int port = 0; port < 4; port++) begin
      credit_limit[port]   = 1;
      grant_interval[port] = 12;
    end
    req_before = scoreboard.req_flits[0];
    dat_before = scoreboard.dat_flits[0];
    @(negedge clk);
    flush_drivers      = 1'b0;
    force_credit_pulse = 1'b1;
    open_job(first_job, 0, 0);
    open_job(second_job, 0, 0);
    queue_beats(first_job, -1, 0);
    queue_beats(second_job, -1, 0);
    wait_cycles(2);

    // The AHB address phase is on the pins before release and sampled at the
    // first fabric edge after it; the engine and open valids are held across.
    @(posedge fab_clk);
    fork
      begin
        ahb_transfer(1'b0, chan_reg(1, 'h10), 32'd0, 3'd2, 1'b1, value, error, aborted);
        if (!error && value != {16'h5253, 8'd0, 8'(stream_contexts)})
          scoreboard.fail($sformatf("CH_ID in the first cycle after rst_n reads 0x%08h", value));
        if (error)
          $display("first access after rst_n: ERROR");
        else
          $display("first access after rst_n: OKAY");
      end
      begin
        #0.4;
        rst_n = 1'b1;
        wait_link_up();
        force_credit_pulse = 1'b0;
      end
    join
    // Only the pulse in the first link_up cycle lets the first flits go:
    // the mesh grants the next credit of a lane once that one is used.
    wait_cycles(400);
    $display("after rst_n: %0d REQ and %0d DAT flits on port 0 with the first-cycle credits",
             scoreboard.req_flits[0] - req_before, scoreboard.dat_flits[0] - dat_before);
    if (scoreboard.req_flits[0] == req_before || scoreboard.dat_flits[0] == dat_before)
      scoreboard.fail("no flit left port 0 after rst_n: the credit pulse in the first link_up cycle was lost");
    for (int port = 0; port < 4; port++) begin
      credit_limit[port]   = 31;
      grant_interval[port] = 0;
    end
    wait_idle(3000, "jobs after rst_n");
    polls = 0;
    do begin
      reg_read(16'h0004, value);
      polls++;
    end while (value[0] != 1'b0 && polls < 10);
    if (value[0] != 1'b0)
      scoreboard.fail($sformatf("STATUS reads 0x%08h after rst_n", value));
    reg_check(16'h0100, 32'd0, "PORT_MAP0 after rst_n");
    for (int index = 1; index < 4; index++)
      reg_check(16'h0100 + 16'(4 * index), 32'd0, "PORT_MAP after rst_n");
    reg_check(16'h0110, 32'd0, "IRQ_SUMMARY after rst_n");

    // normal traffic again
    standard_port_map();
    start_traffic(2, 1, 4, 8);
    wait_idle(4000, "traffic after rst_n");
    check_channels();

    // rst_n alone again, with beats held in every engine slice: no credits
    // are granted until every engN_tready has been low for four cycles with
    // a beat offered. The beats that the block took are lost with its state,
    // and none of them may reach a mesh port after the release. Each channel
    // is offered at least 160 beats, more than the credits already granted
    // and its queues can take, so its tready must fall.
    for (int port = 0; port < 4; port++) begin
      req_hold[port] = 1'b1;
      dat_hold[port] = 1'b1;
    end
    for (int chan = 0; chan < 8; chan++)
      tready_fell[chan] = 1'b0;
    start_traffic(4, 2, 40, 8);
    polls = 0;
    while (!(tready_fell[0] && tready_fell[1] && tready_fell[2] && tready_fell[3] &&
             tready_fell[4] && tready_fell[5] && tready_fell[6] && tready_fell[7]) && polls < 2000) begin
      @(posedge clk);
      polls++;
    end
    for (int chan = 0; chan < 8; chan++)
      if (!tready_fell[chan])
        scoreboard.fail($sformatf("chan %0d: eng%0d_tready did not fall with every credit withheld", chan, chan));
    #(clk_period_ns * 0.4);
    rst_n = 1'b0;
    flush_drivers = 1'b1;
    while (msh_link_up[0] !== 1'b0 || msh_link_up[1] !== 1'b0 ||
           msh_link_up[2] !== 1'b0 || msh_link_up[3] !== 1'b0)
      @(posedge clk);
    wait_cycles(8);
    reset_shadow();
    for (int port = 0; port < 4; port++) begin
      req_hold[port] = 1'b0;
      dat_hold[port] = 1'b0;
    end

    // Every engine offers a beat in the first cycle in which its tready is
    // 1. It is the first beat of a job whose tag is never opened, so that
    // its outcome does not depend on whether tready or dsp_ready rises
    // first. An opened job follows right behind it with the tag of the last
    // beat taken before the reset, which a beat left over from before the
    // reset would join.
    @(negedge clk);
    flush_drivers = 1'b0;
    for (int chan = 0; chan < 8; chan++) begin
      rsr_job job;
      first_unopened[chan] = make_job(chan, 0, core_on_port(chan / 2), 2, KEEP_MIXED);
      if (first_unopened[chan].tag == last_tag[chan])
        first_unopened[chan].tag++;
      queue_beats(first_unopened[chan], -1, 0);
      job = make_job(chan, 0, core_on_port(chan / 2), 4, KEEP_MIXED);
      job.tag = last_tag[chan];
      send_job(job, 1, 0);
      expected_status[chan][ST_UNOPENED] = 1'b1;
    end
    wait_cycles(2);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_link_up();
    wait_idle(3000, "first beats after rst_n with beats held");
    for (int chan = 0; chan < 8; chan++) begin
      if (!first_beat_cycle.exists(first_unopened[chan].id) ||
          first_beat_cycle[first_unopened[chan].id] != first_ready_cycle[chan])
        scoreboard.fail($sformatf("chan %0d: the beat offered across rst_n was not taken in the first cycle of eng%0d_tready",
                                  chan, chan));
    end
    $display("first beats after rst_n taken %0d cycles after the release", first_ready_cycle[0] - release_cycle);
    check_channels();
  endtask

  // ==========================================================================
  // Run: fabric reset alone, and the register map
  // ==========================================================================

  task automatic test_fabric_reset();
    bit [31:0] value;
    bit [31:0] written;
    bit        error;
    bit        aborted;
    int        waited;
    rsr_job    job;

    // an interrupt pending on channel 2
    reg_write(chan_reg(2, 'h04), 32'h0000_0001);
    irq_enabled = 1'b1;
    job = make_job(2, 0, core_on_port(1), 2, KEEP_FULL);
    job.flags[0] = 1'b1;
    send_job(job, 1, 0);
    wait_idle(1000, "interrupt job");
    waited = 0;
    while (fab_irq !== 1'b1 && waited < 60) begin
      @(posedge fab_clk);
      waited++;
    end
    if (fab_irq !== 1'b1)
      scoreboard.fail("fab_irq did not rise for an enabled DONE bit");
    reg_check(16'h0110, 32'h0000_0004, "IRQ_SUMMARY");
    reg_read(16'h0004, value);
    if (value[1:0] != 2'b10)
      scoreboard.fail($sformatf("STATUS reads 0x%08h with the interrupt pending", value));

    // traffic keeps going through the fabric reset
    for (int chan = 3; chan < 6; chan += 2)
      set_queue(chan, 0, 32'h0900_0000 + 32'(chan) * 32'h100, 4'd8);
    for (int index = 0; index < 6; index++) begin
      job = make_job(3, 0, core_on_port(1), 8 + below(16), KEEP_MIXED);
      send_job(job, 1, 1);
      job = make_job(5, 0, core_on_port(2), 8 + below(16), KEEP_MIXED);
      send_job(job, 1, 1);
    end
    wait_cycles(100);

    // fab_rst_n falls in the data phase of a main-domain write
    ahb_address_taken = 1'b0;
    fork
      ahb_transfer(1'b1, queue_reg(3, 5, 0), 32'hA5A5_5A5A, 3'd2, 1'b0, value, error, aborted);
      begin
        wait (ahb_address_taken);
        fab_rst_n <= 1'b0;
      end
    join
    repeat (8) begin
      @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || fab_irq !== 1'b0)
        scoreboard.fail($sformatf("in fab_rst_n: hreadyout %b fab_irq %b, expected 1 and 0",
                               ahb_hreadyout, fab_irq));
    end

    // an address phase in the first cycle after release
    @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    ahb_transfer(1'b0, 16'h0000, 32'd0, 3'd2, 1'b1, value, error, aborted);
    if (error || aborted || value != 32'h5253_0800)
      scoreboard.fail($sformatf("read of ID in the first cycle after fab_rst_n: error %b value 0x%08h",
                             error, value));
    reg_read(queue_reg(3, 5, 0), value);
    if (value != 32'd0 && value != 32'hA5A5_5A5A)
      scoreboard.fail($sformatf("write cut by fab_rst_n left Q_BASE at 0x%08h", value));
    if (value == 0)
      $display("write cut by fab_rst_n was dropped");
    else
      $display("write cut by fab_rst_n was applied");
    scoreboard.q_base[3 * 8 + 5] = value;

    // the pending interrupt comes back
    waited = 0;
    while (fab_irq !== 1'b1 && waited < 60) begin
      @(posedge fab_clk);
      waited++;
    end
    if (fab_irq !== 1'b1)
      scoreboard.fail("fab_irq did not return after fab_rst_n with the event still pending");

    // a write in the first cycle after a second release
    @(posedge fab_clk);
    fab_rst_n <= 1'b0;
    repeat (4) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    ahb_transfer(1'b1, chan_reg(2, 'h04), 32'd0, 3'd2, 1'b1, value, error, aborted);
    if (error || aborted)
      scoreboard.fail("write in the first cycle after fab_rst_n was not taken");
    waited = 0;
    while (fab_irq !== 1'b0 && waited < 60) begin
      @(posedge fab_clk);
      waited++;
    end
    irq_enabled = 1'b0;
    reg_check(chan_reg(2, 'h04), 32'd0, "CH_IRQ_EN after the first-cycle write");

    // register map
    reg_check(16'h0000, 32'h5253_0800, "ID");
    for (int chan = 0; chan < 8; chan++)
      reg_check(chan_reg(chan, 'h10), {16'h5253, 8'd0, 8'(stream_contexts)}, "CH_ID");
    for (int index = 0; index < 4; index++)
      reg_check(16'h0100 + 16'(4 * index), port_map[index], "PORT_MAP");
    check_reset_values(6);
    reg_write(queue_reg(6, 7, 0), 32'hDEAD_BEEF);
    reg_check(queue_reg(6, 7, 0), 32'hDEAD_BEEF, "Q_BASE");
    scoreboard.q_base[6 * 8 + 7] = 32'hDEAD_BEEF;
    ahb_transfer(1'b1, chan_reg(5, 'h04), 32'h0000_3FFF, 3'd1, 1'b0, value, error, aborted);
    if (!error)
      scoreboard.fail("halfword write ended OKAY, ERROR expected");
    ahb_transfer(1'b0, 16'h0000, 32'd0, 3'd0, 1'b0, value, error, aborted);
    if (!error)
      scoreboard.fail("byte read ended OKAY, ERROR expected");
    reg_check(chan_reg(5, 'h04), 32'd0, "CH_IRQ_EN after a refused write");
    reg_check(16'h0200, 32'd0, "unmapped address");
    reg_write(16'h0204, 32'hFFFF_FFFF);
    reg_check(16'h0204, 32'd0, "unmapped address after a write");
    reg_check(chan_reg(0, 'h20), 32'd0, "unmapped channel address");
    // Queue 3 untouched by the port map broadcast, and the staging arming
    // bits, which stay armed while no line is written
    for (int chan = 0; chan < 8; chan++) begin
      reg_check(queue_reg(chan, 3, 'h8), 32'd0, $sformatf("Q_HEAD of chan %0d queue 3 after the port map writes", chan));
      if (chan != 3 && chan != 5) begin
        reg_write(chan_reg(chan, 'h0C), 32'h0000_1C5A);
        reg_check(chan_reg(chan, 'h0C), 32'h0000_1C5A, $sformatf("CH_INJECT of chan %0d while armed", chan));
        reg_write(chan_reg(chan, 'h0C), 32'h0000_0000);
      end
    end

    // main-domain accesses back to back, with no to three idle cycles
    // between them
    for (int gap = 0; gap < 4; gap++) begin
      written = 32'h1357_0000 + 32'(gap);
      repeat (gap) @(posedge fab_clk);
      ahb_transfer(1'b1, queue_reg(6, 0, 0), written, 3'd2, 1'b1, value, error, aborted);
      if (error || aborted)
        scoreboard.fail($sformatf("write %0d idle cycles after the previous access failed", gap));
      repeat (gap) @(posedge fab_clk);
      ahb_transfer(1'b0, queue_reg(6, 0, 0), 32'd0, 3'd2, 1'b1, value, error, aborted);
      if (error || aborted || value != written)
        scoreboard.fail($sformatf("read %0d idle cycles after a write: error %b value 0x%08h, expected 0x%08h",
                                  gap, error, value, written));
    end

    // status bits clear only on a one
    reg_read(chan_reg(2, 'h00), value);
    if (value[0] != 1'b1)
      scoreboard.fail($sformatf("CH_STATUS of chan 2 reads 0x%08h, DONE[0] expected", value));
    reg_write(chan_reg(2, 'h00), 32'h0000_0000);
    reg_check(chan_reg(2, 'h00), value, "CH_STATUS after writing zeros");

    wait_idle(4000, "traffic through fab_rst_n");
    check_channels();
  endtask

  // ==========================================================================
  // Run: unopened first beat held behind a REQ credit stall
  // ==========================================================================

  // rst_n pulsed with the drivers flushed and the shadow at reset values
  task automatic restart_main();
    @(negedge clk);
    rst_n = 1'b0;
    flush_drivers = 1'b1;
    while (msh_link_up[0] !== 1'b0 || msh_link_up[1] !== 1'b0 ||
           msh_link_up[2] !== 1'b0 || msh_link_up[3] !== 1'b0)
      @(posedge clk);
    wait_cycles(8);
    reset_shadow();
    @(negedge clk);
    flush_drivers = 1'b0;
    rst_n = 1'b1;
    wait_link_up();
    wait_cycles(16);
  endtask

  // Opened one-beat jobs with full keep on one channel, all opens taken
  // before the beats go in at one per cycle
  task automatic one_beat_burst(int chan, int count, output rsr_job jobs[$]);
    rsr_job job;
    jobs.delete();
    for (int index = 0; index < count; index++) begin
      job = make_job(chan, index % 4, below(64), 1, KEEP_FULL);
      open_job(job, 0, 0);
      jobs.push_back(job);
    end
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(24);
    foreach (jobs[index])
      queue_beats(jobs[index], 1, 0);
  endtask

  // Beats of one-beat jobs taken in consecutive cycles from the first one
  function automatic int consecutive_beats(rsr_job order[$]);
    int run;
    run = 0;
    foreach (order[index])
      if (first_beat_cycle.exists(order[index].id) && first_beat_cycle.exists(order[0].id) &&
          first_beat_cycle[order[index].id] == first_beat_cycle[order[0].id] + longint'(index) && run == index)
        run++;
    return run;
  endfunction

  // Eighteen opened one-beat jobs go in at one beat per cycle while port 0
  // grants no REQ credit, with a one-beat job of tid 20 that was never
  // opened at the given place among them. The dispatcher opens tag 20 for a
  // new job of one byte the given number of cycles after that beat is taken,
  // then further one-beat jobs, and port 0 grants REQ credits once every
  // open is taken. Position 0 sends nineteen opened jobs instead and gives the
  // number of beats that the pins took before eng4_tready first fell.
  task automatic late_open_case(int position, int delay, int further, output int run);
    localparam int CHAN = 4;
    rsr_job jobs[$];
    rsr_job order[$];
    rsr_job later[$];
    rsr_job stray;
    rsr_job fresh;
    rsr_job job;
    string  name;
    int     waited;
    int     opened_jobs;
    longint open_delay;
    bit [31:0] value;

    if (position == 0)
      name = "nineteen opened beats";
    else
      name = $sformatf("tid 20 as beat %0d, tag 20 opened %0d cycles after it and %0d more opens",
                       position, delay, further);
    req_hold[0] = 1'b1;
    restart_main();
    next_tag[CHAN] = 8'h40;
    flit_log_on    = 1'b1;

    // opens first, then the beats in one stream
    opened_jobs = (position == 0) ? 19 : 18;
    for (int index = 0; index < opened_jobs; index++) begin
      job = make_job(CHAN, index % 4, below(64), 1, KEEP_FULL);
      open_job(job, 0, 0);
      jobs.push_back(job);
    end
    while (open_queue.size() != 0 || dsp_valid)
      @(posedge clk);
    wait_cycles(24);
    stray = make_job(CHAN, 4, below(64), 1, KEEP_FULL);
    stray.tag = 8'd20;
    foreach (jobs[index]) begin
      if (index == position - 1)
        order.push_back(stray);
      order.push_back(jobs[index]);
    end
    if (position - 1 == jobs.size())
      order.push_back(stray);
    foreach (order[index])
      queue_beats(order[index], (order[index] == stray) ? -1 : 1, 0);

    // position 0 measures where the REQ hold stops the stream
    if (position == 0) begin
      wait_cycles(60);
      run = consecutive_beats(order);
      $display("case %s: %0d beats taken at one per cycle before eng%0d_tready fell", name, run, CHAN);
      if (run == 0 || run == order.size())
        scoreboard.fail($sformatf("bench: eng%0d_tready did not fall in the REQ hold of port 0", CHAN));
      req_hold[0] = 1'b0;
      wait_idle(2000, $sformatf("case %s", name));
      return;
    end
    waited = 0;
    while (!first_beat_cycle.exists(stray.id) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!first_beat_cycle.exists(stray.id)) begin
      scoreboard.fail($sformatf("bench: the pins did not take the unopened tid 20 beat (case %s)", name));
      req_hold[0] = 1'b0;
      return;
    end

    // the late open of tag 20, then the further opens
    while (cycle < first_beat_cycle[stray.id] + longint'(delay) - 1)
      @(posedge clk);
    fresh = new_job(CHAN, 6, below(64));
    fresh.tag = 8'd20;
    fresh.add_beat(random_data(), 32'h0000_0001);
    place(fresh);
    open_job(fresh, 0, 0);
    for (int index = 0; index < further; index++) begin
      job = make_job(CHAN, index % 4, below(64), 1, KEEP_FULL);
      open_job(job, 0, 0);
      later.push_back(job);
    end
    waited = 0;
    while ((open_queue.size() != 0 || dsp_valid) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (open_queue.size() != 0 || dsp_valid) begin
      scoreboard.fail($sformatf("dsp_ready stayed low for %0d cycles with %0d opens of chan %0d in the block (case %s)",
                                waited, further + 1, CHAN, name));
      req_hold[0] = 1'b0;
      return;
    end
    wait_cycles(20);
    run = consecutive_beats(order);
    $display("case %s: %0d beats taken at one per cycle before eng%0d_tready fell", name, run, CHAN);
    if (position == run)
      $display("the unopened beat, taken in cycle %0d as the refusal began, waits in the slice behind a refused beat",
               first_beat_cycle[stray.id]);
    open_delay = open_cycle[fresh.id] - first_beat_cycle[stray.id];
    $display("tag 20 opened in cycle %0d, %0d cycles after the unopened beat was taken in cycle %0d",
             open_cycle[fresh.id], open_delay, first_beat_cycle[stray.id]);
    if (open_delay <= 16)
      scoreboard.fail($sformatf("bench: the open of tag 20 was taken %0d cycles after the unopened beat, 17 or more intended",
                                open_delay));
    queue_beats(fresh, 1, 0);
    foreach (later[index])
      queue_beats(later[index], 1, 0);
    wait_cycles(4);
    req_hold[0] = 1'b0;
    wait_idle(600, $sformatf("case %s", name));

    // The unopened beat sends nothing, and the tag 20 job sends its byte
    if (first_enables.exists(fresh.frame) && first_enables[fresh.frame] != 32'h0000_0001)
      scoreboard.note($sformatf("late open %0d %0d %0d", position, delay, further),
                      $sformatf("cycle %0d: case %s: the tag 20 job's line left with byte enables 0x%08h, 0x00000001 expected: the unopened beat taken at the pins in cycle %0d took the open of tag 20 accepted in cycle %0d",
                                req_first_cycle[fresh.frame], name, first_enables[fresh.frame],
                                first_beat_cycle[stray.id], open_cycle[fresh.id]));
    else if (!scoreboard.record_done.exists(fresh.id))
      scoreboard.note($sformatf("late open %0d %0d %0d", position, delay, further),
                      $sformatf("cycle %0d: case %s: no record of the tag 20 job opened in cycle %0d",
                                cycle, name, open_cycle[fresh.id]));
    foreach (jobs[index])
      if (!scoreboard.record_done.exists(jobs[index].id))
        scoreboard.note($sformatf("late open record %0d %0d %0d", position, delay, further),
                        $sformatf("cycle %0d: case %s: no record of %s", cycle, name, jobs[index].describe()));
    foreach (later[index])
      if (!scoreboard.record_done.exists(later[index].id))
        scoreboard.note($sformatf("late open record %0d %0d %0d", position, delay, further),
                        $sformatf("cycle %0d: case %s: no record of %s", cycle, name, later[index].describe()));
    reg_check(chan_reg(CHAN, 'h08), 32'(scoreboard.records[CHAN]), $sformatf("CH_JOBS of chan %0d", CHAN));
    reg_read(chan_reg(CHAN, 'h00), value);
    if (value !== expected_status[CHAN])
      scoreboard.note($sformatf("late open status %0d %0d %0d", position, delay, further),
                      $sformatf("cycle %0d: case %s: CH_STATUS of chan %0d reads 0x%08h, expected 0x%08h",
                                cycle, name, CHAN, value, expected_status[CHAN]));
  endtask

  // Port 0 grants no REQ credit from the release on, and PORT_MAP keeps its
  // reset value, which puts every core on port 0. Twelve one-beat jobs then
  // fill the crossbar lane and the injector's REQ queue up to its hold, and
  // the unopened beat that follows is taken at the pins while the partition
  // holds its ready, so it waits in the engine slice.
  task automatic test_unopened_hold();
    localparam int CHAN = 4;
    rsr_job jobs[$];
    rsr_job stray;
    rsr_job fresh;
    int     waited;
    int     count;
    bit     queue_fault;
    int     delays[6]   = '{152, 152, 152, 40, 17, 17};
    int     furthers[6] = '{5, 4, 1, 5, 5, 4};
    int     spare_position;
    int     run;

    // Both faults are reported, so the run goes on past the first failure
    scoreboard.max_failures = 40;
    req_hold[0] = 1'b1;
    restart_main();
    next_tag[CHAN] = 8'h40;
    flit_log_on    = 1'b1;
    one_beat_burst(CHAN, 12, jobs);
    while (beat_queue[CHAN].size() != 0 || eng_tvalid[CHAN])
      @(posedge clk);
    wait_cycles(20);

    // tid 7 was never opened
    stray = make_job(CHAN, 4, below(64), 1, KEEP_FULL);
    stray.tag = 8'h07;
    queue_beats(stray, -1, 0);
    waited = 0;
    while (!first_beat_cycle.exists(stray.id) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!first_beat_cycle.exists(stray.id)) begin
      scoreboard.fail($sformatf("chan %0d: the pins did not take the unopened tid 7 beat", CHAN));
      return;
    end
    $display("chan %0d: 12 opened jobs taken in %0d cycles, then the unopened tid 7 beat in cycle %0d",
             CHAN, first_beat_cycle[jobs[11].id] - first_beat_cycle[jobs[0].id] + 1, first_beat_cycle[stray.id]);

    // Tag 7 opened 150 cycles later for a job of one byte, then REQ credits,
    // then that job's beat
    while (cycle < first_beat_cycle[stray.id] + 150)
      @(posedge clk);
    fresh = new_job(CHAN, 5, below(64));
    fresh.tag = 8'h07;
    fresh.add_beat(random_data(), 32'h0000_0001);
    place(fresh);
    open_job(fresh, 0, 0);
    waited = 0;
    while (!open_cycle.exists(fresh.id) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!open_cycle.exists(fresh.id)) begin
      scoreboard.fail("dsp_ready stayed low for the open of tag 7");
      return;
    end
    $display("tag 7 opened in cycle %0d, %0d cycles after the unopened beat was taken",
             open_cycle[fresh.id], open_cycle[fresh.id] - first_beat_cycle[stray.id]);
    req_hold[0] = 1'b0;
    queue_beats(fresh, 1, 0);
    wait_idle(2000, "jobs after the REQ credits returned");
    flit_log_on = 1'b0;
    if (first_beat_cycle.exists(fresh.id))
      $display("the beat of the job of tag 7 was taken at the pins in cycle %0d", first_beat_cycle[fresh.id]);

    // REQ queue: every line of the opened jobs leaves port 0 exactly once
    queue_fault = 1'b0;
    foreach (jobs[index]) begin
      count = req_count.exists(jobs[index].frame) ? req_count[jobs[index].frame] : 0;
      if (count != 1) begin
        queue_fault = 1'b1;
        scoreboard.note($sformatf("REQ queue %0d", index),
                        $sformatf("REQ queue: the REQ of line frame 0x%08h (tag 0x%02h) left port 0 %0d times after the REQ credit stall, once expected",
                                  jobs[index].frame, jobs[index].tag, count));
      end
    end

    // First-beat wait: the unopened beat sends nothing, and the job of tag 7
    // sends its single byte
    if (req_count.exists(stray.frame))
      scoreboard.note("stray line",
                      $sformatf("first-beat wait: the unopened tid 7 beat sent a line to frame 0x%08h", stray.frame));
    if (req_count.exists(fresh.frame) &&
        (!first_beat_cycle.exists(fresh.id) || req_first_cycle[fresh.frame] < first_beat_cycle[fresh.id] + 2))
      scoreboard.note("stray took the open",
                      $sformatf("first-beat wait: the REQ of the tag 7 job's line left in cycle %0d, before that job's own beat could reach the ingress, so the unopened beat taken at the pins in cycle %0d took the open of tag 7 accepted in cycle %0d",
                                req_first_cycle[fresh.frame], first_beat_cycle[stray.id], open_cycle[fresh.id]));
    if (first_enables.exists(fresh.frame) && first_enables[fresh.frame] != 32'h0000_0001)
      scoreboard.note("stray data",
                      $sformatf("first-beat wait: the tag 7 job's line left with byte enables 0x%08h, 0x00000001 expected, so it carried the unopened beat taken at the pins in cycle %0d, %0d cycles before the open of tag 7",
                                first_enables[fresh.frame], first_beat_cycle[stray.id],
                                open_cycle[fresh.id] - first_beat_cycle[stray.id]));
    else if (req_count.exists(fresh.frame) && !first_enables.exists(fresh.frame))
      scoreboard.note("fresh data lost",
                      $sformatf("the tag 7 job's line sent its REQ but no DAT flit%s",
                                queue_fault ? ", which the REQ-queue fault above explains" : ""));
    else if (!req_count.exists(fresh.frame))
      scoreboard.note("fresh line lost",
                      $sformatf("first-beat wait: the job of tag 7 opened in cycle %0d sent no line%s",
                                open_cycle[fresh.id], queue_fault ? ", which the REQ-queue fault above can also explain" : ""));
    check_channels();

    // Late opens against a beat held behind the REQ hold: tag 20 reopened
    // 152, 40 and 17 cycles after the unopened beat with one, four or five
    // further opens, and the unopened beat in the slice's spare register
    // behind the refused beat
    scoreboard.max_failures = 400;
    late_open_case(0, 0, 0, spare_position);
    foreach (delays[index])
      late_open_case(14, delays[index], furthers[index], run);
    late_open_case(spare_position, 40, 5, run);
    if (run != spare_position)
      scoreboard.fail($sformatf("bench: the unopened beat as beat %0d was not the last one taken before eng4_tready fell",
                                spare_position));

    // a stuck channel is cleared for the end of the run
    restart_main();
  endtask

  // ==========================================================================
  // Run: register read cut by a main reset
  // ==========================================================================

  realtime clk_rise_time = 0;

  realtime clk_step = 0;

  always @(posedge clk) begin
    if (clk_rise_time > 0)
      clk_step = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // A write or read of PORT_MAP0 whose address phase is sampled the given
  // number of clk cycles after rst_n falls, with rst_n low for 4 or 5 clk
  // cycles. The sampling edge is the fourth fabric edge after the call, so
  // its phase against clk drifts from case to case. Whatever the response,
  // PORT_MAP0 must read 0 after the reset, and a read that ends with OKAY
  // returns the value from before the reset.
  task automatic short_reset_access(bit write, real lead, int low, bit [31:0] previous);
    localparam bit [31:0] WRITTEN = 32'hA501_0402;
    real       sample_time;
    real       fall_time;
    real       rise_time;
    real       offset;
    real       phase;
    bit [31:0] value;
    bit        error;
    bit        aborted;
    bit        read_error;
    bit        read_aborted;
    string     name;

    @(posedge fab_clk);
    sample_time = $realtime + 5.0;
    phase = (sample_time - clk_rise_time) / clk_step;
    phase = phase - $floor(phase);
    fall_time = sample_time - lead * clk_step;

    // keep rst_n off the clk edge, where the order of events decides
    offset = (fall_time - clk_rise_time) / clk_step;
    offset = offset - $floor(offset);
    if (offset < 0.02 || offset > 0.98)
      fall_time = fall_time + 0.03 * clk_step;
    rise_time = fall_time + low * clk_step;

    fork
      begin
        repeat (3) @(posedge fab_clk);
        ahb_transfer(write, 16'h0100, WRITTEN, 3'd2, 1'b1, value, error, aborted);
      end
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        #(rise_time - $realtime);
        rst_n = 1'b1;
      end
    join
    name = $sformatf("%s of PORT_MAP0 sampled %.2f clk cycles after rst_n fell (clk phase %.2f, rst_n low %0d cycles)",
                     write ? "write" : "read", (sample_time - fall_time) / clk_step, phase, low);
    $display("cycle %0d: %s: %s", cycle, name, aborted ? "aborted" : (error ? "ERROR" : "OKAY"));
    if (aborted)
      scoreboard.fail($sformatf("%s got no response", name));
    if (!write && !error && value !== previous)
      scoreboard.note($sformatf("short reset read %.2f %0d", lead, low),
                      $sformatf("cycle %0d: %s ended with OKAY and 0x%08h, 0x%08h (the value before the reset) or ERROR expected",
                                cycle, name, value, previous));

    // the fabric side sees the main domain running again
    while ($realtime < rise_time + 6 * clk_step + 5.0)
      @(posedge fab_clk);
    ahb_transfer(1'b0, 16'h0100, 32'd0, 3'd2, 1'b1, value, read_error, read_aborted);
    if (read_error || read_aborted) begin
      scoreboard.fail($sformatf("cycle %0d: read of PORT_MAP0 6 clk and 4 fab_clk cycles after rst_n rose ended with %s",
                                cycle, read_aborted ? "no response" : "ERROR"));
    end else if (value !== 32'd0) begin
      scoreboard.note($sformatf("short reset %0d %.2f %0d", write, lead, low),
                      $sformatf("cycle %0d: PORT_MAP0 reads 0x%08h after the reset, 0 expected, after a %s that ended with %s",
                                cycle, value, name, error ? "ERROR" : "OKAY"));
      reg_write(16'h0100, 32'd0);
    end
  endtask

  // A read of CH_ID with rst_n falling a given number of clk cycles after its
  // data phase starts, for data phases at four phases of clk. The block is
  // brought back after each reset, and is given traffic at the end.
  task automatic test_reset_read();
    int        lags[13] = '{2, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16};
    real       phases[4] = '{0.0, 0.25, 0.5, 0.75};
    bit [31:0] expected;
    bit [31:0] value;
    bit        error;
    bit        aborted;
    int        okay_reads;
    int        error_reads;
    int        polls;

    expected    = {16'h5253, 8'd0, 8'(stream_contexts)};
    okay_reads  = 0;
    error_reads = 0;
    foreach (lags[lag])
      foreach (phases[index]) begin
        int  chan;
        real phase;
        chan = (4 * lag + index) % 8;

        // The data phase starts at the fabric edge after the one found here
        do begin
          @(posedge fab_clk);
          phase = ($realtime + 1.25 - clk_rise_time) / clk_period_ns;
          phase = phase - $floor(phase);
        end while (phase < phases[index] || phase >= phases[index] + 0.25);

        ahb_address_taken = 1'b0;
        fork
          ahb_transfer(1'b0, chan_reg(chan, 'h10), 32'd0, 3'd2, 1'b1, value, error, aborted);
          begin
            wait (ahb_address_taken);
            repeat (lags[lag]) @(posedge clk);
            #(clk_period_ns / 4.0);
            rst_n = 1'b0;
            repeat (8) @(posedge clk);
            #(clk_period_ns / 4.0);
            rst_n = 1'b1;
          end
        join
        $display("CH_ID of chan %0d, rst_n %2d cycles into the data phase at clk phase %.2f: %s 0x%08h",
                 chan, lags[lag], phase, aborted ? "aborted" : (error ? "ERROR" : "OKAY"), value);
        if (aborted)
          scoreboard.fail($sformatf("read of CH_ID of chan %0d got no response across rst_n", chan));
        else if (error)
          error_reads++;
        else if (value == expected)
          okay_reads++;
        else
          scoreboard.note($sformatf("reset read %0d %0d", lags[lag], index),
                          $sformatf("read of CH_ID of chan %0d with rst_n falling %0d clk cycles after its data phase started (clk phase %.2f): OKAY with 0x%08h, 0x%08h or ERROR expected",
                                    chan, lags[lag], phase, value, expected));

        // back to a working block
        wait_link_up();
        reset_shadow();
        polls = 0;
        do begin
          reg_read(16'h0004, value);
          polls++;
        end while (value[0] != 1'b0 && polls < 10);
        if (value[0] != 1'b0)
          scoreboard.fail($sformatf("STATUS reads 0x%08h after rst_n rose", value));
        reg_check(chan_reg(chan, 'h10), expected, "CH_ID after rst_n");
      end
    $display("reads cut by rst_n: %0d OKAY with CH_ID, %0d ERROR", okay_reads, error_reads);

    // Short resets against a PORT_MAP0 write, and a read, in the window
    // where the two sides can decide the outcome apart
    scoreboard.max_failures = 200;
    for (int step = 0; step <= 18; step++)
      for (int low = 4; low <= 5; low++)
        short_reset_access(1'b1, 5.0 + 0.1 * step, low, 32'd0);
    for (int step = 0; step <= 6; step++) begin
      reg_write(16'h0100, 32'h3C96_A50F);
      short_reset_access(1'b0, 5.0 + 0.3 * step, 4 + step % 2, 32'h3C96_A50F);
    end

    standard_port_map();
    start_traffic(2, 1, 4, 8);
    wait_idle(4000, "traffic after the reads cut by rst_n");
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
    for (int port = 0; port < 4; port++) begin
      msh_req_crd[port]    = 1'b0;
      msh_dat_crd[port]    = 1'b0;
      credit_limit[port]   = 31;
      grant_interval[port] = 0;
    end
    dsp_valid  = 1'b0;
    dsp_data   = '0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'd0;
    ahb_hwdata = '0;
    for (int chan = 0; chan < 8; chan++) begin
      eng_tvalid_pin[chan] = 1'b0;
      eng_tdata_pin[chan]  = '0;
      eng_tkeep_pin[chan]  = '0;
      eng_tid_pin[chan]    = '0;
      eng_tlast_pin[chan]  = 1'b0;
    end
    for (int port = 0; port < 4; port++) begin
      msh_req_crd_pin[port] = 1'b0;
      msh_dat_crd_pin[port] = 1'b0;
    end
    dsp_valid_pin  = 1'b0;
    dsp_data_pin   = '0;
    fab_rst_n_pin  = 1'b0;
    ahb_hsel_pin   = 1'b0;
    ahb_haddr_pin  = '0;
    ahb_htrans_pin = 2'b00;
    ahb_hwrite_pin = 1'b0;
    ahb_hsize_pin  = 3'd2;
    ahb_hburst_pin = 3'd0;
    ahb_hprot_pin  = 4'd0;
    ahb_hwdata_pin = '0;
    ahb_hready_pin = 1'b1;
    cycle      = 0;
    next_frame = 32'h0001_0000;
    outstanding_limit = 32;
    scoreboard    = new();
    scoreboard.per_port_order = 1'b1;
    rng_state  = 32'h2545_F491;
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ (32'(seed) * 32'h9E37_79B9);
    if ($value$plusargs("max_failures=%d", seed))
      scoreboard.max_failures = seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    check_release = (test_name == "main_reset");

    start_up();
    case (test_name)
      "workload":     test_workload();
      "order":        test_order();
      "interleave":   test_interleave();
      "opens":        test_opens();
      "header":       test_header();
      "ecc":          test_ecc();
      "accept":       test_accept();
      "accept_sweep": test_accept_sweep();
      "backpressure": test_backpressure();
      "main_reset":   test_main_reset();
      "fabric_reset": test_fabric_reset();
      "unopened_hold": test_unopened_hold();
      "reset_read":   test_reset_read();
      default:        scoreboard.fail($sformatf("unknown run %s", test_name));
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

  // Each draw of a sweep of one case takes up to about 100,000 cycles
  initial begin
    int limit_ns;
    int draws;
    #1;
    if (!$value$plusargs("draws=%d", draws) || draws < 1)
      draws = 1;
    limit_ns = (test_name == "accept_sweep") ? 160000 * draws : 16000;
    #(limit_ns - 1);
    $display("BENCH FAIL watchdog: run %s still going after %0d us (%0d cycles): %s",
             test_name, limit_ns / 1000, cycle, scoreboard.summary());
    $finish;
  end

endmodule
