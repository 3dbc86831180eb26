// Kolkwitzia-PSE parent level

module kpse_parent (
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

  // inputs of the block, one parent register each
  logic         rst_n_q;
  logic         src_tvalid_q;
  logic [79:0]  src_tdata_q;
  logic [7:0]   src_tuser_q;
  logic         src_tlast_q;
  logic         req_ready_q;
  logic         res_valid_q;
  logic         res_last_q;
  logic [191:0] res_data_q;
  logic         tree_tready_q;
  logic         scan_en_q;
  logic [7:0]   scan_in_q;
  logic         reg_rst_n_q;
  logic         reg_req_q;
  logic         reg_write_q;
  logic [5:0]   reg_addr_q;
  logic [15:0]  reg_wdata_q;
  logic         reg_scan_in_q;

  always_ff @(posedge clk) begin
    rst_n_q       <= rst_n;
    src_tvalid_q  <= src_tvalid;
    src_tdata_q   <= src_tdata;
    src_tuser_q   <= src_tuser;
    src_tlast_q   <= src_tlast;
    req_ready_q   <= req_ready;
    res_valid_q   <= res_valid;
    res_last_q    <= res_last;
    res_data_q    <= res_data;
    tree_tready_q <= tree_tready;
    scan_en_q     <= scan_en;
    scan_in_q     <= scan_in[7:0];
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_n_q   <= reg_rst_n;
    reg_req_q     <= reg_req;
    reg_write_q   <= reg_write;
    reg_addr_q    <= reg_addr;
    reg_wdata_q   <= reg_wdata;
    reg_scan_in_q <= scan_in[8];
  end

  // clock pins of the block
  // Drive each clock pin of the block from a strong buffer of its own, so
  // that the pin sees a sharp edge, as the block's clock ports do when the
  // block is timed alone. The parent registers stay on the port's net.
  logic         block_clk;
  logic         block_reg_clk;

  BUFx24_ASAP7_75t_L u_block_clk (.A(clk), .Y(block_clk));
  BUFx24_ASAP7_75t_L u_block_reg_clk (.A(reg_clk), .Y(block_reg_clk));

  // outputs of the block
  logic         src_tready_d;
  logic         req_valid_d;
  logic [31:0]  req_data_d;
  logic         res_ready_d;
  logic         tree_tvalid_d;
  logic [63:0]  tree_tdata_d;
  logic         tree_tlast_d;
  logic         reg_ack_d;
  logic [15:0]  reg_rdata_d;
  logic [8:0]   scan_out_d;

  kpse u_kpse (
    .clk         (block_clk),
    .rst_n       (rst_n_q),
    .src_tvalid  (src_tvalid_q),
    .src_tready  (src_tready_d),
    .src_tdata   (src_tdata_q),
    .src_tuser   (src_tuser_q),
    .src_tlast   (src_tlast_q),
    .req_valid   (req_valid_d),
    .req_ready   (req_ready_q),
    .req_data    (req_data_d),
    .res_valid   (res_valid_q),
    .res_ready   (res_ready_d),
    .res_last    (res_last_q),
    .res_data    (res_data_q),
    .tree_tvalid (tree_tvalid_d),
    .tree_tready (tree_tready_q),
    .tree_tdata  (tree_tdata_d),
    .tree_tlast  (tree_tlast_d),
    .reg_clk     (block_reg_clk),
    .reg_rst_n   (reg_rst_n_q),
    .reg_req     (reg_req_q),
    .reg_ack     (reg_ack_d),
    .reg_write   (reg_write_q),
    .reg_addr    (reg_addr_q),
    .reg_wdata   (reg_wdata_q),
    .reg_rdata   (reg_rdata_d),
    .scan_en     (scan_en_q),
    .scan_in     ({reg_scan_in_q, scan_in_q}),
    .scan_out    (scan_out_d)
  );

  // outputs, captured on the clock of their port
  always_ff @(posedge clk) begin
    src_tready    <= src_tready_d;
    req_valid     <= req_valid_d;
    req_data      <= req_data_d;
    res_ready     <= res_ready_d;
    tree_tvalid   <= tree_tvalid_d;
    tree_tdata    <= tree_tdata_d;
    tree_tlast    <= tree_tlast_d;
    scan_out[7:0] <= scan_out_d[7:0];
  end

  always_ff @(posedge reg_clk) begin
    reg_ack      <= reg_ack_d;
    reg_rdata    <= reg_rdata_d;
    scan_out[8]  <= scan_out_d[8];
  end

endmodule
