// DMA partition engine
module dpe #(
  parameter int STAGES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [135:0] key_data,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [95:0]  desc_data,

  input  logic         pay_in_valid,
  output logic         pay_in_ready,
  input  logic [127:0] pay_in_data,
  input  logic [15:0]  pay_in_side,

  output logic         pay_out_valid,
  input  logic         pay_out_ready,
  output logic [127:0] pay_out_data,
  output logic [15:0]  pay_out_side,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int DIGIT_BITS = (STAGES == 32) ? 128 : 64;
  localparam int REQUEST_BITS = 66;
  localparam int STAGE_BITS = 114;
  // Keystream credits cover the round trip from issue to consumption, about 20 edges at 16 stages and 37 at 32
  localparam int KEYSTREAM_DEPTH = (STAGES == 32) ? 40 : 20;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Core reset
  logic rst;

  dpe_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Close the handshakes in the cycle the synchronized reset rises, one edge before the registers clear
  logic key_ready_held;
  logic desc_ready_held;
  logic pay_in_ready_held;
  logic pay_out_valid_held;
  logic cpl_valid_held;

  assign key_ready = key_ready_held && !rst;
  assign desc_ready = desc_ready_held && !rst;
  assign pay_in_ready = pay_in_ready_held && !rst;
  assign pay_out_valid = pay_out_valid_held && !rst;
  assign cpl_valid = cpl_valid_held && !rst;

  // Register ring and its crossing
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_toggle;
  logic [1:0]  ack_status;
  logic [31:0] ack_rdata;
  logic        ring_reset;

  dpe_ring_slave u_ring_slave (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .ack_toggle     (ack_toggle),
    .ack_status     (ack_status),
    .ack_rdata      (ack_rdata),
    .core_reset_raw (rst),
    .ring_reset_out (ring_reset)
  );

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [1:0]  reg_status;
  logic [31:0] reg_rdata;

  dpe_ring_bridge u_ring_bridge (
    .clk            (clk),
    .rst            (rst),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .ring_reset_in  (ring_reset),
    .ack_toggle     (ack_toggle),
    .ack_status     (ack_status),
    .ack_rdata      (ack_rdata),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_status     (reg_status),
    .reg_rdata      (reg_rdata)
  );

  // Registers
  logic [127:0] if_state_flat;
  logic [383:0] if_slot_flat;
  logic [511:0] if_epoch_flat;
  logic [63:0]  if_draining;
  logic [63:0]  slot_valid;
  logic [511:0] slot_generation_flat;
  logic         idle;
  logic         sweep_busy;
  logic         keyload_busy;
  logic         if_write;
  logic [5:0]   if_write_index;
  logic [1:0]   if_write_state;
  logic [5:0]   if_write_slot;
  logic         op_request;
  logic [1:0]   op_kind;
  logic [5:0]   op_iface;
  logic [23:0]  op_data;
  logic         op_taken;
  logic         bist_start;
  logic [9:0]   bist_select;
  logic         bist_busy;
  logic         bist_done;
  logic [9:0]   bist_fail;
  logic         bist_clear;
  logic         sweep_start;
  logic         bist_ending;

  dpe_regs u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_done             (reg_done),
    .reg_status           (reg_status),
    .reg_rdata            (reg_rdata),
    .if_state_flat        (if_state_flat),
    .if_slot_flat         (if_slot_flat),
    .if_epoch_flat        (if_epoch_flat),
    .if_draining          (if_draining),
    .slot_valid           (slot_valid),
    .slot_generation_flat (slot_generation_flat),
    .idle                 (idle),
    .sweep_busy           (sweep_busy),
    .keyload_busy         (keyload_busy),
    .if_write             (if_write),
    .if_write_index       (if_write_index),
    .if_write_state       (if_write_state),
    .if_write_slot        (if_write_slot),
    .op_request           (op_request),
    .op_kind              (op_kind),
    .op_iface             (op_iface),
    .op_data              (op_data),
    .op_taken             (op_taken),
    .bist_start           (bist_start),
    .bist_select          (bist_select),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_clear           (bist_clear),
    .sweep_start          (sweep_start),
    .bist_ending          (bist_ending)
  );

  // Memory BIST
  logic [9:0]          bist_enable;
  logic [4:0]          bist_64x256_ce;
  logic [4:0]          bist_64x256_we;
  logic [5:0]          bist_64x256_addr;
  logic [255:0]        bist_64x256_wdata;
  logic [4:0][255:0]   rdata_64x256;
  logic [1:0]          bist_256x128_ce;
  logic [1:0]          bist_256x128_we;
  logic [7:0]          bist_256x128_addr;
  logic [127:0]        bist_256x128_wdata;
  logic [1:0][127:0]   rdata_256x128;
  logic                bist_256x64_ce;
  logic                bist_256x64_we;
  logic [7:0]          bist_256x64_addr;
  logic [63:0]         bist_256x64_wdata;
  logic [63:0]         rdata_256x64;
  logic [1:0]          bist_rf_read;
  logic [5:0]          bist_rf_read_addr;
  logic [1:0]          bist_rf_write;
  logic [5:0]          bist_rf_write_addr;
  logic [63:0]         bist_rf_write_data;
  logic [1:0][63:0]    rdata_rf;

  dpe_bist u_bist (
    .clk                (clk),
    .rst                (rst),
    .start              (bist_start),
    .select             (bist_select),
    .busy               (bist_busy),
    .done               (bist_done),
    .fail               (bist_fail),
    .bist_enable        (bist_enable),
    .bist_64x256_ce     (bist_64x256_ce),
    .bist_64x256_we     (bist_64x256_we),
    .bist_64x256_addr   (bist_64x256_addr),
    .bist_64x256_wdata  (bist_64x256_wdata),
    .rdata_64x256       (rdata_64x256),
    .bist_256x128_ce    (bist_256x128_ce),
    .bist_256x128_we    (bist_256x128_we),
    .bist_256x128_addr  (bist_256x128_addr),
    .bist_256x128_wdata (bist_256x128_wdata),
    .rdata_256x128      (rdata_256x128),
    .bist_256x64_ce     (bist_256x64_ce),
    .bist_256x64_we     (bist_256x64_we),
    .bist_256x64_addr   (bist_256x64_addr),
    .bist_256x64_wdata  (bist_256x64_wdata),
    .rdata_256x64       (rdata_256x64),
    .bist_rf_read       (bist_rf_read),
    .bist_rf_read_addr  (bist_rf_read_addr),
    .bist_rf_write      (bist_rf_write),
    .bist_rf_write_addr (bist_rf_write_addr),
    .bist_rf_write_data (bist_rf_write_data),
    .rdata_rf           (rdata_rf)
  );

  // Hold the functional ports while BIST or the sweep runs
  logic test_hold;

  assign test_hold = bist_busy || bist_start || bist_ending;

  // Admission
  logic                    fence_request;
  logic                    fence_done;
  logic                    slot_invalidate;
  logic                    slot_commit;
  logic                    scrub_hold;
  logic                    commit_valid;
  logic [5:0]              slot_index;
  logic                    credit_valid;
  logic [5:0]              credit_iface;
  logic [15:0]             retire_seq;
  logic                    request_pop;
  logic                    request_empty;
  logic [REQUEST_BITS-1:0] request_head;
  logic                    iv_pop;
  logic                    iv_empty;
  logic [95:0]             iv_head;
  logic                    rf_read;
  logic [5:0]              rf_read_addr;
  logic [63:0]             bucket_read_data;
  logic [63:0]             tagcnt_read_data;
  logic                    rf_write;
  logic [5:0]              rf_write_addr;
  logic [63:0]             bucket_write_data;
  logic [63:0]             tagcnt_write_data;

  dpe_admission #(
    .REQUEST_BITS (REQUEST_BITS)
  ) u_admission (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready_held),
    .desc_data            (desc_data),
    .hold                 (test_hold),
    .sweep_start          (sweep_start),
    .sweep_busy           (sweep_busy),
    .bist_clear           (bist_clear),
    .slot_invalidate      (slot_invalidate),
    .slot_commit          (slot_commit),
    .commit_valid         (commit_valid),
    .slot_index           (slot_index),
    .fence_request        (fence_request),
    .fence_done           (fence_done),
    .if_write             (if_write),
    .if_write_index       (if_write_index),
    .if_write_state       (if_write_state),
    .if_write_slot        (if_write_slot),
    .op_request           (op_request),
    .op_kind              (op_kind),
    .op_iface             (op_iface),
    .op_data              (op_data),
    .op_taken             (op_taken),
    .if_state_flat        (if_state_flat),
    .if_slot_flat         (if_slot_flat),
    .if_epoch_flat        (if_epoch_flat),
    .if_draining          (if_draining),
    .slot_valid           (slot_valid),
    .slot_generation_flat (slot_generation_flat),
    .credit_valid         (credit_valid),
    .credit_iface         (credit_iface),
    .retire_seq           (retire_seq),
    .idle                 (idle),
    .request_pop          (request_pop),
    .request_empty        (request_empty),
    .request_head         (request_head),
    .iv_pop               (iv_pop),
    .iv_empty             (iv_empty),
    .iv_head              (iv_head),
    .rf_read              (rf_read),
    .rf_read_addr         (rf_read_addr),
    .bucket_read_data     (bucket_read_data),
    .tagcnt_read_data     (tagcnt_read_data),
    .rf_write             (rf_write),
    .rf_write_addr        (rf_write_addr),
    .bucket_write_data    (bucket_write_data),
    .tagcnt_write_data    (tagcnt_write_data)
  );

  dpe_rf_64x64 u_bucket_rf (
    .clk             (clk),
    .scan_en         (scan_en),
    .read_enable     (rf_read),
    .read_addr       (rf_read_addr),
    .write_enable    (rf_write),
    .write_addr      (rf_write_addr),
    .write_data      (bucket_write_data),
    .bist_enable     (bist_enable[8]),
    .bist_read       (bist_rf_read[0]),
    .bist_read_addr  (bist_rf_read_addr),
    .bist_write      (bist_rf_write[0]),
    .bist_write_addr (bist_rf_write_addr),
    .bist_write_data (bist_rf_write_data),
    .read_data       (bucket_read_data)
  );

  dpe_rf_64x64 u_tagcnt_rf (
    .clk             (clk),
    .scan_en         (scan_en),
    .read_enable     (rf_read),
    .read_addr       (rf_read_addr),
    .write_enable    (rf_write),
    .write_addr      (rf_write_addr),
    .write_data      (tagcnt_write_data),
    .bist_enable     (bist_enable[9]),
    .bist_read       (bist_rf_read[1]),
    .bist_read_addr  (bist_rf_read_addr),
    .bist_write      (bist_rf_write[1]),
    .bist_write_addr (bist_rf_write_addr),
    .bist_write_data (bist_rf_write_data),
    .read_data       (tagcnt_read_data)
  );

  assign rdata_rf[0] = bucket_read_data;
  assign rdata_rf[1] = tagcnt_read_data;

  // Key loader
  logic [3:0]   bank_write;
  logic [5:0]   bank_write_addr;
  logic [255:0] bank_write_data;
  logic [3:0]   bank_write_grant;
  logic         hash_write;
  logic [5:0]   hash_write_addr;
  logic [255:0] hash_write_data;
  logic         hash_write_grant;

  dpe_keyload u_keyload (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .key_valid        (key_valid),
    .key_ready        (key_ready_held),
    .key_data         (key_data),
    .hold             (test_hold || sweep_busy || scrub_hold),
    .busy             (keyload_busy),
    .slot_invalidate  (slot_invalidate),
    .slot_commit      (slot_commit),
    .commit_valid     (commit_valid),
    .slot_index       (slot_index),
    .fence_request    (fence_request),
    .fence_done       (fence_done),
    .bank_write       (bank_write),
    .bank_write_addr  (bank_write_addr),
    .bank_write_data  (bank_write_data),
    .bank_write_grant (bank_write_grant),
    .hash_write       (hash_write),
    .hash_write_addr  (hash_write_addr),
    .hash_write_data  (hash_write_data),
    .hash_write_grant (hash_write_grant)
  );

  // Counter-block issue
  logic         ctr_ce;
  logic         ctr_we;
  logic [7:0]   ctr_addr;
  logic [127:0] ctr_wdata;
  logic [127:0] ctr_rdata;
  logic         len_ce;
  logic         len_we;
  logic [7:0]   len_addr;
  logic [63:0]  len_wdata;
  logic [63:0]  len_rdata;
  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_block;
  logic [5:0]   ks_slot;
  logic [1:0]   ks_consumed;
  logic         stage_pop;
  logic         stage_empty;
  logic [STAGE_BITS-1:0] stage_head;
  logic         counter_busy;
  logic         pause_issue;
  logic         break_active;
  logic [7:0]   break_active_stream;
  logic [3:0]   break_active_message;
  logic         break_setup;
  logic [7:0]   break_setup_stream;
  logic [3:0]   break_setup_message;
  logic         closer_done;
  logic         break_room;

  // Stop issue while the key loader waits for a bank, which only the one-pass pipeline needs
  assign pause_issue = (STAGES == 32) && (bank_write != '0);

  dpe_counter #(
    .REQUEST_BITS    (REQUEST_BITS),
    .STAGE_BITS      (STAGE_BITS),
    .KEYSTREAM_DEPTH (KEYSTREAM_DEPTH)
  ) u_counter (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .bist_clear           (bist_clear),
    .request_empty        (request_empty),
    .request_head         (request_head),
    .request_pop          (request_pop),
    .iv_empty             (iv_empty),
    .iv_head              (iv_head),
    .iv_pop               (iv_pop),
    .slot_generation_flat (slot_generation_flat),
    .if_epoch_flat        (if_epoch_flat),
    .ctr_ce               (ctr_ce),
    .ctr_we               (ctr_we),
    .ctr_addr             (ctr_addr),
    .ctr_wdata            (ctr_wdata),
    .ctr_rdata            (ctr_rdata),
    .len_ce               (len_ce),
    .len_we               (len_we),
    .len_addr             (len_addr),
    .len_wdata            (len_wdata),
    .len_rdata            (len_rdata),
    .ks_valid             (ks_valid),
    .ks_ready             (ks_ready),
    .ks_block             (ks_block),
    .ks_slot              (ks_slot),
    .ks_consumed          (ks_consumed),
    .pause_issue          (pause_issue),
    .stage_pop            (stage_pop),
    .stage_empty          (stage_empty),
    .stage_head           (stage_head),
    .break_active         (break_active),
    .break_active_stream  (break_active_stream),
    .break_active_message (break_active_message),
    .break_setup          (break_setup),
    .break_setup_stream   (break_setup_stream),
    .break_setup_message  (break_setup_message),
    .closer_done          (closer_done),
    .break_room           (break_room),
    .slot_commit          (slot_commit),
    .scrub_hold           (scrub_hold),
    .busy                 (counter_busy)
  );

  dpe_ram_256x128 u_ctr_mem (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (ctr_ce),
    .we          (ctr_we),
    .addr        (ctr_addr),
    .wdata       (ctr_wdata),
    .bist_enable (bist_enable[5]),
    .bist_ce     (bist_256x128_ce[0]),
    .bist_we     (bist_256x128_we[0]),
    .bist_addr   (bist_256x128_addr),
    .bist_wdata  (bist_256x128_wdata),
    .rdata       (ctr_rdata)
  );

  dpe_ram_256x64 u_len_mem (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (len_ce),
    .we          (len_we),
    .addr        (len_addr),
    .wdata       (len_wdata),
    .bist_enable (bist_enable[7]),
    .bist_ce     (bist_256x64_ce),
    .bist_we     (bist_256x64_we),
    .bist_addr   (bist_256x64_addr),
    .bist_wdata  (bist_256x64_wdata),
    .rdata       (len_rdata)
  );

  assign rdata_256x128[0] = ctr_rdata;
  assign rdata_256x64 = len_rdata;

  // Keystream pipeline and round-key banks
  logic         ks_out_valid;
  logic [127:0] ks_out_block;
  logic [3:0]   bank_read;
  logic [23:0]  bank_addr;
  logic [1023:0] bank_data;

  dpe_keystream #(
    .STAGES (STAGES)
  ) u_keystream (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (ks_valid),
    .in_ready  (ks_ready),
    .in_block  (ks_block),
    .in_slot   (ks_slot),
    .out_valid (ks_out_valid),
    .out_block (ks_out_block),
    .bank_read (bank_read),
    .bank_addr (bank_addr),
    .bank_data (bank_data)
  );

  // The key loader writes a bank in cycles where the pipeline does not read it
  assign bank_write_grant = bank_write & ~bank_read;

  logic [3:0] bank_ce;

  assign bank_ce = bank_read | bank_write_grant;

  dpe_ram_64x256 u_rk_bank0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (bank_ce[0]),
    .we          (bank_write_grant[0]),
    .addr        (bank_read[0] ? bank_addr[5:0] : bank_write_addr),
    .wdata       (bank_write_data),
    .bist_enable (bist_enable[0]),
    .bist_ce     (bist_64x256_ce[0]),
    .bist_we     (bist_64x256_we[0]),
    .bist_addr   (bist_64x256_addr),
    .bist_wdata  (bist_64x256_wdata),
    .rdata       (bank_data[255:0])
  );

  dpe_ram_64x256 u_rk_bank1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (bank_ce[1]),
    .we          (bank_write_grant[1]),
    .addr        (bank_read[1] ? bank_addr[11:6] : bank_write_addr),
    .wdata       (bank_write_data),
    .bist_enable (bist_enable[1]),
    .bist_ce     (bist_64x256_ce[1]),
    .bist_we     (bist_64x256_we[1]),
    .bist_addr   (bist_64x256_addr),
    .bist_wdata  (bist_64x256_wdata),
    .rdata       (bank_data[511:256])
  );

  dpe_ram_64x256 u_rk_bank2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (bank_ce[2]),
    .we          (bank_write_grant[2]),
    .addr        (bank_read[2] ? bank_addr[17:12] : bank_write_addr),
    .wdata       (bank_write_data),
    .bist_enable (bist_enable[2]),
    .bist_ce     (bist_64x256_ce[2]),
    .bist_we     (bist_64x256_we[2]),
    .bist_addr   (bist_64x256_addr),
    .bist_wdata  (bist_64x256_wdata),
    .rdata       (bank_data[767:512])
  );

  dpe_ram_64x256 u_rk_bank3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (bank_ce[3]),
    .we          (bank_write_grant[3]),
    .addr        (bank_read[3] ? bank_addr[23:18] : bank_write_addr),
    .wdata       (bank_write_data),
    .bist_enable (bist_enable[3]),
    .bist_ce     (bist_64x256_ce[3]),
    .bist_we     (bist_64x256_we[3]),
    .bist_addr   (bist_64x256_addr),
    .bist_wdata  (bist_64x256_wdata),
    .rdata       (bank_data[1023:768])
  );

  assign rdata_64x256[0] = bank_data[255:0];
  assign rdata_64x256[1] = bank_data[511:256];
  assign rdata_64x256[2] = bank_data[767:512];
  assign rdata_64x256[3] = bank_data[1023:768];

  // Staging, GHASH and the tag path
  logic         hk_read;
  logic [5:0]   hk_addr;
  logic [255:0] hk_rdata;
  logic         tag_ce;
  logic         tag_we;
  logic [7:0]   tag_addr;
  logic [127:0] tag_wdata;
  logic [127:0] tag_rdata;
  logic         cpl_room;
  logic         reserve;
  logic         retire_valid;
  logic [31:0]  retire_record;
  logic         retire_credit;
  logic         staging_busy;

  dpe_staging #(
    .STAGE_BITS      (STAGE_BITS),
    .KEYSTREAM_DEPTH (KEYSTREAM_DEPTH),
    .DIGIT_BITS      (DIGIT_BITS)
  ) u_staging (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .hold          (test_hold),
    .bist_clear    (bist_clear),
    .stage_empty   (stage_empty),
    .stage_head    (stage_head),
    .stage_pop     (stage_pop),
    .ks_out_valid  (ks_out_valid),
    .ks_out_block  (ks_out_block),
    .ks_consumed   (ks_consumed),
    .if_epoch_flat (if_epoch_flat),
    .hk_read       (hk_read),
    .hk_addr       (hk_addr),
    .hk_rdata      (hk_rdata),
    .tag_ce        (tag_ce),
    .tag_we        (tag_we),
    .tag_addr      (tag_addr),
    .tag_wdata     (tag_wdata),
    .tag_rdata     (tag_rdata),
    .pay_in_valid  (pay_in_valid),
    .pay_in_ready  (pay_in_ready_held),
    .pay_in_data   (pay_in_data),
    .pay_in_side   (pay_in_side),
    .pay_out_valid (pay_out_valid_held),
    .pay_out_ready (pay_out_ready),
    .pay_out_data  (pay_out_data),
    .pay_out_side  (pay_out_side),
    .cpl_room      (cpl_room),
    .reserve       (reserve),
    .retire_valid  (retire_valid),
    .retire_record (retire_record),
    .retire_credit (retire_credit),
    .break_active  (break_active),
    .break_active_stream (break_active_stream),
    .break_active_message (break_active_message),
    .break_setup   (break_setup),
    .break_setup_stream (break_setup_stream),
    .break_setup_message (break_setup_message),
    .closer_done   (closer_done),
    .break_room    (break_room),
    .busy          (staging_busy)
  );

  assign hash_write_grant = hash_write && !hk_read;

  dpe_ram_64x256 u_hk_mem (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (hk_read || hash_write_grant),
    .we          (hash_write_grant),
    .addr        (hk_read ? hk_addr : hash_write_addr),
    .wdata       (hash_write_data),
    .bist_enable (bist_enable[4]),
    .bist_ce     (bist_64x256_ce[4]),
    .bist_we     (bist_64x256_we[4]),
    .bist_addr   (bist_64x256_addr),
    .bist_wdata  (bist_64x256_wdata),
    .rdata       (hk_rdata)
  );

  dpe_ram_256x128 u_tag_mem (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (tag_ce),
    .we          (tag_we),
    .addr        (tag_addr),
    .wdata       (tag_wdata),
    .bist_enable (bist_enable[6]),
    .bist_ce     (bist_256x128_ce[1]),
    .bist_we     (bist_256x128_we[1]),
    .bist_addr   (bist_256x128_addr),
    .bist_wdata  (bist_256x128_wdata),
    .rdata       (tag_rdata)
  );

  assign rdata_64x256[4] = hk_rdata;
  assign rdata_256x128[1] = tag_rdata;

  // Completion and credit return
  dpe_completion u_completion (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .reserve       (reserve),
    .cpl_room      (cpl_room),
    .retire_valid  (retire_valid),
    .retire_record (retire_record),
    .retire_credit (retire_credit),
    .cpl_valid     (cpl_valid_held),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .credit_valid  (credit_valid),
    .credit_iface  (credit_iface),
    .retire_seq    (retire_seq)
  );

endmodule
