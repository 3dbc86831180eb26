// Record banks

module kpse_record_mem (
  input  logic        clk,
  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write0;
  logic        write1;
  logic        read0;
  logic        read1;
  logic [31:0] rd_out0;
  logic [31:0] rd_out1;
  logic        rd_bank_q;

  // Decode the bank fields
  assign write0 = wr_en & ~wr_bank;
  assign write1 = wr_en & wr_bank;
  assign read0 = rd_en & ~rd_bank;
  assign read1 = rd_en & rd_bank;

  fakeram7_256x32 u_bank0 (
    .rd_out (rd_out0),
    .addr_in(write0 ? wr_addr : rd_addr),
    .we_in  (write0),
    .wd_in  (wr_data),
    .clk    (clk),
    .ce_in  (write0 | read0)
  );

  fakeram7_256x32 u_bank1 (
    .rd_out (rd_out1),
    .addr_in(write1 ? wr_addr : rd_addr),
    .we_in  (write1),
    .wd_in  (wr_data),
    .clk    (clk),
    .ce_in  (write1 | read1)
  );

  // Read bank select, without reset: it only steers data that the read a
  // cycle earlier qualifies
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_bank_q <= rd_bank;
    end
  end

  assign rd_data = rd_bank_q ? rd_out1 : rd_out0;

  // One port a bank a cycle. The enables are unknown until the reset from
  // the synchronizer has reached the units, so the check waits for them.
  bank_conflict : assert property (@(posedge clk)
    !$isunknown({wr_en, rd_en}) |-> !(wr_en && rd_en && (wr_bank == rd_bank)));

endmodule
