// ======================================================================
// tme.sv    Receive tag-match engine, top level
// ======================================================================

module tme
  import tme_pkg::*;
#(
  parameter int WILDCARD_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,
  input  logic         post_valid,
  input  logic [127:0] post_data,
  output logic         post_ready,
  output logic         dma_valid,
  output logic [127:0] dma_data,
  input  logic         dma_ready,
  output logic         cpl_valid,
  output logic [63:0]  cpl_data,
  input  logic         cpl_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int INDEX_BITS = $clog2(WILDCARD_ENTRIES);
  localparam int COUNT_BITS = $clog2(WILDCARD_ENTRIES + 1);

  // Chains are stitched after placement
  assign scan_out = 16'h0000;

  // ====================================================================
  // Resets, configuration and test
  // ====================================================================

  logic         rst;
  logic         ring_rst;
  logic         test_mode;
  logic         core_clear;
  logic         enable;
  logic [5:0]   hash_seed;
  logic [13:0]  status;

  logic         bist_request;
  logic         bist_done;
  logic [119:0] bist_status;
  logic         fence;
  logic         bist_sel;
  logic [11:0]  bist_fail;

  logic         seq64_ce;
  logic         seq64_we;
  logic [5:0]   seq64_addr;
  logic         seq64_wdata;
  logic         seq64_check;
  logic         seq64_expect;
  logic         seq128_ce;
  logic         seq128_we;
  logic [6:0]   seq128_addr;
  logic         seq128_wdata;
  logic         seq128_check;
  logic         seq128_expect;
  logic         seq256_ce;
  logic         seq256_we;
  logic [7:0]   seq256_addr;
  logic         seq256_wdata;
  logic         seq256_check;
  logic         seq256_expect;

  tme_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  tme_reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  assign core_clear = rst || fence;

  tme_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .hash_seed      (hash_seed),
    .status         (status)
  );

  tme_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .bist_request (bist_request),
    .bist_done    (bist_done),
    .bist_status  (bist_status)
  );

  tme_mbist u_mbist (
    .clk           (clk),
    .rst           (rst),
    .request       (bist_request),
    .fence         (fence),
    .bist_sel      (bist_sel),
    .seq64_ce      (seq64_ce),
    .seq64_we      (seq64_we),
    .seq64_addr    (seq64_addr),
    .seq64_wdata   (seq64_wdata),
    .seq64_check   (seq64_check),
    .seq64_expect  (seq64_expect),
    .seq128_ce     (seq128_ce),
    .seq128_we     (seq128_we),
    .seq128_addr   (seq128_addr),
    .seq128_wdata  (seq128_wdata),
    .seq128_check  (seq128_check),
    .seq128_expect (seq128_expect),
    .seq256_ce     (seq256_ce),
    .seq256_we     (seq256_we),
    .seq256_addr   (seq256_addr),
    .seq256_wdata  (seq256_wdata),
    .seq256_check  (seq256_check),
    .seq256_expect (seq256_expect),
    .fail          (bist_fail),
    .done          (bist_done),
    .status        (bist_status)
  );

  // ====================================================================
  // Unit interconnect
  // ====================================================================

  // Ingress and stage registers
  logic                            post_request;
  logic                            post_search;
  logic                            post_grant;
  logic                            issue_valid;
  logic                            issue_first;
  logic [127:0]                    issue_desc;
  logic                            s1_valid;
  logic                            s1_first;
  logic [127:0]                    s1_desc;
  logic                            s2_valid;
  logic                            s2_first;
  logic [127:0]                    s2_desc;

  // Bucket store
  logic                            bucket_ce;
  logic                            bucket_we;
  logic [5:0]                      bucket_addr;
  logic [255:0]                    bucket_wdata_low;
  logic [255:0]                    bucket_wdata_high;
  logic [255:0]                    bucket_rdata_low;
  logic [255:0]                    bucket_rdata_high;
  logic                            post_bucket_ce;
  logic                            post_bucket_we;
  logic [5:0]                      post_bucket_addr;
  logic [255:0]                    post_bucket_wdata_low;
  logic [255:0]                    post_bucket_wdata_high;
  logic                            clearing;

  // Wildcard list
  key_t                            issue_key;
  logic [WILDCARD_ENTRIES-1:0]     list_match;
  logic [5:0]                      search_bin;
  receive_t [WILDCARD_ENTRIES-1:0] list_entry;
  logic [COUNT_BITS-1:0]           list_count;
  logic                            list_remove;
  logic [INDEX_BITS-1:0]           list_remove_index;

  // Templates
  logic [6:0]                      free_handle;
  logic                            free_any;
  logic [7:0]                      free_count;
  logic [6:0]                      bind_handle;
  logic                            bind_handle_ok;
  logic                            template_write;
  template_low_t                   template_low;
  template_high_t                  template_high;
  logic                            release_valid;
  logic [6:0]                      release_handle;
  logic [3:0]                      check_cause;
  logic [7:0]                      check_last;
  logic [39:0]                     later_base;
  logic [10:0]                     later_size;
  logic                            template_low_ce;
  logic                            template_low_we;
  logic [6:0]                      template_low_addr;
  logic [63:0]                     template_low_wdata;
  logic [63:0]                     template_low_rdata;
  logic                            template_high_ce;
  logic                            template_high_we;
  logic [6:0]                      template_high_addr;
  logic [63:0]                     template_high_wdata;
  logic [63:0]                     template_high_rdata;

  // Counters
  logic [3:0]                      counter_ce;
  logic [3:0]                      counter_we;
  logic [3:0][7:0]                 counter_addr;
  logic [3:0][127:0]               counter_wdata;
  logic [3:0][127:0]               counter_rdata;

  // Stage 2 results
  logic                            later_entry_valid;
  queue_entry_t                    later_entry;
  logic                            later_go;
  logic [2:0]                      bind_entry_valid;
  queue_entry_t [2:0]              bind_entry;
  logic                            bind_go;
  logic [39:0]                     bind_base;
  logic [10:0]                     bind_size;
  logic [6:0]                      bind_s2_handle;
  logic                            post_entry_valid;
  queue_entry_t                    post_entry;

  // Arrival and completion
  logic [3:0]                      queue_count;
  logic [3:0]                      arrival_ce;
  logic [3:0]                      arrival_we;
  logic [6:0]                      arrival_addr;
  logic [3:0][63:0]                arrival_wdata;
  logic [3:0][63:0]                arrival_rdata;
  logic                            pointer_read_valid;
  logic [6:0]                      pointer_read_handle;
  logic                            update_valid;
  logic [1:0]                      update_op;
  logic [63:0]                     update_word;
  logic [255:0]                    arrived_map;

  // Egress
  logic                            dma_skip;
  logic                            dma_enqueue;
  logic [127:0]                    dma_word;
  logic                            dma_sent;
  logic                            event_enqueue;
  logic [63:0]                     event_word;
  logic [3:0]                      event_count;

  assign status = {core_clear || clearing, 5'(list_count), free_count};

  // ====================================================================
  // Units
  // ====================================================================

  tme_ingress u_ingress (
    .clk          (clk),
    .core_clear   (core_clear),
    .enable       (enable),
    .clearing     (clearing),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .post_request (post_request),
    .post_search  (post_search),
    .post_grant   (post_grant),
    .queue_count  (queue_count),
    .dma_sent     (dma_sent),
    .dma_skip     (dma_skip),
    .issue_valid  (issue_valid),
    .issue_first  (issue_first),
    .issue_desc   (issue_desc),
    .s1_valid     (s1_valid),
    .s1_first     (s1_first),
    .s1_desc      (s1_desc),
    .s2_valid     (s2_valid),
    .s2_first     (s2_first),
    .s2_desc      (s2_desc)
  );

  tme_post #(
    .WILDCARD_ENTRIES (WILDCARD_ENTRIES)
  ) u_post (
    .clk               (clk),
    .core_clear        (core_clear),
    .enable            (enable),
    .clearing          (clearing),
    .hash_seed         (hash_seed),
    .post_valid        (post_valid),
    .post_data         (post_data),
    .post_ready        (post_ready),
    .post_request      (post_request),
    .post_search       (post_search),
    .post_grant        (post_grant),
    .bucket_ce         (post_bucket_ce),
    .bucket_we         (post_bucket_we),
    .bucket_addr       (post_bucket_addr),
    .bucket_wdata_low  (post_bucket_wdata_low),
    .bucket_wdata_high (post_bucket_wdata_high),
    .bucket_rdata_low  (bucket_rdata_low),
    .bucket_rdata_high (bucket_rdata_high),
    .issue_key         (issue_key),
    .list_match        (list_match),
    .search_bin        (search_bin),
    .list_entry        (list_entry),
    .list_count        (list_count),
    .bind_remove       (list_remove),
    .bind_remove_index (list_remove_index),
    .entry_valid       (post_entry_valid),
    .entry             (post_entry)
  );

  tme_bind #(
    .WILDCARD_ENTRIES (WILDCARD_ENTRIES)
  ) u_bind (
    .clk               (clk),
    .core_clear        (core_clear),
    .issue_valid       (issue_valid),
    .issue_first       (issue_first),
    .issue_desc        (issue_desc),
    .free_handle       (free_handle),
    .free_any          (free_any),
    .s1_valid          (s1_valid),
    .s1_first          (s1_first),
    .s1_desc           (s1_desc),
    .issue_key         (issue_key),
    .list_match        (list_match),
    .issue_bin         (search_bin),
    .list_entry        (list_entry),
    .list_remove       (list_remove),
    .list_remove_index (list_remove_index),
    .post_ce           (post_bucket_ce),
    .post_we           (post_bucket_we),
    .post_addr         (post_bucket_addr),
    .post_wdata_low    (post_bucket_wdata_low),
    .post_wdata_high   (post_bucket_wdata_high),
    .bucket_ce         (bucket_ce),
    .bucket_we         (bucket_we),
    .bucket_addr       (bucket_addr),
    .bucket_wdata_low  (bucket_wdata_low),
    .bucket_wdata_high (bucket_wdata_high),
    .bucket_rdata_low  (bucket_rdata_low),
    .bucket_rdata_high (bucket_rdata_high),
    .clearing          (clearing),
    .bind_handle       (bind_handle),
    .bind_handle_ok    (bind_handle_ok),
    .template_write    (template_write),
    .template_low      (template_low),
    .template_high     (template_high),
    .entry_valid       (bind_entry_valid),
    .entry             (bind_entry),
    .dma_go            (bind_go),
    .s2_base           (bind_base),
    .s2_size           (bind_size),
    .s2_handle         (bind_s2_handle)
  );

  tme_template u_template (
    .clk            (clk),
    .core_clear     (core_clear),
    .issue_valid    (issue_valid),
    .issue_first    (issue_first),
    .issue_desc     (issue_desc),
    .s1_valid       (s1_valid),
    .s1_first       (s1_first),
    .s1_desc        (s1_desc),
    .free_handle    (free_handle),
    .free_any       (free_any),
    .free_count     (free_count),
    .bind_write     (template_write),
    .bind_handle    (bind_handle),
    .bind_low       (template_low),
    .bind_high      (template_high),
    .release_valid  (release_valid),
    .release_handle (release_handle),
    .low_ce         (template_low_ce),
    .low_we         (template_low_we),
    .low_addr       (template_low_addr),
    .low_wdata      (template_low_wdata),
    .low_rdata      (template_low_rdata),
    .high_ce        (template_high_ce),
    .high_we        (template_high_we),
    .high_addr      (template_high_addr),
    .high_wdata     (template_high_wdata),
    .high_rdata     (template_high_rdata),
    .check_cause    (check_cause),
    .check_last     (check_last),
    .s2_base        (later_base),
    .s2_size        (later_size)
  );

  tme_counter u_counter (
    .clk            (clk),
    .core_clear     (core_clear),
    .issue_valid    (issue_valid),
    .issue_first    (issue_first),
    .issue_desc     (issue_desc),
    .free_handle    (free_handle),
    .free_any       (free_any),
    .s1_valid       (s1_valid),
    .s1_first       (s1_first),
    .s1_desc        (s1_desc),
    .bind_handle    (bind_handle),
    .bind_handle_ok (bind_handle_ok),
    .check_cause    (check_cause),
    .check_last     (check_last),
    .bank_ce        (counter_ce),
    .bank_we        (counter_we),
    .bank_addr      (counter_addr),
    .bank_wdata     (counter_wdata),
    .bank_rdata     (counter_rdata),
    .entry_valid    (later_entry_valid),
    .entry          (later_entry),
    .dma_go         (later_go)
  );

  tme_address u_address (
    .clk         (clk),
    .core_clear  (core_clear),
    .s2_valid    (s2_valid),
    .s2_first    (s2_first),
    .s2_desc     (s2_desc),
    .later_go    (later_go),
    .later_base  (later_base),
    .later_size  (later_size),
    .bind_go     (bind_go),
    .bind_base   (bind_base),
    .bind_size   (bind_size),
    .bind_handle (bind_s2_handle),
    .dma_skip    (dma_skip),
    .dma_enqueue (dma_enqueue),
    .dma_word    (dma_word)
  );

  tme_arrival u_map_cache (
    .clk                  (clk),
    .core_clear           (core_clear),
    .post_entry_valid     (post_entry_valid),
    .post_entry           (post_entry),
    .bind_entry_valid     (bind_entry_valid),
    .bind_entry           (bind_entry),
    .fragment_entry_valid (later_entry_valid),
    .fragment_entry       (later_entry),
    .queue_count          (queue_count),
    .event_count          (event_count),
    .event_waiting        (event_enqueue),
    .bank_ce              (arrival_ce),
    .bank_we              (arrival_we),
    .bank_addr            (arrival_addr),
    .bank_wdata           (arrival_wdata),
    .bank_rdata           (arrival_rdata),
    .read_valid           (pointer_read_valid),
    .read_handle          (pointer_read_handle),
    .update_valid         (update_valid),
    .update_op            (update_op),
    .update_word          (update_word),
    .arrived_map          (arrived_map),
    .release_valid        (release_valid)
  );

  tme_complete u_complete (
    .clk            (clk),
    .core_clear     (core_clear),
    .scan_en        (scan_en),
    .read_valid     (pointer_read_valid),
    .read_handle    (pointer_read_handle),
    .update_valid   (update_valid),
    .update_op      (update_op),
    .update_word    (update_word),
    .arrived_map    (arrived_map),
    .release_valid  (release_valid),
    .release_handle (release_handle),
    .event_valid    (event_enqueue),
    .event_data     (event_word)
  );

  tme_egress u_egress (
    .clk           (clk),
    .core_clear    (core_clear),
    .dma_enqueue   (dma_enqueue),
    .dma_word      (dma_word),
    .dma_valid     (dma_valid),
    .dma_data      (dma_data),
    .dma_ready     (dma_ready),
    .dma_sent      (dma_sent),
    .event_enqueue (event_enqueue),
    .event_word    (event_word),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .cpl_ready     (cpl_ready),
    .event_count   (event_count)
  );

  // ====================================================================
  // Macros
  // ====================================================================

  tme_sram_64x256 u_bucket0 (
    .clk         (clk),
    .ce          (bucket_ce),
    .we          (bucket_we),
    .addr        (bucket_addr),
    .wdata       (bucket_wdata_low),
    .rdata       (bucket_rdata_low),
    .bist_sel    (bist_sel),
    .bist_ce     (seq64_ce),
    .bist_we     (seq64_we),
    .bist_addr   (seq64_addr),
    .bist_wdata  (seq64_wdata),
    .bist_check  (seq64_check),
    .bist_expect (seq64_expect),
    .bist_fail   (bist_fail[0])
  );

  tme_sram_64x256 u_bucket1 (
    .clk         (clk),
    .ce          (bucket_ce),
    .we          (bucket_we),
    .addr        (bucket_addr),
    .wdata       (bucket_wdata_high),
    .rdata       (bucket_rdata_high),
    .bist_sel    (bist_sel),
    .bist_ce     (seq64_ce),
    .bist_we     (seq64_we),
    .bist_addr   (seq64_addr),
    .bist_wdata  (seq64_wdata),
    .bist_check  (seq64_check),
    .bist_expect (seq64_expect),
    .bist_fail   (bist_fail[1])
  );

  tme_sram_128x64 u_template0 (
    .clk         (clk),
    .ce          (template_low_ce),
    .we          (template_low_we),
    .addr        (template_low_addr),
    .wdata       (template_low_wdata),
    .rdata       (template_low_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (seq128_ce),
    .bist_we     (seq128_we),
    .bist_addr   (seq128_addr),
    .bist_wdata  (seq128_wdata),
    .bist_check  (seq128_check),
    .bist_expect (seq128_expect),
    .bist_fail   (bist_fail[2])
  );

  tme_sram_128x64 u_template1 (
    .clk         (clk),
    .ce          (template_high_ce),
    .we          (template_high_we),
    .addr        (template_high_addr),
    .wdata       (template_high_wdata),
    .rdata       (template_high_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (seq128_ce),
    .bist_we     (seq128_we),
    .bist_addr   (seq128_addr),
    .bist_wdata  (seq128_wdata),
    .bist_check  (seq128_check),
    .bist_expect (seq128_expect),
    .bist_fail   (bist_fail[3])
  );

  tme_sram_128x64 u_arrival0 (
    .clk         (clk),
    .ce          (arrival_ce[0]),
    .we          (arrival_we[0]),
    .addr        (arrival_addr),
    .wdata       (arrival_wdata[0]),
    .rdata       (arrival_rdata[0]),
    .bist_sel    (bist_sel),
    .bist_ce     (seq128_ce),
    .bist_we     (seq128_we),
    .bist_addr   (seq128_addr),
    .bist_wdata  (seq128_wdata),
    .bist_check  (seq128_check),
    .bist_expect (seq128_expect),
    .bist_fail   (bist_fail[4])
  );

  tme_sram_128x64 u_arrival1 (
    .clk         (clk),
    .ce          (arrival_ce[1]),
    .we          (arrival_we[1]),
    .addr        (arrival_addr),
    .wdata       (arrival_wdata[1]),
    .rdata       (arrival_rdata[1]),
    .bist_sel    (bist_sel),
    .bist_ce     (seq128_ce),
    .bist_we     (seq128_we),
    .bist_addr   (seq128_addr),
    .bist_wdata  (seq128_wdata),
    .bist_check  (seq128_check),
    .bist_expect (seq128_expect),
    .bist_fail   (bist_fail[5])
  );

  tme_sram_128x64 u_arrival2 (
    .clk         (clk),
    .ce          (arrival_ce[2]),
    .we          (arrival_we[2]),
    .addr        (arrival_addr),
    .wdata       (arrival_wdata[2]),
    .rdata       (arrival_rdata[2]),
    .bist_sel    (bist_sel),
    .bist_ce     (seq128_ce),
    .bist_we     (seq128_we),
    .bist_addr   (seq128_addr),
    .bist_wdata  (seq128_wdata),
    .bist_check  (seq128_check),
    .bist_expect (seq128_expect),
    .bist_fail   (bist_fail[6])
  );

  tme_sram_128x64 u_arrival3 (
    .clk         (clk),
    .ce          (arrival_ce[3]),
    .we          (arrival_we[3]),
    .addr        (arrival_addr),
    .wdata       (arrival_wdata[3]),
    .rdata       (arrival_rdata[3]),
    .bist_sel    (bist_sel),
    .bist_ce     (seq128_ce),
    .bist_we     (seq128_we),
    .bist_addr   (seq128_addr),
    .bist_wdata  (seq128_wdata),
    .bist_check  (seq128_check),
    .bist_expect (seq128_expect),
    .bist_fail   (bist_fail[7])
  );

  tme_sram_256x128 u_counter0 (
    .clk         (clk),
    .ce          (counter_ce[0]),
    .we          (counter_we[0]),
    .addr        (counter_addr[0]),
    .wdata       (counter_wdata[0]),
    .rdata       (counter_rdata[0]),
    .bist_sel    (bist_sel),
    .bist_ce     (seq256_ce),
    .bist_we     (seq256_we),
    .bist_addr   (seq256_addr),
    .bist_wdata  (seq256_wdata),
    .bist_check  (seq256_check),
    .bist_expect (seq256_expect),
    .bist_fail   (bist_fail[8])
  );

  tme_sram_256x128 u_counter1 (
    .clk         (clk),
    .ce          (counter_ce[1]),
    .we          (counter_we[1]),
    .addr        (counter_addr[1]),
    .wdata       (counter_wdata[1]),
    .rdata       (counter_rdata[1]),
    .bist_sel    (bist_sel),
    .bist_ce     (seq256_ce),
    .bist_we     (seq256_we),
    .bist_addr   (seq256_addr),
    .bist_wdata  (seq256_wdata),
    .bist_check  (seq256_check),
    .bist_expect (seq256_expect),
    .bist_fail   (bist_fail[9])
  );

  tme_sram_256x128 u_counter2 (
    .clk         (clk),
    .ce          (counter_ce[2]),
    .we          (counter_we[2]),
    .addr        (counter_addr[2]),
    .wdata       (counter_wdata[2]),
    .rdata       (counter_rdata[2]),
    .bist_sel    (bist_sel),
    .bist_ce     (seq256_ce),
    .bist_we     (seq256_we),
    .bist_addr   (seq256_addr),
    .bist_wdata  (seq256_wdata),
    .bist_check  (seq256_check),
    .bist_expect (seq256_expect),
    .bist_fail   (bist_fail[10])
  );

  tme_sram_256x128 u_counter3 (
    .clk         (clk),
    .ce          (counter_ce[3]),
    .we          (counter_we[3]),
    .addr        (counter_addr[3]),
    .wdata       (counter_wdata[3]),
    .rdata       (counter_rdata[3]),
    .bist_sel    (bist_sel),
    .bist_ce     (seq256_ce),
    .bist_we     (seq256_we),
    .bist_addr   (seq256_addr),
    .bist_wdata  (seq256_wdata),
    .bist_check  (seq256_check),
    .bist_expect (seq256_expect),
    .bist_fail   (bist_fail[11])
  );

endmodule
