// ---------------------------------------------------------------------------
// mcb_mapper.sv : ingress to carrier streams, mapper side
// ---------------------------------------------------------------------------

module mcb_mapper #(
  parameter int SB_ENTRIES = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] mod_data,
  output logic [3:0]  mod_start,
  output logic [3:0]  mod_valid,
  input  logic [3:0]  mod_ready,

  output logic        cfg_valid,
  output logic [63:0] cfg_data,
  output logic [7:0]  cfg_keep,
  output logic        cfg_last,
  input  logic        cfg_ready,

  input  logic [47:0] weight,
  input  logic [3:0]  enable,
  input  logic [15:0] marker_interval,
  input  logic [19:0] full_timeout,

  output logic        packet_in,
  output logic        config_packet,
  output logic        ingress_drop,
  output logic        ingress_cut,
  output logic [3:0]  seg_sent,

  input  logic [1:0]   bank_bist_en,
  input  logic [1:0]   bank_bist_men,
  input  logic [1:0]   bank_bist_write,
  input  logic [1:0]   bank_bist_read,
  input  logic [17:0]  bank_bist_addr,
  input  logic [127:0] bank_bist_data,
  output logic [127:0] bank_read_data
);

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic        word_valid;
  logic [63:0] word_data;
  logic [7:0]  word_keep;
  logic        word_last;
  logic        word_first;
  logic        word_ready;
  logic        cut;
  logic        cut_used;
  logic        seg_space;

  mcb_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_keep      (cfg_keep),
    .cfg_last      (cfg_last),
    .cfg_ready     (cfg_ready),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_keep     (word_keep),
    .word_last     (word_last),
    .word_first    (word_first),
    .word_ready    (word_ready),
    .cut           (cut),
    .cut_used      (cut_used),
    .seg_space     (seg_space),
    .weight        (weight),
    .enable        (enable),
    .full_timeout  (full_timeout),
    .packet_in     (packet_in),
    .config_packet (config_packet),
    .ingress_drop  (ingress_drop),
    .ingress_cut   (ingress_cut)
  );

  // ---------------------------------------------------------------------------
  // Segmenter
  // ---------------------------------------------------------------------------

  logic        alloc_valid;
  logic [6:0]  alloc_slot;
  logic        alloc_take;
  logic        wr_valid;
  logic [6:0]  wr_slot;
  logic [2:0]  wr_row;
  logic [63:0] wr_data;
  logic        wr_ready;
  logic [4:0]  release_valid;
  logic [34:0] release_slot;
  logic        seg_valid;
  logic        seg_cut;
  logic [6:0]  seg_slot;
  logic [6:0]  seg_length;
  logic        seg_sop;
  logic        seg_eop;
  logic        seg_pop;

  mcb_segmenter u_segmenter (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_keep     (word_keep),
    .word_last     (word_last),
    .word_first    (word_first),
    .word_ready    (word_ready),
    .cut           (cut),
    .cut_used      (cut_used),
    .seg_space     (seg_space),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_take    (alloc_take),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .release_valid (release_valid[4]),
    .release_slot  (release_slot[34:28]),
    .seg_valid     (seg_valid),
    .seg_cut       (seg_cut),
    .seg_slot      (seg_slot),
    .seg_length    (seg_length),
    .seg_sop       (seg_sop),
    .seg_eop       (seg_eop),
    .seg_pop       (seg_pop)
  );

  // ---------------------------------------------------------------------------
  // Packet buffer
  // ---------------------------------------------------------------------------

  logic [3:0]  rd_req;
  logic [39:0] rd_addr;
  logic [3:0]  rd_ack;
  logic [3:0]  rd_valid;
  logic [63:0] rd_data;

  mcb_pktbuf u_pktbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_take    (alloc_take),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_ack        (rd_ack),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .bist_en       (bank_bist_en),
    .bist_men      (bank_bist_men),
    .bist_write    (bank_bist_write),
    .bist_read     (bank_bist_read),
    .bist_addr     (bank_bist_addr),
    .bist_data     (bank_bist_data),
    .bank_data     (bank_read_data)
  );

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------

  logic [3:0]  queue_full;
  logic [3:0]  push;
  logic [47:0] push_desc;
  logic [15:0] next_seq;

  mcb_scheduler #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_scheduler (
    .clk        (clk),
    .rst_n      (rst_n),
    .seg_valid  (seg_valid),
    .seg_cut    (seg_cut),
    .seg_slot   (seg_slot),
    .seg_length (seg_length),
    .seg_sop    (seg_sop),
    .seg_eop    (seg_eop),
    .seg_pop    (seg_pop),
    .weight     (weight),
    .enable     (enable),
    .queue_full (queue_full),
    .push       (push),
    .push_desc  (push_desc),
    .next_seq   (next_seq)
  );

  // ---------------------------------------------------------------------------
  // Transmitters
  // ---------------------------------------------------------------------------

  mcb_tx u_tx0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enable[0]),
    .marker_interval (marker_interval),
    .next_seq        (next_seq),
    .push            (push[0]),
    .push_desc       (push_desc),
    .queue_full      (queue_full[0]),
    .rd_req          (rd_req[0]),
    .rd_slot         (rd_addr[9:3]),
    .rd_row          (rd_addr[2:0]),
    .rd_ack          (rd_ack[0]),
    .rd_valid        (rd_valid[0]),
    .rd_data         (rd_data),
    .release_valid   (release_valid[0]),
    .release_slot    (release_slot[6:0]),
    .mod_data        (mod_data[15:0]),
    .mod_start       (mod_start[0]),
    .mod_valid       (mod_valid[0]),
    .mod_ready       (mod_ready[0]),
    .seg_sent        (seg_sent[0])
  );

  mcb_tx u_tx1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enable[1]),
    .marker_interval (marker_interval),
    .next_seq        (next_seq),
    .push            (push[1]),
    .push_desc       (push_desc),
    .queue_full      (queue_full[1]),
    .rd_req          (rd_req[1]),
    .rd_slot         (rd_addr[19:13]),
    .rd_row          (rd_addr[12:10]),
    .rd_ack          (rd_ack[1]),
    .rd_valid        (rd_valid[1]),
    .rd_data         (rd_data),
    .release_valid   (release_valid[1]),
    .release_slot    (release_slot[13:7]),
    .mod_data        (mod_data[31:16]),
    .mod_start       (mod_start[1]),
    .mod_valid       (mod_valid[1]),
    .mod_ready       (mod_ready[1]),
    .seg_sent        (seg_sent[1])
  );

  mcb_tx u_tx2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enable[2]),
    .marker_interval (marker_interval),
    .next_seq        (next_seq),
    .push            (push[2]),
    .push_desc       (push_desc),
    .queue_full      (queue_full[2]),
    .rd_req          (rd_req[2]),
    .rd_slot         (rd_addr[29:23]),
    .rd_row          (rd_addr[22:20]),
    .rd_ack          (rd_ack[2]),
    .rd_valid        (rd_valid[2]),
    .rd_data         (rd_data),
    .release_valid   (release_valid[2]),
    .release_slot    (release_slot[20:14]),
    .mod_data        (mod_data[47:32]),
    .mod_start       (mod_start[2]),
    .mod_valid       (mod_valid[2]),
    .mod_ready       (mod_ready[2]),
    .seg_sent        (seg_sent[2])
  );

  mcb_tx u_tx3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (enable[3]),
    .marker_interval (marker_interval),
    .next_seq        (next_seq),
    .push            (push[3]),
    .push_desc       (push_desc),
    .queue_full      (queue_full[3]),
    .rd_req          (rd_req[3]),
    .rd_slot         (rd_addr[39:33]),
    .rd_row          (rd_addr[32:30]),
    .rd_ack          (rd_ack[3]),
    .rd_valid        (rd_valid[3]),
    .rd_data         (rd_data),
    .release_valid   (release_valid[3]),
    .release_slot    (release_slot[27:21]),
    .mod_data        (mod_data[63:48]),
    .mod_start       (mod_start[3]),
    .mod_valid       (mod_valid[3]),
    .mod_ready       (mod_ready[3]),
    .seg_sent        (seg_sent[3])
  );

endmodule
