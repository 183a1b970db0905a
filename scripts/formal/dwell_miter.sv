// ---------------------------------------------------------------------
// dwell_miter.sv
// Dwell memory against a mutated copy, from reset
// ---------------------------------------------------------------------

// The rest of the top reads seq_data only with seq_valid (the sequencer's
// entry buffer) and reg_rdata only where reg_done ends a read (the APB
// completion, whose exec_write is reg_write), so those two are compared
// there and the other outputs in every cycle.
module dwell_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active_bank,
  input  logic        seq_req,
  input  logic        seq_bank,
  input  logic [7:0]  seq_addr,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic        reg_bank,
  input  logic [7:0]  reg_addr,
  input  logic        reg_high,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_strb,
  input  logic [63:0] oracle_0,
  input  logic [63:0] oracle_1
);

  logic        gold_seq_valid;
  logic [59:0] gold_seq_data;
  logic        gold_reg_done;
  logic        gold_reg_err;
  logic [31:0] gold_reg_rdata;
  logic        mutant_seq_valid;
  logic [59:0] mutant_seq_data;
  logic        mutant_reg_done;
  logic        mutant_reg_err;
  logic [31:0] mutant_reg_rdata;

  bhs_dwell_mem u_gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .active_bank (active_bank),
    .seq_req     (seq_req),
    .seq_bank    (seq_bank),
    .seq_addr    (seq_addr),
    .seq_valid   (gold_seq_valid),
    .seq_data    (gold_seq_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_bank    (reg_bank),
    .reg_addr    (reg_addr),
    .reg_high    (reg_high),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_done    (gold_reg_done),
    .reg_err     (gold_reg_err),
    .reg_rdata   (gold_reg_rdata)
  );

  bhs_dwell_mem_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .active_bank (active_bank),
    .seq_req     (seq_req),
    .seq_bank    (seq_bank),
    .seq_addr    (seq_addr),
    .seq_valid   (mutant_seq_valid),
    .seq_data    (mutant_seq_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_bank    (reg_bank),
    .reg_addr    (reg_addr),
    .reg_high    (reg_high),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_done    (mutant_reg_done),
    .reg_err     (mutant_reg_err),
    .reg_rdata   (mutant_reg_rdata)
  );

  // ===================================================================
  // Start in reset
  // ===================================================================
  // The pin registers and the busy flag clear synchronously, so both
  // copies agree from the first edge on, and nothing is compared before.

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The register file holds exec_write from the start of an access to
  // its completion, so reg_write stays as it was at the grant while the
  // access is busy out of reset.
  logic granted_write;

  always_ff @(posedge clk) begin
    if (u_gold.reg_grant) begin
      granted_write <= reg_write;
    end
  end

  always_comb begin
    if (rst_n && u_gold.reg_busy) begin
      assume (reg_write == granted_write);
    end
  end

  // ===================================================================
  // Outputs as the top reads them
  // ===================================================================

  always_comb begin
    if (started) begin
      out_seq_valid: assert (gold_seq_valid == mutant_seq_valid);
      out_reg_done:  assert (gold_reg_done == mutant_reg_done);
      out_reg_err:   assert (gold_reg_err == mutant_reg_err);
      if (gold_seq_valid) begin
        out_seq_data: assert (gold_seq_data == mutant_seq_data);
      end
      if (gold_reg_done && !reg_write) begin
        out_reg_rdata: assert (gold_reg_rdata == mutant_reg_rdata);
      end
    end
  end

  // ===================================================================
  // Induction strengthening
  // ===================================================================
  // The control registers agree, so both SRAMs of a bank see the same
  // pins and the shared oracle is sound. Read words start unknown in
  // each design and agree only where a read of their bank is in flight.

`ifndef OUTPUTS_ONLY
  always_comb begin
    if (started) begin
      same_pins: assert (u_gold.pin_men == u_mutant.pin_men && u_gold.pin_wen == u_mutant.pin_wen
                         && u_gold.pin_ren == u_mutant.pin_ren);
      if (u_gold.pin_men != 2'b00) begin
        same_address: assert (u_gold.pin_addr == u_mutant.pin_addr);
      end
      if (u_gold.pin_wen) begin
        same_write: assert (u_gold.pin_din == u_mutant.pin_din && u_gold.pin_bm == u_mutant.pin_bm);
      end
      same_flags: assert (u_gold.pin_seq == u_mutant.pin_seq && u_gold.pin_reg == u_mutant.pin_reg
                          && u_gold.pin_bank == u_mutant.pin_bank && u_gold.pin_high == u_mutant.pin_high
                          && u_gold.read_seq == u_mutant.read_seq && u_gold.read_reg == u_mutant.read_reg
                          && u_gold.read_bank == u_mutant.read_bank && u_gold.read_high == u_mutant.read_high
                          && u_gold.data_seq == u_mutant.data_seq && u_gold.data_reg == u_mutant.data_reg
                          && u_gold.data_bank == u_mutant.data_bank && u_gold.data_high == u_mutant.data_high);
      same_access: assert (u_gold.reg_busy == u_mutant.reg_busy && u_gold.write_done == u_mutant.write_done
                           && u_gold.refused == u_mutant.refused);
      if ((u_gold.read_seq || u_gold.read_reg) && !u_gold.read_bank) begin
        same_read_0: assert (u_gold.bank_dout[0] == u_mutant.bank_dout[0]);
      end
      if ((u_gold.read_seq || u_gold.read_reg) && u_gold.read_bank) begin
        same_read_1: assert (u_gold.bank_dout[1] == u_mutant.bank_dout[1]);
      end
      if ((u_gold.data_seq || u_gold.data_reg) && !u_gold.data_bank) begin
        same_data_0: assert (u_gold.bank_q[0] == u_mutant.bank_q[0]);
      end
      if ((u_gold.data_seq || u_gold.data_reg) && u_gold.data_bank) begin
        same_data_1: assert (u_gold.bank_q[1] == u_mutant.bank_q[1]);
      end
    end
  end
`endif

endmodule
