`timescale 1ns/1ps
module sram2k_compare_tb;
  import dce_channel_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] CTRL     = 12'h004;
  localparam logic [11:0] SKEW     = 12'h008;
  localparam logic [11:0] STEP     = 12'h00C;
  localparam logic [11:0] LOOP     = 12'h010;
  localparam logic [11:0] INIT     = 12'h014;
  localparam logic [11:0] HANDOVER = 12'h018;
  localparam logic [11:0] LOCK     = 12'h01C;
  localparam logic [11:0] STATUS   = 12'h040;
  localparam logic [11:0] TAP_BASE = 12'h100;

  localparam int OUTAGE = 0;
  localparam int BLIND  = 1;
  localparam int DD1    = 2;
  localparam int DD2    = 3;

  localparam int TAPS = 20;

  // Readable registers that the traffic moves, read between the events
  logic [11:0] watched [11] = '{12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C,
                                12'h060, 12'h008, 12'h100};

  localparam int MIN_SYMBOLS = 10000;  // sym_valid cycles over the whole run
  localparam int MIN_DD_SYMBOLS = 3000;  // in each of DD1 and DD2

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        rx0_valid = 1'b0;
  logic [9:0]  rx0_i = '0;
  logic [9:0]  rx0_q = '0;
  logic        rx1_valid = 1'b0;
  logic [9:0]  rx1_i = '0;
  logic [9:0]  rx1_q = '0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;

  always #6.6665 clk = ~clk;
  always #12.5 pclk = ~pclk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic fail(string what);
    failed++;
    $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  // BASE AND DERIVATIVE
  logic        base_sym_valid;
  logic [9:0]  base_sym_i;
  logic [9:0]  base_sym_q;
  logic [1:0]  base_sym_mode;
  logic        base_sym_lock;
  logic [1:0]  base_sym_fault;
  logic [31:0] base_prdata;
  logic        base_pready;
  logic        base_pslverr;
  logic [7:0]  base_scan_out;

  logic        sram2k_sym_valid;
  logic [9:0]  sram2k_sym_i;
  logic [9:0]  sram2k_sym_q;
  logic [1:0]  sram2k_sym_mode;
  logic        sram2k_sym_lock;
  logic [1:0]  sram2k_sym_fault;
  logic [31:0] sram2k_prdata;
  logic        sram2k_pready;
  logic        sram2k_pslverr;
  logic [7:0]  sram2k_scan_out;

  wren_dce u_base (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .rx0_valid (rx0_valid),
    .rx0_i     (rx0_i),
    .rx0_q     (rx0_q),
    .rx1_valid (rx1_valid),
    .rx1_i     (rx1_i),
    .rx1_q     (rx1_q),
    .sym_valid (base_sym_valid),
    .sym_i     (base_sym_i),
    .sym_q     (base_sym_q),
    .sym_mode  (base_sym_mode),
    .sym_lock  (base_sym_lock),
    .sym_fault (base_sym_fault),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (base_prdata),
    .pready    (base_pready),
    .pslverr   (base_pslverr),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (base_scan_out)
  );

  wren_dce_sram2k u_sram2k (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .rx0_valid (rx0_valid),
    .rx0_i     (rx0_i),
    .rx0_q     (rx0_q),
    .rx1_valid (rx1_valid),
    .rx1_i     (rx1_i),
    .rx1_q     (rx1_q),
    .sym_valid (sram2k_sym_valid),
    .sym_i     (sram2k_sym_i),
    .sym_q     (sram2k_sym_q),
    .sym_mode  (sram2k_sym_mode),
    .sym_lock  (sram2k_sym_lock),
    .sym_fault (sram2k_sym_fault),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (sram2k_prdata),
    .pready    (sram2k_pready),
    .pslverr   (sram2k_pslverr),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (sram2k_scan_out)
  );

  // The kit's macro models print every access unless told otherwise, which would fill the log.
  defparam u_base.u_align0.u_ram0.u_macro.VERBOSE = 0;
  defparam u_base.u_align0.u_ram1.u_macro.VERBOSE = 0;
  defparam u_base.u_align0.u_ram2.u_macro.VERBOSE = 0;
  defparam u_base.u_align1.u_ram0.u_macro.VERBOSE = 0;
  defparam u_base.u_align1.u_ram1.u_macro.VERBOSE = 0;
  defparam u_base.u_align1.u_ram2.u_macro.VERBOSE = 0;
  defparam u_sram2k.u_align0.u_ram_i.u_macro.VERBOSE = 0;
  defparam u_sram2k.u_align0.u_ram_q.u_macro.VERBOSE = 0;
  defparam u_sram2k.u_align1.u_ram_i.u_macro.VERBOSE = 0;
  defparam u_sram2k.u_align1.u_ram_q.u_macro.VERBOSE = 0;

  // PORT COMPARISON
  // Every output is compared in the middle of every cycle of its clock, unknown bits included.
  localparam int PORTS = 10;
  string port_name [PORTS] = '{"sym_valid", "sym_i", "sym_q", "sym_mode", "sym_lock", "sym_fault", "scan_out",
                               "prdata", "pready", "pslverr"};
  int    port_mismatches [PORTS];
  int    reported = 0;
  int    clk_compares = 0;
  int    pclk_compares = 0;

  task automatic compare(int port, logic [31:0] base_value, logic [31:0] sram2k_value, string clock_name,
                         int count);
    if (base_value === sram2k_value) begin
      passed++;
    end else begin
      failed++;
      port_mismatches[port]++;
      if (reported < 20) begin
        reported++;
        $display("MISMATCH %s in %s cycle %0d (core cycle %0d, time %0t): base %h, sram2k %h", port_name[port],
                 clock_name, count, cycle, $time, base_value, sram2k_value);
      end
    end
  endtask

  always @(negedge clk) begin
    compare(0, 32'(base_sym_valid), 32'(sram2k_sym_valid), "clk", clk_compares);
    compare(1, 32'(base_sym_i), 32'(sram2k_sym_i), "clk", clk_compares);
    compare(2, 32'(base_sym_q), 32'(sram2k_sym_q), "clk", clk_compares);
    compare(3, 32'(base_sym_mode), 32'(sram2k_sym_mode), "clk", clk_compares);
    compare(4, 32'(base_sym_lock), 32'(sram2k_sym_lock), "clk", clk_compares);
    compare(5, 32'(base_sym_fault), 32'(sram2k_sym_fault), "clk", clk_compares);
    compare(6, 32'(base_scan_out), 32'(sram2k_scan_out), "clk", clk_compares);
    clk_compares++;
  end

  always @(negedge pclk) begin
    compare(7, base_prdata, sram2k_prdata, "pclk", pclk_compares);
    compare(8, 32'(base_pready), 32'(sram2k_pready), "pclk", pclk_compares);
    compare(9, 32'(base_pslverr), 32'(sram2k_pslverr), "pclk", pclk_compares);
    pclk_compares++;
  end

  // SAMPLES
  // Each branch strobes by its own pattern. A countdown gives the cycles to the next strobe, so the
  // phase of the cadence carries over from one pattern to the next.
  typedef enum int {CADENCE, CONSECUTIVE, GAP2, LONG_GAPS, RANDOM, SILENT} pattern_t;

  pattern_t pattern [2] = '{CADENCE, CADENCE};
  int       countdown [2] = '{1, 1};
  bit       samples_on = 1'b0;
  bit       full_scale = 1'b0;  // samples over the whole 10-bit range, else within +-255
  bit       quiet = 1'b0;       // one line a random round instead of one an event

  function automatic int reload(pattern_t kind);
    case (kind)
      CONSECUTIVE: return 1;
      GAP2:        return 2;
      LONG_GAPS:   return ($urandom_range(0, 5) == 0) ? $urandom_range(4, 40) : 3;
      RANDOM:      return $urandom_range(1, 6);
      default:     return 3;
    endcase
  endfunction

  function automatic logic [9:0] sample();
    if (full_scale)
      return 10'($urandom);
    return 10'($urandom_range(0, 510) - 255);
  endfunction

  // CHANNEL SAMPLES
  // In the decision-directed stretch each strobe carries the bench's two-path channel instead of
  // random values. The sample index counts strobe slots of three cycles from the first strobe after
  // the links return, and each branch runs ahead by the base's delay for it, so the buffers pair
  // equal indices.
  dce_channel channel;
  bit         channel_on = 1'b0;
  bit         align_pending = 1'b0;
  int         sample_origin = 0;

  logic strobe [2];
  logic [9:0] value_i [2];
  logic [9:0] value_q [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int b = 0; b < 2; b++) begin
      strobe[b] = 1'b0;
      if (samples_on && pattern[b] != SILENT) begin
        if (countdown[b] <= 1) begin
          strobe[b] = 1'b1;
          countdown[b] = reload(pattern[b]);
        end else begin
          countdown[b]--;
        end
      end
    end

    // The reference branch's first sample index is made even, as in the bench's recovery start,
    // so that the peak of the pulse sits in tap INIT.main at the first symbol.
    if (channel_on) begin
      channel.lead[0] = int'(u_base.delay0);
      channel.lead[1] = int'(u_base.delay1);
      if (align_pending && (strobe[0] || strobe[1])) begin
        sample_origin = cycle;
        if ((channel.lead[u_base.ref_branch] + channel.base) % 2 != 0)
          channel.base++;
        align_pending = 1'b0;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (channel_on && strobe[b]) begin
        channel.sample(b, longint'((cycle - sample_origin) / 3), value_i[b], value_q[b]);
      end else begin
        value_i[b] = sample();
        value_q[b] = sample();
      end
    end

    rx0_valid <= strobe[0];
    rx1_valid <= strobe[1];
    rx0_i <= value_i[0];
    rx0_q <= value_q[0];
    rx1_i <= value_i[1];
    rx1_q <= value_q[1];
  end

  // Both branches on the cadence, with branch 0's next strobe in `first` cycles and branch 1's in `second`.
  task automatic cadence(int first, int second);
    @(posedge clk);
    pattern[0] = CADENCE;
    pattern[1] = CADENCE;
    countdown[0] = first;
    countdown[1] = second;
  endtask

  task automatic set_pattern(int branch, pattern_t kind);
    @(posedge clk);
    pattern[branch] = kind;
    if (kind == CONSECUTIVE)
      countdown[branch] = 1;
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // STROBE GAPS
  // Gaps between strobes seen at the ports while the core is out of reset: 1, 2, 3, 4 to 6, 7 or more.
  int gap_count [2][5];
  int last_strobe [2] = '{-1, -1};

  always @(posedge clk) begin
    if (rst_n) begin
      if (rx0_valid) begin
        if (last_strobe[0] >= 0)
          gap_count[0][gap_bucket(cycle - last_strobe[0])]++;
        last_strobe[0] = cycle;
      end
      if (rx1_valid) begin
        if (last_strobe[1] >= 0)
          gap_count[1][gap_bucket(cycle - last_strobe[1])]++;
        last_strobe[1] = cycle;
      end
    end else begin
      last_strobe = '{-1, -1};
    end
  end

  function automatic int gap_bucket(int gap);
    if (gap <= 3)
      return gap - 1;
    if (gap <= 6)
      return 3;
    return 4;
  endfunction

  // EVENTS
  int sym_cycles = 0;
  int sym_nonzero = 0;
  int cadence_errors = 0;
  int skew_writes = 0;
  int wrapped_reads [2];

  always @(posedge clk) begin
    if (base_sym_valid === 1'b1) begin
      sym_cycles++;
      if (base_sym_i != 0 || base_sym_q != 0)
        sym_nonzero++;
    end
    if (u_base.cadence_err === 1'b1)
      cadence_errors++;
    if (u_base.skew_write === 1'b1)
      skew_writes++;
  end

  // MODES
  // Core cycles by the base's sequencer state and soft symbols by their mode, over the whole run
  // and over the decision-directed stretch, and the changes of state.
  string mode_name [4] = '{"OUTAGE", "BLIND", "DD1", "DD2"};
  int    state_cycles [4];
  int    mode_symbols [4];
  int    stretch_cycles [4];
  int    stretch_symbols [4];
  int    moves [4][4];
  bit    in_stretch = 1'b0;
  int    last_state = -1;

  always @(posedge clk) begin
    if (rst_n && !$isunknown(u_base.state)) begin
      state_cycles[u_base.state]++;
      if (in_stretch)
        stretch_cycles[u_base.state]++;
      if (last_state >= 0 && last_state != int'(u_base.state))
        moves[last_state][u_base.state]++;
      last_state = int'(u_base.state);
    end
    if (base_sym_valid === 1'b1 && !$isunknown(base_sym_mode)) begin
      mode_symbols[base_sym_mode]++;
      if (in_stretch)
        stretch_symbols[base_sym_mode]++;
    end
  end

  // A delayed read that reaches back across address 0 reads a word written before the write count
  // wrapped. Counted in the derivative when the read is presented and delivers its word.
  always @(posedge clk) begin
    if (u_sram2k.u_align0.read_pending && !u_sram2k.u_align0.strobe && u_sram2k.u_align0.filled
        && u_sram2k.u_align0.delay != 0 && u_sram2k.u_align0.read_addr > u_sram2k.u_align0.write_addr - 10'd1)
      wrapped_reads[0]++;
    if (u_sram2k.u_align1.read_pending && !u_sram2k.u_align1.strobe && u_sram2k.u_align1.filled
        && u_sram2k.u_align1.delay != 0 && u_sram2k.u_align1.read_addr > u_sram2k.u_align1.write_addr - 10'd1)
      wrapped_reads[1]++;
  end

  // APB
  // The bus carries random data outside a transfer. An APB reset ends the transfer on the bus.
  int apb_transfers = 0;
  int apb_errors = 0;
  int apb_aborted = 0;

  task automatic apb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited = 0;

    @(posedge pclk);
    while (!presetn)
      @(posedge pclk);
    paddr <= address;
    pwrite <= write;
    pwdata <= data;
    psel <= 1'b1;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (!base_pready && presetn && waited < 200);
    read_data = base_prdata;
    error = base_pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    paddr <= 12'($urandom);
    pwrite <= 1'($urandom);
    pwdata <= $urandom;
    apb_transfers++;
    if (!presetn)
      apb_aborted++;
    else if (!base_pready)
      fail($sformatf("no pready for %h within 200 pclk cycles", address));
    else if (error)
      apb_errors++;
  endtask

  // Skews written over the bus: zero, even positive, odd positive, even negative, odd negative
  int skew_kinds [5];

  task automatic write_skew(int value, string what);
    logic [31:0] read_data;
    logic        error;
    int          stored = value < -1023 ? -1023 : value;
    if (!quiet)
      $display("cycle %0d: SKEW %0d (%s)", cycle, value, what);
    skew_kinds[stored == 0 ? 0 : (stored > 0 ? 1 : 3) + (stored & 1)]++;
    apb_transfer(SKEW, 1'b1, 32'(value), read_data, error);
  endtask

  task automatic read_watched();
    logic [31:0] read_data;
    logic        error;
    int          pick = $urandom_range(0, 10);
    logic [11:0] address = watched[pick];
    if (address == TAP_BASE)
      address = TAP_BASE + 12'(4 * $urandom_range(0, 2 * TAPS - 1));
    apb_transfer(address, 1'b0, 32'd0, read_data, error);
  endtask

  // Reads over the bus until `count` more symbols have left the block, within `limit` core cycles.
  task automatic symbols(int count, int limit, string what);
    int first_symbol = sym_cycles;
    int first_cycle = cycle;
    while (sym_cycles - first_symbol < count && cycle - first_cycle < limit)
      read_watched();
    if (sym_cycles - first_symbol < count)
      fail($sformatf("%s: %0d symbols in %0d cycles, expected %0d", what, sym_cycles - first_symbol,
                     cycle - first_cycle, count));
    else if (!quiet)
      $display("cycle %0d: %s, %0d symbols after %0d cycles", cycle, what, sym_cycles - first_symbol,
               cycle - first_cycle);
  endtask

  // CADENCE BREAKS
  // A break in a flowing stream sends the block to OUTAGE. The samples written meanwhile are read
  // again D samples later, once the stream is back on its cadence.
  int breaks [6];

  task automatic cadence_break(int branch, pattern_t kind, int length, string what);
    set_pattern(branch, kind);
    clocks(length);
    set_pattern(branch, CADENCE);
    breaks[kind]++;
    symbols(60, 600, what);
  endtask

  // RESETS
  int core_resets = 0;
  int apb_resets = 0;

  task automatic core_reset(string what);
    logic [31:0] read_data;
    logic        error;
    if (!quiet)
      $display("cycle %0d: rst_n (%s)", cycle, what);
    @(posedge clk);
    #2 rst_n = 1'b0;
    apb_transfer(STATUS, 1'b0, 32'd0, read_data, error);
    clocks(20);
    #2 rst_n = 1'b1;
    core_resets++;
  endtask

  // The reset asserts in the middle of a transfer, which it ends.
  task automatic apb_reset(logic [11:0] address, logic write, logic [31:0] data, int delay, string what);
    logic [31:0] read_data;
    logic        error;
    int          first_writes = skew_writes;
    if (!quiet)
      $display("cycle %0d: presetn (%s)", cycle, what);
    fork
      apb_transfer(address, write, data, read_data, error);
      begin
        repeat (delay) @(posedge pclk);
        #3 presetn = 1'b0;
        repeat (6) @(posedge pclk);
        #3 presetn = 1'b1;
      end
    join
    @(posedge pclk);
    apb_resets++;
    if (write && !quiet)
      $display("cycle %0d: SKEW writes taken by the core: %0d", cycle, skew_writes - first_writes);
  endtask

  // RANDOM ROUNDS
  // Each round writes a random skew in mid-traffic at random strobe phases, breaks the delayed
  // branch's strobes for a while or not, waits for symbols, and may then break the cadence or reset
  // a domain.
  localparam int ROUNDS = 150;

  int refill_breaks = 0;

  task automatic random_round(int round);
    int       value;
    int       delayed;
    int       magnitude;
    int       first_cycle = cycle;
    int       first_symbol = sym_cycles;
    pattern_t kind;

    value = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 16) - 8 : $urandom_range(0, 2047) - 1024;
    magnitude = value < 0 ? -value : value;
    delayed = value < 0 ? 1 : 0;
    full_scale = 1'($urandom);
    cadence($urandom_range(1, 3), $urandom_range(1, 3));
    write_skew(value, "random round");
    if ($urandom_range(0, 1)) begin
      set_pattern(delayed, pattern_t'($urandom_range(CONSECUTIVE, SILENT)));
      clocks($urandom_range(10, 200));
      set_pattern(delayed, CADENCE);
      refill_breaks++;
    end
    symbols(80, 3 * magnitude + 3000, $sformatf("round %0d, skew %0d", round, value));

    case ($urandom_range(0, 9))
      0, 1, 2: begin
        kind = pattern_t'($urandom_range(CONSECUTIVE, SILENT));
        cadence_break($urandom_range(0, 1), kind, $urandom_range(2, 60), $sformatf("round %0d, break", round));
      end
      3: begin
        core_reset($sformatf("round %0d", round));
        symbols(60, 2000, $sformatf("round %0d, after rst_n", round));
      end
      4: begin
        if ($urandom_range(0, 1))
          apb_reset(STATUS, 1'b0, 32'd0, $urandom_range(1, 5), $sformatf("round %0d", round));
        else
          apb_reset(SKEW, 1'b1, 32'($urandom_range(0, 2047) - 1024), $urandom_range(1, 5),
                    $sformatf("round %0d", round));
        symbols(60, 6000, $sformatf("round %0d, after presetn", round));
      end
      default: ;
    endcase
    $display("round %0d: SKEW %0d, %0d cycles, %0d symbols, %0d cadence errors, %0d rst_n, %0d presetn so far",
             round, value, cycle - first_cycle, sym_cycles - first_symbol, cadence_errors, core_resets, apb_resets);
  endtask

  // DECISION-DIRECTED STRETCH
  // The bench's recovery channel and settings: 256-QAM over two echoes with a small carrier offset,
  // start coefficient 1228 at tap 5, handover after 1,000 symbols below DISP 13,500 and lock after
  // 1,000 symbols below MSE 2,400.
  task automatic recovery_channel();
    channel.qam = 3;
    channel.rms = 120.0;
    channel.noise_rms = 1.5;
    channel.cfo = 1.0e-5;
    channel.echo_re[0] = 0.15;
    channel.echo_im[0] = -0.075;
    channel.echo_lag[0] = 3;
    channel.echo_re[1] = -0.10;
    channel.echo_im[1] = 0.125;
    channel.echo_lag[1] = 4;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(address, 1'b1, data, read_data, error);
  endtask

  task automatic recovery_registers();
    write_register(STEP, {20'b0, 4'd7, 4'b0, 4'd6});
    write_register(LOOP, {3'b0, 5'd12, 3'b0, 5'd5, 3'b0, 5'd10, 3'b0, 5'd3});
    write_register(HANDOVER, {16'd1000, 16'd13500});
    write_register(LOCK, {16'd12000, 16'd2400});
    write_register(INIT, {4'h0, 12'd1228, 12'h000, 4'd5});
    write_register(CTRL, 32'(channel.qam));
  endtask

  // Both links drop, the skew and the settings are written, and the links return together on the
  // cadence with the sample index aligned, as a commissioning would do it.
  task automatic recommission(int value, string what);
    samples_on = 1'b0;
    clocks(12);
    write_skew(value, what);
    recovery_registers();
    clocks(30);
    align_pending = 1'b1;
    samples_on = 1'b1;
    cadence(1, 1);
  endtask

  // Reads over the bus until the base's sequencer is in `state`, within `limit` symbols.
  task automatic until_state(int state, int limit, string what);
    int first_symbol = sym_cycles;
    int first_cycle = cycle;
    while (u_base.state !== 2'(state) && sym_cycles - first_symbol < limit
           && cycle - first_cycle < 6 * limit + 6000)
      read_watched();
    if (u_base.state !== 2'(state))
      fail($sformatf("%s: no %s within %0d symbols (state %0d)", what, mode_name[state], limit, u_base.state));
    else
      $display("cycle %0d: %s, %s after %0d symbols", cycle, what, mode_name[state], sym_cycles - first_symbol);
  endtask

  task automatic decision_directed();
    quiet = 1'b0;
    in_stretch = 1'b1;
    full_scale = 1'b0;
    recovery_channel();
    channel_on = 1'b1;

    // Blind start at zero skew after a core reset
    samples_on = 1'b0;
    core_reset("decision-directed stretch");
    recommission(0, "zero, blind start");
    until_state(DD1, 8000, "zero skew");
    until_state(DD2, 8000, "zero skew");
    symbols(1500, 12000, "zero skew in DD2");

    // SKEW writes while DD2 symbols flow, then a new start at that skew
    write_skew(-300, "even, branch 1 delayed, written in DD2");
    symbols(300, 6000, "skew -300 after the write in DD2");
    recommission(-300, "even, branch 1 delayed, blind start");
    until_state(DD2, 8000, "skew -300");
    symbols(1000, 8000, "skew -300 in DD2");
    write_skew(301, "odd, branch 0 delayed, written in DD2");
    symbols(300, 6000, "skew 301 after the write in DD2");
    recommission(301, "odd, branch 0 delayed, blind start");
    until_state(DD2, 8000, "skew 301");
    symbols(1000, 8000, "skew 301 in DD2");

    // Noise that opens the slicer error, then the channel again
    channel.noise_rms = 40.0;
    symbols(400, 4000, "noise burst in DD2");
    channel.noise_rms = 1.5;
    symbols(600, 6000, "after the noise burst");

    // CTRL.restart, a cadence break and a reset of each domain in decision-directed symbols
    recommission(301, "odd, branch 0 delayed, blind start");
    until_state(DD2, 8000, "skew 301 before the restart");
    write_register(CTRL, {27'b0, 1'b1, 2'b0, 2'(channel.qam)});
    symbols(300, 4000, "CTRL.restart in DD2");
    recommission(-7, "odd, branch 1 delayed, blind start");
    until_state(DD1, 8000, "skew -7");
    cadence_break(1, CONSECUTIVE, 4, "consecutive strobes on the delayed branch in DD1");
    recommission(-7, "odd, branch 1 delayed, blind start");
    until_state(DD2, 8000, "skew -7 before the resets");
    apb_reset(STATUS, 1'b0, 32'd0, 2, "during a STATUS read in DD2");
    symbols(100, 1000, "after presetn in DD2");
    core_reset("DD2 symbols flowing");
    symbols(100, 2000, "after rst_n in DD2");

    channel_on = 1'b0;
    in_stretch = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    channel = new(11);
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // Zero skew, branch 0 one cycle after branch 1
    samples_on = 1'b1;
    cadence(2, 1);
    symbols(150, 2000, "zero skew");

    // Odd and even positive skews, written in mid-traffic
    write_skew(37, "odd, branch 0 delayed");
    symbols(150, 2000, "skew 37");
    cadence(1, 1);
    write_skew(200, "even, branch 0 delayed");
    set_pattern(0, RANDOM);
    clocks(150);
    set_pattern(0, CONSECUTIVE);
    clocks(20);
    set_pattern(0, GAP2);
    clocks(30);
    set_pattern(0, LONG_GAPS);
    clocks(150);
    set_pattern(0, CADENCE);
    refill_breaks++;
    symbols(150, 3000, "skew 200 after broken strobes on branch 0");

    // Change of reference branch, odd and even negative skews
    cadence(1, 3);
    write_skew(-123, "odd, branch 1 delayed");
    set_pattern(1, CONSECUTIVE);
    clocks(12);
    set_pattern(1, RANDOM);
    clocks(100);
    set_pattern(1, GAP2);
    clocks(24);
    set_pattern(1, CADENCE);
    refill_breaks++;
    symbols(150, 3000, "skew -123 after broken strobes on branch 1");
    write_skew(-2, "even, branch 1 delayed");
    symbols(100, 1000, "skew -2");

    // Breaks of a flowing stream, on the reference and on the delayed branch
    cadence_break(0, CONSECUTIVE, 3, "consecutive strobes on the reference branch");
    cadence_break(1, CONSECUTIVE, 4, "consecutive strobes on the delayed branch");
    cadence_break(0, GAP2, 7, "2-cycle gaps on the reference branch");
    cadence_break(1, GAP2, 9, "2-cycle gaps on the delayed branch");
    cadence_break(0, SILENT, 25, "long gap on the reference branch");
    cadence_break(1, SILENT, 40, "long gap on the delayed branch");
    cadence_break(1, RANDOM, 60, "random strobes on the delayed branch");
    cadence_break(0, RANDOM, 60, "random strobes on the reference branch");

    // Large skews, read across the wrap of the write count
    full_scale = 1'b1;
    write_skew(-1000, "even, branch 1 delayed, wraps");
    set_pattern(1, RANDOM);
    clocks(300);
    set_pattern(1, CADENCE);
    refill_breaks++;
    symbols(400, 8000, "skew -1000");
    cadence_break(1, CONSECUTIVE, 5, "consecutive strobes on the delayed branch at skew -1000");
    cadence_break(1, LONG_GAPS, 200, "long gaps on the delayed branch at skew -1000");
    full_scale = 1'b0;
    cadence(3, 2);
    write_skew(1023, "odd, branch 0 delayed, wraps");
    symbols(400, 8000, "skew 1023");
    cadence_break(0, GAP2, 30, "2-cycle gaps on the delayed branch at skew 1023");
    cadence_break(1, CONSECUTIVE, 2, "consecutive strobes on the reference branch at skew 1023");

    // Core reset in mid-traffic, then skews again from the reset value
    core_reset("skew 1023, symbols flowing");
    symbols(150, 2000, "after rst_n");
    write_skew(64, "even, branch 0 delayed");
    symbols(150, 2000, "skew 64 after rst_n");

    // APB reset in mid-traffic: during a read, then during a SKEW write
    apb_reset(STATUS, 1'b0, 32'd0, 2, "during a STATUS read");
    symbols(100, 1000, "after presetn");
    apb_reset(SKEW, 1'b1, -32'sd300, 2, "during a SKEW write of -300, before the core takes it");
    symbols(150, 3000, "after presetn during a SKEW write");
    apb_reset(SKEW, 1'b1, -32'sd301, 4, "during a SKEW write of -301, after the core takes it");
    symbols(150, 3000, "after presetn during a caught SKEW write");
    write_skew(-1024, "stored as -1023, branch 1 delayed, wraps");
    cadence(1, 2);
    symbols(400, 8000, "skew -1024");

    // Random strobes on both branches, then the cadence again, with a reset of each domain in
    // the random stretch
    set_pattern(0, RANDOM);
    set_pattern(1, RANDOM);
    clocks(300);
    write_skew(5, "odd, branch 0 delayed, in random strobes");
    clocks(200);
    core_reset("random strobes");
    clocks(100);
    write_skew(-77, "odd, branch 1 delayed, in random strobes");
    apb_reset(STATUS, 1'b0, 32'd0, 1, "random strobes");
    clocks(200);
    cadence(2, 2);
    symbols(200, 3000, "skew -77 after random strobes");

    quiet = 1'b1;
    for (int round = 0; round < ROUNDS; round++)
      random_round(round);

    decision_directed();

    samples_on = 1'b0;
    clocks(40);

    // SUMMARY
    $display("skew writes taken by the core: %0d", skew_writes);
    $display("cadence errors: %0d", cadence_errors);
    $display("SKEW writes over the bus: %0d zero, %0d even positive, %0d odd positive, %0d even negative, %0d odd negative",
             skew_kinds[0], skew_kinds[1], skew_kinds[2], skew_kinds[3], skew_kinds[4]);
    $display("stretches of broken strobes on the delayed branch while it refills: %0d", refill_breaks);
    $display("cadence breaks in flowing streams: %0d consecutive, %0d 2-cycle gaps, %0d long gaps, %0d random",
             breaks[CONSECUTIVE], breaks[GAP2], breaks[LONG_GAPS] + breaks[SILENT], breaks[RANDOM]);
    for (int b = 0; b < 2; b++)
      $display("branch %0d strobe gaps: %0d of 1, %0d of 2, %0d of 3, %0d of 4 to 6, %0d of 7 or more", b,
               gap_count[b][0], gap_count[b][1], gap_count[b][2], gap_count[b][3], gap_count[b][4]);
    $display("reads across the wrap: %0d on branch 0, %0d on branch 1", wrapped_reads[0], wrapped_reads[1]);
    $display("resets: %0d rst_n, %0d presetn", core_resets, apb_resets);
    $display("APB transfers: %0d, %0d with pslverr, %0d ended by presetn", apb_transfers, apb_errors, apb_aborted);
    $display("compared: %0d clk cycles, %0d pclk cycles", clk_compares, pclk_compares);
    $display("sym_valid cycles: %0d, %0d of them with a nonzero soft symbol", sym_cycles, sym_nonzero);
    for (int m = 0; m < 4; m++)
      $display("mode %s: %0d clk cycles, %0d soft symbols, of them %0d cycles and %0d symbols in the decision-directed stretch",
               mode_name[m], state_cycles[m], mode_symbols[m], stretch_cycles[m], stretch_symbols[m]);
    $display("mode changes: BLIND to DD1 %0d, DD1 to DD2 %0d, DD1 to BLIND %0d, DD2 to BLIND %0d, DD1 to OUTAGE %0d, DD2 to OUTAGE %0d",
             moves[BLIND][DD1], moves[DD1][DD2], moves[DD1][BLIND], moves[DD2][BLIND], moves[DD1][OUTAGE],
             moves[DD2][OUTAGE]);
    for (int p = 0; p < PORTS; p++)
      if (port_mismatches[p] != 0)
        $display("port %s: %0d mismatching cycles", port_name[p], port_mismatches[p]);
    if (sym_cycles < MIN_SYMBOLS)
      fail($sformatf("only %0d sym_valid cycles, expected at least %0d", sym_cycles, MIN_SYMBOLS));
    if (sym_nonzero < sym_cycles / 2)
      fail($sformatf("only %0d of %0d soft symbols nonzero", sym_nonzero, sym_cycles));
    if (wrapped_reads[0] == 0 || wrapped_reads[1] == 0)
      fail("no read across the wrap on a branch");
    if (cadence_errors == 0)
      fail("no cadence error");
    if (mode_symbols[DD1] < MIN_DD_SYMBOLS || mode_symbols[DD2] < MIN_DD_SYMBOLS)
      fail($sformatf("only %0d DD1 and %0d DD2 symbols, expected at least %0d each", mode_symbols[DD1],
                     mode_symbols[DD2], MIN_DD_SYMBOLS));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("base and derivative differ");
    $finish;
  end

endmodule
