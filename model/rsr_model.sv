// ============================================================================
// rsr_model.sv
// Reference model of jobs, lines and completion records
// ============================================================================

`timescale 1ns/1ps

package rsr_model;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam int STATUS_OK         = 0;
  localparam int STATUS_LIMIT      = 1;
  localparam int STATUS_DATA_ERROR = 2;

  localparam bit [3:0] OPCODE_LINE       = 4'd1;
  localparam bit [3:0] OPCODE_COMPLETION = 4'd2;

  // ==========================================================================
  // CRC-32 as zlib computes it
  // ==========================================================================

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] value);
    bit [31:0] state;
    state = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (state[0])
        state = (state >> 1) ^ 32'hEDB8_8320;
      else
        state = state >> 1;
    end
    return state;
  endfunction

  function automatic bit [31:0] crc32(const ref bit [7:0] bytes[$]);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i])
      crc = crc32_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  // ==========================================================================
  // Core-to-port map
  // ==========================================================================

  function automatic int port_of_core(bit [31:0] map0, bit [31:0] map1,
                                      bit [31:0] map2, bit [31:0] map3,
                                      bit [5:0] core);
    bit [31:0] word;
    int shift;
    case (core[5:4])
      2'd0: word = map0;
      2'd1: word = map1;
      2'd2: word = map2;
      default: word = map3;
    endcase
    shift = 2 * int'(core[3:0]);
    return int'((word >> shift) & 32'd3);
  endfunction

  // ==========================================================================
  // Completion ring arithmetic
  // ==========================================================================

  function automatic int ring_bits(bit [3:0] q_size);
    if (q_size < 2)
      return 2;
    return int'(q_size);
  endfunction

  function automatic bit ring_full(bit [15:0] tail, bit [15:0] head, bit [3:0] q_size);
    bit [15:0] used;
    used = tail - head;
    return (32'(used) == (32'd1 << ring_bits(q_size)));
  endfunction

  function automatic bit [31:0] ring_line_frame(bit [31:0] q_base, bit [15:0] index,
                                                bit [3:0] q_size);
    bit [31:0] slot;
    slot = 32'(index) & ((32'd1 << ring_bits(q_size)) - 1);
    return q_base + (slot >> 2);
  endfunction

  // ==========================================================================
  // One job as the engine delivers it
  // ==========================================================================

  class rsr_job;
    int          id;
    int          chan;
    bit [7:0]    tag;
    bit [5:0]    core;
    bit [1:0]    level;
    bit [2:0]    queue;
    bit [7:0]    seq;
    bit [31:0]   frame;
    bit [5:0]    flags;

    bit [255:0]  beat_data[$];
    bit [31:0]   beat_keep[$];

    // outcome
    int          status;
    bit          has_record;
    bit          has_lines;
    bit [7:0]    kept[$];
    bit          poisoned[int];

    function new(int id, int chan, bit [7:0] tag);
      this.id         = id;
      this.chan       = chan;
      this.tag        = tag;
      this.status     = STATUS_OK;
      this.has_record = 1'b1;
      this.has_lines  = 1'b1;
    endfunction

    function bit [56:0] entry();
      return {flags, frame, seq, queue, level, core};
    endfunction

    function void add_beat(bit [255:0] data, bit [31:0] keep);
      beat_data.push_back(data);
      beat_keep.push_back(keep);
      for (int byte_index = 0; byte_index < 32; byte_index++)
        if (keep[byte_index])
          kept.push_back(data[8*byte_index +: 8]);
    endfunction

    function int beats();
      return beat_data.size();
    endfunction

    // Discarded for the interleave limit: record only, no bytes and no CRC.
    function void set_limit();
      status    = STATUS_LIMIT;
      has_lines = 1'b0;
    endfunction

    // Discarded without a record: missing open or job-table fatal error.
    function void set_dropped();
      has_record = 1'b0;
      has_lines  = 1'b0;
    endfunction

    // Lines sent, record never written: its queue was stopped by a reorder
    // word that failed its check.
    function void set_unrecorded();
      has_record = 1'b0;
    endfunction

    function void poison_line(int line);
      poisoned[line] = 1'b1;
      status         = STATUS_DATA_ERROR;
    endfunction

    function int byte_count();
      if (status == STATUS_LIMIT || !has_record)
        return 0;
      return kept.size();
    endfunction

    function int line_count();
      if (!has_lines)
        return 0;
      return (kept.size() + 63) / 64;
    endfunction

    function bit [31:0] line_frame(int line);
      return frame + 32'(line);
    endfunction

    function bit [47:0] line_address(int line);
      return {10'd0, line_frame(line), 6'd0};
    endfunction

    // Line contents: pad bytes and poisoned lines are zero with enable 0
    function void line_contents(int line, output bit [511:0] data, output bit [63:0] enables);
      data    = '0;
      enables = '0;
      if (poisoned.exists(line))
        return;
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        int position;
        position = 64 * line + byte_index;
        if (position < kept.size()) begin
          data[8*byte_index +: 8] = kept[position];
          enables[byte_index]     = 1'b1;
        end
      end
    endfunction

    function bit [31:0] crc();
      if (status == STATUS_LIMIT)
        return 32'd0;
      return crc32(kept);
    endfunction

    function bit [127:0] record(bit [15:0] index, bit [3:0] q_size);
      bit phase;
      phase = index[ring_bits(q_size)];
      return {frame, phase, 2'b00, flags, 4'(status), queue, seq, tag,
              32'(byte_count()), crc()};
    endfunction

    // Completion write: one line with the record in its 16-byte slot
    function void completion_contents(bit [15:0] index, bit [3:0] q_size,
                                      output bit [511:0] data, output bit [63:0] enables);
      int slot;
      slot    = int'(index[1:0]);
      data    = '0;
      enables = '0;
      data[128*slot +: 128]  = record(index, q_size);
      enables[16*slot +: 16] = 16'hFFFF;
    endfunction

    function string describe();
      return $sformatf("job %0d (chan %0d tag 0x%02h queue %0d seq %0d frame 0x%08h core %0d, %0d beats, %0d bytes)",
                       id, chan, tag, queue, seq, frame, core, beats(), kept.size());
    endfunction
  endclass

endpackage
