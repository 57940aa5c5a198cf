module teaberry_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINE_CAPACITY = 1 << 17;
  localparam int LINE_WIDTH = 138;
  localparam int TILE_CAPACITY = 4096;
  localparam int RECORD_CAPACITY = 4096;
  localparam int FAULT_FIFO_DEPTH = 8;
  localparam int DRAIN_RECORDS_HELD = 2;
  localparam int FIRST_ROW_LATENCY = 48;
  localparam int SLOW_ACT_GAP = 60;
  localparam int HOLD_SETTLE_CYCLES = 16;
  localparam int HOLD_LIMIT_CYCLES = 20000;
  localparam int HELD_ROWS_MAX = 3;
  localparam int PASS_MIN = 16;
  localparam int QUIET_CYCLES = 600;
  localparam int FAULT_WAIT_CYCLES = 1500;
  localparam int STOP_CYCLES = 400;
  localparam int RELEASE_MARGIN_CYCLES = 64;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int SAFETY_RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 10;
  localparam int FLOOD_PRESS_CYCLES = 300;
  localparam int WEIGHT_HOLD_LIMIT = 2400;
  localparam real SAFETY_PERIOD_NS = 4.0;
  localparam real EARLY_NS = 0.3;
  localparam real SETTLE_NS = 0.01;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         safety_clk = 1'b0;
  logic         safety_rst_n = 1'b0;
  logic [71:0]  act_tdata;
  logic         act_tvalid;
  logic         act_tready;
  logic         act_tlast;
  logic [127:0] wgt_tdata;
  logic         wgt_tuser;
  logic         wgt_tvalid;
  logic         wgt_tready;
  logic         wgt_tlast;
  logic [127:0] res_tdata;
  logic [7:0]   res_tuser;
  logic         res_tvalid;
  logic         res_tready;
  logic         res_tlast;
  logic         fault_valid;
  logic         fault_ready;
  logic [31:0]  fault_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  teaberry dut (.*);

  // run settings
  string test_name = "workload";
  string next_test = "";
  string cases_dir = "tests/cases";
  int    seed = 1;
  real   period_ns = 0.943;
  real   safety_phase_ns = 0.0;
  logic  clocks_on = 1'b0;
  logic [31:0] random_state = 32'h1;

  int    act_gap = 0;
  int    slow_tile = TILE_CAPACITY;
  int    slow_row = LINE_CAPACITY;
  int    wgt_gap = 0;
  logic  leading = 1'b0;
  logic  hold_shapes = 1'b0;
  logic  flood_press = 1'b0;
  logic  window_press = 1'b0;
  int    res_ready = 100;
  int    res_stretch = 1;
  int    res_pressed = 0;
  int    fault_ready_percent = 100;
  int    fault_stretch = 1;
  int    fault_pressed = 0;
  logic [31:0] act_seed = 32'h1;
  logic [31:0] wgt_seed = 32'h2;
  logic [31:0] res_seed = 32'h3;
  logic [31:0] fault_seed = 32'h4;

  // case storage; bit LINE_WIDTH-1 marks a line that no file has written
  logic [LINE_WIDTH-1:0] lines [LINE_CAPACITY];
  logic [31:0] count_file [4];
  int    line_free = 0;
  int    slots = 1;
  int    phase = 0;
  string slot_case [2];
  int    act_base [2] = '{0, 0};
  int    act_count [2] = '{0, 0};
  int    wgt_base [2] = '{0, 0};
  int    wgt_count [2] = '{0, 0};
  int    res_base [2] = '{0, 0};
  int    res_count [2] = '{0, 0};
  int    fault_base [2] = '{0, 0};
  int    fault_count [2] = '{0, 0};
  int    readback_count [2] = '{0, 0};

  // tiles of each case, from the weight stream and from the expected results
  int    config_tiles [2] = '{0, 0};
  int    tile_depth [2][TILE_CAPACITY];
  int    tile_passes [2][TILE_CAPACITY];
  int    result_tiles [2] = '{0, 0};
  int    tile_first_beat [2][TILE_CAPACITY];
  int    tile_last_beat [2][TILE_CAPACITY];
  int    tile_first_row [2][TILE_CAPACITY];
  int    tile_hold_beat [2][TILE_CAPACITY];
  int    record_anchor [2][RECORD_CAPACITY];

  // checker state
  int    cycle = 0;
  int    watchdog_limit = 2000000;
  logic  core_armed = 1'b0;
  logic  safety_armed = 1'b0;
  int    setup_errors = 0;
  int    final_errors = 0;
  int    core_errors = 0;
  int    async_errors = 0;
  int    safety_errors = 0;
  int    res_errors = 0;
  int    fault_errors = 0;
  int    res_received [2] = '{0, 0};
  int    res_rows [2] = '{0, 0};
  int    readback_seen [2] = '{0, 0};
  int    dropped_most = 0;
  int    tiles_done [2] = '{0, 0};
  int    tile_end_edge [2][TILE_CAPACITY];
  int    res_edge [LINE_CAPACITY];
  int    act_edge [LINE_CAPACITY];
  logic  rst_n_sampled = 1'b0;
  int    release_edge = 0;
  logic  awaiting_first = 1'b0;
  int    first_transfer_cycle [2] = '{-1, -1};
  int    fault_next [2] = '{0, 0};
  int    fault_seen [2] = '{0, 0};
  logic  fault_gap_open = 1'b0;
  int    lost_first = 0;
  int    lost_end = 0;
  int    core_reset_edges = 0;
  int    safety_release_edge = -1;
  int    fault_release_cycle = -1;
  int    safety_release_seen = 0;
  int    act_idle = 0;
  int    wgt_idle = 0;
  int    fault_due [2] = '{0, 0};
  int    fault_pending_most = 0;
  int    fault_full_cycles = 0;
  int    hold_tile = 0;
  int    hold_cycles = 0;
  int    hold_blocked = 0;
  int    holds = 0;
  int    held_rows_least = 0;
  int    held_rows_most = 0;
  int    wgt_blocked = 0;
  int    wgt_hold = 0;
  int    wgt_hold_most = 0;
  int    readback_packets = 0;
  int    readbacks_pressed = 0;
  int    press_until = 0;
  int    press_next = 0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic void setup_error(input string message);
    setup_errors++;
    $display("setup: %s", message);
  endfunction

  function automatic void final_error(input string message);
    final_errors++;
    $display("error: %s", message);
  endfunction

  // input streams
  logic [72:0]  act_line;
  logic [129:0] wgt_line;
  int           act_index;
  int           act_sent;
  int           wgt_index;
  int           wgt_sent;
  int           wgt_limit;
  logic         act_lead;
  logic         wgt_lead;

  assign act_line = lines[act_base[phase] + act_index][72:0];
  assign wgt_line = lines[wgt_base[phase] + wgt_index][129:0];
  // workload bubbles stay ahead of the pass. A slice arrives in D cycles and its pass takes D + 1, so the activation
  // stream has at most one spare cycle a pass and idles only in the first tile, before any pass can start. The weight
  // stream idles only after the block has held it back.
  logic         wgt_held = 1'b0;

  always @(posedge clk) begin
    wgt_held <= wgt_tvalid && !wgt_tready;
  end

  assign act_lead = !leading || act_sent < tile_depth[phase][0];
  assign wgt_lead = !leading || wgt_held;

  // With hold_shapes, the weight stream stops before the packets of every tile whose D or P differs from the tile
  // before, until rows of that tile wait at the activation port. The rows then arrive ahead of their configuration.
  assign wgt_limit = hold_shapes && hold_tile < config_tiles[phase] ? tile_hold_beat[phase][hold_tile] :
      wgt_count[phase];

  // slowed for the first-row latency from slow_row on
  int act_gap_now;

  assign act_gap_now = act_index >= slow_row ? SLOW_ACT_GAP : act_gap;

  stream_source #(.WIDTH(73)) act_source (
    .clk,
    .rst_n,
    .seed(act_seed),
    .count(act_count[phase]),
    .beat(act_line),
    .gap_percent(act_gap_now),
    .gap_allowed(act_lead),
    .index(act_index),
    .sent(act_sent),
    .tvalid(act_tvalid),
    .tdata({act_tlast, act_tdata}),
    .tready(act_tready)
  );

  stream_source #(.WIDTH(130)) wgt_source (
    .clk,
    .rst_n,
    .seed(wgt_seed),
    .count(wgt_limit),
    .beat(wgt_line),
    .gap_percent(wgt_gap),
    .gap_allowed(wgt_lead),
    .index(wgt_index),
    .sent(wgt_sent),
    .tvalid(wgt_tvalid),
    .tdata({wgt_tuser, wgt_tlast, wgt_tdata}),
    .tready(wgt_tready)
  );

  // output streams, pressed for a while after each read-back packet taken (flood) or in random windows
  int   res_violations;
  int   fault_violations;
  int   res_ready_now;
  int   fault_ready_now;
  logic pressed;

  always @(posedge clk) begin
    if (rst_n && wgt_tvalid && wgt_tready && wgt_tuser && wgt_tdata[25]) begin
      readback_packets <= readback_packets + 1;
      if (!res_tready) begin
        readbacks_pressed <= readbacks_pressed + 1;
      end
      if (flood_press) begin
        press_until <= cycle + FLOOD_PRESS_CYCLES;
      end
    end
    if (window_press && rst_n && cycle >= press_next) begin
      press_until <= cycle + random_range(200, 600);
      press_next <= cycle + random_range(3000, 8000);
    end
  end

  assign pressed = cycle < press_until;
  assign res_ready_now = pressed ? res_pressed : res_ready;
  assign fault_ready_now = pressed ? fault_pressed : fault_ready_percent;

  stream_sink #(.WIDTH(137)) res_sink (
    .clk,
    .flush(!rst_n),
    .seed(res_seed),
    .ready_percent(res_ready_now),
    .stretch_cycles(res_stretch),
    .tvalid(res_tvalid),
    .tdata({res_tlast, res_tuser, res_tdata}),
    .tready(res_tready),
    .violations(res_violations)
  );

  stream_sink #(.WIDTH(32)) fault_sink (
    .clk(safety_clk),
    .flush(!safety_rst_n || !rst_n),
    .seed(fault_seed),
    .ready_percent(fault_ready_now),
    .stretch_cycles(fault_stretch),
    .tvalid(fault_valid),
    .tdata(fault_data),
    .tready(fault_ready),
    .violations(fault_violations)
  );

  // clocks
  initial begin
    int period_ps;
    int high_ps;
    wait (clocks_on);
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(safety_phase_ns);
    forever begin
      #(SAFETY_PERIOD_NS / 2.0) safety_clk = 1'b1;
      #(SAFETY_PERIOD_NS / 2.0) safety_clk = 1'b0;
    end
  end

  // core clock domain checks
  always @(posedge clk) begin
    int offset;
    int due;
    int pending;
    int held_rows;
    logic [136:0] seen;
    logic [136:0] expected;
    logic handshake;

    cycle <= cycle + 1;
    rst_n_sampled <= rst_n;
    handshake = (act_tvalid && act_tready) || (wgt_tvalid && wgt_tready) || (res_tvalid && res_tready);

    if (cycle >= watchdog_limit) begin
      $display("watchdog: %0d cycles; act %0d/%0d wgt %0d/%0d res %0d/%0d fault %0d/%0d", cycle, act_sent,
               act_count[phase], wgt_sent, wgt_count[phase], res_received[phase], res_count[phase],
               fault_seen[phase], fault_count[phase]);
      $display("BENCH FAIL test=%s watchdog", test_name);
      $finish;
    end

    // no transfer and no ready or valid while the core reset is low
    if (!rst_n && core_armed && (act_tready || wgt_tready || res_tvalid)) begin
      core_errors <= core_errors + 1;
      if (core_errors < REPORT_LIMIT) begin
        $display("edge %0d: rst_n low with act_tready %b wgt_tready %b res_tvalid %b", cycle, act_tready,
                 wgt_tready, res_tvalid);
      end
    end

    // first transfer after the synchronized release, two stages after the first edge that sees rst_n high
    if (rst_n && !rst_n_sampled) begin
      release_edge <= cycle;
      awaiting_first <= 1'b1;
    end
    offset = cycle - release_edge;
    if (rst_n && rst_n_sampled && awaiting_first) begin
      if (offset < 2 && handshake) begin
        core_errors <= core_errors + 1;
        awaiting_first <= 1'b0;
        $display("edge %0d: transfer %0d edges after rst_n rose, before the synchronized release", cycle, offset + 1);
      end else if (offset >= 2 && wgt_tvalid && wgt_tready) begin
        first_transfer_cycle[phase] <= offset - 1;
        awaiting_first <= 1'b0;
        $display("core reset release: first weight transfer in cycle %0d after the synchronized release",
                 offset - 1);
        if (offset != 2) begin
          core_errors <= core_errors + 1;
          $display("edge %0d: the first cycle after the synchronized release carried no weight transfer", cycle);
        end
      end
    end
    if (rst_n && !rst_n_sampled && handshake) begin
      core_errors <= core_errors + 1;
      $display("edge %0d: transfer on the first edge after rst_n rose", cycle);
    end

    // upstream bubbles
    if (rst_n && !act_tvalid && act_sent < act_count[phase]) begin
      act_idle <= act_idle + 1;
    end
    if (rst_n && !wgt_tvalid && wgt_sent < wgt_count[phase]) begin
      wgt_idle <= wgt_idle + 1;
    end

    // weight stream holds; tile flow alone must end them within the limit
    wgt_blocked <= rst_n && !wgt_tready && wgt_sent < wgt_count[phase] ? wgt_blocked + 1 : 0;
    if (!rst_n || wgt_tready || wgt_sent >= wgt_count[phase] || !res_tready || !fault_ready ||
        (!act_tvalid && act_sent < act_count[phase])) begin
      wgt_hold <= 0;
    end else begin
      wgt_hold <= wgt_hold + 1;
      if (wgt_hold >= wgt_hold_most) begin
        wgt_hold_most <= wgt_hold + 1;
      end
      if (wgt_hold == WEIGHT_HOLD_LIMIT) begin
        final_error($sformatf("edge %0d: wgt_tready low for over %0d cycles while res_tready and fault_ready are high and activations wait",
                              cycle, WEIGHT_HOLD_LIMIT));
      end
    end

    // weight stream held at a change of D or P
    if (rst_n && hold_shapes && hold_tile < config_tiles[phase] && wgt_sent == tile_hold_beat[phase][hold_tile]) begin
      held_rows = act_sent - tile_first_row[phase][hold_tile];
      hold_cycles <= hold_cycles + 1;
      hold_blocked <= held_rows > 0 && act_tvalid && !act_tready ? hold_blocked + 1 : 0;
      if (hold_blocked >= HOLD_SETTLE_CYCLES || hold_cycles >= HOLD_LIMIT_CYCLES) begin
        if (hold_cycles >= HOLD_LIMIT_CYCLES) begin
          final_error($sformatf("weight stream held %0d cycles before tile %0d, and no row of it waited at the port",
                                hold_cycles, hold_tile));
        end else if (held_rows > HELD_ROWS_MAX) begin
          final_error($sformatf("%0d rows of tile %0d taken before its first weight beat", held_rows, hold_tile));
        end
        if (holds == 0 || held_rows < held_rows_least) begin
          held_rows_least <= held_rows;
        end
        if (held_rows > held_rows_most) begin
          held_rows_most <= held_rows;
        end
        holds <= holds + 1;
        hold_tile <= next_change(hold_tile + 1);
        hold_cycles <= 0;
        hold_blocked <= 0;
      end
    end

    // fault records due by the result beats that have left, against those taken at the fault port
    due = fault_due[phase];
    while (due < fault_count[phase] && record_anchor[phase][due] < res_received[phase]) begin
      due++;
    end
    fault_due[phase] <= due;
    pending = due - fault_seen[phase];
    if (rst_n && safety_rst_n) begin
      if (pending > fault_pending_most) begin
        fault_pending_most <= pending;
      end
      if (pending > FAULT_FIFO_DEPTH) begin
        fault_full_cycles <= fault_full_cycles + 1;
      end
    end

    if (rst_n && act_tvalid && act_tready) begin
      act_edge[act_sent] <= cycle;
    end

    // result stream against the expected file
    if (rst_n && res_tvalid && res_tready) begin
      seen = {res_tlast, res_tuser, res_tdata};
      if (res_received[phase] >= res_count[phase]) begin
        res_errors <= res_errors + 1;
        if (res_errors < REPORT_LIMIT) begin
          $display("case %s result beat %0d: extra beat last %b user %02h data %032h", slot_case[phase],
                   res_received[phase], res_tlast, res_tuser, res_tdata);
        end
      end else begin
        expected = lines[res_base[phase] + res_received[phase]][136:0];
        res_edge[res_base[phase] + res_received[phase]] <= cycle;
        if (seen !== expected) begin
          res_errors <= res_errors + 1;
          if (res_errors < REPORT_LIMIT) begin
            $display("case %s result beat %0d: expected last %b user %02h data %032h", slot_case[phase],
                     res_received[phase], expected[136], expected[135:128], expected[127:0]);
            $display("case %s result beat %0d:     seen last %b user %02h data %032h", slot_case[phase],
                     res_received[phase], res_tlast, res_tuser, res_tdata);
          end
        end
      end
      res_received[phase] <= res_received[phase] + 1;
      if (!res_tuser[0]) begin
        res_rows[phase] <= res_rows[phase] + 1;
      end else begin
        readback_seen[phase] <= readback_seen[phase] + 1;
        if (int'(res_tdata[119:112]) > dropped_most) begin
          dropped_most <= int'(res_tdata[119:112]);
        end
      end
      if (res_tlast && !res_tuser[0] && tiles_done[phase] < TILE_CAPACITY) begin
        tile_end_edge[phase][tiles_done[phase]] <= cycle;
        tiles_done[phase] <= tiles_done[phase] + 1;
      end
    end
  end

  // ready and valid fall as soon as the reset is asserted
  always @(negedge rst_n) begin
    if (core_armed) begin
      #(SETTLE_NS);
      if (act_tready || wgt_tready || res_tvalid) begin
        async_errors++;
        $display("%0t: act_tready %b wgt_tready %b res_tvalid %b did not fall with rst_n", $realtime, act_tready,
                 wgt_tready, res_tvalid);
      end
    end
  end

  always @(negedge safety_rst_n) begin
    if (safety_armed) begin
      #(SETTLE_NS);
      if (fault_valid) begin
        async_errors++;
        $display("%0t: fault_valid did not fall with safety_rst_n", $realtime);
      end
    end
  end

  // safety clock domain checks
  always @(posedge safety_clk) begin
    logic [31:0] expected;
    int match;

    if (!safety_rst_n && safety_armed) begin
      fault_gap_open <= 1'b1;
      if (fault_valid) begin
        safety_errors <= safety_errors + 1;
        $display("%0t: fault_valid high while safety_rst_n is low", $realtime);
      end
    end

    // the core reset empties the fault queue within three safety_clk cycles
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges >= 3 && core_armed && fault_valid) begin
        safety_errors <= safety_errors + 1;
        $display("%0t: fault_valid still high %0d safety_clk cycles into the core reset", $realtime,
                 core_reset_edges);
      end
    end else begin
      core_reset_edges <= 0;
    end

    if (safety_rst_n && fault_valid && fault_ready) begin
      if (safety_release_edge >= 0 && fault_release_cycle < 0) begin
        fault_release_cycle <= safety_release_seen;
      end

      // after a safety reset the next record may come from later in the list
      match = fault_next[phase];
      if (fault_gap_open) begin
        while (match < fault_count[phase] && lines[fault_base[phase] + match][31:0] !== fault_data) begin
          match++;
        end
        if (match == fault_count[phase]) begin
          match = fault_next[phase];
        end
        lost_first <= fault_next[phase];
        lost_end <= match;
        fault_gap_open <= 1'b0;
      end

      if (match >= fault_count[phase]) begin
        fault_errors <= fault_errors + 1;
        if (fault_errors < REPORT_LIMIT) begin
          $display("case %s fault record %0d: extra record %08h", slot_case[phase], match, fault_data);
        end
      end else begin
        expected = lines[fault_base[phase] + match][31:0];
        if (fault_data !== expected) begin
          fault_errors <= fault_errors + 1;
          if (fault_errors < REPORT_LIMIT) begin
            $display("case %s fault record %0d: expected %08h seen %08h", slot_case[phase], match, expected,
                     fault_data);
          end
        end
      end
      fault_next[phase] <= match + 1;
      fault_seen[phase] <= fault_seen[phase] + 1;
    end

    if (safety_rst_n && safety_release_edge >= 0) begin
      safety_release_seen <= safety_release_seen + 1;
    end
  end

  // case files
  task automatic load_stream(input string path, input int width, input int count, output int base);
    int used;
    base = line_free;
    used = count > 0 ? count : 1;
    if (count < 0 || base + used + 1 > LINE_CAPACITY) begin
      setup_error($sformatf("%s: %0d lines do not fit", path, count));
      return;
    end
    line_free = base + used + 1;
    $readmemh(path, lines, base);
    for (int i = 0; i < used; i++) begin
      if (lines[base + i][LINE_WIDTH-1]) begin
        setup_error($sformatf("%s: missing, or fewer lines than the count of %0d", path, count));
        return;
      end
      if ((lines[base + i] >> width) != 0) begin
        setup_error($sformatf("%s: line %0d is wider than %0d bits", path, i + 1, width));
        return;
      end
    end
    if (count == 0 && lines[base] != 0) begin
      setup_error($sformatf("%s: an empty stream must hold one line of zeros", path));
    end
    if (!lines[base + used][LINE_WIDTH-1]) begin
      setup_error($sformatf("%s: more lines than the count of %0d", path, count));
    end
  endtask

  task automatic load_case(input int slot, input string name);
    string folder;
    folder = {cases_dir, "/", name};
    slot_case[slot] = name;
    for (int i = 0; i < 4; i++) begin
      count_file[i] = '1;
    end
    $readmemh({folder, "/count.hex"}, count_file);
    for (int i = 0; i < 4; i++) begin
      if (count_file[i] == '1) begin
        setup_error($sformatf("%s/count.hex: missing or short", folder));
        return;
      end
    end
    act_count[slot] = int'(count_file[0]);
    wgt_count[slot] = int'(count_file[1]);
    res_count[slot] = int'(count_file[2]);
    fault_count[slot] = int'(count_file[3]);
    load_stream({folder, "/act.hex"}, 73, act_count[slot], act_base[slot]);
    load_stream({folder, "/wgt.hex"}, 130, wgt_count[slot], wgt_base[slot]);
    load_stream({folder, "/res.hex"}, 137, res_count[slot], res_base[slot]);
    load_stream({folder, "/fault.hex"}, 32, fault_count[slot], fault_base[slot]);
    if (wgt_count[slot] == 0) begin
      setup_error($sformatf("%s: no weight beat for the first cycle after the reset", folder));
    end
    scan_tiles(slot);
  endtask

  // D and P of each tile as the configuration packets leave them, and the result beats of each tile
  task automatic scan_tiles(input int slot);
    int depth;
    int passes;
    int beat_phase;
    int remaining;
    int tiles;
    int first;
    int rows;
    int after_tile;
    int previous;
    int wraps;
    int tile;
    logic [129:0] weight;
    logic [136:0] result;
    logic [31:0] record;

    depth = 256;
    passes = 1;
    beat_phase = 0;
    remaining = 0;
    tiles = 0;
    rows = 0;
    after_tile = 0;
    for (int i = 0; i < wgt_count[slot]; i++) begin
      weight = lines[wgt_base[slot] + i][129:0];
      if (weight[129]) begin
        if (weight[24] && weight[8:0] >= 1 && weight[8:0] <= 256 && weight[22:16] >= 1 && weight[22:16] <= 64 &&
            int'(weight[8:0]) * int'(weight[22:16]) <= 256) begin
          depth = int'(weight[8:0]);
          passes = int'(weight[22:16]);
        end
      end else begin
        if (beat_phase == 0 && remaining == 0) begin
          if (tiles == TILE_CAPACITY) begin
            setup_error($sformatf("%s: more than %0d tiles", slot_case[slot], TILE_CAPACITY));
            return;
          end
          tile_depth[slot][tiles] = depth;
          tile_passes[slot][tiles] = passes;
          tile_first_row[slot][tiles] = rows;
          tile_hold_beat[slot][tiles] = after_tile;
          rows += depth * passes;
          tiles++;
          remaining = passes;
        end
        if (beat_phase == 2) begin
          remaining--;
          if (remaining == 0) begin
            after_tile = i + 1;
          end
        end
        beat_phase = (beat_phase + 1) % 3;
      end
    end
    config_tiles[slot] = tiles;

    tiles = 0;
    first = -1;
    readback_count[slot] = 0;
    for (int i = 0; i < res_count[slot]; i++) begin
      result = lines[res_base[slot] + i][136:0];
      if (result[128]) begin
        readback_count[slot]++;
      end else begin
        if (first < 0) begin
          first = i;
        end
        if (result[136] && tiles < TILE_CAPACITY) begin
          tile_first_beat[slot][tiles] = first;
          tile_last_beat[slot][tiles] = i;
          tiles++;
          first = -1;
        end
      end
    end
    result_tiles[slot] = tiles;

    // each record is due once the result beat of its row, or the last beat of its tile, has left
    if (fault_count[slot] > RECORD_CAPACITY) begin
      setup_error($sformatf("%s: more than %0d fault records", slot_case[slot], RECORD_CAPACITY));
      return;
    end
    previous = 0;
    wraps = 0;
    for (int k = 0; k < fault_count[slot]; k++) begin
      record = lines[fault_base[slot] + k][31:0];
      if (int'(record[31:24]) < previous) begin
        wraps++;
      end
      previous = int'(record[31:24]);
      tile = wraps * 256 + previous;
      record_anchor[slot][k] = -1;
      if (tile < result_tiles[slot] && record[1:0] <= 2'd1) begin
        record_anchor[slot][k] = tile_first_beat[slot][tile] + int'(record[23:16]);
      end else if (tile < result_tiles[slot] && record[1:0] == 2'd2) begin
        record_anchor[slot][k] = tile_last_beat[slot][tile];
      end
    end
  endtask

  // run profiles
  task automatic choose_profile();
    logic [31:0] mixed;
    mixed = 32'(seed) * 32'h9E3779B1;
    for (int i = 0; i < test_name.len(); i++) begin
      mixed = (mixed ^ 32'(test_name[i])) * 32'h01000193;
    end
    random_state = mixed | 32'h1;
    act_seed = next_random();
    wgt_seed = next_random();
    res_seed = next_random();
    fault_seed = next_random();
    safety_phase_ns = real'(random_range(0, 3999)) / 1000.0;
    apply_profile(test_name);

    if (test_name == "reset_core") begin
      load_case(0, "reset_core_pre");
      load_case(1, "reset_core_post");
    end else begin
      load_case(0, test_name);
    end
    if (next_test != "") begin
      slots = 2;
      load_case(1, next_test);
    end
  endtask

  task automatic apply_profile(input string name);
    act_gap = 10;
    wgt_gap = 10;
    leading = 1'b0;
    hold_shapes = 1'b0;
    flood_press = 1'b0;
    window_press = 1'b0;
    res_ready = 90;
    res_stretch = 1;
    fault_ready_percent = 90;
    fault_stretch = 1;
    case (name)
      "workload": begin
        act_gap = 10;
        wgt_gap = 30;
        leading = 1'b1;
        res_ready = 100;
        fault_ready_percent = 100;
      end
      "multipass", "small", "overflow_sign": begin
        act_gap = 0;
        wgt_gap = 0;
        res_ready = 100;
        fault_ready_percent = 100;
      end
      "config_change": begin
        res_ready = 40;
        res_stretch = 600;
        hold_shapes = 1'b1;
      end
      "backpressure": begin
        act_gap = 40;
        wgt_gap = 40;
        res_ready = 50;
        fault_ready_percent = 40;
        fault_stretch = 64;
      end
      "reset_core": begin
        slots = 2;
        fault_ready_percent = 50;
        fault_stretch = 8;
      end
      "reset_safety": begin
        res_ready = 100;
        fault_ready_percent = 50;
      end
      "inject": begin
        res_ready = 80;
        fault_ready_percent = 0;
        fault_stretch = 200;
      end
      "range", "saturate", "malformed": begin
        res_ready = 80;
        fault_ready_percent = 70;
      end
      "random": begin
        act_gap = random_range(0, 60);
        wgt_gap = random_range(0, 60);
        res_ready = random_range(20, 100);
        res_stretch = random_range(1, 300);
        fault_ready_percent = random_range(20, 100);
        fault_stretch = random_range(1, 40);
      end

      // the result port stops after every read-back packet taken
      "readback_flood": begin
        act_gap = 0;
        wgt_gap = 0;
        res_ready = 70;
        fault_ready_percent = 100;
        flood_press = 1'b1;
        res_pressed = 0;
        fault_pressed = 100;
      end

      // Both output ports stay ready with activations keeping up, except in windows of a few hundred cycles,
      // so that tile flow alone holds the weight stream for most of the run.
      "random_readback": begin
        act_gap = 0;
        wgt_gap = random_range(0, 20);
        res_ready = 100;
        fault_ready_percent = 100;
        window_press = 1'b1;
        res_pressed = random_range(10, 40);
        res_stretch = random_range(1, 20);
        fault_pressed = 0;
      end
      "bounds": begin
      end
      default: begin
        setup_error($sformatf("unknown test %s", name));
      end
    endcase
  endtask

  // first tile from first on whose D or P differs from the tile before it
  function automatic int next_change(input int first);
    int t;
    t = first;
    while (t < config_tiles[phase] && tile_depth[phase][t] == tile_depth[phase][t - 1] &&
           tile_passes[phase][t] == tile_passes[phase][t - 1]) begin
      t++;
    end
    return t;
  endfunction

  // last tile of the run of tiles that share the D and P of tile first
  function automatic int shape_end(input int first);
    int last;
    last = first;
    while (last + 1 < config_tiles[phase] && tile_depth[phase][last + 1] == tile_depth[phase][first] &&
           tile_passes[phase][last + 1] == tile_passes[phase][first]) begin
      last++;
    end
    return last;
  endfunction

  // steady-state cycles between the last rows of consecutive tiles first to last, after the first two of them
  task automatic report_throughput(input string figure, input int first, input int last, input logic per_pass,
                                   input logic bounded);
    int   depth;
    int   passes;
    real  per_tile;
    real  measured;
    real  bound;

    if (last - first < 3 || last >= tiles_done[phase] || tiles_done[phase] > config_tiles[phase]) begin
      final_error($sformatf("tiles %0d to %0d of %0d left, too few to measure %s", first, last, tiles_done[phase],
                            figure));
      return;
    end
    depth = tile_depth[phase][first + 2];
    passes = tile_passes[phase][first + 2];
    for (int t = first + 2; t <= last; t++) begin
      if (tile_depth[phase][t] != depth || tile_passes[phase][t] != passes) begin
        final_error($sformatf("tile %0d differs in D or P from tile %0d, so %s is not a steady state", t, first + 2,
                              figure));
        return;
      end
    end

    per_tile = real'(tile_end_edge[phase][last] - tile_end_edge[phase][first + 1]) / real'(last - first - 1);
    bound = real'(depth + 1 > PASS_MIN ? depth + 1 : PASS_MIN);
    measured = per_pass ? per_tile / real'(passes) : per_tile;
    $display("FIGURE %s %.1f", figure, measured);

    // a pass takes D + 1 cycles at least; half a cycle a tile is allowed for the sampling at the result port
    if (per_tile < bound * real'(passes) - 0.5) begin
      final_error($sformatf("%s: %.1f cycles a tile, below the %0d of %0d passes at D = %0d", figure, per_tile,
                            int'(bound) * passes, passes, depth));
    end
    if (bounded && per_tile > bound * real'(passes)) begin
      final_error($sformatf("%s: %.1f cycles a pass, above %.0f at D = %0d and P = %0d", figure,
                            per_tile / real'(passes), bound, depth, passes));
    end
  endtask

  // records lost to a safety reset are allowed only while it, or its release, can explain them
  task automatic check_lost_records();
    int    anchor;
    logic  lost;
    logic [31:0] record;

    for (int k = 0; k < fault_count[0]; k++) begin
      record = lines[fault_base[0] + k][31:0];
      lost = (k >= lost_first && k < lost_end) || k >= fault_next[0];
      anchor = record_anchor[0][k];
      if (lost && anchor >= 0 && anchor < res_count[0] &&
          res_edge[res_base[0] + anchor] > safety_release_edge + RELEASE_MARGIN_CYCLES) begin
        final_error($sformatf("fault record %0d (%08h) lost, although its result beat left %0d cycles after the safety reset ended",
                              k, record, res_edge[res_base[0] + anchor] - safety_release_edge));
      end
    end
  endtask

  // With the activation stream slowed, a tile's last pass waits for the last beat of its slice.
  task automatic check_first_rows(input int first, input int last);
    int last_row;
    int latency;
    int least;
    int most;

    if (last < first || last >= result_tiles[0] || result_tiles[0] != config_tiles[0]) begin
      final_error($sformatf("tiles %0d to %0d of %0d left, %0d configured, too few to measure the first-row latency",
                            first, last, result_tiles[0], config_tiles[0]));
      return;
    end
    least = 0;
    most = 0;
    for (int t = first; t <= last; t++) begin
      last_row = tile_first_row[0][t] + tile_depth[0][t] * tile_passes[0][t] - 1;
      latency = res_edge[res_base[0] + tile_first_beat[0][t]] - act_edge[last_row];
      if (t == first || latency < least) begin
        least = latency;
      end
      if (latency > most) begin
        most = latency;
      end
      if (latency > FIRST_ROW_LATENCY) begin
        final_error($sformatf("tile %0d (D = %0d, P = %0d): first row %0d cycles after the last activation beat, above %0d",
                              t, tile_depth[0][t], tile_passes[0][t], latency, FIRST_ROW_LATENCY));
      end
    end
    $display("first rows of %0d tiles left %0d to %0d cycles after their last activation beats", last - first + 1,
             least, most);
  endtask

  task automatic summarize(input int slot, input int act_done, input int wgt_done, input string note);
    $display("test=%s case=%s act %0d/%0d wgt %0d/%0d res %0d/%0d read-back %0d/%0d fault %0d/%0d%s", test_name,
             slot_case[slot], act_done, act_count[slot], wgt_done, wgt_count[slot], res_received[slot],
             res_count[slot], readback_seen[slot], readback_count[slot], fault_seen[slot], fault_count[slot], note);
  endtask

  // every beat, word and record of a case that ran to its end
  task automatic check_complete(input int slot);
    if (res_received[slot] != res_count[slot]) begin
      final_error($sformatf("case %s: %0d result beats, expected %0d", slot_case[slot], res_received[slot],
                            res_count[slot]));
    end
    if (readback_seen[slot] != readback_count[slot]) begin
      final_error($sformatf("case %s: %0d read-back words, expected %0d", slot_case[slot], readback_seen[slot],
                            readback_count[slot]));
    end
    if (fault_seen[slot] != fault_count[slot]) begin
      final_error($sformatf("case %s: %0d fault records, expected %0d", slot_case[slot], fault_seen[slot],
                            fault_count[slot]));
    end
    if (first_transfer_cycle[slot] != 1) begin
      final_error($sformatf("case %s: no weight transfer in the first cycle after the core reset release",
                            slot_case[slot]));
    end
  endtask

  // sequence
  initial begin
    int   total;
    int   attempt;
    int   wait_start;
    logic fault_done;
    logic pending_act;
    logic pending_wgt;
    logic pending_res;
    int   act_before_reset;
    int   wgt_before_reset;
    int   split;
    int   stopped;
    int   seen_beats;
    int   held;

    for (int i = 0; i < LINE_CAPACITY; i++) begin
      lines[i] = LINE_WIDTH'(1) << (LINE_WIDTH - 1);
    end

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    choose_profile();

    if (setup_errors != 0) begin
      $display("BENCH FAIL test=%s: the case files could not be read", test_name);
      $finish;
    end

    total = 0;
    for (int slot = 0; slot < slots; slot++) begin
      total += act_count[slot] + wgt_count[slot] + res_count[slot] + 100 * fault_count[slot];
    end
    watchdog_limit = 20000 + 16 * total;
    hold_tile = next_change(1);
    if (test_name == "multipass") begin
      slow_tile = next_change(next_change(1) + 1);
      slow_row = slow_tile < config_tiles[0] ? tile_first_row[0][slow_tile] : LINE_CAPACITY;
    end
    clocks_on = 1'b1;

    // initial reset; the safety side leaves reset first, because the core side may drop records until it has
    repeat (2) @(posedge clk);
    core_armed = 1'b1;
    repeat (4) @(posedge clk);
    safety_rst_n = 1'b1;
    repeat (8) @(posedge safety_clk);
    safety_armed = 1'b1;
    @(posedge clk);
    #(period_ns - EARLY_NS);
    rst_n = 1'b1;

    // a chained case follows once the first has finished, behind a core reset
    if (next_test != "") begin
      while (act_sent < act_count[0] || wgt_sent < wgt_count[0] || res_received[0] < res_count[0] ||
             fault_next[0] < fault_count[0]) begin
        @(posedge clk);
      end
      repeat (QUIET_CYCLES) @(posedge clk);
      check_complete(0);
      summarize(0, act_sent, wgt_sent, "");
      @(posedge clk);
      #(period_ns - EARLY_NS);
      rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      apply_profile(next_test);
      act_idle = 0;
      wgt_idle = 0;
      phase = 1;
      #(period_ns - EARLY_NS);
      rst_n = 1'b1;
    end

    // core reset in mid-traffic, timed so that a transfer would have completed at the edge; from half way the
    // fault port is not ready, so that a record is waiting when the reset empties the queue
    if (test_name == "reset_core") begin
      while (res_received[0] < res_count[0] / 2) begin
        @(posedge clk);
      end
      fault_ready_percent = 0;
      wait_start = cycle;
      while (!fault_valid && res_received[0] < res_count[0] * 3 / 4 && cycle - wait_start < FAULT_WAIT_CYCLES) begin
        @(posedge clk);
      end
      for (attempt = 0; attempt < 64; attempt++) begin
        @(posedge clk);
        #(period_ns - EARLY_NS);
        if ((act_tvalid && act_tready) || (wgt_tvalid && wgt_tready) || (res_tvalid && res_tready)) begin
          break;
        end
      end
      pending_act = act_tvalid && act_tready;
      pending_wgt = wgt_tvalid && wgt_tready;
      pending_res = res_tvalid && res_tready;
      act_before_reset = act_sent;
      wgt_before_reset = wgt_sent;
      rst_n = 1'b0;
      $display("core reset at edge %0d after %0d result beats; due at that edge: act %b wgt %b res %b, fault_valid %b",
               cycle, res_received[0], pending_act, pending_wgt, pending_res, fault_valid);
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      summarize(0, act_before_reset, wgt_before_reset, ", cut by the core reset");
      phase = 1;
      fault_ready_percent = 50;
      #(period_ns - EARLY_NS);
      rst_n = 1'b1;
    end

    // safety reset in mid-traffic, while a record is waiting if possible
    if (test_name == "reset_safety") begin
      if (fault_count[0] < 2) begin
        final_error("the case has too few fault records for a safety reset");
      end
      while (fault_seen[0] < (fault_count[0] + 2) / 3 && res_received[0] < res_count[0]) begin
        @(posedge clk);
      end
      for (attempt = 0; attempt < 64; attempt++) begin
        @(posedge safety_clk);
        #(SAFETY_PERIOD_NS - EARLY_NS);
        if (fault_valid) begin
          break;
        end
      end
      safety_rst_n = 1'b0;
      $display("safety reset at edge %0d after %0d fault records, fault_valid %b", cycle, fault_seen[0], fault_valid);
      repeat (SAFETY_RESET_CYCLES) @(posedge safety_clk);
      #(SAFETY_PERIOD_NS - EARLY_NS);
      safety_rst_n = 1'b1;
      safety_release_edge = cycle;
    end

    // The fault port stays not ready from the start until the result stream stops. The queue fills from its first
    // slot on, and the drain must wait rather than overwrite a record.
    if (test_name == "inject") begin
      stopped = 0;
      seen_beats = res_received[0];
      while (stopped < STOP_CYCLES && res_received[0] < res_count[0]) begin
        @(posedge clk);
        stopped = res_received[0] == seen_beats ? stopped + 1 : 0;
        seen_beats = res_received[0];
      end
      if (stopped < STOP_CYCLES) begin
        final_error("the result stream went on while the fault port was never ready");
      end
      // Two records wait in the drain once the FIFO is full: one in its record register, and the column record of
      // the tile being completed, which holds the next tile's last row and so stops the result stream.
      if (fault_due[0] - fault_seen[0] != FAULT_FIFO_DEPTH + DRAIN_RECORDS_HELD) begin
        final_error($sformatf("the result stream stopped with %0d fault records pending, where the fault FIFO and the drain hold %0d",
                              fault_due[0] - fault_seen[0], FAULT_FIFO_DEPTH + DRAIN_RECORDS_HELD));
      end
      $display("fault port ready after %0d result beats and %0d fault records, with %0d records pending",
               res_received[0], fault_seen[0], fault_due[0] - fault_seen[0]);

      // The full fault FIFO holds the weight stream too, until the port takes records again. The stream may take
      // the beats of a few more tiles after the drain stops, so half the stop is asked for.
      held = wgt_blocked;
      if (held < STOP_CYCLES / 2) begin
        final_error($sformatf("the weight stream was held for only %0d cycles while the result stream stood still",
                              held));
      end
      fault_ready_percent = 40;
      wait_start = cycle;
      while (!(wgt_tvalid && wgt_tready) && cycle - wait_start < FAULT_WAIT_CYCLES) begin
        @(posedge clk);
      end
      if (!(wgt_tvalid && wgt_tready)) begin
        final_error($sformatf("the weight stream did not resume within %0d cycles of the fault port becoming ready",
                              FAULT_WAIT_CYCLES));
      end
      $display("weight stream held for %0d cycles with the fault port not ready, resumed %0d cycles after it was ready",
               held + cycle - wait_start, cycle - wait_start);
    end

    // drain
    while (act_sent < act_count[phase] || wgt_sent < wgt_count[phase] || res_received[phase] < res_count[phase]) begin
      @(posedge clk);
    end
    wait_start = cycle;
    fault_done = 1'b0;
    while (!fault_done) begin
      @(posedge clk);
      fault_done = fault_next[phase] >= fault_count[phase];
      if (test_name == "reset_safety" && cycle - wait_start > FAULT_WAIT_CYCLES) begin
        fault_done = 1'b1;
      end
    end
    repeat (QUIET_CYCLES) @(posedge clk);

    // verdict
    if (res_received[phase] != res_count[phase]) begin
      final_error($sformatf("%0d result beats, expected %0d", res_received[phase], res_count[phase]));
    end
    if (readback_seen[phase] != readback_count[phase]) begin
      final_error($sformatf("%0d read-back words, expected %0d", readback_seen[phase], readback_count[phase]));
    end
    if (test_name == "reset_safety") begin
      if (fault_next[0] > fault_count[0]) begin
        final_error($sformatf("fault records beyond the %0d expected", fault_count[0]));
      end
      $display("safety reset: records %0d to %0d lost, %0d not seen at the end, first record %0d safety_clk cycles after the release",
               lost_first, lost_end - 1, fault_count[0] - fault_next[0], fault_release_cycle);
      check_lost_records();
    end else if (fault_seen[phase] != fault_count[phase]) begin
      final_error($sformatf("%0d fault records, expected %0d", fault_seen[phase], fault_count[phase]));
    end
    if (first_transfer_cycle[phase] != 1) begin
      final_error("no weight transfer in the first cycle after the last core reset release");
    end

    summarize(phase, act_sent, wgt_sent, $sformatf(", idle cycles act %0d wgt %0d", act_idle, wgt_idle));
    $display("weight stream held at most %0d cycles with both output ports ready and activations waiting (limit %0d)",
             wgt_hold_most, WEIGHT_HOLD_LIMIT);
    $display("read-back packets taken while res_tready was low: %0d of %0d; largest dropped count read back: %0d",
             readbacks_pressed, readback_packets, dropped_most);
    case (test_name)
      "workload": begin
        if (config_tiles[0] < 3 || tile_depth[0][2] != 256 || tile_passes[0][2] != 1) begin
          final_error("the workload case is not D = 256, P = 1");
        end
        report_throughput("pass_cycles", 0, tiles_done[0] - 1, 1'b1, 1'b1);
      end
      "multipass": begin
        // the second shape is short enough that its passes follow at the minimum period
        split = shape_end(0);
        if (split + 1 >= config_tiles[0] || tile_depth[0][split + 1] + 1 >= PASS_MIN) begin
          final_error("the multipass case has no second shape with D + 1 below the minimum pass period");
        end
        report_throughput("multipass_pass_cycles", 0, split, 1'b1, 1'b1);
        report_throughput("short_pass_cycles", split + 1, shape_end(split + 1), 1'b1, 1'b1);
        check_first_rows(slow_tile, tiles_done[0] - 1);
      end
      "small": begin
        report_throughput("small_tile_cycles", 0, tiles_done[0] - 1, 1'b0, 1'b0);
      end
      "config_change": begin
        $display("weight stream held at %0d changes of D or P, with %0d to %0d rows of the next tile taken first",
                 holds, held_rows_least, held_rows_most);
        if (holds == 0) begin
          final_error("no change of D or P held the weight stream");
        end
      end
      "inject": begin
        $display("fault records pending: at most %0d, more than %0d for %0d cycles", fault_pending_most,
                 FAULT_FIFO_DEPTH, fault_full_cycles);
        if (fault_pending_most > FAULT_FIFO_DEPTH + DRAIN_RECORDS_HELD) begin
          final_error($sformatf("%0d fault records pending at once, more than the fault FIFO and the drain hold",
                                fault_pending_most));
        end
      end
      default: begin
      end
    endcase

    total = res_errors + fault_errors + core_errors + async_errors + safety_errors + res_violations +
            fault_violations + final_errors;
    $display("errors: result %0d fault %0d reset %0d protocol %0d other %0d", res_errors, fault_errors,
             core_errors + async_errors + safety_errors, res_violations + fault_violations, final_errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s", test_name);
    end
    $finish;
  end

endmodule
