// ---------------------------------------------------------------------------
// mcb_ingress.sv : AXI4-Stream ingress, packet type and drops
// ---------------------------------------------------------------------------

module mcb_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        cfg_valid,
  output logic [63:0] cfg_data,
  output logic [7:0]  cfg_keep,
  output logic        cfg_last,
  input  logic        cfg_ready,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [7:0]  word_keep,
  output logic        word_last,
  output logic        word_first,
  input  logic        word_ready,
  output logic        cut,
  input  logic        cut_used,
  input  logic        seg_space,

  input  logic [47:0] weight,
  input  logic [3:0]  enable,
  input  logic [19:0] full_timeout,

  output logic        packet_in,
  output logic        config_packet,
  output logic        ingress_drop,
  output logic        ingress_cut
);

  // ---------------------------------------------------------------------------
  // Input skid buffer
  // ---------------------------------------------------------------------------

  // The port feeds only registers and tready comes from a register, because
  // both sides of the switch interface keep 3.1 ns of the period. Only tkeep
  // and tlast wait for tvalid, which keeps its fanout small and an idle bus
  // out of the word qualifiers.
  logic        ready_q;
  logic        main_valid;
  logic [63:0] main_data;
  logic [7:0]  main_keep;
  logic        main_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic        take_in;
  logic        pop;
  logic        main_load;

  assign take_in       = s_axis_tvalid & ready_q;
  assign main_load     = pop | ~main_valid;
  assign s_axis_tready = ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      ready_q    <= 1'b1;
      main_valid <= skid_valid | take_in;
      skid_valid <= 1'b0;
    end else if (take_in) begin
      ready_q    <= 1'b0;
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_data <= '0;
    end else if (main_load) begin
      main_data <= skid_valid ? skid_data : s_axis_tdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_keep <= '0;
      main_last <= 1'b0;
    end else if (main_load && (skid_valid || take_in)) begin
      main_keep <= skid_valid ? skid_keep : s_axis_tkeep;
      main_last <= skid_valid ? skid_last : s_axis_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_keep <= '0;
      skid_last <= 1'b0;
    end else if (ready_q) begin
      skid_data <= s_axis_tdata;
      skid_keep <= s_axis_tkeep;
      skid_last <= s_axis_tlast;
    end
  end

  // ---------------------------------------------------------------------------
  // Carrier availability
  // ---------------------------------------------------------------------------

  logic any_carrier_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_carrier_q <= 1'b0;
    end else begin
      any_carrier_q <= (enable[0] & (weight[11:0]  != 12'd0))
                     | (enable[1] & (weight[23:12] != 12'd0))
                     | (enable[2] & (weight[35:24] != 12'd0))
                     | (enable[3] & (weight[47:36] != 12'd0));
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state machine
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    S_HEAD,
    S_TYPE,
    S_CFG_FIRST,
    S_CFG_REST,
    S_DATA_FIRST,
    S_DATA_REST,
    S_DISCARD
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [63:0] hold_data;
  logic [7:0]  hold_keep;
  logic        hold_last;
  logic        discard_mode_q;
  logic        discard_cut_q;
  logic        discard_cut_next;
  logic [19:0] wait_count_q;
  logic [19:0] wait_count_next;
  logic        timer_hit_q;
  logic        waiting;
  logic        expired;
  logic        word_offer;
  logic        is_config;
  logic        drop_now;
  logic        count_in;
  logic        count_config;
  logic        count_drop;
  logic        count_cut;

  // EtherType 0x88B5 in bytes 12 and 13
  assign is_config = (main_data[39:32] == 8'h88) & (main_data[47:40] == 8'hB5) & main_keep[5];
  assign drop_now  = ~any_carrier_q | discard_mode_q;
  assign expired   = word_offer & timer_hit_q;

  always_comb begin
    state_next       = state_q;
    pop              = 1'b0;
    word_offer       = 1'b0;
    cfg_valid        = 1'b0;
    cut              = 1'b0;
    discard_cut_next = discard_cut_q;
    count_in         = 1'b0;
    count_config     = 1'b0;
    count_drop       = 1'b0;
    count_cut        = 1'b0;

    case (state_q)
      S_HEAD: begin
        pop = main_valid;
        if (main_valid) begin
          if (!main_last) begin
            state_next = S_TYPE;
          end else if (drop_now) begin
            count_drop = 1'b1;
          end else begin
            state_next = S_DATA_FIRST;
          end
        end
      end

      S_TYPE: begin
        if (main_valid) begin
          if (is_config) begin
            state_next = S_CFG_FIRST;
          end else if (drop_now) begin
            pop              = 1'b1;
            discard_cut_next = 1'b0;
            if (main_last) begin
              count_drop = 1'b1;
              state_next = S_HEAD;
            end else begin
              state_next = S_DISCARD;
            end
          end else begin
            state_next = S_DATA_FIRST;
          end
        end
      end

      S_CFG_FIRST: begin
        cfg_valid = 1'b1;
        if (cfg_ready) begin
          state_next = S_CFG_REST;
        end
      end

      S_CFG_REST: begin
        cfg_valid = main_valid;
        pop       = main_valid & cfg_ready;
        if (pop && main_last) begin
          count_config = 1'b1;
          state_next   = S_HEAD;
        end
      end

      S_DATA_FIRST: begin
        word_offer = 1'b1;
        if (timer_hit_q) begin
          discard_cut_next = 1'b0;
          if (hold_last) begin
            count_drop = 1'b1;
            state_next = S_HEAD;
          end else begin
            state_next = S_DISCARD;
          end
        end else if (word_ready) begin
          if (hold_last) begin
            count_in   = 1'b1;
            state_next = S_HEAD;
          end else begin
            state_next = S_DATA_REST;
          end
        end
      end

      S_DATA_REST: begin
        word_offer = main_valid;
        if (main_valid && timer_hit_q) begin
          cut              = 1'b1;
          discard_cut_next = cut_used;
          state_next       = S_DISCARD;
        end else if (main_valid && word_ready) begin
          pop = 1'b1;
          if (main_last) begin
            count_in   = 1'b1;
            state_next = S_HEAD;
          end
        end
      end

      S_DISCARD: begin
        pop = main_valid;
        if (main_valid && main_last) begin
          count_cut  = discard_cut_q;
          count_drop = ~discard_cut_q;
          state_next = S_HEAD;
        end
      end

      default: begin
        state_next = S_HEAD;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= S_HEAD;
      discard_cut_q <= 1'b0;
    end else begin
      state_q       <= state_next;
      discard_cut_q <= discard_cut_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
      hold_keep <= '0;
      hold_last <= 1'b0;
    end else if (state_q == S_HEAD && main_valid) begin
      hold_data <= main_data;
      hold_keep <= main_keep;
      hold_last <= main_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Full timeout and discard mode
  // ---------------------------------------------------------------------------

  // The timer counts consecutive cycles in which a data word is offered and
  // refused. Every cause counts, because a full segment queue with no carrier
  // to take it blocks the ingress just as a full packet buffer does. A
  // refused word stays offered, so the registered hit applies to it.
  assign waiting         = word_offer & ~word_ready & ~expired;
  assign wait_count_next = (wait_count_q == 20'hFFFFF) ? wait_count_q : wait_count_q + 20'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count_q <= '0;
      timer_hit_q  <= 1'b0;
    end else if (waiting) begin
      wait_count_q <= wait_count_next;
      timer_hit_q  <= wait_count_next >= full_timeout;
    end else begin
      wait_count_q <= '0;
      timer_hit_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_mode_q <= 1'b0;
    end else if (expired) begin
      discard_mode_q <= 1'b1;
    end else if (seg_space) begin
      discard_mode_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Word outputs
  // ---------------------------------------------------------------------------

  logic        from_hold_q;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic        out_last;

  // The select is its own register to keep the state decode off the
  // segment commit path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_hold_q <= 1'b0;
    end else begin
      from_hold_q <= (state_next == S_CFG_FIRST) | (state_next == S_DATA_FIRST);
    end
  end

  assign out_data = from_hold_q ? hold_data : main_data;
  assign out_keep = from_hold_q ? hold_keep : main_keep;
  assign out_last = from_hold_q ? hold_last : main_last;

  assign cfg_data = out_data;
  assign cfg_keep = out_keep;
  assign cfg_last = out_last;

  // Bytes past tkeep are cleared here so that segment payloads end in zeros.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_data[8*i +: 8] = out_data[8*i +: 8] & {8{out_keep[i]}};
    end
  end

  assign word_valid = word_offer & ~expired;
  assign word_keep  = out_keep;
  assign word_last  = out_last;
  assign word_first = (state_q == S_DATA_FIRST);

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_in     <= 1'b0;
      config_packet <= 1'b0;
      ingress_drop  <= 1'b0;
      ingress_cut   <= 1'b0;
    end else begin
      packet_in     <= count_in;
      config_packet <= count_config;
      ingress_drop  <= count_drop;
      ingress_cut   <= count_cut;
    end
  end

endmodule
