// ---------------------------------------------------------------------
// bhs_reset_hop_tb.sv
// Reads cut by core resets, hops across realignment
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module bhs_reset_hop_tb;

  import bhs_tb_pkg::*;
  import bhs_link_pkg::*;

  // ===================================================================
  // Pins
  // ===================================================================

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        hop_strobe;
  logic [27:0] in_data [4];
  logic [27:0] out_data [4];
  logic [10:0] scan_out;
  logic        link_txp;
  logic        link_txn;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  bhs_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .hop_strobe  (hop_strobe),
    .in0_data    (in_data[0]),
    .in1_data    (in_data[1]),
    .in2_data    (in_data[2]),
    .in3_data    (in_data[3]),
    .out0_data   (out_data[0]),
    .out1_data   (out_data[1]),
    .out2_data   (out_data[2]),
    .out3_data   (out_data[3]),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (11'd0),
    .scan_out    (scan_out),
    .link_txp    (link_txp),
    .link_txn    (link_txn),
    .link_rxp    (1'b0),
    .link_rxn    (1'b1)
  );

  bhs_apb_master u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ===================================================================
  // Run control and clocks
  // ===================================================================

  string       test_name;
  real         period_ns;
  int          errors;
  longint      cyc;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cyc, message);
  endfunction

  initial begin
    errors    = 0;
    cyc       = -1;
    test_name = "";
    period_ns = 7.14;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps   = longint'(period_ns * 1000.0);
    clk_zero_ps = period_ps - period_ps / 2;

    // core clock, edge 0 at clk_zero_ps
    clk = 1'b0;
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  initial begin
    #(500_000ns);
    $display("ERROR watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ===================================================================
  // Stimulus
  // ===================================================================
  // Port 1 runs 100 cycles behind port 0, and one cycle behind it in
  // realign_launch. The word of pin cycle n changes 0.2 ns after clk edge
  // n and reaches the bus at edge n + 5. The PHY receives zero words,
  // whose check bits are wrong, so port 4 stays unlocked and zero.

  localparam int STROBE_CYCLES = 4;
  localparam int BUS_DELAY     = 5;

  int          port1_lag;
  longint      strobe_from;

  function automatic longint lag(int port);
    return (port == 1) ? port1_lag : 0;
  endfunction

  function automatic logic [27:0] north_word(int port, longint n);
    logic [7:0] position;
    position = 8'(n - lag(port));
    return sample_word(position == 8'd0, position[2:0], {12'(n), 4'(port), position});
  endfunction

  initial begin
    hop_strobe  = 1'b0;
    port1_lag   = 100;
    strobe_from = -1;
    for (int p = 0; p < 4; p++)
      in_data[p] = 28'd0;
    for (int i = 0; i < 256; i++)
      rx_ring[i] = 32'd0;
  end

  always @(posedge clk) begin
    longint n;
    cyc = cyc + 1;
    n   = cyc;
    #0.2;
    for (int p = 0; p < 4; p++)
      in_data[p] = north_word(p, n);
    hop_strobe = (strobe_from >= 0 && n >= strobe_from && n < strobe_from + STROBE_CYCLES);
  end

  // Last output slot start on out0
  longint      out_start;

  initial
    out_start = -1;

  always @(negedge clk)
    if (rst_n === 1'b1 && out_data[0][27] === 1'b1)
      out_start = cyc;

  // First word on out0 after a core reset that is not a flushed zero
  longint      first_word;

  always @(negedge clk)
    if (rst_n !== 1'b1)
      first_word = -1;
    else if (first_word < 0 && out_data[0] !== 28'd0)
      first_word = cyc;

  // pclk rise that sampled the last setup phase
  real         setup_seen_ns;

  always @(posedge pclk)
    if (apb_psel && !apb_penable)
      setup_seen_ns = $realtime;

  // bus_hop launches, read inside the top
  // A hop needs its map loaded, at least 20 cycles after the previous
  // launch, so bus_hop high in two consecutive cycles is always an error.
  // The net is reached by name, which only the RTL does and the sign-off
  // runs of a bench must not do, so the monitor and the launch lists are
  // built only with HOP_PROBE defined.
  longint      hop_launches [$];
  int          hop_total;
  int          hop_repeats;
  logic        hop_before;
  bit          reset_seen;

  initial begin
    hop_total   = 0;
    hop_repeats = 0;
    hop_before  = 1'b0;
    reset_seen  = 1'b0;
  end

  // Registers may start at random values, so the monitor waits for the
  // first core reset.
  always @(negedge rst_n)
    reset_seen = 1'b1;

`ifdef HOP_PROBE
  always @(negedge clk) begin
    if (reset_seen && dut.bus_hop === 1'b1) begin
      hop_launches.push_back(cyc);
      hop_total++;
      if (hop_before === 1'b1) begin
        hop_repeats++;
        fail($sformatf("bus_hop high at edges %0d and %0d", cyc - 1, cyc));
      end
    end
    hop_before = dut.bus_hop;
  end
`endif

  // ===================================================================
  // Helpers
  // ===================================================================

  task automatic wait_until(longint n);
    while (cyc < n)
      @(negedge clk);
  endtask

  // First pin cycle at or after `after` with the port's slot start
  function automatic longint next_slot_start(int port, longint after);
    return after + ((lag(port) - after) & 255);
  endfunction

  task automatic strobe_at(longint n);
    if (n <= cyc)
      fail($sformatf("strobe at %0d scheduled too late", n));
    strobe_from = n;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          ok;
    u_apb.access(1'b1, address, data, 4'hF, unused, error, ok);
    if (!ok || error)
      fail($sformatf("write 0x%04h: completed %0d, pslverr %0d", address, ok, error));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    bit ok;
    u_apb.access(1'b0, address, 32'd0, 4'h0, data, error, ok);
    if (!ok || error)
      fail($sformatf("read 0x%04h: completed %0d, pslverr %0d", address, ok, error));
  endtask

  // The core leaves reset at the third clk edge after rst_n rises
  task automatic release_core_reset();
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
  endtask

  task automatic wait_core_up(string what);
    logic [31:0] state;
    int          tries;
    tries = 0;
    do begin
      reg_read(ADDR_CORE_STATE, state);
      tries++;
    end while (state[0] !== 1'b0 && tries < 20);
    if (state[0] !== 1'b0)
      fail($sformatf("%s: CORE_STATE still reads 0x%0h", what, state));
  endtask

  task automatic start_up();
    repeat (12) @(posedge clk);
    presetn = 1'b1;
    release_core_reset();
    wait_core_up("start");
  endtask

  // ===================================================================
  // Route plans and maps
  // ===================================================================
  // Every entry of a plan is routed, with no two on one source subband.
  // Plans whose steps differ by 1 to 4 modulo 5 differ in every entry.
  // Step -1 is the map that a core reset leaves.

  function automatic logic [5:0] plan_entry(int step, int d, int o);
    if (step < 0)
      return 6'h38 + 6'(o);
    return {3'((o + d + step) % 5), 3'((o + d + 3 * step) % 8)};
  endfunction

  task automatic write_dwell(int bank, int dwell, int step);
    logic [63:0] words [4];
    int          index;
    for (int w = 0; w < 4; w++)
      words[w] = 64'd0;
    for (int d = 0; d < 5; d++)
      for (int o = 0; o < 8; o++) begin
        index = 8 * d + o;
        words[index / 10][6 * (index % 10) +: 6] = plan_entry(step, d, o);
      end
    for (int w = 0; w < 4; w++) begin
      reg_write(dwell_addr(bank, 4 * dwell + w, 1'b0), words[w][31:0]);
      reg_write(dwell_addr(bank, 4 * dwell + w, 1'b1), words[w][63:32]);
    end
  endtask

  // Active map of destination d (4 for the PHY) against plan `step`,
  // counting the entries that come from plan `other` instead
  task automatic check_map(int d, int step, int other, string what);
    logic [31:0] data;
    int          right;
    int          from_other;
    right      = 0;
    from_other = 0;
    for (int o = 0; o < 8; o++) begin
      reg_read((d == 4) ? ADDR_PHY_MAP + 16'(4 * o) : port_cfg_addr(d, CFG_MAP + o), data);
      if (data[15:0] === 16'(plan_entry(step, d, o)))
        right++;
      else if (data[15:0] === 16'(plan_entry(other, d, o)))
        from_other++;
    end
    if (right != 8)
      fail($sformatf("%s: %s holds %0d entries of the expected map, %0d of the other and %0d unknown",
                     what, (d == 4) ? "PHY_MAP" : $sformatf("port %0d MAP", d),
                     right, from_other, 8 - right - from_other));
  endtask

  task automatic check_all_maps(int step, int other, string what);
    for (int d = 0; d < 5; d++)
      check_map(d, step, other, what);
  endtask

  // ===================================================================
  // Cut reads
  // ===================================================================
  // Each read follows a write of a known value and is cut by a 30 ns
  // rst_n pulse, offset_ns after the pclk rise that samples its setup
  // phase. The pulse is longer than a pclk period, as a core reset must
  // be. The write before each read restores what the reset cleared.

  int          refused;
  int          completed;

  task automatic cut_read(logic [15:0] address, logic [31:0] value, real offset_ns, string what);
    logic [31:0] data;
    bit          error;
    bit          ok;
    real         setup_ns;
    reg_write(address, value);
    fork
      u_apb.access(1'b0, address, 32'd0, 4'h0, data, error, ok);
      begin
        @(posedge pclk);
        @(posedge pclk);
        setup_ns = $realtime;
        #(offset_ns);
        rst_n = 1'b0;
        #30.0;
        rst_n = 1'b1;
      end
    join

    if (setup_seen_ns != setup_ns)
      fail($sformatf("%s: setup phase sampled at %0.2f ns, %0.2f ns intended", what, setup_seen_ns, setup_ns));
    if (!ok)
      fail($sformatf("%s: read cut %0.1f ns after its setup never completed", what, offset_ns));
    else if (error)
      refused++;
    else if (data !== value)
      fail($sformatf("%s: read cut %0.1f ns after its setup returned 0x%08h without pslverr, 0x%08h held",
                     what, offset_ns, data, value));
    else
      completed++;
    wait_core_up($sformatf("%s, cut %0.1f ns after its setup", what, offset_ns));
  endtask

  task automatic run_cut_reads();
    logic [15:0] addresses [4];
    logic [31:0] values [4];
    string       names [4];
    start_up();
    refused   = 0;
    completed = 0;

    // Addresses are set one by one, because Verilator returns 0 for a
    // function call inside an assignment pattern. Bank 1 is the shadow
    // bank after every core reset.
    addresses[0] = ADDR_PHY_GUARD;
    addresses[1] = ADDR_DWELL_COUNT;
    addresses[2] = port_cfg_addr(2, CFG_GUARD);
    addresses[3] = dwell_addr(1, 201, 1'b0);
    values = '{32'h1A, 32'h2A, 32'h15, 32'h5A3C_96E1};
    names  = '{"PHY_GUARD", "DWELL_COUNT", "port 2 GUARD", "shadow dwell word"};

    for (int i = 0; i < 114; i++)
      cut_read(addresses[i % 4], values[i % 4], 0.5 + 1.5 * i, names[i % 4]);

    $display("reads cut by a core reset: %0d refused, %0d returned the value held", refused, completed);
    if (refused == 0 || completed == 0)
      fail("the sweep missed the refused or the completed outcome");
  endtask

  // ===================================================================
  // Realign
  // ===================================================================
  // The reference alternates between ports 0 and 1. SLOT_REF is written
  // just after a slot start of the new reference, so the count realigns
  // at its next slot start P. A strobe `lead` cycles before P applies at
  // P from a lead of 64 on and at P + 256 below it, with the whole map
  // of the next dwell.

  // Output slot starts follow the reference, one route latency later
  int          out_offset;

  task automatic check_out_alignment(int reference, string what);
    if (((out_start - lag(reference) - out_offset) & 255) != 0)
      fail($sformatf("%s: out0 slot start at %0d is not aligned to port %0d", what, out_start, reference));
  endtask

  task automatic run_realign();
    int     leads [7];
    int     reference;
    int     step;
    longint start;
    longint realigned;
    longint applied;
    leads = '{5, 13, 20, 40, 63, 64, 70};
    start_up();

    // eight dwells, neighbours apart in every entry
    for (int k = 0; k < 8; k++)
      write_dwell(1, k, k);
    reg_write(ADDR_DWELL_COUNT, 32'd8);
    reg_write(ADDR_BANK, 32'h2);

    // first hop, q = 100
    start = next_slot_start(1, cyc + 4);
    strobe_at(start);
    applied = next_slot_start(0, start);
    wait_until(applied + 16);
    check_all_maps(0, -1, "first hop");
    if (out_start < 0)
      fail("no slot start seen on out0");
    out_offset = int'(out_start & 255);

    reference = 0;
    step      = 0;
    foreach (leads[i]) begin
      reference = 1 - reference;
      start     = next_slot_start(reference, cyc + 4);
      realigned = start + SLOT_CYCLES;
      applied   = (leads[i] < 64) ? realigned + SLOT_CYCLES : realigned;
      wait_until(start + 8);
      reg_write(ADDR_SLOT_REF, 32'(reference));
      strobe_at(realigned - leads[i]);

      wait_until(realigned + 16);
      if (leads[i] < 64) begin
        check_map(i % 5, step, step + 1, $sformatf("lead %0d, after the realigned slot start", leads[i]));
        if (cyc >= applied)
          fail($sformatf("lead %0d: map read after the realigned slot start ran past the hop", leads[i]));
      end
      wait_until(applied + 16);
      check_all_maps(step + 1, step, $sformatf("lead %0d, after its hop", leads[i]));
      wait_until(realigned + ROUTE_LATENCY + SLOT_CYCLES);
      check_out_alignment(reference, $sformatf("lead %0d", leads[i]));
      step++;
    end
  endtask

  // ===================================================================
  // Reset realign
  // ===================================================================
  // The count runs free from a core reset until the reference's first
  // slot start. A strobe `lead` cycles before that start, just after the
  // release, applies there from a lead of 64 on and one slot later below
  // it, with the whole of dwell 0 of bank 0, which the reset made active.

  // The core leaves reset at edge start - lead - 1, and out0 carries
  // flushed zero words for 26 cycles from there.
  localparam int FLUSH_CYCLES = 26;

  task automatic run_reset_realign();
    int     leads [4];
    longint start;
    longint applied;
    leads = '{5, 12, 40, 70};
    start_up();

    // dwell 0 of bank 0 written while bank 1 is active
    write_dwell(1, 0, 0);
    reg_write(ADDR_BANK, 32'h2);
    start = next_slot_start(1, cyc + 4);
    strobe_at(start);
    wait_until(next_slot_start(0, start) + 16);
    check_all_maps(0, -1, "first hop");
    write_dwell(0, 0, 1);

    foreach (leads[i]) begin
      rst_n   = 1'b0;
      start   = next_slot_start(0, cyc + leads[i] + 40);
      applied = (leads[i] < 64) ? start + SLOT_CYCLES : start;
      wait_until(start - leads[i] - 5);
      strobe_at(start - leads[i]);
      release_core_reset();
      wait_core_up($sformatf("lead %0d", leads[i]));

      wait_until(start + 16);
      if (leads[i] < 64) begin
        check_map(i % 5, -1, 1, $sformatf("lead %0d after a core reset, after the first slot start", leads[i]));
        if (cyc >= applied)
          fail($sformatf("lead %0d: map read after the first slot start ran past the hop", leads[i]));
      end
      wait_until(applied + 16);
      check_all_maps(1, -1, $sformatf("lead %0d after a core reset, after its hop", leads[i]));
      if (first_word != start - leads[i] - 1 + FLUSH_CYCLES)
        fail($sformatf("lead %0d: first word after the flush at %0d, %0d intended",
                       leads[i], first_word, start - leads[i] - 1 + FLUSH_CYCLES));
    end
  endtask

  // ===================================================================
  // Realign after a launch
  // ===================================================================
  // Port 1 runs one cycle behind port 0. SLOT_REF is written with 1 just
  // after a slot start Y of port 1, so port 0's next slot start P = Y + 255
  // still launches a count 0, at edge X = P + 5, and port 1's realigns
  // the count to 0 again at X + 1. A strobe at P - 86 makes the hop of
  // X. A second strobe `lead` cycles before P (63 down to -3) can only
  // take the count 0 of P + 257, because P + 1 comes less than 64 cycles
  // after it or before its map is loaded. Its hop applies at X + 257 with
  // the next dwell. At a lead of 64 it targets P, the target of the hop
  // of X, and it is ignored and counted. Each case starts from a core
  // reset, after which the hop before Y takes dwell 0 of bank 1.

  localparam int FIRST_LEAD = 86;

  function automatic string from_launch(longint at, longint launch);
    if (at < launch)
      return $sformatf(" X - %0d", launch - at);
    return $sformatf(" X + %0d", at - launch);
  endfunction

  task automatic realign_launch_case(bit second, int lead, int destination);
    string       what;
    logic [31:0] status;
    logic [31:0] index;
    longint      first;
    longint      reference_start;
    longint      wrap;
    longint      launch;
    longint      expected [$];
    bit          ignored;
    bit          differ;
    int          errors_before;
    int          last_step;
    string       seen;
    string       wanted;

    ignored   = second && (lead == 64);
    last_step = (second && !ignored) ? 2 : 1;
    if (!second)
      what = "lone hop";
    else if (lead == 0)
      what = "second strobe at P";
    else
      what = $sformatf("second strobe at P %s %0d", (lead > 0) ? "-" : "+", (lead > 0) ? lead : -lead);

    // core reset, SLOT_REF back to 0
    errors_before = errors;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    release_core_reset();
    wait_core_up(what);
    reg_write(ADDR_DWELL_COUNT, 32'd8);
    reg_write(ADDR_BANK, 32'h2);

    // hop before Y, q = 128
    first = next_slot_start(0, cyc + 4) + 128;
    strobe_at(first);
    wait_until(next_slot_start(0, first) + 16);
    check_map(destination, 0, -1, $sformatf("%s, hop before Y", what));
    reg_read(ADDR_HOP_STATUS, status);
    if (status[17:0] !== 18'd0)
      fail($sformatf("%s: HOP_STATUS reads 0x%05h before Y, 0 expected", what, status[17:0]));

    // realignment and strobes
    hop_launches.delete();
    reference_start = next_slot_start(1, cyc + 4);
    wrap            = reference_start + SLOT_CYCLES - 1;
    launch          = wrap + BUS_DELAY;
    wait_until(reference_start + 8);
    reg_write(ADDR_SLOT_REF, 32'd1);
    strobe_at(wrap - FIRST_LEAD);
    if (second) begin
      wait_until(wrap - FIRST_LEAD + STROBE_CYCLES);
      strobe_at(wrap - lead);
    end

    // between the launches
    // The read starts after X + 4, where a strobe at P + 3 is accepted.
    wait_until(launch + 8);
    reg_read(ADDR_HOP_STATUS, status);
    if (status[16] !== (second && !ignored) || status[17] !== 1'b0
        || status[15:0] !== 16'(ignored))
      fail($sformatf("%s: HOP_STATUS reads 0x%05h after the launch at X, 0x%05h expected",
                     what, status[17:0], {1'b0, second && !ignored, 16'(ignored)}));
    check_map(destination, 1, 0, $sformatf("%s, between the hops", what));
    if (cyc >= launch + SLOT_CYCLES + 1)
      fail($sformatf("%s: map read between the hops ran past X + 257", what));

    // after X + 257
    wait_until(launch + SLOT_CYCLES + 1 + 16);
    check_all_maps(last_step, 3 - last_step, $sformatf("%s, after X + 257", what));
    reg_read(ADDR_HOP_STATUS, status);
    if (status[17:0] !== {2'b00, 16'(ignored)})
      fail($sformatf("%s: HOP_STATUS reads 0x%05h after X + 257, 0x%05h expected",
                     what, status[17:0], 16'(ignored)));
    reg_read(ADDR_DWELL_INDEX, index);
    if (index[5:0] !== 6'(last_step + 1))
      fail($sformatf("%s: DWELL_INDEX reads %0d, %0d expected", what, index[5:0], last_step + 1));

    // launches from X on
`ifdef HOP_PROBE
    expected.push_back(launch);
    if (last_step == 2)
      expected.push_back(launch + SLOT_CYCLES + 1);
    differ = (hop_launches.size() != expected.size());
    seen   = "";
    wanted = "";
    foreach (hop_launches[i]) begin
      seen = {seen, from_launch(hop_launches[i], launch)};
      if (i < expected.size() && hop_launches[i] != expected[i])
        differ = 1'b1;
    end
    foreach (expected[i])
      wanted = {wanted, from_launch(expected[i], launch)};
    if (differ)
      fail($sformatf("%s: bus_hop at%s up to%s, at%s expected",
                     what, seen, from_launch(cyc, launch), wanted));
    $display("%s: bus_hop at%s, %0d errors", what, seen, errors - errors_before);
`else
    $display("%s: bus_hop not probed, %0d errors", what, errors - errors_before);
`endif
  endtask

  task automatic run_realign_launch();
    int leads [9];
    leads     = '{2, 63, 40, 20, 1, 0, -1, -3, 64};
    port1_lag = 1;
    start_up();

    // eight dwells, each apart from every other in every entry
    for (int k = 0; k < 8; k++)
      write_dwell(1, k, k);

    foreach (leads[i])
      realign_launch_case(1'b1, leads[i], i % 5);
    realign_launch_case(1'b0, 0, 4);
  endtask

  // ===================================================================
  // Run
  // ===================================================================
  // Both resets start released and then assert, so that every
  // asynchronous reset sees an edge.

  initial begin
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    case (test_name)
      "cut_reads":      run_cut_reads();
      "realign":        run_realign();
      "reset_realign":  run_reset_realign();
      "realign_launch": run_realign_launch();
      default:          fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (u_apb.timeouts != 0)
      fail($sformatf("%0d APB transfers timed out", u_apb.timeouts));
`ifdef HOP_PROBE
    $display("bus_hop launched %0d times, %0d of them in the cycle after another",
             hop_total, hop_repeats);
`else
    $display("bus_hop not probed: HOP_PROBE is not defined");
`endif
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
