// Stockerau-ROB: receive store-reorder buffer and invalidation filter of one scale-up port.
module srob #(
  parameter int PENDING_ENTRIES = 16
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         tck,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         trst_n,

  // TAP
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // INGRESS
  input  logic         ing_valid,
  input  logic [255:0] ing_data,
  output logic         ing_ready,

  // EGRESS
  output logic         egr_valid,
  output logic [39:0]  egr_addr,
  output logic [63:0]  egr_be,
  output logic [511:0] egr_data,
  input  logic         egr_credit,
  output logic         egr_active,

  // DEVICE PORT
  output logic         dev_inv_valid,
  output logic [39:0]  dev_inv_addr,
  output logic [3:0]   dev_inv_tag,
  input  logic         dev_inv_credit,
  input  logic         dev_ack_valid,
  input  logic [3:0]   dev_ack_tag,
  output logic         dev_ack_ready,
  input  logic         dev_ntc_valid,
  input  logic         dev_ntc_evict,
  input  logic         dev_ntc_way,
  input  logic [39:0]  dev_ntc_addr,
  output logic         dev_ntc_credit,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // SCAN
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // RESETS
  logic rst_core_sync_n;
  logic rst_axi_sync_n;

  srob_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_core_sync_n)
  );

  srob_reset_sync u_axi_reset_sync (
    .clk         (clk_axi),
    .rst_n_async (rst_axi_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_axi_sync_n)
  );

  // Chains are stitched after placement and drive these outputs there.
  // Inputs 4 to 15 feed core chains only, so nothing in RTL reads them.
  logic [11:0] scan_in_core_unused;

  assign scan_out = 16'd0;
  assign scan_in_core_unused = scan_in[15:4];

  // TEST ACCESS
  logic        tap_reset;
  logic        tap_capture_dr;
  logic        tap_shift_dr;
  logic        tap_update_dr;
  logic        tap_select_wir;
  logic        tap_select_wdr;
  logic        wir_tdo;
  logic        wdr_tdo;
  logic        mbist_run;
  logic        mbist_mask_pass;
  logic [15:0] mbist_status;

  // BOUNDARY REGISTER CONTROL
  logic        wsi;
  logic        wso;
  logic        clk_wbr;
  logic        wbr_se_in;
  logic        wbr_se_out;

  // MEMORY BIST
  logic             bist_mode;
  logic             mbist_done;
  logic             mbist_fail;
  logic [13:0]      mbist_fail_flags;
  logic             bist_rd_en;
  logic [6:0]       bist_rd_addr;
  logic             bist_wr_en;
  logic [6:0]       bist_wr_addr;
  logic [63:0]      bist_wr_data;
  logic [63:0]      bist_wr_mask;
  logic [9:0][63:0] rf_rd_data;     // payload 0 to 7, header 0 and 1
  logic             bist_sp_en;
  logic             bist_sp_wr_en;
  logic [7:0]       bist_sp_addr;
  logic [63:0]      bist_sp_wr_data;
  logic [3:0][63:0] sp_rd_data;     // filter banks 0 to 3

  assign mbist_status = {mbist_fail_flags, mbist_fail, mbist_done};

  srob_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .tap_reset       (tap_reset),
    .capture_dr      (tap_capture_dr),
    .shift_dr        (tap_shift_dr),
    .update_dr       (tap_update_dr),
    .select_wir      (tap_select_wir),
    .select_wdr      (tap_select_wdr),
    .wir_tdo         (wir_tdo),
    .wdr_tdo         (wdr_tdo),
    .mbist_run       (mbist_run),
    .mbist_mask_pass (mbist_mask_pass),
    .mbist_status    (mbist_status)
  );

  srob_wrapper_control u_wrapper_control (
    .tck        (tck),
    .trst_n     (trst_n),
    .clk_core   (clk_core),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .tdi        (tdi),
    .tap_reset  (tap_reset),
    .capture_dr (tap_capture_dr),
    .shift_dr   (tap_shift_dr),
    .update_dr  (tap_update_dr),
    .select_wir (tap_select_wir),
    .select_wdr (tap_select_wdr),
    .wir_tdo    (wir_tdo),
    .wdr_tdo    (wdr_tdo),
    .wsi        (wsi),
    .wso        (wso),
    .clk_wbr    (clk_wbr),
    .wbr_se_in  (wbr_se_in),
    .wbr_se_out (wbr_se_out)
  );

  srob_mbist u_mbist (
    .clk_core        (clk_core),
    .rst_n           (rst_core_sync_n),
    .run             (mbist_run),
    .mask_pass       (mbist_mask_pass),
    .bist_mode       (bist_mode),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .fail_flags      (mbist_fail_flags),
    .bist_rd_en      (bist_rd_en),
    .bist_rd_addr    (bist_rd_addr),
    .bist_wr_en      (bist_wr_en),
    .bist_wr_addr    (bist_wr_addr),
    .bist_wr_data    (bist_wr_data),
    .bist_wr_mask    (bist_wr_mask),
    .rf_rd_data      (rf_rd_data),
    .bist_sp_en      (bist_sp_en),
    .bist_sp_wr_en   (bist_sp_wr_en),
    .bist_sp_addr    (bist_sp_addr),
    .bist_sp_wr_data (bist_sp_wr_data),
    .sp_rd_data      (sp_rd_data)
  );

  // BOUNDARY REGISTER SEGMENTS
  // In scan mode every segment starts at its own chain input.
  logic ingress_so;
  logic device_so;
  logic egress_mid_so;
  logic ingress_si;
  logic device_si;
  logic egress_si;
  logic egress_mid_si;

  assign ingress_si = scan_mode ? scan_in[0] : wsi;
  assign device_si = scan_mode ? scan_in[1] : ingress_so;
  assign egress_si = scan_mode ? scan_in[2] : device_so;
  assign egress_mid_si = scan_mode ? scan_in[3] : egress_mid_so;

  // DATAPATH NETS
  logic         active;
  logic [8:0]   head;
  logic         head_ready;
  logic         release_valid;
  logic         merge_write;
  logic [6:0]   merge_slot;
  logic [511:0] merge_data;
  logic [511:0] merge_mask;

  logic [6:0]   query_slot;
  logic         query_busy;
  logic         query_lap;
  logic         take_valid;
  logic [6:0]   take_slot;
  logic         take_lap;
  logic         fill_valid;
  logic [6:0]   fill_slot;
  logic         free_valid;
  logic [6:0]   free_slot;
  logic [7:0]   slot_count;

  logic         ingress_header_wr_en;
  logic [6:0]   ingress_write_slot;
  logic [127:0] ingress_header_wr_data;
  logic [1:0]   ingress_payload_wr_en;
  logic [255:0] ingress_payload_wr_data;

  logic         header_rd_en;
  logic [6:0]   header_rd_addr;
  logic [127:0] header_rd_data;
  logic         payload_rd_en;
  logic [6:0]   payload_rd_addr;
  logic [511:0] payload_rd_data;

  logic         credit_available;
  logic         credit_take;
  logic         credit_return;
  logic         egress_load;
  logic [39:0]  egress_line;
  logic [63:0]  egress_be;

  logic         lookup_valid;
  logic [39:0]  lookup_line;
  logic         lookup_hit;
  logic         lookup_way;

  logic         decide_valid;
  logic [39:0]  decide_line;
  logic [63:0]  decide_be;
  logic [6:0]   decide_slot;
  logic         decide_merge;
  logic         decide_alloc;
  logic [3:0]   decide_index;

  logic         commit_waiting;
  logic         commit_grant;
  logic [3:0]   commit_index;
  logic [2:0]   merge_busy;
  logic [11:0]  merge_busy_index;
  logic         entry_free;
  logic [3:0]   entry_free_index;
  logic [3:0]   view_index;
  logic [6:0]   view_slot;
  logic [39:0]  view_line;
  logic [63:0]  view_be;

  logic         inv_request;
  logic [3:0]   inv_tag;
  logic [39:0]  inv_line;
  logic         inv_take;
  logic         ack_valid;
  logic [3:0]   ack_tag;

  logic         clear_request;
  logic [3:0]   clear_tag;
  logic [39:0]  clear_line;
  logic         clear_way;
  logic         clear_take;
  logic         clear_done;
  logic [3:0]   clear_done_tag;

  logic         notice_valid;
  logic         notice_evict;
  logic         notice_way;
  logic [39:0]  notice_line;
  logic         notice_credit;

  logic         alloc_hold;
  logic [39:0]  alloc_line;
  logic         release_conflict;
  logic         table_conflict;

  logic [3:0]   bank_en;
  logic [3:0]   bank_wr_en;
  logic [31:0]  bank_addr;
  logic [63:0]  bank_wr_data;
  logic [255:0] bank_rd_data;

  logic [4:0]   table_count;
  logic [11:0]  count_event;
  logic [4:0]   error_event;

  // INGRESS
  srob_ingress u_ingress (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .rst_pin_n       (rst_core_n),
    .scan_en         (scan_en),
    .ing_valid       (ing_valid),
    .ing_data        (ing_data),
    .ing_ready       (ing_ready),
    .clk_wbr         (clk_wbr),
    .wbr_se_in       (wbr_se_in),
    .wbr_se_out      (wbr_se_out),
    .wbr_si          (ingress_si),
    .wbr_so          (ingress_so),
    .active          (active),
    .head            (head),
    .merge_write     (merge_write),
    .query_slot      (query_slot),
    .query_busy      (query_busy),
    .query_lap       (query_lap),
    .take_valid      (take_valid),
    .take_slot       (take_slot),
    .take_lap        (take_lap),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .header_wr_en    (ingress_header_wr_en),
    .write_slot      (ingress_write_slot),
    .header_wr_data  (ingress_header_wr_data),
    .payload_wr_en   (ingress_payload_wr_en),
    .payload_wr_data (ingress_payload_wr_data),
    .event_take      (count_event[0]),
    .event_replay    (count_event[9]),
    .event_duplicate (count_event[10])
  );

  assign error_event[0] = count_event[10];

  // SLOT TABLE
  srob_slot_table u_slot_table (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .query_slot    (query_slot),
    .query_busy    (query_busy),
    .query_lap     (query_lap),
    .take_valid    (take_valid),
    .take_slot     (take_slot),
    .take_lap      (take_lap),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .release_valid (release_valid),
    .head          (head),
    .head_ready    (head_ready),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .slot_count    (slot_count)
  );

  // RELEASE PIPELINE
  srob_release #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_release (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .active           (active),
    .head_ready       (head_ready),
    .head_slot        (head[6:0]),
    .release_valid    (release_valid),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .credit_return    (credit_return),
    .alloc_hold       (alloc_hold),
    .commit_waiting   (commit_waiting),
    .header_rd_en     (header_rd_en),
    .header_rd_addr   (header_rd_addr),
    .header_rd_data   (header_rd_data),
    .lookup_valid     (lookup_valid),
    .lookup_line      (lookup_line),
    .decide_valid     (decide_valid),
    .decide_line      (decide_line),
    .decide_be        (decide_be),
    .decide_slot      (decide_slot),
    .decide_merge     (decide_merge),
    .decide_alloc     (decide_alloc),
    .decide_index     (decide_index),
    .commit_grant     (commit_grant),
    .commit_index     (commit_index),
    .merge_busy       (merge_busy),
    .merge_busy_index (merge_busy_index),
    .view_index       (view_index),
    .view_slot        (view_slot),
    .view_line        (view_line),
    .view_be          (view_be),
    .payload_rd_en    (payload_rd_en),
    .payload_rd_addr  (payload_rd_addr),
    .payload_rd_data  (payload_rd_data),
    .egress_load      (egress_load),
    .egress_line      (egress_line),
    .egress_be        (egress_be),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .merge_write      (merge_write),
    .merge_slot       (merge_slot),
    .merge_data       (merge_data),
    .merge_mask       (merge_mask),
    .entry_free       (entry_free),
    .entry_free_index (entry_free_index),
    .alloc_line       (alloc_line),
    .alloc_conflict   (release_conflict),
    .event_release    (count_event[1]),
    .event_merge      (count_event[2]),
    .event_pass       (count_event[3]),
    .event_held       (count_event[8]),
    .event_commit     (count_event[11])
  );

  // PENDING TABLE
  srob_pending_table #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_pending_table (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .decide_valid     (decide_valid),
    .decide_line      (decide_line),
    .decide_be        (decide_be),
    .decide_slot      (decide_slot),
    .lookup_hit       (lookup_hit),
    .lookup_way       (lookup_way),
    .decide_merge     (decide_merge),
    .decide_alloc     (decide_alloc),
    .decide_index     (decide_index),
    .merge_busy       (merge_busy),
    .merge_busy_index (merge_busy_index),
    .commit_waiting   (commit_waiting),
    .commit_grant     (commit_grant),
    .commit_index     (commit_index),
    .entry_free       (entry_free),
    .entry_free_index (entry_free_index),
    .view_index       (view_index),
    .view_slot        (view_slot),
    .view_line        (view_line),
    .view_be          (view_be),
    .inv_request      (inv_request),
    .inv_tag          (inv_tag),
    .inv_line         (inv_line),
    .inv_take         (inv_take),
    .ack_valid        (ack_valid),
    .ack_tag          (ack_tag),
    .clear_request    (clear_request),
    .clear_tag        (clear_tag),
    .clear_line       (clear_line),
    .clear_way        (clear_way),
    .clear_take       (clear_take),
    .clear_done       (clear_done),
    .clear_done_tag   (clear_done_tag),
    .alloc_line       (alloc_line),
    .alloc_conflict   (table_conflict),
    .table_count      (table_count),
    .event_ack        (count_event[5]),
    .error_ack        (error_event[1])
  );

  // SNOOP FILTER
  srob_filter u_filter (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .active         (active),
    .lookup_valid   (lookup_valid),
    .lookup_line    (lookup_line),
    .lookup_hit     (lookup_hit),
    .lookup_way     (lookup_way),
    .bank_en        (bank_en),
    .bank_wr_en     (bank_wr_en),
    .bank_addr      (bank_addr),
    .bank_wr_data   (bank_wr_data),
    .bank_rd_data   (bank_rd_data),
    .notice_valid   (notice_valid),
    .notice_evict   (notice_evict),
    .notice_way     (notice_way),
    .notice_line    (notice_line),
    .notice_credit  (notice_credit),
    .clear_request  (clear_request),
    .clear_tag      (clear_tag),
    .clear_line     (clear_line),
    .clear_way      (clear_way),
    .clear_take     (clear_take),
    .clear_done     (clear_done),
    .clear_done_tag (clear_done_tag),
    .alloc_hold     (alloc_hold),
    .alloc_line     (alloc_line),
    .alloc_conflict (release_conflict | table_conflict),
    .event_hit      (count_event[7]),
    .event_notice   (count_event[6]),
    .error_evict    (error_event[2]),
    .error_alloc    (error_event[3]),
    .error_parity   (error_event[4])
  );

  // DEVICE PORT
  srob_device_port u_device_port (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .rst_pin_n        (rst_core_n),
    .active           (active),
    .dev_inv_valid    (dev_inv_valid),
    .dev_inv_addr     (dev_inv_addr),
    .dev_inv_tag      (dev_inv_tag),
    .dev_inv_credit   (dev_inv_credit),
    .dev_ack_valid    (dev_ack_valid),
    .dev_ack_tag      (dev_ack_tag),
    .dev_ack_ready    (dev_ack_ready),
    .dev_ntc_valid    (dev_ntc_valid),
    .dev_ntc_evict    (dev_ntc_evict),
    .dev_ntc_way      (dev_ntc_way),
    .dev_ntc_addr     (dev_ntc_addr),
    .dev_ntc_credit   (dev_ntc_credit),
    .clk_wbr          (clk_wbr),
    .wbr_se_in        (wbr_se_in),
    .wbr_se_out       (wbr_se_out),
    .wbr_si           (device_si),
    .wbr_so           (device_so),
    .inv_request      (inv_request),
    .inv_tag          (inv_tag),
    .inv_line         (inv_line),
    .inv_take         (inv_take),
    .ack_valid        (ack_valid),
    .ack_tag          (ack_tag),
    .notice_valid     (notice_valid),
    .notice_evict     (notice_evict),
    .notice_way       (notice_way),
    .notice_line      (notice_line),
    .notice_credit    (notice_credit),
    .event_invalidate (count_event[4])
  );

  // EGRESS
  srob_egress u_egress (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .rst_pin_n        (rst_core_n),
    .scan_en          (scan_en),
    .active           (active),
    .egr_valid        (egr_valid),
    .egr_addr         (egr_addr),
    .egr_be           (egr_be),
    .egr_data         (egr_data),
    .egr_credit       (egr_credit),
    .egr_active       (egr_active),
    .clk_wbr          (clk_wbr),
    .wbr_se_in        (wbr_se_in),
    .wbr_se_out       (wbr_se_out),
    .wbr_si           (egress_si),
    .wbr_so           (wso),
    .wbr_mid_so       (egress_mid_so),
    .wbr_mid_si       (egress_mid_si),
    .load             (egress_load),
    .load_line        (egress_line),
    .load_be          (egress_be),
    .load_data        (payload_rd_data),
    .credit_take      (credit_take),
    .credit_return    (credit_return),
    .credit_available (credit_available)
  );

  // PAYLOAD MACROS
  // Flit 0 fills macros 0 to 3 and flit 1 macros 4 to 7. A merge in R7 takes
  // the write ports of all eight, and the ingress holds in that cycle.
  logic [7:0]       payload_wr_en;
  logic [7:0][6:0]  payload_wr_addr;
  logic [7:0][63:0] payload_wr_data;
  logic [7:0][63:0] payload_wr_mask;

  for (genvar k = 0; k < 8; k++) begin : g_payload
    assign payload_wr_en[k] = merge_write | ingress_payload_wr_en[k / 4];
    assign payload_wr_addr[k] = merge_write ? merge_slot : ingress_write_slot;
    assign payload_wr_data[k] = merge_write ? merge_data[64 * k +: 64] : ingress_payload_wr_data[64 * (k % 4) +: 64];
    assign payload_wr_mask[k] = merge_write ? merge_mask[64 * k +: 64] : {64{1'b1}};
    assign payload_rd_data[64 * k +: 64] = rf_rd_data[k];
  end

  srob_ram_1r1w_128x64 u_payload_ram_0 (
    .clk          (clk_core),
    .rd_en        (payload_rd_en),
    .rd_addr      (payload_rd_addr),
    .rd_data      (rf_rd_data[0]),
    .wr_en        (payload_wr_en[0]),
    .wr_addr      (payload_wr_addr[0]),
    .wr_data      (payload_wr_data[0]),
    .wr_mask      (payload_wr_mask[0]),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
  );

  srob_ram_1r1w_128x64 u_payload_ram_1 (
    .clk          (clk_core),
    .rd_en        (payload_rd_en),
    .rd_addr      (payload_rd_addr),
    .rd_data      (rf_rd_data[1]),
    .wr_en        (payload_wr_en[1]),
    .wr_addr      (payload_wr_addr[1]),
    .wr_data      (payload_wr_data[1]),
    .wr_mask      (payload_wr_mask[1]),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
  );

  srob_ram_1r1w_128x64 u_payload_ram_2 (
    .clk          (clk_core),
    .rd_en        (payload_rd_en),
    .rd_addr      (payload_rd_addr),
    .rd_data      (rf_rd_data[2]),
    .wr_en        (payload_wr_en[2]),
    .wr_addr      (payload_wr_addr[2]),
    .wr_data      (payload_wr_data[2]),
    .wr_mask      (payload_wr_mask[2]),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
  );

  srob_ram_1r1w_128x64 u_payload_ram_3 (
    .clk          (clk_core),
    .rd_en        (payload_rd_en),
    .rd_addr      (payload_rd_addr),
    .rd_data      (rf_rd_data[3]),
    .wr_en        (payload_wr_en[3]),
    .wr_addr      (payload_wr_addr[3]),
    .wr_data      (payload_wr_data[3]),
    .wr_mask      (payload_wr_mask[3]),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
  );

  srob_ram_1r1w_128x64 u_payload_ram_4 (
    .clk          (clk_core),
    .rd_en        (payload_rd_en),
    .rd_addr      (payload_rd_addr),
    .rd_data      (rf_rd_data[4]),
    .wr_en        (payload_wr_en[4]),
    .wr_addr      (payload_wr_addr[4]),
    .wr_data      (payload_wr_data[4]),
    .wr_mask      (payload_wr_mask[4]),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
  );

  srob_ram_1r1w_128x64 u_payload_ram_5 (
    .clk          (clk_core),
    .rd_en        (payload_rd_en),
    .rd_addr      (payload_rd_addr),
    .rd_data      (rf_rd_data[5]),
    .wr_en        (payload_wr_en[5]),
    .wr_addr      (payload_wr_addr[5]),
    .wr_data      (payload_wr_data[5]),
    .wr_mask      (payload_wr_mask[5]),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
  );

  srob_ram_1r1w_128x64 u_payload_ram_6 (
    .clk          (clk_core),
    .rd_en        (payload_rd_en),
    .rd_addr      (payload_rd_addr),
    .rd_data      (rf_rd_data[6]),
    .wr_en        (payload_wr_en[6]),
    .wr_addr      (payload_wr_addr[6]),
    .wr_data      (payload_wr_data[6]),
    .wr_mask      (payload_wr_mask[6]),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
  );

  srob_ram_1r1w_128x64 u_payload_ram_7 (
    .clk          (clk_core),
    .rd_en        (payload_rd_en),
    .rd_addr      (payload_rd_addr),
    .rd_data      (rf_rd_data[7]),
    .wr_en        (payload_wr_en[7]),
    .wr_addr      (payload_wr_addr[7]),
    .wr_data      (payload_wr_data[7]),
    .wr_mask      (payload_wr_mask[7]),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
  );

  // HEADER MACROS
  // Macro 0 holds the line address and byte enables 0 to 23, macro 1 byte
  // enables 24 to 63.
  srob_ram_1r1w_128x64 u_header_ram_0 (
    .clk          (clk_core),
    .rd_en        (header_rd_en),
    .rd_addr      (header_rd_addr),
    .rd_data      (rf_rd_data[8]),
    .wr_en        (ingress_header_wr_en),
    .wr_addr      (ingress_write_slot),
    .wr_data      (ingress_header_wr_data[63:0]),
    .wr_mask      ({64{1'b1}}),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
  );

  srob_ram_1r1w_128x64 u_header_ram_1 (
    .clk          (clk_core),
    .rd_en        (header_rd_en),
    .rd_addr      (header_rd_addr),
    .rd_data      (rf_rd_data[9]),
    .wr_en        (ingress_header_wr_en),
    .wr_addr      (ingress_write_slot),
    .wr_data      (ingress_header_wr_data[127:64]),
    .wr_mask      ({64{1'b1}}),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
  );

  assign header_rd_data = {rf_rd_data[9], rf_rd_data[8]};

  // FILTER MACROS
  srob_ram_sp_256x64 u_filter_ram_0 (
    .clk          (clk_core),
    .en           (bank_en[0]),
    .wr_en        (bank_wr_en[0]),
    .addr         (bank_addr[7:0]),
    .wr_data      (bank_wr_data),
    .rd_data      (sp_rd_data[0]),
    .bist_mode    (bist_mode),
    .bist_en      (bist_sp_en),
    .bist_wr_en   (bist_sp_wr_en),
    .bist_addr    (bist_sp_addr),
    .bist_wr_data (bist_sp_wr_data)
  );

  srob_ram_sp_256x64 u_filter_ram_1 (
    .clk          (clk_core),
    .en           (bank_en[1]),
    .wr_en        (bank_wr_en[1]),
    .addr         (bank_addr[15:8]),
    .wr_data      (bank_wr_data),
    .rd_data      (sp_rd_data[1]),
    .bist_mode    (bist_mode),
    .bist_en      (bist_sp_en),
    .bist_wr_en   (bist_sp_wr_en),
    .bist_addr    (bist_sp_addr),
    .bist_wr_data (bist_sp_wr_data)
  );

  srob_ram_sp_256x64 u_filter_ram_2 (
    .clk          (clk_core),
    .en           (bank_en[2]),
    .wr_en        (bank_wr_en[2]),
    .addr         (bank_addr[23:16]),
    .wr_data      (bank_wr_data),
    .rd_data      (sp_rd_data[2]),
    .bist_mode    (bist_mode),
    .bist_en      (bist_sp_en),
    .bist_wr_en   (bist_sp_wr_en),
    .bist_addr    (bist_sp_addr),
    .bist_wr_data (bist_sp_wr_data)
  );

  srob_ram_sp_256x64 u_filter_ram_3 (
    .clk          (clk_core),
    .en           (bank_en[3]),
    .wr_en        (bank_wr_en[3]),
    .addr         (bank_addr[31:24]),
    .wr_data      (bank_wr_data),
    .rd_data      (sp_rd_data[3]),
    .bist_mode    (bist_mode),
    .bist_en      (bist_sp_en),
    .bist_wr_en   (bist_sp_wr_en),
    .bist_addr    (bist_sp_addr),
    .bist_wr_data (bist_sp_wr_data)
  );

  assign bank_rd_data = {sp_rd_data[3], sp_rd_data[2], sp_rd_data[1], sp_rd_data[0]};

  // CONFIGURATION
  srob_csr u_csr (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .clk_axi     (clk_axi),
    .rst_axi_n   (rst_axi_sync_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .count_event (count_event),
    .error_event (error_event),
    .slot_count  (slot_count),
    .table_count (table_count)
  );

endmodule
