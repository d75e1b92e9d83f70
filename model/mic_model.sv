`timescale 1ns/1ps

module mic_model
  import mic_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [1535:0] cal_data,
  input  logic          cal_valid,
  input  logic          cal_frame,
  input  logic          mu_valid,
  input  logic [63:0]   mu_data,
  input  logic          res_valid,
  input  logic [63:0]   res_data,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  input  logic          ring_out_valid,
  input  logic [15:0]   ring_out_data,

  output logic          pred_res_valid,
  output logic [63:0]   pred_res_data,
  output logic          pred_ring_valid,
  output logic [15:0]   pred_ring_data
);

  // mu_delay, tables_loaded and table entries are taken to be in use at the
  // core within 40 ring cycles of their ring write, which covers two
  // handshakes, the ring and a frame with margin, and until then a result may
  // show either value. sector settings are followed exactly instead.
  localparam real CFG_BOUND_NS = 800.0;

  // a sector applies a captured setting at the edge after its port register
  // takes the frame marker, which is two edges after the pin register
  localparam int SECTOR_FRAME_EDGES = 2;

  // reset reaches the flops 1 to 6 edges after the pin falls, because the
  // synchronizer may clear asynchronously, and leaves them 4 to 6 edges after
  // the pin rises
  localparam int ASSERT_EARLY = 1;
  localparam int ASSERT_LATE = 6;
  localparam int RELEASE_EARLY = 4;
  localparam int RELEASE_LATE = 6;
  localparam int BIST_MIN_CYCLES = 2560;
  localparam int BIST_RUN_CYCLES = 2571;
  localparam int BIST_SLACK_CYCLES = 60;
  localparam longint BIST_END_CYCLES = 3000;
  localparam int SETTLE_CYCLES = 100;
  localparam int FRAMES = 64;
  localparam int MUONS = 128;
  localparam int PIPE = 16;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam int NO = 0;
  localparam int FREE = 1;
  localparam int YES = 2;

  typedef struct {
    logic [127:0] value;
    bit           known;
    longint       t;
    longint       settled;
    bit           optional;
    longint       ring_edge;
  } version_t;

  typedef struct {
    bit          valid;
    longint      n;
    longint      frame;
    int          slot;
    logic [14:0] data;
    bit          ignored;
    bit          unaligned;
    int          reset_drop;
  } muon_t;

  typedef struct {
    longint lo;
    longint hi;
    longint inside_lo;
    longint inside_hi;
  } clear_t;

  typedef struct {
    longint fall;
    longint rise;
    longint release_t;
  } reset_t;

  // a broadcast or top start opens the top's window at the command; a start
  // at one partition's node alone blocks the top only while that partition
  // runs, from the capture of its transfer
  typedef struct {
    longint command;
    longint done_seen;
    bit     faulty;
    int     node;
    longint sure_from;
    longint sure_to;
  } bist_t;

  typedef struct {
    longint command;
    longint pending_seen;
    longint marker;
  } realign_t;

  typedef struct {
    bit          valid;
    logic [15:0] data;
    bit          known;
    bit          is_read;
    int          node;
    int          addr;
    longint      entered;
  } ring_word_t;

  typedef struct {
    int pc[6];
    int ec[6];
  } centres_t;

  typedef struct {
    longint cycle;
    int     sector[4];
  } capture_t;

  // counters read by the testbench
  int     res_checked = 0;
  int     res_errors = 0;
  int     res_dropped = 0;
  int     res_processed = 0;
  int     res_not_processed = 0;
  int     res_rank_np = 0;
  int     res_no_data = 0;
  int     res_overlap = 0;
  int     res_band_pass = 0;
  int     res_isolated = 0;
  int     res_mip = 0;
  int     ring_checked = 0;
  int     ring_errors = 0;
  int     model_gaps = 0;
  int     worst_latency = 0;
  int     frame_errors_seen = 0;
  int     muon_errors_seen = 0;
  int     realigns_seen = 0;
  int     res_before_change = 0;
  int     res_after_change = 0;
  longint cycle = 0;
  real    core_period = 0.693;

  int messages = 0;

  // frame store
  bit           aligned = 0;
  int           phase = 0;
  longint       frame_index = -1;
  longint       fr_index [FRAMES];
  bit           fr_ok [FRAMES];
  bit           fr_fuzzy [FRAMES];
  longint       fr_end [FRAMES];
  longint       fr_start [FRAMES];
  int           fr_muons [FRAMES];
  longint       fr_muon_n [FRAMES][16];
  logic [15:0]  image [FRAMES][6][8][64];
  muon_t        muon [MUONS];

  // core reset tracking
  logic [7:0]   core_pin_low = '0;
  reset_t       core_resets[$];
  reset_t       ring_resets[$];
  bist_t        bists[$];
  realign_t     realigns[$];
  clear_t       clears[$];

  // set by the bench while macros carry a coupling fault: every macro, or those whose fail
  // bits +mbist_expect_fail gives (NODE:MASK[,NODE:MASK...])
  bit           macro_fault = 0;
  logic [15:0]  fault_bits [6] = '{16'h0000, 16'h0003, 16'h0fff, 16'h0fff, 16'h0fff, 16'h0fff};

  initial begin
    string listed;
    string item;
    int from = 0;
    if ($value$plusargs("mbist_expect_fail=%s", listed)) begin
      fault_bits = '{default: 16'h0000};
      for (int i = 0; i <= listed.len(); i++) begin
        if (i == listed.len() || listed[i] == ",") begin
          item = listed.substr(from, i - 1);
          if (item.len() >= 3 && item[1] == ":" && item[0] >= "0" && item[0] <= "5") begin
            fault_bits[item[0] - "0"] = 16'(item.substr(2, item.len() - 1).atohex());
          end
          from = i + 1;
        end
      end
    end
  end

  // ring side registers and version histories
  version_t     mu_delay_hist[$];
  version_t     loaded_hist[$];
  version_t     sector_hist[4][$];
  version_t     table_hist[512][$];
  int           mu_delay_floor = 0;
  int           loaded_floor = 0;
  int           table_floor[512];

  logic [4:0]   reg_mu_delay;
  logic [15:0]  reg_table_data [8];
  bit           reg_loaded;
  bit           reg_loaded_known;
  int           load_error;
  int           write_pending;
  longint       write_pending_t;
  int           write_pending_index = 0;
  logic [15:0]  reg_iso_lo [4];
  logic [7:0]   reg_iso_hi [4];
  logic [2:0]   reg_mip [4];

  // sticky top errors: event times and unknown spans
  longint       error_event[2][$];
  longint       error_unknown[2][$];
  longint       error_clear[2];

  // status reads seen: the cycle a read left the ring, and when it entered
  longint       ready_seen [6];
  longint       ready_entered [6];

  logic [7:0]   ring_pin_low = '0;
  longint       ring_cycle = 0;
  bit           ring_in_reset = 0;
  bit           word_is_data = 0;
  logic [15:0]  header = '0;
  ring_word_t   ring_pipe [PIPE];
  longint       ring_dont_care_until = 0;
  bit           ring_pin_was_low = 0;
  longint       ring_fall_cycle = 0;
  real          ring_period = 20.0;
  realtime      ring_last_edge = 0;

  realtime      core_last_edge = 0;
  bit           core_clear_open = 0;
  int           core_clear_index = 0;

  // configuration transfer, followed edge by edge. every node's transfer
  // runs in step, from the same resets and clocks.
  bit           link_request = 0;
  bit           link_done = 0;
  bit           link_ack_meta = 0;
  bit           link_ack_ring = 0;
  bit           link_request_meta = 0;
  bit           link_request_core = 0;
  bit           link_ack = 0;
  int           link_sent [4];
  longint       link_start_edge = -1;
  capture_t     captures[$];

  // BIST starts of partitions 1 to 5: the ring edge from which a node holds
  // one, its kind (1 broadcast, 2 the node alone), the kind that a transfer
  // carries, and the end of each partition's run
  longint       part_pending [6];
  int           part_kind [6];
  int           link_part [6];
  longint       part_busy_until [6];

  function automatic void note(input string text);
    messages++;
    if (messages <= 40) begin
      $display("MISMATCH %s", text);
    end
  endfunction

  function automatic longint bound_cycles();
    return longint'(CFG_BOUND_NS / core_period);
  endfunction

  function automatic longint ring_cycles(input int count);
    return longint'(count * ring_period / core_period) + 3;
  endfunction

  // register defaults
  function automatic logic [127:0] sector_word(input int q);
    return {101'b0, reg_mip[q], reg_iso_hi[q], reg_iso_lo[q]};
  endfunction

  localparam int MU_DELAY = 0;
  localparam int LOADED = 1;
  localparam int SECTOR = 2;
  localparam int TABLE = 3;

  function automatic void push_version(input int kind, input int which, input logic [127:0] value, input bit known);
    version_t v;
    v.value = value;
    v.known = known;
    v.t = cycle;
    v.settled = cycle + bound_cycles();
    v.optional = 0;
    v.ring_edge = ring_cycle;
    case (kind)
      MU_DELAY: mu_delay_hist.push_back(v);
      LOADED: loaded_hist.push_back(v);
      SECTOR: sector_hist[which].push_back(v);
      default: table_hist[which].push_back(v);
    endcase
  endfunction

  function automatic int history_size(input int kind, input int which);
    case (kind)
      MU_DELAY: return mu_delay_hist.size();
      LOADED: return loaded_hist.size();
      SECTOR: return sector_hist[which].size();
      default: return table_hist[which].size();
    endcase
  endfunction

  function automatic version_t version(input int kind, input int which, input int index);
    case (kind)
      MU_DELAY: return mu_delay_hist[index];
      LOADED: return loaded_hist[index];
      SECTOR: return sector_hist[which][index];
      default: return table_hist[which][index];
    endcase
  endfunction

  function automatic void ring_defaults();
    reg_mu_delay = 5'd1;
    for (int i = 0; i < 8; i++) begin
      reg_table_data[i] = '0;
    end
    reg_loaded = 0;
    reg_loaded_known = 1;
    load_error = NO;
    write_pending = NO;
    for (int q = 0; q < 4; q++) begin
      reg_iso_lo[q] = 16'h0400;
      reg_iso_hi[q] = 8'h00;
      reg_mip[q] = 3'd4;
    end
  endfunction

  initial begin
    ring_defaults();
    push_version(MU_DELAY, 0, 128'd1, 1);
    push_version(LOADED, 0, 128'd0, 1);
    for (int q = 0; q < 4; q++) begin
      link_sent[q] = 0;
      push_version(SECTOR, q, sector_word(q), 1);
    end
    for (int p = 0; p < 6; p++) begin
      part_pending[p] = 0;
      part_kind[p] = 0;
      link_part[p] = 0;
      part_busy_until[p] = 0;
    end
    for (int e = 0; e < 512; e++) begin
      table_floor[e] = 0;
      push_version(TABLE, e, '0, 0);
    end
    for (int f = 0; f < FRAMES; f++) begin
      fr_index[f] = -1;
      fr_ok[f] = 0;
      fr_fuzzy[f] = 0;
      fr_muons[f] = 0;
    end
    for (int i = 0; i < MUONS; i++) begin
      muon[i].valid = 0;
    end
    for (int i = 0; i < PIPE; i++) begin
      ring_pipe[i].valid = 0;
      ring_pipe[i].known = 0;
      ring_pipe[i].is_read = 0;
    end
    for (int k = 0; k < 6; k++) begin
      ready_seen[k] = -1;
      ready_entered[k] = -1;
    end
    error_clear[0] = 0;
    error_clear[1] = 0;
    pred_res_valid = 0;
    pred_res_data = '0;
    pred_ring_valid = 0;
    pred_ring_data = '0;
  end

  // calorimeter beats

  function automatic void store_beat(input int slot, input int beat, input logic [1535:0] beat_data);
    for (int q = 0; q < 4; q++) begin
      for (int w = 0; w < 3; w++) begin
        logic [127:0] word;
        int bank;
        int pair;
        word = beat_data[384 * q + 128 * w +: 128];
        if (beat < 24) begin
          pair = (w == 0) ? beat / 12 : (w == 1) ? 6 + beat / 12 : 2 + beat / 12;
          bank = (w == 0) ? beat % 12 : (w == 1) ? (beat + 6) % 12 : (beat + 3) % 12;
        end else begin
          pair = 4 + (beat - 24) / 4;
          bank = (beat + 1 + 4 * w) % 12;
        end
        for (int c = 0; c < 2; c++) begin
          for (int r = 0; r < 4; r++) begin
            image[slot][bank / 2][2 * r + bank % 2][16 * q + 2 * pair + c] = word[16 * (4 * c + r) +: 16];
          end
        end
      end
    end
  endfunction

  function automatic int frame_slot(input longint index);
    return int'(index % FRAMES);
  endfunction

  function automatic void start_frame();
    int s;
    frame_index++;
    s = frame_slot(frame_index);
    fr_index[s] = frame_index;
    fr_start[s] = cycle;
    fr_ok[s] = 1;
    fr_fuzzy[s] = 0;
    fr_end[s] = NEVER;
    fr_muons[s] = 0;
  endfunction

  function automatic void end_frame();
    int s;
    if (frame_index >= 0) begin
      s = frame_slot(frame_index);
      if (fr_end[s] == NEVER) begin
        fr_end[s] = cycle;
      end
    end
  endfunction

  function automatic void error_seen(input int kind, input bit unknown);
    if (unknown) begin
      error_unknown[kind].push_back(cycle);
    end else begin
      error_event[kind].push_back(cycle);
      if (kind == 0) begin
        frame_errors_seen++;
      end else begin
        muon_errors_seen++;
      end
    end
  endfunction

  function automatic void frame_fault();
    if (frame_index >= 0) begin
      fr_ok[frame_slot(frame_index)] = 0;
    end
    error_seen(0, 0);
  endfunction

  // histories and candidates

  // versions that may be in use for a muon sampled at cycle n
  function automatic void candidates(input int kind, input int which, input int floor, input longint n,
                                     output int lo, output int hi);
    int last = history_size(kind, which) - 1;
    hi = 0;
    for (int i = 0; i <= last; i++) begin
      if (version(kind, which, i).t <= n + LATENCY) begin
        hi = i;
      end
    end
    // a version stays possible until some later one has surely arrived
    lo = hi;
    begin
      longint first_settled = NEVER;
      for (int i = last; i >= 0; i--) begin
        if (i <= hi && first_settled > n) begin
          lo = i;
        end
        if (!version(kind, which, i).optional && version(kind, which, i).settled < first_settled) begin
          first_settled = version(kind, which, i).settled;
        end
      end
    end
    if (floor > lo) begin
      lo = (floor > hi) ? hi : floor;
    end
  endfunction

  // the setting of a crossing in a sector: the last transfer captured by the
  // edge at which the sector's port register takes the crossing's marker
  function automatic int sector_version(input int q, input longint frame);
    longint boundary;
    if (frame < 0) begin
      return 0;
    end
    boundary = fr_start[frame_slot(frame)] + SECTOR_FRAME_EDGES;
    for (int i = captures.size() - 1; i >= 0; i--) begin
      if (captures[i].cycle <= boundary) begin
        return captures[i].sector[q];
      end
    end
    return 0;
  endfunction

  // whether the crossing before or after this one runs on another setting
  function automatic bit setting_changes(input int q, input longint frame, input longint other);
    int slot = frame_slot(other);
    if (other < 0 || fr_index[slot] != other) begin
      return 0;
    end
    return sector_hist[q][sector_version(q, other)].value != sector_hist[q][sector_version(q, frame)].value;
  endfunction

  // result arithmetic

  function automatic int bend_of(input logic [127:0] entry, input int layer);
    int bend = int'($signed(entry[6 * layer +: 3]));
    if (bend < -2) begin
      bend = -2;
    end
    if (bend > 2) begin
      bend = 2;
    end
    return bend;
  endfunction

  function automatic centres_t centres(input logic [127:0] entry, input logic [14:0] data);
    centres_t c;
    for (int layer = 0; layer < 6; layer++) begin
      c.pc[layer] = (int'(data[5:0]) + bend_of(entry, layer) + 64) % 64;
      c.ec[layer] = int'(data[8:6]) + int'($signed(entry[6 * layer + 3 +: 3]));
    end
    return c;
  endfunction

  function automatic bit centres_overlap(input centres_t a, input centres_t b);
    for (int layer = 0; layer < 6; layer++) begin
      int dphi = (a.pc[layer] - b.pc[layer] + 64) % 64;
      int deta = a.ec[layer] - b.ec[layer];
      if (dphi > 32) begin
        dphi = 64 - dphi;
      end
      if (deta <= 4 && deta >= -4 && dphi <= 4) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // bits 55:0 of a processed result
  function automatic logic [55:0] processed(input int slot, input logic [127:0] entry, input logic [14:0] data,
                                           input logic [127:0] config_word);
    centres_t c;
    longint core_total = 0;
    longint ring_total = 0;
    logic [5:0] band = '0;
    int passed = 0;
    int half = int'(entry[37:36]);
    longint low = longint'(entry[53:38]);
    longint high = longint'(entry[69:54]);
    logic [23:0] iso = config_word[23:0];
    logic [2:0] min_layers = config_word[26:24];
    logic [55:0] word;
    if (half == 3) begin
      half = 2;
    end
    c = centres(entry, data);
    for (int layer = 0; layer < 6; layer++) begin
      longint core_sum = 0;
      longint window_sum = 0;
      for (int dr = -2; dr <= 2; dr++) begin
        int row = c.ec[layer] + dr;
        if (row >= 0 && row <= 7) begin
          for (int dc = -2; dc <= 2; dc++) begin
            longint energy = longint'(image[slot][layer][row][(c.pc[layer] + dc + 64) % 64]);
            window_sum += energy;
            if (dr >= -half && dr <= half && dc >= -half && dc <= half) begin
              core_sum += energy;
            end
          end
        end
      end
      core_total += core_sum;
      ring_total += window_sum - core_sum;
      if (core_sum >= low && core_sum <= high) begin
        band[layer] = 1'b1;
        passed++;
      end
    end
    if (core_total > 64'hff_ffff) begin
      core_total = 64'hff_ffff;
    end
    if (ring_total > 64'hff_ffff) begin
      ring_total = 64'hff_ffff;
    end
    word = '0;
    word[23:0] = core_total[23:0];
    word[47:24] = ring_total[23:0];
    word[48] = (passed >= int'(min_layers));
    word[54:49] = band;
    word[55] = (ring_total <= longint'(iso));
    return word;
  endfunction

  // outcome rules for one muon

  function automatic int or3(input int a, input int b);
    if (a == YES || b == YES) begin
      return YES;
    end
    if (a == FREE || b == FREE) begin
      return FREE;
    end
    return NO;
  endfunction

  function automatic int and3(input int a, input int b);
    if (a == NO || b == NO) begin
      return NO;
    end
    if (a == FREE || b == FREE) begin
      return FREE;
    end
    return YES;
  endfunction

  function automatic int drop_state(input muon_t m);
    int state = NO;
    if (m.ignored) begin
      return YES;
    end
    state = m.reset_drop;
    if (m.unaligned) begin
      state = or3(state, FREE);
    end
    foreach (core_resets[i]) begin
      longint fall = core_resets[i].fall;
      longint rise = core_resets[i].rise;
      if (m.n + LATENCY - 1 >= fall + ASSERT_LATE && m.n <= rise + RELEASE_EARLY) begin
        state = YES;
      end else if (m.n + LATENCY - 1 >= fall + ASSERT_EARLY && m.n <= rise + RELEASE_LATE) begin
        state = or3(state, FREE);
      end
    end
    foreach (bists[i]) begin
      longint command = bists[i].command;
      longint done_t = bists[i].done_seen;
      if (m.n >= bists[i].sure_from && m.n <= bists[i].sure_to) begin
        state = YES;
      end else if (m.n + LATENCY >= command && (done_t == NEVER || m.n <= done_t + SETTLE_CYCLES)) begin
        state = or3(state, FREE);
      end
    end
    return state;
  endfunction

  // whether a muon belongs to its crossing: a muon whose result is lost in
  // flight still held its lane and took part in the overlap test
  function automatic int member_state(input muon_t m);
    int state = YES;
    if (m.ignored) begin
      return NO;
    end
    if (m.reset_drop == FREE) begin
      state = FREE;
    end
    foreach (bists[i]) begin
      longint command = bists[i].command;
      longint done_t = bists[i].done_seen;
      if (m.n >= bists[i].sure_from && m.n <= bists[i].sure_to) begin
        return NO;
      end
      if (m.n >= command && (done_t == NEVER || m.n <= done_t + SETTLE_CYCLES)) begin
        state = FREE;
      end
    end
    return state;
  endfunction

  // end of the replay after a reset, from the status reads that saw cfg_ready
  function automatic longint ready_after(input longint release_t);
    longint latest = -1;
    for (int k = 0; k < 6; k++) begin
      if (ready_entered[k] < release_t) begin
        return release_t + bound_cycles();
      end
      if (ready_seen[k] > latest) begin
        latest = ready_seen[k];
      end
    end
    return latest + SETTLE_CYCLES;
  endfunction

  function automatic int rank_np(input muon_t m, output bit definite);
    int slot = frame_slot(m.frame);
    int sure = 0;
    int maybe = 0;
    definite = 0;
    for (int i = 0; i < fr_muons[slot]; i++) begin
      muon_t other = muon[fr_muon_n[slot][i] % MUONS];
      if (other.n < m.n && other.data[5:4] == m.data[5:4]) begin
        int member = member_state(other);
        if (member == YES) begin
          sure++;
        end
        if (member != NO) begin
          maybe++;
        end
      end
    end
    if (sure >= LANES) begin
      definite = 1;
      return YES;
    end
    if (maybe >= LANES) begin
      return FREE;
    end
    return NO;
  endfunction

  function automatic int np_state(input muon_t m, output bit by_rank);
    int state = rank_np(m, by_rank);
    longint life_lo = m.n;
    longint life_hi = m.n + LATENCY;
    foreach (core_resets[i]) begin
      longint window_end = (core_resets[i].release_t == NEVER) ? NEVER : ready_after(core_resets[i].release_t);
      if (life_hi >= core_resets[i].fall && life_lo <= window_end) begin
        state = or3(state, FREE);
      end
    end
    foreach (ring_resets[i]) begin
      longint fall = ring_resets[i].fall;
      longint rise = ring_resets[i].rise;
      longint window_end = (ring_resets[i].release_t == NEVER) ? NEVER : ready_after(ring_resets[i].release_t);
      if (rise != NEVER && life_lo >= fall + ring_cycles(ASSERT_LATE) &&
          life_hi <= rise + longint'((RELEASE_EARLY - 1) * ring_period / core_period)) begin
        state = YES;
      end else if (life_hi >= fall && life_lo <= window_end) begin
        state = or3(state, FREE);
      end
    end
    foreach (realigns[i]) begin
      longint command = realigns[i].command;
      longint seen = realigns[i].pending_seen;
      longint marker = realigns[i].marker;
      if (seen != NEVER && m.n > seen && m.n < marker) begin
        state = YES;
      end else if (life_hi >= command && (seen == NEVER || life_lo <= seen)) begin
        state = or3(state, FREE);
      end else if (marker != NEVER && m.n >= marker && m.n < marker + FRAME_CYCLES) begin
        state = or3(state, FREE);
      end
    end
    return state;
  endfunction

  // stored crossing validity as seen by a muon sampled at cycle n
  function automatic int crossing_valid(input longint index, input longint n);
    int slot;
    int state;
    longint ended;
    if (index < 0) begin
      return NO;
    end
    slot = frame_slot(index);
    if (fr_index[slot] != index || fr_end[slot] == NEVER) begin
      return NO;
    end
    state = fr_ok[slot] ? YES : NO;
    if (fr_fuzzy[slot]) begin
      state = FREE;
    end
    ended = fr_end[slot];
    foreach (clears[i]) begin
      if (ended <= clears[i].lo) begin
        if (n >= clears[i].hi) begin
          state = NO;
        end else if (n >= clears[i].lo) begin
          state = and3(state, FREE);
        end
      end else if (ended <= clears[i].hi) begin
        if (ended >= clears[i].inside_lo && ended <= clears[i].inside_hi) begin
          state = NO;
        end else begin
          state = and3(state, FREE);
        end
      end
    end
    return state;
  endfunction

  function automatic int loaded_state(input int index);
    if (!loaded_hist[index].known) begin
      return FREE;
    end
    return loaded_hist[index].value[0] ? YES : NO;
  endfunction

  // no-data for one choice of mu_delay and tables_loaded versions
  function automatic int no_data_state(input muon_t m, input int delay_index, input int loaded_index);
    int valid;
    if (m.unaligned) begin
      return YES;
    end
    valid = crossing_valid(m.frame - longint'(mu_delay_hist[delay_index].value[4:0]), m.n);
    return or3((valid == YES) ? NO : (valid == NO) ? YES : FREE,
               (loaded_state(loaded_index) == YES) ? NO : (loaded_state(loaded_index) == NO) ? YES : FREE);
  endfunction

  function automatic int entry_index(input logic [14:0] data);
    return int'({data[14], data[13:9], data[8:6]});
  endfunction

  function automatic int overlap_state(input muon_t m, input logic [127:0] entry, input int delay_index);
    int slot = frame_slot(m.frame);
    int state = NO;
    centres_t mine = centres(entry, m.data);
    for (int i = 0; i < fr_muons[slot]; i++) begin
      muon_t other = muon[fr_muon_n[slot][i] % MUONS];
      int member = member_state(other);
      if (other.n != m.n && member != NO) begin
        int lo;
        int hi;
        int llo;
        int lhi;
        int part = NO;
        int geom = NO;
        int seen_yes = 0;
        int seen_no = 0;
        int other_entry = entry_index(other.data);
        candidates(LOADED, 0, 0, other.n, llo, lhi);
        for (int l = llo; l <= lhi; l++) begin
          int nd = no_data_state(other, delay_index, l);
          int p = (nd == YES) ? NO : (nd == NO) ? YES : FREE;
          part = (l == llo) ? p : ((part == p) ? p : FREE);
        end
        if (member == FREE) begin
          part = and3(part, FREE);
        end
        candidates(TABLE, other_entry, 0, other.n, lo, hi);
        for (int v = lo; v <= hi; v++) begin
          if (!table_hist[other_entry][v].known) begin
            seen_yes = 1;
            seen_no = 1;
          end else if (centres_overlap(mine, centres(table_hist[other_entry][v].value, other.data))) begin
            seen_yes = 1;
          end else begin
            seen_no = 1;
          end
        end
        geom = (seen_yes && seen_no) ? FREE : seen_yes ? YES : NO;
        state = or3(state, and3(part, geom));
      end
    end
    return state;
  endfunction

  function automatic string explain(input muon_t m);
    bit by_rank;
    int dl;
    int dh;
    int ll;
    int lh;
    int tl;
    int th;
    int sl;
    int sh;
    int q = int'(m.data[5:4]);
    string text;
    candidates(MU_DELAY, 0, mu_delay_floor, m.n, dl, dh);
    candidates(LOADED, 0, loaded_floor, m.n, ll, lh);
    candidates(TABLE, entry_index(m.data), table_floor[entry_index(m.data)], m.n, tl, th);
    sl = sector_version(q, m.frame);
    sh = sl;
    text = $sformatf("[frame %0d, drop %0d, np %0d, crossing %0d valid %0d, loaded %0d..%0d, entry %0d versions %0d..%0d",
                     m.frame, drop_state(m), np_state(m, by_rank), m.frame - longint'(mu_delay_hist[dh].value[4:0]),
                     crossing_valid(m.frame - longint'(mu_delay_hist[dh].value[4:0]), m.n),
                     loaded_state(ll), loaded_state(lh), entry_index(m.data), tl, th);
    for (int s = sl; s <= sh; s++) begin
      text = {text, $sformatf(", sector %0d iso %0d mip %0d", q, sector_hist[q][s].value[23:0], sector_hist[q][s].value[26:24])};
      if (sector_hist[q][s].known && table_hist[entry_index(m.data)][th].known) begin
        logic [63:0] word = '0;
        word[55:0] = processed(frame_slot(m.frame - longint'(mu_delay_hist[dh].value[4:0])),
                               table_hist[entry_index(m.data)][th].value, m.data, sector_hist[q][s].value);
        text = {text, " gives ", fields(word)};
      end
    end
    return {text, "]"};
  endfunction

  function automatic string fields(input logic [63:0] w);
    return $sformatf("core=%0d ring=%0d mip=%0b band=%06b iso=%0b ovl=%0b np=%0b nd=%0b slot=%0d bit63=%0b",
                     w[23:0], w[47:24], w[48], w[54:49], w[55], w[56], w[57], w[58], w[62:59], w[63]);
  endfunction

  // one preferred outcome, also used as the expected word in messages
  function automatic bit preferred(input muon_t m, output logic [63:0] word);
    bit by_rank;
    int np;
    int nd;
    int dl;
    int dh;
    int ll;
    int lh;
    int tl;
    int th;
    int sl;
    int sh;
    int q = int'(m.data[5:4]);
    int entry = entry_index(m.data);
    word = '0;
    if (drop_state(m) != NO) begin
      return 0;
    end
    np = np_state(m, by_rank);
    candidates(MU_DELAY, 0, mu_delay_floor, m.n, dl, dh);
    candidates(LOADED, 0, loaded_floor, m.n, ll, lh);
    candidates(TABLE, entry, table_floor[entry], m.n, tl, th);
    sl = sector_version(q, m.frame);
    sh = sl;
    nd = no_data_state(m, dh, lh);
    word[62:59] = m.slot[3:0];
    if (np != NO || nd != NO) begin
      word[57] = (np != NO);
      word[58] = (nd != NO);
      return 1;
    end
    if (!table_hist[entry][th].known) begin
      return 1;
    end
    word[55:0] = processed(frame_slot(m.frame - longint'(mu_delay_hist[dh].value[4:0])),
                           table_hist[entry][th].value, m.data, sector_hist[q][sh].value);
    word[56] = (overlap_state(m, table_hist[entry][th].value, dh) != NO);
    return 1;
  endfunction

  function automatic void judge(input longint edge_n, input bit got_valid, input logic [63:0] got);
    longint n = edge_n - LATENCY;
    muon_t m;
    int dropped;
    int np;
    bit by_rank;
    int dl;
    int dh;
    int ll;
    int lh;
    int tl;
    int th;
    int sl;
    int sh;
    int q;
    int entry;
    bit matched = 0;
    bit gap = 0;
    int m_dl = -1;
    int m_ll = -1;
    int m_tl = -1;
    logic [63:0] expected;
    bit has_muon;

    has_muon = (n >= 0) && muon[n % MUONS].valid && muon[n % MUONS].n == n;
    if (!has_muon) begin
      if (got_valid) begin
        res_errors++;
        note($sformatf("result at edge %0d with no muon at edge %0d: %s%s", edge_n, n, fields(got), latency_hint(edge_n, got)));
      end
      return;
    end
    m = muon[n % MUONS];
    dropped = drop_state(m);
    if (!got_valid) begin
      if (dropped == NO) begin
        res_errors++;
        void'(preferred(m, expected));
        note($sformatf("missing result at edge %0d for the muon of edge %0d (slot %0d, phi %0d, eta %0d), expected %s %s",
                       edge_n, n, m.slot, m.data[5:0], m.data[8:6], fields(expected), explain(m)));
      end else begin
        res_dropped++;
      end
      return;
    end
    if (dropped == YES) begin
      res_errors++;
      note($sformatf("result at edge %0d for the muon of edge %0d, which gets none: %s", edge_n, n, fields(got)));
      return;
    end
    res_checked++;
    if (LATENCY > worst_latency) begin
      worst_latency = LATENCY;
    end

    q = int'(m.data[5:4]);
    entry = entry_index(m.data);
    np = np_state(m, by_rank);
    candidates(MU_DELAY, 0, mu_delay_floor, m.n, dl, dh);
    candidates(LOADED, 0, loaded_floor, m.n, ll, lh);
    candidates(TABLE, entry, table_floor[entry], m.n, tl, th);
    sl = sector_version(q, m.frame);
    sh = sl;

    if (got[63] || (!m.unaligned && got[62:59] != m.slot[3:0])) begin
      res_errors++;
      void'(preferred(m, expected));
      note($sformatf("slot field at edge %0d for the muon of edge %0d: expected %s got %s", edge_n, n, fields(expected), fields(got)));
      return;
    end
    if ((np == YES && !got[57]) || (np == NO && got[57])) begin
      res_errors++;
      void'(preferred(m, expected));
      note($sformatf("not-processed at edge %0d for the muon of edge %0d (slot %0d, phi %0d): expected %s got %s %s",
                     edge_n, n, m.slot, m.data[5:0], fields(expected), fields(got), explain(m)));
      return;
    end

    for (int d = dl; d <= dh; d++) begin
      for (int l = ll; l <= lh; l++) begin
        int nd = no_data_state(m, d, l);
        if (got[57] || got[58]) begin
          if (got[56:0] == '0 && ((nd == YES && got[58]) || (nd == NO && !got[58]) || nd == FREE)) begin
            matched = 1;
            if (m_dl < 0) begin
              m_dl = d;
              m_ll = l;
            end
          end
        end else if (nd != YES) begin
          for (int t = tl; t <= th; t++) begin
            for (int s = sl; s <= sh; s++) begin
              if (!table_hist[entry][t].known) begin
                gap = 1;
              end else begin
                logic [55:0] word;
                int ovl;
                word = processed(frame_slot(m.frame - longint'(mu_delay_hist[d].value[4:0])),
                                 table_hist[entry][t].value, m.data, sector_hist[q][s].value);
                ovl = overlap_state(m, table_hist[entry][t].value, d);
                if (word == got[55:0] && (ovl == FREE || (ovl == YES) == got[56])) begin
                  if (!matched) begin
                    m_dl = d;
                    m_ll = l;
                    m_tl = t;
                  end
                  matched = 1;
                end
              end
            end
          end
        end
      end
    end

    if (!matched) begin
      res_errors++;
      if (gap) begin
        model_gaps++;
      end
      void'(preferred(m, expected));
      note($sformatf("result at edge %0d for the muon of edge %0d (slot %0d, phi %0d, eta %0d, pt %0d, charge %0d%s): expected %s got %s %s",
                     edge_n, n, m.slot, m.data[5:0], m.data[8:6], m.data[13:9], m.data[14],
                     gap ? ", table entry unknown to the model" : "", fields(expected), fields(got), explain(m)));
      return;
    end

    // later muons cannot use older versions
    if (m_dl > mu_delay_floor) begin
      mu_delay_floor = m_dl;
    end
    if (m_ll > loaded_floor) begin
      loaded_floor = m_ll;
    end
    if (m_tl > table_floor[entry]) begin
      table_floor[entry] = m_tl;
    end

    if (got[57]) begin
      res_not_processed++;
      if (by_rank) begin
        res_rank_np++;
      end
    end
    if (got[58]) begin
      res_no_data++;
    end
    if (!got[57] && !got[58]) begin
      res_processed++;
      res_before_change += int'(setting_changes(q, m.frame, m.frame + 1));
      res_after_change += int'(setting_changes(q, m.frame, m.frame - 1));
      res_overlap += int'(got[56]);
      res_isolated += int'(got[55]);
      res_mip += int'(got[48]);
      res_band_pass += int'(got[54:49] != 0);
    end
  endfunction

  // a result at the wrong edge: name the muon it most likely belongs to
  function automatic string latency_hint(input longint edge_n, input logic [63:0] got);
    for (int back = 1; back <= 24; back++) begin
      for (int sign = 0; sign < 2; sign++) begin
        longint n = (sign == 0) ? edge_n - LATENCY - back : edge_n - LATENCY + back;
        if (n >= 0 && muon[n % MUONS].valid && muon[n % MUONS].n == n && muon[n % MUONS].slot == int'(got[62:59])) begin
          if (int'(edge_n - n) > worst_latency) begin
            worst_latency = int'(edge_n - n);
          end
          return $sformatf(" (slot matches the muon of edge %0d, latency %0d)", n, edge_n - n);
        end
      end
    end
    return "";
  endfunction

  // transfer, ring side: a new request when the last acknowledge has fallen,
  // with a snapshot of the registers, and its end when the acknowledge is seen
  function automatic int register_version(input int q, input longint start);
    int found = 0;
    for (int i = 0; i < sector_hist[q].size(); i++) begin
      if (sector_hist[q][i].ring_edge < start) begin
        found = i;
      end
    end
    return found;
  endfunction

  function automatic void link_ring_edge(input bit in_reset);
    bit start;
    if (in_reset) begin
      link_request = 0;
      link_done = 0;
      link_ack_meta = 0;
      link_ack_ring = 0;
      for (int p = 0; p < 6; p++) begin
        part_kind[p] = 0;
        link_part[p] = 0;
      end
      return;
    end
    start = !link_request && !link_ack_ring && !link_done;
    link_done = 0;
    if (start) begin
      link_request = 1;
      link_start_edge = ring_cycle;
      for (int q = 0; q < 4; q++) begin
        link_sent[q] = register_version(q, ring_cycle);
      end
      for (int p = 1; p < 6; p++) begin
        link_part[p] = 0;
        if (part_kind[p] != 0 && part_pending[p] < ring_cycle) begin
          link_part[p] = part_kind[p];
          part_kind[p] = 0;
        end
      end
    end else if (link_request && link_ack_ring) begin
      link_request = 0;
      link_done = 1;
    end
    link_ack_ring = link_ack_meta;
    link_ack_meta = link_ack;
  endfunction

  // a start captured while the partition runs is ignored
  function automatic void partition_start(input int p, input int kind);
    bist_t b;
    clear_t c;
    if (cycle < part_busy_until[p]) begin
      return;
    end
    part_busy_until[p] = cycle + BIST_RUN_CYCLES + BIST_SLACK_CYCLES;
    if (kind != 2) begin
      return;
    end
    b.command = cycle;
    b.done_seen = part_busy_until[p];
    b.faulty = macro_fault;
    b.node = p;
    b.sure_from = cycle + BIST_SLACK_CYCLES;
    b.sure_to = cycle + BIST_MIN_CYCLES;
    bists.push_back(b);
    c.lo = cycle;
    c.hi = b.done_seen + SETTLE_CYCLES;
    c.inside_lo = b.sure_from;
    c.inside_hi = b.sure_to;
    clears.push_back(c);
  endfunction

  // A ring reset closes the top's window. Partitions that have started still
  // run to their end, and the top blocks until then, but those whose start
  // was still on the ring never run, so the window may close at once.
  function automatic void ring_reset_bists();
    foreach (bists[i]) begin
      if (bists[i].done_seen == NEVER && cycle >= bists[i].command - ring_cycles(6)) begin
        longint ends = bists[i].command + BIST_END_CYCLES;
        if (cycle + ring_cycles(ASSERT_LATE) > ends) begin
          ends = cycle + ring_cycles(ASSERT_LATE);
        end
        if (cycle < bists[i].command + ring_cycles(20)) begin
          bists[i].sure_from = NEVER;
        end
        bists[i].done_seen = ends;
        foreach (clears[j]) begin
          if (clears[j].lo == bists[i].command) begin
            clears[j].hi = ends + SETTLE_CYCLES;
            clears[j].inside_lo = NEVER;
          end
        end
      end
    end
  endfunction

  // transfer, core side: the request passes two flops, so it is captured at
  // the third core edge after it rises
  function automatic void link_core_edge(input bit in_reset);
    if (in_reset) begin
      link_request_meta = 0;
      link_request_core = 0;
      link_ack = 0;
      for (int p = 0; p < 6; p++) begin
        part_busy_until[p] = 0;
      end
      return;
    end
    if (link_request_core && !link_ack) begin
      capture_t c;
      c.cycle = cycle;
      c.sector = link_sent;
      captures.push_back(c);
      link_ack = 1;
      for (int p = 1; p < 6; p++) begin
        if (link_part[p] != 0) begin
          partition_start(p, link_part[p]);
        end
      end
    end else if (!link_request_core) begin
      link_ack = 0;
    end
    link_request_core = link_request_meta;
    link_request_meta = link_request;
  endfunction

  // core clock

  always @(posedge core_clk) begin
    bit in_reset;
    bit maybe_reset;
    logic [63:0] word;
    longint due;

    cycle++;
    if (core_last_edge > 0) begin
      core_period = real'($realtime - core_last_edge);
    end
    core_last_edge = $realtime;
    if (ring_last_edge == $realtime) begin
      model_gaps++;
      note($sformatf("core edge %0d at the same instant as a ring edge; the transfer cannot be followed", cycle));
    end

    // pin history and reset episodes
    if (!core_rst_n && !core_pin_low[0]) begin
      reset_t r;
      r.fall = cycle;
      r.rise = NEVER;
      r.release_t = NEVER;
      core_resets.push_back(r);
    end
    if (core_rst_n && core_pin_low[0] && core_resets.size() > 0) begin
      core_resets[core_resets.size() - 1].rise = cycle - 1;
      core_resets[core_resets.size() - 1].release_t = cycle + RELEASE_LATE;
    end
    core_pin_low = {core_pin_low[6:0], !core_rst_n};
    in_reset = |core_pin_low[5:2];
    link_core_edge(in_reset);
    maybe_reset = |core_pin_low[ASSERT_LATE:ASSERT_EARLY] && !(core_pin_low[ASSERT_LATE] && core_pin_low[RELEASE_EARLY]);

    if (maybe_reset && (cal_frame || mu_valid)) begin
      model_gaps++;
      note($sformatf("marker or muon at edge %0d near a core reset edge; the model cannot place it", cycle));
    end

    if (in_reset) begin
      if (aligned) begin
        end_frame();
        fr_ok[frame_slot(frame_index)] = 0;
      end
      aligned = 0;
      if (!core_clear_open) begin
        clear_t c;
        c.lo = cycle;
        c.hi = NEVER;
        c.inside_lo = NEVER;
        c.inside_hi = NEVER;
        clears.push_back(c);
        core_clear_index = clears.size() - 1;
        core_clear_open = 1;
      end
      foreach (realigns[i]) begin
        if (realigns[i].marker == NEVER) begin
          realigns[i].marker = cycle;
        end
      end
    end else begin
      if (core_clear_open) begin
        clears[core_clear_index].hi = cycle;
        core_clear_open = 0;
      end
      frame_step();
      muon_step();
    end

    // expectation for the next receiver edge
    due = cycle + 1 - LATENCY;
    pred_res_valid <= 0;
    pred_res_data <= '0;
    if (due >= 0 && muon[due % MUONS].valid && muon[due % MUONS].n == due) begin
      if (preferred(muon[due % MUONS], word)) begin
        pred_res_valid <= 1;
        pred_res_data <= word;
      end
    end
  end

  function automatic void frame_step();
    bit realign_now = 0;
    foreach (realigns[i]) begin
      if (realigns[i].marker == NEVER && cal_frame) begin
        if (realigns[i].pending_seen == NEVER) begin
          model_gaps++;
          note($sformatf("marker at edge %0d while a realignment is commanded but not yet seen pending", cycle));
        end else begin
          realigns[i].marker = cycle;
          realign_now = 1;
          realigns_seen++;
        end
      end
    end

    // the crossing whose marker aligns the counter may be stored or not
    if (!aligned) begin
      if (cal_frame) begin
        aligned = 1;
        phase = 0;
        start_frame();
        fr_fuzzy[frame_slot(frame_index)] = 1;
      end
    end else if (realign_now) begin
      clear_t c;
      end_frame();
      fr_ok[frame_slot(frame_index)] = 0;
      error_seen(0, 1);
      phase = 0;
      c.lo = cycle;
      c.hi = cycle;
      c.inside_lo = NEVER;
      c.inside_hi = NEVER;
      clears.push_back(c);
      start_frame();
      fr_fuzzy[frame_slot(frame_index)] = 1;
    end else begin
      phase++;
      if (phase == FRAME_CYCLES) begin
        phase = 0;
        end_frame();
        start_frame();
      end
      if ((phase == 0) != cal_frame) begin
        frame_fault();
      end
    end

    if (aligned && phase < 32) begin
      if (!cal_valid) begin
        frame_fault();
      end
      store_beat(frame_slot(frame_index), phase, cal_data);
    end
    if (aligned && phase == 35) begin
      end_frame();
    end
  endfunction

  function automatic void muon_step();
    muon_t m;
    if (!mu_valid) begin
      return;
    end
    m.valid = 1;
    m.n = cycle;
    m.data = mu_data[14:0];
    m.reset_drop = |core_pin_low[ASSERT_LATE:ASSERT_EARLY] ? FREE : NO;
    m.unaligned = !aligned;
    m.frame = frame_index;
    m.slot = aligned ? phase : 0;
    m.ignored = aligned && phase >= 16;
    if (m.ignored) begin
      error_seen(1, 0);
    end
    if (m.unaligned) begin
      error_seen(1, 1);
    end
    if (aligned && !m.ignored) begin
      int s = frame_slot(frame_index);
      fr_muon_n[s][fr_muons[s]] = cycle;
      fr_muons[s]++;
    end
    muon[cycle % MUONS] = m;
  endfunction

  // a muon sampled at an edge, for the testbench
  function automatic bit muon_sampled(input longint n);
    return n >= 0 && muon[n % MUONS].valid && muon[n % MUONS].n == n && !muon[n % MUONS].ignored;
  endfunction

  // outputs count once the first core reset has surely reached every flop
  always @(negedge core_clk) begin
    if (core_resets.size() > 0 && cycle >= core_resets[0].fall + ASSERT_LATE) begin
      judge(cycle + 1, res_valid === 1'b1, res_data);
      if (res_valid !== 1'b0 && res_valid !== 1'b1 && cycle > 64) begin
        res_errors++;
        note($sformatf("res_valid unknown at edge %0d", cycle + 1));
      end
    end
  end

  // register ring

  function automatic bit core_reset_at(input longint at, output bit sure);
    sure = 0;
    foreach (core_resets[i]) begin
      longint fall = core_resets[i].fall;
      longint rise = core_resets[i].rise;
      if (at >= fall + ring_cycles(3) && (rise == NEVER || at <= rise)) begin
        sure = 1;
        return 1;
      end
      if (at >= fall - ring_cycles(1) && (rise == NEVER || at <= rise + ring_cycles(4))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void table_write(input logic [15:0] data);
    int index = int'(data[8:0]);
    bit sure;
    bit in_reset = core_reset_at(cycle, sure);
    logic [127:0] entry;
    for (int i = 0; i < 8; i++) begin
      entry[16 * i +: 16] = reg_table_data[i];
    end
    if (write_pending == YES || (in_reset && sure && write_pending == FREE)) begin
      load_error = YES;
    end else if (in_reset && sure) begin
      // a write that finds the core side in reset with nothing pending may be
      // dropped or held until the core side is back, so both outcomes are
      // accepted until the next write of the entry
      load_error = (load_error == YES) ? YES : FREE;
      write_pending = FREE;
      write_pending_t = cycle;
      push_version(TABLE, index, entry, 1);
      table_hist[index][table_hist[index].size() - 1].optional = 1;
    end else if (write_pending == FREE || in_reset) begin
      load_error = (load_error == YES) ? YES : FREE;
      write_pending = FREE;
      push_version(TABLE, index, entry, 0);
    end else begin
      write_pending = YES;
      write_pending_t = cycle;
      write_pending_index = index;
      push_version(TABLE, index, entry, 1);
    end
  endfunction

  function automatic void write_register(input int node, input int addr, input logic [15:0] data);
    if (node == 0 && addr == 'h010 && data[4:0] >= 1 && data[4:0] <= 18) begin
      reg_mu_delay = data[4:0];
      push_version(MU_DELAY, 0, 128'(data[4:0]), 1);
    end
    if (node == 0 && addr == 'h004) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (data[kind]) begin
          error_clear[kind] = cycle;
        end
      end
    end
    if (node == 1) begin
      if (addr >= 'h020 && addr <= 'h027) begin
        reg_table_data[addr - 'h020] = data;
      end
      if (addr == 'h028) begin
        table_write(data);
      end
      if (addr == 'h029) begin
        if (!data[0]) begin
          reg_loaded = 0;
          reg_loaded_known = 1;
          push_version(LOADED, 0, 128'd0, 1);
        end else if (load_error == NO) begin
          reg_loaded = 1;
          reg_loaded_known = 1;
          push_version(LOADED, 0, 128'd1, 1);
        end else if (load_error == FREE) begin
          reg_loaded_known = 0;
          push_version(LOADED, 0, 128'd0, 0);
        end
      end
      if (addr == 'h004 && data[0]) begin
        load_error = NO;
      end
    end
    if (node >= 2 && node <= 5) begin
      int q = node - 2;
      if (addr == 'h030 || addr == 'h031 || addr == 'h032) begin
        if (addr == 'h030) begin
          reg_iso_lo[q] = data;
        end
        if (addr == 'h031) begin
          reg_iso_hi[q] = data[7:0];
        end
        if (addr == 'h032) begin
          reg_mip[q] = data[2:0];
        end
        // the node takes the data word node ring edges after the top, and
        // its register holds the value from the next edge
        push_version(SECTOR, q, sector_word(q), 1);
        sector_hist[q][sector_hist[q].size() - 1].ring_edge = ring_cycle + node + 1;
      end
    end
  endfunction

  // the top opens its BIST window only for a start that reaches its own node
  function automatic void command(input int node, input logic [15:0] data);
    for (int p = 1; p < 6; p++) begin
      if (data[0] && (node == p || node == 7)) begin
        part_pending[p] = ring_cycle + p + 1;
        part_kind[p] = (node == 7) ? 1 : 2;
      end
    end
    if (data[0] && (node == 0 || node == 7)) begin
      bist_t b;
      clear_t c;
      b.command = cycle;
      b.done_seen = NEVER;
      b.faulty = macro_fault;
      b.node = node;
      b.sure_from = cycle + bound_cycles();
      b.sure_to = cycle + BIST_MIN_CYCLES;
      bists.push_back(b);
      c.lo = cycle;
      c.hi = NEVER;
      c.inside_lo = cycle + bound_cycles();
      c.inside_hi = cycle + BIST_MIN_CYCLES;
      clears.push_back(c);
    end
    if (data[0] && (node == 1 || node == 7)) begin
      reg_loaded = 0;
      reg_loaded_known = 1;
      push_version(LOADED, 0, 128'd0, 1);
      for (int e = 0; e < 512; e++) begin
        push_version(TABLE, e, '0, 0);
      end
    end
    if (data[1] && (node == 0 || node == 7)) begin
      realign_t r;
      r.command = cycle;
      r.pending_seen = NEVER;
      r.marker = NEVER;
      realigns.push_back(r);
    end
  endfunction

  // sticky top error bits: 0 or 1 once the events have crossed to the ring, else unknown
  function automatic bit top_error(input int kind, output bit known);
    longint clear_t = error_clear[kind];
    bit set_sure = 0;
    bit set_maybe = 0;
    for (int i = 0; i < error_event[kind].size(); i++) begin
      longint at = error_event[kind][i];
      if (at > clear_t + ring_cycles(3) && at < cycle - ring_cycles(6)) begin
        set_sure = 1;
      end else if (at > clear_t - ring_cycles(4)) begin
        set_maybe = 1;
      end
    end
    for (int i = 0; i < error_unknown[kind].size(); i++) begin
      if (error_unknown[kind][i] > clear_t - ring_cycles(4)) begin
        set_maybe = 1;
      end
    end
    foreach (ring_resets[i]) begin
      if (ring_resets[i].rise == NEVER || cycle < ring_resets[i].release_t + ring_cycles(4)) begin
        set_maybe = 1;
      end
    end
    known = set_sure || !set_maybe;
    return set_sure;
  endfunction

  function automatic logic [15:0] read_register(input int node, input int addr, output bit known);
    known = 1;
    if (addr == 'h000) begin
      return 16'(node);
    end
    if (addr == 'h001) begin
      return '0;
    end
    if (addr == 'h002) begin
      known = 0;
      return '0;
    end
    // a run on faulty macros sets their fail bits by the time it has ended
    // and its status has come back over the ring
    if (addr == 'h003) begin
      for (int i = bists.size() - 1; i >= 0; i--) begin
        if (bists[i].node == 7 || bists[i].node == node) begin
          if (!bists[i].faulty) begin
            return '0;
          end
          if (cycle < bists[i].command + BIST_END_CYCLES + ring_cycles(12)) begin
            known = 0;
            return '0;
          end
          return fault_bits[node];
        end
      end
      return '0;
    end
    if (node == 0) begin
      if (addr == 'h004) begin
        bit k0;
        bit k1;
        logic [15:0] value = {14'b0, top_error(1, k1), top_error(0, k0)};
        known = k0 && k1;
        return value;
      end
      if (addr == 'h010) begin
        return 16'(reg_mu_delay);
      end
      return '0;
    end
    if (node == 1) begin
      if (addr == 'h004) begin
        known = (load_error != FREE);
        return 16'(load_error == YES);
      end
      if (addr >= 'h020 && addr <= 'h027) begin
        return reg_table_data[addr - 'h020];
      end
      if (addr == 'h028) begin
        known = 0;
        return '0;
      end
      if (addr == 'h029) begin
        known = reg_loaded_known;
        return 16'(reg_loaded);
      end
      return '0;
    end
    if (addr == 'h004) begin
      return '0;
    end
    if (addr == 'h030) begin
      return reg_iso_lo[node - 2];
    end
    if (addr == 'h031) begin
      return 16'(reg_iso_hi[node - 2]);
    end
    if (addr == 'h032) begin
      return 16'(reg_mip[node - 2]);
    end
    return '0;
  endfunction

  function automatic longint last_release();
    longint latest = 0;
    foreach (core_resets[i]) begin
      if (core_resets[i].release_t != NEVER && core_resets[i].release_t > latest) begin
        latest = core_resets[i].release_t;
      end
    end
    foreach (ring_resets[i]) begin
      if (ring_resets[i].release_t != NEVER && ring_resets[i].release_t > latest) begin
        latest = ring_resets[i].release_t;
      end
    end
    return latest;
  endfunction

  // what the host learns from a read that left the ring
  function automatic void observe(input ring_word_t expected, input logic [15:0] got);
    if (!expected.is_read) begin
      return;
    end
    if (expected.addr == 'h002) begin
      if (got[2]) begin
        if (ready_entered[expected.node] < last_release()) begin
          ready_entered[expected.node] = expected.entered;
          ready_seen[expected.node] = cycle;
        end
      end else begin
        ready_entered[expected.node] = -1;
      end
      if (expected.node == 0 && got[0]) begin
        foreach (bists[i]) begin
          if (bists[i].done_seen == NEVER && expected.entered > bists[i].command) begin
            bists[i].done_seen = cycle;
            if (clears.size() > 0) begin
              foreach (clears[j]) begin
                if (clears[j].lo == bists[i].command) begin
                  clears[j].hi = cycle + SETTLE_CYCLES;
                end
              end
            end
          end
        end
      end
      if (expected.node == 0 && got[5]) begin
        foreach (realigns[i]) begin
          if (realigns[i].pending_seen == NEVER && expected.entered > realigns[i].command) begin
            realigns[i].pending_seen = cycle;
          end
        end
      end
      if (expected.node == 1 && !got[4] && write_pending != NO && expected.entered > write_pending_t) begin
        write_pending = NO;
        if (!table_hist[write_pending_index][table_hist[write_pending_index].size() - 1].optional &&
            table_hist[write_pending_index][table_hist[write_pending_index].size() - 1].settled > cycle + SETTLE_CYCLES) begin
          table_hist[write_pending_index][table_hist[write_pending_index].size() - 1].settled = cycle + SETTLE_CYCLES;
        end
      end
    end
    if (expected.node == 1 && expected.addr == 'h029 && !reg_loaded_known) begin
      reg_loaded = got[0];
      reg_loaded_known = 1;
      loaded_hist[loaded_hist.size() - 1].value = 128'(got[0]);
      loaded_hist[loaded_hist.size() - 1].known = 1;
    end
    if (expected.node == 1 && expected.addr == 'h004 && load_error == FREE) begin
      load_error = got[0] ? YES : NO;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_word_t word;
    bit rst_now;

    ring_cycle++;
    if (ring_last_edge > 0) begin
      ring_period = real'($realtime - ring_last_edge);
    end
    ring_last_edge = $realtime;
    if (core_last_edge == $realtime) begin
      model_gaps++;
      note($sformatf("ring edge %0d at the same instant as a core edge; the transfer cannot be followed", ring_cycle));
    end

    if (!ring_rst_n && !ring_pin_low[0]) begin
      reset_t r;
      r.fall = cycle;
      r.rise = NEVER;
      r.release_t = NEVER;
      ring_resets.push_back(r);
      ring_fall_cycle = ring_cycle;
      ring_reset_bists();
    end
    if (ring_rst_n && ring_pin_low[0] && ring_resets.size() > 0) begin
      ring_resets[ring_resets.size() - 1].rise = cycle;
      ring_resets[ring_resets.size() - 1].release_t = cycle + ring_cycles(RELEASE_LATE + 1);
      ring_dont_care_until = ring_cycle + RELEASE_LATE + 10;
    end
    if (!ring_rst_n) begin
      ring_dont_care_until = NEVER;
    end
    ring_pin_low = {ring_pin_low[6:0], !ring_rst_n};
    rst_now = |ring_pin_low[5:2];

    word.valid = 0;
    word.data = '0;
    word.known = 1;
    word.is_read = 0;
    word.node = 0;
    word.addr = 0;
    word.entered = cycle;

    if (rst_now) begin
      if (!ring_in_reset) begin
        ring_defaults();
        push_version(MU_DELAY, 0, 128'd1, 1);
        push_version(LOADED, 0, 128'd0, 1);
        for (int q = 0; q < 4; q++) begin
          push_version(SECTOR, q, sector_word(q), 1);
        end
        error_clear[0] = cycle;
        error_clear[1] = cycle;
      end
      ring_in_reset = 1;
      word_is_data = 0;
    end else begin
      ring_in_reset = 0;
      if (ring_in_valid === 1'b1) begin
        word.valid = 1;
        word.data = ring_in_data;
        if (!word_is_data) begin
          header = ring_in_data;
          word_is_data = 1;
        end else begin
          automatic int node = int'(header[14:12]);
          automatic int addr = int'(header[11:0]);
          word_is_data = 0;
          if (header[15]) begin
            if (node <= 5) begin
              bit known;
              word.data = read_register(node, addr, known);
              word.known = known;
              word.is_read = 1;
              word.node = node;
              word.addr = addr;
            end
          end else begin
            for (int k = 0; k <= 5; k++) begin
              if (node == 7 || node == k) begin
                write_register(k, addr, ring_in_data);
              end
            end
            if (addr == 'h001 && (node == 7 || node <= 5)) begin
              command(node, ring_in_data);
            end
          end
        end
      end
    end
    ring_pipe[ring_cycle % PIPE] = word;
    link_ring_edge(rst_now);

    // ring_out for the next host edge left ring_in six edges ago
    pred_ring_valid <= ring_pipe[(ring_cycle + 1 + PIPE - 7) % PIPE].valid;
    pred_ring_data <= guess(ring_pipe[(ring_cycle + 1 + PIPE - 7) % PIPE]);
  end

  // a plausible status word for the predicted ring output
  function automatic logic [15:0] guess(input ring_word_t w);
    if (w.known || !w.is_read) begin
      return w.data;
    end
    if (w.addr == 'h002) begin
      logic [15:0] status = 16'h0004;
      foreach (bists[i]) begin
        status[0] = (cycle > bists[i].command + 2700);
      end
      if (w.node == 0) begin
        status[4] = aligned;
        foreach (realigns[i]) begin
          status[5] = (realigns[i].marker == NEVER);
        end
      end
      return status;
    end
    return '0;
  endfunction

  always @(negedge ring_clk) begin
    ring_word_t expected;
    if (ring_cycle > 7) begin
      expected = ring_pipe[(ring_cycle + PIPE - 6) % PIPE];
      if (ring_cycle > ring_dont_care_until || ring_dont_care_until == 0) begin
        ring_checked++;
        if (ring_out_valid !== expected.valid) begin
          ring_errors++;
          note($sformatf("ring_out_valid at ring edge %0d: expected %0b got %b", ring_cycle + 1, expected.valid, ring_out_valid));
        end else if (expected.valid && expected.known && ring_out_data !== expected.data) begin
          ring_errors++;
          note($sformatf("ring_out_data at ring edge %0d (node %0d address 0x%03h): expected 0x%04h got 0x%04h",
                         ring_cycle + 1, expected.node, expected.addr, expected.data, ring_out_data));
        end
      end
      if (expected.valid && ring_out_valid === 1'b1) begin
        observe(expected, ring_out_data);
      end
    end
  end

endmodule
