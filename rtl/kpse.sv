// Kolkwitzia-PSE top

module kpse
  import kpse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [79:0]  src_tdata,
  input  logic [7:0]   src_tuser,
  input  logic         src_tlast,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [31:0]  req_data,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic         res_last,
  input  logic [191:0] res_data,

  output logic         tree_tvalid,
  input  logic         tree_tready,
  output logic [63:0]  tree_tdata,
  output logic         tree_tlast,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic rst;
  logic reg_rst;

  image_t image;
  logic   image_valid;
  logic   error_seen;
  logic [15:0] ctu_count;

  logic        stats_wr_en;
  logic        stats_wr_bank;
  logic [7:0]  stats_wr_addr;
  logic [127:0] stats_wr_data;
  logic        stats_rd_en;
  logic        stats_rd_bank;
  logic [7:0]  stats_rd_addr;
  logic [127:0] stats_rd_data;

  ctu_t ctu;
  logic ctu_valid;
  logic ctu_ready;
  logic stats_release;
  logic stats_release_bank;

  logic        queue_rd_en;
  logic [6:0]  queue_rd_addr;
  logic [63:0] queue_rd_data;
  logic        queue_wr_en;
  logic [6:0]  queue_wr_addr;
  logic [63:0] queue_wr_data;

  event_t   search_event;
  logic     search_event_valid;
  logic     search_event_ready;
  abandon_t abandon;
  logic     abandon_valid;

  logic        lambda_wr;
  logic        lambda_parity;
  logic [15:0] lambda_value;

  logic        res_last_taken;
  logic        satd_valid;
  logic        satd_ready;
  logic [23:0] satd_value;
  logic [15:0] satd_rate;

  logic        cost_valid;
  logic        cost_ready;
  logic [23:0] cost_value;

  logic        record_wr_en;
  logic        record_wr_bank;
  logic [7:0]  record_wr_addr;
  logic [31:0] record_wr_data;
  logic        record_rd_en;
  logic        record_rd_bank;
  logic [7:0]  record_rd_addr;
  logic [31:0] record_rd_data;

  logic        done_valid;
  logic        done_ready;
  logic        done_parity;
  logic [8:0]  done_count;
  logic        done_error;
  logic [3:0]  done_valid_w;
  logic [3:0]  done_valid_h;
  logic [15:0] done_number;

  logic        tree_done;
  logic        tree_done_parity;

  // resets
  kpse_reset_sync u_rst_sync (
    .clk     (clk),
    .rst_n_in(rst_n),
    .rst     (rst)
  );

  kpse_reset_sync u_reg_rst_sync (
    .clk     (reg_clk),
    .rst_n_in(reg_rst_n),
    .rst     (reg_rst)
  );

  // register port and crossing
  kpse_regs u_regs (
    .reg_clk     (reg_clk),
    .reg_rst     (reg_rst),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst         (rst),
    .image       (image),
    .image_valid (image_valid),
    .ctu_count   (ctu_count),
    .error_seen  (error_seen)
  );

  // analysis
  kpse_analysis u_analysis (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .src_tvalid        (src_tvalid),
    .src_tready        (src_tready),
    .src_tdata         (src_tdata),
    .src_tuser         (src_tuser),
    .src_tlast         (src_tlast),
    .image             (image),
    .image_valid       (image_valid),
    .stats_wr_en       (stats_wr_en),
    .stats_wr_bank     (stats_wr_bank),
    .stats_wr_addr     (stats_wr_addr),
    .stats_wr_data     (stats_wr_data),
    .ctu               (ctu),
    .ctu_valid         (ctu_valid),
    .ctu_ready         (ctu_ready),
    .stats_release     (stats_release),
    .stats_release_bank(stats_release_bank),
    .error_seen        (error_seen)
  );

  kpse_stats_mem u_stats_mem (
    .clk    (clk),
    .wr_en  (stats_wr_en),
    .wr_bank(stats_wr_bank),
    .wr_addr(stats_wr_addr),
    .wr_data(stats_wr_data),
    .rd_en  (stats_rd_en),
    .rd_bank(stats_rd_bank),
    .rd_addr(stats_rd_addr),
    .rd_data(stats_rd_data)
  );

  // search
  kpse_sched u_sched (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .ctu               (ctu),
    .ctu_valid         (ctu_valid),
    .ctu_ready         (ctu_ready),
    .stats_release     (stats_release),
    .stats_release_bank(stats_release_bank),
    .stats_rd_en       (stats_rd_en),
    .stats_rd_bank     (stats_rd_bank),
    .stats_rd_addr     (stats_rd_addr),
    .stats_rd_data     (stats_rd_data),
    .queue_rd_en       (queue_rd_en),
    .queue_rd_addr     (queue_rd_addr),
    .queue_rd_data     (queue_rd_data),
    .queue_wr_en       (queue_wr_en),
    .queue_wr_addr     (queue_wr_addr),
    .queue_wr_data     (queue_wr_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .res_last_taken    (res_last_taken),
    .event_data        (search_event),
    .event_valid       (search_event_valid),
    .event_ready       (search_event_ready),
    .abandon           (abandon),
    .abandon_valid     (abandon_valid),
    .lambda_wr         (lambda_wr),
    .lambda_parity     (lambda_parity),
    .lambda_value      (lambda_value),
    .tree_done         (tree_done),
    .tree_done_parity  (tree_done_parity)
  );

  kpse_queue_mem u_queue_mem (
    .clk    (clk),
    .rd_en  (queue_rd_en),
    .rd_addr(queue_rd_addr),
    .rd_data(queue_rd_data),
    .wr_en  (queue_wr_en),
    .wr_addr(queue_wr_addr),
    .wr_data(queue_wr_data)
  );

  // pricing
  kpse_satd u_satd (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_last_taken(res_last_taken),
    .satd_valid    (satd_valid),
    .satd_ready    (satd_ready),
    .satd_value    (satd_value),
    .satd_rate     (satd_rate)
  );

  kpse_cost u_cost (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_fire     (req_valid & req_ready),
    .req_parity   (req_data[14]),
    .lambda_wr    (lambda_wr),
    .lambda_parity(lambda_parity),
    .lambda_value (lambda_value),
    .satd_valid   (satd_valid),
    .satd_ready   (satd_ready),
    .satd_value   (satd_value),
    .satd_rate    (satd_rate),
    .cost_valid   (cost_valid),
    .cost_ready   (cost_ready),
    .cost_value   (cost_value)
  );

  // decision and records
  kpse_decide u_decide (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .event_data    (search_event),
    .event_valid   (search_event_valid),
    .event_ready   (search_event_ready),
    .cost_valid    (cost_valid),
    .cost_ready    (cost_ready),
    .cost_value    (cost_value),
    .abandon       (abandon),
    .abandon_valid (abandon_valid),
    .record_wr_en  (record_wr_en),
    .record_wr_bank(record_wr_bank),
    .record_wr_addr(record_wr_addr),
    .record_wr_data(record_wr_data),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_parity   (done_parity),
    .done_count    (done_count),
    .done_error    (done_error),
    .done_valid_w  (done_valid_w),
    .done_valid_h  (done_valid_h),
    .done_number   (done_number)
  );

  kpse_record_mem u_record_mem (
    .clk    (clk),
    .wr_en  (record_wr_en),
    .wr_bank(record_wr_bank),
    .wr_addr(record_wr_addr),
    .wr_data(record_wr_data),
    .rd_en  (record_rd_en),
    .rd_bank(record_rd_bank),
    .rd_addr(record_rd_addr),
    .rd_data(record_rd_data)
  );

  // tree stream
  kpse_drain u_drain (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_parity     (done_parity),
    .done_count      (done_count),
    .done_error      (done_error),
    .done_valid_w    (done_valid_w),
    .done_valid_h    (done_valid_h),
    .done_number     (done_number),
    .record_rd_en    (record_rd_en),
    .record_rd_bank  (record_rd_bank),
    .record_rd_addr  (record_rd_addr),
    .record_rd_data  (record_rd_data),
    .tree_tvalid     (tree_tvalid),
    .tree_tready     (tree_tready),
    .tree_tdata      (tree_tdata),
    .tree_tlast      (tree_tlast),
    .tree_done       (tree_done),
    .tree_done_parity(tree_done_parity),
    .ctu_count       (ctu_count)
  );

  // scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
