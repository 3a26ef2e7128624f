// ---------------------------------------------------------------------------
// mcb_config.sv : configuration commands, registers and replies
// ---------------------------------------------------------------------------

module mcb_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic [63:0] cfg_data,
  input  logic [7:0]  cfg_keep,
  input  logic        cfg_last,
  output logic        cfg_ready,

  output logic        reply_valid,
  output logic [63:0] reply_data,
  output logic [7:0]  reply_keep,
  output logic        reply_last,
  input  logic        reply_ready,

  output logic [47:0] weight,
  output logic [3:0]  enable,
  output logic [19:0] gap_timeout,
  output logic [19:0] silence_timeout,
  output logic [15:0] marker_interval,
  output logic [19:0] full_timeout,

  output logic        counter_read,
  output logic [7:0]  counter_addr,
  input  logic [31:0] counter_data
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;

  localparam logic [7:0] STATUS_OK          = 8'd0;
  localparam logic [7:0] STATUS_BAD_OPCODE  = 8'd1;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd2;

  localparam logic [11:0] WEIGHT_RESET          = 12'd64;
  localparam logic [3:0]  ENABLE_RESET          = 4'hF;
  localparam logic [19:0] GAP_TIMEOUT_RESET     = 20'd8448;
  localparam logic [19:0] SILENCE_TIMEOUT_RESET = 20'd16384;
  localparam logic [15:0] MARKER_INTERVAL_RESET = 16'd256;
  localparam logic [19:0] FULL_TIMEOUT_RESET    = 20'd65535;

  logic [11:0] weight_q [4];
  logic [3:0]  enable_q;
  logic [19:0] gap_timeout_q;
  logic [19:0] silence_timeout_q;
  logic [15:0] marker_interval_q;
  logic [19:0] full_timeout_q;

  logic [1:0]  word_index_q;
  logic        accept_word;
  logic        command_word;

  logic [63:0] request_word0_q;
  logic [31:0] request_word1_q;
  logic [7:0]  opcode_q;
  logic [15:0] address_q;
  logic [19:0] write_data_q;
  logic [6:0]  unused_keep;

  logic        execute_q;
  logic        finish_q;
  logic        reply_busy_q;

  logic        address_register;
  logic        address_counter;
  logic        address_known;
  logic        opcode_known;
  logic        write_allowed;
  logic [7:0]  status;
  logic [7:0]  status_q;
  logic [31:0] register_value;
  logic [31:0] reply_value_q;

  logic        reply_valid_q;
  logic [2:0]  reply_word_q;
  logic [63:0] reply_data_q;
  logic [63:0] reply_word [3];
  logic        reply_advance;
  logic [2:0]  reply_word_next;

  // ---------------------------------------------------------------------------
  // Command capture
  // ---------------------------------------------------------------------------

  // The next packet waits at its first word while a reply is queued,
  // because the reply is built from the request fields.
  assign cfg_ready    = ~(reply_busy_q & (word_index_q == 2'd0));
  assign accept_word  = cfg_valid & cfg_ready;
  assign command_word = accept_word & (word_index_q == 2'd2) & cfg_keep[5];
  assign unused_keep  = {cfg_keep[7:6], cfg_keep[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index_q <= '0;
    end else if (accept_word) begin
      if (cfg_last) begin
        word_index_q <= '0;
      end else if (word_index_q != 2'd3) begin
        word_index_q <= word_index_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_word0_q <= '0;
      request_word1_q <= '0;
      opcode_q        <= '0;
      address_q       <= '0;
      write_data_q    <= '0;
    end else if (accept_word) begin
      case (word_index_q)
        2'd0: begin
          request_word0_q <= cfg_data;
        end

        2'd1: begin
          request_word1_q <= cfg_data[31:0];
          opcode_q        <= cfg_data[55:48];
        end

        2'd2: begin
          address_q    <= {cfg_data[7:0], cfg_data[15:8]};
          write_data_q <= {cfg_data[27:24], cfg_data[39:32], cfg_data[47:40]};
        end

        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign address_register = (address_q <= 16'h0008);
  assign address_counter  = ((address_q >= 16'h0010) && (address_q <= 16'h002F) && (address_q[2:0] <= 3'd5)) ||
                            ((address_q >= 16'h0030) && (address_q <= 16'h0037));
  assign address_known    = address_register | address_counter;
  assign opcode_known     = (opcode_q == OPCODE_WRITE) | (opcode_q == OPCODE_READ);
  assign write_allowed    = (opcode_q == OPCODE_WRITE) & address_register;

  always_comb begin
    if (!opcode_known) begin
      status = STATUS_BAD_OPCODE;
    end else if (!address_known) begin
      status = STATUS_BAD_ADDRESS;
    end else if ((opcode_q == OPCODE_WRITE) && !address_register) begin
      status = STATUS_BAD_ADDRESS;
    end else begin
      status = STATUS_OK;
    end
  end

  always_comb begin
    case (address_q[3:0])
      4'd0:    register_value = {20'd0, weight_q[0]};
      4'd1:    register_value = {20'd0, weight_q[1]};
      4'd2:    register_value = {20'd0, weight_q[2]};
      4'd3:    register_value = {20'd0, weight_q[3]};
      4'd4:    register_value = {28'd0, enable_q};
      4'd5:    register_value = {12'd0, gap_timeout_q};
      4'd6:    register_value = {12'd0, silence_timeout_q};
      4'd7:    register_value = {16'd0, marker_interval_q};
      default: register_value = {12'd0, full_timeout_q};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Execution
  // ---------------------------------------------------------------------------

  // The command runs the cycle after capture, the counter answers one cycle
  // later, and the reply is loaded in the cycle after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute_q <= 1'b0;
      finish_q  <= 1'b0;
      status_q  <= '0;
    end else begin
      execute_q <= command_word;
      finish_q  <= execute_q;
      if (execute_q) begin
        status_q <= status;
      end
    end
  end

  assign counter_read = execute_q & address_counter;
  assign counter_addr = address_q[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        weight_q[i] <= WEIGHT_RESET;
      end
      enable_q          <= ENABLE_RESET;
      gap_timeout_q     <= GAP_TIMEOUT_RESET;
      silence_timeout_q <= SILENCE_TIMEOUT_RESET;
      marker_interval_q <= MARKER_INTERVAL_RESET;
      full_timeout_q    <= FULL_TIMEOUT_RESET;
    end else if (execute_q && write_allowed) begin
      case (address_q[3:0])
        4'd0:    weight_q[0]       <= write_data_q[11:0];
        4'd1:    weight_q[1]       <= write_data_q[11:0];
        4'd2:    weight_q[2]       <= write_data_q[11:0];
        4'd3:    weight_q[3]       <= write_data_q[11:0];
        4'd4:    enable_q          <= write_data_q[3:0];
        4'd5:    gap_timeout_q     <= write_data_q[19:0];
        4'd6:    silence_timeout_q <= write_data_q[19:0];
        4'd7:    marker_interval_q <= write_data_q[15:0];
        default: full_timeout_q    <= write_data_q[19:0];
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Reply
  // ---------------------------------------------------------------------------

  assign reply_word[0] = {request_word0_q[15:0], request_word1_q, request_word0_q[63:48]};
  assign reply_word[1] = {status_q, opcode_q | 8'h80, 8'hB5, 8'h88, request_word0_q[47:16]};
  assign reply_word[2] = {16'd0, reply_value_q[7:0], reply_value_q[15:8], reply_value_q[23:16],
                          reply_value_q[31:24], address_q[7:0], address_q[15:8]};

  assign reply_advance   = reply_valid_q & reply_ready;
  assign reply_word_next = reply_word_q + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_busy_q <= 1'b0;
    end else if (command_word) begin
      reply_busy_q <= 1'b1;
    end else if (reply_advance && reply_last) begin
      reply_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid_q <= 1'b0;
      reply_word_q  <= '0;
      reply_data_q  <= '0;
      reply_value_q <= '0;
    end else if (finish_q) begin
      reply_valid_q <= 1'b1;
      reply_word_q  <= '0;
      reply_data_q  <= reply_word[0];
      if (address_counter) begin
        reply_value_q <= counter_data;
      end else if (address_register) begin
        reply_value_q <= register_value;
      end else begin
        reply_value_q <= '0;
      end
    end else if (reply_advance) begin
      reply_word_q <= reply_word_next;
      if (reply_last) begin
        reply_valid_q <= 1'b0;
        reply_data_q  <= '0;
      end else if (reply_word_next <= 3'd2) begin
        reply_data_q <= reply_word[reply_word_next[1:0]];
      end else begin
        reply_data_q <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign reply_valid     = reply_valid_q;
  assign reply_data      = reply_data_q;
  assign reply_keep      = 8'hFF;
  assign reply_last      = (reply_word_q == 3'd7);

  assign weight          = {weight_q[3], weight_q[2], weight_q[1], weight_q[0]};
  assign enable          = enable_q;
  assign gap_timeout     = gap_timeout_q;
  assign silence_timeout = silence_timeout_q;
  assign marker_interval = marker_interval_q;
  assign full_timeout    = full_timeout_q;

endmodule
