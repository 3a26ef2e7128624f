// ---------------------------------------------------------------------------
// mcb.sv : Ljutomer-MCB top level
// ---------------------------------------------------------------------------

module mcb #(
  parameter int SB_ENTRIES = 320
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_rx0,
  input  logic        clk_rx1,
  input  logic        clk_rx2,
  input  logic        clk_rx3,
  input  logic        rst_rx0_n,
  input  logic        rst_rx1_n,
  input  logic        rst_rx2_n,
  input  logic        rst_rx3_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic [15:0] mod0_data,
  output logic        mod0_start,
  output logic        mod0_valid,
  input  logic        mod0_ready,

  output logic [15:0] mod1_data,
  output logic        mod1_start,
  output logic        mod1_valid,
  input  logic        mod1_ready,

  output logic [15:0] mod2_data,
  output logic        mod2_start,
  output logic        mod2_valid,
  input  logic        mod2_ready,

  output logic [15:0] mod3_data,
  output logic        mod3_start,
  output logic        mod3_valid,
  input  logic        mod3_ready,

  input  logic [15:0] dem0_data,
  input  logic        dem0_start,
  input  logic        dem0_valid,

  input  logic [15:0] dem1_data,
  input  logic        dem1_start,
  input  logic        dem1_valid,

  input  logic [15:0] dem2_data,
  input  logic        dem2_start,
  input  logic        dem2_valid,

  input  logic [15:0] dem3_data,
  input  logic        dem3_start,
  input  logic        dem3_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [9:0]  mbist_fail
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic         rst_core_sync_n;
  logic [3:0]   rst_rx_sync_n;

  logic [63:0]  mod_data;
  logic [3:0]   mod_start;
  logic [3:0]   mod_valid;
  logic [3:0]   mod_ready;

  logic         cfg_valid;
  logic [63:0]  cfg_data;
  logic [7:0]   cfg_keep;
  logic         cfg_last;
  logic         cfg_ready;

  logic         reply_valid;
  logic [63:0]  reply_data;
  logic [7:0]   reply_keep;
  logic         reply_last;
  logic         reply_ready;

  logic [47:0]  weight;
  logic [3:0]   enable;
  logic [19:0]  gap_timeout;
  logic [19:0]  silence_timeout;
  logic [15:0]  marker_interval;
  logic [19:0]  full_timeout;

  logic         counter_read;
  logic [7:0]   counter_addr;
  logic [31:0]  counter_data;

  logic         packet_in;
  logic         config_packet;
  logic         ingress_drop;
  logic         ingress_cut;
  logic [3:0]   seg_sent;
  logic [3:0]   seg_received;
  logic [3:0]   seg_late;
  logic [3:0]   carrier_lost;
  logic         skip;
  logic         truncated;
  logic         packet_out;
  logic         nosop_discard;
  logic         wait_valid;
  logic [15:0]  wait_cycles;

  logic [3:0]   ram_wr_en;
  logic [35:0]  ram_wr_addr;
  logic [255:0] ram_wr_data;
  logic [3:0]   ram_rd_en;
  logic [35:0]  ram_rd_addr;
  logic [255:0] ram_rd_data;

  logic [3:0]   desc_push;
  logic [127:0] desc_push_data;
  logic [3:0]   desc_full;
  logic [3:0]   desc_wr_clear;
  logic [3:0]   fifo_valid;
  logic [127:0] fifo_data;
  logic [3:0]   fifo_pop;
  logic [3:0]   fifo_clear;

  logic [3:0]   rx_up;
  logic [3:0]   slots_full;
  logic [3:0]   core_ack;
  logic [27:0]  release_gray;
  logic [3:0]   receiver_up;
  logic [31:0]  crc_error_gray;
  logic [31:0]  drop_gray;

  logic [15:0]  unused_scan_in;

  logic         core_s_axis_tready;
  logic         core_m_axis_tvalid;
  logic [3:0]   port_mod_valid;

  logic [1:0]   bank_bist_en;
  logic [1:0]   bank_bist_men;
  logic [1:0]   bank_bist_write;
  logic [1:0]   bank_bist_read;
  logic [17:0]  bank_bist_addr;
  logic [127:0] bank_bist_data;
  logic [127:0] bank_read_data;
  logic [7:0]   reorder_bist_en;
  logic [7:0]   reorder_bist_write;
  logic [7:0]   reorder_bist_read;
  logic [71:0]  reorder_bist_addr;
  logic [255:0] reorder_bist_data;
  logic [255:0] capture_data;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  mcb_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  mcb_reset_sync u_reset_rx0 (
    .clk       (clk_rx0),
    .rst_in_n  (rst_rx0_n),
    .test_mode (test_mode),
    .rst_out_n (rst_rx_sync_n[0])
  );

  mcb_reset_sync u_reset_rx1 (
    .clk       (clk_rx1),
    .rst_in_n  (rst_rx1_n),
    .test_mode (test_mode),
    .rst_out_n (rst_rx_sync_n[1])
  );

  mcb_reset_sync u_reset_rx2 (
    .clk       (clk_rx2),
    .rst_in_n  (rst_rx2_n),
    .test_mode (test_mode),
    .rst_out_n (rst_rx_sync_n[2])
  );

  mcb_reset_sync u_reset_rx3 (
    .clk       (clk_rx3),
    .rst_in_n  (rst_rx3_n),
    .test_mode (test_mode),
    .rst_out_n (rst_rx_sync_n[3])
  );

  // ---------------------------------------------------------------------------
  // Mapper
  // ---------------------------------------------------------------------------

  mcb_mapper #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_mapper (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (core_s_axis_tready),
    .mod_data        (mod_data),
    .mod_start       (mod_start),
    .mod_valid       (mod_valid),
    .mod_ready       (mod_ready),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_keep        (cfg_keep),
    .cfg_last        (cfg_last),
    .cfg_ready       (cfg_ready),
    .weight          (weight),
    .enable          (enable),
    .marker_interval (marker_interval),
    .full_timeout    (full_timeout),
    .packet_in       (packet_in),
    .config_packet   (config_packet),
    .ingress_drop    (ingress_drop),
    .ingress_cut     (ingress_cut),
    .seg_sent        (seg_sent),
    .bank_bist_en    (bank_bist_en),
    .bank_bist_men   (bank_bist_men),
    .bank_bist_write (bank_bist_write),
    .bank_bist_read  (bank_bist_read),
    .bank_bist_addr  (bank_bist_addr),
    .bank_bist_data  (bank_bist_data),
    .bank_read_data  (bank_read_data)
  );

  assign mod0_data  = mod_data[15:0];
  assign mod0_start = mod_start[0];
  assign mod0_valid = port_mod_valid[0];
  assign mod1_data  = mod_data[31:16];
  assign mod1_start = mod_start[1];
  assign mod1_valid = port_mod_valid[1];
  assign mod2_data  = mod_data[47:32];
  assign mod2_start = mod_start[2];
  assign mod2_valid = port_mod_valid[2];
  assign mod3_data  = mod_data[63:48];
  assign mod3_start = mod_start[3];
  assign mod3_valid = port_mod_valid[3];
  assign mod_ready   = {mod3_ready, mod2_ready, mod1_ready, mod0_ready};

  // ---------------------------------------------------------------------------
  // Carrier 0 receiver
  // ---------------------------------------------------------------------------

  mcb_rx u_rx0 (
    .clk            (clk_rx0),
    .rst_n          (rst_rx_sync_n[0]),
    .dem_data       (dem0_data),
    .dem_start      (dem0_start),
    .dem_valid      (dem0_valid),
    .ram_wr_en      (ram_wr_en[0]),
    .ram_wr_addr    (ram_wr_addr[8:0]),
    .ram_wr_data    (ram_wr_data[63:0]),
    .fifo_push      (desc_push[0]),
    .fifo_data      (desc_push_data[31:0]),
    .fifo_full      (desc_full[0]),
    .fifo_wr_clear  (desc_wr_clear[0]),
    .rx_up          (rx_up[0]),
    .core_ack       (core_ack[0]),
    .release_gray   (release_gray[6:0]),
    .slots_full     (slots_full[0]),
    .crc_error_gray (crc_error_gray[7:0]),
    .drop_gray      (drop_gray[7:0])
  );

  mcb_desc_fifo u_fifo0 (
    .wr_clk   (clk_rx0),
    .wr_rst_n (rst_rx_sync_n[0]),
    .wr_clear (desc_wr_clear[0]),
    .wr_push  (desc_push[0]),
    .wr_data  (desc_push_data[31:0]),
    .wr_full  (desc_full[0]),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_sync_n),
    .rd_clear (fifo_clear[0]),
    .rd_pop   (fifo_pop[0]),
    .rd_valid (fifo_valid[0]),
    .rd_data  (fifo_data[31:0])
  );

  mcb_sram_2p_512x32 u_reorder0_lo (
    .wr_clk     (clk_rx0),
    .wr_en      (ram_wr_en[0]),
    .wr_addr    (ram_wr_addr[8:0]),
    .wr_data    (ram_wr_data[31:0]),
    .rd_clk     (clk_core),
    .rd_en      (ram_rd_en[0]),
    .rd_addr    (ram_rd_addr[8:0]),
    .rd_data    (ram_rd_data[31:0]),
    .bist_en    (reorder_bist_en[0]),
    .bist_write (reorder_bist_write[0]),
    .bist_read  (reorder_bist_read[0]),
    .bist_addr  (reorder_bist_addr[8:0]),
    .bist_data  (reorder_bist_data[31:0])
  );

  mcb_sram_2p_512x32 u_reorder0_hi (
    .wr_clk     (clk_rx0),
    .wr_en      (ram_wr_en[0]),
    .wr_addr    (ram_wr_addr[8:0]),
    .wr_data    (ram_wr_data[63:32]),
    .rd_clk     (clk_core),
    .rd_en      (ram_rd_en[0]),
    .rd_addr    (ram_rd_addr[8:0]),
    .rd_data    (ram_rd_data[63:32]),
    .bist_en    (reorder_bist_en[1]),
    .bist_write (reorder_bist_write[1]),
    .bist_read  (reorder_bist_read[1]),
    .bist_addr  (reorder_bist_addr[17:9]),
    .bist_data  (reorder_bist_data[63:32])
  );

  // ---------------------------------------------------------------------------
  // Carrier 1 receiver
  // ---------------------------------------------------------------------------

  mcb_rx u_rx1 (
    .clk            (clk_rx1),
    .rst_n          (rst_rx_sync_n[1]),
    .dem_data       (dem1_data),
    .dem_start      (dem1_start),
    .dem_valid      (dem1_valid),
    .ram_wr_en      (ram_wr_en[1]),
    .ram_wr_addr    (ram_wr_addr[17:9]),
    .ram_wr_data    (ram_wr_data[127:64]),
    .fifo_push      (desc_push[1]),
    .fifo_data      (desc_push_data[63:32]),
    .fifo_full      (desc_full[1]),
    .fifo_wr_clear  (desc_wr_clear[1]),
    .rx_up          (rx_up[1]),
    .core_ack       (core_ack[1]),
    .release_gray   (release_gray[13:7]),
    .slots_full     (slots_full[1]),
    .crc_error_gray (crc_error_gray[15:8]),
    .drop_gray      (drop_gray[15:8])
  );

  mcb_desc_fifo u_fifo1 (
    .wr_clk   (clk_rx1),
    .wr_rst_n (rst_rx_sync_n[1]),
    .wr_clear (desc_wr_clear[1]),
    .wr_push  (desc_push[1]),
    .wr_data  (desc_push_data[63:32]),
    .wr_full  (desc_full[1]),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_sync_n),
    .rd_clear (fifo_clear[1]),
    .rd_pop   (fifo_pop[1]),
    .rd_valid (fifo_valid[1]),
    .rd_data  (fifo_data[63:32])
  );

  mcb_sram_2p_512x32 u_reorder1_lo (
    .wr_clk     (clk_rx1),
    .wr_en      (ram_wr_en[1]),
    .wr_addr    (ram_wr_addr[17:9]),
    .wr_data    (ram_wr_data[95:64]),
    .rd_clk     (clk_core),
    .rd_en      (ram_rd_en[1]),
    .rd_addr    (ram_rd_addr[17:9]),
    .rd_data    (ram_rd_data[95:64]),
    .bist_en    (reorder_bist_en[2]),
    .bist_write (reorder_bist_write[2]),
    .bist_read  (reorder_bist_read[2]),
    .bist_addr  (reorder_bist_addr[26:18]),
    .bist_data  (reorder_bist_data[95:64])
  );

  mcb_sram_2p_512x32 u_reorder1_hi (
    .wr_clk     (clk_rx1),
    .wr_en      (ram_wr_en[1]),
    .wr_addr    (ram_wr_addr[17:9]),
    .wr_data    (ram_wr_data[127:96]),
    .rd_clk     (clk_core),
    .rd_en      (ram_rd_en[1]),
    .rd_addr    (ram_rd_addr[17:9]),
    .rd_data    (ram_rd_data[127:96]),
    .bist_en    (reorder_bist_en[3]),
    .bist_write (reorder_bist_write[3]),
    .bist_read  (reorder_bist_read[3]),
    .bist_addr  (reorder_bist_addr[35:27]),
    .bist_data  (reorder_bist_data[127:96])
  );

  // ---------------------------------------------------------------------------
  // Carrier 2 receiver
  // ---------------------------------------------------------------------------

  mcb_rx u_rx2 (
    .clk            (clk_rx2),
    .rst_n          (rst_rx_sync_n[2]),
    .dem_data       (dem2_data),
    .dem_start      (dem2_start),
    .dem_valid      (dem2_valid),
    .ram_wr_en      (ram_wr_en[2]),
    .ram_wr_addr    (ram_wr_addr[26:18]),
    .ram_wr_data    (ram_wr_data[191:128]),
    .fifo_push      (desc_push[2]),
    .fifo_data      (desc_push_data[95:64]),
    .fifo_full      (desc_full[2]),
    .fifo_wr_clear  (desc_wr_clear[2]),
    .rx_up          (rx_up[2]),
    .core_ack       (core_ack[2]),
    .release_gray   (release_gray[20:14]),
    .slots_full     (slots_full[2]),
    .crc_error_gray (crc_error_gray[23:16]),
    .drop_gray      (drop_gray[23:16])
  );

  mcb_desc_fifo u_fifo2 (
    .wr_clk   (clk_rx2),
    .wr_rst_n (rst_rx_sync_n[2]),
    .wr_clear (desc_wr_clear[2]),
    .wr_push  (desc_push[2]),
    .wr_data  (desc_push_data[95:64]),
    .wr_full  (desc_full[2]),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_sync_n),
    .rd_clear (fifo_clear[2]),
    .rd_pop   (fifo_pop[2]),
    .rd_valid (fifo_valid[2]),
    .rd_data  (fifo_data[95:64])
  );

  mcb_sram_2p_512x32 u_reorder2_lo (
    .wr_clk     (clk_rx2),
    .wr_en      (ram_wr_en[2]),
    .wr_addr    (ram_wr_addr[26:18]),
    .wr_data    (ram_wr_data[159:128]),
    .rd_clk     (clk_core),
    .rd_en      (ram_rd_en[2]),
    .rd_addr    (ram_rd_addr[26:18]),
    .rd_data    (ram_rd_data[159:128]),
    .bist_en    (reorder_bist_en[4]),
    .bist_write (reorder_bist_write[4]),
    .bist_read  (reorder_bist_read[4]),
    .bist_addr  (reorder_bist_addr[44:36]),
    .bist_data  (reorder_bist_data[159:128])
  );

  mcb_sram_2p_512x32 u_reorder2_hi (
    .wr_clk     (clk_rx2),
    .wr_en      (ram_wr_en[2]),
    .wr_addr    (ram_wr_addr[26:18]),
    .wr_data    (ram_wr_data[191:160]),
    .rd_clk     (clk_core),
    .rd_en      (ram_rd_en[2]),
    .rd_addr    (ram_rd_addr[26:18]),
    .rd_data    (ram_rd_data[191:160]),
    .bist_en    (reorder_bist_en[5]),
    .bist_write (reorder_bist_write[5]),
    .bist_read  (reorder_bist_read[5]),
    .bist_addr  (reorder_bist_addr[53:45]),
    .bist_data  (reorder_bist_data[191:160])
  );

  // ---------------------------------------------------------------------------
  // Carrier 3 receiver
  // ---------------------------------------------------------------------------

  mcb_rx u_rx3 (
    .clk            (clk_rx3),
    .rst_n          (rst_rx_sync_n[3]),
    .dem_data       (dem3_data),
    .dem_start      (dem3_start),
    .dem_valid      (dem3_valid),
    .ram_wr_en      (ram_wr_en[3]),
    .ram_wr_addr    (ram_wr_addr[35:27]),
    .ram_wr_data    (ram_wr_data[255:192]),
    .fifo_push      (desc_push[3]),
    .fifo_data      (desc_push_data[127:96]),
    .fifo_full      (desc_full[3]),
    .fifo_wr_clear  (desc_wr_clear[3]),
    .rx_up          (rx_up[3]),
    .core_ack       (core_ack[3]),
    .release_gray   (release_gray[27:21]),
    .slots_full     (slots_full[3]),
    .crc_error_gray (crc_error_gray[31:24]),
    .drop_gray      (drop_gray[31:24])
  );

  mcb_desc_fifo u_fifo3 (
    .wr_clk   (clk_rx3),
    .wr_rst_n (rst_rx_sync_n[3]),
    .wr_clear (desc_wr_clear[3]),
    .wr_push  (desc_push[3]),
    .wr_data  (desc_push_data[127:96]),
    .wr_full  (desc_full[3]),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_sync_n),
    .rd_clear (fifo_clear[3]),
    .rd_pop   (fifo_pop[3]),
    .rd_valid (fifo_valid[3]),
    .rd_data  (fifo_data[127:96])
  );

  mcb_sram_2p_512x32 u_reorder3_lo (
    .wr_clk     (clk_rx3),
    .wr_en      (ram_wr_en[3]),
    .wr_addr    (ram_wr_addr[35:27]),
    .wr_data    (ram_wr_data[223:192]),
    .rd_clk     (clk_core),
    .rd_en      (ram_rd_en[3]),
    .rd_addr    (ram_rd_addr[35:27]),
    .rd_data    (ram_rd_data[223:192]),
    .bist_en    (reorder_bist_en[6]),
    .bist_write (reorder_bist_write[6]),
    .bist_read  (reorder_bist_read[6]),
    .bist_addr  (reorder_bist_addr[62:54]),
    .bist_data  (reorder_bist_data[223:192])
  );

  mcb_sram_2p_512x32 u_reorder3_hi (
    .wr_clk     (clk_rx3),
    .wr_en      (ram_wr_en[3]),
    .wr_addr    (ram_wr_addr[35:27]),
    .wr_data    (ram_wr_data[255:224]),
    .rd_clk     (clk_core),
    .rd_en      (ram_rd_en[3]),
    .rd_addr    (ram_rd_addr[35:27]),
    .rd_data    (ram_rd_data[255:224]),
    .bist_en    (reorder_bist_en[7]),
    .bist_write (reorder_bist_write[7]),
    .bist_read  (reorder_bist_read[7]),
    .bist_addr  (reorder_bist_addr[71:63]),
    .bist_data  (reorder_bist_data[255:224])
  );

  // ---------------------------------------------------------------------------
  // Demapper
  // ---------------------------------------------------------------------------

  mcb_demapper #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_demapper (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop),
    .fifo_clear      (fifo_clear),
    .rx_up           (rx_up),
    .slots_full      (slots_full),
    .core_ack        (core_ack),
    .release_gray    (release_gray),
    .receiver_up     (receiver_up),
    .ram_rd_en       (ram_rd_en),
    .ram_rd_addr     (ram_rd_addr),
    .ram_rd_data     (ram_rd_data),
    .gap_timeout     (gap_timeout),
    .silence_timeout (silence_timeout),
    .reply_valid     (reply_valid),
    .reply_data      (reply_data),
    .reply_keep      (reply_keep),
    .reply_last      (reply_last),
    .reply_ready     (reply_ready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (core_m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .seg_received    (seg_received),
    .seg_late        (seg_late),
    .carrier_lost    (carrier_lost),
    .skip            (skip),
    .truncated       (truncated),
    .packet_out      (packet_out),
    .nosop_discard   (nosop_discard),
    .wait_valid      (wait_valid),
    .wait_cycles     (wait_cycles),
    .capture_data    (capture_data)
  );

  // ---------------------------------------------------------------------------
  // Configuration and counters
  // ---------------------------------------------------------------------------

  mcb_config u_config (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_keep        (cfg_keep),
    .cfg_last        (cfg_last),
    .cfg_ready       (cfg_ready),
    .reply_valid     (reply_valid),
    .reply_data      (reply_data),
    .reply_keep      (reply_keep),
    .reply_last      (reply_last),
    .reply_ready     (reply_ready),
    .weight          (weight),
    .enable          (enable),
    .gap_timeout     (gap_timeout),
    .silence_timeout (silence_timeout),
    .marker_interval (marker_interval),
    .full_timeout    (full_timeout),
    .counter_read    (counter_read),
    .counter_addr    (counter_addr),
    .counter_data    (counter_data)
  );

  mcb_counters u_counters (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .packet_in      (packet_in),
    .config_packet  (config_packet),
    .ingress_drop   (ingress_drop),
    .ingress_cut    (ingress_cut),
    .seg_sent       (seg_sent),
    .seg_received   (seg_received),
    .seg_late       (seg_late),
    .carrier_lost   (carrier_lost),
    .skip           (skip),
    .truncated      (truncated),
    .packet_out     (packet_out),
    .nosop_discard  (nosop_discard),
    .wait_valid     (wait_valid),
    .wait_cycles    (wait_cycles),
    .crc_error_gray (crc_error_gray),
    .drop_gray      (drop_gray),
    .receiver_up    (receiver_up),
    .counter_read   (counter_read),
    .counter_addr   (counter_addr),
    .counter_data   (counter_data)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  mcb_mbist u_mbist (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .test_mode          (test_mode),
    .mbist_start        (mbist_start),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .s_axis_tvalid      (s_axis_tvalid),
    .core_s_axis_tready (core_s_axis_tready),
    .s_axis_tready      (s_axis_tready),
    .core_m_axis_tvalid (core_m_axis_tvalid),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .core_mod_valid     (mod_valid),
    .mod_valid          (port_mod_valid),
    .mod_ready          (mod_ready),
    .bank_bist_en       (bank_bist_en),
    .bank_bist_men      (bank_bist_men),
    .bank_bist_write    (bank_bist_write),
    .bank_bist_read     (bank_bist_read),
    .bank_bist_addr     (bank_bist_addr),
    .bank_bist_data     (bank_bist_data),
    .bank_read_data     (bank_read_data),
    .reorder_bist_en    (reorder_bist_en),
    .reorder_bist_write (reorder_bist_write),
    .reorder_bist_read  (reorder_bist_read),
    .reorder_bist_addr  (reorder_bist_addr),
    .reorder_bist_data  (reorder_bist_data),
    .reorder_read_data  (capture_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched after placement, which connects both ends
  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

endmodule
