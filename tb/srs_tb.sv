// ============================================================================
// srs_tb.sv : self-checking top-level testbench of srs_top
// ============================================================================

`timescale 1ns/1ps

module srs_tb;

  // ==========================================================================
  // Sizes and addresses
  // ==========================================================================

  localparam int MAX_BEATS     = 32768;
  localparam int MAX_EXPECT    = 16384;
  localparam int MAX_BURSTS    = 16;
  localparam int MAX_CONFIGS   = 8;
  localparam int CONFIG_WORDS  = 32;
  localparam int APB_WAIT_MAX  = 100;
  localparam int ERROR_MAX     = 8;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_COMMIT       = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_ERROR_CLEAR  = 12'h010;
  localparam logic [11:0] ADDR_BIST_CONTROL = 12'h014;
  localparam logic [11:0] ADDR_BIST_STATUS  = 12'h018;
  localparam logic [11:0] ADDR_OFFSET       = 12'h100;

  localparam logic [31:0] TRANSFER_OPEN = 32'h0001;
  localparam logic [31:0] CONFIG_LOADED = 32'h0002;
  localparam logic [31:0] DATAPATH_BUSY = 32'h0004;
  localparam logic [31:0] FLAG_DROP     = 32'h0100;
  localparam logic [31:0] FLAG_USER_ERR = 32'h0200;
  localparam logic [31:0] FLAG_LAST_ERR = 32'h0400;
  localparam logic [31:0] FLAGS         = 32'h0700;

  localparam logic [31:0] BIST_RUNNING  = 32'h01;
  localparam logic [31:0] BIST_DONE     = 32'h02;
  localparam logic [31:0] BIST_PASS     = 32'h04;
  localparam logic [31:0] BIST_ABORTED  = 32'h08;
  localparam logic [31:0] BIST_REFUSED  = 32'h10;

  // pclk is 10 ns with its edges 0.37 ns off the clk grid
  localparam real PCLK_HALF    = 5.0;
  localparam real PCLK_PHASE   = 3.37;
  localparam real PCLK_DRIVE   = 1.0;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk                = 1'b0;
  logic        pclk               = 1'b0;
  logic        rst_n              = 1'b0;
  logic        presetn            = 1'b0;
  logic [31:0] s_axis_pix_tdata   = '0;
  logic        s_axis_pix_tvalid  = 1'b0;
  logic        s_axis_pix_tuser   = 1'b0;
  logic        s_axis_pix_tlast   = 1'b0;
  logic        s_axis_pix_tready;
  logic [71:0] m_axis_res_tdata;
  logic        m_axis_res_tvalid;
  logic        m_axis_res_tuser;
  logic        m_axis_res_tlast;
  logic        m_axis_res_tready  = 1'b0;
  logic        apb_psel           = 1'b0;
  logic        apb_penable        = 1'b0;
  logic        apb_pwrite         = 1'b0;
  logic [11:0] apb_paddr          = '0;
  logic [31:0] apb_pwdata         = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [18:0] scan_out;

  srs_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tuser  (m_axis_res_tuser),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (19'd0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [35:0]  beat_memory   [0:MAX_BEATS-1];
  logic [75:0]  expect_memory [0:MAX_EXPECT-1];
  logic [287:0] burst_memory  [0:MAX_BURSTS];
  logic [31:0]  config_memory [0:MAX_CONFIGS*CONFIG_WORDS-1];

  string test_name     = "";
  int    seed          = 1;
  int    engines       = 0;
  int    passes        = 0;
  int    burst_total   = 0;
  int    beat_total    = 0;
  int    expect_total  = 0;
  int    config_total  = 0;

  int    burst_width        [MAX_BURSTS];
  int    burst_beat_first   [MAX_BURSTS];
  int    burst_beat_count   [MAX_BURSTS];
  int    burst_expect_first [MAX_BURSTS];
  int    burst_expect_count [MAX_BURSTS];
  int    burst_flags        [MAX_BURSTS];
  int    burst_config       [MAX_BURSTS];
  int    burst_alt_first    [MAX_BURSTS];
  int    burst_alt_config   [MAX_BURSTS];

  function automatic int burst_field(input int index, input int field);
    return int'(burst_memory[index][287 - 32 * field -: 32]);
  endfunction

  task automatic load_vectors();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "bursts.hex"}, burst_memory);
    $readmemh({folder, "configs.hex"}, config_memory);

    engines      = burst_field(0, 0);
    burst_total  = burst_field(0, 1);
    beat_total   = burst_field(0, 2);
    expect_total = burst_field(0, 3);
    config_total = burst_field(0, 4);
    if (engines < 3 || engines > 5 || burst_total > MAX_BURSTS || beat_total > MAX_BEATS ||
        expect_total > MAX_EXPECT || config_total > MAX_CONFIGS)
      fatal($sformatf("vector files in %s are missing or out of range", folder));
    passes = (64 + engines - 1) / engines;

    if (beat_total > 0)
      $readmemh({folder, "beats.hex"}, beat_memory);
    if (expect_total > 0)
      $readmemh({folder, "expect.hex"}, expect_memory);

    for (int k = 0; k < burst_total; k++) begin
      burst_width[k]        = burst_field(k + 1, 0);
      burst_beat_first[k]   = burst_field(k + 1, 1);
      burst_beat_count[k]   = burst_field(k + 1, 2);
      burst_expect_first[k] = burst_field(k + 1, 3);
      burst_expect_count[k] = burst_field(k + 1, 4);
      burst_flags[k]        = burst_field(k + 1, 5);
      burst_config[k]       = burst_field(k + 1, 6);
      burst_alt_first[k]    = burst_field(k + 1, 7);
      burst_alt_config[k]   = burst_field(k + 1, 8);
    end
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int    error_count  = 0;
  string first_error  = "";
  string stage        = "start";
  real   watchdog_ns  = 0.0;
  bit    finished     = 1'b0;

  task automatic fatal(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR: %s", message);
      $display("BENCH FAIL %s: %s", test_name, first_error == "" ? message : first_error);
      $finish;
    end
  endtask

  function automatic void error(input string message);
    if (finished)
      return;
    $display("ERROR: %s", message);
    if (error_count == 0)
      first_error = message;
    error_count++;
  endfunction

  // $finish takes effect only when the calling process waits, so nothing
  // prints once a verdict is out.
  task automatic pass_run();
    if (error_count > 0)
      fatal($sformatf("%0d errors", error_count));
    if (!finished) begin
      finished = 1'b1;
      $display("run %s: every check passed", test_name);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  always @(negedge clk)
    if (error_count >= ERROR_MAX)
      fatal("too many errors");

  // Watchdog
  initial begin
    forever begin
      #1000;
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns)
        fatal($sformatf("watchdog at %0.0f ns while %s", $realtime, stage));
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period = 1.0;
  real clk_drive  = 0.1;
  longint cycle   = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    clk_drive = clk_period / 10.0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = ~pclk;
      #(PCLK_HALF);
    end
  end

  // ==========================================================================
  // clk-domain driver
  // ==========================================================================

  // Inputs change a tenth of a period after the rising edge and outputs are
  // sampled at the falling edge, so the bench also runs on zero-delay
  // netlists.
  bit     rst_request   = 1'b0;
  bit     rst_at_edge   = 1'b0;
  longint release_cycle = -1;
  bit     pix_take      = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      rst_at_edge = rst_n;
      if (pix_take)
        source_accept();
      #(clk_drive);
      if (!rst_n && rst_request)
        release_cycle = cycle;
      rst_n = rst_request;
      source_drive();
      sink_drive();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(clk_drive);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
    #(PCLK_DRIVE);
  endtask

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  int     source_queue [$];
  bit     burst_gate       [MAX_BURSTS];
  bit     burst_taken      [MAX_BURSTS];
  bit     burst_sent       [MAX_BURSTS];
  bit     burst_aborted    [MAX_BURSTS];
  longint burst_offer_cycle [MAX_BURSTS];
  longint burst_take_cycle  [MAX_BURSTS];
  longint burst_sent_cycle  [MAX_BURSTS];
  real    burst_take_ns     [MAX_BURSTS];
  int     source_burst     = -1;
  int     source_index     = 0;
  int     source_end       = 0;
  int     gap_percent      = 0;
  int     long_gap_chance  = 0;
  int     long_gap_cycles  = 0;
  int     gap_left         = 0;
  bit     offering         = 1'b0;

  initial begin
    for (int k = 0; k < MAX_BURSTS; k++) begin
      burst_gate[k]        = 1'b1;
      burst_taken[k]       = 1'b0;
      burst_sent[k]        = 1'b0;
      burst_aborted[k]     = 1'b0;
      burst_offer_cycle[k] = -1;
      burst_take_cycle[k]  = -1;
      burst_sent_cycle[k]  = -1;
      burst_take_ns[k]     = 0.0;
    end
  end

  function automatic void replay_burst(input int index);
    burst_taken[index]       = 1'b0;
    burst_sent[index]        = 1'b0;
    burst_aborted[index]     = 1'b0;
    burst_offer_cycle[index] = -1;
    burst_take_cycle[index]  = -1;
    burst_sent_cycle[index]  = -1;
  endfunction

  task automatic send_burst(input int index, input bit gate);
    burst_gate[index] = gate;
    source_queue.push_back(index);
  endtask

  // A beat taken at an edge is only booked there. The port itself changes a
  // little after the edge, so that the design samples it cleanly.
  function automatic void source_accept();
    if (source_index == burst_beat_first[source_burst]) begin
      burst_taken[source_burst]      = 1'b1;
      burst_take_cycle[source_burst] = cycle;
      burst_take_ns[source_burst]    = $realtime;
    end
    source_index++;
    offering = 1'b0;
    if (source_index == source_end) begin
      burst_sent[source_burst]       = 1'b1;
      burst_sent_cycle[source_burst] = cycle;
      source_burst = -1;
    end
  endfunction

  function automatic void source_offer();
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (long_gap_chance > 0 && $urandom_range(999, 0) < long_gap_chance) begin
      gap_left = $urandom_range(long_gap_cycles, 1);
      return;
    end
    if (gap_percent > 0 && $urandom_range(99, 0) < gap_percent)
      return;

    if (source_index == burst_beat_first[source_burst])
      burst_offer_cycle[source_burst] = cycle;
    s_axis_pix_tdata = beat_memory[source_index][31:0];
    s_axis_pix_tuser = beat_memory[source_index][32];
    s_axis_pix_tlast = beat_memory[source_index][33];
    offering = 1'b1;
  endfunction

  function automatic void source_drive();
    if (!rst_n) begin
      if (source_burst >= 0)
        burst_aborted[source_burst] = 1'b1;
      source_burst = -1;
      offering     = 1'b0;
    end else begin
      if (source_burst < 0 && source_queue.size() > 0 && burst_gate[source_queue[0]]) begin
        source_burst = source_queue.pop_front();
        source_index = burst_beat_first[source_burst];
        source_end   = source_index + burst_beat_count[source_burst];
      end
      if (source_burst >= 0 && !offering)
        source_offer();
    end
    s_axis_pix_tvalid = offering;
  endfunction

  function automatic int beats_taken(input int index);
    if (burst_sent[index])
      return burst_beat_count[index];
    if (source_burst == index)
      return source_index - burst_beat_first[index];
    return 0;
  endfunction

  task automatic wait_taken(input int index);
    stage = $sformatf("waiting for the first beat of burst %0d to be accepted", index);
    wait (burst_taken[index]);
  endtask

  task automatic wait_sent(input int index);
    stage = $sformatf("waiting for the beats of burst %0d to be accepted", index);
    wait (burst_sent[index]);
  endtask

  // ==========================================================================
  // Residual sink
  // ==========================================================================

  int sink_percent     = 100;
  int stall_chance     = 0;
  int stall_cycles     = 0;
  int stall_left       = 0;

  function automatic void sink_drive();
    if (stall_left > 0) begin
      stall_left--;
      m_axis_res_tready = 1'b0;
    end else if (stall_chance > 0 && $urandom_range(999, 0) < stall_chance) begin
      stall_left        = $urandom_range(stall_cycles, 1);
      m_axis_res_tready = 1'b0;
    end else begin
      m_axis_res_tready = $urandom_range(99, 0) < sink_percent;
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  bit          monitor_on     = 1'b0;
  bit          require_ready  = 1'b0;
  int          expect_index   = 0;
  int          expect_end     = 0;
  bit          held           = 1'b0;
  logic [73:0] held_beat      = '0;
  longint      beat_cycle [MAX_EXPECT];
  real         beat_ns    [MAX_EXPECT];

  function automatic string residual_text(input logic [71:0] data);
    string text;
    text = "";
    for (int j = 0; j < 8; j++)
      text = {text, $sformatf(" %0d", $signed(data[9 * j +: 9]))};
    return text;
  endfunction

  function automatic string beat_place(input int index);
    int local_index;
    int tiles;
    int group;
    for (int k = 0; k < burst_total; k++) begin
      if (index >= burst_expect_first[k] && index < burst_expect_first[k] + burst_expect_count[k]) begin
        local_index = index - burst_expect_first[k];
        tiles = burst_width[k] / 128;
        group = local_index / (8 * tiles);
        return $sformatf("burst %0d beat %0d: block row %0d, group %0d, row %0d, tile %0d",
                         k, local_index, group / 16, group % 16, (local_index / tiles) % 8,
                         local_index % tiles);
      end
    end
    return "outside every burst";
  endfunction

  // A swath that may take either of two configurations is checked against
  // both streams at once, and one of them must match every beat.
  bit          choice_on      = 1'b0;
  int          choice_offset  = 0;
  logic [1:0]  choice_match   = 2'b00;

  function automatic void check_choice(input logic [75:0] expected);
    logic [75:0] alternative;
    logic [73:0] actual;
    alternative = expect_memory[expect_index + choice_offset];
    actual      = {m_axis_res_tlast, m_axis_res_tuser, m_axis_res_tdata};
    if (choice_match == 2'b00)
      return;
    choice_match[0] = choice_match[0] && actual === expected[73:0];
    choice_match[1] = choice_match[1] && actual === alternative[73:0];
    if (choice_match == 2'b00)
      error($sformatf("residual beat %0d (%s) at cycle %0d leaves neither configuration: expected [%s ] or [%s ], got user %0d last %0d [%s ]",
                      expect_index, beat_place(expect_index), cycle, residual_text(expected[71:0]),
                      residual_text(alternative[71:0]), m_axis_res_tuser, m_axis_res_tlast,
                      residual_text(m_axis_res_tdata)));
  endfunction

  function automatic void check_beat();
    logic [75:0] expected;
    if (expect_index >= expect_end) begin
      error($sformatf("unexpected residual beat at cycle %0d: user %0d last %0d [%s ]", cycle,
                      m_axis_res_tuser, m_axis_res_tlast, residual_text(m_axis_res_tdata)));
      return;
    end
    expected = expect_memory[expect_index];
    if (choice_on)
      check_choice(expected);
    else if (m_axis_res_tdata !== expected[71:0] || m_axis_res_tuser !== expected[72] ||
             m_axis_res_tlast !== expected[73])
      error($sformatf("residual beat %0d (%s) at cycle %0d: expected user %0d last %0d [%s ], got user %0d last %0d [%s ]",
                      expect_index, beat_place(expect_index), cycle, expected[72], expected[73],
                      residual_text(expected[71:0]), m_axis_res_tuser, m_axis_res_tlast,
                      residual_text(m_axis_res_tdata)));
    beat_cycle[expect_index] = cycle;
    beat_ns[expect_index]    = $realtime;
    expect_index++;
  endfunction

  always @(negedge clk) begin
    pix_take = s_axis_pix_tvalid && s_axis_pix_tready === 1'b1;
    if (monitor_on) begin
      if (!rst_at_edge) begin
        if (m_axis_res_tvalid !== 1'b0)
          error($sformatf("m_axis_res_tvalid not low at cycle %0d with rst_n asserted", cycle));
        if (s_axis_pix_tready !== 1'b0)
          error($sformatf("s_axis_pix_tready not low at cycle %0d with rst_n asserted", cycle));
        held = 1'b0;
      end else begin
        if (require_ready && s_axis_pix_tready !== 1'b1)
          error($sformatf("s_axis_pix_tready low at cycle %0d while idle", cycle));
        if (held && m_axis_res_tvalid !== 1'b1)
          error($sformatf("m_axis_res_tvalid fell at cycle %0d without a transfer", cycle));
        else if (held && {m_axis_res_tlast, m_axis_res_tuser, m_axis_res_tdata} !== held_beat)
          error($sformatf("residual beat changed at cycle %0d while m_axis_res_tready was low", cycle));
        held = 1'b0;
        if (m_axis_res_tvalid === 1'b1) begin
          if (m_axis_res_tready) begin
            check_beat();
          end else begin
            held      = 1'b1;
            held_beat = {m_axis_res_tlast, m_axis_res_tuser, m_axis_res_tdata};
          end
        end else if (m_axis_res_tvalid !== 1'b0) begin
          error($sformatf("m_axis_res_tvalid unknown at cycle %0d", cycle));
        end
      end
    end
  end

  // Low stretches of s_axis_pix_tready
  logic   ready_last       = 1'b0;
  int     ready_falls      = 0;
  longint ready_fall_cycle = -1;
  longint ready_rise_cycle = -1;

  always @(negedge clk) begin
    if (ready_last === 1'b1 && s_axis_pix_tready === 1'b0) begin
      ready_falls++;
      ready_fall_cycle = cycle;
    end else if (ready_last === 1'b0 && s_axis_pix_tready === 1'b1) begin
      ready_rise_cycle = cycle;
    end
    ready_last = s_axis_pix_tready;
  end

  task automatic wait_output(input int index);
    stage = $sformatf("waiting for the residual beats of burst %0d (%0d of %0d received)", index,
                      expect_index - burst_expect_first[index], burst_expect_count[index]);
    wait (expect_index >= burst_expect_first[index] + burst_expect_count[index]);
  endtask

  task automatic wait_output_count(input int index, input int count);
    stage = $sformatf("waiting for %0d residual beats of burst %0d", count, index);
    wait (expect_index >= burst_expect_first[index] + count);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  function automatic string access_name(input logic write);
    return write ? "write" : "read";
  endfunction

  // A transfer starts in the current cycle when immediate is set, else at the
  // next rising edge, and returns a little after the edge that ends it.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input bit immediate, output logic [31:0] read_data,
                              output logic refused, output int waits);
    real start_ns;
    if (!immediate) begin
      @(posedge pclk);
      #(PCLK_DRIVE);
    end
    start_ns    = $realtime;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_penable = 1'b1;

    // A transfer that never completes is given up, so that the run goes on
    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits <= APB_WAIT_MAX) begin
      waits++;
      @(negedge pclk);
    end
    read_data = apb_prdata;
    refused   = apb_pslverr;
    if (waits > APB_WAIT_MAX) begin
      error($sformatf("APB %s of %03h started at %0.1f ns not completed after %0d pclk cycles",
                      access_name(write), address, start_ns, APB_WAIT_MAX));
      waits = -1;
    end

    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        refused;
    int          waits;
    apb_transfer(1'b1, address, data, 1'b0, read_data, refused, waits);
    if (refused !== 1'b0)
      error($sformatf("APB write of %08h to %03h ended with apb_pslverr", data, address));
    if (waits > 0)
      error($sformatf("APB write to %03h took %0d wait states", address, waits));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic refused;
    int   waits;
    apb_transfer(1'b0, address, 32'd0, 1'b0, data, refused, waits);
    if (refused !== 1'b0)
      error($sformatf("APB read of %03h ended with apb_pslverr", address));
    if (waits > 0)
      error($sformatf("APB read of %03h took %0d wait states", address, waits));
  endtask

  // A read whose setup cycle follows the previous access with no idle cycle
  task automatic apb_read_next(input logic [11:0] address, output logic [31:0] data);
    logic refused;
    int   waits;
    apb_transfer(1'b0, address, 32'd0, 1'b1, data, refused, waits);
    if (refused !== 1'b0 || waits != 0)
      error($sformatf("APB read of %03h at %0.1f ns ended with apb_pslverr %0d after %0d wait states",
                      address, $realtime, refused, waits));
  endtask

  // The first access after presetn release may wait while the pclk reset
  // synchronizer releases.
  task automatic first_access(input logic [11:0] address, output logic [31:0] data);
    logic refused;
    int   waits;
    apb_transfer(1'b0, address, 32'd0, 1'b1, data, refused, waits);
    if (waits >= 0)
      $display("note: first APB access after presetn release took %0d wait states", waits);
    if (refused !== 1'b0)
      error($sformatf("first APB read of %03h after presetn release ended with apb_pslverr", address));
    if (waits > 3)
      error($sformatf("first APB read of %03h after presetn release took %0d wait states", address, waits));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] mask,
                           input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data,
                      expected, mask));
  endtask

  task automatic apb_refused(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        refused;
    int          waits;
    apb_transfer(write, address, data, 1'b0, read_data, refused, waits);
    if (refused !== 1'b1)
      error($sformatf("APB %s of %03h (data %08h) not refused with apb_pslverr", access_name(write),
                      address, data));
    if (waits > 0)
      error($sformatf("refused APB access to %03h took %0d wait states", address, waits));
    if (!write && read_data !== 32'd0)
      error($sformatf("refused APB read of %03h returned %08h", address, read_data));
  endtask

  // ==========================================================================
  // Register sequences
  // ==========================================================================

  function automatic logic [31:0] config_word(input int index, input int word);
    return config_memory[index * CONFIG_WORDS + word];
  endfunction

  function automatic logic [31:0] default_offset(input int pass);
    int half;
    int dy;
    int dx;
    half = (passes + 1) / 2;
    dy   = pass < half ? -8 : 8;
    dx   = -16 + engines * (pass % half);
    return {17'd0, 7'(dx), 3'd0, 5'(dy)};
  endfunction

  task automatic write_config(input int index);
    apb_write(ADDR_CONTROL, config_word(index, 0));
    for (int p = 0; p < passes; p++)
      apb_write(ADDR_OFFSET + 12'(4 * p), config_word(index, 1 + p));
  endtask

  task automatic check_visible_config(input int index);
    apb_check(ADDR_CONTROL, 32'hFFFF_FFFF, config_word(index, 0));
    for (int p = 0; p < passes; p++)
      apb_check(ADDR_OFFSET + 12'(4 * p), 32'hFFFF_FFFF, config_word(index, 1 + p));
  endtask

  task automatic check_default_registers();
    apb_check(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0);
    for (int p = 0; p < passes; p++)
      apb_check(ADDR_OFFSET + 12'(4 * p), 32'hFFFF_FFFF, default_offset(p));
  endtask

  task automatic commit(output int waits);
    logic [31:0] read_data;
    logic        refused;
    apb_transfer(1'b1, ADDR_COMMIT, 32'd1, 1'b0, read_data, refused, waits);
    if (refused !== 1'b0)
      error("COMMIT ended with apb_pslverr");
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int tries,
                             input string what);
    logic [31:0] data;
    for (int n = 0; n < tries; n++) begin
      apb_read(ADDR_STATUS, data);
      if ((data & mask) === value)
        return;
    end
    fatal($sformatf("STATUS reads %08h after %0d reads, waiting for %s", data, tries, what));
  endtask

  task automatic commit_config(input int index);
    int waits;
    write_config(index);
    commit(waits);
    stage = "waiting for the configuration transfer to close";
    wait_status(TRANSFER_OPEN | CONFIG_LOADED, CONFIG_LOADED, 40, "the transfer to close");
  endtask

  task automatic wait_bist(input logic [31:0] mask, input logic [31:0] value, input int tries,
                           output logic [31:0] data);
    for (int n = 0; n < tries; n++) begin
      apb_read(ADDR_BIST_STATUS, data);
      if ((data & mask) === value)
        return;
    end
    fatal($sformatf("BIST_STATUS reads %08h after %0d reads, expected %08h under %08h", data, tries,
                    value, mask));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_up();
    stage = "power-up reset";
    rst_request = 1'b0;
    presetn     = 1'b0;

    // Both resets together for six pclk cycles
    wait_pclk(2);
    monitor_on = 1'b1;
    wait_pclk(4);
    presetn     = 1'b1;
    rst_request = 1'b1;
    wait_pclk(4);
    wait_status(CONFIG_LOADED, CONFIG_LOADED, 40, "the power-up transfer");
  endtask

  task automatic clk_reset(input int cycles);
    rst_request = 1'b0;
    wait_cycles(cycles);
    rst_request = 1'b1;
    @(posedge clk);
    #(clk_drive);
  endtask

  // rst_n is released a drive delay after the given clk edge of a pclk cycle,
  // edge 1 being the first after the pclk rising edge. The driver reads
  // rst_request after the edge, so setting it at the edge is free of races.
  task automatic clk_release(input int release_edge, output real release_ns);
    @(posedge pclk);
    repeat (release_edge) @(posedge clk);
    rst_request = 1'b1;
    @(posedge rst_n);
    release_ns = $realtime;
  endtask

  task automatic clk_reset_alone(input int cycles, input int release_edge, output real release_ns);
    int pclk_edges;
    pclk_edges = int'(2.0 * PCLK_HALF / clk_period);
    @(posedge pclk);
    repeat (((release_edge - cycles - 1) % pclk_edges + pclk_edges) % pclk_edges + 1) @(posedge clk);
    rst_request = 1'b0;
    repeat (cycles) @(posedge clk);
    rst_request = 1'b1;
    @(posedge rst_n);
    release_ns = $realtime;
  endtask

  task automatic check_engines(input bit report);
    logic [31:0] id;
    apb_read(ADDR_ID, id);
    if (id[31:8] !== 24'h5352_01)
      error($sformatf("ID reads %08h", id));
    if (report)
      $display("FIGURE engines %0d", id[7:0]);
    if (int'(id[7:0]) != engines)
      fatal($sformatf("the design has ENGINES %0d and the vectors %0d: run python3 model/gen_cases.py",
                      id[7:0], engines));
  endtask

  task automatic check_idle_status();
    stage = "waiting for the data path to go idle";
    wait_cycles(100);
    wait_status(DATAPATH_BUSY, 32'd0, 200, "DATAPATH_BUSY to clear");
    apb_check(ADDR_STATUS, 32'hFFFF_FFFF, CONFIG_LOADED);
  endtask

  task automatic finish_run();
    stage = "draining";
    wait (expect_index >= expect_end);
    wait_cycles(400);
    if (expect_index != expect_end)
      error($sformatf("%0d residual beats received, %0d expected", expect_index, expect_end));
    if (source_burst >= 0 || source_queue.size() > 0)
      error("pixel beats left unsent");
    pass_run();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Power-up defaults with no commit, throughput over block rows 1 to 5
  task automatic run_workload();
    int  per_block_row;
    int  first;
    int  last;
    real pixels_per_cycle;

    watchdog_ns = 60000.0;
    power_up();
    check_engines(1'b1);
    expect_end = expect_total;
    send_burst(0, 1'b1);
    wait_output(0);
    check_idle_status();

    // The window leaves out block row 0, which waits for the first fill, and
    // the last block row, which waits for tlast.
    per_block_row = 16 * 8 * burst_width[0] / 128;
    first = per_block_row;
    last  = burst_expect_count[0] - per_block_row;
    pixels_per_cycle = real'(8 * (last - first)) / real'(beat_cycle[last] - beat_cycle[first]);
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
    $display("FIGURE steady_start_ns %0.1f", beat_ns[first]);
    $display("FIGURE steady_end_ns %0.1f", beat_ns[last]);
    finish_run();
  endtask

  // Clocks and resets only
  task automatic run_idle();
    real start_ns;

    watchdog_ns = 12000.0;
    power_up();
    check_engines(1'b0);
    wait_cycles(60);
    stage = "idle";
    require_ready = 1'b1;
    start_ns = $realtime;
    check_idle_status();
    apb_check(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'd0);
    wait_cycles(6000);
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    require_ready = 1'b0;
    finish_run();
  endtask

  // 512-pixel swath with tiles 4 to 7 idle
  task automatic run_half();
    watchdog_ns = 30000.0;
    power_up();
    check_engines(1'b0);
    commit_config(burst_config[0]);
    expect_end = expect_total;
    send_burst(0, 1'b1);
    wait_output(0);
    check_idle_status();
    finish_run();
  endtask

  // Back-pressure and input gaps
  task automatic run_stalls();
    int block_row_beats;
    int taken;
    int previous;

    watchdog_ns = 100000.0;
    power_up();
    check_engines(1'b0);
    expect_end      = expect_total;
    gap_percent     = 30;
    long_gap_chance = 3;
    long_gap_cycles = 400;
    sink_percent    = 55;
    stall_chance    = 2;
    stall_cycles    = 1500;

    // The output is held from the start. With no residual beat taken, the
    // search of block row 0 stops within its first groups, so the slot rule
    // must hold the first beat of block row 3 and nothing before it.
    stage = "output held from the first beat";
    stall_left = 1 << 30;
    send_burst(0, 1'b1);
    block_row_beats = 8 * burst_width[0] / 4;
    taken = -1;
    for (int n = 0; n < 20; n++) begin
      previous = taken;
      wait_cycles(2000);
      taken = beats_taken(0);
      if (taken == previous)
        break;
    end
    if (taken != 3 * block_row_beats)
      error($sformatf("%0d beats accepted while the output was held, expected the %0d of block rows 0 to 2",
                      taken, 3 * block_row_beats));
    if (m_axis_res_tvalid !== 1'b1)
      error("no residual beat offered while the output was held");
    stall_left = 0;
    wait_output(0);
    stall_chance = 0;
    sink_percent = 100;
    check_idle_status();
    finish_run();
  endtask

  // Offsets at their limits, clamping at every edge, ties
  task automatic run_edges();
    watchdog_ns = 50000.0;
    power_up();
    check_engines(1'b0);
    commit_config(burst_config[0]);
    expect_end = expect_total;
    send_burst(0, 1'b1);
    send_burst(1, 1'b0);
    wait_taken(0);
    commit_config(burst_config[1]);
    burst_gate[1] = 1'b1;
    wait_output(1);
    check_idle_status();
    finish_run();
  endtask

  // Back-to-back swaths, each with its own committed configuration, then
  // COMMITs that meet a swath's first beat
  task automatic run_swaths();
    longint gap;
    int     plain;
    int     choice;

    watchdog_ns = 160000.0;
    power_up();
    check_engines(1'b0);
    // The last burst replays the one before it and is kept for the sweep
    choice = burst_total - 1;
    plain  = choice;
    if (burst_alt_config[choice] == burst_config[choice] || burst_config[choice] != burst_config[plain - 1])
      fatal("the last burst of the swaths vectors is not a replay with an alternative configuration");
    commit_config(burst_config[0]);
    expect_end = burst_expect_first[plain - 1] + burst_expect_count[plain - 1];
    send_burst(0, 1'b1);
    for (int k = 1; k < plain; k++)
      send_burst(k, 1'b0);

    // Commit the next swath's table once the previous swath has started
    for (int k = 1; k < plain; k++) begin
      wait_taken(k - 1);
      if (burst_config[k] != burst_config[k - 1])
        commit_config(burst_config[k]);
      burst_gate[k] = 1'b1;
    end
    wait_output(plain - 1);

    for (int k = 1; k < plain; k++)
      if (burst_offer_cycle[k] != burst_sent_cycle[k - 1])
        error($sformatf("burst %0d was offered at cycle %0d, not right after burst %0d (cycle %0d)", k,
                        burst_offer_cycle[k], k - 1, burst_sent_cycle[k - 1]));
    gap = beat_cycle[burst_expect_first[1]] - beat_cycle[burst_expect_first[1] - 1];
    $display("note: %0d cycles between the last residual beat of swath 0 and the first of swath 1", gap);
    commit_sweep(choice);
    check_idle_status();
    finish_run();
  endtask

  // The first beat of a replayed swath is accepted at a sweep of clk edges
  // around the COMMIT that changes its width and offsets. Shift 0 is the first
  // clk edge after the setup phase of the COMMIT, where the snapshot changes.
  // Each swath must match the old or the new configuration in full, and the
  // sweep must see both.
  localparam int SWEEP_FIRST = -2;
  localparam int SWEEP_LAST  = 6;

  task automatic commit_sweep(input int choice);
    int     pclk_edges;
    int     current;
    int     committed;
    int     used;
    int     waits;
    longint commit_cycle;
    bit     seen_old;
    bit     seen_new;

    pclk_edges = int'(2.0 * PCLK_HALF / clk_period);
    current    = burst_config[choice];
    seen_old   = 1'b0;
    seen_new   = 1'b0;
    for (int shift = SWEEP_FIRST; shift <= SWEEP_LAST; shift++) begin
      stage = $sformatf("COMMIT sweep at shift %0d", shift);
      committed = current == burst_config[choice] ? burst_alt_config[choice] : burst_config[choice];
      write_config(committed);
      wait_status(TRANSFER_OPEN, 32'd0, 40, "the transfer to close before the timed COMMIT");

      replay_burst(choice);
      expect_index  = burst_expect_first[choice];
      expect_end    = expect_index + burst_expect_count[choice];
      choice_offset = burst_alt_first[choice] - burst_expect_first[choice];
      choice_match  = 2'b11;
      choice_on     = 1'b1;
      send_burst(choice, 1'b0);
      fork
        commit(waits);
        begin
          @(posedge pclk);
          commit_cycle = cycle + pclk_edges + 1;
          repeat (pclk_edges + shift) @(posedge clk);
          burst_gate[choice] = 1'b1;
        end
      join
      wait_output(choice);
      choice_on = 1'b0;

      if (burst_take_cycle[choice] != burst_offer_cycle[choice] + 1)
        error($sformatf("first beat of the sweep at shift %0d offered at cycle %0d, accepted at cycle %0d",
                        shift, burst_offer_cycle[choice], burst_take_cycle[choice]));
      if (choice_match != 2'b00) begin
        used = choice_match[0] ? burst_config[choice] : burst_alt_config[choice];
        seen_new |= used == committed;
        seen_old |= used != committed;
        $display("note: first beat %0d cycles after the COMMIT edge, swath took the %s configuration",
                 burst_take_cycle[choice] - commit_cycle, used == committed ? "new" : "old");
      end
      current = committed;
    end
    if (!seen_old || !seen_new)
      error($sformatf("the COMMIT sweep saw old %0d new %0d, so it does not straddle the transfer",
                      seen_old, seen_new));
  endtask

  // rst_n alone and presetn alone in mid-traffic
  task automatic run_resets();
    int          waits;
    logic [31:0] data;
    logic        refused;

    watchdog_ns = 80000.0;
    power_up();
    check_engines(1'b0);
    expect_end = expect_total;

    // rst_n alone while the 512-pixel swath streams
    commit_config(burst_config[0]);
    send_burst(0, 1'b1);
    wait_output_count(0, 200);
    stage = "rst_n alone";
    rst_request = 1'b0;
    wait_cycles(3);
    if (!burst_aborted[0])
      error("burst 0 was complete before rst_n, so the reset did not fall in mid-traffic");
    expect_index = burst_expect_first[1];
    send_burst(1, 1'b1);
    wait_cycles(20);

    // The next swath is offered in the first cycle after release
    rst_request = 1'b1;
    wait_taken(1);
    if (burst_offer_cycle[1] != release_cycle)
      error($sformatf("burst 1 offered at cycle %0d, rst_n released at cycle %0d", burst_offer_cycle[1],
                      release_cycle));
    if (burst_take_cycle[1] <= release_cycle + 1)
      error("the first beat after rst_n release was accepted at once, before the copy could load");
    $display("note: first beat after rst_n release waited %0d cycles", burst_take_cycle[1] - release_cycle - 1);
    check_visible_config(burst_config[0]);
    wait_output(1);

    // 1,024 pixels after the tiles 4 to 7 were reset behind their gates
    commit_config(burst_config[2]);
    send_burst(2, 1'b1);
    wait_output_count(2, 400);

    // presetn alone with a transfer in flight and the visible registers changed
    stage = "presetn alone";
    write_config(burst_config[3]);
    commit(waits);
    apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1, data, refused, waits);
    if (data[0] !== 1'b1)
      error($sformatf("STATUS reads %08h right after a COMMIT", data));
    presetn = 1'b0;
    if (expect_index >= burst_expect_first[2] + burst_expect_count[2])
      error("burst 2 was complete before presetn, so the reset did not fall in mid-traffic");
    wait_pclk(4);

    // An access in the first cycle after release
    presetn = 1'b1;
    first_access(ADDR_CONTROL, data);
    if (data !== 32'd0)
      error($sformatf("first access after presetn: CONTROL reads %08h", data));
    check_default_registers();
    wait_status(TRANSFER_OPEN, 32'd0, 40, "the transfer to close after presetn");

    // presetn in the cycle of a tuser beat: the swath uses the clk copy
    send_burst(3, 1'b1);
    stage = "waiting for the tuser beat of burst 3";
    wait (pix_take && source_burst == 3 && source_index == burst_beat_first[3]);
    presetn = 1'b0;
    wait_pclk(4);
    presetn = 1'b1;
    wait_pclk(4);
    wait_taken(3);
    check_default_registers();

    // The defaults once committed
    commit_config(burst_config[4]);
    send_burst(4, 1'b1);
    wait_output(4);
    check_idle_status();
    finish_run();
  endtask

  // Framing recovery, STATUS flags and refused APB accesses
  task automatic run_framing();
    int          waits;
    logic [31:0] data;
    logic [11:0] last_offset;

    watchdog_ns = 50000.0;
    power_up();
    check_engines(1'b0);
    expect_end = expect_total;

    // Beats without tuser while idle
    send_burst(0, 1'b1);
    wait_sent(0);
    wait_pclk(6);
    apb_check(ADDR_STATUS, FLAGS, burst_flags[0]);
    apb_write(ADDR_ERROR_CLEAR, 32'd1);
    wait_pclk(6);
    apb_check(ADDR_STATUS, FLAGS, 32'd0);

    // tuser in mid-swath and tlast at wrong places
    send_burst(1, 1'b1);
    wait_output_count(1, 200);
    apb_check(ADDR_STATUS, DATAPATH_BUSY, DATAPATH_BUSY);
    wait_output(1);
    wait_pclk(6);
    apb_check(ADDR_STATUS, FLAGS, burst_flags[1]);
    apb_write(ADDR_ERROR_CLEAR, 32'd1);
    wait_pclk(6);
    apb_check(ADDR_STATUS, FLAGS, 32'd0);

    // Refused accesses change nothing
    stage = "refused APB accesses";
    last_offset = ADDR_OFFSET + 12'(4 * (passes - 1));
    apb_refused(1'b1, ADDR_OFFSET, 32'h0000_0009);
    apb_refused(1'b1, ADDR_OFFSET, 32'h0000_0017);
    apb_refused(1'b1, ADDR_OFFSET, 32'h0000_000F);
    apb_refused(1'b1, ADDR_OFFSET, 32'h0000_7F10);
    apb_refused(1'b1, last_offset, 32'h0000_4009);
    apb_check(ADDR_OFFSET, 32'hFFFF_FFFF, default_offset(0));
    apb_check(last_offset, 32'hFFFF_FFFF, default_offset(passes - 1));
    apb_refused(1'b1, ADDR_OFFSET + 12'(4 * passes), 32'd0);
    apb_refused(1'b0, ADDR_OFFSET + 12'(4 * passes), 32'd0);
    apb_refused(1'b1, ADDR_ID, 32'hFFFF_FFFF);
    apb_refused(1'b1, ADDR_STATUS, 32'hFFFF_FFFF);
    apb_refused(1'b1, ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    apb_refused(1'b1, 12'h01C, 32'h1);
    apb_refused(1'b0, 12'h01C, 32'h0);
    apb_refused(1'b1, 12'h0FC, 32'h1);
    apb_refused(1'b0, 12'h200, 32'h0);
    apb_refused(1'b0, 12'hFFC, 32'h0);
    check_engines(1'b0);
    apb_check(ADDR_STATUS, FLAGS, 32'd0);
    apb_check(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'd0);

    // Offsets at their limits are taken, unused bits are ignored
    apb_write(ADDR_OFFSET + 12'h4, 32'h0000_4018);
    apb_check(ADDR_OFFSET + 12'h4, 32'hFFFF_FFFF, 32'h0000_4018);
    apb_write(ADDR_OFFSET + 12'h8, 32'h0000_3F08);
    apb_check(ADDR_OFFSET + 12'h8, 32'hFFFF_FFFF, 32'h0000_3F08);
    apb_write(ADDR_OFFSET + 12'hC, 32'hFFFF_FBE3);
    apb_check(ADDR_OFFSET + 12'hC, 32'hFFFF_FFFF, 32'h0000_7B03);
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    apb_check(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0);
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    apb_check(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd1);

    // COMMIT back to back waits for the open transfer
    stage = "COMMIT while a transfer is open";
    write_config(1);
    commit(waits);
    if (waits > 0)
      error($sformatf("COMMIT with no transfer open took %0d wait states", waits));
    begin
      logic        refused;
      apb_transfer(1'b1, ADDR_COMMIT, 32'd1, 1'b1, data, refused, waits);
      if (refused !== 1'b0 || waits == 0)
        error($sformatf("second COMMIT during an open transfer: %0d wait states, apb_pslverr %0d",
                        waits, refused));
    end
    wait_status(TRANSFER_OPEN, 32'd0, 40, "the transfer to close");

    // A COMMIT after a change is taken once the open transfer closes
    commit(waits);
    apb_check(ADDR_STATUS, TRANSFER_OPEN, TRANSFER_OPEN);
    apb_write(ADDR_OFFSET, config_word(2, 1));
    commit(waits);
    $display("note: COMMIT during the open transfer waited %0d pclk cycles", waits);
    wait_status(TRANSFER_OPEN, 32'd0, 40, "the transfer to close");
    check_visible_config(2);

    // The bus rests after a COMMIT with its address, write and data lines
    // held, as a master may leave them. The commit is taken once, so the
    // transfer closes and stays closed.
    stage = "idle bus after a COMMIT";
    for (int idle = 40; idle <= 46; idle += 3) begin
      commit(waits);
      wait_pclk(idle);
      apb_check(ADDR_STATUS, TRANSFER_OPEN, 32'd0);
      wait_pclk(20);
      apb_check(ADDR_STATUS, TRANSFER_OPEN, 32'd0);
    end

    // The swath uses the last commit, then beats after it are dropped
    send_burst(2, 1'b1);
    wait_output(2);
    send_burst(3, 1'b1);
    wait_sent(3);
    wait_pclk(6);
    apb_check(ADDR_STATUS, FLAGS, burst_flags[3]);
    check_idle_status_flags(burst_flags[3]);
    finish_run();
  endtask

  task automatic check_idle_status_flags(input logic [31:0] flags);
    wait_cycles(100);
    wait_status(DATAPATH_BUSY, 32'd0, 200, "DATAPATH_BUSY to clear");
    apb_check(ADDR_STATUS, 32'hFFFF_FFFF, CONFIG_LOADED | flags);
  endtask

  // Memory BIST: clean run, refusals, resets of each domain
  task automatic run_bist();
    logic [31:0] data;
    logic        refused;
    int          waits;
    real         running_ns;
    bit          clk_refusal;

    watchdog_ns = 80000.0;
    power_up();
    check_engines(1'b0);
    expect_end = expect_total;

    // Clean run, with a swath offered while it runs
    stage = "clean BIST run";
    apb_write(ADDR_BIST_CONTROL, 32'd1);
    apb_refused(1'b1, ADDR_BIST_CONTROL, 32'd1);
    apb_check(ADDR_BIST_STATUS, BIST_RUNNING, BIST_RUNNING);
    send_burst(0, 1'b1);
    running_ns = $realtime;
    for (int n = 0; n < 1000; n++) begin
      apb_read(ADDR_BIST_STATUS, data);
      if (!data[0])
        break;
      running_ns = $realtime;
    end
    if (data !== (BIST_DONE | BIST_PASS))
      error($sformatf("BIST_STATUS reads %08h after a clean run", data));
    wait_taken(0);

    // BIST_STATUS lags the clk side by up to about four pclk cycles
    if (burst_take_ns[0] < running_ns - 50.0)
      error($sformatf("a pixel beat was accepted at %0.1f ns while BIST ran until at least %0.1f ns",
                      burst_take_ns[0], running_ns - 50.0));

    // Start refused during traffic
    wait_output_count(0, 200);
    apb_check(ADDR_STATUS, DATAPATH_BUSY, DATAPATH_BUSY);
    apb_refused(1'b1, ADDR_BIST_CONTROL, 32'd1);
    apb_check(ADDR_BIST_STATUS, 32'hFFFF_FFFF, BIST_DONE | BIST_PASS);
    wait_output(0);
    check_idle_status();

    // Starts right after the read that shows DONE, PASS
    stage = "BIST start after DONE";
    bist_start_after_done(1'b0);
    bist_start_after_done(1'b1);

    // rst_n in mid-run aborts it
    stage = "rst_n during BIST";
    apb_write(ADDR_BIST_CONTROL, 32'd1);
    wait_cycles(700);
    apb_check(ADDR_BIST_STATUS, BIST_RUNNING, BIST_RUNNING);
    clk_reset(20);
    wait_bist(BIST_RUNNING, 32'd0, 20, data);
    if (data !== BIST_ABORTED)
      error($sformatf("BIST_STATUS reads %08h after rst_n in mid-run", data));
    wait_status(CONFIG_LOADED, CONFIG_LOADED, 40, "the transfer after rst_n");
    send_burst(1, 1'b1);
    wait_output(1);
    check_idle_status();

    // presetn in mid-run lets it complete
    stage = "presetn during BIST";
    apb_write(ADDR_BIST_CONTROL, 32'd1);
    wait_cycles(700);
    presetn = 1'b0;
    wait_pclk(4);
    presetn = 1'b1;
    first_access(ADDR_BIST_STATUS, data);
    if (data[0] !== 1'b0)
      error($sformatf("BIST_STATUS reads %08h after presetn in mid-run", data));
    wait_bist(BIST_DONE, BIST_DONE, 1000, data);
    if (data !== (BIST_DONE | BIST_PASS))
      error($sformatf("BIST_STATUS reads %08h after the run that presetn met", data));
    send_burst(2, 1'b1);
    wait_output(2);
    check_idle_status();

    // A start that meets a swath's first beat: refused on either side
    stage = "BIST start at a swath's first beat";
    send_burst(3, 1'b1);
    wait_taken(3);
    apb_transfer(1'b1, ADDR_BIST_CONTROL, 32'd1, 1'b0, data, refused, waits);
    clk_refusal = refused !== 1'b1;
    if (!clk_refusal) begin
      $display("note: BIST start at the first beat refused with apb_pslverr");
      apb_check(ADDR_BIST_STATUS, 32'hFFFF_FFFF, BIST_DONE | BIST_PASS);
    end else begin
      $display("note: BIST start at the first beat refused on the clk side");
      poll_bist(cycle, data);
      if (data !== BIST_REFUSED)
        error($sformatf("BIST_STATUS reads %08h after a start that met a swath", data));

      // The swath still holds the data path, so the next start is refused
      apb_transfer(1'b1, ADDR_BIST_CONTROL, 32'd1, 1'b1, data, refused, waits);
      if (refused !== 1'b1 || waits != 0)
        error($sformatf("BIST start at %0.1f ns right after the read that showed REFUSED ended with apb_pslverr %0d after %0d wait states, expected apb_pslverr with the data path busy",
                        $realtime, refused, waits));
      apb_read_next(ADDR_STATUS, data);
      if ((data & DATAPATH_BUSY) !== DATAPATH_BUSY)
        error($sformatf("STATUS reads %08h at %0.1f ns after a start refused at REFUSED, expected DATAPATH_BUSY",
                        data, $realtime));
    end
    wait_output(3);

    // Once the data path is idle, a start right after REFUSED runs
    if (clk_refusal) begin
      stage = "BIST start after REFUSED";
      wait_status(DATAPATH_BUSY, 32'd0, 200, "DATAPATH_BUSY to clear");
      apb_read_next(ADDR_BIST_STATUS, data);
      if (data !== BIST_REFUSED)
        error($sformatf("BIST_STATUS reads %08h at %0.1f ns once the data path is idle, expected 00000010",
                        data, $realtime));
      bist_restart(1'b0, "right after the read that showed REFUSED");
    end
    check_idle_status();
    finish_run();
  endtask

  // The swath is checked against its committed table and the default table
  // at once, so that a swath searched with the defaults is named as such.
  task automatic send_committed_swath(input int index, input string when);
    expect_index  = burst_expect_first[index];
    expect_end    = expect_index + burst_expect_count[index];
    choice_offset = burst_alt_first[index] - burst_expect_first[index];
    choice_match  = 2'b11;
    choice_on     = 1'b1;
    send_burst(index, 1'b1);
    wait_output(index);
    choice_on = 1'b0;
    if (choice_match == 2'b10)
      error($sformatf("swath %0d %s: every residual is that of the default offset table, expected the committed table",
                      index, when));
    check_idle_status();
  endtask

  // Resets of one domain alone, close together but never overlapping
  task automatic run_reset_snapshot();
    int  lengths         [4];
    int  release_edges   [4];
    real spacings        [4];
    int  commit_edges    [2];
    real commit_spacings [2];
    real release_ns;
    int  waits;
    int  index;

    watchdog_ns = 60000.0;
    power_up();
    check_engines(1'b0);

    // presetn shortly after the release of rst_n
    lengths       = '{25, 25, 25, 60};
    release_edges = '{4, 9, 2, 8};
    spacings      = '{1.0, 5.0, 12.0, 20.0};
    for (int n = 0; n < 4; n++) begin
      stage = $sformatf("presetn %0.1f ns after rst_n", spacings[n]);
      commit_config(burst_config[n]);
      clk_reset_alone(lengths[n], release_edges[n], release_ns);
      #(spacings[n]);
      presetn = 1'b0;
      #(6.0 * PCLK_HALF);
      presetn = 1'b1;
      send_committed_swath(n, $sformatf("after rst_n for %0d ns, released at %0.1f ns, and presetn %0.1f ns later",
                                        lengths[n], release_ns, spacings[n]));
    end

    // COMMIT during rst_n, presetn just after the release, and a later rst_n
    // that reloads the clk copy from the snapshot
    commit_edges    = '{2, 7};
    commit_spacings = '{0.5, 12.0};
    for (int n = 0; n < 2; n++) begin
      index = 4 + 2 * n;
      stage = $sformatf("COMMIT during rst_n, presetn %0.1f ns after its release", commit_spacings[n]);
      commit_config(burst_config[index]);
      rst_request = 1'b0;
      wait_cycles(2);
      commit(waits);
      if (waits != 0)
        error($sformatf("COMMIT during rst_n took %0d wait states with no transfer open", waits));
      apb_check(ADDR_STATUS, TRANSFER_OPEN, TRANSFER_OPEN);
      clk_release(commit_edges[n], release_ns);
      #(commit_spacings[n]);
      presetn = 1'b0;
      #(6.0 * PCLK_HALF);
      presetn = 1'b1;
      send_committed_swath(index, $sformatf("after a COMMIT during rst_n, released at %0.1f ns, and presetn %0.1f ns later",
                                            release_ns, commit_spacings[n]));
      clk_reset_alone(25, 5, release_ns);
      send_committed_swath(index + 1, $sformatf("after a later rst_n alone, released at %0.1f ns", release_ns));
    end
    finish_run();
  endtask

  // A run takes about 2,600 cycles, so BIST_STATUS is watched for longer
  localparam int BIST_WATCH  = 3500;
  localparam int BIST_CYCLES = 2574;

  // BIST_STATUS read back to back until RUNNING clears
  task automatic poll_bist(input longint start_cycle, output logic [31:0] data);
    do
      apb_read_next(ADDR_BIST_STATUS, data);
    while (data === BIST_RUNNING && cycle < start_cycle + BIST_WATCH);
  endtask

  // A start written in the access after the read that showed the last
  // outcome, or one idle pclk cycle later, takes its run as on any idle
  // data path
  task automatic bist_restart(input bit idle_cycle, input string after);
    logic [31:0] data;
    logic        refused;
    int          waits;
    longint      start_cycle;
    real         start_ns;

    start_cycle = cycle;
    apb_transfer(1'b1, ADDR_BIST_CONTROL, 32'd1, !idle_cycle, data, refused, waits);
    start_ns = $realtime;
    if (refused !== 1'b0 || waits != 0)
      error($sformatf("BIST start ending at %0.1f ns %s had apb_pslverr %0d and %0d wait states, expected a run",
                      start_ns, after, refused, waits));
    apb_read_next(ADDR_BIST_STATUS, data);
    if (data !== BIST_RUNNING)
      error($sformatf("BIST_STATUS reads %08h at %0.1f ns after a start %s, expected 00000001", data,
                      $realtime, after));

    poll_bist(start_cycle, data);
    if (data !== (BIST_DONE | BIST_PASS))
      error($sformatf("BIST_STATUS reads %08h at %0.1f ns after the start at %0.1f ns, expected 00000006",
                      data, $realtime, start_ns));
    if (ready_fall_cycle <= start_cycle || ready_rise_cycle <= ready_fall_cycle)
      error($sformatf("s_axis_pix_tready did not fall and rise again between the start ending at %0.1f ns %s and %0.1f ns",
                      start_ns, after, $realtime));
    else if (ready_rise_cycle - ready_fall_cycle != BIST_CYCLES)
      error($sformatf("s_axis_pix_tready low for %0d cycles after the start at %0.1f ns, expected %0d",
                      ready_rise_cycle - ready_fall_cycle, start_ns, BIST_CYCLES));
  endtask

  task automatic bist_start_after_done(input bit idle_cycle);
    logic [31:0] data;
    longint      start_cycle;

    apb_write(ADDR_BIST_CONTROL, 32'd1);
    start_cycle = cycle;
    poll_bist(start_cycle, data);
    if (data !== (BIST_DONE | BIST_PASS))
      error($sformatf("BIST_STATUS reads %08h at %0.1f ns after a clean run, expected 00000006", data,
                      $realtime));
    bist_restart(idle_cycle, idle_cycle ? "one idle pclk cycle after the read that showed DONE, PASS"
                                        : "right after the read that showed DONE, PASS");
  endtask

  // BIST starts in the first pclk cycles after rst_n alone
  task automatic run_bist_after_reset();
    watchdog_ns = 30000.0;
    power_up();
    check_engines(1'b0);
    expect_end = expect_total;
    bist_start_after_reset(8, 0);
    bist_start_after_reset(9, 1);
    check_idle_status();
    finish_run();
  endtask

  // The setup cycle of the start begins at the first pclk edge after the
  // release, or delay cycles later. A start that is taken as meeting the
  // reset may end in ABORTED at once, with no run.
  task automatic bist_start_after_reset(input int release_edge, input int delay);
    logic [31:0] data;
    logic [31:0] outcome;
    logic        refused;
    int          waits;
    real         release_ns;
    real         setup_ns;
    longint      start_cycle;

    stage = "BIST start after rst_n";
    wait_status(DATAPATH_BUSY, 32'd0, 20, "the data path to go idle");
    clk_reset_alone(30, release_edge, release_ns);
    wait_pclk(1 + delay);
    setup_ns    = $realtime;
    start_cycle = cycle;
    apb_transfer(1'b1, ADDR_BIST_CONTROL, 32'd1, 1'b1, data, refused, waits);
    $display("note: rst_n released at %0.1f ns, BIST_CONTROL setup cycle from %0.1f ns", release_ns, setup_ns);
    if (refused !== 1'b0 || waits != 0)
      error($sformatf("BIST start %0.1f ns after rst_n release ended with apb_pslverr %0d after %0d wait states",
                      setup_ns - release_ns, refused, waits));

    // First outcome
    do
      apb_read(ADDR_BIST_STATUS, data);
    while (data === BIST_RUNNING && cycle < start_cycle + BIST_WATCH);
    outcome = data;
    $display("note: BIST_STATUS reads %08h %0.1f ns after the setup cycle", outcome, $realtime - setup_ns);
    wait_status(CONFIG_LOADED, CONFIG_LOADED, 40, "the copy after rst_n");
    if (outcome === BIST_RUNNING)
      error($sformatf("BIST_STATUS still reads RUNNING %0d cycles after a start", BIST_WATCH));
    else if (outcome !== (BIST_DONE | BIST_PASS) && outcome !== BIST_ABORTED)
      error($sformatf("BIST_STATUS reads %08h after a start %0.1f ns after rst_n release, expected RUNNING, then 00000006 or 00000008",
                      outcome, setup_ns - release_ns));
    else if (s_axis_pix_tready !== 1'b1)
      error($sformatf("BIST_STATUS reads %08h at %0.1f ns while a run holds s_axis_pix_tready low, expected RUNNING until the run ends",
                      outcome, $realtime));

    // The outcome holds
    while (cycle < start_cycle + BIST_WATCH) begin
      apb_read(ADDR_BIST_STATUS, data);
      if (data !== outcome) begin
        error($sformatf("BIST_STATUS changed from %08h to %08h at %0.1f ns without a new start", outcome, data,
                        $realtime));
        outcome = data;
      end
    end
  endtask

  // BIST starts after presetn alone in mid-run
  task automatic run_bist_after_presetn();
    watchdog_ns = 30000.0;
    power_up();
    check_engines(1'b0);
    expect_end = expect_total;
    bist_start_after_presetn(300, 1'b0, 1'b0);
    bist_start_after_presetn(1800, 1'b1, 1'b1);
    check_idle_status();
    finish_run();
  endtask

  // The start is written either after a read of BIST_STATUS or as the first
  // access after the release. With restart set, BIST_STATUS is read back to
  // back and a new start follows the read that shows the result.
  task automatic bist_start_after_presetn(input int cycles, input bit at_once, input bit restart);
    logic [31:0] data;
    logic [31:0] shown;
    logic        refused;
    int          waits;
    int          falls;
    longint      start_cycle;

    stage = $sformatf("BIST start after presetn %0d cycles into a run", cycles);
    wait_status(DATAPATH_BUSY, 32'd0, 20, "the data path to go idle");
    apb_write(ADDR_BIST_CONTROL, 32'd1);
    start_cycle = cycle;
    wait (cycle >= start_cycle + cycles);
    #(clk_drive);
    if (s_axis_pix_tready !== 1'b0)
      error($sformatf("s_axis_pix_tready high %0d cycles after a BIST start", cycles));
    falls = ready_falls;

    presetn = 1'b0;
    wait_pclk(3);
    presetn = 1'b1;
    if (at_once) begin
      apb_transfer(1'b1, ADDR_BIST_CONTROL, 32'd1, 1'b1, data, refused, waits);
    end else begin
      first_access(ADDR_BIST_STATUS, data);
      if (data !== 32'd0)
        error($sformatf("BIST_STATUS reads %08h after presetn in mid-run, expected 00000000", data));
      apb_transfer(1'b1, ADDR_BIST_CONTROL, 32'd1, 1'b0, data, refused, waits);
    end
    if (refused !== 1'b1)
      error($sformatf("BIST start after presetn %0d cycles into a run ended without apb_pslverr, expected apb_pslverr with the run in flight",
                      cycles));

    // Only the result of the run in flight
    shown = 32'd0;
    while (shown !== (BIST_DONE | BIST_PASS) && cycle < start_cycle + BIST_WATCH) begin
      if (restart)
        apb_read_next(ADDR_BIST_STATUS, data);
      else
        apb_read(ADDR_BIST_STATUS, data);
      if (data !== shown && data !== (BIST_DONE | BIST_PASS))
        error($sformatf("BIST_STATUS reads %08h at %0.1f ns after a start written during a run, expected 00000000 until the run ends, then 00000006",
                        data, $realtime));
      shown = data;
    end
    if (shown !== (BIST_DONE | BIST_PASS))
      error($sformatf("BIST_STATUS reads %08h %0d cycles after the start, expected 00000006", shown, BIST_WATCH));

    // No second run, before or after the new start
    if (ready_falls != falls)
      error($sformatf("s_axis_pix_tready fell %0d times between the run that presetn met and %0.1f ns, expected none",
                      ready_falls - falls, $realtime));
    if (restart)
      bist_restart(1'b0, "right after the read that showed the DONE of the run that presetn met");
    require_ready = 1'b1;
    wait_cycles(300);
    require_ready = 1'b0;
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("run %s, seed %0d", test_name, seed);
    load_vectors();

    case (test_name)
      "workload":           run_workload();
      "idle":               run_idle();
      "half":               run_half();
      "stalls":             run_stalls();
      "edges":              run_edges();
      "swaths":             run_swaths();
      "resets":             run_resets();
      "framing":            run_framing();
      "bist":               run_bist();
      "reset_snapshot":     run_reset_snapshot();
      "bist_after_reset":   run_bist_after_reset();
      "bist_after_presetn": run_bist_after_presetn();
      default:              fatal($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
