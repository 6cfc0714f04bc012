// ============================================================================
// rsr_channel.v
// Channel partition of the result stash router
// ============================================================================

module rsr_channel #(
    parameter STREAM_CONTEXTS = 3
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,
    input  wire          scan_en,
    input  wire [3:0]    scan_in,
    output wire [3:0]    scan_out,

    // Engine channel
    input  wire          eng_tvalid,
    output wire          eng_tready,
    input  wire [255:0]  eng_tdata,
    input  wire [31:0]   eng_tkeep,
    input  wire [7:0]    eng_tid,
    input  wire          eng_tlast,
    input  wire [13:0]   eng_tuser,

    // Job opens
    input  wire          job_valid,
    input  wire [7:0]    job_tag,
    input  wire [56:0]   job_entry,
    output wire          job_ready,

    // Lanes to the crossbar
    output wire          out_req_valid,
    output wire [1:0]    out_req_port,
    output wire [76:0]   out_req_flit,
    input  wire          out_req_crd,
    output wire          out_dat_valid,
    output wire [1:0]    out_dat_port,
    output wire [296:0]  out_dat_flit,
    input  wire          out_dat_crd,

    // Feedthrough
    input  wire [379:0]  thru_fwd_in,
    output wire [379:0]  thru_fwd_out,
    input  wire [1:0]    thru_bwd_in,
    output wire [1:0]    thru_bwd_out,

    // Configuration bus
    input  wire          cfg_valid,
    input  wire          cfg_write,
    input  wire [7:0]    cfg_addr,
    input  wire [31:0]   cfg_wdata,
    output wire          cfg_ack,
    output wire [31:0]   cfg_rdata,
    output wire          cfg_irq
);

    // ------------------------------------------------------------------------
    // Feedthrough and test
    // ------------------------------------------------------------------------

    assign thru_fwd_out = thru_fwd_in;
    assign thru_bwd_out = thru_bwd_in;

    // Chains are stitched in the layout
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Reset, registered once and held off in test mode
    // ------------------------------------------------------------------------

    reg  reset_q;

    always @(posedge clk) begin
        reset_q <= rst_n;
    end

    wire reset_n = reset_q | test_mode;

    // ------------------------------------------------------------------------
    // Wiring
    // ------------------------------------------------------------------------

    wire [127:0] port_map;
    wire [255:0] queue_base;
    wire [31:0]  queue_size;
    wire [127:0] queue_head;
    wire [127:0] queue_tail;
    wire [31:0]  jobs_written;
    wire [7:0]   event_done;
    wire [7:0]   inject_index;
    wire         inject_table_single;
    wire         inject_table_double;
    wire         inject_staging_single;
    wire         inject_staging_double;
    wire         inject_staging_flag;
    wire         inject_table_done;
    wire         inject_staging_done;
    wire         inject_reorder_single;
    wire         inject_reorder_double;
    wire         inject_reorder_done;

    wire         assembly_hold;
    wire         injector_hold;
    wire         entry_free_valid;
    wire [7:0]   entry_free_index;

    wire         beat_valid;
    wire [255:0] beat_data;
    wire [31:0]  beat_keep;
    wire [5:0]   beat_count;
    wire         beat_last;
    wire         beat_first;
    wire [1:0]   beat_context;
    wire [7:0]   desc_route;
    wire [31:0]  desc_frame;
    wire [1:0]   desc_port;
    wire         check_valid;
    wire         check_limit;
    wire [1:0]   check_context;
    wire [7:0]   check_tag;
    wire [56:0]  check_entry;
    wire [1:0]   check_port;
    wire         check_request_hit;
    wire         check_fatal;
    wire         event_unopened;
    wire         event_limit;
    wire         event_table_corrected;
    wire         event_table_fatal;

    // ------------------------------------------------------------------------
    // Ingress and job table
    // ------------------------------------------------------------------------

    rsr_ingress #(
        .STREAM_CONTEXTS (STREAM_CONTEXTS),
        .CONTEXT_BITS    (2)
    ) u_ingress (
        .clk               (clk),
        .rst_n             (reset_n),
        .test_mode         (test_mode),
        .eng_tvalid        (eng_tvalid),
        .eng_tready        (eng_tready),
        .eng_tdata         (eng_tdata),
        .eng_tkeep         (eng_tkeep),
        .eng_tid           (eng_tid),
        .eng_tlast         (eng_tlast),
        .eng_tuser         (eng_tuser),
        .job_valid         (job_valid),
        .job_tag           (job_tag),
        .job_entry         (job_entry),
        .job_ready         (job_ready),
        .hold              (assembly_hold | injector_hold),
        .entry_free_valid  (entry_free_valid),
        .entry_free_index  (entry_free_index),
        .port_map          (port_map),
        .inject_single     (inject_table_single),
        .inject_double     (inject_table_double),
        .inject_index      (inject_index[5:0]),
        .inject_done       (inject_table_done),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_keep         (beat_keep),
        .beat_count        (beat_count),
        .beat_last         (beat_last),
        .beat_first        (beat_first),
        .beat_context      (beat_context),
        .desc_route        (desc_route),
        .desc_frame        (desc_frame),
        .desc_port         (desc_port),
        .check_valid       (check_valid),
        .check_limit       (check_limit),
        .check_context     (check_context),
        .check_tag         (check_tag),
        .check_entry       (check_entry),
        .check_port        (check_port),
        .check_request_hit (check_request_hit),
        .check_fatal       (check_fatal),
        .event_unopened    (event_unopened),
        .event_limit       (event_limit),
        .event_corrected   (event_table_corrected),
        .event_fatal       (event_table_fatal)
    );

    // ------------------------------------------------------------------------
    // Line assembly and stream contexts
    // ------------------------------------------------------------------------

    wire         slot_available;
    wire [7:0]   slot_offer;
    wire         slot_take;
    wire         slot_release_valid;
    wire [7:0]   slot_release;
    wire         request_valid;
    wire [76:0]  request_flit;
    wire [1:0]   request_port;
    wire         request_suppress;
    wire         fix_valid;
    wire [76:0]  fix_flit;
    wire [1:0]   fix_port;
    wire         write0_valid;
    wire [7:0]   write0_slot;
    wire [255:0] write0_data;
    wire         write0_empty;
    wire         write1_valid;
    wire [7:0]   write1_slot;
    wire [255:0] write1_data;
    wire         done0_valid;
    wire [7:0]   done0_slot;
    wire [7:0]   done0_job;
    wire [1:0]   done0_port;
    wire         done0_partial;
    wire         done1_valid;
    wire [7:0]   done1_slot;
    wire [7:0]   done1_job;
    wire [1:0]   done1_port;
    wire         done1_partial;
    wire         record_valid;
    wire [127:0] record_data;
    wire [5:0]   record_core;
    wire [1:0]   record_level;
    wire [1:0]   record_port;
    wire [7:0]   record_job;
    wire         record_slot_available;
    wire         release_busy;
    wire [1:0]   staging_record_closed;

    rsr_assembly #(
        .STREAM_CONTEXTS (STREAM_CONTEXTS)
    ) u_assembly (
        .clk                 (clk),
        .rst_n               (reset_n),
        .test_mode           (test_mode),
        .beat_valid          (beat_valid),
        .beat_data           (beat_data),
        .beat_keep           (beat_keep),
        .beat_count          (beat_count),
        .beat_last           (beat_last),
        .beat_first          (beat_first),
        .beat_context        (beat_context),
        .desc_route          (desc_route),
        .desc_frame          (desc_frame),
        .desc_port           (desc_port),
        .check_valid         (check_valid),
        .check_limit         (check_limit),
        .check_context       (check_context),
        .check_tag           (check_tag),
        .check_entry         (check_entry),
        .check_port          (check_port),
        .check_request_hit   (check_request_hit),
        .check_fatal         (check_fatal),
        .slot_available      (slot_available),
        .slot_offer          (slot_offer),
        .slot_take           (slot_take),
        .slot_release_valid  (slot_release_valid),
        .slot_release        (slot_release),
        .request_valid       (request_valid),
        .request_flit        (request_flit),
        .request_port        (request_port),
        .request_suppress    (request_suppress),
        .fix_valid           (fix_valid),
        .fix_flit            (fix_flit),
        .fix_port            (fix_port),
        .write0_valid        (write0_valid),
        .write0_slot         (write0_slot),
        .write0_data         (write0_data),
        .write0_empty        (write0_empty),
        .write1_valid        (write1_valid),
        .write1_slot         (write1_slot),
        .write1_data         (write1_data),
        .done0_valid         (done0_valid),
        .done0_slot          (done0_slot),
        .done0_job           (done0_job),
        .done0_port          (done0_port),
        .done0_partial       (done0_partial),
        .done1_valid         (done1_valid),
        .done1_slot          (done1_slot),
        .done1_job           (done1_job),
        .done1_port          (done1_port),
        .done1_partial       (done1_partial),
        .record_valid        (record_valid),
        .record_data         (record_data),
        .record_core         (record_core),
        .record_level        (record_level),
        .record_port         (record_port),
        .record_job          (record_job),
        .record_slot_ready   (record_slot_available),
        .record_release_busy (release_busy),
        .record_bank_closed  (staging_record_closed),
        .hold                (assembly_hold)
    );

    // ------------------------------------------------------------------------
    // Staging buffer
    // ------------------------------------------------------------------------

    wire         staging_record_valid;
    wire [7:0]   staging_record_slot;
    wire [255:0] staging_record_data;
    wire         staging_record_ready;
    wire         staging_record_bank;
    wire         read_allowed;
    wire         read0_valid;
    wire [7:0]   read0_line_slot;
    wire [7:0]   read0_record_slot;
    wire         read0_record;
    wire         read1_valid;
    wire [7:0]   read1_slot;
    wire [255:0] read0_data;
    wire         read0_empty;
    wire         read0_single;
    wire         read0_double;
    wire [255:0] read1_data;
    wire         read1_single;
    wire         read1_double;

    rsr_staging u_staging (
        .clk               (clk),
        .rst_n             (reset_n),
        .test_mode         (test_mode),
        .write0_valid      (write0_valid),
        .write0_slot       (write0_slot),
        .write0_data       (write0_data),
        .write0_empty      (write0_empty),
        .write1_valid      (write1_valid),
        .write1_slot       (write1_slot),
        .write1_data       (write1_data),
        .record_valid      (staging_record_valid),
        .record_slot       (staging_record_slot),
        .record_data       (staging_record_data),
        .record_ready      (staging_record_ready),
        .record_bank       (staging_record_bank),
        .record_bank_closed (staging_record_closed),
        .inject_single     (inject_staging_single),
        .inject_double     (inject_staging_double),
        .inject_flag       (inject_staging_flag),
        .inject_index      (inject_index),
        .inject_done       (inject_staging_done),
        .read_allowed      (read_allowed),
        .read0_valid       (read0_valid),
        .read0_line_slot   (read0_line_slot),
        .read0_record_slot (read0_record_slot),
        .read0_record      (read0_record),
        .read1_valid       (read1_valid),
        .read1_slot        (read1_slot),
        .read0_data        (read0_data),
        .read0_empty       (read0_empty),
        .read0_single      (read0_single),
        .read0_double      (read0_double),
        .read1_data        (read1_data),
        .read1_single      (read1_single),
        .read1_double      (read1_double)
    );

    // ------------------------------------------------------------------------
    // Injector
    // ------------------------------------------------------------------------

    wire [7:0]   record_slot;
    wire         record_slot_take;
    wire         marker_valid;
    wire [7:0]   marker_slot;
    wire [7:0]   marker_job;
    wire         drained_valid;
    wire [7:0]   drained_job;
    wire         completion_valid;
    wire [76:0]  completion_flit;
    wire [1:0]   completion_port;
    wire [7:0]   completion_slot;
    wire         completion_bank;
    wire [1:0]   completion_lane;
    wire         completion_phase;
    wire         completion_error;
    wire [2:0]   completion_queue;
    wire         completion_taken;
    wire         completion_done_valid;
    wire [2:0]   completion_done_queue;
    wire         completion_done_interrupt;
    wire         job_error_valid;
    wire [7:0]   job_error_job;
    wire         event_staging_corrected;
    wire         event_staging_fatal;

    rsr_injector u_injector (
        .clk                       (clk),
        .rst_n                     (reset_n),
        .test_mode                 (test_mode),
        .slot_available            (slot_available),
        .slot_offer                (slot_offer),
        .slot_take                 (slot_take),
        .slot_release_valid        (slot_release_valid),
        .slot_release              (slot_release),
        .record_slot_available     (record_slot_available),
        .record_slot               (record_slot),
        .record_slot_take          (record_slot_take),
        .request_valid             (request_valid),
        .request_flit              (request_flit),
        .request_port              (request_port),
        .request_suppress          (request_suppress),
        .fix_valid                 (fix_valid),
        .fix_flit                  (fix_flit),
        .fix_port                  (fix_port),
        .done0_valid               (done0_valid),
        .done0_slot                (done0_slot),
        .done0_job                 (done0_job),
        .done0_port                (done0_port),
        .done0_partial             (done0_partial),
        .done1_valid               (done1_valid),
        .done1_slot                (done1_slot),
        .done1_job                 (done1_job),
        .done1_port                (done1_port),
        .done1_partial             (done1_partial),
        .marker_valid              (marker_valid),
        .marker_slot               (marker_slot),
        .marker_job                (marker_job),
        .drained_valid             (drained_valid),
        .drained_job               (drained_job),
        .completion_valid          (completion_valid),
        .completion_flit           (completion_flit),
        .completion_port           (completion_port),
        .completion_slot           (completion_slot),
        .completion_bank           (completion_bank),
        .completion_lane           (completion_lane),
        .completion_phase          (completion_phase),
        .completion_error          (completion_error),
        .completion_queue          (completion_queue),
        .completion_taken          (completion_taken),
        .completion_done_valid     (completion_done_valid),
        .completion_done_queue     (completion_done_queue),
        .completion_done_interrupt (completion_done_interrupt),
        .read_allowed              (read_allowed),
        .read0_valid               (read0_valid),
        .read0_line_slot           (read0_line_slot),
        .read0_record_slot         (read0_record_slot),
        .read0_record              (read0_record),
        .read1_valid               (read1_valid),
        .read1_slot                (read1_slot),
        .read0_data                (read0_data),
        .read0_empty               (read0_empty),
        .read0_single              (read0_single),
        .read0_double              (read0_double),
        .read1_data                (read1_data),
        .read1_single              (read1_single),
        .read1_double              (read1_double),
        .job_error_valid           (job_error_valid),
        .job_error_job             (job_error_job),
        .out_req_valid             (out_req_valid),
        .out_req_port              (out_req_port),
        .out_req_flit              (out_req_flit),
        .out_req_crd               (out_req_crd),
        .out_dat_valid             (out_dat_valid),
        .out_dat_port              (out_dat_port),
        .out_dat_flit              (out_dat_flit),
        .out_dat_crd               (out_dat_crd),
        .event_corrected           (event_staging_corrected),
        .event_fatal               (event_staging_fatal),
        .hold                      (injector_hold)
    );

    // ------------------------------------------------------------------------
    // Publisher
    // ------------------------------------------------------------------------

    wire event_reorder_corrected;
    wire event_reorder_fatal;

    rsr_publisher u_publisher (
        .clk                       (clk),
        .rst_n                     (reset_n),
        .record_valid              (record_valid),
        .record_data               (record_data),
        .record_core               (record_core),
        .record_level              (record_level),
        .record_port               (record_port),
        .record_job                (record_job),
        .release_busy              (release_busy),
        .slot_available            (record_slot_available),
        .slot_offer                (record_slot),
        .slot_take                 (record_slot_take),
        .staging_valid             (staging_record_valid),
        .staging_slot              (staging_record_slot),
        .staging_data              (staging_record_data),
        .staging_ready             (staging_record_ready),
        .staging_bank              (staging_record_bank),
        .marker_valid              (marker_valid),
        .marker_slot               (marker_slot),
        .marker_job                (marker_job),
        .entry_free_valid          (entry_free_valid),
        .entry_free_index          (entry_free_index),
        .drained_valid             (drained_valid),
        .drained_job               (drained_job),
        .job_error_valid           (job_error_valid),
        .job_error_job             (job_error_job),
        .queue_base                (queue_base),
        .queue_size                (queue_size),
        .queue_head                (queue_head),
        .queue_tail                (queue_tail),
        .jobs_written              (jobs_written),
        .event_done                (event_done),
        .completion_valid          (completion_valid),
        .completion_flit           (completion_flit),
        .completion_port           (completion_port),
        .completion_slot           (completion_slot),
        .completion_bank           (completion_bank),
        .completion_lane           (completion_lane),
        .completion_phase          (completion_phase),
        .completion_error          (completion_error),
        .completion_queue          (completion_queue),
        .completion_taken          (completion_taken),
        .completion_done_valid     (completion_done_valid),
        .completion_done_queue     (completion_done_queue),
        .completion_done_interrupt (completion_done_interrupt),
        .inject_single             (inject_reorder_single),
        .inject_double             (inject_reorder_double),
        .inject_index              (inject_index[5:0]),
        .inject_done               (inject_reorder_done),
        .event_corrected           (event_reorder_corrected),
        .event_fatal               (event_reorder_fatal)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    rsr_channel_regs #(
        .STREAM_CONTEXTS (STREAM_CONTEXTS)
    ) u_regs (
        .clk                     (clk),
        .rst_n                   (reset_n),
        .cfg_valid               (cfg_valid),
        .cfg_write               (cfg_write),
        .cfg_addr                (cfg_addr),
        .cfg_wdata               (cfg_wdata),
        .cfg_ack                 (cfg_ack),
        .cfg_rdata               (cfg_rdata),
        .cfg_irq                 (cfg_irq),
        .event_done              (event_done),
        .event_unopened          (event_unopened),
        .event_limit             (event_limit),
        .event_table_corrected   (event_table_corrected),
        .event_table_fatal       (event_table_fatal),
        .event_staging_corrected (event_staging_corrected),
        .event_staging_fatal     (event_staging_fatal),
        .event_reorder_corrected (event_reorder_corrected),
        .event_reorder_fatal     (event_reorder_fatal),
        .jobs_written            (jobs_written),
        .queue_tail              (queue_tail),
        .port_map                (port_map),
        .queue_base              (queue_base),
        .queue_size              (queue_size),
        .queue_head              (queue_head),
        .inject_index            (inject_index),
        .inject_table_single     (inject_table_single),
        .inject_table_double     (inject_table_double),
        .inject_staging_single   (inject_staging_single),
        .inject_staging_double   (inject_staging_double),
        .inject_staging_flag     (inject_staging_flag),
        .inject_reorder_single   (inject_reorder_single),
        .inject_reorder_double   (inject_reorder_double),
        .inject_table_done       (inject_table_done),
        .inject_staging_done     (inject_staging_done),
        .inject_reorder_done     (inject_reorder_done)
    );

endmodule
