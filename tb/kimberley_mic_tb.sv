`timescale 1ns/1ps

module kimberley_mic_tb;
  import mic_pkg::*;

  localparam int NODES = 6;
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS = 7.3;
  localparam real WATCHDOG_NS = 150000.0;
  localparam longint NEVER_CYCLE = 64'sh3fff_ffff_ffff_ffff;

  logic                   core_clk = 0;
  logic                   core_rst_n = 0;
  logic [1535:0]          cal_data = '0;
  logic                   cal_valid = 0;
  logic                   cal_frame = 0;
  logic                   mu_valid = 0;
  logic [63:0]            mu_data = '0;
  logic                   res_valid;
  logic [63:0]            res_data;
  logic                   ring_clk = 0;
  logic                   ring_rst_n = 0;
  logic                   ring_in_valid = 0;
  logic [15:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  kimberley_mic dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cal_data       (cal_data),
    .cal_valid      (cal_valid),
    .cal_frame      (cal_frame),
    .mu_valid       (mu_valid),
    .mu_data        (mu_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  mic_model model (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cal_data        (cal_data),
    .cal_valid       (cal_valid),
    .cal_frame       (cal_frame),
    .mu_valid        (mu_valid),
    .mu_data         (mu_data),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .pred_res_valid  (),
    .pred_res_data   (),
    .pred_ring_valid (),
    .pred_ring_data  ()
  );

  string  test_name = "workload";
  int     seed = 1;
  int     failures = 0;
  longint cycle = 0;
  longint ring_edge = 0;

  real    period_ns = 0.693;

  // clocks
  initial begin
    real high_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core_clk period %0.3f ns", period_ns);
    end
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(high_ns) core_clk = 1;
      #(period_ns - high_ns) core_clk = 0;
    end
  end

  // A ring edge that would fall on a core edge is moved 100 ps later. The
  // order of two edges at one instant is not defined in a netlist run, and the
  // model follows the transfer between the clocks edge by edge.
  function automatic longint core_high_ps();
    return longint'($rtoi(period_ns * 500.0 + 0.5));
  endfunction

  function automatic longint core_period_ps();
    return longint'($rtoi(period_ns * 1000.0 + 0.5));
  endfunction

  function automatic longint ring_rise_ps(input longint edge_number);
    longint t = longint'($rtoi((RING_PHASE_NS + RING_PERIOD_NS / 2.0) * 1000.0 + 0.5)) +
                (edge_number - 1) * longint'($rtoi(RING_PERIOD_NS * 1000.0 + 0.5));
    if ((t - core_high_ps()) % core_period_ps() == 0) begin
      t += 100;
    end
    return t;
  endfunction

  initial begin
    #(RING_PHASE_NS);
    for (longint edge_number = 1; ; edge_number++) begin
      #(real'(ring_rise_ps(edge_number)) / 1000.0 - $realtime);
      ring_clk = 1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
  end

  function automatic void fail(input string text);
    failures++;
    if (failures <= 40) begin
      $display("ERROR %s", text);
    end
  endfunction

  // no macro is written from core reset until the marker that aligns the
  // counter, because beats outside a frame are not stored and memory
  // contents survive the reset
  function automatic void start_write_bar();
    fakeram_256x128_pkg::barred_writes = 0;
    fakeram_256x128_pkg::writes_barred = 1;
  endfunction

  function automatic void end_write_bar();
    if (fakeram_256x128_pkg::writes_barred) begin
      fakeram_256x128_pkg::writes_barred = 0;
      if (fakeram_256x128_pkg::barred_writes > 0) begin
        fail($sformatf("%0d macro writes between core reset and the aligning marker", fakeram_256x128_pkg::barred_writes));
      end
    end
  endfunction

  // calorimeter source
  localparam int PLAN = 64;

  bit          source_on = 0;
  bit          markers_on = 1;
  bit          restart_frame = 0;
  int          src_phase = 0;
  longint      src_frame = 0;
  int          plan_marker [PLAN];
  int          plan_extra_marker [PLAN];
  int          plan_valid_low [PLAN];
  int          plan_kind [PLAN];
  bit          plan_has_muons [PLAN];
  bit          plan_mu_valid [PLAN][36];
  logic [14:0] plan_mu_data [PLAN][36];
  bit          auto_muons = 0;
  longint      quiet_from = -1;
  longint      quiet_to = -1;
  longint      direct_mu_cycle = -1;
  logic [14:0] direct_mu_data = '0;

  function automatic void clear_plan(input int slot);
    plan_marker[slot] = 0;
    plan_extra_marker[slot] = -1;
    plan_valid_low[slot] = -1;
    plan_kind[slot] = 0;
    plan_has_muons[slot] = 0;
    for (int p = 0; p < 36; p++) begin
      plan_mu_valid[slot][p] = 0;
      plan_mu_data[slot][p] = '0;
    end
  endfunction

  initial begin
    for (int s = 0; s < PLAN; s++) begin
      clear_plan(s);
    end
  end

  // mostly pedestal noise, with a deposit in one cell of sixteen
  function automatic logic [15:0] random_cell();
    logic [31:0] r = $urandom;
    if (r[3:0] == 4'd0) begin
      return {4'b0, r[27:16]};
    end
    return {10'b0, r[21:16]};
  endfunction

  function automatic logic [1535:0] random_beat();
    logic [1535:0] beat;
    for (int i = 0; i < 96; i++) begin
      beat[16 * i +: 16] = random_cell();
    end
    return beat;
  endfunction

  function automatic logic [1535:0] full_range_beat();
    logic [1535:0] beat;
    for (int i = 0; i < 48; i++) begin
      beat[32 * i +: 32] = $urandom;
    end
    return beat;
  endfunction

  always @(negedge core_clk) begin
    int slot;
    if (restart_frame) begin
      restart_frame = 0;
      clear_plan(int'(src_frame % PLAN));
      src_frame++;
      src_phase = 0;
    end
    slot = int'(src_frame % PLAN);

    if (source_on) begin
      if (markers_on && (plan_marker[slot] == src_phase || plan_extra_marker[slot] == src_phase)) begin
        end_write_bar();
      end
      cal_frame <= markers_on && (plan_marker[slot] == src_phase || plan_extra_marker[slot] == src_phase);
      cal_valid <= (src_phase < 32) ? (plan_valid_low[slot] != src_phase) : ($urandom_range(3) != 0);
      cal_data <= (plan_kind[slot] == 1) ? {1536{1'b1}} : (plan_kind[slot] == 2) ? full_range_beat() : random_beat();
    end else begin
      cal_frame <= 0;
      cal_valid <= 0;
    end

    if (src_phase == 0 && auto_muons && !plan_has_muons[slot]) begin
      plan_crossing(src_frame);
    end
    if (cycle + 1 == direct_mu_cycle) begin
      mu_valid <= 1;
      mu_data <= {$urandom, $urandom} & ~64'h7fff | 64'(direct_mu_data);
    end else if (plan_mu_valid[slot][src_phase] && !(cycle + 1 >= quiet_from && cycle + 1 <= quiet_to)) begin
      mu_valid <= 1;
      // unused bits 63:15 carry noise
      mu_data <= {$urandom, $urandom} & ~64'h7fff | 64'(plan_mu_data[slot][src_phase]);
    end else begin
      mu_valid <= 0;
      mu_data <= {$urandom, $urandom};
    end

    src_phase++;
    if (src_phase == FRAME_CYCLES) begin
      clear_plan(slot);
      src_phase = 0;
      src_frame++;
    end
  end

  // table entries known to the bench
  int          loaded_entries[$];
  logic [127:0] entry_value [512];

  function automatic logic [14:0] muon_word(input int phi, input int entry);
    return {entry[8], entry[7:3], entry[2:0], 6'(phi)};
  endfunction

  function automatic int any_entry();
    return loaded_entries[$urandom_range(loaded_entries.size() - 1)];
  endfunction

  function automatic int entry_with_eta(input int eta);
    int choices[$];
    foreach (loaded_entries[i]) begin
      if ((loaded_entries[i] & 7) == eta) begin
        choices.push_back(loaded_entries[i]);
      end
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  // four muons a quadrant in a random slot order
  function automatic void plan_crossing(input longint frame);
    int slot = int'(frame % PLAN);
    int order[16];
    for (int i = 0; i < 16; i++) begin
      order[i] = i;
    end
    for (int i = 15; i > 0; i--) begin
      int j = $urandom_range(i);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < 16; i++) begin
      int q = i / 4;
      plan_mu_valid[slot][order[i]] = 1;
      plan_mu_data[slot][order[i]] = muon_word(16 * q + $urandom_range(15), any_entry());
    end
    plan_has_muons[slot] = 1;
  endfunction

  function automatic void plan_muon(input longint frame, input int phase, input int phi, input int entry);
    int slot = int'(frame % PLAN);
    plan_mu_valid[slot][phase] = 1;
    plan_mu_data[slot][phase] = muon_word(phi, entry);
    plan_has_muons[slot] = 1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_frame_start();
    @(negedge core_clk);
    while (src_phase != 0) begin
      @(negedge core_clk);
    end
  endtask

  // the frame whose plan can still be changed
  function automatic longint next_frame();
    return src_frame + 1;
  endfunction

  // register ring host
  typedef struct {
    logic [15:0] word;
    int          tag;
  } ring_tx_t;

  typedef struct {
    int     tag;
    longint due;
  } ring_due_t;

  ring_tx_t    ring_tx[$];
  ring_due_t   ring_wait[$];
  logic [16:0] ring_result [int];
  longint      ring_result_cycle [int];
  int          ring_tags = 0;
  longint      last_header_cycle = 0;
  longint      last_header_edge = 0;
  longint      ring_sent_cycle [int];
  longint      ring_sent_edge [int];
  longint      ring_rise_edge = 0;

  always @(posedge ring_clk) begin
    #1;
    if (ring_tx.size() > 0 && ring_rst_n) begin
      ring_tx_t tx;
      tx = ring_tx.pop_front();
      ring_in_valid <= 1;
      ring_in_data <= tx.word;
      if (tx.tag >= 0) begin
        ring_due_t d;
        d.tag = tx.tag;
        d.due = ring_edge + 7;
        ring_wait.push_back(d);
        ring_sent_cycle[tx.tag] = cycle;
        ring_sent_edge[tx.tag] = ring_edge;
      end else if (tx.tag == -2) begin
        last_header_cycle = cycle;
        last_header_edge = ring_edge;
      end
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= 16'($urandom);
    end
  end

  always @(negedge ring_clk) begin
    while (ring_wait.size() > 0 && ring_wait[0].due == ring_edge) begin
      ring_result[ring_wait[0].tag] = {ring_out_valid === 1'b1, ring_out_data};
      ring_result_cycle[ring_wait[0].tag] = cycle;
      void'(ring_wait.pop_front());
    end
  end

  function automatic logic [15:0] header_word(input bit read, input int node, input int addr);
    return {read, 3'(node), 12'(addr)};
  endfunction

  task automatic ring_write(input int node, input int addr, input logic [15:0] data);
    ring_tx_t tx;
    tx.word = header_word(0, node, addr);
    tx.tag = -2;
    ring_tx.push_back(tx);
    tx.word = data;
    tx.tag = -1;
    ring_tx.push_back(tx);
  endtask

  task automatic ring_flush();
    while (ring_tx.size() > 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  function automatic int ring_read_start(input int node, input int addr);
    ring_tx_t tx;
    int tag = ring_tags++;
    tx.word = header_word(1, node, addr);
    tx.tag = -1;
    ring_tx.push_back(tx);
    tx.word = 16'($urandom);
    tx.tag = tag;
    ring_tx.push_back(tx);
    return tag;
  endfunction

  task automatic ring_read_wait(input int tag, output logic [15:0] data);
    while (!ring_result.exists(tag)) begin
      @(negedge ring_clk);
    end
    if (!ring_result[tag][16]) begin
      fail($sformatf("ring read %0d got no answer", tag));
    end
    data = ring_result[tag][15:0];
  endtask

  task automatic ring_read(input int node, input int addr, output logic [15:0] data);
    int tag = ring_read_start(node, addr);
    ring_read_wait(tag, data);
  endtask

  // register checks run when the answer comes back, so reads can follow each other
  typedef struct {
    int          tag;
    int          node;
    int          addr;
    logic [15:0] mask;
    logic [15:0] value;
    string       what;
  } check_t;

  check_t checks[$];

  always @(negedge ring_clk) begin
    while (checks.size() > 0 && ring_result.exists(checks[0].tag)) begin
      check_t c;
      c = checks.pop_front();
      if (!ring_result[c.tag][16]) begin
        fail($sformatf("%s: read of node %0d register 0x%03h got no answer", c.what, c.node, c.addr));
      end else if ((ring_result[c.tag][15:0] & c.mask) !== (c.value & c.mask)) begin
        fail($sformatf("%s: node %0d register 0x%03h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                       c.what, c.node, c.addr, ring_result[c.tag][15:0], c.value, c.mask));
      end
    end
  end

  function automatic void expect_register(input int node, input int addr, input logic [15:0] mask, input logic [15:0] value, input string what);
    check_t c;
    c.tag = ring_read_start(node, addr);
    c.node = node;
    c.addr = addr;
    c.mask = mask;
    c.value = value;
    c.what = what;
    checks.push_back(c);
  endfunction

  task automatic ring_sync();
    while (checks.size() > 0) begin
      @(negedge ring_clk);
    end
  endtask

  // status bit of some nodes at once, with a limit on the polls
  task automatic wait_status(input int bit_index, input bit level, input int nodes_from, input int nodes_to, input int limit, input string what);
    logic [15:0] data;
    int polls = 0;
    bit done = 0;
    int tags[$];
    while (!done) begin
      done = 1;
      for (int node = nodes_from; node <= nodes_to; node++) begin
        tags.push_back(ring_read_start(node, 'h002));
      end
      while (tags.size() > 0) begin
        ring_read_wait(tags.pop_front(), data);
        if (data[bit_index] !== level) begin
          done = 0;
        end
      end
      polls++;
      if (!done && polls > limit) begin
        fail($sformatf("%s: STATUS bit %0d of nodes %0d to %0d not %0b after %0d polls", what, bit_index, nodes_from, nodes_to, level, polls));
        return;
      end
    end
  endtask

  task automatic wait_config_ready(input string what);
    wait_status(2, 1, 0, NODES - 1, 40, what);
  endtask

  // table entries
  function automatic logic [127:0] random_entry(input int index);
    logic [127:0] e;
    logic [2:0] beyond [3] = '{3'b100, 3'b101, 3'b011};
    e = {$urandom, $urandom, $urandom, $urandom};
    for (int layer = 0; layer < 6; layer++) begin
      // in every eight consecutive entries each layer has each bend beyond two columns once
      int turn = (index + layer) % 8;
      if (turn % 3 == 0) begin
        e[6 * layer +: 3] = beyond[turn / 3];
      end else begin
        e[6 * layer +: 3] = 3'($signed($urandom_range(4)) - 2);
      end
    end
    // each half width twice in eight entries
    e[37:36] = 2'(index + index / 8);
    e[53:48] = 6'b0;
    e[69:64] = ($urandom_range(3) == 0) ? 6'($urandom) : 6'b0;
    return e;
  endfunction

  // the whole entry, unused bits included, reaches a macro's data pins
  bit          entry_watched = 0;
  int          watched_index = 0;

  // bits 127:80 come from TABLE_DATA5 to 7, which table_entry leaves alone
  logic [47:0] table_high = '0;

  task automatic table_high_data(input logic [47:0] bits);
    for (int i = 0; i < 3; i++) begin
      ring_write(1, 'h025 + i, bits[16 * i +: 16]);
    end
    table_high = bits;
  endtask

  function automatic void check_entry_written();
    if (entry_watched && !fakeram_256x128_pkg::watched_seen) begin
      fail($sformatf("entry %0d never reached a macro as written", watched_index));
    end
    entry_watched = 0;
  endfunction

  task automatic table_entry(input int index, input logic [127:0] value);
    logic [15:0] status;
    for (int i = 0; i < 5; i++) begin
      ring_write(1, 'h020 + i, value[16 * i +: 16]);
    end
    status = 16'h0010;
    for (int polls = 0; status[4]; polls++) begin
      ring_read(1, 'h002, status);
      if (polls > 40) begin
        fail($sformatf("table write pending for %0d polls", polls));
        return;
      end
    end
    check_entry_written();
    value[127:80] = table_high;
    fakeram_256x128_pkg::watched_word = value;
    fakeram_256x128_pkg::watched_seen = 0;
    entry_watched = 1;
    watched_index = index;
    ring_write(1, 'h028, 16'(index));
    entry_value[index] = value;
  endtask

  // the last write is in the table once its acknowledge is seen
  task automatic table_settle();
    logic [15:0] status = 16'h0010;
    for (int polls = 0; status[4]; polls++) begin
      ring_read(1, 'h002, status);
      if (polls > 40) begin
        fail($sformatf("table write pending for %0d polls", polls));
        return;
      end
    end
    check_entry_written();
  endtask

  task automatic load_table(input int groups);
    int combos[$];
    table_high_data(entry_value[0][127:80]);
    for (int g = 0; g < groups; g++) begin
      int combo;
      bit fresh = 0;
      while (!fresh) begin
        combo = (g % 2 == 0) ? $urandom_range(31) : 32 + $urandom_range(31);
        fresh = 1;
        foreach (combos[i]) begin
          if (combos[i] == combo) begin
            fresh = 0;
          end
        end
      end
      combos.push_back(combo);
      for (int eta = 0; eta < 8; eta++) begin
        logic [127:0] value = random_entry(combo * 8 + eta);
        value[127:80] = entry_value[0][127:80];
        table_entry(combo * 8 + eta, value);
        loaded_entries.push_back(combo * 8 + eta);
      end
    end
    table_settle();
  endtask

  task automatic reload_table();
    foreach (loaded_entries[i]) begin
      table_entry(loaded_entries[i], entry_value[loaded_entries[i]]);
    end
    table_settle();
  endtask

  task automatic set_loaded(input bit value);
    ring_write(1, 'h029, 16'(value));
  endtask

  // resets, held from a ring edge or a core edge
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    $display("core reset from edge %0d for %0d cycles", cycle + 1, cycles);
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic ring_reset(input int cycles);
    ring_flush();
    @(negedge ring_clk);
    $display("ring reset from core edge %0d for %0d ring cycles", cycle + 1, cycles);
    ring_rst_n = 0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_rise_edge = ring_edge;
    table_high = '0;
  endtask

  int mu_delay_value = 1;

  task automatic configure();
    ring_write(0, 'h010, 16'(mu_delay_value));
  endtask

  // both resets, then ring checks, table and traffic
  task automatic bring_up(input int groups, input bit load);
    core_rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(8);
    start_write_bar();
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1;
    core_rst_n = 1;
    wait_cycles(20);
    source_on = 1;
    repeat (4) @(posedge ring_clk);
    for (int node = 0; node < NODES; node++) begin
      expect_register(node, 'h000, 16'hffff, 16'(node), "node number");
      expect_register(node, 'h002, 16'h0003, 16'h0000, "BIST done and busy reset values");
      expect_register(node, 'h003, 16'hffff, 16'h0000, "BIST_FAIL reset value");
    end
    expect_register(0, 'h010, 16'h001f, 16'd1, "mu_delay reset value");
    expect_register(1, 'h029, 16'h0001, 16'd0, "tables_loaded reset value");
    for (int node = 2; node < NODES; node++) begin
      expect_register(node, 'h030, 16'hffff, 16'h0400, "iso_threshold reset value");
      expect_register(node, 'h031, 16'h00ff, 16'h0000, "iso_threshold reset value");
      expect_register(node, 'h032, 16'h0007, 16'h0004, "mip_min_layers reset value");
    end
    wait_config_ready("after power-up");
    configure();
    entry_value[0] = {$urandom, $urandom, $urandom, $urandom};
    auto_muons = 1;
    if (groups > 0) begin
      load_table(groups);
    end
    if (load) begin
      set_loaded(1);
      expect_register(1, 'h029, 16'h0001, 16'd1, "tables_loaded after the load");
    end
  endtask

  // sticky top errors
  task automatic expect_errors(input logic [1:0] value, input string what);
    wait_cycles(400);
    expect_register(0, 'h004, 16'h0003, 16'(value), what);
  endtask

  task automatic clear_errors();
    ring_write(0, 'h004, 16'h0003);
    ring_write(1, 'h004, 16'h0001);
    ring_flush();
    repeat (4) @(posedge ring_clk);
  endtask

  // run checks on model counters
  task automatic expect_count(input string what, input int got, input int at_least);
    if (got < at_least) begin
      fail($sformatf("%s: %0d seen, at least %0d expected", what, got, at_least));
    end
  endtask

  // ring reset state
  task automatic check_ring_defaults(input string what);
    expect_register(0, 'h010, 16'h001f, 16'd1, what);
    expect_register(1, 'h029, 16'h0001, 16'd0, what);
    for (int node = 2; node < NODES; node++) begin
      expect_register(node, 'h030, 16'hffff, 16'h0400, what);
      expect_register(node, 'h032, 16'h0007, 16'h0004, what);
    end
  endtask

  // a read in the first ring cycle after reset is either dropped whole or answered
  task automatic first_ring_access();
    int tag = ring_read_start(3, 'h000);
    while (!ring_result.exists(tag)) begin
      @(negedge ring_clk);
    end
    if (ring_result[tag][16] && ring_result[tag][15:0] !== 16'd3) begin
      fail($sformatf("read in the first ring cycle after reset returned 0x%04h", ring_result[tag][15:0]));
    end
    repeat (12) @(posedge ring_clk);
  endtask

  // The first transfer after a ring reset starts at edge 6 after the rise at
  // the earliest and returns cfg_ready low, and the next starts 6 ring cycles
  // later, so a node that samples a STATUS read by edge 12 must answer with
  // bit 2 low. The reads start at edge 6, behind the one in the first cycle.
  localparam longint READY_LOW_EDGES = 12;

  task automatic ready_after_ring_reset(input longint rise_edge);
    int order[5] = '{2, 2, 3, 4, 5};
    int tags[$];
    int nodes[$];
    longint edges[$];
    logic [15:0] data;
    while (ring_edge < rise_edge + 4) begin
      @(negedge ring_clk);
    end
    foreach (order[k]) begin
      nodes.push_back(order[k]);
      tags.push_back(ring_read_start(order[k], 'h002));
    end
    foreach (tags[i]) begin
      while (!ring_sent_edge.exists(tags[i])) begin
        @(negedge ring_clk);
      end
      edges.push_back(ring_sent_edge[tags[i]] + 1 + nodes[i] - rise_edge);
    end
    foreach (tags[i]) begin
      ring_read_wait(tags[i], data);
      if (edges[i] <= READY_LOW_EDGES && data[2] !== 1'b0) begin
        fail($sformatf("node %0d reports cfg_ready at edge %0d after the ring reset", nodes[i], edges[i]));
      end
    end
  endtask

  task automatic run_traffic(input int frames);
    auto_muons = 1;
    repeat (frames) wait_frame_start();
  endtask

  // a core reset placed so that no marker lies within ten cycles of its edges
  task automatic core_reset_mid_traffic(input int length, input bit first_muon);
    int start_phase = 3 + $urandom_range(6);
    while (src_phase != start_phase) begin
      @(negedge core_clk);
    end
    quiet_from = cycle - 1;
    quiet_to = cycle + length + 12;
    if (first_muon) begin
      direct_mu_cycle = cycle + length + 1;
      direct_mu_data = muon_word($urandom_range(63), any_entry());
    end
    fork
      core_reset(length);
      begin
        wait_cycles(7);
        start_write_bar();
      end
    join
  endtask

  // test runs
  task automatic test_workload();
    longint first_frame;
    longint last_frame;
    int processed_before;
    realtime from_ns;
    mu_delay_value = 1 + $urandom_range(17);
    bring_up(2, 1);
    wait_config_ready("before traffic");
    run_traffic(24);
    first_frame = src_frame;
    processed_before = model.res_processed;
    from_ns = $realtime;
    run_traffic(100);
    last_frame = src_frame;
    $display("FIGURE results_per_crossing %0.2f", real'(model.res_processed - processed_before) / real'(last_frame - first_frame));
    $display("FIGURE latency_cycles %0d", model.worst_latency);
    $display("FIGURE steady_from_ns %0.1f", from_ns);
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    expect_errors(2'b00, "no errors in steady traffic");
    expect_count("processed results", model.res_processed, 100 * 16);
  endtask

  task automatic test_mbist();
    localparam int RUN_CYCLES = 2571;
    localparam int SECOND_START_EDGES = 84;
    longint start_cycle;
    longint start_edge;
    longint done_cycle = 0;
    longint done_seen [NODES];
    bit busy_seen [NODES];
    bit second_sent = 0;
    int next_node = 1;
    int round_node = 1;
    int tags[$];
    int tag_nodes[$];
    logic [15:0] data;
    int processed_before;
    longint late_bound;
    logic [15:0] fail_bits [NODES] = '{16'h0000, 16'h0003, 16'h0fff, 16'h0fff, 16'h0fff, 16'h0fff};
    string expected_fail;
    int from = 0;

    // +mbist_expect_fail=NODE:MASK[,NODE:MASK...] gives the fail bits of the faulty run, for a fault
    // planted in some macros alone (+sram_fault); nodes not named expect none
    if ($value$plusargs("mbist_expect_fail=%s", expected_fail)) begin
      fail_bits = '{default: 16'h0000};
      for (int i = 0; i <= expected_fail.len(); i++) begin
        if (i == expected_fail.len() || expected_fail[i] == ",") begin
          string item = expected_fail.substr(from, i - 1);
          int colon = -1;
          for (int k = 0; k < item.len(); k++) begin
            if (item[k] == ":") begin
              colon = k;
            end
          end
          if (colon != 1 || item.len() < 3 || item[0] < "0" || item[0] > "5") begin
            fail($sformatf("mbist_expect_fail: item '%s' is not NODE:MASK", item));
          end else begin
            fail_bits[item[0] - "0"] = 16'(item.substr(2, item.len() - 1).atohex());
          end
          from = i + 1;
        end
      end
      foreach (fail_bits[node]) begin
        $display("mbist: node %0d expects BIST_FAIL 0x%04h after the faulty run", node, fail_bits[node]);
      end
    end
    mu_delay_value = 18;
    bring_up(1, 1);
    wait_config_ready("before traffic");
    run_traffic(20);

    ring_write(7, 'h001, 16'h0001);
    ring_flush();
    start_cycle = last_header_cycle;
    start_edge = last_header_edge;
    $display("bist_start at core edge %0d", start_cycle);
    for (int node = 0; node < NODES; node++) begin
      done_seen[node] = -1;
      busy_seen[node] = 0;
    end

    // STATUS of every node in turn until the top reports done: the
    // partitions alone until no run can have ended, so that an early end is
    // seen, then the top every second read
    while (done_seen[0] < 0) begin
      @(negedge ring_clk);
      while (tags.size() > 0 && ring_result.exists(tags[0])) begin
        int node = tag_nodes[0];
        if (ring_result[tags[0]][1]) begin
          busy_seen[node] = 1;
        end
        if (ring_result[tags[0]][0] && done_seen[node] < 0) begin
          done_seen[node] = ring_sent_cycle[tags[0]];
          if (node == 0) begin
            done_cycle = ring_result_cycle[tags[0]];
          end
        end
        void'(tags.pop_front());
        void'(tag_nodes.pop_front());
      end
      if (cycle - start_cycle > 20000) begin
        fail("BIST did not report done within 20,000 cycles");
        done_seen[0] = cycle;
      end

      // a start for sector 3 alone, sent exactly 14 transfers (84 ring
      // cycles) after the broadcast, reaches it about five ring cycles before
      // its 89-cycle run ends, so it must be ignored, and the next transfer
      // comes after the end
      if (!second_sent && ring_edge == start_edge + SECOND_START_EDGES - 2) begin
        continue;
      end
      if (!second_sent && ring_edge == start_edge + SECOND_START_EDGES - 1) begin
        ring_write(5, 'h001, 16'h0001);
        second_sent = 1;
      end else begin
        tags.push_back(ring_read_start(next_node, 'h002));
        tag_nodes.push_back(next_node);
        if (next_node != 0 && cycle - start_cycle < RUN_CYCLES + 200) begin
          next_node = (next_node == NODES - 1) ? 1 : next_node + 1;
        end else if (next_node != 0) begin
          next_node = 0;
        end else begin
          next_node = 1 + round_node;
          round_node = (round_node + 1) % (NODES - 1);
        end
      end
      @(negedge ring_clk);
    end
    ring_flush();
    if (last_header_edge - start_edge != SECOND_START_EDGES) begin
      fail($sformatf("second BIST start sent %0d ring edges after the first, not %0d", last_header_edge - start_edge, SECOND_START_EDGES));
    end
    while (tags.size() > 0) begin
      ring_read_wait(tags.pop_front(), data);
    end
    tag_nodes.delete();
    $display("FIGURE mbist_cycles %0d", done_cycle - start_cycle);

    // a run takes 2,571 cycles from its start, which follows the command, and
    // every run ends within 3,000 cycles of it; STATUS may lag by two
    // transfers and a round of reads
    late_bound = 3000 + longint'(16.0 * RING_PERIOD_NS / period_ns);
    if (done_seen[0] - start_cycle > late_bound) begin
      fail($sformatf("BIST done reported %0d cycles after the command, later than %0d", done_seen[0] - start_cycle, late_bound));
    end
    for (int node = 0; node < NODES; node++) begin
      if (node > 0 && !busy_seen[node]) begin
        fail($sformatf("node %0d never reported BIST busy", node));
      end
      if (done_seen[node] >= 0 && done_seen[node] - start_cycle < RUN_CYCLES) begin
        fail($sformatf("node %0d reported BIST done %0d cycles after the command, earlier than a run can end",
                       node, done_seen[node] - start_cycle));
      end
    end

    // crossings written before the end of BIST stay invalid once tables_loaded is back
    tags.push_back(ring_read_start(1, 'h029));
    set_loaded(1);
    run_traffic(8);
    auto_muons = 0;
    ring_read_wait(tags.pop_front(), data);
    if (data[0] !== 1'b0) begin
      fail("tables_loaded not cleared by BIST");
    end

    // the ignored start left every node done and idle
    for (int node = 0; node < NODES; node++) begin
      tags.push_back(ring_read_start(node, 'h002));
      tags.push_back(ring_read_start(node, 'h003));
    end
    for (int node = 0; node < NODES; node++) begin
      ring_read_wait(tags.pop_front(), data);
      if (data[1:0] !== 2'b01) begin
        fail($sformatf("node %0d STATUS 0x%04h after BIST, expected done and not busy", node, data));
      end
      ring_read_wait(tags.pop_front(), data);
      if (data !== 16'h0000) begin
        fail($sformatf("node %0d BIST_FAIL 0x%04h", node, data));
      end
    end

    // a run with a coupling fault in every macro, or in those that +sram_fault names, sets
    // exactly their fail bits; March C- finds it only with its ascending elements in ascending
    // address order
    fakeram_256x128_pkg::coupling_fault = 1;
    model.macro_fault = 1;
    ring_write(7, 'h001, 16'h0001);
    ring_flush();
    start_cycle = last_header_cycle;
    while (cycle - start_cycle < late_bound) begin
      @(negedge core_clk);
    end
    fakeram_256x128_pkg::coupling_fault = 0;
    model.macro_fault = 0;
    for (int node = 0; node < NODES; node++) begin
      tags.push_back(ring_read_start(node, 'h002));
      tags.push_back(ring_read_start(node, 'h003));
    end
    for (int node = 0; node < NODES; node++) begin
      ring_read_wait(tags.pop_front(), data);
      if (data[1:0] !== 2'b01) begin
        fail($sformatf("node %0d STATUS 0x%04h after the faulty run, expected done and not busy", node, data));
      end
      ring_read_wait(tags.pop_front(), data);
      $display("mbist: node %0d BIST_FAIL 0x%04h after the faulty run", node, data);
      if (data !== fail_bits[node]) begin
        fail($sformatf("node %0d BIST_FAIL 0x%04h after the faulty run, expected 0x%04h", node, data, fail_bits[node]));
      end
    end
    reload_table();
    set_loaded(1);
    processed_before = model.res_processed;
    run_traffic(16);
    expect_count("results after the reload", model.res_processed - processed_before, 16 * 8);
    expect_count("no-data results after BIST", model.res_no_data, 16 * 8);
    expect_register(5, 'h002, 16'h0003, 16'h0001, "sector 3 still done and idle");
  endtask

  task automatic test_lanes();
    int rank_before;
    mu_delay_value = 1 + $urandom_range(17);
    bring_up(1, 1);
    wait_config_ready("before traffic");
    run_traffic(mu_delay_value + 2);
    auto_muons = 0;
    rank_before = model.res_rank_np;
    for (int start = 0; start <= 12; start++) begin
      longint frame = next_frame();
      int q = $urandom_range(3);
      int fifth = start + 4 + $urandom_range(11 - start);
      bit used[16];
      for (int p = 0; p < 16; p++) begin
        used[p] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        plan_muon(frame, start + k, 16 * q + $urandom_range(15), any_entry());
        used[start + k] = 1;
      end
      if (fifth <= 15) begin
        plan_muon(frame, fifth, 16 * q + $urandom_range(15), any_entry());
        used[fifth] = 1;
      end
      // other quadrants fill the free slots, at most four each
      for (int p = 0; p < 16; p++) begin
        if (!used[p] && $urandom_range(3) != 0) begin
          int other = (q + 1 + $urandom_range(2)) % 4;
          plan_muon(frame, p, 16 * other + $urandom_range(15), any_entry());
        end
      end
      wait_frame_start();
    end

    // sixteen muons of one quadrant, and runs of one quadrant at every slot
    for (int k = 0; k < 4; k++) begin
      longint frame = next_frame();
      for (int p = 0; p < 16; p++) begin
        plan_muon(frame, p, 16 * k + $urandom_range(15), any_entry());
      end
      wait_frame_start();
    end
    for (int k = 0; k < 8; k++) begin
      longint frame = next_frame();
      for (int p = 0; p < 16; p++) begin
        plan_muon(frame, p, 16 * ((p + k) / 4 % 4) + $urandom_range(15), any_entry());
      end
      wait_frame_start();
    end
    run_traffic(6);
    wait_cycles(100);
    expect_count("not-processed by rank", model.res_rank_np - rank_before, 13 + 4 * 12);
  endtask

  task automatic test_edges();
    int overlap_before;
    mu_delay_value = 1 + $urandom_range(17);
    bring_up(1, 1);
    wait_config_ready("before traffic");
    run_traffic(mu_delay_value + 2);
    auto_muons = 0;
    overlap_before = model.res_overlap;

    // phi wrap and eta edges, with pairs across the wrap
    for (int k = 0; k < 12; k++) begin
      longint frame = next_frame();
      int slots[16];
      for (int i = 0; i < 16; i++) begin
        slots[i] = i;
      end
      for (int i = 15; i > 0; i--) begin
        int j = $urandom_range(i);
        int t = slots[i];
        slots[i] = slots[j];
        slots[j] = t;
      end
      for (int i = 0; i < 8; i++) begin
        int phi = (i < 4) ? i : 56 + i;
        int eta = (k + i) % 2 == 0 ? 0 : 7;
        plan_muon(frame, slots[i], phi, entry_with_eta(eta));
      end
      begin
        int shared = entry_with_eta($urandom_range(7));
        plan_muon(frame, slots[8], 63, shared);
        plan_muon(frame, slots[9], 1, shared);
        plan_muon(frame, slots[10], 15, shared);
        plan_muon(frame, slots[11], 17, shared);
        plan_muon(frame, slots[12], 47, shared);
        plan_muon(frame, slots[13], 49, shared);
      end
      wait_frame_start();
    end

    // back-to-back crossings with overlapping pairs in both slot orders
    for (int k = 0; k < 8; k++) begin
      longint frame = next_frame();
      for (int q = 0; q < 4; q++) begin
        int shared = any_entry();
        int phi = 16 * q + 2 + $urandom_range(9);
        overlap_pair(frame, q, k % 2, phi, shared);
      end
      wait_frame_start();
    end

    // muons nine or more columns apart cannot overlap on any layer
    for (int k = 0; k < 6; k++) begin
      longint frame = next_frame();
      int base = $urandom_range(63);
      for (int i = 0; i < 7; i++) begin
        plan_muon(frame, 2 * i + k % 2, (base + 9 * i) % 64, any_entry());
      end
      wait_frame_start();
    end

    // largest energies: every cell at full scale, then cells over the full range
    for (int k = 0; k < 32; k++) begin
      plan_kind[int'((next_frame() + k) % PLAN)] = (k < 8) ? 1 : 2;
    end
    run_traffic(mu_delay_value + 36);
    wait_cycles(100);
    expect_count("overlap flags", model.res_overlap - overlap_before, 12 * 6 + 8 * 8);
    expect_count("results without overlap", model.res_processed - model.res_overlap, 6 * 7);
  endtask

  function automatic void overlap_pair(input longint frame, input int q, input int order, input int phi, input int entry);
    int first = 4 * q;
    plan_muon(frame, first + order, phi, entry);
    plan_muon(frame, first + 1 - order, phi + 3, entry);
    plan_muon(frame, first + 2, 16 * ((q + 2) % 4) + $urandom_range(15), any_entry());
  endfunction

  task automatic test_markers();
    longint frame;
    int processed_before;
    mu_delay_value = 1 + $urandom_range(5);
    bring_up(1, 1);
    wait_config_ready("before traffic");
    run_traffic(mu_delay_value + 4);
    expect_errors(2'b00, "before marker faults");

    // early: an extra marker at phase 30 and none at the next phase 0
    frame = next_frame();
    plan_extra_marker[int'(frame % PLAN)] = 30;
    plan_marker[int'((frame + 1) % PLAN)] = -1;
    run_traffic(4);
    expect_errors(2'b01, "early marker");
    clear_errors();
    expect_errors(2'b00, "after clearing");

    // late: marker at phase 3
    frame = next_frame();
    plan_marker[int'(frame % PLAN)] = 3;
    run_traffic(3);
    expect_errors(2'b01, "late marker");
    clear_errors();

    // missing marker
    frame = next_frame();
    plan_marker[int'(frame % PLAN)] = -1;
    run_traffic(3);
    expect_errors(2'b01, "missing marker");
    clear_errors();

    // cal_valid low in a beat, and low outside the beats, which is allowed
    frame = next_frame();
    plan_valid_low[int'(frame % PLAN)] = 17;
    run_traffic(mu_delay_value + 3);
    expect_errors(2'b01, "cal_valid low in a beat");
    clear_errors();
    run_traffic(mu_delay_value + 3);
    expect_errors(2'b00, "cal_valid low only in phases 32 to 35");

    // the source changes phase: markers stop, realign is commanded in traffic
    markers_on = 0;
    ring_write(0, 'h001, 16'h0002);
    wait_status(5, 1, 0, 0, 40, "realignment pending");
    auto_muons = 0;
    wait_cycles(2 * LATENCY + 10);
    while (src_phase != 20) begin
      @(negedge core_clk);
    end
    restart_frame = 1;
    markers_on = 1;
    wait_frame_start();
    run_traffic(2);
    wait_status(5, 0, 0, 0, 40, "realignment done");
    expect_register(0, 'h002, 16'h0010, 16'h0010, "aligned after realignment");
    processed_before = model.res_processed;
    run_traffic(mu_delay_value + 6);
    wait_cycles(100);
    expect_count("realignments seen by the model", model.realigns_seen, 1);
    expect_count("results after realignment", model.res_processed - processed_before, 16 * 4);
    clear_errors();
  endtask

  task automatic test_core_reset();
    int processed_before;
    mu_delay_value = 1 + $urandom_range(3);
    bring_up(1, 1);
    wait_config_ready("before traffic");
    run_traffic(mu_delay_value + 4);
    for (int k = 0; k < 3; k++) begin
      core_reset_mid_traffic(16, 1);
      wait_config_ready("after core reset");
      expect_register(1, 'h029, 16'h0001, 16'd1, "tables_loaded kept over core reset");
      expect_register(0, 'h010, 16'h001f, 16'(mu_delay_value), "mu_delay kept over core reset");
      processed_before = model.res_processed;
      run_traffic(mu_delay_value + 12);
      expect_count("results after core reset", model.res_processed - processed_before, 16 * 4);
    end
  endtask

  task automatic test_ring_reset();
    int processed_before;
    mu_delay_value = 1 + $urandom_range(3);
    bring_up(1, 1);
    for (int node = 2; node < NODES; node++) begin
      ring_write(node, 'h030, 16'h0200 + 16'(node));
    end
    wait_config_ready("before traffic");
    run_traffic(mu_delay_value + 14);

    // minimum length, and a read in the first ring cycle after it
    for (int length = 4; length <= 20; length += 16) begin
      ring_reset(length);
      fork
        first_ring_access();
        begin
          @(negedge core_clk);
          ready_after_ring_reset(ring_rise_edge);
        end
      join
      check_ring_defaults("after ring reset");
      wait_config_ready("after ring reset");
      run_traffic(4);
      configure();
      set_loaded(1);
      processed_before = model.res_processed;
      run_traffic(mu_delay_value + 14);
      expect_count("results after ring reset", model.res_processed - processed_before, 16);
    end
    expect_count("not-processed results", model.res_not_processed, 16);
  endtask

  task automatic test_both_resets();
    int processed_before;
    logic [15:0] data;
    mu_delay_value = 1 + $urandom_range(3);
    bring_up(1, 1);
    wait_config_ready("before traffic");
    run_traffic(mu_delay_value + 4);

    // both from one instant: the ring reset at its minimum, the core reset
    // until six ring cycles after the ring pin fell, released away from a
    // marker, with a muon at its last low sample
    ring_flush();
    while (src_phase != 5) begin
      @(negedge core_clk);
    end
    quiet_from = cycle - 1;
    quiet_to = NEVER_CYCLE;
    direct_mu_data = muon_word($urandom_range(63), any_entry());
    fork
      begin
        @(negedge core_clk);
        $display("core reset from edge %0d with the ring reset", cycle + 1);
        core_rst_n = 0;
        @(negedge ring_rst_n);
        repeat (6) @(negedge ring_clk);
        while (src_phase != 18) begin
          @(negedge core_clk);
        end
        direct_mu_cycle = cycle + 2;
        quiet_to = cycle + 2 + 12;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        ring_reset(4);
        first_ring_access();
      end
    join
    check_ring_defaults("after both resets");
    wait_config_ready("after both resets");
    configure();
    set_loaded(1);
    processed_before = model.res_processed;
    run_traffic(mu_delay_value + 14);
    expect_count("results after both resets", model.res_processed - processed_before, 16 * 4);

    // core reset while a threshold is on its way to the core
    for (int k = 0; k < 4; k++) begin
      int node = 2 + k % 4;
      ring_write(node, 'h030, 16'h0100 + 16'($urandom_range(4095)));
      ring_write(node, 'h032, 16'($urandom_range(6)));
      ring_flush();
      repeat (k) @(posedge ring_clk);
      core_reset_mid_traffic(16, 0);
      wait_config_ready("after core reset in a transfer");
      run_traffic(mu_delay_value + 12);
    end

    // a table load during a long core reset drops writes and sets load_error
    while (src_phase != 14) begin
      @(negedge core_clk);
    end
    quiet_from = cycle - 1;
    quiet_to = NEVER_CYCLE;
    core_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    for (int i = 0; i < 3; i++) begin
      int index = loaded_entries[i];
      ring_write(1, 'h020, entry_value[index][15:0] ^ 16'h0001);
      ring_write(1, 'h028, 16'(index));
    end
    ring_flush();
    repeat (4) @(posedge ring_clk);
    while (src_phase != 4) begin
      @(negedge core_clk);
    end
    core_rst_n = 1;
    quiet_to = cycle + 12;
    expect_register(1, 'h004, 16'h0001, 16'h0001, "load_error after writes in core reset");
    set_loaded(0);
    set_loaded(1);
    expect_register(1, 'h029, 16'h0001, 16'd0, "tables_loaded refused while load_error is set");
    wait_config_ready("after the long core reset");
    clear_errors();
    expect_register(1, 'h004, 16'h0001, 16'h0000, "load_error cleared");
    reload_table();
    set_loaded(1);
    expect_register(1, 'h029, 16'h0001, 16'd1, "tables_loaded after the reload");
    processed_before = model.res_processed;
    run_traffic(mu_delay_value + 14);
    expect_count("results after the reload", model.res_processed - processed_before, 16 * 4);
  endtask

  task automatic test_traffic_writes();
    int hot;
    int processed_before;
    int before_change;
    int after_change;
    logic [127:0] value;
    mu_delay_value = 1 + $urandom_range(17);
    bring_up(1, 1);
    wait_config_ready("before traffic");
    run_traffic(mu_delay_value + 2);

    // one entry looked up in every slot while it is rewritten
    hot = any_entry();
    auto_muons = 0;
    fork
      begin
        for (int k = 0; k < 40; k++) begin
          longint frame = next_frame();
          for (int p = 0; p < 16; p++) begin
            plan_muon(frame, p, 16 * (p % 4) + $urandom_range(15), hot);
          end
          wait_frame_start();
        end
      end
      begin
        wait_cycles(300);
        value = random_entry(hot);
        value[37:36] = ~entry_value[hot][37:36];
        // the unused bits flip too, so each data pin carries both values
        value[127:80] = ~entry_value[0][127:80];
        table_high_data(value[127:80]);
        table_entry(hot, value);
        // and both ways into the other charge's macro, in an entry that no
        // muon looks up
        value = random_entry(hot ^ 256);
        value[127:80] = ~entry_value[0][127:80];
        table_entry(hot ^ 256, value);
        table_high_data(entry_value[0][127:80]);
        value[127:80] = entry_value[0][127:80];
        table_entry(hot ^ 256, value);
        table_settle();
      end
    join

    // thresholds change in traffic and apply from a frame boundary
    run_traffic(4);
    for (int node = 2; node < NODES; node++) begin
      ring_write(node, 'h030, 16'h0040 + 16'($urandom_range(255)));
      ring_write(node, 'h032, 16'($urandom_range(3)));
    end
    processed_before = model.res_processed;
    run_traffic(36);
    ring_write(3, 'h031, 16'h0001);
    ring_write(4, 'h032, 16'h0007);
    run_traffic(36);
    wait_cycles(100);
    expect_count("results with the new values", model.res_processed - processed_before, 16 * 50);

    // Thresholds swing between their extremes at changing ring phases. Every
    // muon's isolation and MIP bits then depend on the setting, and the lanes
    // of the crossing before each change are still running when it applies.
    before_change = model.res_before_change;
    after_change = model.res_after_change;
    for (int k = 0; k < 12; k++) begin
      int node = 2 + k % 4;
      bit wide = (k / 4) % 2 == 0;
      ring_write(node, 'h030, wide ? 16'hffff : 16'h0000);
      ring_write(node, 'h031, wide ? 16'h00ff : 16'h0000);
      ring_write(node, 'h032, wide ? 16'd0 : 16'd7);
      ring_flush();
      repeat (2 + $urandom_range(9)) @(posedge ring_clk);
    end
    run_traffic(4);
    wait_cycles(100);
    expect_count("results of lanes running when a new setting applied", model.res_before_change - before_change, 40);
    expect_count("results of the first crossing on a new setting", model.res_after_change - after_change, 40);
  endtask

  // the core edge that captures a transfer started at a ring edge: the third one after it
  function automatic longint capture_edge(input longint start_edge);
    return (ring_rise_ps(start_edge) - core_high_ps()) / core_period_ps() + 4;
  endfunction

  function automatic int phase_at(input longint edge_number);
    longint ahead = longint'(model.phase) + edge_number - model.cycle;
    return int'((ahead % FRAME_CYCLES + FRAME_CYCLES) % FRAME_CYCLES);
  endfunction

  // no marker within five edges of the fall, nor at the rise's last uncertain edges
  function automatic bit markers_clear(input longint fall, input int length);
    for (int x = 1; x <= 5; x++) begin
      if (phase_at(fall + x) == 0) begin
        return 0;
      end
    end
    for (int x = 4; x <= 5; x++) begin
      if (phase_at(fall + length + x) == 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // the first edge at which the core side can load a table write captured at
  // an edge into the SRAM registers: a lookup takes the cycle of a muon
  // sampled three edges before
  function automatic longint table_load_edge(input longint capture);
    longint x = capture + 2;
    while (model.muon_sampled(x - 3)) begin
      x++;
    end
    return x;
  endfunction

  // a table write under lookup traffic, and a core reset that acts a number
  // of edges after the core side has captured it
  task automatic table_write_reset(input int hot, input int offset, input int length, inout int in_window);
    logic [127:0] value;
    logic [15:0]  data;
    longint       start;
    longint       capture;
    longint       fall;
    longint       load;
    realtime      rise_ns;
    int           tries = 0;
    int           tag = -1;
    int           processed_before;
    bit           captured = 0;

    value = random_entry(hot);
    value[37:36] = ~entry_value[hot][37:36];
    value[127:80] = table_high;
    for (int i = 0; i < 5; i++) begin
      ring_write(1, 'h020 + i, value[16 * i +: 16]);
    end
    ring_flush();

    // a reset that acts after the capture needs one at frame phase 1 to 5,
    // where the lookups of a full crossing hold the SRAM write back
    start = model.link_start_edge;
    do begin
      start += 6;
      capture = capture_edge(start);
      fall = capture + offset - 2;
      tries++;
    end while (tries < 40 && (start - 8 <= ring_edge || !markers_clear(fall, length) ||
                              (offset > 0 && (phase_at(capture) < 1 || phase_at(capture) > 5))));
    if (tries >= 40) begin
      fail($sformatf("no transfer found for a table write and a core reset %0d edges after its capture", offset));
      return;
    end

    // the data word reaches the top five ring edges before the transfer starts
    while (ring_edge < start - 8) begin
      @(negedge ring_clk);
    end
    ring_write(1, 'h028, 16'(hot));
    entry_value[hot] = value;
    while (cycle < fall - 1) begin
      @(negedge core_clk);
    end
    if (last_header_edge != start - 7 || cycle != fall - 1) begin
      fail($sformatf("table write header at ring edge %0d and core reset at edge %0d, not %0d and %0d",
                     last_header_edge, cycle + 1, start - 7, fall));
    end

    quiet_from = fall + 1;
    quiet_to = fall + length + 12;
    core_rst_n = 0;
    repeat (length) begin
      @(negedge core_clk);
      // with a long reset, the pending bit is read while the core side is held
      if (length > 200 && tag < 0 && ring_edge >= start + 6) begin
        tag = ring_read_start(1, 'h002);
      end
    end
    core_rst_n = 1;
    rise_ns = $realtime;

    for (int i = model.captures.size() - 1; i >= 0 && model.captures[i].cycle >= capture; i--) begin
      captured |= (model.captures[i].cycle == capture);
    end
    load = table_load_edge(capture);
    if (fall + 2 <= capture) begin
      $display("table write: core reset acts from edge %0d, before the capture at edge %0d", fall + 2, capture);
    end else if (!captured) begin
      fail($sformatf("the table write was not captured at edge %0d", capture));
    end else if (fall + 2 <= load) begin
      in_window++;
      $display("table write: core reset acts from edge %0d, after the capture at edge %0d and before the SRAM load at edge %0d",
               fall + 2, capture, load);
    end else begin
      $display("table write: core reset acts from edge %0d, after the SRAM load at edge %0d", fall + 2, load);
    end

    if (tag >= 0) begin
      ring_read_wait(tag, data);
      if (real'(ring_rise_ps(ring_sent_edge[tag] + 2)) / 1000.0 > rise_ns) begin
        fail("the pending bit was read after the core reset");
      end else if (data[4] !== 1'b1) begin
        fail("table write not pending while the core side is held in reset");
      end
    end

    wait_config_ready("after a core reset in a table write");
    table_settle();
    expect_register(1, 'h004, 16'h0001, 16'h0000, "load_error after a core reset in a table write");
    set_loaded(1);
    expect_register(1, 'h029, 16'h0001, 16'h0001, "tables_loaded after a core reset in a table write");

    // every slot of a crossing at least 100 cycles after the settling read looks the entry up
    processed_before = model.res_processed;
    for (int p = 0; p < 16; p++) begin
      plan_muon(next_frame() + 3, p, 16 * (p % 4) + $urandom_range(15), hot);
    end
    run_traffic(6);
    expect_count("results after a core reset in a table write", model.res_processed - processed_before, 16 * 3);
  endtask

  task automatic test_table_reset();
    int hot;
    int in_window = 0;
    int offsets[6] = '{0, 1, 5, 10, 15, 24};
    mu_delay_value = 1 + $urandom_range(3);
    bring_up(1, 1);
    wait_config_ready("before traffic");
    run_traffic(mu_delay_value + 2);
    hot = any_entry();
    foreach (offsets[i]) begin
      table_write_reset(hot, offsets[i], 16, in_window);
    end

    // A long reset late in the window. At 1.443 GHz the ring side cannot see
    // the acknowledge before the SRAM write is due, so the core side takes
    // the same transfer again after a short reset. A slower core clock lets
    // the ring side count the write as delivered while it is still waiting.
    table_write_reset(hot, 14, 400, in_window);
    expect_count("core resets between a table write's capture and its SRAM load", in_window, 4);
  endtask

  // register map corners: ignored values, masked bits, unmapped addresses, node 7 reads
  task automatic register_map();
    ring_write(0, 'h010, 16'd0);
    ring_write(0, 'h010, 16'd19);
    expect_register(0, 'h010, 16'hffff, 16'(mu_delay_value), "mu_delay keeps its value for 0 and 19");
    ring_write(0, 'h000, 16'h0005);
    expect_register(0, 'h000, 16'hffff, 16'h0000, "NODE_ID is read-only");
    expect_register(0, 'h001, 16'hffff, 16'h0000, "COMMAND reads 0");
    expect_register(2, 'h123, 16'hffff, 16'h0000, "unmapped address");
    ring_write(3, 'h031, 16'hff00);
    expect_register(3, 'h031, 16'hffff, 16'h0000, "ISO_THRESHOLD_HI keeps bits 7:0");
    ring_write(5, 'h032, 16'hfff8);
    expect_register(5, 'h032, 16'hffff, 16'h0000, "MIP_MIN_LAYERS keeps bits 2:0");
    ring_write(7, 'h032, 16'h0004);
    ring_write(7, 'h031, 16'h0000);
    for (int node = 2; node < NODES; node++) begin
      expect_register(node, 'h032, 16'hffff, 16'h0004, "broadcast write");
    end
    void'(ring_read_start(7, 'h000));
    void'(ring_read_start(6, 'h002));
    ring_sync();
  endtask

  task automatic test_no_data();
    int no_data_before;
    mu_delay_value = 1 + $urandom_range(5);
    bring_up(1, 0);
    wait_config_ready("before traffic");

    // tables not loaded yet
    no_data_before = model.res_no_data;
    run_traffic(mu_delay_value + 6);
    expect_count("no-data before the table load", model.res_no_data - no_data_before, 16 * 4);
    register_map();
    set_loaded(1);
    run_traffic(mu_delay_value + 14);

    // muons outside phases 0 to 15
    auto_muons = 0;
    expect_errors(2'b00, "before late muons");
    for (int k = 0; k < 4; k++) begin
      longint frame = next_frame();
      for (int p = 16; p < 36; p += 1 + $urandom_range(3)) begin
        plan_muon(frame, p, $urandom_range(63), any_entry());
      end
      plan_muon(frame, $urandom_range(15), $urandom_range(63), any_entry());
      wait_frame_start();
    end
    run_traffic(2);
    expect_errors(2'b10, "muon_error after late muons");
    clear_errors();
    expect_errors(2'b00, "muon_error cleared");

    // after core reset, no data until a crossing is stored again
    no_data_before = model.res_no_data;
    core_reset_mid_traffic(16, 1);
    wait_config_ready("after core reset");
    run_traffic(mu_delay_value + 14);
    expect_count("no-data after core reset", model.res_no_data - no_data_before, 4);
  endtask

  // muons and results at the pins, by core edge
  localparam int PIN_HISTORY = 4096;

  bit muon_at [PIN_HISTORY];
  bit result_at [PIN_HISTORY];

  always @(posedge core_clk) begin
    muon_at[(cycle + 1) % PIN_HISTORY] <= (mu_valid === 1'b1);
    result_at[(cycle + 1) % PIN_HISTORY] <= (res_valid === 1'b1);
  end

  // every muon sampled in the next frames gets a result LATENCY edges later
  task automatic expect_every_result(input int frames, input string what);
    longint first = cycle + 1;
    int muons = 0;
    int missing = 0;
    int extra = 0;
    repeat (frames * FRAME_CYCLES + LATENCY + 1) @(negedge core_clk);
    for (longint n = first; n < first + frames * FRAME_CYCLES; n++) begin
      bit muon = muon_at[n % PIN_HISTORY];
      bit result = result_at[(n + LATENCY) % PIN_HISTORY];
      muons += int'(muon);
      missing += int'(muon && !result);
      extra += int'(result && !muon);
    end
    if (missing > 0 || extra > 0) begin
      fail($sformatf("%s: %0d of %0d muons without a result, %0d results without a muon", what, missing, muons, extra));
    end
  endtask

  // BIST status and fail bits after a second start
  task automatic bist_status_reads(input longint start_cycle, input int tag, input int node, input int addr, input logic [15:0] data);
    localparam int RUN_CYCLES = 2571;
    longint sent = ring_sent_cycle[tag] - start_cycle;
    if (addr == 'h002 && data[0] && sent < RUN_CYCLES) begin
      fail($sformatf("node %0d STATUS 0x%04h read %0d cycles after bist_start, before its run can have ended", node, data, sent));
    end
    if (addr == 'h003 && data !== 16'h0000) begin
      fail($sformatf("node %0d BIST_FAIL 0x%04h read %0d cycles after bist_start, before the run has set a bit", node, data, sent));
    end
  endtask

  // no muon or marker near the resets of the next run's bring-up
  task automatic settle_traffic();
    auto_muons = 0;
    wait_cycles(2 * FRAME_CYCLES + 3 * LATENCY);
    source_on = 0;
    wait_cycles(2 * FRAME_CYCLES);
    ring_sync();
  endtask

  task automatic test_bist_restart();
    localparam int RUN_CYCLES = 2571;
    longint start_cycle;
    longint done_cycle = -1;
    longint late_bound;
    int tags[$];
    int tag_nodes[$];
    int tag_addrs[$];
    int next_node = 1;
    int processed_before;
    logic [15:0] data;

    mu_delay_value = 1 + $urandom_range(5);
    bring_up(1, 1);
    wait_config_ready("before traffic");
    run_traffic(mu_delay_value + 4);
    late_bound = 3000 + longint'(16.0 * RING_PERIOD_NS / period_ns);

    // first run with a coupling fault in every macro, so that every fail bit is set
    fakeram_256x128_pkg::coupling_fault = 1;
    model.macro_fault = 1;
    ring_write(7, 'h001, 16'h0001);
    ring_flush();
    start_cycle = last_header_cycle;
    data = 16'h0000;
    while (!(data[0] && !data[1])) begin
      ring_read(0, 'h002, data);
      if (cycle - start_cycle > 20000) begin
        fail("first BIST run did not report done within 20,000 cycles");
        return;
      end
    end
    fakeram_256x128_pkg::coupling_fault = 0;
    model.macro_fault = 0;
    for (int node = 1; node < NODES; node++) begin
      ring_read(node, 'h003, data);
      if (data == 16'h0000) begin
        fail($sformatf("node %0d BIST_FAIL 0 after the faulty run", node));
      end
    end

    // second start, then status and fail bits in the ring cycles right after it
    ring_write(7, 'h001, 16'h0001);
    tags.push_back(ring_read_start(0, 'h002));
    tag_nodes.push_back(0);
    tag_addrs.push_back('h002);
    for (int node = 1; node < NODES; node++) begin
      tags.push_back(ring_read_start(node, 'h003));
      tag_nodes.push_back(node);
      tag_addrs.push_back('h003);
    end
    for (int node = 1; node < NODES; node++) begin
      tags.push_back(ring_read_start(node, 'h002));
      tag_nodes.push_back(node);
      tag_addrs.push_back('h002);
    end
    while (!ring_sent_cycle.exists(tags[0])) begin
      @(negedge ring_clk);
    end
    start_cycle = last_header_cycle;
    $display("bist_start at core edge %0d, STATUS of node 0 read from core edge %0d", start_cycle, ring_sent_cycle[tags[0]]);

    // node 0 STATUS every second read, the other nodes in turn between, until done and idle
    while (done_cycle < 0) begin
      while (tags.size() > 0 && ring_result.exists(tags[0])) begin
        data = ring_result[tags[0]][15:0];
        if (!ring_result[tags[0]][16]) begin
          fail($sformatf("read of node %0d register 0x%03h got no answer", tag_nodes[0], tag_addrs[0]));
        end
        bist_status_reads(start_cycle, tags[0], tag_nodes[0], tag_addrs[0], data);
        if (tag_nodes[0] == 0 && data[0] && !data[1]) begin
          done_cycle = ring_sent_cycle[tags[0]];
        end
        void'(tags.pop_front());
        void'(tag_nodes.pop_front());
        void'(tag_addrs.pop_front());
      end
      if (cycle - start_cycle > late_bound + 1000) begin
        fail($sformatf("BIST done not read %0d cycles after the second start", cycle - start_cycle));
        done_cycle = cycle;
      end
      if (ring_tx.size() == 0 && done_cycle < 0) begin
        tags.push_back(ring_read_start(0, 'h002));
        tag_nodes.push_back(0);
        tag_addrs.push_back('h002);
        tags.push_back(ring_read_start(next_node, (cycle % 2 == 0) ? 'h002 : 'h003));
        tag_nodes.push_back(next_node);
        tag_addrs.push_back((cycle % 2 == 0) ? 'h002 : 'h003);
        next_node = (next_node == NODES - 1) ? 1 : next_node + 1;
      end
      @(negedge ring_clk);
    end
    while (tags.size() > 0) begin
      ring_read_wait(tags[0], data);
      bist_status_reads(start_cycle, tags[0], tag_nodes[0], tag_addrs[0], data);
      void'(tags.pop_front());
      void'(tag_nodes.pop_front());
      void'(tag_addrs.pop_front());
    end
    $display("bist_restart: done and idle read %0d cycles after the second start", done_cycle - start_cycle);
    if (done_cycle - start_cycle > late_bound) begin
      fail($sformatf("BIST done read %0d cycles after the second start, later than %0d", done_cycle - start_cycle, late_bound));
    end
    for (int node = 0; node < NODES; node++) begin
      expect_register(node, 'h002, 16'h0003, 16'h0001, "done and idle after the second run");
      expect_register(node, 'h003, 16'hffff, 16'h0000, "no fail bit after the second run");
    end
    ring_sync();

    reload_table();
    set_loaded(1);
    processed_before = model.res_processed;
    run_traffic(mu_delay_value + 12);
    expect_count("results after the reload", model.res_processed - processed_before, 16 * 4);
  endtask

  // A ring reset a few ring cycles after a broadcast start can clear the
  // start in the nodes whose transfer has not yet carried it. The offset of
  // the start from the transfer and of the reset from the start are both set.
  task automatic bist_ring_reset_trial(input int lead, input int offset);
    localparam int RUN_CYCLES = 2571;
    longint header_edge;
    longint start_cycle;
    longint transfer;
    int processed_before;

    // the header enters lead ring edges before a transfer starts
    ring_flush();
    transfer = model.link_start_edge;
    while (transfer - lead <= ring_edge + 2) begin
      transfer += 6;
    end
    header_edge = transfer - lead;
    while (ring_edge < header_edge - 1) begin
      @(negedge ring_clk);
    end
    ring_write(7, 'h001, 16'h0001);
    @(posedge ring_clk);
    #2;
    if (last_header_edge != header_edge) begin
      fail($sformatf("bist_start header at ring edge %0d, not %0d", last_header_edge, header_edge));
    end
    start_cycle = last_header_cycle;
    while (ring_edge < header_edge + offset) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    $display("bist_start at core edge %0d, %0d ring edges before a transfer; ring reset %0d ring cycles after it",
             start_cycle, lead, offset);
    ring_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_rise_edge = ring_edge;
    table_high = '0;

    // every run can have ended; then the replay, the tables and tables_loaded
    while (cycle < start_cycle + RUN_CYCLES + 600) begin
      @(negedge core_clk);
    end
    wait_config_ready("after a ring reset in a BIST start");
    expect_register(0, 'h002, 16'h0002, 16'h0000, "no partition busy after a ring reset in a BIST start");
    configure();
    reload_table();
    set_loaded(1);
    expect_register(1, 'h029, 16'h0001, 16'd1, "tables_loaded after a ring reset in a BIST start");
    ring_sync();
    processed_before = model.res_processed;
    expect_every_result(30, $sformatf("results in 30 crossings after a ring reset %0d ring cycles after bist_start", offset));
    expect_count($sformatf("processed results in 30 crossings after a ring reset %0d ring cycles after bist_start", offset),
                 model.res_processed - processed_before, 16 * 8);
  endtask

  // Offsets in ring cycles, of the start header before a transfer and of the
  // reset after the header. All but the last clear a start still held in some
  // node while the top has taken it; in the last every partition has started.
  task automatic test_bist_ring_reset();
    int leads[5] = '{4, 5, 6, 8, 9};
    int offsets[5] = '{3, 5, 7, 10, 12};
    mu_delay_value = 1 + $urandom_range(3);
    bring_up(1, 1);
    wait_config_ready("before traffic");
    run_traffic(mu_delay_value + 4);
    foreach (leads[i]) begin
      bist_ring_reset_trial(leads[i], offsets[i]);
    end
  endtask

  // the frame and slot of the source that a core edge samples, read between a
  // rising edge and the next falling one
  function automatic longint source_frame_at(input longint edge_number, output int slot);
    longint total = longint'(src_phase) + edge_number - (cycle + 1);
    slot = int'(total % FRAME_CYCLES);
    return src_frame + total / FRAME_CYCLES;
  endfunction

  // BIST started at each sector node in turn, in full traffic. The start of
  // sector 0 is placed so that four of its results leave the sector around
  // the edge of its start strobe, a cycle later in each round. Rounds 2 and 3
  // lose a result in the cycle that the strobe's busy reaches the top.
  task automatic test_bist_node_start();
    localparam int RUN_CYCLES = 2571;
    longint start_cycle;
    longint transfer;
    longint capture;
    longint first_muon;
    longint frame;
    int slot;
    int tries;
    int processed_before;
    mu_delay_value = 1 + $urandom_range(3);
    bring_up(1, 1);
    wait_config_ready("before traffic");
    run_traffic(mu_delay_value + 4);
    for (int round = 0; round < 4; round++) begin
      ring_flush();
      @(posedge core_clk);
      #0.1;
      transfer = model.link_start_edge;
      tries = 0;
      do begin
        transfer += 6;
        capture = capture_edge(transfer);
        first_muon = capture - 48 + round;
        frame = source_frame_at(first_muon, slot);
        tries++;
      end while (tries < 40 && (transfer - 9 <= ring_edge || slot > 12 || frame < src_frame + 2));
      if (tries >= 40) begin
        fail("no transfer found for a sector 0 start");
        return;
      end
      if (phase_at(first_muon) != slot) begin
        fail($sformatf("source slot %0d and frame phase %0d differ at edge %0d", slot, phase_at(first_muon), first_muon));
      end

      // four muons of sector 0 at consecutive slots, the other twelve in sectors 1 to 3
      begin
        int other = 0;
        for (int p = 0; p < 16; p++) begin
          if (p >= slot && p < slot + 4) begin
            plan_muon(frame, p, $urandom_range(15), any_entry());
          end else begin
            plan_muon(frame, p, 16 * (1 + other % 3) + $urandom_range(15), any_entry());
            other++;
          end
        end
      end

      // the data word reaches node 2 two ring edges before the transfer starts
      while (ring_edge < transfer - 8) begin
        @(negedge ring_clk);
      end
      for (int node = 2; node < NODES; node++) begin
        ring_write(node, 'h001, 16'h0001);
        ring_flush();
        if (node == 2) begin
          start_cycle = last_header_cycle;
          if (last_header_edge != transfer - 7) begin
            fail($sformatf("sector 0 start header at ring edge %0d, not %0d", last_header_edge, transfer - 7));
          end
        end
        repeat (1 + $urandom_range(4)) @(posedge ring_clk);
      end
      $display("round %0d: sector 0 start captured at core edge %0d, sector 0 muons from edge %0d", round, capture, first_muon);

      while (cycle < start_cycle + RUN_CYCLES + 300) begin
        @(negedge core_clk);
      end
      wait_status(0, 1, 2, NODES - 1, 40, "sector runs done");
      wait_status(1, 0, 2, NODES - 1, 40, "sector runs idle");
      expect_register(1, 'h029, 16'h0001, 16'd1, "tables_loaded kept over a sector BIST");
      processed_before = model.res_processed;
      run_traffic(mu_delay_value + 6);
      expect_count($sformatf("results after sector BIST round %0d", round), model.res_processed - processed_before, 16);
    end
  endtask

  // design assertions wait for the first reset, because flops start random in netlist runs
  initial begin
    $assertoff(0, dut);
    wait (core_rst_n && ring_rst_n);
    repeat (8) @(posedge ring_clk);
    $asserton(0, dut);
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: %s still running at %0.0f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    seed = 0;
    foreach (test_name[i]) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "lanes": test_lanes();
      "edges": test_edges();
      "markers": test_markers();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "traffic_writes": test_traffic_writes();
      "table_reset": test_table_reset();
      "no_data": test_no_data();
      "bist_restart": test_bist_restart();
      "bist_ring_reset": test_bist_ring_reset();
      "bist_node_start": test_bist_node_start();
      "bist_starts": begin
        test_bist_restart();
        settle_traffic();
        test_bist_ring_reset();
        settle_traffic();
        test_bist_node_start();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    auto_muons = 0;
    wait_cycles(3 * LATENCY);
    ring_sync();

    $display("results checked %0d, processed %0d, not-processed %0d (by rank %0d), no-data %0d, dropped %0d, overlap %0d, isolated %0d, mip %0d",
             model.res_checked, model.res_processed, model.res_not_processed, model.res_rank_np, model.res_no_data,
             model.res_dropped, model.res_overlap, model.res_isolated, model.res_mip);
    $display("ring words checked %0d, frame errors %0d, muon errors %0d", model.ring_checked, model.frame_errors_seen, model.muon_errors_seen);
    $display("sector setting changes: %0d results of the crossing before one, %0d of the crossing after one",
             model.res_before_change, model.res_after_change);
    $display("mismatches: results %0d, ring %0d, model gaps %0d, bench %0d",
             model.res_errors, model.ring_errors, model.model_gaps, failures);
    if (model.res_errors + model.ring_errors + model.model_gaps + failures == 0 && model.res_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
