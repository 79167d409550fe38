// ============================================================================
// aubisque_tb.sv : chip testbench checked against the reference cases
// ============================================================================

`timescale 1ns/1ps

module aubisque_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam realtime IF_PERIOD     = 20.0;
  localparam realtime APB_PERIOD    = 40.0;
  localparam realtime IF_DRIVE      = 4.0;
  localparam realtime APB_DRIVE     = 6.0;
  localparam realtime SAMPLE_LEAD   = 0.5;
  localparam realtime EDGE_WINDOW   = 0.1;
  localparam realtime SETTLE        = 0.05;
  localparam realtime RESET_MIN     = 200.0;
  localparam realtime RESTART_DELAY = 100.0;
  localparam realtime RESET_LONG    = 10000.0;

  localparam int CLEAR_CYCLES   = 552;
  localparam int READY_EDGES    = 6;
  localparam int CLOSE_EDGES    = 3;
  localparam int MIRROR_CYCLES  = 12;
  localparam int BIST_CYCLES    = 60000;
  localparam int PROCMON_WINDOW = 1024;
  localparam int APB_WAIT_LIMIT = 32;
  localparam int APB_SETTLE     = 16;
  localparam int FAIL_LIMIT     = 12;

  localparam int INPUT_CAPACITY  = 524288;
  localparam int OUTPUT_CAPACITY = 32768;
  localparam int SUMMARY_WORDS   = 32;

  localparam int SUMMARY_QUALITIES = 0;
  localparam int SUMMARY_BLOCKS    = 1;
  localparam int SUMMARY_BYTES     = 3;
  localparam int SUMMARY_CLAMPED   = 5;

  localparam logic [5:0] REG_ID            = 6'h00;
  localparam logic [5:0] REG_CONFIG        = 6'h01;
  localparam logic [5:0] REG_CTRL          = 6'h02;
  localparam logic [5:0] REG_STATUS        = 6'h03;
  localparam logic [5:0] REG_CLAMP_COUNT   = 6'h04;
  localparam logic [5:0] REG_BLOCK_COUNT   = 6'h05;
  localparam logic [5:0] REG_MBIST_RESULT0 = 6'h06;
  localparam logic [5:0] REG_MBIST_RESULT1 = 6'h07;
  localparam logic [5:0] REG_PROCMON_LO    = 6'h08;
  localparam logic [5:0] REG_PROCMON_HI    = 6'h09;
  localparam logic [5:0] REG_LAST          = 6'h09;
  localparam logic [7:0] ID_VALUE          = 8'h51;

  // ==========================================================================
  // Chip pins
  // ==========================================================================

  logic       clk_core   = 1'b0;
  logic       clk_if     = 1'b0;
  logic       pclk       = 1'b0;
  logic       rst_core_n = 1'b1;
  logic       rst_if_n   = 1'b1;
  logic       presetn    = 1'b1;
  logic       test_mode  = 1'b0;
  logic       scan_en    = 1'b0;
  logic       mbist_en   = 1'b0;

  logic [7:0] in_data    = 8'h00;
  logic       in_sor     = 1'b0;
  logic       in_eob     = 1'b0;
  logic       in_valid   = 1'b0;
  wire        in_ready;

  wire  [7:0] out_data;
  wire        out_last;
  wire        out_valid;
  logic       out_ready  = 1'b0;

  logic [5:0] paddr      = 6'h00;
  logic       psel       = 1'b0;
  logic       penable    = 1'b0;
  logic       pwrite     = 1'b0;
  logic [7:0] pwdata     = 8'h00;
  wire        pready;
  wire        pslverr;
  wire  [7:0] prdata;

  wire        mbist_done;
  wire        mbist_fail;

  aubisque dut (
    .in_data    (in_data),
    .in_sor     (in_sor),
    .in_eob     (in_eob),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .prdata     (prdata),
    .clk_core   (clk_core),
    .clk_if     (clk_if),
    .pclk       (pclk),
    .rst_core_n (rst_core_n),
    .rst_if_n   (rst_if_n),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // Second copy of the process-monitor model, outside the chip, gives the
  // oscillator period that the PROCMON count is checked against.
  logic reference_enable = 1'b0;
  wire  reference_osc;

  aubisque_procmon procmon_reference (
    .enable  (reference_enable),
    .osc_out (reference_osc)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class Xorshift;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 32'd0) ? 32'h2545_F491 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int per_mille);
      return next() % 32'd1000 < 32'(per_mille);
    endfunction
  endclass

  Xorshift scene_random;
  Xorshift host_random;

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string   test_name = "";
  int      seed = 1;
  realtime core_period = 9.708;
  int      models = 5;
  int      failures = 0;
  bit      finishing = 1'b0;

  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failed checks", test_name, failures);
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
    if (failures >= FAIL_LIMIT)
      finish_run();
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime clk_if_rise = -1.0;

  task automatic run_clock_core(realtime phase);
    int      period_ps;
    realtime high;
    realtime low;
    period_ps = int'(core_period * 1000.0);
    high      = (period_ps / 2) / 1000.0;
    low       = (period_ps - period_ps / 2) / 1000.0;
    #(phase);
    forever begin
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(low);
    end
  endtask

  task automatic run_clock_if(realtime phase);
    #(phase);
    forever begin
      clk_if      = 1'b1;
      clk_if_rise = $realtime;
      #(IF_PERIOD / 2);
      clk_if = 1'b0;
      #(IF_PERIOD / 2);
    end
  endtask

  task automatic run_clock_apb(realtime phase);
    #(phase);
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2);
      pclk = 1'b0;
      #(APB_PERIOD / 2);
    end
  endtask

  task automatic wait_if_cycles(int cycles);
    repeat (cycles) @(posedge clk_if);
  endtask

  task automatic wait_apb_cycles(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // ==========================================================================
  // Reference cases
  // ==========================================================================

  logic [15:0] case_input   [INPUT_CAPACITY];
  logic [15:0] case_output  [OUTPUT_CAPACITY];
  logic [31:0] case_summary [SUMMARY_WORDS];

  string case_names[$];
  int    case_number;
  int    case_symbols = INPUT_CAPACITY;
  int    case_bytes   = OUTPUT_CAPACITY;
  int    case_blocks;
  int    case_clamped;
  int    input_start[$];
  int    output_start[$];

  task automatic load_case(string name);
    string folder;
    int    clamped;
    folder = {"tests/cases/", name, "/"};

    for (int i = 0; i < INPUT_CAPACITY && i <= case_symbols; i++)
      case_input[i] = '1;
    for (int i = 0; i < OUTPUT_CAPACITY && i <= case_bytes; i++)
      case_output[i] = '1;
    for (int i = 0; i < SUMMARY_WORDS; i++)
      case_summary[i] = '1;

    $readmemh({folder, "input.hex"}, case_input);
    $readmemh({folder, $sformatf("expected_m%0d.hex", models)}, case_output);
    $readmemh({folder, $sformatf("summary_m%0d.hex", models)}, case_summary);

    case_symbols = 0;
    while (case_symbols < INPUT_CAPACITY && case_input[case_symbols] !== 16'hFFFF)
      case_symbols++;
    case_bytes = 0;
    while (case_bytes < OUTPUT_CAPACITY && case_output[case_bytes] !== 16'hFFFF)
      case_bytes++;

    // block boundaries
    input_start.delete();
    output_start.delete();
    input_start.push_back(0);
    output_start.push_back(0);
    clamped = 0;
    for (int i = 0; i < case_symbols; i++) begin
      if (case_input[i][15:10] != 6'd0)
        fail($sformatf("case %s: input word %0d is %h", name, i, case_input[i]));
      if (case_input[i][7:0] > 8'd63)
        clamped++;
      if (case_input[i][9])
        input_start.push_back(i + 1);
    end
    for (int i = 0; i < case_bytes; i++) begin
      if (case_output[i][15:9] != 7'd0)
        fail($sformatf("case %s: expected byte %0d is %h", name, i, case_output[i]));
      if (case_output[i][8])
        output_start.push_back(i + 1);
    end
    case_blocks  = input_start.size() - 1;
    case_clamped = clamped;

    // file consistency
    if (case_symbols == 0 || case_bytes == 0)
      fail($sformatf("case %s: input or expected file missing or empty", name));
    else if (input_start[$] != case_symbols || output_start[$] != case_bytes)
      fail($sformatf("case %s: last symbol or byte does not close a block", name));
    else if (output_start.size() != input_start.size())
      fail($sformatf("case %s: %0d input blocks, %0d expected blocks", name,
                     input_start.size() - 1, output_start.size() - 1));
    else if (case_summary[SUMMARY_QUALITIES] != case_symbols ||
             case_summary[SUMMARY_BLOCKS] != case_blocks ||
             case_summary[SUMMARY_BYTES] != case_bytes ||
             case_summary[SUMMARY_CLAMPED] != clamped)
      fail($sformatf("case %s: files disagree with the summary", name));

    case_names.push_back(name);
    case_number = case_names.size() - 1;
  endtask

  // ==========================================================================
  // Host stream queues
  // ==========================================================================

  logic [9:0] send_q[$];
  logic [8:0] expect_q[$];
  int         expect_tag_q[$];
  logic [9:0] staged_send_q[$];
  logic [8:0] staged_expect_q[$];
  int         staged_tag_q[$];

  // Values above 63 code as 63, so substituted words leave the expected
  // bytes unchanged.
  function automatic void queue_block(int block, bit staged, int substitute_per_mille = 0);
    logic [9:0] word;
    int         tag;
    for (int i = input_start[block]; i < input_start[block + 1]; i++) begin
      word = case_input[i][9:0];
      if (substitute_per_mille != 0 && word[7:0] == 8'd63 && scene_random.chance(substitute_per_mille))
        word[7:0] = 8'(scene_random.range(64, 255));
      if (staged)
        staged_send_q.push_back(word);
      else
        send_q.push_back(word);
    end
    for (int i = output_start[block]; i < output_start[block + 1]; i++) begin
      tag = (case_number << 24) | i;
      if (staged) begin
        staged_expect_q.push_back(case_output[i][8:0]);
        staged_tag_q.push_back(tag);
      end else begin
        expect_q.push_back(case_output[i][8:0]);
        expect_tag_q.push_back(tag);
      end
    end
  endfunction

  function automatic void queue_case(bit staged, int substitute_per_mille = 0);
    for (int block = 0; block < case_blocks; block++)
      queue_block(block, staged, substitute_per_mille);
  endfunction

  // ==========================================================================
  // Host port driver
  // ==========================================================================

  int         input_gap_per_mille = 0;
  int         stall_per_mille = 0;
  int         stall_max = 1;
  int         stall_left = 0;
  bit         output_hold = 1'b1;
  bit         restart_request = 1'b0;

  bit         input_take = 1'b0;
  bit         output_take = 1'b0;
  logic [7:0] sampled_data;
  logic       sampled_last;
  realtime    sample_time = 0.0;
  realtime    if_reset_time = -1.0;

  longint     host_inputs = 0;
  longint     host_outputs = 0;
  longint     port_inputs = 0;
  longint     port_outputs = 0;
  bit         first_input_seen = 1'b0;
  realtime    first_input_time = 0.0;
  realtime    last_input_time = 0.0;
  realtime    last_output_time = 0.0;
  int         blocks_received = 0;

  bit         waiting_unaccepted = 1'b0;
  logic [8:0] waiting_byte;
  int         waiting_resets;
  int         reset_pulses = 0;

  function automatic void receive_byte(logic last, logic [7:0] data);
    logic [8:0] expected;
    int         tag;
    host_outputs++;
    last_output_time = $realtime;
    if (expect_q.size() == 0) begin
      fail($sformatf("byte %02h (last %0b) delivered where none is expected", data, last));
      return;
    end
    expected = expect_q.pop_front();
    tag      = expect_tag_q.pop_front();
    if ({last, data} !== expected)
      fail($sformatf("%s byte %0d: got %02h last %0b, expected %02h last %0b",
                     case_names[tag >> 24], tag & 32'h00FF_FFFF, data, last, expected[7:0], expected[8]));
    if (expected[8])
      blocks_received++;
  endfunction

  function automatic void drive_input();
    logic [31:0] noise;
    if (in_valid && !input_take)
      return;
    if (send_q.size() != 0 && !host_random.chance(input_gap_per_mille)) begin
      in_valid = 1'b1;
      {in_eob, in_sor, in_data} = send_q[0];
    end else begin
      noise = host_random.next();
      in_valid = 1'b0;
      {in_eob, in_sor, in_data} = noise[9:0];
    end
  endfunction

  function automatic void drive_output_ready();
    if (output_hold) begin
      out_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      out_ready = 1'b0;
    end else if (stall_per_mille != 0 && host_random.chance(stall_per_mille)) begin
      stall_left = host_random.range(0, stall_max - 1);
      out_ready  = 1'b0;
    end else begin
      out_ready = 1'b1;
    end
  endfunction

  // data of an offered byte holds until it is taken
  function automatic void check_output_stable();
    if (waiting_unaccepted && out_valid === 1'b1 && waiting_resets == reset_pulses && !test_mode &&
        {out_last, out_data} !== waiting_byte)
      fail($sformatf("out_data/out_last changed from %03h to %03h while out_ready was low",
                     waiting_byte, {out_last, out_data}));
    waiting_unaccepted = out_valid === 1'b1 && !out_ready;
    waiting_byte       = {out_last, out_data};
    waiting_resets     = reset_pulses;
  endfunction

  // Transfers are decided from the pins sampled just before a clk_if edge
  // and booked at the edge. Inputs change IF_DRIVE after the edge.
  task automatic host_interface();
    forever begin
      @(posedge clk_if);
      if (if_reset_time > sample_time) begin
        input_take  = 1'b0;
        output_take = 1'b0;
      end
      if (input_take) begin
        host_inputs++;
        last_input_time = $realtime;
        if (!first_input_seen) begin
          first_input_seen = 1'b1;
          first_input_time = $realtime;
        end
        void'(send_q.pop_front());
      end
      if (output_take)
        receive_byte(sampled_last, sampled_data);

      #(IF_DRIVE);
      if (restart_request) begin
        restart_request = 1'b0;
        send_q       = staged_send_q;
        expect_q     = staged_expect_q;
        expect_tag_q = staged_tag_q;
        staged_send_q.delete();
        staged_expect_q.delete();
        staged_tag_q.delete();
        in_valid = 1'b0;
      end else begin
        drive_input();
      end
      drive_output_ready();

      #(IF_PERIOD - IF_DRIVE - SAMPLE_LEAD);
      sample_time = $realtime;
      check_output_stable();
      input_take   = in_valid && in_ready === 1'b1;
      output_take  = out_valid === 1'b1 && out_ready;
      sampled_data = out_data;
      sampled_last = out_last;
    end
  endtask

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // transfers as the port shows them at the edge
  always @(posedge clk_if) begin
    if (in_valid && in_ready === 1'b1)
      port_inputs++;
    if (out_valid === 1'b1 && out_ready)
      port_outputs++;
  end

  bit port_timing_armed = 1'b0;

  // Outside the host's own reset the port outputs move only at a clk_if
  // edge, also when a reset of another domain asserts.
  task automatic watch_port_timing();
    forever begin
      @(in_ready or out_valid or out_last or out_data);
      if (port_timing_armed && rst_if_n === 1'b1 && test_mode === 1'b0 &&
          $realtime - clk_if_rise > EDGE_WINDOW)
        fail($sformatf("port outputs changed %0.3f ns after the clk_if edge (in_ready %b out_valid %b)",
                       $realtime - clk_if_rise, in_ready, out_valid));
    end
  endtask

  task automatic check_counts(string where);
    @(posedge clk_if);
    #(1.0);
    if (host_inputs != port_inputs)
      fail($sformatf("%s: host booked %0d input transfers, the port showed %0d",
                     where, host_inputs, port_inputs));
    if (host_outputs != port_outputs)
      fail($sformatf("%s: host booked %0d output transfers, the port showed %0d",
                     where, host_outputs, port_outputs));
  endtask

  task automatic wait_idle(realtime limit, string what);
    realtime deadline;
    deadline = $realtime + limit;
    while (send_q.size() != 0 || expect_q.size() != 0 || restart_request) begin
      @(posedge clk_if);
      if ($realtime > deadline) begin
        fail($sformatf("%s not done after %0.0f ns: %0d symbols unsent, %0d bytes missing",
                       what, limit, send_q.size(), expect_q.size()));
        finish_run();
      end
    end
    check_counts(what);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  realtime apb_release_time = 0.0;
  int      apb_pulses = 0;

  task automatic apb_access(input bit write, input logic [5:0] address, input logic [7:0] write_data,
                            output logic [7:0] read_data, output logic error, output int waits);
    realtime start;
    int      pulses;
    bit      settled;
    @(posedge pclk);
    #(APB_DRIVE);
    start   = $realtime;
    pulses  = apb_pulses;
    settled = presetn === 1'b1 && start > apb_release_time + APB_SETTLE * APB_PERIOD;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? write_data : 8'(scene_random.next());
    @(posedge pclk);
    #(APB_DRIVE);
    penable = 1'b1;

    waits = 0;
    forever begin
      #(APB_PERIOD - APB_DRIVE - SAMPLE_LEAD);
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %02h: no pready after %0d cycles", address, waits));
        break;
      end
      #(SAMPLE_LEAD + APB_DRIVE);
    end
    read_data = prdata;
    error     = pslverr;
    #(SAMPLE_LEAD + APB_DRIVE);
    psel    = 1'b0;
    penable = 1'b0;
    {pwrite, paddr, pwdata} = 15'(scene_random.next());

    if (settled && pulses == apb_pulses && waits != 1)
      fail($sformatf("APB %s of %02h took %0d wait states, expected one",
                     write ? "write" : "read", address, waits));
  endtask

  task automatic apb_read(input logic [5:0] address, output logic [7:0] data);
    logic error;
    int   waits;
    apb_access(1'b0, address, 8'h00, data, error, waits);
    if (error !== 1'b0)
      fail($sformatf("APB read of %02h: pslverr %b", address, error));
  endtask

  task automatic apb_write(input logic [5:0] address, input logic [7:0] data);
    logic [7:0] unused;
    logic       error;
    int         waits;
    apb_access(1'b1, address, data, unused, error, waits);
    if (error !== 1'b0)
      fail($sformatf("APB write of %02h to %02h: pslverr %b", data, address, error));
  endtask

  // reads of one register back to back, each setup right after a transfer
  task automatic apb_read_burst(input logic [5:0] address, input int count, output logic [7:0] values[$]);
    logic [7:0] data;
    bit         ready;
    int         waits;
    values.delete();
    @(posedge pclk);
    #(APB_DRIVE);
    psel   = 1'b1;
    pwrite = 1'b0;
    paddr  = address;
    for (int transfer = 0; transfer < count; transfer++) begin
      penable = 1'b0;
      pwdata  = 8'(scene_random.next());
      @(posedge pclk);
      #(APB_DRIVE);
      penable = 1'b1;

      waits = 0;
      forever begin
        #(APB_PERIOD - APB_DRIVE - SAMPLE_LEAD);
        ready = pready === 1'b1;
        data  = prdata;
        #(SAMPLE_LEAD + APB_DRIVE);
        if (ready)
          break;
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB read burst of %02h: no pready after %0d cycles", address, waits));
          break;
        end
      end
      values.push_back(data);
    end
    psel    = 1'b0;
    penable = 1'b0;
    {pwrite, paddr, pwdata} = 15'(scene_random.next());
  endtask

  task automatic apb_expect(input logic [5:0] address, input logic [7:0] expected,
                            input logic [7:0] mask, input string what);
    logic [7:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %02h, expected %02h (mask %02h)",
                     what, address, data, expected, mask));
  endtask

  // mirrors follow the core within MIRROR_CYCLES pclk cycles
  task automatic check_mirrors(int blocks, int clamps, string what);
    wait_apb_cycles(MIRROR_CYCLES + 2);
    apb_expect(REG_BLOCK_COUNT, 8'(blocks), 8'hFF, {what, ", BLOCK_COUNT"});
    apb_expect(REG_CLAMP_COUNT, 8'(clamps > 255 ? 255 : clamps), 8'hFF, {what, ", CLAMP_COUNT"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit      in_reset = 1'b0;
  realtime core_release_time = 0.0;

  task automatic check_ports_closed(bit at_once);
    if (at_once)
      #(SETTLE);
    else begin
      repeat (CLOSE_EDGES) @(posedge clk_if);
      #(SETTLE);
    end
    while (in_reset) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("ports open in reset: in_ready %b out_valid %b", in_ready, out_valid));
        break;
      end
      @(posedge clk_if);
      #(SETTLE);
    end
  endtask

  task automatic check_ports_reopen();
    int edges;
    edges = 0;
    while (in_ready !== 1'b1) begin
      @(posedge clk_if);
      #(SETTLE);
      edges++;
      if (edges > READY_EDGES && in_ready !== 1'b1) begin
        fail($sformatf("in_ready still low %0d clk_if edges after reset release", edges));
        break;
      end
    end
  endtask

  task automatic check_apb_in_reset();
    repeat (3) @(posedge pclk);
    while (presetn === 1'b0) begin
      #(SETTLE);
      if (pready !== 1'b0) begin
        fail("pready high while presetn is low");
        break;
      end
      @(posedge pclk);
    end
  endtask

  task automatic restart_after(realtime delay);
    #(delay);
    restart_request = 1'b1;
  endtask

  // A reset that reaches the core loses the block in flight. The staged
  // blocks replace the host's queues once the ports are surely closed.
  task automatic reset_pulse(bit core, bit iface, bit apb, realtime length);
    bit closes;
    closes = core || iface;
    reset_pulses++;
    if (apb)
      apb_pulses++;
    if (iface)
      if_reset_time = $realtime;
    if (core)
      rst_core_n = 1'b0;
    if (iface)
      rst_if_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    in_reset = 1'b1;
    fork
      if (closes) check_ports_closed(iface);
      if (apb) check_apb_in_reset();
      if (closes) restart_after(RESTART_DELAY);
    join_none

    #(length);
    if (core)
      rst_core_n = 1'b1;
    if (iface)
      rst_if_n = 1'b1;
    if (apb)
      presetn = 1'b1;
    in_reset = 1'b0;
    if (closes) begin
      core_release_time = $realtime;
      blocks_received   = 0;
    end
    if (apb)
      apb_release_time = $realtime;
    if (closes && !mbist_en && !test_mode)
      check_ports_reopen();
  endtask

  // first symbol is coded once the model clear after reset has finished
  task automatic wait_clear();
    realtime ready;
    ready = core_release_time + (CLEAR_CYCLES + 4) * core_period;
    if ($realtime < ready)
      #(ready - $realtime);
  endtask

  // delay to a random point of a clk_if cycle, away from the edge itself
  task automatic random_phase();
    @(posedge clk_if);
    #(0.25 + scene_random.range(0, 1900) / 100.0);
  endtask

  // Resets fall before the first clock edge, so that every register with an
  // asynchronous reset is cleared before any clock samples it.
  task automatic initial_reset();
    #(0.5);
    rst_core_n = 1'b0;
    rst_if_n   = 1'b0;
    presetn    = 1'b0;
    #(300.0);
    rst_core_n = 1'b1;
    rst_if_n   = 1'b1;
    presetn    = 1'b1;
    core_release_time = $realtime;
    apb_release_time  = $realtime;
    output_hold       = 1'b0;
    if (!mbist_en)
      check_ports_reopen();
    port_timing_armed = 1'b1;
  endtask

  task automatic identify();
    logic [7:0] data;
    apb_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %02h, expected %02h", data, ID_VALUE));
    apb_read(REG_CONFIG, data);
    if (data === 8'h04 || data === 8'h05)
      models = int'(data);
    else
      fail($sformatf("CONFIG reads %02h, expected 04 or 05", data));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    real rate;
    load_case("workload");
    wait_clear();
    first_input_seen = 1'b0;
    queue_case(1'b0);
    wait_idle(4.0e6, "workload");

    rate = case_symbols / ((last_output_time - first_input_time) / 1000.0);
    $display("FIGURE qualities_per_us %0.3f", rate);
    if (rate < 17.0)
      fail($sformatf("workload rate %0.3f qualities per us is below 17.0", rate));
    check_mirrors(case_blocks, 0, "after the workload");
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  bit long_stalls = 1'b0;

  task automatic long_stall_generator();
    while (long_stalls) begin
      wait_if_cycles(scene_random.range(300, 3000));
      if (!long_stalls)
        break;
      output_hold = 1'b1;
      wait_if_cycles(scene_random.range(1000, 5000));
      output_hold = 1'b0;
    end
  endtask

  task automatic run_backpressure();
    longint inputs_before;
    int     clamped;
    load_case("blocks_max_flush");
    queue_case(1'b0);
    load_case("short_blocks");
    queue_case(1'b0);
    load_case("double_byte");
    queue_case(1'b0);
    load_case("out_of_range");
    clamped = case_clamped;
    queue_case(1'b0);
    load_case("workload");
    queue_block(0, 1'b0);

    // output closed until the byte credit runs out
    output_hold = 1'b1;
    wait_if_cycles(25000);
    inputs_before = host_inputs;
    wait_if_cycles(5000);
    if (host_inputs != inputs_before)
      fail($sformatf("input still accepted after 25,000 stalled cycles (%0d more symbols)",
                     host_inputs - inputs_before));
    if (out_valid !== 1'b1)
      fail("out_valid low while the output FIFO should be full");
    if (host_outputs != 0)
      fail("bytes delivered while out_ready was low");

    // bursty and long stalls
    stall_per_mille = 250;
    stall_max       = 24;
    long_stalls     = 1'b1;
    output_hold     = 1'b0;
    fork
      long_stall_generator();
    join_none
    wait_idle(5.0e6, "backpressure");
    long_stalls     = 1'b0;
    output_hold     = 1'b0;
    stall_per_mille = 0;
    check_mirrors(blocks_received, clamped, "after backpressure");
  endtask

  // ==========================================================================
  // Run: rst_core_n and rst_if_n in traffic
  // ==========================================================================

  // an APB access in the first pclk cycle after a core-side reset ends
  task automatic read_control_at_release(logic [7:0] expected);
    logic [7:0] data;
    wait (in_reset == 1'b1);
    wait (in_reset == 1'b0);
    apb_read(REG_CTRL, data);
    if (data !== expected)
      fail($sformatf("CTRL reads %02h after a core-side reset, expected %02h", data, expected));
  endtask

  task automatic reset_in_traffic(bit core, bit iface, string what);
    int clamped;
    apb_write(REG_CTRL, 8'h01);

    // counters to be cleared
    load_case("out_of_range");
    clamped = case_clamped;
    queue_case(1'b0);
    load_case("blocks_max_flush");
    queue_case(1'b0);
    wait_idle(2.0e5, {what, " preload"});
    check_mirrors(blocks_received, clamped, {what, " preload"});
    apb_expect(REG_STATUS, 8'h01, 8'h01, {what, " STATUS after clamps"});
    apb_write(REG_STATUS, 8'h01);
    apb_expect(REG_STATUS, 8'h00, 8'h01, {what, " STATUS after clearing"});

    // reset in the middle of a long block
    load_case("workload");
    queue_block(0, 1'b0);
    stall_per_mille = 100;
    stall_max       = 8;
    #(30.0e3 + scene_random.range(0, 10000));
    load_case("short_blocks");
    queue_case(1'b1);
    random_phase();
    fork
      reset_pulse(core, iface, 1'b0, 300.0);
      read_control_at_release(8'h01);
    join
    check_mirrors(0, 0, {what, " mirrors after reset"});
    apb_expect(REG_STATUS, 8'h00, 8'h01, {what, " STATUS after the counts returned to 0"});
    wait_idle(2.0e5, {what, " fresh blocks"});
    check_mirrors(case_blocks, 0, {what, " fresh blocks"});
    apb_expect(REG_STATUS, 8'h00, 8'h01, {what, " STATUS after fresh blocks"});
    stall_per_mille = 0;
  endtask

  // rst_core_n at every phase of clk_if, with output waiting and input flowing
  task automatic reset_phase_sweep();
    realtime offset;
    load_case("workload");
    for (int step = 0; step <= 40; step++) begin
      offset = (step == 0) ? 0.0 : 0.25 + 0.5 * (step - 1);
      if (step == 0) begin
        queue_block(0, 1'b0);
        wait_if_cycles(250);
      end
      wait_clear();
      output_hold = 1'b1;
      wait_if_cycles(50);
      output_hold = 1'b0;
      if (step == 40) begin
        load_case("short_blocks");
        queue_case(1'b1);
      end else begin
        queue_block(0, 1'b1);
      end
      @(posedge clk_if);
      #(offset);
      reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN);
      check_counts($sformatf("phase step %0d", step));
    end
    wait_idle(2.0e5, "short blocks after the phase sweep");
  endtask

  task automatic run_reset_core();
    reset_in_traffic(1'b1, 1'b0, "rst_core_n");
    reset_phase_sweep();
  endtask

  task automatic run_reset_if();
    reset_in_traffic(1'b0, 1'b1, "rst_if_n");

    // more interface resets at random points of the stream
    load_case("workload");
    queue_block(0, 1'b0);
    stall_per_mille = 150;
    stall_max       = 40;
    for (int pulse = 0; pulse < 6; pulse++) begin
      wait_clear();
      #(scene_random.range(1000, 15000));
      if (pulse == 5) begin
        load_case("partner");
        queue_case(1'b1);
      end else begin
        queue_block(0, 1'b1);
      end
      random_phase();
      reset_pulse(1'b0, 1'b1, 1'b0, RESET_MIN + scene_random.range(0, 200));
    end
    wait_idle(2.0e5, "partner after interface resets");
    stall_per_mille = 0;
  endtask

  // ==========================================================================
  // Run: presetn in traffic
  // ==========================================================================

  task automatic read_during_reset();
    logic [7:0] data;
    logic       error;
    int         waits;
    #(80.0);
    apb_access(1'b0, REG_ID, 8'h00, data, error, waits);
    if (presetn !== 1'b1)
      fail("APB access started in reset completed before presetn rose");
    if (data !== ID_VALUE || error !== 1'b0)
      fail($sformatf("APB read of ID started in reset: %02h pslverr %b", data, error));
  endtask

  task automatic run_reset_apb();
    int         clamped;
    logic [7:0] data;
    logic       error;
    int         waits;
    logic [7:0] counts[$];

    apb_write(REG_CTRL, 8'h01);
    load_case("out_of_range");
    clamped = case_clamped;
    queue_case(1'b0);
    wait_idle(2.0e5, "out_of_range before presetn");
    check_mirrors(1, clamped, "before presetn");
    apb_expect(REG_STATUS, 8'h01, 8'h07, "STATUS before presetn");

    // presetn alone while a long block is coded
    load_case("workload");
    queue_block(0, 1'b0);
    stall_per_mille = 100;
    stall_max       = 16;
    #(20.0e3);
    random_phase();
    fork
      reset_pulse(1'b0, 1'b0, 1'b1, 300.0);
      read_during_reset();
    join
    apb_expect(REG_CTRL, 8'h00, 8'h01, "CTRL after presetn");
    wait_apb_cycles(MIRROR_CYCLES + 2);
    apb_expect(REG_STATUS, 8'h00, 8'h07, "STATUS after presetn");
    apb_expect(REG_CLAMP_COUNT, 8'(clamped), 8'hFF, "CLAMP_COUNT after presetn");
    apb_expect(REG_PROCMON_LO, 8'h00, 8'hFF, "PROCMON_LO after presetn");
    apb_expect(REG_PROCMON_HI, 8'h00, 8'hFF, "PROCMON_HI after presetn");
    apb_expect(REG_ID, ID_VALUE, 8'hFF, "ID after presetn");

    // presetn at minimum length, released one ns before an APB setup
    @(posedge pclk);
    #(APB_DRIVE - 1.0);
    fork
      reset_pulse(1'b0, 1'b0, 1'b1, RESET_MIN);
      begin
        #(RESET_MIN - APB_DRIVE);
        apb_access(1'b0, REG_CONFIG, 8'h00, data, error, waits);
        if (data !== 8'(models) || error !== 1'b0)
          fail($sformatf("APB read of CONFIG right after presetn: %02h pslverr %b", data, error));
      end
    join
    wait_apb_cycles(MIRROR_CYCLES + 2);
    apb_expect(REG_STATUS, 8'h00, 8'h07, "STATUS after a minimum presetn");

    // coding went on: the block and later clamps still count
    load_case("out_of_range");
    queue_case(1'b0);
    wait_idle(2.0e6, "traffic across presetn");
    stall_per_mille = 0;
    check_mirrors(3, 2 * clamped, "after presetn");
    apb_expect(REG_STATUS, 8'h01, 8'h07, "STATUS after new clamps");

    // A block ends inside a long presetn. Reads from its release on return
    // the reset value or the new count, never a snapshot from before it.
    load_case("short_blocks");
    @(posedge pclk);
    #(APB_DRIVE - 1.0);
    fork
      reset_pulse(1'b0, 1'b0, 1'b1, RESET_LONG);
      begin
        #(RESET_MIN);
        queue_block(0, 1'b0);
      end
      begin
        #(RESET_LONG - APB_DRIVE);
        apb_read_burst(REG_BLOCK_COUNT, 8, counts);
      end
    join
    if (send_q.size() != 0 || expect_q.size() != 0 ||
        last_output_time > apb_release_time - (MIRROR_CYCLES + 2) * APB_PERIOD)
      fail("block sent in the long presetn was not delivered well before its release");
    foreach (counts[i])
      if (counts[i] !== 8'h00 && counts[i] !== 8'd4)
        fail($sformatf("BLOCK_COUNT read %0d after a long presetn returns %0d, expected 0 or 4", i, counts[i]));
    if (counts.size() == 0 || counts[$] !== 8'd4)
      fail("BLOCK_COUNT does not show the block completed in the long presetn");
  endtask

  // ==========================================================================
  // Run: minimum-length resets
  // ==========================================================================

  task automatic random_traffic();
    int pick;
    pick = scene_random.range(0, 2);
    if (pick == 0)
      load_case("blocks_max_flush");
    else if (pick == 1)
      load_case("short_blocks");
    else
      load_case("double_byte");
    for (int block = 0; block < case_blocks; block++)
      if (scene_random.chance(600))
        queue_block(block, 1'b0);
    input_gap_per_mille = scene_random.range(0, 500);
    stall_per_mille     = scene_random.range(0, 400);
    stall_max           = scene_random.range(1, 64);
  endtask

  task automatic stage_fresh_block();
    load_case("short_blocks");
    queue_block(scene_random.range(0, case_blocks - 1), 1'b1);
  endtask

  task automatic run_reset_min();
    logic [2:0]  kinds[7];
    bit          core;
    bit          iface;
    bit          apb;
    longint      inputs_before;
    realtime     transfer_time;
    kinds = '{3'b100, 3'b010, 3'b001, 3'b110, 3'b111, 3'b101, 3'b011};

    // each reset and combination from a random state
    for (int trial = 0; trial < 7; trial++) begin
      {core, iface, apb} = kinds[trial];
      apb_write(REG_CTRL, 8'h01);
      random_traffic();
      #(scene_random.range(500, 12000));
      if (core || iface)
        stage_fresh_block();
      random_phase();
      reset_pulse(core, iface, apb, RESET_MIN);
      apb_expect(REG_CTRL, apb ? 8'h00 : 8'h01, 8'h01, $sformatf("CTRL after reset kind %03b", kinds[trial]));
      wait_idle(2.0e5, $sformatf("traffic after reset kind %03b", kinds[trial]));
    end
    input_gap_per_mille = 0;
    stall_per_mille     = 0;

    // reset start swept over the cycles of one symbol crossing the FIFOs
    load_case("short_blocks");
    for (int step = 0; step < 48; step++) begin
      wait_clear();
      wait_if_cycles(2);
      inputs_before = host_inputs;
      queue_block(0, 1'b0);
      wait (host_inputs > inputs_before);
      transfer_time = last_input_time;
      if (step == 47)
        queue_case(1'b1);
      else
        queue_block(0, 1'b1);
      #(transfer_time + step * core_period - $realtime);
      case (step % 3)
        0: reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN);
        1: reset_pulse(1'b0, 1'b1, 1'b0, RESET_MIN);
        default: reset_pulse(1'b1, 1'b1, 1'b1, RESET_MIN);
      endcase
    end
    wait_idle(2.0e5, "short blocks after the crossing sweep");
  endtask

  // ==========================================================================
  // Run: blocks
  // ==========================================================================

  task automatic run_blocks();
    int blocks;

    // back to back, each block arriving during the previous block's clear
    load_case("blocks_max_flush");
    queue_case(1'b0);
    blocks = case_blocks;
    load_case("short_blocks");
    queue_case(1'b0);
    blocks += case_blocks;
    wait_idle(5.0e5, "blocks back to back");
    check_mirrors(blocks, 0, "blocks back to back");

    // one block at a time with idle gaps and random handshakes
    input_gap_per_mille = 300;
    stall_per_mille     = 200;
    stall_max           = 12;
    for (int pass = 0; pass < 2; pass++) begin
      load_case(pass == 0 ? "short_blocks" : "blocks_max_flush");
      for (int block = 0; block < case_blocks; block++) begin
        queue_block(block, 1'b0);
        wait_idle(2.0e5, $sformatf("%s block %0d", case_names[case_number], block));
        blocks++;
        wait_if_cycles(scene_random.range(1, 400));
      end
    end
    input_gap_per_mille = 0;
    stall_per_mille     = 0;
    check_mirrors(blocks, 0, "blocks with gaps");
  endtask

  // ==========================================================================
  // Run: symbol cases
  // ==========================================================================

  task automatic run_symbols();
    int clamped;
    int blocks;

    load_case("out_of_range");
    clamped = case_clamped;
    blocks  = case_blocks;
    queue_case(1'b0);
    wait_idle(5.0e5, "out_of_range");
    check_mirrors(blocks, clamped, "out_of_range");
    apb_expect(REG_STATUS, 8'h01, 8'h07, "STATUS after clamps");

    load_case("partner");
    blocks += case_blocks;
    queue_case(1'b0);
    load_case("double_byte");
    blocks += case_blocks;
    queue_case(1'b0);
    load_case("run_then_far");
    blocks += case_blocks;
    queue_case(1'b0);
    wait_idle(5.0e5, "partner, double_byte and run_then_far");
    check_mirrors(blocks, clamped, "partner, double_byte and run_then_far");

    // half of the 63s sent as larger values, which saturates CLAMP_COUNT
    load_case("const_run");
    blocks += case_blocks;
    queue_case(1'b0, 500);
    wait_idle(1.0e6, "const_run");
    check_mirrors(blocks, 255, "const_run");
  endtask

  // ==========================================================================
  // Run: APB registers
  // ==========================================================================

  task automatic check_reset_values(string what);
    logic [7:0] expected [REG_LAST + 1];
    expected = '{ID_VALUE, 8'(models), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int address = 0; address <= REG_LAST; address++)
      apb_expect(6'(address), expected[address], 8'hFF, what);
  endtask

  task automatic procmon_count(output int count);
    logic [7:0] low;
    logic [7:0] high;
    apb_read(REG_PROCMON_LO, low);
    apb_read(REG_PROCMON_HI, high);
    count = int'({high, low});
  endtask

  task automatic run_apb();
    logic [7:0] data;
    logic       error;
    int         waits;
    int         clamped;
    realtime    rise;
    realtime    osc_period;
    int         expected;
    int         count;
    int         held;

    check_reset_values("reset value");

    // unmapped addresses
    for (int address = int'(REG_LAST) + 1; address < 64; address++) begin
      apb_access(1'b0, 6'(address), 8'h00, data, error, waits);
      if (error !== 1'b1 || data !== 8'h00)
        fail($sformatf("read of unmapped %02h: prdata %02h pslverr %b", address, data, error));
      apb_access(1'b1, 6'(address), 8'hFF, data, error, waits);
      if (error !== 1'b1)
        fail($sformatf("write to unmapped %02h: pslverr %b", address, error));
    end
    check_reset_values("after unmapped writes");

    // read-only registers ignore writes
    for (int address = 0; address <= REG_LAST; address++)
      if (6'(address) != REG_CTRL && 6'(address) != REG_STATUS)
        apb_write(6'(address), 8'hFF);
    check_reset_values("after writes to read-only registers");

    // CTRL
    apb_write(REG_CTRL, 8'h01);
    apb_expect(REG_CTRL, 8'h01, 8'h01, "CTRL after writing 01");
    apb_write(REG_CTRL, 8'hFE);
    apb_expect(REG_CTRL, 8'h00, 8'h01, "CTRL after writing FE");

    // STATUS.clamp write-one-to-clear
    load_case("out_of_range");
    clamped = case_clamped;
    queue_case(1'b0);
    wait_idle(2.0e5, "out_of_range");
    check_mirrors(1, clamped, "clamp events");
    apb_expect(REG_STATUS, 8'h01, 8'h07, "STATUS after clamps");
    apb_write(REG_STATUS, 8'h00);
    apb_expect(REG_STATUS, 8'h01, 8'h07, "STATUS after writing 00");
    apb_write(REG_STATUS, 8'hFE);
    apb_expect(REG_STATUS, 8'h01, 8'h07, "STATUS after writing FE");
    apb_write(REG_STATUS, 8'h01);
    apb_expect(REG_STATUS, 8'h00, 8'h07, "STATUS after writing 01");
    apb_expect(REG_CLAMP_COUNT, 8'(clamped), 8'hFF, "CLAMP_COUNT after clearing STATUS");
    queue_case(1'b0);
    wait_idle(2.0e5, "out_of_range again");
    check_mirrors(2, 2 * clamped, "clamp events again");
    apb_expect(REG_STATUS, 8'h01, 8'h07, "STATUS after new clamps");

    // process monitor against the reference oscillator
    reference_enable = 1'b1;
    @(posedge reference_osc);
    rise = $realtime;
    @(posedge reference_osc);
    osc_period = $realtime - rise;
    reference_enable = 1'b0;
    expected   = int'(PROCMON_WINDOW * APB_PERIOD / osc_period);
    procmon_count(count);
    if (count != 0)
      fail($sformatf("PROCMON reads %0d before the monitor was enabled", count));
    apb_write(REG_CTRL, 8'h01);
    wait_apb_cycles(2 * PROCMON_WINDOW + 16);
    procmon_count(count);
    if (count < expected - 2 || count > expected + 2)
      fail($sformatf("PROCMON count %0d, expected %0d +- 2", count, expected));
    wait_apb_cycles(PROCMON_WINDOW);
    procmon_count(count);
    if (count < expected - 2 || count > expected + 2)
      fail($sformatf("PROCMON count %0d in the next window, expected %0d +- 2", count, expected));
    apb_write(REG_CTRL, 8'h00);
    wait_apb_cycles(PROCMON_WINDOW + 16);
    procmon_count(held);
    if (held < expected - 2 || held > expected + 2)
      fail($sformatf("PROCMON count %0d after disabling, expected %0d +- 2", held, expected));
    wait_apb_cycles(PROCMON_WINDOW);
    procmon_count(count);
    if (count != held)
      fail($sformatf("PROCMON count moved from %0d to %0d while disabled", held, count));
  endtask

  // ==========================================================================
  // Runs: memory BIST
  // ==========================================================================

  bit bist_watch = 1'b0;

  task automatic watch_closed_ports();
    while (bist_watch) begin
      @(posedge clk_if);
      #(SETTLE);
      if (bist_watch && (in_ready !== 1'b0 || (out_valid !== 1'b0 && !test_mode))) begin
        fail($sformatf("ports open in %s: in_ready %b out_valid %b",
                       test_mode ? "test_mode" : "bist mode", in_ready, out_valid));
        break;
      end
    end
  endtask

  // the macro sizes given to the fault plusargs select the memories expected to fail
  function automatic logic [8:0] faulty_memories(string sizes);
    logic [8:0] result;
    result = 9'd0;
    for (int i = 0; i + 6 <= sizes.len(); i++) begin
      if (sizes.substr(i, i + 5) == "512x32")
        result |= 9'b1_0000_0001;
      if (sizes.substr(i, i + 5) == "256x32")
        result |= 9'b0_1100_0000;
      if (i + 7 <= sizes.len() && sizes.substr(i, i + 6) == "1024x32")
        result |= (models == 5) ? 9'b0_0011_1110 : 9'b0_0001_1110;
    end
    return result;
  endfunction

  function automatic logic [8:0] expected_bist_result();
    string      sizes;
    logic [8:0] result;
    result = 9'd0;
    if ($value$plusargs("sram_fault=%s", sizes))
      result |= faulty_memories(sizes);
    if ($value$plusargs("sram_coupling=%s", sizes))
      result |= faulty_memories(sizes);
    if ($value$plusargs("sram_decoder=%s", sizes))
      result |= faulty_memories(sizes);
    return result;
  endfunction

  task automatic run_mbist();
    logic [8:0] result;
    bit         fault;
    int         cycles;
    logic [7:0] data;
    logic       error;
    int         waits;
    result = expected_bist_result();
    fault  = result != 9'd0;
    if (test_name == "mbist_fault" && !fault)
      fail("mbist_fault needs +sram_fault, +sram_coupling or +sram_decoder with a macro size");

    load_case("short_blocks");
    queue_case(1'b0);
    bist_watch = 1'b1;
    fork
      watch_closed_ports();
    join_none

    cycles = 0;
    while (mbist_done !== 1'b1 && cycles <= BIST_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
    if (mbist_done !== 1'b1)
      fail($sformatf("mbist_done low %0d clk_core cycles after reset", cycles));
    if (mbist_fail !== fault)
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, fault));

    wait_apb_cycles(MIRROR_CYCLES + 2);
    apb_expect(REG_STATUS, {5'b0, fault, 2'b10}, 8'h06, "STATUS after BIST");
    apb_expect(REG_MBIST_RESULT0, result[7:0], 8'hFF, "MBIST_RESULT0");
    apb_expect(REG_MBIST_RESULT1, {7'b0, result[8]}, 8'hFF, "MBIST_RESULT1");

    // ports stay closed after the test ends
    wait_if_cycles(200);
    if (mbist_done !== 1'b1 || mbist_fail !== fault)
      fail($sformatf("BIST pins moved after the end: done %b fail %b", mbist_done, mbist_fail));
    if (host_inputs != 0)
      fail($sformatf("%0d symbols accepted in bist mode", host_inputs));
    bist_watch = 1'b0;
    wait_if_cycles(2);

    // test_mode keeps the input port closed
    if (!fault) begin
      queue_block(0, 1'b1);
      fork
        reset_pulse(1'b1, 1'b1, 1'b1, 300.0);
        begin
          #(50.0);
          mbist_en  = 1'b0;
          test_mode = 1'b1;
        end
      join
      bist_watch = 1'b1;
      fork
        watch_closed_ports();
      join_none
      // long enough for the model clear and a one-symbol block
      wait_if_cycles(600);
      if (host_inputs != 0)
        fail($sformatf("%0d symbols accepted in test_mode", host_inputs));
      apb_expect(REG_BLOCK_COUNT, 8'h00, 8'hFF, "test_mode, BLOCK_COUNT");
      bist_watch = 1'b0;
      wait_if_cycles(2);

      // scan shift with the ports left alone
      output_hold     = 1'b1;
      restart_request = 1'b1;
      wait_if_cycles(2);
      scan_en = 1'b1;
      wait_if_cycles(100);
      scan_en = 1'b0;
      wait_if_cycles(2);
      output_hold = 1'b0;

      // In test_mode presetn drives the APB reset directly, so an access
      // set up one ns after it rises already takes a single wait state.
      @(posedge pclk);
      #(APB_DRIVE - 1.0);
      fork
        reset_pulse(1'b0, 1'b0, 1'b1, RESET_MIN);
        begin
          #(RESET_MIN - APB_DRIVE);
          apb_access(1'b0, REG_ID, 8'h00, data, error, waits);
          if (data !== ID_VALUE || error !== 1'b0 || waits != 1)
            fail($sformatf("APB read of ID right after presetn in test_mode: %02h pslverr %b, %0d wait states",
                           data, error, waits));
        end
      join

      // back to functional mode inside a full reset
      load_case("partner");
      queue_case(1'b1);
      fork
        reset_pulse(1'b1, 1'b1, 1'b1, 300.0);
        begin
          #(50.0);
          test_mode = 1'b0;
        end
      join
      wait_idle(2.0e5, "partner after BIST and test_mode");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  realtime watchdog_limit;

  task automatic watchdog();
    #(watchdog_limit);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_limit));
    finish_run();
  endtask

  initial begin : main
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    scene_random = new(32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15);
    host_random  = new(32'(seed) * 32'h85EB_CA6B + 32'h27D4_EB2F);
    mbist_en     = test_name == "mbist" || test_name == "mbist_fault";

    case (test_name)
      "symbols":      watchdog_limit = 4.0e7;
      "workload":     watchdog_limit = 5.0e6;
      "backpressure": watchdog_limit = 6.0e6;
      default:        watchdog_limit = 3.0e6;
    endcase

    fork
      run_clock_core(1.0 + scene_random.range(0, 900) / 100.0);
      run_clock_if(2.0 + scene_random.range(0, 1900) / 100.0);
      run_clock_apb(3.0 + scene_random.range(0, 3900) / 100.0);
      host_interface();
      watch_port_timing();
      watchdog();
    join_none

    $display("aubisque_tb: test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
    initial_reset();
    identify();

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "reset_core":   run_reset_core();
      "reset_if":     run_reset_if();
      "reset_apb":    run_reset_apb();
      "reset_min":    run_reset_min();
      "blocks":       run_blocks();
      "symbols":      run_symbols();
      "apb":          run_apb();
      "mbist":        run_mbist();
      "mbist_fault":  run_mbist();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may arrive
    stall_per_mille = 0;
    output_hold     = 1'b0;
    wait_if_cycles(100);
    check_counts("end of run");
    finish_run();
  end

endmodule
