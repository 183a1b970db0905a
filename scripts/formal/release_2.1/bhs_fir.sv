// ---------------------------------------------------------------------
// bhs_fir.sv
// Symmetric FIR for eight interleaved subbands
// ---------------------------------------------------------------------

module bhs_fir #(
  parameter int TAPS = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  // Slot buffer word
  input  logic [23:0]                      in_iq,
  input  logic [2:0]                       in_sb,
  input  logic                             in_sos,
  input  logic                             in_epoch,
  input  logic                             in_guard,

  // Coefficient bank, word 4o+j at coef_address
  input  logic                             coef_write,
  input  logic [4:0]                       coef_address,
  input  logic [11:0]                      coef_data,
  output logic [8*((TAPS+1)/2)*12-1:0]     coef_bank,

  output logic [27:0]                      out_data,

  // Release 2.1: the rounding stage saturated the I or Q part of the word
  // now at out_data, and the guard did not mute it
  output logic                             out_saturated
);

  localparam int NCOEF  = (TAPS + 1) / 2;
  localparam int CENTRE = 8 * (NCOEF - 1);
  localparam int LAST   = 8 * (TAPS - 1);
  localparam int WORDS  = 8 * NCOEF;
  localparam int PART   = 19;
  localparam int ACC    = 27;

  logic [23:0]               line_iq    [LAST+1];
  logic                      line_epoch [LAST+1];
  logic                      line_guard [CENTRE+1];
  logic [2:0]                line_sb    [CENTRE+1];
  logic                      line_sos   [CENTRE+1];

  logic signed [11:0]        tap_i      [TAPS];
  logic signed [11:0]        tap_q      [TAPS];

  logic signed [12:0]        pre_i      [NCOEF];
  logic signed [12:0]        pre_q      [NCOEF];
  logic [11:0]               pre_coef   [NCOEF];
  logic                      pre_guard;
  logic [2:0]                pre_sb;
  logic                      pre_sos;

  logic signed [PART-1:0]    low_i      [NCOEF];
  logic signed [PART-1:0]    low_q      [NCOEF];
  logic signed [PART-1:0]    high_i     [NCOEF];
  logic signed [PART-1:0]    high_q     [NCOEF];
  logic                      mul_guard;
  logic [2:0]                mul_sb;
  logic                      mul_sos;

  logic signed [ACC-1:0]     sum_i;
  logic signed [ACC-1:0]     sum_q;
  logic signed [ACC-1:0]     acc_i;
  logic signed [ACC-1:0]     acc_q;
  logic                      acc_low_zero_i;
  logic                      acc_low_zero_q;
  logic                      acc_guard;
  logic [2:0]                acc_sb;
  logic                      acc_sos;

  logic signed [ACC-11:0]    scaled_i;
  logic signed [ACC-11:0]    scaled_q;
  logic                      sat_high_i;
  logic                      sat_low_i;
  logic                      sat_high_q;
  logic                      sat_low_q;
  logic                      sat_i;
  logic                      sat_q;

  // Round half to even, then saturate to 12 bits
  // A tie is value[9:0] = 10'h200. Rounding half up takes it to the odd
  // neighbour where the kept LSB value[10] is 0, so one step is taken back.
  // The nine lower bits are seen only through low_zero, which the sum stage
  // registers, so that the accumulator keeps only the bits from 9 up.
  function automatic logic [11:0] round_saturate(input logic signed [ACC-1:0] value,
                                                 input logic               low_zero);
    logic signed [ACC-11:0] scaled;
    logic                   tie_down;
    tie_down = low_zero && value[9] && !value[10];
    scaled   = (ACC-10)'((value + ACC'(512)) >>> 10) - (ACC-10)'(int'(tie_down));
    if (scaled > 2047) begin
      return 12'h7FF;
    end else if (scaled < -2048) begin
      return 12'h800;
    end else begin
      return scaled[11:0];
    end
  endfunction

  // The rounded value before saturation, as round_saturate forms it
  function automatic logic signed [ACC-11:0] round_scale(input logic signed [ACC-1:0] value,
                                                         input logic               low_zero);
    logic tie_down;
    tie_down = low_zero && value[9] && !value[10];
    return (ACC-10)'((value + ACC'(512)) >>> 10) - (ACC-10)'(int'(tie_down));
  endfunction

  // ===================================================================
  // Coefficient bank
  // ===================================================================
  // Each coefficient word has its own clock gate, opened by a write to
  // that word, so the bank needs no load multiplexers.

  for (genvar w = 0; w < WORDS; w++) begin : g_coef
    localparam logic [2:0]  SUBBAND = 3'(w / NCOEF);
    localparam logic [1:0]  INDEX   = 2'(w % NCOEF);
    localparam logic [11:0] INITIAL = (w % NCOEF == NCOEF - 1) ? 12'h400 : 12'h000;

    logic        write_enable;
    logic        coef_clk;
    logic [11:0] value;

    assign write_enable = coef_write && (coef_address == {SUBBAND, INDEX});

    bhs_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gclk        (coef_clk)
    );

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= INITIAL;
      end else begin
        value <= coef_data;
      end
    end

    assign coef_bank[12*w +: 12] = value;
  end

  // ===================================================================
  // Delay line
  // ===================================================================
  // Subband, slot start and guard flag are needed only up to the centre
  // tap, the epoch tag on every tap.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= LAST; i++) begin
        line_iq[i]    <= '0;
        line_epoch[i] <= 1'b0;
      end
    end else begin
      line_iq[0]    <= in_iq;
      line_epoch[0] <= in_epoch;
      for (int i = 1; i <= LAST; i++) begin
        line_iq[i]    <= line_iq[i-1];
        line_epoch[i] <= line_epoch[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= CENTRE; i++) begin
        line_guard[i] <= 1'b0;
        line_sb[i]    <= '0;
        line_sos[i]   <= 1'b0;
      end
    end else begin
      line_guard[0] <= in_guard;
      line_sb[0]    <= in_sb;
      line_sos[0]   <= in_sos;
      for (int i = 1; i <= CENTRE; i++) begin
        line_guard[i] <= line_guard[i-1];
        line_sb[i]    <= line_sb[i-1];
        line_sos[i]   <= line_sos[i-1];
      end
    end
  end

  // Taps of another epoch than the centre read zero
  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      if (line_epoch[8*j] == line_epoch[CENTRE]) begin
        tap_i[j] = line_iq[8*j][11:0];
        tap_q[j] = line_iq[8*j][23:12];
      end else begin
        tap_i[j] = '0;
        tap_q[j] = '0;
      end
    end
  end

  // ===================================================================
  // Pre-add and coefficient select
  // ===================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < NCOEF; j++) begin
        pre_i[j]    <= '0;
        pre_q[j]    <= '0;
        pre_coef[j] <= '0;
      end
      pre_guard <= 1'b0;
      pre_sb    <= '0;
      pre_sos   <= 1'b0;
    end else begin
      for (int j = 0; j < NCOEF - 1; j++) begin
        pre_i[j] <= 13'(tap_i[j]) + 13'(tap_i[TAPS-1-j]);
        pre_q[j] <= 13'(tap_q[j]) + 13'(tap_q[TAPS-1-j]);
      end
      pre_i[NCOEF-1] <= 13'(tap_i[NCOEF-1]);
      pre_q[NCOEF-1] <= 13'(tap_q[NCOEF-1]);
      for (int j = 0; j < NCOEF; j++) begin
        pre_coef[j] <= coef_bank[12*(32'(line_sb[CENTRE])*NCOEF + j) +: 12];
      end
      pre_guard <= line_guard[CENTRE];
      pre_sb    <= line_sb[CENTRE];
      pre_sos   <= line_sos[CENTRE];
    end
  end

  // ===================================================================
  // Multiply stage 1
  // ===================================================================
  // The coefficient is split into a signed upper and an unsigned lower
  // six-bit half, and the two partial products are summed in stage 2.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < NCOEF; j++) begin
        low_i[j]  <= '0;
        low_q[j]  <= '0;
        high_i[j] <= '0;
        high_q[j] <= '0;
      end
      mul_guard <= 1'b0;
      mul_sb    <= '0;
      mul_sos   <= 1'b0;
    end else begin
      for (int j = 0; j < NCOEF; j++) begin
        low_i[j]  <= pre_i[j] * $signed({1'b0, pre_coef[j][5:0]});
        low_q[j]  <= pre_q[j] * $signed({1'b0, pre_coef[j][5:0]});
        high_i[j] <= pre_i[j] * $signed(pre_coef[j][11:6]);
        high_q[j] <= pre_q[j] * $signed(pre_coef[j][11:6]);
      end
      mul_guard <= pre_guard;
      mul_sb    <= pre_sb;
      mul_sos   <= pre_sos;
    end
  end

  // ===================================================================
  // Multiply stage 2 and sum
  // ===================================================================

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int j = 0; j < NCOEF; j++) begin
      sum_i = sum_i + (ACC'(high_i[j]) <<< 6) + ACC'(low_i[j]);
      sum_q = sum_q + (ACC'(high_q[j]) <<< 6) + ACC'(low_q[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i          <= '0;
      acc_q          <= '0;
      acc_low_zero_i <= 1'b0;
      acc_low_zero_q <= 1'b0;
      acc_guard      <= 1'b0;
      acc_sb         <= '0;
      acc_sos        <= 1'b0;
    end else begin
      acc_i          <= sum_i;
      acc_q          <= sum_q;
      acc_low_zero_i <= (sum_i[8:0] == '0);
      acc_low_zero_q <= (sum_q[8:0] == '0);
      acc_guard      <= mul_guard;
      acc_sb         <= mul_sb;
      acc_sos        <= mul_sos;
    end
  end

  // ===================================================================
  // Round, saturate and guard mute
  // ===================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data[27]    <= acc_sos;
      out_data[26:24] <= acc_sb;
      out_data[23:12] <= acc_guard ? 12'd0 : round_saturate(acc_q, acc_low_zero_q);
      out_data[11:0]  <= acc_guard ? 12'd0 : round_saturate(acc_i, acc_low_zero_i);
    end
  end

  // ===================================================================
  // Saturation flag (release 2.1)
  // ===================================================================
  // The decision of each lane is that of round_saturate, registered once
  // beside out_data so that the sticky status bit adds nothing to the
  // rounding cone. A word that the guard mutes does not count.

  assign scaled_i   = round_scale(acc_i, acc_low_zero_i);
  assign scaled_q   = round_scale(acc_q, acc_low_zero_q);
  assign sat_high_i = (scaled_i > 2047);
  assign sat_low_i  = (scaled_i < -2048);
  assign sat_high_q = (scaled_q > 2047);
  assign sat_low_q  = (scaled_q < -2048);
  assign sat_i      = sat_high_i | sat_low_i;
  assign sat_q      = sat_high_q | sat_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_saturated <= 1'b0;
    end else begin
      out_saturated <= ~acc_guard & (sat_i | sat_q);
    end
  end

endmodule
