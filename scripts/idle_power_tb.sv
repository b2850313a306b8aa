// Idle power bench

`timescale 1ns/100fs

module idle_power_tb;

  // Take the grade's period from the command line, before any process runs
  function automatic real period_from_args();
    real period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real PERIOD_NS = period_from_args();
  localparam int RESET_CYCLES = 6;
  localparam int PLANNER_CYCLES = 1312;
  // One cycle for where the count starts and one for the registered in_ready
  localparam int PLANNER_MARGIN = 2;
  localparam int BLOCK_ROWS = 4;
  localparam int BLOCK_COLUMNS = 36;
  localparam int CIRCULANT = 576;
  localparam int ADDRESS_LIMIT = 144;
  localparam int ADDRESS_THRESHOLDS = 145;
  localparam int ADDRESS_WINDOW = 146;
  localparam int CONFIG_BEATS = 1 + BLOCK_ROWS * BLOCK_COLUMNS + 3;
  localparam int BEAT_WAIT_LIMIT = 100;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_last = 1'b0;
  logic [47:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        out_last;
  logic [63:0] out_data;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ldpc_decoder dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_last  (in_last),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last (out_last),
    .out_data (out_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Rising edges so far
  longint cycle = 0;
  always @(posedge clk) cycle++;

  int     idle_cycles = 2000;
  string  vcd_path;
  longint window_first;
  longint window_last;
  realtime window_start;
  int     out_beats = 0;
  int     ready_drops = 0;
  int     unknown_cycles = 0;

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // Settled point of the low phase, where the next rising edge's inputs are final
  task automatic next_sample();
    @(negedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  // Default shift of circulant (i, j)
  function automatic logic [15:0] default_shift(int i, int j);
    int a[BLOCK_ROWS] = '{1, 3, 7, 11};
    int c[BLOCK_ROWS] = '{0, 101, 233, 419};
    int b;
    int s;

    b = (13 * j) % 72 + 72 * ((5 * j) % 8);
    s = (a[i] * b + c[i]) % CIRCULANT;
    return 16'(((s / 36) << 6) | (s % 36));
  endfunction

  // Beat n of a configuration packet that writes every register with its default
  function automatic logic [48:0] config_beat(int n);
    int          address;
    logic [15:0] value;

    if (n == 0) return {1'b0, 4'h2, 44'h0};
    address = n - 1;
    if (address < BLOCK_ROWS * BLOCK_COLUMNS) begin
      value = default_shift(address / BLOCK_COLUMNS, address % BLOCK_COLUMNS);
    end else if (address == ADDRESS_LIMIT) begin
      value = 16'd16;
    end else if (address == ADDRESS_THRESHOLDS) begin
      value = 16'(2 | (3 << 3) | (3 << 6) | (4 << 9));
    end else begin
      value = 16'd2;
    end
    return {n == CONFIG_BEATS - 1, 8'(address), 24'h0, value};
  endfunction

  // Offer one beat until a rising edge takes it
  task automatic send_beat(logic [48:0] beat);
    int waited = 0;

    {in_last, in_data} = beat;
    in_valid = 1'b1;
    #(PERIOD_NS / 4.0);
    while (in_ready !== 1'b1) begin
      if ($isunknown(in_ready)) fail("in_ready unknown while a beat waits");
      if (++waited > BEAT_WAIT_LIMIT) fail($sformatf("beat %h not taken in %0d cycles", beat, BEAT_WAIT_LIMIT));
      next_sample();
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // Wait for in_ready after the planner starts; it must first fall if it was taken low
  task automatic wait_planner(string after, bit must_fall);
    longint start = cycle;
    bit     fell = 1'b0;

    forever begin
      next_sample();
      if ($isunknown(in_ready)) begin
        if (cycle - start > PLANNER_CYCLES + PLANNER_MARGIN) fail($sformatf("in_ready unknown %0d cycles after %s", cycle - start, after));
      end else if (in_ready === 1'b0) begin
        fell = 1'b1;
        if (cycle - start > PLANNER_CYCLES + PLANNER_MARGIN) begin
          fail($sformatf("in_ready still low %0d cycles after %s, beyond the planner's %0d", cycle - start, after,
                         PLANNER_CYCLES));
        end
      end else begin
        if (must_fall && !fell) fail($sformatf("in_ready never fell after %s, so the planner's end cannot be seen", after));
        $display("planner done: in_ready up %0d cycles after %s (cycle %0d)", cycle - start, after, cycle);
        return;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_path)) fail("no +vcd=FILE given");
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if (idle_cycles < 1) fail($sformatf("idle_cycles %0d", idle_cycles));

    // Reset, then the planner on the default table
    $display("reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_planner("reset", 1'b0);

    // Configuration packet, then the planner on its table
    $display("cycle %0d: configuration packet of %0d beats", cycle, CONFIG_BEATS);
    @(negedge clk);
    for (int n = 0; n < CONFIG_BEATS; n++) send_beat(config_beat(n));
    $display("cycle %0d: configuration packet taken", cycle);
    wait_planner("the configuration packet's last beat", 1'b1);

    // Idle window, dumped alone
    window_first = cycle + 1;
    window_last = cycle + idle_cycles;
    window_start = $realtime;
    $display("window: cycles %0d to %0d, %0.3f ns to %0.3f ns, dump %s", window_first, window_last,
             window_start, window_start + idle_cycles * PERIOD_NS, vcd_path);
    $dumpfile(vcd_path);
    $dumpvars(0, dut);
    fork
      begin
        #(idle_cycles * PERIOD_NS);
      end
      begin
        forever begin
          @(posedge clk);
          #(PERIOD_NS / 4.0);
          if ($isunknown({in_ready, out_valid, out_last})) unknown_cycles++;
          if (out_valid === 1'b1) out_beats++;
          if (in_ready !== 1'b1) ready_drops++;
          if (cycle % 500 == 0) $display("cycle %0d", cycle);
        end
      end
    join_any
    disable fork;
    $dumpflush;
    $display("window end: cycle %0d, %0.3f ns", cycle, $realtime);

    // Idle means no beat offered and none to take
    if (cycle != window_last) fail($sformatf("window ended at cycle %0d, expected %0d", cycle, window_last));
    if (unknown_cycles > 0) fail($sformatf("port outputs unknown in %0d window cycles", unknown_cycles));
    if (out_beats > 0) fail($sformatf("out_valid high in %0d window cycles", out_beats));
    if (ready_drops > 0) fail($sformatf("in_ready low in %0d window cycles", ready_drops));
    $display("BENCH PASS");
    $finish;
  end

endmodule
