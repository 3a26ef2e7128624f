// ---------------------------------------------------------------------------
// mcb_model.sv : transaction-level reference model of the bonding block
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package mcb_model;

  // -------------------------------------------------------------------------
  // Types and constants
  // -------------------------------------------------------------------------

  typedef byte unsigned byte_queue_t[$];
  typedef logic [15:0]  word_queue_t[$];
  typedef bit           bit_queue_t[$];

  localparam int          SEGMENT_BYTES    = 64;
  localparam int          LAP_COUNT        = 128;
  localparam logic [15:0] CONFIG_ETHERTYPE = 16'h88B5;
  localparam int          COMMAND_BYTES    = 22;
  localparam int          REPLY_BYTES      = 64;

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;

  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_BAD_OPCODE  = 8'h01;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;

  typedef enum int {
    SEQ_IN_WINDOW,
    SEQ_LATE,
    SEQ_WAITING
  } seq_class_t;

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [15:0] ADDR_WEIGHT0         = 16'h0000;
  localparam logic [15:0] ADDR_ENABLE          = 16'h0004;
  localparam logic [15:0] ADDR_GAP_TIMEOUT     = 16'h0005;
  localparam logic [15:0] ADDR_SILENCE_TIMEOUT = 16'h0006;
  localparam logic [15:0] ADDR_MARKER_INTERVAL = 16'h0007;
  localparam logic [15:0] ADDR_FULL_TIMEOUT    = 16'h0008;
  localparam logic [15:0] ADDR_CARRIER_BASE    = 16'h0010;
  localparam logic [15:0] ADDR_PACKETS_IN      = 16'h0030;
  localparam logic [15:0] ADDR_PACKETS_OUT     = 16'h0031;
  localparam logic [15:0] ADDR_SKIPS           = 16'h0032;
  localparam logic [15:0] ADDR_TRUNCATED       = 16'h0033;
  localparam logic [15:0] ADDR_CONFIG_PACKETS  = 16'h0034;
  localparam logic [15:0] ADDR_MAX_WAIT        = 16'h0035;
  localparam logic [15:0] ADDR_INGRESS_DROPS   = 16'h0036;
  localparam logic [15:0] ADDR_NOSOP_DISCARDS  = 16'h0037;

  localparam int COUNTER_SENT      = 0;
  localparam int COUNTER_RECEIVED  = 1;
  localparam int COUNTER_CRC_ERROR = 2;
  localparam int COUNTER_DROP      = 3;
  localparam int COUNTER_LATE      = 4;
  localparam int COUNTER_LOST      = 5;

  function automatic logic [15:0] carrier_counter_address(int carrier, int kind);
    return ADDR_CARRIER_BASE + 16'(8 * carrier + kind);
  endfunction

  function automatic bit is_setting_address(logic [15:0] address);
    return address <= ADDR_FULL_TIMEOUT;
  endfunction

  function automatic bit is_counter_address(logic [15:0] address);
    if (address >= ADDR_CARRIER_BASE && address < ADDR_PACKETS_IN)
      return address[2:0] <= 3'd5;
    return address >= ADDR_PACKETS_IN && address <= ADDR_NOSOP_DISCARDS;
  endfunction

  function automatic logic [31:0] setting_mask(logic [15:0] address);
    if (address <= 16'h0003)
      return 32'h0000_0FFF;
    case (address)
      ADDR_ENABLE:          return 32'h0000_000F;
      ADDR_GAP_TIMEOUT:     return 32'h000F_FFFF;
      ADDR_SILENCE_TIMEOUT: return 32'h000F_FFFF;
      ADDR_MARKER_INTERVAL: return 32'h0000_FFFF;
      ADDR_FULL_TIMEOUT:    return 32'h000F_FFFF;
      default:              return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] setting_reset(logic [15:0] address);
    if (address <= 16'h0003)
      return 32'd64;
    case (address)
      ADDR_ENABLE:          return 32'h0000_000F;
      ADDR_GAP_TIMEOUT:     return 32'd8448;
      ADDR_SILENCE_TIMEOUT: return 32'd16384;
      ADDR_MARKER_INTERVAL: return 32'd256;
      ADDR_FULL_TIMEOUT:    return 32'd65535;
      default:              return 32'h0;
    endcase
  endfunction

  // Register file as the configuration port sees it. Counter values are
  // not modelled here; the caller supplies them with each read.
  class register_model;
    logic [31:0] setting [16];

    function new();
      reset();
    endfunction

    function void reset();
      for (int address = 0; address < 16; address++)
        setting[address] = setting_reset(16'(address));
    endfunction

    // Status and data of the reply to one command
    function void execute(input logic [7:0] opcode, input logic [15:0] address,
                          input logic [31:0] data, input logic [31:0] counter_value,
                          output logic [7:0] status, output logic [31:0] reply_data);
      status = STATUS_OK;
      reply_data = 32'h0;
      if (opcode != OPCODE_WRITE && opcode != OPCODE_READ) begin
        status = STATUS_BAD_OPCODE;
        if (is_setting_address(address))
          reply_data = setting[address[3:0]];
        else if (is_counter_address(address))
          reply_data = counter_value;
      end else if (is_setting_address(address)) begin
        if (opcode == OPCODE_WRITE)
          setting[address[3:0]] = data & setting_mask(address);
        reply_data = setting[address[3:0]];
      end else if (is_counter_address(address)) begin
        if (opcode == OPCODE_WRITE)
          status = STATUS_BAD_ADDRESS;
        reply_data = counter_value;
      end else begin
        status = STATUS_BAD_ADDRESS;
      end
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Sequence numbers
  // -------------------------------------------------------------------------

  function automatic logic [15:0] seq_word(int lap, int index);
    return {7'(lap), 9'(index)};
  endfunction

  function automatic int seq_linear(logic [15:0] seq, int entries);
    return int'(seq[15:9]) * entries + int'(seq[8:0]);
  endfunction

  function automatic logic [15:0] seq_from_linear(longint value, int entries);
    longint space;
    longint wrapped;
    space = longint'(LAP_COUNT) * entries;
    wrapped = value % space;
    if (wrapped < 0)
      wrapped += space;
    return seq_word(int'(wrapped / entries), int'(wrapped % entries));
  endfunction

  // Position of seq nearest to a reference position, in the unwrapped count
  function automatic longint seq_unwrap(logic [15:0] seq, longint reference, int entries);
    longint space;
    longint offset;
    space = longint'(LAP_COUNT) * entries;
    offset = (longint'(seq_linear(seq, entries)) - reference) % space;
    if (offset < 0)
      offset += space;
    if (offset >= space / 2)
      offset -= space;
    return reference + offset;
  endfunction

  function automatic seq_class_t seq_classify(logic [15:0] seq, logic [15:0] expected);
    logic [6:0] lap_difference;
    lap_difference = seq[15:9] - expected[15:9];
    if (lap_difference == 7'd0)
      return (seq[8:0] >= expected[8:0]) ? SEQ_IN_WINDOW : SEQ_LATE;
    if (lap_difference == 7'd1)
      return (seq[8:0] < expected[8:0]) ? SEQ_IN_WINDOW : SEQ_WAITING;
    if (lap_difference <= 7'd63)
      return SEQ_WAITING;
    return SEQ_LATE;
  endfunction

  // An index of entries or more has no scoreboard entry, so such a number
  // never sets E. A segment with one is late and a marker with one is ignored.
  function automatic bit seq_index_legal(logic [15:0] seq, int entries);
    return int'(seq[8:0]) < entries;
  endfunction

  function automatic seq_class_t seq_classify_received(logic [15:0] seq, logic [15:0] expected,
                                                       int entries);
    if (!seq_index_legal(seq, entries))
      return SEQ_LATE;
    return seq_classify(seq, expected);
  endfunction

  // -------------------------------------------------------------------------
  // Segment format
  // -------------------------------------------------------------------------

  function automatic logic [15:0] crc16(logic [15:0] word0, logic [15:0] word1);
    logic [15:0] crc;
    logic [31:0] message;
    logic feedback;
    crc = 16'hFFFF;
    message = {word0, word1};
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ message[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] flags_word(bit sop, bit eop, bit marker, int length);
    return {sop, eop, marker, 6'd0, 7'(length)};
  endfunction

  function automatic int payload_word_count(int length);
    return 4 * ((length + 7) / 8);
  endfunction

  function automatic word_queue_t segment_words(logic [15:0] seq, bit sop, bit eop, bit marker,
                                                byte_queue_t payload);
    word_queue_t words;
    logic [15:0] flags;
    int length;
    length = marker ? 0 : payload.size();
    flags = flags_word(sop, eop, marker, length);
    words.push_back(seq);
    words.push_back(flags);
    words.push_back(crc16(seq, flags));
    for (int index = 0; index < payload_word_count(length); index++) begin
      byte unsigned low;
      byte unsigned high;
      low  = (2 * index < length) ? payload[2 * index] : 8'h00;
      high = (2 * index + 1 < length) ? payload[2 * index + 1] : 8'h00;
      words.push_back({high, low});
    end
    return words;
  endfunction

  // Bytes of one segment of a packet
  function automatic byte_queue_t segment_slice(byte_queue_t packet, int segment);
    byte_queue_t slice;
    for (int index = SEGMENT_BYTES * segment;
         index < packet.size() && index < SEGMENT_BYTES * (segment + 1); index++)
      slice.push_back(packet[index]);
    return slice;
  endfunction

  function automatic int segment_count(int length);
    return (length + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
  endfunction

  // -------------------------------------------------------------------------
  // Receiver event counts
  // -------------------------------------------------------------------------

  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--)
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    return value;
  endfunction

  // Events counted for one change of a receiver's Gray count. A change while
  // the receiver is not up, such as its reset from 255 to 0, counts nothing.
  function automatic int gray_count_events(logic [7:0] previous, logic [7:0] current,
                                           bit receiver_up);
    logic [7:0] step;
    step = gray_to_binary(current) - gray_to_binary(previous);
    return (receiver_up && step == 8'd1) ? 1 : 0;
  endfunction

  // -------------------------------------------------------------------------
  // Packets
  // -------------------------------------------------------------------------

  // Data packet whose contents follow from its identifier. Bytes 14 to 17
  // hold the identifier so that a packet can be told apart at the egress.
  function automatic byte_queue_t data_packet(int unsigned id, int length);
    byte_queue_t packet;
    logic [31:0] state;
    logic [47:0] destination;
    logic [47:0] source;
    logic [15:0] ethertype;
    destination = 48'h02_00_00_00_00_01;
    source      = {16'h0200, id};
    ethertype   = 16'h0800 + 16'(id[3:0]);
    state       = id * 32'h9E37_79B9 + 32'h1234_5678;
    for (int index = 0; index < length; index++) begin
      byte unsigned value;
      state = state * 32'd1664525 + 32'd1013904223;
      if (index < 6)
        value = destination[8 * (5 - index) +: 8];
      else if (index < 12)
        value = source[8 * (11 - index) +: 8];
      else if (index < 14)
        value = ethertype[8 * (13 - index) +: 8];
      else if (index < 18)
        value = id[8 * (17 - index) +: 8];
      else
        value = state[31:24];
      packet.push_back(value);
    end
    return packet;
  endfunction

  function automatic bit is_config_packet(byte_queue_t packet);
    return packet.size() >= 14 && packet[12] == CONFIG_ETHERTYPE[15:8]
           && packet[13] == CONFIG_ETHERTYPE[7:0];
  endfunction

  // Configuration command, padded with filler bytes that the block ignores
  function automatic byte_queue_t command_packet(logic [7:0] opcode, logic [15:0] address,
                                                 logic [31:0] data, int length, int unsigned tag);
    byte_queue_t packet;
    logic [47:0] destination;
    logic [47:0] source;
    logic [31:0] state;
    destination = 48'h02_00_00_00_00_aa;
    source      = {16'h0200, tag};
    state       = tag ^ 32'h5A5A_1234;
    for (int index = 0; index < length; index++) begin
      byte unsigned value;
      state = state * 32'd1664525 + 32'd1013904223;
      if (index < 6)
        value = destination[8 * (5 - index) +: 8];
      else if (index < 12)
        value = source[8 * (11 - index) +: 8];
      else if (index == 12)
        value = CONFIG_ETHERTYPE[15:8];
      else if (index == 13)
        value = CONFIG_ETHERTYPE[7:0];
      else if (index == 14)
        value = opcode;
      else if (index == 15)
        value = 8'h00;
      else if (index < 18)
        value = address[8 * (17 - index) +: 8];
      else if (index < 22)
        value = data[8 * (21 - index) +: 8];
      else
        value = state[31:24];
      packet.push_back(value);
    end
    return packet;
  endfunction

  function automatic byte_queue_t reply_packet(byte_queue_t request, logic [7:0] status,
                                               logic [31:0] data);
    byte_queue_t reply;
    for (int index = 0; index < REPLY_BYTES; index++)
      reply.push_back(8'h00);
    for (int index = 0; index < 6; index++) begin
      reply[index]     = request[index + 6];
      reply[index + 6] = request[index];
    end
    reply[12] = CONFIG_ETHERTYPE[15:8];
    reply[13] = CONFIG_ETHERTYPE[7:0];
    reply[14] = request[14] | 8'h80;
    reply[15] = status;
    reply[16] = request[16];
    reply[17] = request[17];
    for (int index = 0; index < 4; index++)
      reply[18 + index] = data[8 * (3 - index) +: 8];
    return reply;
  endfunction

  // -------------------------------------------------------------------------
  // Reassembly
  // -------------------------------------------------------------------------

  // Egress outcome of one packet, given which of its segments reached the
  // reader in order. A packet without its first segment is discarded. A gap
  // after the first segment closes the packet at the end of the segment
  // before the gap, marked truncated, and the rest is discarded.
  class packet_outcome;
    bit          emitted;
    bit          truncated;
    int          segments_out;
    byte_queue_t data;
  endclass

  function automatic packet_outcome reassemble(byte_queue_t packet, bit_queue_t present);
    packet_outcome outcome;
    int count;
    outcome = new();
    count = segment_count(packet.size());
    outcome.emitted = 0;
    outcome.truncated = 0;
    outcome.segments_out = 0;
    if (count == 0 || present.size() < count || !present[0])
      return outcome;
    outcome.emitted = 1;
    for (int segment = 0; segment < count; segment++) begin
      if (!present[segment]) begin
        outcome.truncated = 1;
        break;
      end
      outcome.segments_out++;
    end
    for (int index = 0; index < packet.size() && index < SEGMENT_BYTES * outcome.segments_out;
         index++)
      outcome.data.push_back(packet[index]);
    return outcome;
  endfunction

  // A truncated egress packet is a prefix of whole segments of its packet
  function automatic bit is_segment_prefix(byte_queue_t got, byte_queue_t packet);
    if (got.size() == 0 || got.size() >= packet.size() || got.size() % SEGMENT_BYTES != 0)
      return 0;
    for (int index = 0; index < got.size(); index++)
      if (got[index] != packet[index])
        return 0;
    return 1;
  endfunction

  function automatic bit same_bytes(byte_queue_t left, byte_queue_t right);
    if (left.size() != right.size())
      return 0;
    for (int index = 0; index < left.size(); index++)
      if (left[index] != right[index])
        return 0;
    return 1;
  endfunction

  function automatic int first_difference(byte_queue_t left, byte_queue_t right);
    for (int index = 0; index < left.size() && index < right.size(); index++)
      if (left[index] != right[index])
        return index;
    return (left.size() < right.size()) ? left.size() : right.size();
  endfunction

  // -------------------------------------------------------------------------
  // Scheduler
  // -------------------------------------------------------------------------

  // Share of the segments that each eligible carrier gets in the long run
  function automatic real weight_share(logic [11:0] weight [4], logic [3:0] enable, int carrier);
    real total;
    total = 0.0;
    for (int index = 0; index < 4; index++)
      if (enable[index])
        total += real'(weight[index]);
    if (total == 0.0 || !enable[carrier])
      return 0.0;
    return real'(weight[carrier]) / total;
  endfunction

endpackage
