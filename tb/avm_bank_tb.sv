`timescale 1ns/1ps

module avm_bank_tb;

  // CONSTANTS
  localparam real PCLK_PERIOD = 20.0;
  localparam int MAX_STEPS = 8;
  localparam int MAX_BRANCHES = 16;
  localparam int DRAIN = 41;                 // strobe edge to channel 0 beat
  localparam int BUSY = 44;                  // strobe edge to the end of busy with one channel
  localparam int WRITE_BACK = 44;            // strobe edge to last state write-back of channel 0 (vdc)
  localparam int FIRST_WRITE_BACK = 23;      // strobe edge to first state write-back of channel 0
  localparam int READS_ISSUED = 20;          // strobe edge by which channel 0 has issued its state reads
  localparam int LAST_QUANTITY = 32;         // highest result id
  localparam logic [31:0] SENTINEL = 32'h5ea1_0bad;
  localparam logic [31:0] LIST_END = 32'hffff_ffff;

  localparam logic [15:0] A_CTRL = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_NCHAN = 16'h0008;
  localparam logic [15:0] A_STEP_COUNT = 16'h000c;
  localparam logic [15:0] A_OMEGA_NOM = 16'h0010;
  localparam logic [15:0] A_I_SCALE = 16'h0014;
  localparam logic [15:0] A_G_BLEED = 16'h0018;
  localparam logic [15:0] A_LIM_OMEGA = 16'h0020;
  localparam logic [15:0] A_LIM_CURRENT = 16'h0024;
  localparam logic [15:0] A_LIM_INTEGRATOR = 16'h0028;
  localparam logic [15:0] A_LIM_MODULATION = 16'h002c;
  localparam logic [15:0] A_LIM_VDC = 16'h0030;
  localparam logic [15:0] A_PROBE_SEL = 16'h0040;
  localparam logic [15:0] A_SINE = 16'h1000;
  localparam logic [15:0] A_COEF = 16'h2000;
  localparam logic [15:0] A_STATE = 16'h4000;
  localparam logic [15:0] A_VOLT = 16'h6000;
  localparam logic [15:0] A_INJ = 16'h7000;

  // CLOCKS AND RESETS
  real clk_period = 8.333;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    /* verilator lint_off ZERODLY */
    forever #(clk_period / 2.0) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // DUT
  logic        step_strobe = 1'b0;
  logic        sv_valid = 1'b0;
  logic [6:0]  sv_chan = '0;
  logic [23:0] sv_alpha = '0;
  logic [23:0] sv_beta = '0;
  wire         inj_valid;
  wire  [6:0]  inj_chan;
  wire  [23:0] inj_alpha;
  wire  [23:0] inj_beta;
  wire  [95:0] probe_data;
  logic [15:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  avm_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .step_strobe (step_strobe),
    .sv_valid    (sv_valid),
    .sv_chan     (sv_chan),
    .sv_alpha    (sv_alpha),
    .sv_beta     (sv_beta),
    .inj_valid   (inj_valid),
    .inj_chan    (inj_chan),
    .inj_alpha   (inj_alpha),
    .inj_beta    (inj_beta),
    .probe_data  (probe_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASE DATA
  string test_name = "workload";
  string case_dir;
  logic [31:0] case_file [0:2+MAX_STEPS-1];
  logic [31:0] reg_file [0:127];
  logic [31:0] sine_file [0:255];
  logic [31:0] coef_file [0:1023];
  logic [31:0] coef_new_file [0:1023];
  logic [31:0] state_file [0:1535];
  logic [31:0] volt_file [0:MAX_STEPS*256-1];
  logic [31:0] psel_file [0:MAX_STEPS*4-1];
  logic [31:0] inj_file [0:MAX_BRANCHES*MAX_STEPS*256-1];
  logic [31:0] final_file [0:MAX_BRANCHES*1536-1];
  logic [31:0] probe_file [0:MAX_STEPS*4-1];
  logic [31:0] snap_file [0:2*(MAX_STEPS+1)*1536-1];
  logic [31:0] event_file [0:511];
  int steps = 0;
  int branches = 1;
  int step_nchan [0:MAX_STEPS-1];
  int step_interval [0:MAX_STEPS-1];
  int step_beats [0:MAX_STEPS-1];
  bit have_probe = 1'b0;

  // CHECK STATE
  int error_count = 0;
  string first_error = "";
  bit monitors_on = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("ERROR %0.3f ns %s", $realtime, message);
    if (error_count >= 5000)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first at: %s", test_name, error_count, first_error);
    $finish;
  endfunction

  function automatic logic [31:0] sext24(input logic [23:0] value);
    return {{8{value[23]}}, value};
  endfunction

  // FILE LOADING
  // A missing file is only a warning in $readmemh, so the last word of every file is checked.
`define LOAD(NAME, MEM, LAST) \
    MEM[LAST] = SENTINEL; \
    $readmemh({case_dir, "/", NAME}, MEM); \
    if (MEM[LAST] === SENTINEL) begin \
      fail({case_dir, "/", NAME, " is missing or short"}); \
      finish_bench(); \
    end

  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    case_file[0] = SENTINEL;
    $readmemh({case_dir, "/case.hex"}, case_file);
    if (case_file[0] === SENTINEL || case_file[0] > MAX_STEPS || case_file[1] > MAX_BRANCHES) begin
      fail({case_dir, "/case.hex is missing or out of range"});
      finish_bench();
    end
    steps = case_file[0];
    branches = case_file[1];
    for (int k = 0; k < steps; k++) begin
      step_nchan[k] = int'(case_file[2+k][7:0]);
      step_interval[k] = int'(case_file[2+k][23:8]);
      step_beats[k] = int'(case_file[2+k][31:24]);
    end
    `LOAD("sine.hex", sine_file, 255)
    `LOAD("coef.hex", coef_file, 1023)
    `LOAD("state.hex", state_file, 1535)
    `LOAD("volt.hex", volt_file, steps*256-1)
    `LOAD("psel.hex", psel_file, steps*4-1)
    `LOAD("inj.hex", inj_file, branches*steps*256-1)
    `LOAD("final.hex", final_file, branches*1536-1)
    for (int i = 0; i < 128; i++)
      reg_file[i] = LIST_END;
    $readmemh({case_dir, "/regs.hex"}, reg_file);
    if (reg_file[0] === LIST_END) begin
      fail({case_dir, "/regs.hex is missing"});
      finish_bench();
    end
    for (int c = 0; c < 128; c++)
      live[c] = 16'((32'd1 << branches) - 1);
  endtask

  task automatic load_probe();
    `LOAD("probe.hex", probe_file, steps*4-1)
    have_probe = (branches == 1);
  endtask

  task automatic load_snap();
    `LOAD("snap.hex", snap_file, branches*(steps+1)*1536-1)
  endtask

  task automatic load_events();
    for (int i = 0; i < 512; i++)
      event_file[i] = LIST_END;
    $readmemh({case_dir, "/events.hex"}, event_file);
    if (event_file[0] === LIST_END) begin
      fail({case_dir, "/events.hex is missing"});
      finish_bench();
    end
  endtask

  task automatic load_coef_new();
    `LOAD("coef_new.hex", coef_new_file, 1023)
  endtask

  function automatic logic [23:0] inj_expect(input int branch, input int slot, input int axis, input int chan);
    return inj_file[(branch*steps + slot)*256 + 128*axis + chan][23:0];
  endfunction

  function automatic logic [31:0] final_expect(input int branch, input int state, input int chan);
    return final_file[branch*1536 + 128*state + chan];
  endfunction

  function automatic logic [31:0] snap_expect(input int branch, input int slot, input int state, input int chan);
    return snap_file[(branch*(steps+1) + slot)*1536 + 128*state + chan];
  endfunction

  // CLOCK EDGE BOOKKEEPING
  int clk_edge = 0;                 // number of the last rising clk edge
  realtime clk_rise_time = 0.0;
  realtime first_clk_rise_time = 0.0;
  realtime pclk_rise_time = 0.0;
  bit core_in_reset = 1'b1;
  int core_reset_edge = 0;

  // stimulus to the edge process
  bit strobe_expected = 1'b0;
  int strobe_slot = 0;
  int cur_nchan = 1;
  bit beat_tracked = 1'b1;

  // steps
  bit step_active = 1'b0;
  bit step_open = 1'b0;             // a step whose beats and probes are still to be closed
  int step_slot = 0;
  int step_edge = 0;
  int step_n = 0;
  int busy_end = -1000;
  int beats_seen = 0;
  int strobes_accepted = 0;
  int write_bank = 0;
  logic [15:0] live [0:127];
  int fig_channels [0:MAX_STEPS-1];
  int fig_cycles [0:MAX_STEPS-1];
  int fig_drain [0:MAX_STEPS-1];
  int steps_counted = 0;            // steps accepted since the last core reset
  bit overrun_expect = 1'b0;

  // voltage banks as the stream wrote them, word 256a + 128b + c
  logic [31:0] volt_now [0:511];
  logic [31:0] volt_before [0:511];
  int volt_edge [0:511];
  bit volt_known [0:511];
  bit volt_before_known [0:511];

  // outputs
  logic [23:0] probe_held [0:3];
  int probe_changes [0:3];
  bit beat_any = 1'b0;
  logic [6:0] last_chan = '0;
  logic [23:0] last_alpha = '0;
  logic [23:0] last_beta = '0;
  logic [23:0] beat_alpha [0:127];          // last beat of each channel
  logic [23:0] beat_beta [0:127];

  initial begin
    for (int i = 0; i < 512; i++) begin
      volt_known[i] = 1'b0;
      volt_before_known[i] = 1'b0;
      volt_now[i] = '0;
      volt_before[i] = '0;
      volt_edge[i] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      probe_held[p] = '0;
      probe_changes[p] = 0;
    end
    for (int k = 0; k < MAX_STEPS; k++) begin
      fig_channels[k] = 0;
      fig_cycles[k] = 0;
      fig_drain[k] = 0;
    end
  end

  function automatic void close_step();
    if (!step_open)
      return;
    step_open = 1'b0;
    if (step_active && beats_seen != step_n)
      fail($sformatf("step %0d delivered %0d of %0d beats", step_slot, beats_seen, step_n));
    step_active = 1'b0;
    if (step_slot < 0)
      return;
    fig_channels[step_slot] = beats_seen;
    if (have_probe)
      for (int p = 0; p < 4; p++)
        if (probe_held[p] !== probe_file[4*step_slot + p][23:0])
          fail($sformatf("after step %0d probe %0d is %06h, model %06h", step_slot, p,
                         probe_held[p], probe_file[4*step_slot + p][23:0]));
  endfunction

  always @(posedge clk) begin
    clk_edge = clk_edge + 1;
    clk_rise_time = $realtime;
    if (clk_edge == 1)
      first_clk_rise_time = $realtime;
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_edge = clk_edge;
      end
    end else begin
      core_in_reset = 1'b0;
    end

    if (step_strobe && strobe_expected) begin
      close_step();
      step_active = 1'b1;
      step_open = 1'b1;
      step_slot = strobe_slot;
      step_edge = clk_edge;
      step_n = cur_nchan;
      busy_end = clk_edge + BUSY + 6 * (cur_nchan - 1);
      beats_seen = 0;
      strobes_accepted++;
      steps_counted++;
      write_bank = write_bank ^ 1;
      for (int p = 0; p < 4; p++)
        probe_changes[p] = 0;
    end

    if (sv_valid && beat_tracked && !core_in_reset) begin
      for (int a = 0; a < 2; a++) begin
        int index;
        index = 256 * a + 128 * write_bank + int'(sv_chan);
        volt_before[index] = volt_now[index];
        volt_before_known[index] = volt_known[index];
        volt_now[index] = sext24(a == 0 ? sv_alpha : sv_beta);
        volt_known[index] = 1'b1;
        volt_edge[index] = clk_edge;
      end
    end
  end

  always @(posedge pclk)
    pclk_rise_time = $realtime;

  // OUTPUT MONITOR
  function automatic void check_beat(input int sample_edge);
    int chan;
    logic [15:0] match;
    chan = beats_seen;
    if (!step_active || chan >= step_n) begin
      fail($sformatf("beat for channel %0d outside a step (edge %0d)", inj_chan, sample_edge));
      return;
    end
    if (int'(inj_chan) != chan)
      fail($sformatf("step %0d beat %0d carries channel %0d", step_slot, chan, inj_chan));
    if (sample_edge - step_edge != DRAIN + 6 * chan)
      fail($sformatf("step %0d channel %0d beat at edge %0d, expected %0d", step_slot, chan,
                     sample_edge - step_edge, DRAIN + 6 * chan));
    if (step_slot < 0) begin
      beats_seen++;
      return;
    end
    if (chan == 0)
      fig_drain[step_slot] = sample_edge - step_edge;
    fig_cycles[step_slot] = sample_edge - step_edge;
    match = '0;
    for (int b = 0; b < branches; b++)
      if (live[chan][b] && inj_alpha == inj_expect(b, step_slot, 0, chan) &&
          inj_beta == inj_expect(b, step_slot, 1, chan))
        match[b] = 1'b1;
    if (match == 0) begin
      int b0;
      b0 = 0;
      for (int b = branches - 1; b >= 0; b--)
        if (live[chan][b])
          b0 = b;
      fail($sformatf("step %0d channel %0d injection %06h %06h, model %06h %06h", step_slot, chan,
                     inj_alpha, inj_beta, inj_expect(b0, step_slot, 0, chan), inj_expect(b0, step_slot, 1, chan)));
    end else begin
      live[chan] = match;
    end
    beats_seen++;
  endfunction

  always @(negedge clk) begin
    if (monitors_on) begin
      if (core_in_reset && clk_edge >= core_reset_edge + 3) begin
        if (inj_valid !== 1'b0)
          fail("inj_valid is 1 from the third edge of a core reset");
        if (probe_data !== '0)
          fail("probe_data is not 0 from the third edge of a core reset");
        if (step_active) begin
          step_active = 1'b0;
          step_open = 1'b0;
        end
        busy_end = -1000;
      end

      if (inj_valid === 1'b1) begin
        check_beat(clk_edge + 1);
        beat_any = 1'b1;
        last_chan = inj_chan;
        last_alpha = inj_alpha;
        last_beta = inj_beta;
        beat_alpha[inj_chan] = inj_alpha;
        beat_beta[inj_chan] = inj_beta;
      end else if (beat_any && (inj_chan !== last_chan || inj_alpha !== last_alpha || inj_beta !== last_beta)) begin
        fail("injection data changed between beats");
        last_chan = inj_chan;
        last_alpha = inj_alpha;
        last_beta = inj_beta;
      end

      for (int p = 0; p < 4; p++) begin
        logic [23:0] value;
        value = probe_data[24*p +: 24];
        if (value !== probe_held[p]) begin
          if (core_in_reset) begin
            if (value !== '0)
              fail($sformatf("probe %0d changed to %06h in a core reset", p, value));
          end else if (!step_open || clk_edge > busy_end + 2) begin
            fail($sformatf("probe %0d changed to %06h outside a step", p, value));
          end else begin
            probe_changes[p]++;
            if (probe_changes[p] > 1)
              fail($sformatf("probe %0d changed twice in step %0d", p, step_slot));
            if (have_probe && step_slot >= 0 && value !== probe_file[4*step_slot + p][23:0])
              fail($sformatf("step %0d probe %0d is %06h, model %06h", step_slot, p, value,
                             probe_file[4*step_slot + p][23:0]));
          end
          probe_held[p] = value;
        end
      end
    end
  end

  // outputs launch from flops without reset, so they change only at their own clock edge
  always @(inj_valid or inj_chan or inj_alpha or inj_beta or probe_data)
    if (monitors_on && $realtime != clk_rise_time)
      fail("an injection or probe output changed between clk edges");

  always @(apb_prdata or apb_pready or apb_pslverr)
    if (monitors_on && $realtime != pclk_rise_time)
      fail("an APB output changed between pclk edges");

  // WATCHDOG
  initial begin
    #(8.0e6);
    fail("watchdog: the run did not finish in 8 ms");
    finish_bench();
  end

  // WAITS
  task automatic wait_edge(input int edge_number);
    @(negedge clk);
    while (clk_edge + 1 < edge_number)
      @(negedge clk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // APB MASTER
  int apb_issue_edge = 0;
  int apb_done_edge = 0;
  realtime apb_select_time = 0.0;
  realtime apb_done_time = 0.0;
  int apb_transfers = 0;            // completed since the APB side last left reset
  logic [31:0] last_rdata;
  bit last_error;
  bit last_aborted;

  // One process runs the protocol and the check, so every call site stays small.
  localparam int EXPECT_NOTHING = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_VALUE = 2;
  localparam int EXPECT_ERROR = 3;
  bit apb_go = 1'b0;
  bit apb_at_once = 1'b0;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  int request_expect;
  logic [31:0] request_value;

  always begin
    int waits;
    wait (apb_go);
    if (!apb_at_once)
      @(negedge pclk);
    waits = 0;
    last_aborted = 1'b0;
    last_error = 1'b0;
    last_rdata = '0;
    apb_issue_edge = clk_edge;
    apb_select_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request_write;
    apb_paddr = request_address;
    apb_pwdata = request_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      #(PCLK_PERIOD / 2.0 - 1.0);
      if (!presetn) begin
        last_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
      waits++;
      if (waits > 4000) begin
        fail($sformatf("APB transfer to %04h timed out", request_address));
        last_aborted = 1'b1;
        break;
      end
    end
    if (!last_aborted) begin
      last_rdata = apb_prdata;
      last_error = apb_pslverr;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_done_edge = clk_edge;
    apb_done_time = $realtime;
    if (!last_aborted) begin
      apb_transfers++;
      if (last_error && last_rdata !== '0)
        fail($sformatf("apb_prdata is %08h with apb_pslverr at %04h", last_rdata, request_address));
      if (request_expect == EXPECT_ERROR && !last_error)
        fail($sformatf("%s %04h did not end with apb_pslverr", request_write ? "write to" : "read of",
                       request_address));
      if ((request_expect == EXPECT_OKAY || request_expect == EXPECT_VALUE) && last_error)
        fail($sformatf("%s %04h ended with apb_pslverr", request_write ? "write to" : "read of", request_address));
      else if (request_expect == EXPECT_VALUE && last_rdata !== request_value)
        fail($sformatf("read of %04h gave %08h, expected %08h", request_address, last_rdata, request_value));
    end else if (request_expect != EXPECT_NOTHING) begin
      fail($sformatf("transfer to %04h was cut", request_address));
    end
    apb_go = 1'b0;
  end

  task automatic apb_request(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             input int expect_kind, input logic [31:0] value, input bit at_once);
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_expect = expect_kind;
    request_value = value;
    apb_at_once = at_once;
    apb_go = 1'b1;
    wait (!apb_go);
  endtask

  // The caller is at a falling pclk edge, so the setup phase is sampled at the next rising edge.
  task automatic apb_now(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    apb_request(write, address, wdata, EXPECT_NOTHING, '0, 1'b1);
  endtask

  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    apb_request(write, address, wdata, EXPECT_NOTHING, '0, 1'b0);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    apb_request(1'b1, address, data, EXPECT_OKAY, '0, 1'b0);
  endtask

  task automatic apb_write_error(input logic [15:0] address, input logic [31:0] data);
    apb_request(1'b1, address, data, EXPECT_ERROR, '0, 1'b0);
  endtask

  task automatic apb_read(input logic [15:0] address);
    apb_request(1'b0, address, '0, EXPECT_NOTHING, '0, 1'b0);
  endtask

  task automatic apb_read_okay(input logic [15:0] address);
    apb_request(1'b0, address, '0, EXPECT_OKAY, '0, 1'b0);
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected);
    apb_request(1'b0, address, '0, EXPECT_VALUE, expected, 1'b0);
  endtask

  task automatic apb_read_error(input logic [15:0] address);
    apb_request(1'b0, address, '0, EXPECT_ERROR, '0, 1'b0);
  endtask

  function automatic logic [15:0] state_address(input int state, input int chan);
    return A_STATE + 16'(4 * (128 * state + chan));
  endfunction

  function automatic logic [15:0] coef_address(input int chan, input int word, input int half);
    return A_COEF + 16'(8 * (4 * chan + word) + 4 * half);
  endfunction

  // RESETS
  task automatic power_up();
    monitors_on = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    apb_transfers = 0;
    @(negedge clk);
    rst_n = 1'b1;
    write_bank = 0;
    steps_counted = 0;
    cur_nchan = 1;
    wait_clk(12);
    monitors_on = 1'b1;
  endtask

  // Asserted away from both clock edges, as an asynchronous reset arrives.
  task automatic core_reset_assert();
    @(negedge clk);
    /* verilator lint_off ZERODLY */
    #(clk_period * 0.12);
    /* verilator lint_on ZERODLY */
    rst_n = 1'b0;
    write_bank = 0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    /* verilator lint_off ZERODLY */
    #(clk_period * 0.2);
    /* verilator lint_on ZERODLY */
    rst_n = 1'b1;
    steps_counted = 0;
    overrun_expect = 1'b0;
    cur_nchan = 1;
  endtask

  // BEATS AND STROBES
  task automatic drive_beat(input int chan, input logic [23:0] alpha, input logic [23:0] beta, input bit tracked);
    sv_valid = 1'b1;
    sv_chan = 7'(chan);
    sv_alpha = alpha;
    sv_beta = beta;
    beat_tracked = tracked;
  endtask

  task automatic idle_beat();
    sv_valid = 1'b0;
    beat_tracked = 1'b1;
  endtask

  task automatic stream_step(input int slot, input int skip);
    for (int c = 0; c < step_beats[slot]; c++) begin
      if (c == skip)
        continue;
      @(negedge clk);
      drive_beat(c, volt_file[256*slot + c][23:0], volt_file[256*slot + 128 + c][23:0], 1'b1);
    end
    @(negedge clk);
    idle_beat();
  endtask

  bit stream_pending = 1'b0;
  int stream_slot = 0;
  int stream_start = 0;
  int stream_skip = -1;

  always begin
    wait (stream_pending);
    wait_edge(stream_start);
    stream_step(stream_slot, stream_skip);
    stream_pending = 1'b0;
    stream_skip = -1;
  end

  task automatic request_stream(input int slot, input int start);
    if (stream_pending)
      fail("bench: a stream is still pending");
    stream_slot = slot;
    stream_start = start;
    stream_pending = 1'b1;
  endtask

  // Strobe sampled at edge_number, which must lie at least two edges ahead.
  task automatic strobe_at(input int edge_number, input bit accept, input int slot);
    @(negedge clk);
    if (clk_edge + 1 > edge_number)
      fail($sformatf("bench late for the strobe at edge %0d", edge_number));
    while (clk_edge + 1 < edge_number)
      @(negedge clk);
    if (!accept && step_active && clk_edge + 1 <= busy_end)
      overrun_expect = 1'b1;
    step_strobe = 1'b1;
    strobe_expected = accept;
    strobe_slot = slot;
    @(negedge clk);
    step_strobe = 1'b0;
    strobe_expected = 1'b0;
  endtask

  // REGISTERS AND MEMORIES
  task automatic write_case_regs();
    for (int i = 0; i < 126 && reg_file[i] !== LIST_END; i += 2) begin
      apb_write(reg_file[i][15:0], reg_file[i+1]);
      if (reg_file[i][15:0] == A_NCHAN)
        cur_nchan = int'(reg_file[i+1]);
    end
    for (int p = 0; p < 4; p++)
      apb_write(A_PROBE_SEL + 16'(4 * p), psel_file[p]);
  endtask

  task automatic set_nchan(input int count);
    apb_write(A_NCHAN, 32'(count));
    cur_nchan = count;
  endtask

  task automatic load_sine();
    for (int i = 0; i < 256; i++)
      apb_write(A_SINE + 16'(4 * i), sine_file[i]);
  endtask

  task automatic load_coefs(input int first, input int count);
    for (int c = first; c < first + count; c++)
      for (int h = 0; h < 8; h++)
        apb_write(A_COEF + 16'(8 * c * 4 + 4 * h), coef_file[8*c + h]);
  endtask

  task automatic load_states(input int first, input int count);
    for (int s = 0; s < 12; s++)
      for (int c = first; c < first + count; c++)
        apb_write(state_address(s, c), state_file[128*s + c]);
  endtask

  task automatic load_plant(input int count);
    load_sine();
    load_coefs(0, count);
    load_states(0, count);
  endtask

  // Reads back the states of a channel and keeps the branches that match all twelve words.
  task automatic check_final_states(input int first, input int count);
    logic [31:0] word [0:11];
    for (int c = first; c < first + count; c++) begin
      logic [15:0] match;
      for (int s = 0; s < 12; s++) begin
        apb_read(state_address(s, c));
        word[s] = last_rdata;
        if (last_error)
          fail($sformatf("state %0d of channel %0d: read ended with apb_pslverr", s, c));
      end
      match = '0;
      for (int b = 0; b < branches; b++) begin
        bit same;
        same = live[c][b];
        for (int s = 0; s < 12; s++)
          if (word[s] !== final_expect(b, s, c))
            same = 1'b0;
        match[b] = same;
      end
      if (match == 0) begin
        int b0;
        b0 = 0;
        for (int b = branches - 1; b >= 0; b--)
          if (live[c][b])
            b0 = b;
        for (int s = 0; s < 12; s++)
          if (word[s] !== final_expect(b0, s, c))
            fail($sformatf("channel %0d state %0d reads %08h, model %08h", c, s, word[s], final_expect(b0, s, c)));
      end else begin
        live[c] = match;
      end
    end
  endtask

  task automatic check_untouched_states(input int first, input int count);
    for (int c = first; c < first + count; c++)
      for (int s = 0; s < 12; s++)
        apb_expect(state_address(s, c), state_file[128*s + c]);
  endtask

  function automatic bit upper_ok(input logic [31:0] word);
    return word[31:24] == 8'h00 || word[31:24] == {8{word[23]}};
  endfunction

  // Injection window: bits [23:0] as the beat, bits [31:24] either 0 or the sign.
  task automatic check_inj_word(input int slot, input int axis, input int chan);
    bit found;
    apb_read(A_INJ + 16'(4 * (128 * axis + chan)));
    found = 1'b0;
    for (int b = 0; b < branches; b++)
      if (live[chan][b] && last_rdata[23:0] == inj_expect(b, slot, axis, chan))
        found = 1'b1;
    if (last_error || !found || !upper_ok(last_rdata))
      fail($sformatf("injection window axis %0d channel %0d reads %08h (error %0d), step %0d gave %06h",
                     axis, chan, last_rdata, last_error, slot, inj_expect(0, slot, axis, chan)));
  endtask

  task automatic check_inj_window(input int slot, input int count);
    for (int a = 0; a < 2; a++)
      for (int c = 0; c < count; c++)
        check_inj_word(slot, a, c);
  endtask

  task automatic check_volt_word(input int index);
    logic [31:0] value;
    apb_read(A_VOLT + 16'(4 * index));
    value = last_rdata;
    if (last_error)
      fail($sformatf("voltage word %0d: read ended with apb_pslverr", index));
    else if (volt_known[index]) begin
      if (volt_edge[index] >= apb_issue_edge - 2) begin
        if (value !== volt_now[index] && !(volt_before_known[index] ? value === volt_before[index] : 1'b1))
          fail($sformatf("voltage word %0d reads %08h, stream wrote %08h", index, value, volt_now[index]));
      end else if (value !== volt_now[index]) begin
        fail($sformatf("voltage word %0d reads %08h, stream wrote %08h", index, value, volt_now[index]));
      end
    end
  endtask

  task automatic check_volt_banks(input int count);
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < 2; b++)
        for (int c = 0; c < count; c++)
          check_volt_word(256 * a + 128 * b + c);
  endtask

  // BUSY is checked only where the sampling window does not touch a step boundary.
  task automatic check_status(input bit overrun);
    int issue;
    int accepted_then;
    accepted_then = strobes_accepted;
    apb_read(A_STATUS);
    issue = apb_issue_edge;
    if (last_error) begin
      fail("STATUS read ended with apb_pslverr");
    end else begin
      if (last_rdata[31:2] != 0 || last_rdata[1] !== overrun)
        fail($sformatf("STATUS reads %08h, OVERRUN should be %0d", last_rdata, overrun));
      if (strobes_accepted == accepted_then) begin
        if (apb_done_edge < busy_end - 2 && issue > step_edge + 2 && last_rdata[0] !== 1'b1)
          fail("STATUS.BUSY is 0 during a step");
        if (issue > busy_end + 2 && last_rdata[0] !== 1'b0)
          fail("STATUS.BUSY is 1 after the step");
      end
    end
  endtask

  // SUSTAINED STEPPING
  task automatic run_steps(input int first, input int last, input int start_edge);
    int t;
    t = start_edge;
    for (int k = first; k <= last; k++) begin
      if (step_nchan[k] != cur_nchan)
        fail("bench: NCHAN changes inside run_steps");
      strobe_at(t, 1'b1, k);
      if (k < last)
        request_stream(k + 1, t + 60);
      t += step_interval[k];
    end
    wait_edge(busy_end + 4);
    close_step();
  endtask

  task automatic first_steps(input int first, input int last);
    stream_step(first, -1);
    run_steps(first, last, clk_edge + 20);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload(input string name, input string prefix, input string drain_name);
    load_case(name);
    load_probe();
    power_up();
    load_plant(step_nchan[0]);
    write_case_regs();
    apb_write(A_CTRL, 32'h1);
    first_steps(0, steps - 1);
    check_status(1'b0);
    apb_expect(A_STEP_COUNT, 32'(steps));
    check_final_states(0, step_nchan[0]);
    check_inj_window(steps - 1, step_nchan[0]);
    begin
      int channels;
      int cycles;
      int drain;
      channels = 1000;
      cycles = 0;
      drain = 0;
      for (int k = 0; k < steps; k++) begin
        if (fig_channels[k] < channels)
          channels = fig_channels[k];
        if (fig_cycles[k] > cycles)
          cycles = fig_cycles[k];
        if (fig_drain[k] > drain)
          drain = fig_drain[k];
      end
      $display("FIGURE %s_channels %0d", prefix, channels);
      $display("FIGURE %s_cycles %0d", prefix, cycles);
      $display("FIGURE %s %0d", drain_name, drain);
    end
  endtask

  // RUN: LIMITS AND PROBE
  task automatic run_plain(input string name);
    load_case(name);
    load_probe();
    power_up();
    load_plant(step_nchan[0]);
    write_case_regs();
    apb_write(A_CTRL, 32'h1);
    first_steps(0, steps - 1);
    check_final_states(0, step_nchan[0]);
    check_inj_window(steps - 1, step_nchan[0]);
  endtask

  // This run is made with scan_mode at 1, which only opens the clock gates and bypasses the reset
  // synchronizers, so every result must stay the same.
  task automatic run_probe();
    load_case("probe");
    load_probe();
    scan_mode = 1'b1;
    power_up();
    if (probe_data !== '0)
      fail("probe_data is not 0 after reset");
    load_plant(step_nchan[0]);
    write_case_regs();
    apb_write(A_CTRL, 32'h1);
    stream_step(0, -1);
    for (int k = 0; k < steps; k++) begin
      for (int p = 0; p < 4; p++)
        if (psel_file[4*k + p] != (k == 0 ? psel_file[p] : psel_file[4*(k-1) + p])) begin
          apb_write(A_PROBE_SEL + 16'(4 * p), psel_file[4*k + p]);
          apb_expect(A_PROBE_SEL + 16'(4 * p), psel_file[4*k + p]);
        end
      // a new selection holds the old word until its result is formed
      wait_clk(30);
      strobe_at(clk_edge + 3, 1'b1, k);
      if (k + 1 < steps)
        request_stream(k + 1, step_edge + 60);
      wait_edge(step_edge + step_interval[k] - 4);
      close_step();
    end
    check_final_states(0, step_nchan[0]);
    sweep_probes(step_nchan[0]);
  endtask

  // New states as the program numbers them, -1 for a result that is not written back
  function automatic int written_state(input int quantity);
    case (quantity)
      6: return 9;
      7: return 8;
      12: return 10;
      13: return 11;
      24, 25: return quantity - 22;
      26, 27: return quantity - 26;
      28, 29: return quantity - 24;
      30: return 7;
      32: return 6;
      default: return -1;
    endcase
  endfunction

  // All four probes select the same result for one more step each, so they must show one word. That
  // word must also match the state written back or the injection sent for that channel.
  task automatic sweep_probes(input int n);
    for (int q = 0; q <= LAST_QUANTITY; q++) begin
      int chan;
      logic [23:0] word;
      chan = (5 * q + 1) % n;
      for (int p = 0; p < 4; p++)
        apb_write(A_PROBE_SEL + 16'(4 * p), 32'(chan) << 8 | 32'(q));
      strobe_at(clk_edge + 3, 1'b1, -1);
      wait_edge(busy_end + 4);
      close_step();

      word = probe_data[23:0];
      for (int p = 1; p < 4; p++)
        if (probe_data[24*p +: 24] !== word)
          fail($sformatf("quantity %0d of channel %0d: probe %0d shows %06h, probe 0 %06h", q, chan, p,
                         probe_data[24*p +: 24], word));
      if (q == 28 && word !== beat_alpha[chan])
        fail($sformatf("probe of i2_alpha of channel %0d is %06h, beat %06h", chan, word, beat_alpha[chan]));
      if (q == 29 && word !== beat_beta[chan])
        fail($sformatf("probe of i2_beta of channel %0d is %06h, beat %06h", chan, word, beat_beta[chan]));
      if (written_state(q) >= 0) begin
        apb_read(state_address(written_state(q), chan));
        if (last_error || last_rdata[23:0] !== word)
          fail($sformatf("probe of quantity %0d of channel %0d is %06h, state %0d reads %08h", q, chan, word,
                         written_state(q), last_rdata));
      end
    end
  endtask

  // RUN: APB
  logic [31:0] reg_expect [0:19];

  function automatic logic [31:0] reset_value(input int index);
    return index == 2 ? 32'd1 : 32'd0;
  endfunction

  function automatic logic [31:0] field_mask(input int index);
    case (index)
      0: return 32'h0000_0001;
      2: return 32'h0000_00ff;
      4, 5: return 32'h00ff_ffff;
      6: return 32'h0000_ffff;
      8, 9, 10, 11, 12: return 32'h007f_ffff;
      16, 17, 18, 19: return 32'h0000_7f3f;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_register(input int index);
    return index <= 6 || (index >= 8 && index <= 12) || index >= 16;
  endfunction

  task automatic check_all_registers();
    for (int i = 0; i < 20; i++)
      if (is_register(i) && i != 1 && i != 3)
        apb_expect(16'(4 * i), reg_expect[i]);
  endtask

  // Addresses inside the register window with no register: either outcome, but no effect.
  task automatic check_register_holes();
    for (int i = 0; i < 20; i++)
      if (!is_register(i)) begin
        apb_read(16'(4 * i));
        if (last_rdata !== '0)
          fail($sformatf("unassigned register address %04h reads %08h", 4 * i, last_rdata));
        apb(1'b1, 16'(4 * i), 32'hffff_ffff);
      end
  endtask

  task automatic run_apb();
    load_case("apb");
    power_up();

    // reset values
    for (int i = 0; i < 20; i++)
      reg_expect[i] = reset_value(i);
    for (int i = 0; i < 20; i++)
      if (is_register(i))
        apb_expect(16'(4 * i), reset_value(i));
    check_register_holes();

    // field masks, read back as stored
    // A PROBE_SEL pattern whose QUANTITY is above the last id is refused and leaves the register as it was,
    // so the last two patterns cover every field bit with a QUANTITY that is taken.
    for (int i = 0; i < 20; i++)
      if (is_register(i) && i != 1 && i != 2 && i != 3) begin
        logic [31:0] pattern [0:4];
        pattern = '{32'hffff_fffb, 32'h5a5a_5a5a, 32'ha5a5_a5a5, 32'hffff_ffe0, 32'hffff_ffdf};
        for (int j = 0; j < (i >= 16 ? 5 : 3); j++) begin
          if (i >= 16 && pattern[j][5:0] > LAST_QUANTITY) begin
            apb_write_error(16'(4 * i), pattern[j]);
          end else begin
            apb_write(16'(4 * i), pattern[j]);
            reg_expect[i] = pattern[j] & field_mask(i);
          end
          apb_expect(16'(4 * i), reg_expect[i]);
        end
      end
    apb_write(A_CTRL, 32'h0);
    reg_expect[0] = 32'h0;

    // NCHAN range
    set_nchan(128);
    reg_expect[2] = 32'd128;
    apb_expect(A_NCHAN, 32'd128);
    apb_write_error(A_NCHAN, 32'd0);
    apb_write_error(A_NCHAN, 32'd129);
    apb_write_error(A_NCHAN, 32'd255);
    apb_expect(A_NCHAN, 32'd128);
    set_nchan(1);
    reg_expect[2] = 32'd1;
    apb_expect(A_NCHAN, 32'd1);
    set_nchan(77);
    reg_expect[2] = 32'd77;
    apb_expect(A_NCHAN, 32'd77);

    // QUANTITY range, every id taken
    for (int p = 0; p < 4; p++) begin
      logic [31:0] selection [0:5];
      selection = '{32'h0000_1b00 | 32'(p) << 8 | 32'd27, 32'h0000_4c1c, 32'h0000_001f, 32'h0000_7f1d,
                    32'h0000_6a20, 32'hffff_ffde ^ 32'(p) << 8};
      for (int j = 0; j < 6; j++) begin
        apb_write(A_PROBE_SEL + 16'(4 * p), selection[j]);
        reg_expect[16 + p] = selection[j] & field_mask(16 + p);
        apb_expect(A_PROBE_SEL + 16'(4 * p), reg_expect[16 + p]);
      end
    end

    // QUANTITY above the last id refused
    for (int p = 0; p < 4; p++) begin
      logic [31:0] refused [0:3];
      refused = '{32'h0000_0021, 32'h0000_003f, 32'h0000_3321 ^ 32'(p) << 8, 32'hffff_ffff};
      apb_write(A_PROBE_SEL + 16'(4 * p), 32'h0000_0520 | 32'(p) << 8);
      reg_expect[16 + p] = 32'h0000_0520 | 32'(p) << 8;
      apb_expect(A_PROBE_SEL + 16'(4 * p), reg_expect[16 + p]);
      for (int j = 0; j < 4; j++) begin
        apb_write_error(A_PROBE_SEL + 16'(4 * p), refused[j]);
        apb_expect(A_PROBE_SEL + 16'(4 * p), reg_expect[16 + p]);
      end
    end

    // read-only registers and bits [1:0] of the address
    apb_write_error(A_STEP_COUNT, 32'h0000_0005);
    apb_expect(A_STEP_COUNT, 32'h0);
    apb_write(A_STATUS, 32'hffff_ffff);
    apb_expect(A_STATUS, 32'h0);
    apb_expect(A_NCHAN | 16'h3, 32'd77);
    apb_write(A_OMEGA_NOM | 16'h2, 32'h0012_3456);
    reg_expect[4] = 32'h0012_3456;
    apb_expect(A_OMEGA_NOM | 16'h1, 32'h0012_3456);
    check_all_registers();

    // unmapped and read-only windows
    begin
      logic [15:0] unmapped [0:13];
      unmapped = '{16'h0050, 16'h0ffc, 16'h1400, 16'h1ffc, 16'h3000, 16'h3ffc, 16'h5800,
                   16'h5ffc, 16'h6800, 16'h6ffc, 16'h7400, 16'h7ffc, 16'h8000, 16'hfffc};
      for (int i = 0; i < 14; i++) begin
        apb_read_error(unmapped[i]);
        apb_write_error(unmapped[i], 32'hdead_0000 | 32'(i));
      end
    end

    // memory windows with a walking address bit
    load_sine();
    for (int i = 0; i < 256; i++)
      apb_expect(A_SINE + 16'(4 * i), sine_file[i]);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      int c;
      int w;
      c = (bit_index < 2) ? 0 : (1 << (bit_index - 2));
      w = (bit_index < 2) ? (1 << bit_index) : 0;
      if (c > 127)
        c = 127;
      apb_write(coef_address(c, w, 0), 32'hc0ef_0000 | 32'(bit_index));
      apb_write(coef_address(c, w, 1), 32'h1234_0000 | 32'(bit_index));
    end
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      int c;
      int w;
      c = (bit_index < 2) ? 0 : (1 << (bit_index - 2));
      w = (bit_index < 2) ? (1 << bit_index) : 0;
      if (c > 127)
        c = 127;
      apb_expect(coef_address(c, w, 0), 32'hc0ef_0000 | 32'(bit_index));
      apb_expect(coef_address(c, w, 1), 32'h1234_0000 | 32'(bit_index));
    end
    for (int s = 0; s < 12; s++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        apb_write(state_address(s, bit_index == 7 ? 127 : (1 << bit_index) >> 1), 32'hdead_0000 | 32'(16 * s + bit_index));
    for (int s = 0; s < 12; s++)
      for (int bit_index = 0; bit_index < 8; bit_index++)
        apb_expect(state_address(s, bit_index == 7 ? 127 : (1 << bit_index) >> 1), 32'hdead_0000 | 32'(16 * s + bit_index));

    // read-only windows keep their content
    for (int c = 0; c < 8; c++)
      drive_beat_now(c, 24'h100000 + 24'(c), 24'h800001 + 24'(c));
    check_volt_banks(8);
    apb_write_error(A_VOLT + 16'h0004, 32'h0000_0bad);
    apb_write_error(A_VOLT + 16'h0404, 32'h0000_0bad);
    apb_write_error(A_INJ, 32'h0000_0bad);
    apb_write_error(A_INJ + 16'h03fc, 32'h0000_0bad);
    check_volt_banks(8);

    // coefficient staging
    check_staging();

    // a short step, with an overrun and the injection window
    load_coefs(0, 3);
    load_states(0, 3);
    write_case_regs();
    stream_step(0, -1);
    apb_write(A_CTRL, 32'h1);
    strobe_at(clk_edge + 4, 1'b1, 0);
    strobe_at(clk_edge + 12, 1'b0, 0);
    wait_edge(busy_end + 4);
    close_step();
    check_status(1'b1);
    apb_write(A_STATUS, 32'h0000_0001);
    check_status(1'b1);
    apb_write(A_STATUS, 32'h0000_0000);
    check_status(1'b1);
    apb_write(A_STATUS, 32'h0000_0002);
    check_status(1'b0);
    apb_expect(A_STEP_COUNT, 32'd1);
    check_final_states(0, 3);
    check_inj_window(0, 3);
    check_volt_banks(8);
    apb_write_error(A_STEP_COUNT, 32'h0);
    apb_expect(A_STEP_COUNT, 32'd1);

    // nothing above reached another word
    for (int i = 0; i < 256; i++)
      apb_expect(A_SINE + 16'(4 * i), sine_file[i]);
    for (int s = 0; s < 12; s++)
      for (int bit_index = 3; bit_index < 8; bit_index++)
        apb_expect(state_address(s, bit_index == 7 ? 127 : (1 << bit_index) >> 1), 32'hdead_0000 | 32'(16 * s + bit_index));
  endtask

  task automatic drive_beat_now(input int chan, input logic [23:0] alpha, input logic [23:0] beta);
    @(negedge clk);
    drive_beat(chan, alpha, beta, 1'b1);
    @(negedge clk);
    idle_beat();
  endtask

  task automatic check_staging();
    logic [31:0] lower;
    logic [31:0] upper;
    // lower then upper commits, reads show the memory until then
    apb_write(coef_address(5, 1, 0), 32'h1111_0001);
    apb_write(coef_address(5, 1, 1), 32'h2222_0001);
    apb_write(coef_address(5, 1, 0), 32'h3333_0002);
    apb_expect(coef_address(5, 1, 0), 32'h1111_0001);
    apb_expect(coef_address(5, 1, 1), 32'h2222_0001);
    apb_expect(A_SINE + 16'h0010, sine_file[4]);
    apb_write(coef_address(5, 1, 1), 32'h4444_0002);
    apb_expect(coef_address(5, 1, 0), 32'h3333_0002);
    apb_expect(coef_address(5, 1, 1), 32'h4444_0002);

    // upper alone, with the staging register empty
    apb_write_error(coef_address(5, 1, 1), 32'h5555_0003);
    apb_expect(coef_address(5, 1, 0), 32'h3333_0002);
    apb_expect(coef_address(5, 1, 1), 32'h4444_0002);

    // upper of another word writes nothing
    apb_write(coef_address(6, 2, 0), 32'h6666_0004);
    apb_write(coef_address(6, 2, 1), 32'h7777_0004);
    apb_write(coef_address(6, 2, 0), 32'h8888_0005);
    apb_write_error(coef_address(6, 3, 1), 32'h9999_0005);
    apb_write_error(coef_address(7, 2, 1), 32'h9999_0006);
    apb_expect(coef_address(6, 2, 0), 32'h6666_0004);
    apb_expect(coef_address(6, 2, 1), 32'h7777_0004);
    // the staging register may or may not survive a refused upper write
    apb(1'b1, coef_address(6, 2, 1), 32'haaaa_0005);
    lower = last_error ? 32'h6666_0004 : 32'h8888_0005;
    upper = last_error ? 32'h7777_0004 : 32'haaaa_0005;
    apb_expect(coef_address(6, 2, 0), lower);
    apb_expect(coef_address(6, 2, 1), upper);

    // a lower half replaces the staged one
    apb_write(coef_address(8, 0, 0), 32'hbbbb_0007);
    apb_write(coef_address(8, 3, 0), 32'hcccc_0007);
    apb_write_error(coef_address(8, 0, 1), 32'hdddd_0007);
    apb_write(coef_address(8, 3, 0), 32'heeee_0008);
    apb_write(coef_address(8, 3, 1), 32'hffff_0008);
    apb_expect(coef_address(8, 3, 0), 32'heeee_0008);
    apb_expect(coef_address(8, 3, 1), 32'hffff_0008);
    apb_write(coef_address(8, 0, 0), 32'h0101_0009);
    apb_write(coef_address(8, 0, 0), 32'h0202_0009);
    apb_write(coef_address(8, 0, 1), 32'h0303_0009);
    apb_expect(coef_address(8, 0, 0), 32'h0202_0009);
    apb_expect(coef_address(8, 0, 1), 32'h0303_0009);
  endtask

  // RUN: OVERRUN
  task automatic run_overrun();
    int t0;
    int n;
    load_case("overrun");
    load_probe();
    power_up();
    load_plant(step_nchan[0]);
    write_case_regs();
    n = step_nchan[0];
    apb_write(A_CTRL, 32'h1);
    stream_step(0, -1);

    // step 0 with three strobes while busy, an odd count, and a beat in one of their cycles
    t0 = clk_edge + 20;
    strobe_at(t0, 1'b1, 0);
    fork
      begin
        wait_edge(t0 + 50);
        for (int c = 0; c < n; c++) begin
          @(negedge clk);
          if (c == 3)
            drive_beat(c, ~volt_file[256 + c][23:0], volt_file[256 + 128 + c][23:0] ^ 24'h5, 1'b1);
          else
            drive_beat(c, volt_file[256 + c][23:0], volt_file[256 + 128 + c][23:0], 1'b1);
        end
        @(negedge clk);
        idle_beat();
      end
      begin
        strobe_at(t0 + 100, 1'b0, 0);
        wait_edge(t0 + 149);
        drive_beat(3, volt_file[256 + 3][23:0], volt_file[256 + 128 + 3][23:0], 1'b1);
        step_strobe = 1'b1;
        strobe_expected = 1'b0;
        @(negedge clk);
        step_strobe = 1'b0;
        idle_beat();
        strobe_at(t0 + BUSY + 6 * (n - 1) - 2, 1'b0, 0);
      end
      check_status(1'b0);
    join
    if (!overrun_expect)
      fail("bench: no strobe came while busy");

    // step 1 right after the busy window
    strobe_at(t0 + BUSY + 6 * (n - 1) + 3, 1'b1, 1);
    request_stream(2, step_edge + 60);
    check_status(1'b1);
    apb_write(A_STATUS, 32'h0000_0001);
    check_status(1'b1);
    apb_write(A_STATUS, 32'h0000_0000);
    check_status(1'b1);
    apb_write(A_STATUS, 32'h0000_0002);
    check_status(1'b0);
    wait_edge(busy_end + 4);
    close_step();
    apb_expect(A_STEP_COUNT, 32'd2);

    // strobe with RUN = 0 is ignored and swaps no bank, even with a beat in its cycle
    apb_write(A_CTRL, 32'h0);
    @(negedge clk);
    drive_beat(5, ~volt_file[512 + 5][23:0], volt_file[512 + 128 + 5][23:0], 1'b1);
    @(negedge clk);
    idle_beat();
    wait_clk(4);
    drive_beat(5, volt_file[512 + 5][23:0], volt_file[512 + 128 + 5][23:0], 1'b1);
    step_strobe = 1'b1;
    strobe_expected = 1'b0;
    @(negedge clk);
    step_strobe = 1'b0;
    idle_beat();
    wait_clk(120);
    check_status(1'b0);
    apb_expect(A_STEP_COUNT, 32'd2);
    apb_write(A_CTRL, 32'h1);

    // step 2 with a strobe two edges before the end of busy
    strobe_at(clk_edge + 10, 1'b1, 2);
    request_stream(3, step_edge + 60);
    strobe_at(step_edge + BUSY + 6 * (n - 1) - 2, 1'b0, 2);
    wait_edge(busy_end + 4);
    close_step();
    check_status(1'b1);
    apb_write(A_STATUS, 32'h0000_0002);
    check_status(1'b0);
    run_steps(3, 3, clk_edge + 20);
    apb_expect(A_STEP_COUNT, 32'd4);
    check_status(1'b0);
    check_final_states(0, n);
    check_inj_window(3, n);
  endtask

  // RUN: EDGES
  task automatic run_edges();
    int t;
    load_case("edges");
    load_probe();
    power_up();
    load_plant(128);
    write_case_regs();
    apb_write(A_CTRL, 32'h1);

    // NCHAN = 1, with beats for every other channel
    stream_step(0, -1);
    run_steps(0, 1, clk_edge + 20);
    check_volt_banks(128);

    // NCHAN = 128, with repeated beats for channels 5 and 6
    set_nchan(128);
    for (int c = 0; c < 128; c++) begin
      @(negedge clk);
      if (c == 5 || c == 6)
        drive_beat(c, volt_file[512 + c][23:0] ^ 24'h0f0f0f, 24'h7fffff, 1'b1);
      else
        drive_beat(c, volt_file[512 + c][23:0], volt_file[512 + 128 + c][23:0], 1'b1);
    end
    @(negedge clk);
    drive_beat(5, 24'h800000, 24'h123456, 1'b1);
    for (int c = 5; c <= 6; c++) begin
      @(negedge clk);
      drive_beat(c, volt_file[512 + c][23:0], volt_file[512 + 128 + c][23:0], 1'b1);
    end
    @(negedge clk);
    idle_beat();

    // beats in the strobe's own cycle go to the new write bank
    t = clk_edge + 20;
    for (int k = 2; k < steps; k++) begin
      int chan;
      chan = (k == 2) ? 0 : (k == 3) ? 127 : 64;
      wait_edge(t);
      if (k + 1 < steps)
        drive_beat(chan, volt_file[256*(k+1) + chan][23:0], volt_file[256*(k+1) + 128 + chan][23:0], 1'b1);
      step_strobe = 1'b1;
      strobe_expected = 1'b1;
      strobe_slot = k;
      @(negedge clk);
      step_strobe = 1'b0;
      strobe_expected = 1'b0;
      idle_beat();
      if (k + 1 < steps) begin
        stream_skip = chan;
        request_stream(k + 1, t + 30);
      end
      t += step_interval[k];
    end
    wait_edge(busy_end + 4);
    close_step();
    check_final_states(0, 128);
    check_inj_window(steps - 1, 128);
    check_volt_banks(128);

    // strobes at the first accepted edge
    first_edge_pairs();
  endtask

  // FIRST ACCEPTED EDGE
  // The same two steps run twice from the same states: gapped, with a refused strobe one edge before the end
  // of busy, and back to back, with the second strobe sampled at the end of busy. The gapped pair is the
  // reference for the other.
  localparam int PAIR_NCHAN [4] = '{1, 2, 92, 128};
  localparam int GAPPED = 0;
  localparam int BACK_TO_BACK = 1;

  logic [23:0] pair_inj [0:1][0:1][0:255];       // pair, step, word 128a + c
  logic [31:0] pair_state [0:1][0:1535];         // pair, word 128s + c

  function automatic string pair_label(input int n, input int pair);
    if (pair == GAPPED)
      return $sformatf("NCHAN %0d gapped", n);
    return $sformatf("NCHAN %0d back to back", n);
  endfunction

  function automatic void take_injections(input int pair, input int step, input int n);
    for (int c = 0; c < n; c++) begin
      pair_inj[pair][step][c] = beat_alpha[c];
      pair_inj[pair][step][128 + c] = beat_beta[c];
    end
  endfunction

  // STATUS and STEP_COUNT are read in turn from the start of the step to after its end. A read is judged
  // only where its window clears both ends of busy by two edges, as in check_status.
  task automatic poll_step(input string label, input logic [31:0] count_before);
    int during [0:1];
    int after [0:1];
    int kind;
    string names [0:1];
    names = '{"STATUS", "STEP_COUNT"};
    during = '{0, 0};
    after = '{0, 0};
    kind = 0;
    wait_edge(step_edge + 4);
    while (after[0] == 0 || after[1] == 0) begin
      logic [31:0] expected;
      bit judged;
      apb_read_okay(kind == 0 ? A_STATUS : A_STEP_COUNT);
      judged = 1'b1;
      if (apb_issue_edge > step_edge + 2 && apb_done_edge < busy_end - 2) begin
        expected = kind == 0 ? 32'h1 : count_before;
        during[kind]++;
      end else if (apb_issue_edge > busy_end + 2) begin
        expected = kind == 0 ? 32'h0 : count_before + 32'd1;
        after[kind]++;
      end else begin
        judged = 1'b0;
      end
      if (judged && last_rdata !== expected)
        fail($sformatf("%s: %s reads %08h at edges %0d to %0d of the second step (busy to %0d), expected %08h",
                       label, names[kind], last_rdata, apb_issue_edge - step_edge,
                       apb_done_edge - step_edge, busy_end - step_edge, expected));
      kind = 1 - kind;
    end
    if (during[0] == 0 || during[1] == 0)
      fail($sformatf("bench: %s: no STATUS or no STEP_COUNT read inside the second step", label));
  endtask

  task automatic edge_pair(input int n, input int pair);
    string label;
    int first;
    bit banks_differ;
    logic [31:0] count;
    label = pair_label(n, pair);

    // starting states and voltages
    load_states(0, n);
    banks_differ = 1'b0;
    for (int a = 0; a < 2; a++)
      for (int c = 0; c < n; c++)
        if (!volt_known[256 * a + c] || !volt_known[256 * a + 128 + c])
          fail($sformatf("bench: %s: voltage of channel %0d unknown", label, c));
        else if (volt_now[256 * a + c] !== volt_now[256 * a + 128 + c])
          banks_differ = 1'b1;
    if (!banks_differ)
      fail($sformatf("bench: %s: both voltage banks hold the same words", label));
    apb_read_okay(A_STEP_COUNT);
    count = last_rdata;

    // first step and the second strobe
    strobe_at(clk_edge + 4, 1'b1, -1);
    first = step_edge;
    if (pair == GAPPED) begin
      strobe_at(first + BUSY + 6 * (n - 1) - 1, 1'b0, -1);
      wait_edge(busy_end + 4);
      close_step();
      check_status(1'b1);
      apb_expect(A_STEP_COUNT, count + 32'd1);
      apb_write(A_STATUS, 32'h0000_0002);
      check_status(1'b0);
      take_injections(pair, 0, n);
      strobe_at(clk_edge + 4, 1'b1, -1);
    end else begin
      strobe_at(first + BUSY + 6 * (n - 1), 1'b1, -1);
      take_injections(pair, 0, n);
    end

    // second step
    poll_step(label, count + 32'd1);
    wait_edge(busy_end + 4);
    close_step();
    take_injections(pair, 1, n);
    for (int a = 0; a < 2; a++)
      for (int c = 0; c < n; c++) begin
        apb_read_okay(A_INJ + 16'(4 * (128 * a + c)));
        if (last_rdata !== sext24(pair_inj[pair][1][128 * a + c]))
          fail($sformatf("%s: injection window axis %0d channel %0d reads %08h, second step sent %06h", label,
                         a, c, last_rdata, pair_inj[pair][1][128 * a + c]));
      end

    // states after the pair
    for (int s = 0; s < 12; s++)
      for (int c = 0; c < n; c++) begin
        apb_read_okay(state_address(s, c));
        pair_state[pair][128 * s + c] = last_rdata;
      end
  endtask

  task automatic first_edge_pairs();
    string ordinals [0:1];
    ordinals = '{"first", "second"};
    for (int i = 0; i < 4; i++) begin
      int n;
      n = PAIR_NCHAN[i];
      set_nchan(n);
      edge_pair(n, GAPPED);
      edge_pair(n, BACK_TO_BACK);

      // back to back against gapped
      for (int step = 0; step < 2; step++)
        for (int a = 0; a < 2; a++)
          for (int c = 0; c < n; c++)
            if (pair_inj[BACK_TO_BACK][step][128 * a + c] !== pair_inj[GAPPED][step][128 * a + c])
              fail($sformatf("NCHAN %0d %s step: channel %0d axis %0d injects %06h back to back, %06h gapped", n,
                             ordinals[step], c, a, pair_inj[BACK_TO_BACK][step][128 * a + c],
                             pair_inj[GAPPED][step][128 * a + c]));
      for (int s = 0; s < 12; s++)
        for (int c = 0; c < n; c++)
          if (pair_state[BACK_TO_BACK][128 * s + c] !== pair_state[GAPPED][128 * s + c])
            fail($sformatf("NCHAN %0d: state %0d of channel %0d reads %08h after the pair back to back, %08h gapped",
                           n, s, c, pair_state[BACK_TO_BACK][128 * s + c], pair_state[GAPPED][128 * s + c]));
      $display("NOTE NCHAN %0d: second strobe refused at edge %0d and taken at edge %0d of the first step", n,
               BUSY + 6 * (n - 1) - 1, BUSY + 6 * (n - 1));
    end
  endtask

  // RUN: COLLIDE
  int filler_index = 0;

  // A state read of a channel during step k may give its state before or after step k.
  task automatic check_state_read(input int slot, input int state, input int chan);
    bit found;
    apb_read(state_address(state, chan));
    found = 1'b0;
    for (int b = 0; b < branches; b++)
      if (live[chan][b] && (last_rdata === snap_expect(b, slot, state, chan) ||
                            last_rdata === snap_expect(b, slot + 1, state, chan)))
        found = 1'b1;
    if (last_error || !found)
      fail($sformatf("state %0d of channel %0d read in step %0d gives %08h, model %08h or %08h", state, chan,
                     slot, last_rdata, snap_expect(0, slot, state, chan), snap_expect(0, slot + 1, state, chan)));
  endtask

  task automatic filler(input int slot, input int n);
    int near;
    int choice;
    near = (clk_edge - step_edge) / 6;
    if (near > n - 1)
      near = n - 1;
    if (near < 0)
      near = 0;
    choice = filler_index % 7;
    filler_index++;
    case (choice)
      0: check_state_read(slot, filler_index % 12, near);
      1: check_state_read(slot, (filler_index * 5) % 12, (near + 3) % n);
      2: begin
        int c;
        int h;
        c = (near + 1) % n;
        h = filler_index % 8;
        apb_expect(A_COEF + 16'(32 * c + 4 * h), coef_file[8*c + h]);
      end
      3: begin
        int w;
        int c;
        c = (near + 2) % n;
        w = filler_index % 4;
        apb_write(coef_address(c, w, 0), coef_file[8*c + 2*w]);
        apb_write(coef_address(c, w, 1), coef_file[8*c + 2*w + 1]);
      end
      4: check_volt_word(256 * (filler_index % 2) + 128 * ((filler_index / 2) % 2) + (near + 5) % n);
      5: if (slot > 0) check_inj_word(slot - 1, filler_index % 2, (near + 7) % n);
      default: begin
        int c;
        c = 100 + filler_index % 4;
        apb_write(coef_address(c, filler_index % 4, 0), 32'hc011_0000 | 32'(filler_index));
        apb_write(coef_address(c, filler_index % 4, 1), 32'h1de0_0000 | 32'(filler_index));
        apb_expect(coef_address(c, filler_index % 4, 0), 32'hc011_0000 | 32'(filler_index));
        apb_expect(coef_address(c, filler_index % 4, 1), 32'h1de0_0000 | 32'(filler_index));
        check_state_read(slot, filler_index % 12, 100 + filler_index % 4);
      end
    endcase
  endtask

  task automatic run_collide();
    int n;
    int t0;
    load_case("collide");
    load_snap();
    load_events();
    power_up();
    n = step_nchan[0];
    load_plant(n);
    load_states(100, 4);
    write_case_regs();
    apb_write(A_CTRL, 32'h1);
    stream_step(0, -1);
    t0 = clk_edge + 40;
    fork
      run_steps(0, steps - 1, t0);
      begin
        int e;
        e = 0;
        for (int k = 0; k < steps; k++) begin
          int t;
          t = t0 + 600 * k;
          wait_edge(t + 2);
          while (event_file[5*e] == k) begin
            int chan;
            int state;
            int at;
            chan = event_file[5*e + 1];
            state = event_file[5*e + 2];
            at = t + 6 * chan + int'(signed'(event_file[5*e + 4]));
            while (clk_edge + 130 < at && clk_edge < t + 480)
              filler(k, n);
            wait_edge(at);
            apb_write(state_address(state, chan), event_file[5*e + 3]);
            e++;
          end
          while (clk_edge < t + 480)
            filler(k, n);
        end
      end
    join
    check_final_states(0, n);
    check_inj_window(steps - 1, n);
    check_untouched_states(100, 4);
    begin
      int early;
      int late;
      early = 0;
      late = 0;
      for (int e = 0; event_file[5*e] !== LIST_END; e++) begin
        early += live[event_file[5*e + 1]] == 16'b01;
        late += live[event_file[5*e + 1]] == 16'b10;
      end
      $display("NOTE state writes seen in their own step %0d, in the next step %0d", early, late);
    end
    idle_state_reads();
    sweep_flight(n);
  endtask

  // IDLE STATE READS
  // The first read of each step is set up a chosen number of edges after the strobe and the rest follow
  // back to back, so reads of the channels above NCHAN meet the engine's state reads in every phase of a
  // slot. A read that took the engine's word would show another channel's state.
  task automatic idle_state_reads();
    int reads;
    reads = 0;
    for (int offset = 60; offset < 72; offset++) begin
      realtime setup_time;
      int strobe_edge;
      int index;

      // setup edge and strobe
      strobe_before_setup(offset, setup_time, strobe_edge);
      while ($realtime < setup_time - PCLK_PERIOD / 2.0 - 0.5)
        @(negedge pclk);

      // reads through the step
      index = offset;
      apb_request(1'b0, state_address(index % 12, 100 + index % 4), '0, EXPECT_VALUE,
                  state_file[128*(index % 12) + 100 + index % 4], 1'b1);
      while (clk_edge < busy_end - 20) begin
        index++;
        apb_expect(state_address(index % 12, 100 + index % 4), state_file[128*(index % 12) + 100 + index % 4]);
        reads++;
      end
      wait_edge(busy_end + 4);
      close_step();
    end
    $display("NOTE %0d state reads of idle channels in 12 steps", reads + 12);
  endtask

  // FLIGHT SWEEP
  // One state write of SWEEP_CHAN per step, its setup phase sampled a set number of clk edges after the
  // strobe. TWIN_CHAN holds the same coefficients, voltages and states and takes each word between steps,
  // so the two must inject and probe alike in every step.
  localparam int SWEEP_NCHAN = 10;
  localparam int SWEEP_CHAN = 4;
  localparam int TWIN_CHAN = 9;

  // A request reaches the core about six edges after its setup phase, so the sweep starts twelve edges
  // before the first write-back.
  localparam int SWEEP_FIRST = FIRST_WRITE_BACK + 6 * SWEEP_CHAN - 12;
  localparam int SWEEP_LAST = WRITE_BACK + 6 * SWEEP_CHAN + 6;

  // The probes show vdc and omega_int new, since omega_int reaches no injection of the step that reads
  // it. No operation reads idc_hist, so a write to it shows only in the read-back after the step.
  localparam int TWIN_QUANTITY [2] = '{32, 6};

  int sweep_writes = 0;
  int sweep_end_first = 1000;
  int sweep_end_last = 0;

  // Number of the last clk edge at or before a moment, from the edges seen so far.
  function automatic int edge_at(input realtime moment);
    real period;
    period = (clk_rise_time - first_clk_rise_time) / real'(clk_edge - 1);
    return clk_edge + $rtoi((moment - clk_rise_time) / period);
  endfunction

  function automatic void check_twins(input string label);
    if (beat_alpha[SWEEP_CHAN] !== beat_alpha[TWIN_CHAN] || beat_beta[SWEEP_CHAN] !== beat_beta[TWIN_CHAN])
      fail($sformatf("%s: channel %0d injects %06h %06h, its twin %0d %06h %06h", label, SWEEP_CHAN,
                     beat_alpha[SWEEP_CHAN], beat_beta[SWEEP_CHAN], TWIN_CHAN, beat_alpha[TWIN_CHAN],
                     beat_beta[TWIN_CHAN]));
    for (int p = 0; p < 4; p += 2)
      if (probe_data[24*p +: 24] !== probe_data[24*(p+1) +: 24])
        fail($sformatf("%s: quantity %0d of channel %0d probes as %06h, of its twin %06h", label,
                       TWIN_QUANTITY[p/2], SWEEP_CHAN, probe_data[24*p +: 24], probe_data[24*(p+1) +: 24]));
  endfunction

  task automatic twin_step(input string label);
    strobe_at(clk_edge + 3, 1'b1, -1);
    wait_edge(busy_end + 4);
    close_step();
    check_twins(label);
  endtask

  // SETUP EDGE AND STROBE
  // The setup edge is chosen first and the strobe placed offset edges before it, because pclk edges
  // fall in only five of every twelve clk cycles.
  task automatic strobe_before_setup(input int offset, output realtime setup_time, output int strobe_edge);
    @(negedge pclk);
    setup_time = pclk_rise_time + PCLK_PERIOD;
    while (edge_at(setup_time) - offset < clk_edge + 3)
      setup_time += PCLK_PERIOD;
    strobe_edge = edge_at(setup_time) - offset;
    strobe_at(strobe_edge, 1'b1, -1);
  endtask

  task automatic flight_write(input int state, input int offset, input logic [31:0] value, output int start);
    realtime setup_time;
    int strobe_edge;
    int end_offset;

    // setup edge and strobe
    strobe_before_setup(offset, setup_time, strobe_edge);

    // write in flight
    while ($realtime < setup_time - PCLK_PERIOD / 2.0 - 0.5)
      @(negedge pclk);
    fork
      apb_request(1'b1, state_address(state, SWEEP_CHAN), value, EXPECT_OKAY, '0, 1'b1);
      begin
        @(posedge pclk);
        start = clk_edge - strobe_edge;
        wait (apb_pready === 1'b1 || !apb_go);
        end_offset = clk_edge - strobe_edge;
      end
    join
    sweep_writes++;
    if (end_offset < sweep_end_first)
      sweep_end_first = end_offset;
    if (end_offset > sweep_end_last)
      sweep_end_last = end_offset;
    if (start >= READS_ISSUED + 6 * SWEEP_CHAN && end_offset <= WRITE_BACK + 6 * SWEEP_CHAN)
      fail($sformatf("state %0d write to channel %0d in flight, set up at edge %0d, ended at edge %0d, %s",
                     state, SWEEP_CHAN, start, end_offset, "before its last write-back"));
    wait_edge(busy_end + 4);
    close_step();
    check_twins($sformatf("step with a write at edge %0d", start));

    // readback and twin word
    apb_read(state_address(state, SWEEP_CHAN));
    if (last_error || last_rdata !== value)
      fail($sformatf("state %0d of channel %0d written from edge %0d of a step reads %08h after it, written %08h",
                     state, SWEEP_CHAN, start, last_rdata, value));
    apb_read_okay(state_address(state, TWIN_CHAN));
    if (last_rdata === value)
      fail($sformatf("bench: state %0d written from edge %0d equals the write-back %08h", state, start, value));
    apb_write(state_address(state, TWIN_CHAN), value);
  endtask

  task automatic sweep_flight(input int n);
    bit covered;
    int start;

    // twin channel
    set_nchan(SWEEP_NCHAN);
    for (int w = 0; w < 4; w++) begin
      logic [31:0] half [0:1];
      for (int h = 0; h < 2; h++) begin
        apb_read_okay(coef_address(SWEEP_CHAN, w, h));
        half[h] = last_rdata;
      end
      for (int h = 0; h < 2; h++)
        apb_write(coef_address(TWIN_CHAN, w, h), half[h]);
    end
    for (int s = 0; s < 12; s++) begin
      apb_read_okay(state_address(s, SWEEP_CHAN));
      apb_write(state_address(s, TWIN_CHAN), last_rdata);
    end
    for (int p = 0; p < 4; p++)
      apb_write(A_PROBE_SEL + 16'(4 * p), 32'(p % 2 == 0 ? SWEEP_CHAN : TWIN_CHAN) << 8 | 32'(TWIN_QUANTITY[p/2]));

    // both voltage banks
    for (int bank = 0; bank < 2; bank++) begin
      drive_beat_now(SWEEP_CHAN, volt_file[SWEEP_CHAN][23:0], volt_file[128 + SWEEP_CHAN][23:0]);
      drive_beat_now(TWIN_CHAN, volt_file[SWEEP_CHAN][23:0], volt_file[128 + SWEEP_CHAN][23:0]);
      twin_step("twin set-up");
    end

    // sweep
    for (int state = 0; state < 12; state++)
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        logic [31:0] value;
        value = final_expect(0, state, (7 * offset + state) % n);
        covered = 1'b0;
        for (int attempt = 0; attempt < 3 && !covered; attempt++) begin
          flight_write(state, offset, value, start);
          covered = (start == offset);
        end
        if (!covered)
          fail($sformatf("bench: no state %0d write set up at edge %0d of a step", state, offset));
      end

    // last word and final states
    twin_step("step after the sweep");
    for (int s = 0; s < 12; s++) begin
      logic [31:0] word;
      apb_read_okay(state_address(s, SWEEP_CHAN));
      word = last_rdata;
      apb_read_okay(state_address(s, TWIN_CHAN));
      if (word !== last_rdata)
        fail($sformatf("after the sweep state %0d of channel %0d reads %08h, of its twin %08h", s, SWEEP_CHAN, word,
                       last_rdata));
    end
    $display("NOTE flight sweep: %0d state writes set up at edges %0d to %0d of a step, ended at edges %0d to %0d",
             sweep_writes, SWEEP_FIRST, SWEEP_LAST, sweep_end_first, sweep_end_last);
  endtask

  // RUN: COEF_REWRITE
  task automatic run_coef_rewrite();
    int n;
    int t0;
    load_case("coef_rewrite");
    load_events();
    load_coef_new();
    power_up();
    n = step_nchan[0];
    load_plant(n);
    write_case_regs();
    apb_write(A_CTRL, 32'h1);
    stream_step(0, -1);
    t0 = clk_edge + 40;
    fork
      run_steps(0, steps - 1, t0);
      begin
        int e;
        e = 0;
        while (event_file[5*e] !== LIST_END) begin
          int k;
          int chan;
          int at;
          k = event_file[5*e];
          chan = event_file[5*e + 1];
          at = t0 + 600 * k + 6 * chan + int'(signed'(event_file[5*e + 4]));
          if (clk_edge + 1 < at)
            wait_edge(at);
          for (int h = 0; h < 8; h++)
            apb_write(coef_address(chan, h / 2, h % 2), coef_new_file[8*chan + h]);
          if (clk_edge + 1 >= t0 + 600 * (k + 1) + 6 * chan)
            fail($sformatf("bench: the rewrite of channel %0d ran into step %0d", chan, k + 1));
          e++;
        end
      end
    join
    check_final_states(0, n);
    check_inj_window(steps - 1, n);
    for (int c = 0; c < n; c++)
      for (int h = 0; h < 8; h++)
        if (coef_new_file[8*c + h] !== coef_file[8*c + h])
          apb_expect(A_COEF + 16'(32 * c + 4 * h), coef_new_file[8*c + h]);
    for (int e = 0; event_file[5*e] !== LIST_END; e++)
      $display("NOTE channel %0d rewritten in step %0d, branches left %04h", event_file[5*e + 1], event_file[5*e],
               live[event_file[5*e + 1]]);
  endtask

  // RUN: RESET_CORE
  task automatic check_reset_registers();
    for (int i = 0; i < 20; i++)
      if (is_register(i))
        apb_expect(16'(4 * i), reset_value(i));
  endtask

  task automatic pad_transfers(input bit odd_after, input int more);
    if (((apb_transfers + more) % 2 == 1) != odd_after)
      apb_expect(A_NCHAN, 32'(cur_nchan));
  endtask

  task automatic run_reset_core();
    int n;
    int t1;
    logic [31:0] v1;
    logic [31:0] v2;
    logic [31:0] v3;
    bit performed;
    load_case("reset_core");
    load_snap();
    power_up();
    n = step_nchan[0];
    load_plant(n);
    load_coefs(100, 4);
    load_states(100, 8);
    v1 = 32'h0badf00d;
    v2 = 32'h00c0ffee;
    v3 = 32'h0a5a5a5a;

    // one step of channel 0 with garbage, so the write bank is 1 when the core reset comes
    for (int c = 120; c < 124; c++)
      drive_beat_now(c, 24'h0a0000 + 24'(c), 24'h0b0000 + 24'(c));
    apb_write(A_CTRL, 32'h1);
    strobe_at(clk_edge + 4, 1'b1, -1);
    wait_edge(busy_end + 4);
    close_step();
    for (int c = 120; c < 124; c++)
      drive_beat_now(c, 24'h1a0000 + 24'(c), 24'h1b0000 + 24'(c));
    load_states(0, 1);

    // idle reset after an odd count, with a coefficient half staged
    pad_transfers(1'b1, 4);
    apb_write(coef_address(103, 2, 0), 32'h5151_5151);
    apb_write(A_NCHAN, 32'd33);
    apb_write(A_OMEGA_NOM, 32'h0012_3456);
    apb_write(A_CTRL, 32'h1);
    if (apb_transfers % 2 != 1)
      fail("bench: transfer count is not odd");
    wait_clk(20);
    core_reset_assert();
    wait_clk(10);
    core_reset_release();
    @(negedge pclk);
    apb_now(1'b0, A_CTRL, '0);
    if (last_error || last_rdata !== 32'h0)
      fail($sformatf("first read after a core reset gave %08h error %0d", last_rdata, last_error));
    check_reset_registers();
    for (int c = 120; c < 124; c++)
      drive_beat_now(c, 24'h2a0000 + 24'(c), 24'h2b0000 + 24'(c));
    for (int c = 120; c < 124; c++)
      for (int i = 0; i < 4; i++)
        check_volt_word(128 * i + c);
    apb_write_error(coef_address(103, 2, 1), 32'h6161_6161);
    apb_expect(coef_address(103, 2, 0), coef_file[8*103 + 4]);
    apb_expect(coef_address(103, 2, 1), coef_file[8*103 + 5]);

    // idle reset after an even count, then a write in the first pclk cycle
    pad_transfers(1'b0, 2);
    apb_write(A_LIM_VDC, 32'h0000_1234);
    apb_write(A_CTRL, 32'h1);
    if (apb_transfers % 2 != 0)
      fail("bench: transfer count is not even");
    wait_clk(20);
    core_reset_assert();
    wait_clk(10);
    core_reset_release();
    @(negedge pclk);
    apb_now(1'b1, A_G_BLEED, 32'h0000_0055);
    if (last_error)
      fail("first write after a core reset ended with apb_pslverr");
    apb_expect(A_G_BLEED, 32'h0000_0055);
    apb_expect(A_CTRL, 32'h0);
    apb_expect(A_LIM_VDC, 32'h0);

    // transfers that start while the core is in reset
    core_reset_assert();
    repeat (4) @(negedge pclk);
    apb_write_error(state_address(3, 100), v1);
    apb_read_error(state_address(3, 100));
    apb_write_error(A_CTRL, 32'h1);
    apb_read_error(A_NCHAN);
    core_reset_release();
    apb_expect(state_address(3, 100), state_file[128*3 + 100]);
    apb_expect(A_CTRL, 32'h0);

    // a transfer in progress when the reset arrives
    fork
      apb(1'b1, state_address(4, 101), v2);
      begin
        @(negedge pclk);
        @(negedge pclk);
        core_reset_assert();
      end
    join
    performed = !last_error;
    wait_clk(10);
    core_reset_release();
    apb_read(state_address(4, 101));
    if (last_error)
      fail("first read after a core reset ended with apb_pslverr");
    else if (last_rdata !== v2 && (performed || last_rdata !== state_file[128*4 + 101]))
      fail($sformatf("state write cut by a core reset left %08h", last_rdata));

    // step 0, then a reset in the middle of step 1 with beats and a transfer in flight
    write_case_regs();
    apb_write(A_CTRL, 32'h1);
    stream_step(0, -1);
    strobe_at(clk_edge + 20, 1'b1, 0);
    request_stream(1, step_edge + 60);
    t1 = step_edge + step_interval[0];
    strobe_at(t1, 1'b1, 1);
    fork
      begin
        wait_edge(t1 + 90);
        for (int c = 0; c < 28; c++) begin
          @(negedge clk);
          drive_beat(c, volt_file[512 + c][23:0], volt_file[512 + 128 + c][23:0], 1'b1);
        end
        @(negedge clk);
        idle_beat();
        wait_edge(t1 + 126);
        for (int c = 0; c < 40; c++) begin
          @(negedge clk);
          drive_beat(c, 24'h55aa55 ^ 24'(c), 24'haa55aa ^ 24'(c), 1'b0);
        end
        @(negedge clk);
        idle_beat();
      end
      begin
        wait_edge(t1 + 100);
        apb(1'b1, state_address(5, 102), v3);
        performed = !last_error;
      end
      begin
        // asserted while the beat of channel 13 is on the outputs
        wait_edge(t1 + DRAIN - 1 + 6 * 13);
        core_reset_assert();
      end
    join
    wait_clk(8);
    core_reset_release();

    // a strobe right after the reset ends is ignored, because RUN is 0
    @(negedge clk);
    step_strobe = 1'b1;
    strobe_expected = 1'b0;
    @(negedge clk);
    step_strobe = 1'b0;
    wait_clk(4);
    strobe_at(clk_edge + 2, 1'b0, 0);
    wait_clk(60);
    check_status(1'b0);
    check_reset_registers();
    check_volt_banks(n);
    apb_read(state_address(5, 102));
    if (last_error)
      fail("state read after a core reset ended with apb_pslverr");
    else if (last_rdata !== v3 && (performed || last_rdata !== state_file[128*5 + 102]))
      fail($sformatf("state write cut by a core reset left %08h", last_rdata));
    check_untouched_states(103, 5);
    classify_after_reset(n, core_reset_edge - t1);

    // steps 2 and 3 after the reset
    write_case_regs();
    apb_write(A_CTRL, 32'h1);
    stream_step(2, -1);
    run_steps(2, 3, clk_edge + 20);
    apb_expect(A_STEP_COUNT, 32'd2);
    check_final_states(0, n);
    check_inj_window(3, n);
    check_volt_banks(n);
  endtask

  // After a reset in step 1, a channel holds its states before or after that step.
  // Channels in flight may hold a mix, and are loaded with the states after step 1.
  task automatic classify_after_reset(input int n, input int reset_edge);
    logic [31:0] word [0:11];
    for (int c = 0; c < n; c++) begin
      bit all_new;
      bit all_old;
      bit each;
      all_new = 1'b1;
      all_old = 1'b1;
      each = 1'b1;
      for (int s = 0; s < 12; s++) begin
        apb_read(state_address(s, c));
        word[s] = last_rdata;
        if (word[s] !== snap_expect(0, 2, s, c))
          all_new = 1'b0;
        if (word[s] !== snap_expect(1, 2, s, c))
          all_old = 1'b0;
        if (word[s] !== snap_expect(0, 2, s, c) && word[s] !== snap_expect(1, 2, s, c))
          each = 1'b0;
      end
      if (WRITE_BACK + 6 * c + 2 <= reset_edge && !all_new)
        fail($sformatf("channel %0d finished before the reset but lost its write-back", c));
      else if (6 * c + 1 > reset_edge + 4 && !all_old)
        fail($sformatf("channel %0d started after the reset but its states changed", c));
      else if (!each)
        fail($sformatf("channel %0d holds a state from neither side of the reset", c));
      if (all_new)
        live[c] = 16'b01;
      else if (all_old)
        live[c] = 16'b10;
      else begin
        $display("NOTE channel %0d was in flight at the reset (edge %0d of the step)", c, reset_edge);
        for (int s = 0; s < 12; s++)
          apb_write(state_address(s, c), snap_expect(0, 2, s, c));
        live[c] = 16'b01;
      end
    end
  endtask

  // RUN: RESET_APB
  task automatic presetn_pulse(input bit check_first_read, input logic [15:0] address, input logic [31:0] expected);
    @(negedge pclk);
    #(3.0);
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    apb_transfers = 0;
    if (check_first_read) begin
      apb_now(1'b0, address, '0);
      if (last_error || last_rdata !== expected)
        fail($sformatf("first read after presetn of %04h gave %08h error %0d, expected %08h",
                       address, last_rdata, last_error, expected));
    end
  endtask

  task automatic run_reset_apb();
    int n;
    int t0;
    logic [31:0] v1;
    load_case("reset_apb");
    load_probe();
    load_events();
    power_up();
    n = step_nchan[0];
    load_plant(n);
    load_states(108, 4);
    write_case_regs();
    apb_write(A_CTRL, 32'h1);

    // idle presetn after an odd and an even count, with nothing stepping
    pad_transfers(1'b1, 1);
    apb_write(A_LIM_OMEGA, 32'h0000_4321);
    presetn_pulse(1'b1, A_LIM_OMEGA, 32'h0000_4321);
    pad_transfers(1'b0, 1);
    apb_write(A_OMEGA_NOM, reg_file_value(A_OMEGA_NOM));
    presetn_pulse(1'b1, A_NCHAN, 32'(n));
    apb_write(A_LIM_OMEGA, reg_file_value(A_LIM_OMEGA));

    stream_step(0, -1);
    t0 = clk_edge + 40;
    v1 = 32'h0077_7777;
    fork
      run_steps_with_overruns(t0);
      begin
        // mid-step presetn with a transfer in flight and beats running
        wait_edge(t0 + 600 + 80);
        fork
          begin
            apb(1'b1, state_address(2, 110), v1);
            if (!last_aborted)
              $display("NOTE the transfer ended before presetn arrived");
          end
          begin
            repeat (1) @(negedge pclk);
            presetn_pulse(1'b1, A_NCHAN, 32'(n));
          end
        join
        apb_expect(A_CTRL, 32'h1);
        apb_expect(A_OMEGA_NOM, reg_file_value(A_OMEGA_NOM));

        // before step 2: one state write, the last transfer before an idle presetn
        wait_edge(t0 + 600 + BUSY + 6 * n + 10);
        pad_transfers(1'b1, 1);
        apb_write(state_address(event_file[2], event_file[1]), event_file[3]);
        wait_edge(t0 + 1200 + BUSY + 6 * n + 10);
        presetn_pulse(1'b1, A_STATUS, 32'h0000_0002);
        apb_write(A_STATUS, 32'h0000_0002);

        // before step 3: two state writes and a clear of OVERRUN as the last transfer
        apb_write(state_address(event_file[7], event_file[6]), event_file[8]);
        apb_write(state_address(event_file[12], event_file[11]), event_file[13]);
        pad_transfers(1'b0, 1);
        apb_write(A_STATUS, 32'h0000_0002);
        wait_edge(t0 + 1800 + BUSY + 6 * n + 10);
        presetn_pulse(1'b1, A_STATUS, 32'h0000_0002);
        apb_write(A_STATUS, 32'h0000_0002);

        // in step 4, presetn while a state write waits for its channel to leave flight
        wait_edge(t0 + 2400 + 6 * int'(event_file[16]) + int'(event_file[19]));
        fork
          begin
            apb(1'b1, state_address(event_file[17], event_file[16]), event_file[18]);
            if (!last_aborted)
              $display("NOTE the state write ended before presetn arrived");
          end
          begin
            repeat (2) @(negedge pclk);
            presetn_pulse(1'b1, A_NCHAN, 32'(n));
          end
        join
      end
    join
    apb_expect(A_STEP_COUNT, 32'(steps));
    check_final_states(0, n);
    check_inj_window(steps - 1, n);
    apb_read(state_address(2, 110));
    if (last_rdata !== v1 && last_rdata !== state_file[128*2 + 110])
      fail($sformatf("state write cut by presetn left %08h", last_rdata));
    check_untouched_states(111, 1);
    $display("NOTE write cut by presetn in step 4: branches left %03b (dropped, early, late)", live[event_file[16]]);
  endtask

  function automatic logic [31:0] reg_file_value(input logic [15:0] address);
    for (int i = 0; i < 126 && reg_file[i] !== LIST_END; i += 2)
      if (reg_file[i][15:0] == address)
        return reg_file[i+1];
    return 32'h0;
  endfunction

  task automatic run_steps_with_overruns(input int t0);
    for (int k = 0; k < steps; k++) begin
      strobe_at(t0 + 600 * k, 1'b1, k);
      if (k + 1 < steps)
        request_stream(k + 1, t0 + 600 * k + 60);
      if (k == 2 || k == 3)
        strobe_at(t0 + 600 * k + 100, 1'b0, k);
    end
    wait_edge(busy_end + 4);
    close_step();
  endtask

  // RUN: TRAPEZOID
  localparam real PI = 3.14159265358979323846;

  // filter h/L1, h/C and h/L2
  localparam real G1 = 0.25;
  localparam real HC = 0.25;
  localparam real G2 = 0.125;

  function automatic int sine_base(input int index);
    if (index == 256)
      return 16384;
    return $rtoi(16384.0 * $sin(PI * index / 512.0) + 0.5);
  endfunction

  task automatic load_sine_table();
    for (int i = 0; i < 256; i++)
      apb_write(A_SINE + 16'(4 * i), {16'(sine_base(i + 1) - sine_base(i)), 16'(sine_base(i))});
  endtask

  function automatic real determinant(input real m [0:2][0:2]);
    return m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
         - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
         + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]);
  endfunction

  // Entry row of x' for x = (i1, vc, i2), from (I - hA/2) x' = (I + hA/2) x + h B u by Cramer's rule.
  function automatic real trapezoid_exact(input int row, input real i1, input real vc, input real i2,
                                          input real vi, input real vg);
    real step_matrix [0:2][0:2];
    real left [0:2][0:2];
    real right [0:2];
    real x [0:2];
    real with_right [0:2][0:2];
    step_matrix = '{'{0.0, -G1, 0.0}, '{HC, 0.0, -HC}, '{0.0, G2, 0.0}};
    x = '{i1, vc, i2};
    for (int i = 0; i < 3; i++) begin
      right[i] = x[i];
      for (int j = 0; j < 3; j++) begin
        left[i][j] = (i == j ? 1.0 : 0.0) - step_matrix[i][j] / 2.0;
        right[i] += step_matrix[i][j] / 2.0 * x[j];
      end
    end
    right[0] += G1 * vi;
    right[2] -= G2 * vg;
    with_right = left;
    for (int i = 0; i < 3; i++)
      with_right[i][row] = right[i];
    return determinant(with_right) / determinant(left);
  endfunction

  function automatic real signal_real(input logic [31:0] word);
    int value;
    value = sext24(word[23:0]);
    return $itor(value);
  endfunction

  // FILTER CASE
  // Channel 0 alone, the sine table, the filter coefficients and the given states, with the PLL, the
  // current loop and the bleed off. k1 is 0.125 and k2 0.0625; kc = 0x3e89 is 0.25 / (1 + 0.25 * 0.1875 / 2)
  // rounded at a shift of 16. The upper half of word 3 holds c14 and c15.
  task automatic filter_case(input logic [31:0] states [0:11], input logic [31:0] word3_upper);
    load_sine_table();

    // coefficients of channel 0
    for (int w = 0; w < 2; w++)
      for (int h = 0; h < 2; h++)
        apb_write(coef_address(0, w, h), 32'h0);
    apb_write(coef_address(0, 2, 0), 32'h2000_2000);
    apb_write(coef_address(0, 2, 1), 32'h3e89_3e89);
    apb_write(coef_address(0, 3, 0), 32'h1000_1000);
    apb_write(coef_address(0, 3, 1), word3_upper);

    // states of channel 0
    for (int s = 0; s < 12; s++)
      apb_write(state_address(s, 0), states[s]);

    // global registers
    set_nchan(1);
    apb_write(A_LIM_INTEGRATOR, 32'h007f_ffff);
    apb_write(A_LIM_MODULATION, 32'h007f_ffff);
    apb_write(A_LIM_VDC, 32'h007f_ffff);
    apb_write(A_OMEGA_NOM, 32'h0);
    apb_write(A_I_SCALE, 32'h0);
    apb_write(A_G_BLEED, 32'h0);
    apb_write(A_LIM_OMEGA, 32'h0);
    apb_write(A_LIM_CURRENT, 32'h0);
  endtask

  task automatic run_trapezoid();
    logic [31:0] state_init [0:11];
    logic [31:0] state_expect [0:5];
    logic [31:0] state_word [0:5];
    logic [23:0] volt_alpha;
    logic [23:0] volt_beta;
    string names [0:5];
    names = '{"i1_alpha", "i1_beta", "vc_alpha", "vc_beta", "i2_alpha", "i2_beta"};
    state_init = '{32'h0001_999a, 32'hffff_3333, 32'h0003_3333, 32'h0001_999a, 32'hfffe_6666, 32'h0000_cccd,
                   32'h0010_0000, 32'h0, 32'h0, 32'h0, 32'h0008_0000, 32'h0004_0000};
    state_expect = '{32'h0002_ae51, 32'hffff_d6f6, 32'h0004_2716, 32'h0001_484e, 32'hfffe_4271, 32'h0000_c7b8};
    volt_alpha = 24'h04cccd;
    volt_beta = 24'h01999a;
    power_up();

    filter_case(state_init, 32'h0000_0000);

    // one solver beat and one step
    drive_beat_now(0, volt_alpha, volt_beta);
    apb_write(A_CTRL, 32'h1);
    apb_write(A_PROBE_SEL, 32'd18);
    apb_write(A_PROBE_SEL + 16'h4, 32'd19);
    apb_write(A_PROBE_SEL + 16'h8, 32'd16);
    apb_write(A_PROBE_SEL + 16'hc, 32'd17);
    strobe_at(clk_edge + 4, 1'b1, -1);
    wait_edge(busy_end + 4);
    close_step();
    if (probe_data[23:0] !== 24'h080000 || probe_data[47:24] !== 24'h040000)
      fail($sformatf("vi_alpha and vi_beta probe as %06h %06h, expected 080000 040000", probe_data[23:0],
                     probe_data[47:24]));
    if (probe_data[71:48] !== 24'h080000 || probe_data[95:72] !== 24'h040000)
      fail($sformatf("m_alpha and m_beta probe as %06h %06h, expected 080000 040000", probe_data[71:48],
                     probe_data[95:72]));

    // new states against the program and the rule
    for (int s = 0; s < 6; s++) begin
      apb_read(state_address(s, 0));
      state_word[s] = last_rdata;
      if (last_error)
        fail($sformatf("state %0d of channel 0: read ended with apb_pslverr", s));
    end
    for (int s = 0; s < 6; s++) begin
      int axis;
      real exact;
      axis = s % 2;
      exact = trapezoid_exact(s / 2, signal_real(state_init[axis]), signal_real(state_init[2 + axis]),
                              signal_real(state_init[4 + axis]),
                              signal_real(axis == 0 ? 32'h0008_0000 : 32'h0004_0000),
                              signal_real({8'h0, axis == 0 ? volt_alpha : volt_beta}));
      $display("NOTE %s new reads %08h, program %08h, trapezoidal rule %0.3f LSB (%08h)", names[s], state_word[s],
               state_expect[s], exact, 32'($rtoi(exact + (exact < 0.0 ? -0.5 : 0.5))));
      if (state_word[s] !== state_expect[s])
        fail($sformatf("%s new reads %08h, program gives %08h", names[s], state_word[s], state_expect[s]));
      if (signal_real(state_word[s]) - exact > 1.0 || exact - signal_real(state_word[s]) > 1.0)
        fail($sformatf("%s new reads %08h, more than 1 LSB from the trapezoidal rule (%0.3f)", names[s],
                       state_word[s], exact));
    end
    if (beat_alpha[0] !== state_word[4][23:0] || beat_beta[0] !== state_word[5][23:0] ||
        beat_alpha[0] !== state_expect[4][23:0] || beat_beta[0] !== state_expect[5][23:0])
      fail($sformatf("injection of channel 0 is %06h %06h, i2 new reads %06h %06h", beat_alpha[0], beat_beta[0],
                     state_word[4][23:0], state_word[5][23:0]));
  endtask

  // RUN: TRAPEZOID, DC LINK
  // i_src is c14 = 0x0400 at a shift of 12, kdc is c15 = 0x1000 at a shift of 16, and the modulation comes
  // from xd and xq old through a zero phase.
  localparam real I_SRC = 0.25;
  localparam real KDC = 0.0625;
  localparam real M_ALPHA = 0.5;
  localparam real M_BETA = 0.25;
  localparam real SIGNAL_ONE = 1048576.0;
  localparam logic [23:0] DC_VOLT_ALPHA = 24'h04cccd;
  localparam logic [23:0] DC_VOLT_BETA = 24'h01999a;

  // vdc new in LSB by the trapezoidal rule, with the DC-side current at both ends of the step
  function automatic real dc_link_exact(input logic [31:0] vdc_old, input logic [31:0] i1_alpha_old,
                                        input logic [31:0] i1_beta_old, input logic [31:0] i1_alpha_new,
                                        input logic [31:0] i1_beta_new);
    real start;
    real finish;
    start = I_SRC - (M_ALPHA * signal_real(i1_alpha_old) + M_BETA * signal_real(i1_beta_old)) / SIGNAL_ONE;
    finish = I_SRC - (M_ALPHA * signal_real(i1_alpha_new) + M_BETA * signal_real(i1_beta_new)) / SIGNAL_ONE;
    return signal_real(vdc_old) + KDC * (start + finish) * SIGNAL_ONE;
  endfunction

  // One step of channel 0 with probes 0 to 2 on idc, idc_end and vdc, and probe 3 on one modulation axis.
  // The expected words are i1_alpha, i1_beta and vdc new as stored, then idc and idc_end.
  task automatic dc_step(input string label, input int axis, input logic [31:0] expected [0:4],
                         output logic [31:0] word [0:11]);
    logic [31:0] start [0:11];
    real exact;

    // states at the start
    for (int s = 0; s < 12; s++) begin
      apb_read_okay(state_address(s, 0));
      start[s] = last_rdata;
    end

    // probes and the step
    for (int p = 0; p < 3; p++)
      apb_write(A_PROBE_SEL + 16'(4 * p), 32'(30 + p));
    apb_write(A_PROBE_SEL + 16'hc, 32'(16 + axis));
    drive_beat_now(0, DC_VOLT_ALPHA, DC_VOLT_BETA);
    apb_write(A_CTRL, 32'h1);
    strobe_at(clk_edge + 4, 1'b1, -1);
    wait_edge(busy_end + 4);
    close_step();
    apb_write(A_CTRL, 32'h0);

    // probes
    if (probe_data[23:0] !== expected[3][23:0])
      fail($sformatf("%s: idc probes as %06h, program gives %06h", label, probe_data[23:0], expected[3][23:0]));
    if (probe_data[47:24] !== expected[4][23:0])
      fail($sformatf("%s: idc_end probes as %06h, program gives %06h", label, probe_data[47:24],
                     expected[4][23:0]));
    if (probe_data[71:48] !== expected[2][23:0])
      fail($sformatf("%s: vdc new probes as %06h, program gives %06h", label, probe_data[71:48],
                     expected[2][23:0]));
    if (probe_data[95:72] !== (axis == 0 ? 24'h080000 : 24'h040000))
      fail($sformatf("%s: %s probes as %06h, expected %06h", label, axis == 0 ? "m_alpha" : "m_beta",
                     probe_data[95:72], axis == 0 ? 24'h080000 : 24'h040000));

    // states after the step
    for (int s = 0; s < 12; s++) begin
      apb_read_okay(state_address(s, 0));
      word[s] = last_rdata;
    end
    if (word[0] !== expected[0] || word[1] !== expected[1])
      fail($sformatf("%s: i1 new reads %08h %08h, program gives %08h %08h", label, word[0], word[1], expected[0],
                     expected[1]));
    if (word[6] !== expected[2])
      fail($sformatf("%s: vdc new reads %08h, program gives %08h", label, word[6], expected[2]));
    if (word[7] !== sext24(expected[3][23:0]))
      fail($sformatf("%s: idc_hist new reads %08h, idc of the step is %06h", label, word[7], expected[3][23:0]));

    // vdc against the rule
    exact = dc_link_exact(start[6], start[0], start[1], word[0], word[1]);
    $display("NOTE %s: vdc %08h to %08h (%0.6f), program %08h, trapezoidal rule %0.3f LSB (%0.6f)", label,
             start[6], word[6], signal_real(word[6]) / SIGNAL_ONE, expected[2], exact, exact / SIGNAL_ONE);
    $display("NOTE %s: idc %06h (%0.6f), idc_end %06h (%0.6f)", label, probe_data[23:0],
             signal_real({8'h0, probe_data[23:0]}) / SIGNAL_ONE, probe_data[47:24],
             signal_real({8'h0, probe_data[47:24]}) / SIGNAL_ONE);
    if (signal_real(word[6]) - exact > 2.0 || exact - signal_real(word[6]) > 2.0)
      fail($sformatf("%s: vdc new reads %08h, more than 2 LSB from the trapezoidal rule (%0.3f)", label, word[6],
                     exact));
  endtask

  task automatic run_dc_link();
    logic [31:0] state_init [0:11];
    logic [31:0] after_first [0:11];
    logic [31:0] after_second [0:11];
    logic [31:0] after_third [0:11];
    state_init = '{32'h0001_999a, 32'hffff_3333, 32'h0003_3333, 32'h0001_999a, 32'hfffe_6666, 32'h0000_cccd,
                   32'h0010_0000, 32'h0003_6666, 32'h0, 32'h0, 32'h0008_0000, 32'h0004_0000};
    apb_write(A_CTRL, 32'h0);

    // idc_hist holds the step's own starting idc, so a block that still added idc_hist would give
    // vdc 1.026563 in the first step.
    filter_case(state_init, 32'h1000_0400);

    // two steps
    dc_step("DC link step 1", 0, '{32'h0002_ae51, 32'hffff_d6f6, 32'h0010_6198, 32'h0003_6666, 32'h0002_b31a},
            after_first);
    dc_step("DC link step 2", 1, '{32'h0003_89d9, 32'h0000_8f65, 32'h0010_ae3d, 32'h0002_b31a, 32'h0002_173a},
            after_second);

    // step 1's states, with the vdc that adding idc_hist gives
    // The third step starts as the second did for a block that still added idc_hist, from vdc 1.026563.
    for (int s = 0; s < 12; s++)
      apb_write(state_address(s, 0), s == 6 ? 32'h0010_6ccd : after_first[s]);
    dc_step("DC link step 3", 0, '{32'h0003_8b33, 32'h0000_9012, 32'h0010_b965, 32'h0002_b31a, 32'h0002_1662},
            after_third);
  endtask

  // RUN: STAGE_RESET
  localparam logic [15:0] STAGE_LOWER = 16'h2028;
  localparam logic [15:0] STAGE_UPPER = 16'h202c;

  int stage_reached = 0;
  int stage_performed = 0;
  int stage_lone_taken = 0;
  real stage_first = -1.0;
  real stage_last = -1.0;

  // One attempt: presetn falls at offset ns after the select of the upper-half write.
  task automatic stage_attempt(input real offset);
    bit aborted;
    bit refused;
    logic [31:0] upper;
    logic [31:0] lower;

    // set-up
    apb_write(STAGE_LOWER, 32'h0);
    apb_write(STAGE_UPPER, 32'h0);
    core_reset_assert();
    wait_clk(10);
    core_reset_release();
    wait_clk(4);
    apb_expect(STAGE_LOWER, 32'h0);
    apb_expect(STAGE_UPPER, 32'h0);
    apb_write(STAGE_LOWER, 32'h1111_2222);

    // upper half against presetn
    fork
      apb(1'b1, STAGE_UPPER, 32'h3333_4444);
      begin
        @(posedge apb_psel);
        #(offset);
        presetn = 1'b0;
        #(3.0 * PCLK_PERIOD);
        presetn = 1'b1;
      end
    join
    aborted = last_aborted;
    refused = last_error;
    apb_transfers = 0;

    // outcome at the ports
    apb_read(STAGE_UPPER);
    upper = last_rdata;
    apb_read(STAGE_LOWER);
    lower = last_rdata;
    if (!aborted && refused)
      fail($sformatf("offset %0.1f ns: staged upper-half write ended with apb_pslverr", offset));
    if (upper === 32'h3333_4444) begin
      stage_performed++;
      if (aborted) begin
        stage_reached++;
        if (stage_first < 0.0)
          stage_first = offset;
        stage_last = offset;
      end
      if (lower !== 32'h1111_2222)
        fail($sformatf("offset %0.1f ns: upper half written, lower half reads %08h", offset, lower));
      apb(1'b1, STAGE_UPPER, 32'h5555_6666);
      if (!last_error && aborted)
        fail($sformatf("offset %0.1f ns: upper-half write performed without a response, staging register still full",
                       offset));
      else if (!last_error)
        fail($sformatf("offset %0.1f ns: upper-half write performed with a response, staging register still full",
                       offset));
      apb_expect(STAGE_UPPER, 32'h3333_4444);
      apb_expect(STAGE_LOWER, 32'h1111_2222);
    end else if (upper === 32'h0 && lower === 32'h0) begin
      if (!aborted)
        fail($sformatf("offset %0.1f ns: upper-half write ended OKAY and wrote nothing", offset));
      // presetn keeps the staging register, so the staged lower half is still there
      apb(1'b1, STAGE_UPPER, 32'h5555_6666);
      if (last_error)
        fail($sformatf("offset %0.1f ns: upper-half write not performed, yet the staging register was emptied",
                       offset));
      else
        stage_lone_taken++;
      apb_expect(STAGE_UPPER, 32'h5555_6666);
      apb_expect(STAGE_LOWER, 32'h1111_2222);
    end else begin
      fail($sformatf("offset %0.1f ns: word reads %08h %08h after presetn", offset, upper, lower));
    end
  endtask

  // Sweep presetn over the whole upper-half transfer in 1 ns steps, so that its clk copy meets every clk
  // edge of the transfer, the one at which the memory takes the word among them.
  task automatic run_stage_reset();
    real span;
    int attempts;
    power_up();

    // the probes cleared in the reset while the monitors were off
    for (int p = 0; p < 4; p++)
      probe_held[p] = probe_data[24*p +: 24];

    // length of an undisturbed upper-half write
    apb_write(STAGE_LOWER, 32'h1111_2222);
    apb_write(STAGE_UPPER, 32'h3333_4444);
    span = apb_done_time - apb_select_time;

    // sweep
    attempts = 0;
    for (int offset = 0; offset <= $rtoi(span); offset++) begin
      stage_attempt($itor(offset));
      attempts++;
    end
    $display("NOTE %0d attempts over %0.1f ns: %0d performed, %0d of them without a response (offsets %0.1f to %0.1f ns)",
             attempts, span, stage_performed, stage_reached, stage_first, stage_last);
    $display("NOTE %0d not performed, a lone upper half then taken in %0d", attempts - stage_performed,
             stage_lone_taken);
    if (stage_reached == 0)
      fail("no attempt had its upper-half write performed and its transfer abandoned by presetn");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("avm_bank_tb: run %s, clk period %0.3f ns", test_name, clk_period);
    case (test_name)
      "workload": run_workload("workload", "step", "drain_cycles");
      "workload96": run_workload("workload96", "step96", "drain96_cycles");
      "apb": run_apb();
      "reset_core": run_reset_core();
      "reset_apb": begin
        run_reset_apb();
        run_stage_reset();
      end
      "collide": run_collide();
      "coef_rewrite": run_coef_rewrite();
      "overrun": run_overrun();
      "edges": run_edges();
      "limits": run_plain("limits");
      "probe": run_probe();
      "trapezoid": begin
        run_trapezoid();
        run_dc_link();
      end
      default: fail({"unknown run ", test_name});
    endcase
    wait_clk(20);
    $display("avm_bank_tb: %0d steps, %0d clk edges", strobes_accepted, clk_edge);
    finish_bench();
  end

endmodule
