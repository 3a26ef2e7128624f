// ---------------------------------------------------------------------------
// mcb_counters.sv : statistics counters and counter read-out
// ---------------------------------------------------------------------------

module mcb_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        packet_in,
  input  logic        config_packet,
  input  logic        ingress_drop,
  input  logic        ingress_cut,
  input  logic [3:0]  seg_sent,

  input  logic [3:0]  seg_received,
  input  logic [3:0]  seg_late,
  input  logic [3:0]  carrier_lost,
  input  logic        skip,
  input  logic        truncated,
  input  logic        packet_out,
  input  logic        nosop_discard,
  input  logic        wait_valid,
  input  logic [15:0] wait_cycles,

  input  logic [31:0] crc_error_gray,
  input  logic [31:0] drop_gray,
  input  logic [3:0]  receiver_up,

  input  logic        counter_read,
  input  logic [7:0]  counter_addr,
  output logic [31:0] counter_data
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  localparam int KIND_SENT     = 0;
  localparam int KIND_RECEIVED = 1;
  localparam int KIND_CRC      = 2;
  localparam int KIND_DROPS    = 3;
  localparam int KIND_LATE     = 4;
  localparam int KIND_LOST     = 5;
  localparam int KINDS         = 6;

  logic [31:0] carrier_count_q [4][KINDS];
  logic [KINDS-1:0] carrier_event [4];

  logic [31:0] packets_in_q;
  logic [31:0] packets_out_q;
  logic [31:0] skips_q;
  logic [31:0] truncated_q;
  logic [31:0] config_packets_q;
  logic [15:0] max_wait_q;
  logic [31:0] ingress_drops_q;
  logic [31:0] nosop_discards_q;
  logic [1:0]  truncated_step;

  logic [7:0]  crc_sync [4];
  logic [7:0]  drop_sync [4];
  logic [7:0]  crc_value_q [4];
  logic [7:0]  drop_value_q [4];
  logic [7:0]  crc_last_q [4];
  logic [7:0]  drop_last_q [4];
  logic [3:0]  crc_move_q;
  logic [3:0]  drop_move_q;
  logic [3:0]  crc_step_q;
  logic [3:0]  drop_step_q;
  logic [3:0]  warmup_q;
  logic        primed;

  logic [31:0] read_value;
  logic [31:0] counter_data_q;
  logic [1:0]  read_carrier;

  function automatic logic [7:0] gray_to_bin8(input logic [7:0] gray);
    logic [7:0] value;
    value[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Receiver event counts
  // ---------------------------------------------------------------------------

  // A Gray count that moves by exactly one step is an event, and any other
  // jump is taken as the new reference uncounted. Steps are ignored until the
  // synchronizers and both value stages hold real samples, so a core reset
  // never counts the receivers' old totals.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup_q <= '0;
    end else begin
      warmup_q <= {warmup_q[2:0], 1'b1};
    end
  end

  assign primed = warmup_q[3];

  for (genvar c = 0; c < 4; c++) begin : g_rx_count
    mcb_sync #(.WIDTH(8)) u_crc_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (crc_error_gray[8*c +: 8]),
      .q     (crc_sync[c])
    );

    mcb_sync #(.WIDTH(8)) u_drop_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (drop_gray[8*c +: 8]),
      .q     (drop_sync[c])
    );

    // A receiver reset clears its counts, and a count of 255 then falls to 0
    // in what looks like one step, so a move counts only while the carrier
    // core sees the receiver up. The same reset clears rx_up in the same
    // instant, and each crosses in its own two-stage synchronizer, so
    // receiver_up falls at most one cycle after the count's synchronizer shows
    // the change. The move meets receiver_up two cycles after that, behind the
    // value stage and the move register, so neither the jump nor a partly
    // cleared Gray value seen on the way is counted, with a cycle to spare.
    // A receiver makes its next event only after it has raised rx_up again
    // and seen the acknowledgement, long after its counts have settled at 0.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        crc_value_q[c]  <= '0;
        drop_value_q[c] <= '0;
        crc_last_q[c]   <= '0;
        drop_last_q[c]  <= '0;
        crc_move_q[c]   <= 1'b0;
        drop_move_q[c]  <= 1'b0;
        crc_step_q[c]   <= 1'b0;
        drop_step_q[c]  <= 1'b0;
      end else begin
        crc_value_q[c]  <= gray_to_bin8(crc_sync[c]);
        drop_value_q[c] <= gray_to_bin8(drop_sync[c]);
        crc_last_q[c]   <= crc_value_q[c];
        drop_last_q[c]  <= drop_value_q[c];
        crc_move_q[c]   <= primed & (crc_value_q[c] - crc_last_q[c] == 8'd1);
        drop_move_q[c]  <= primed & (drop_value_q[c] - drop_last_q[c] == 8'd1);
        crc_step_q[c]   <= crc_move_q[c] & receiver_up[c];
        drop_step_q[c]  <= drop_move_q[c] & receiver_up[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Carrier counters
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    assign carrier_event[c][KIND_SENT]     = seg_sent[c];
    assign carrier_event[c][KIND_RECEIVED] = seg_received[c];
    assign carrier_event[c][KIND_CRC]      = crc_step_q[c];
    assign carrier_event[c][KIND_DROPS]    = drop_step_q[c];
    assign carrier_event[c][KIND_LATE]     = seg_late[c];
    assign carrier_event[c][KIND_LOST]     = carrier_lost[c];

    for (genvar k = 0; k < KINDS; k++) begin : g_kind
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          carrier_count_q[c][k] <= '0;
        end else if (carrier_event[c][k]) begin
          carrier_count_q[c][k] <= carrier_count_q[c][k] + 32'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Global counters
  // ---------------------------------------------------------------------------

  // An egress truncation and an ingress cut can land in the same cycle
  assign truncated_step = 2'(truncated) + 2'(ingress_cut);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets_in_q     <= '0;
      packets_out_q    <= '0;
      skips_q          <= '0;
      truncated_q      <= '0;
      config_packets_q <= '0;
      max_wait_q       <= '0;
      ingress_drops_q  <= '0;
      nosop_discards_q <= '0;
    end else begin
      if (packet_in) begin
        packets_in_q <= packets_in_q + 32'd1;
      end
      if (packet_out) begin
        packets_out_q <= packets_out_q + 32'd1;
      end
      if (skip) begin
        skips_q <= skips_q + 32'd1;
      end
      if (truncated_step != 2'd0) begin
        truncated_q <= truncated_q + 32'(truncated_step);
      end
      if (config_packet) begin
        config_packets_q <= config_packets_q + 32'd1;
      end
      if (wait_valid && wait_cycles > max_wait_q) begin
        max_wait_q <= wait_cycles;
      end
      if (ingress_drop) begin
        ingress_drops_q <= ingress_drops_q + 32'd1;
      end
      if (nosop_discard) begin
        nosop_discards_q <= nosop_discards_q + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read-out
  // ---------------------------------------------------------------------------

  // Carrier c sits at 0x10 + 8c, so address bits 5:3 hold c + 2
  assign read_carrier = 2'(counter_addr[5:3] - 3'd2);

  always_comb begin
    read_value = '0;
    if (counter_addr[7:6] == 2'b00 && (counter_addr[5:4] == 2'b01 || counter_addr[5:4] == 2'b10)) begin
      if (counter_addr[2:0] < 3'(KINDS)) begin
        read_value = carrier_count_q[read_carrier][counter_addr[2:0]];
      end
    end else if (counter_addr[7:3] == 5'b00110) begin
      case (counter_addr[2:0])
        3'd0:    read_value = packets_in_q;
        3'd1:    read_value = packets_out_q;
        3'd2:    read_value = skips_q;
        3'd3:    read_value = truncated_q;
        3'd4:    read_value = config_packets_q;
        3'd5:    read_value = {16'd0, max_wait_q};
        3'd6:    read_value = ingress_drops_q;
        default: read_value = nosop_discards_q;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_data_q <= '0;
    end else if (counter_read) begin
      counter_data_q <= read_value;
    end
  end

  assign counter_data = counter_data_q;

endmodule
