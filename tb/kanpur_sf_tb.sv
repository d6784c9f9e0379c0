`timescale 1ns / 1ps

module kanpur_sf_tb;

  import sf_reference::*;

  logic [31:5] bus_a;
  logic [3:0]  bus_ap;
  logic [4:0]  bus_tt;
  logic [2:0]  bus_mid;
  logic        bus_way;
  logic        bus_ts_n;
  logic        bus_gbl_n;
  logic        bus_clk = 0;
  logic        core_clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        spi_sck = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  wire  [3:0]  snp_en;
  wire         rsp_shd_n;
  wire         rsp_mod_n;
  wire         rsp_rty_n;
  wire         rdy;
  wire         irq_n;
  wire         spi_miso;

  kanpur_sf dut (
    .bus_a     (bus_a),
    .bus_ap    (bus_ap),
    .bus_tt    (bus_tt),
    .bus_mid   (bus_mid),
    .bus_way   (bus_way),
    .bus_ts_n  (bus_ts_n),
    .bus_gbl_n (bus_gbl_n),
    .bus_clk   (bus_clk),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .snp_en    (snp_en),
    .rsp_shd_n (rsp_shd_n),
    .rsp_mod_n (rsp_mod_n),
    .rsp_rty_n (rsp_rty_n),
    .rdy       (rdy),
    .irq_n     (irq_n),
    .spi_miso  (spi_miso)
  );

  localparam logic [6:0] REG_ID         = 7'h00;
  localparam logic [6:0] REG_CONTROL    = 7'h01;
  localparam logic [6:0] REG_STATUS     = 7'h02;
  localparam logic [6:0] REG_BIST       = 7'h03;
  localparam logic [6:0] REG_PENDING    = 7'h04;
  localparam logic [6:0] REG_INJECT     = 7'h05;
  localparam logic [6:0] REG_LOG_STATUS = 7'h08;
  localparam logic [6:0] REG_LOG0       = 7'h10;
  localparam logic [6:0] REG_COUNTER0   = 7'h20;
  localparam logic [6:0] REG_TEST       = 7'h40;

  localparam logic [31:0] CHIP_ID       = 32'h4B534631;
  localparam logic [7:0]  STATUS_OK     = 8'h01;
  localparam logic [7:0]  STATUS_UNUSED = 8'h03;
  localparam logic [7:0]  STATUS_RESET  = 8'h02;

  localparam logic [31:0] FILTER_ENABLE = 32'h1;
  localparam logic [31:0] SCRUB_ENABLE  = 32'h2;
  localparam logic [31:0] FILTER_SET    = 32'h8;
  localparam logic [31:0] LOG_CLEAR     = 32'h1_0000;
  localparam logic [31:0] COUNTER_CLEAR = 32'h2_0000;

  localparam int DISTURB_CHIP   = 1;
  localparam int DISTURB_FILTER = 2;
  localparam int DISTURB_BIST   = 3;

  localparam realtime CORE_FIRST_EDGE = 1.3;

  localparam int PROFILE_WORKLOAD = 0;
  localparam int PROFILE_MIX      = 1;

  // run control

  string   test_name;
  real     core_period;
  bit      core_stopped;
  real     bus_period;
  real     bus_shift;
  int      seed;
  int      error_count;
  bit      judging;
  bit      trace_dumped;

  // bus state

  int      bus_cycle;
  realtime edge_time [64];
  int      rise_edge;
  bit      rise_seen;
  bit      scan_bit;

  typedef struct {
    tenure_t tenure;
    int      id;
    int      cycle;
    realtime sampled_at;
    bit      closed;
    bit      early;
    int      filter;
    int      epoch;
    bit      conflict;
  } flight_t;

  typedef struct {
    bit      idle;
    tenure_t tenure;
    int      id;
  } request_t;

  flight_t  flight [$];
  request_t directed [$];
  tenure_t  driven;
  bit       driven_valid;
  int       driven_id;
  int       next_id;
  answer_t  result [int];
  string    trace [$];

  logic [26:0] kill_line [$];
  int          kill_cycle [$];
  int          kill_master [$];

  // model and core view

  directory_model directory;
  system_model    system;

  bit      closed;
  int      directory_epoch;
  realtime disturb_time;
  int      disturb_kind;
  int      filter_mode;
  bit      scrub_possible;
  register_model registers;
  int      held_until [256];
  int      held_limit [256];
  int      castout_uncertain_until [4];

  int      tally_tenures;
  int      tally_snoops [4];
  int      tally_retries;
  int      tally_parity;
  int      tally_bank_errors;
  int      tally_backup_errors;
  int      tally_repairs;
  int      full_register_retries;

  int      window_start;
  int      window_end;
  int      window_answered;
  int      window_tenures;

  // traffic generator

  bit          traffic_on;
  realtime     guard_at;
  logic [18:0] tag_base;
  int          traffic_profile;
  int          traffic_load;
  bit          allow_faults;
  int          write_rate;
  logic [7:0]  set_pool [$];
  logic [18:0] tag_pool [$];
  bit          quiet_set [256];
  bit          single_set [256];
  bit          risky_set [256];
  int          busy_set [4][256];
  int          busy_any [256];
  bit          castout_fill_busy [4];
  int          castout_block_until [4];

  function automatic void report(string text);
    error_count++;
    if (error_count <= 40)
      $display("%0t ERROR %s", $realtime, text);
    if (!trace_dumped) begin
      trace_dumped = 1;
      $display("last tenures before the first error (E0 cycle, tenure, answer):");
      foreach (trace[i])
        $display("  %s", trace[i]);
    end
  endfunction

  function automatic tenure_t make(int master, logic [4:0] tt, logic [26:0] line, bit way);
    tenure_t t;
    t.line = line;
    t.parity = address_parity(line);
    t.tt = tt;
    t.master = master[2:0];
    t.way = way;
    t.global_n = 0;
    return t;
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    #(CORE_FIRST_EDGE);
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
      wait (!core_stopped);
    end
  end

  initial begin
    bus_period = 20.0;
    bus_shift = 0.0;
    bus_cycle = 0;
    drive_idle();
    #(4.0);
    forever begin
      bus_clk = 1;
      bus_cycle++;
      edge_time[bus_cycle % 64] = $realtime;
      sample_tenure();
      #(5.0);
      drive_next();
      #(bus_period / 2.0 - 5.0);
      bus_clk = 0;
      #(bus_period / 2.0 - 1.0 + bus_shift);
      bus_shift = 0.0;
      check_slot(bus_cycle + 1);
      #(1.0);
    end
  end

  always @(posedge rst_n) begin
    rise_edge = bus_cycle + 1;
    rise_seen = 1;
  end

  always @(negedge rst_n)
    scan_bit = 0;

  initial begin
    #(1.0);
    repeat (2) @(posedge bus_clk);
    judging = 1;
  end

  initial begin
    #(4ms);
    report("watchdog: the run did not finish in 4 ms of simulated time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // bus driver

  function automatic void drive_idle();
    bus_ts_n = 1;
    bus_a = 27'($urandom);
    bus_ap = 4'($urandom);
    bus_tt = 5'($urandom);
    bus_mid = 3'($urandom);
    bus_way = 1'($urandom);
    bus_gbl_n = 1'($urandom);
  endfunction

  function automatic void drive_tenure(tenure_t t, int id);
    logic [7:0] s;
    bus_ts_n = 0;
    bus_a = t.line;
    bus_ap = t.parity;
    bus_tt = t.tt;
    bus_mid = t.master;
    bus_way = t.way;
    bus_gbl_n = t.global_n;
    driven = t;
    driven_valid = 1;
    driven_id = id;
    s = set_of(t.line);
    busy_any[s]++;
    if (from_processor(t) && !t.global_n) begin
      busy_set[t.master][s]++;
      if (is_co_fill(t))
        castout_fill_busy[t.master] = 1;
      if (t.tt == TT_CASTOUT && system.buffer_valid[t.master] && system.buffer_line[t.master] == t.line) begin
        system.buffer_issued[t.master] = 1;
        castout_block_until[t.master] = bus_cycle + (risky_set[s] ? 120 : 2);
      end
    end
  endfunction

  function automatic void drive_next();
    tenure_t t;
    request_t r;
    driven_valid = 0;
    if (directed.size() > 0) begin
      r = directed.pop_front();
      if (r.idle)
        drive_idle();
      else
        drive_tenure(r.tenure, r.id);
    end else if (traffic_on && $urandom_range(0, 99) < traffic_load && make_tenure(t)) begin
      drive_tenure(t, next_id);
      next_id++;
    end else
      drive_idle();
    local_writes();
  endfunction

  function automatic void sample_tenure();
    flight_t f;
    if (!driven_valid)
      return;
    f.tenure = driven;
    f.id = driven_id;
    f.cycle = bus_cycle;
    f.sampled_at = $realtime;
    f.closed = closed;
    f.early = closed && disturb_kind == DISTURB_BIST && $realtime - disturb_time < 4 * bus_period + 1.0;
    f.filter = filter_mode;
    f.epoch = directory_epoch;
    f.conflict = 0;
    if (is_coherent(driven) && from_processor(driven) && driven.tt == TT_INVAL)
      foreach (kill_line[i])
        if (kill_line[i] == driven.line && kill_master[i] != driven.master &&
            kill_cycle[i] >= bus_cycle - 8)
          f.conflict = 1;
    while (kill_cycle.size() > 0 && kill_cycle[0] < bus_cycle - 8) begin
      void'(kill_line.pop_front());
      void'(kill_cycle.pop_front());
      void'(kill_master.pop_front());
    end
    if (is_kill(driven) && parity_good(driven)) begin
      kill_line.push_back(driven.line);
      kill_cycle.push_back(bus_cycle);
      kill_master.push_back(driven.master);
    end
    flight.push_back(f);
    driven_valid = 0;
  endfunction

  // answer checks at E8

  function automatic answer_t pins();
    answer_t a;
    a.snoop = snp_en;
    a.shared_n = rsp_shd_n;
    a.modified_n = rsp_mod_n;
    a.retry_n = rsp_rty_n;
    return a;
  endfunction

  function automatic void check_slot(int n);
    answer_t a;
    flight_t f;
    bit have;
    bit hold_required;
    bit hold_allowed;
    a = pins();
    // scan mode puts the chain ends on the snp_en pads, and the bench sends no tenure then
    if (test_mode && scan_bit)
      a.snoop = ANSWER_NONE.snoop;
    have = flight.size() > 0 && flight[0].cycle == n - 8;
    if (have)
      f = flight.pop_front();
    hold_allowed = !rst_n || rise_seen && n - rise_edge <= 12;
    hold_required = !rst_n || rise_seen && n - rise_edge <= 7;
    if (have)
      retire(f, a, judging && hold_required, hold_allowed);
    else if (judging) begin
      if (hold_required && a != ANSWER_RETRY)
        report($sformatf("slot %0d in the chip reset hold shows %s, not the retry answer", n,
                         show_answer(a)));
      else if (!hold_required && a != ANSWER_NONE && !(hold_allowed && a == ANSWER_RETRY))
        report($sformatf("idle slot %0d shows %s", n, show_answer(a)));
    end
  endfunction

  function automatic void add_closed(tenure_t t, bit early, ref answer_t allowed [$]);
    if (!is_coherent(t))
      allowed.push_back(ANSWER_NONE);
    else if (!parity_good(t))
      allowed.push_back(ANSWER_RETRY);
    else if (is_processor_castout(t)) begin
      allowed.push_back(ANSWER_NONE);
      allowed.push_back(ANSWER_UNFILTERED);
    end else if (t.tt == TT_INVAL) begin
      allowed.push_back(ANSWER_RETRY);
      if (early)
        allowed.push_back(ANSWER_UNFILTERED);
    end else
      allowed.push_back(ANSWER_UNFILTERED);
  endfunction

  function automatic void expect_log(int source, int macro, int s);
    registers.log_add(source, macro, s);
  endfunction

  function automatic int sets_maybe_held(logic [7:0] s, int cycle);
    int count;
    count = 0;
    for (int k = 0; k < 256; k++)
      if (k != s && cycle <= held_until[k])
        count++;
    return count;
  endfunction

  // a repair that this tenure finds enters the model before its answer is computed
  function automatic void add_exact(flight_t f, answer_t observed, ref answer_t allowed [$], output bit counted);
    tenure_t t;
    logic [7:0] s;
    bit first_access;
    bit bank_error;
    bit held;
    int sources [$];
    int macros [$];
    t = f.tenure;
    s = set_of(t.line);
    counted = is_coherent(t);
    if (!is_coherent(t)) begin
      allowed.push_back(ANSWER_NONE);
      return;
    end
    if (!parity_good(t)) begin
      allowed.push_back(ANSWER_RETRY);
      expect_log(4, 0, s);
      tally_parity++;
      return;
    end
    if (from_processor(t) && t.tt == TT_INVAL && f.conflict) begin
      allowed.push_back(ANSWER_RETRY);
      return;
    end

    first_access = directory.set_has_error(s);
    bank_error = directory.set_has_bank_error(s);

    // whether four other sets are still held does not show at the pins, so a retry here is taken
    // as the outcome with every held-set register in use, which leaves the error in place
    if (bank_error && observed == ANSWER_RETRY && sets_maybe_held(s, f.cycle) >= 4 &&
        !(is_co_fill(t) && directory.castout_valid[t.master])) begin
      allowed.push_back(ANSWER_RETRY);
      expect_log(6, directory.first_bank_error(s), s);
      full_register_retries++;
      return;
    end

    if (first_access) begin
      directory.repair(s, sources, macros);
      // an error armed for the set goes into the repair write, and the replay finds it
      if (directory.plant_on_write(s)) begin
        directory.repair(s, sources, macros);
        tally_repairs++;
      end
      foreach (sources[i]) begin
        expect_log(sources[i], macros[i], s);
        if (sources[i] == 1 || sources[i] == 3)
          tally_bank_errors++;
        if (sources[i] == 2 || sources[i] == 3)
          tally_backup_errors++;
      end
      tally_repairs++;
      held_until[s] = f.cycle + 48;
      held_limit[s] = f.cycle + 1024;
    end
    held = f.cycle <= held_until[s];

    if (is_co_fill(t) && directory.castout_valid[t.master]) begin
      allowed.push_back(ANSWER_RETRY);
      return;
    end
    if (first_access && bank_error && !scrub_possible) begin
      allowed.push_back(ANSWER_UNFILTERED);
      if (is_processor_castout(t))
        allowed.push_back(ANSWER_NONE);
    end else begin
      if (is_processor_castout(t))
        allowed.push_back(ANSWER_NONE);
      else begin
        if (f.filter != 0)
          allowed.push_back(directory.filtered(t));
        if (f.filter != 1)
          allowed.push_back(ANSWER_UNFILTERED);
      end
      if (held)
        allowed.push_back(ANSWER_UNFILTERED);
    end
    if (is_co_fill(t) && f.cycle <= castout_uncertain_until[t.master])
      allowed.push_back(ANSWER_RETRY);
  endfunction

  function automatic void retire(flight_t f, answer_t a, bit hold_required, bit hold_allowed);
    tenure_t t;
    answer_t allowed [$];
    bit closed_rule;
    bit exact_ok;
    bit early;
    bit tracked;
    bit counted;
    bit accepted;
    realtime e7;
    logic [7:0] s;
    string list;

    t = f.tenure;
    s = set_of(t.line);
    tracked = !f.closed && f.epoch == directory_epoch;
    closed_rule = f.closed;
    exact_ok = !f.closed;
    early = f.early;
    counted = 0;
    if (!f.closed && disturb_time > f.sampled_at) begin
      early = disturb_kind == DISTURB_BIST;
      if (disturb_kind == DISTURB_FILTER) begin
        e7 = edge_time[(f.cycle + 7) % 64];
        // the reset clears the bus domain just after the second or third bus_clk edge after
        // soft_reset rises, so the answer loaded at the third edge may be either one
        closed_rule = e7 >= disturb_time + 2 * bus_period - 0.5;
        exact_ok = e7 <= disturb_time + 3 * bus_period + 0.5;
      end else
        closed_rule = 1;
    end

    // the hold retries every slot
    if (hold_required) begin
      allowed.push_back(ANSWER_RETRY);
    end else begin
      if (hold_allowed)
        allowed.push_back(ANSWER_RETRY);
      if (closed_rule)
        add_closed(t, early, allowed);
      if (exact_ok && tracked)
        add_exact(f, a, allowed, counted);
    end

    accepted = 0;
    list = "";
    foreach (allowed[i]) begin
      if (allowed[i] == a)
        accepted = 1;
      list = {list, (i > 0) ? " or " : "", show_answer(allowed[i])};
    end
    if (judging && !accepted)
      report($sformatf("E0 cycle %0d %s: answer %s, expected %s", f.cycle, show_tenure(t),
                       show_answer(a), list));

    if (a.retry_n) begin
      if (judging)
        system.check_safety(t, a);
      if (tracked && is_coherent(t)) begin
        if (directory.update(t, a))
          void'(directory.plant_on_write(s));
        if (a == ANSWER_UNFILTERED && f.cycle <= held_until[s] && f.filter == 1)
          held_until[s] = (f.cycle + 16 > held_limit[s]) ? held_limit[s] :
                          (f.cycle + 16 > held_until[s]) ? f.cycle + 16 : held_until[s];
        if (is_processor_castout(t) && f.cycle <= held_until[s])
          castout_uncertain_until[t.master] = f.cycle + 64;
      end
      system.complete(t, a);
    end else if (is_processor_castout(t) && system.buffer_valid[t.master] &&
                 system.buffer_line[t.master] == t.line)
      system.buffer_issued[t.master] = 0;

    while (system.errors.size() > 0)
      report($sformatf("E0 cycle %0d %s answered %s: %s", f.cycle, show_tenure(t), show_answer(a),
                       system.errors.pop_front()));

    if (counted && tracked && closed_rule == 0) begin
      tally_tenures++;
      for (int p = 0; p < 4; p++)
        if (a.snoop[p])
          tally_snoops[p]++;
      if (!a.retry_n)
        tally_retries++;
    end
    if (is_coherent(t) && f.cycle >= window_start && f.cycle < window_end) begin
      window_tenures++;
      if (a.retry_n)
        window_answered++;
    end

    busy_any[s]--;
    if (from_processor(t) && !t.global_n) begin
      busy_set[t.master][s]--;
      if (is_co_fill(t))
        castout_fill_busy[t.master] = 0;
    end
    result[f.id] = a;
    trace.push_back($sformatf("%0d %s -> %s", f.cycle, show_tenure(t), show_answer(a)));
    if (trace.size() > 24)
      void'(trace.pop_front());
  endfunction

  // processor behaviour

  function automatic logic [26:0] pool_line();
    return line_of(tag_pool[$urandom_range(0, tag_pool.size() - 1)],
                   set_pool[$urandom_range(0, set_pool.size() - 1)]);
  endfunction

  function automatic bit can_touch(int p, logic [7:0] s);
    if (quiet_set[s] || busy_set[p][s] != 0)
      return 0;
    return !single_set[s] || busy_any[s] == 0;
  endfunction

  function automatic bit recent_kill(logic [26:0] line, int p);
    foreach (kill_line[i])
      if (kill_line[i] == line && kill_master[i] != p && kill_cycle[i] >= bus_cycle - 8)
        return 1;
    return 0;
  endfunction

  function automatic bit castout_free(int p);
    return !system.buffer_valid[p] && !castout_fill_busy[p] && bus_cycle >= castout_block_until[p];
  endfunction

  function automatic bit processor_tenure(int p, output tenure_t t);
    logic [26:0] x;
    logic [7:0] s;
    int w;
    int roll;
    bit no_retry;
    no_retry = traffic_profile == PROFILE_WORKLOAD;

    if (system.buffer_valid[p] && !system.buffer_issued[p]) begin
      s = set_of(system.buffer_line[p]);
      if (!can_touch(p, s) || no_retry && risky_set[s])
        return 0;
      t = make(p, TT_CASTOUT, system.buffer_line[p], system.buffer_way[p]);
      return 1;
    end

    for (int attempt = 0; attempt < 4; attempt++) begin
      roll = $urandom_range(0, 99);
      s = set_pool[$urandom_range(0, set_pool.size() - 1)];
      w = $urandom_range(0, 1);
      if (!can_touch(p, s))
        continue;

      if (roll < 12) begin
        for (int k = 0; k < 2; k++) begin
          int v;
          v = w ^ k;
          x = line_of(system.cache_tag[p][1][s][v], s);
          if (system.cache_state[p][1][s][v] == LINE_SHARED && !(no_retry && recent_kill(x, p))) begin
            t = make(p, TT_INVAL, x, v);
            return 1;
          end
        end
      end else if (roll < 17) begin
        for (int k = 0; k < 2; k++) begin
          int v;
          v = w ^ k;
          x = line_of(system.cache_tag[p][1][s][v], s);
          if (system.cache_state[p][1][s][v] == LINE_MODIFIED && !(no_retry && risky_set[s]) &&
              !(system.buffer_valid[p] && system.buffer_line[p] == x)) begin
            t = make(p, TT_CASTOUT, x, v);
            return 1;
          end
        end
      end else if (roll < 42) begin
        x = line_of(tag_pool[$urandom_range(0, tag_pool.size() - 1)], s);
        if (system.find_way(p, 0, x) >= 0 || system.owns(p, x) ||
            system.buffer_valid[p] && system.buffer_line[p] == x)
          continue;
        t = make(p, TT_IFETCH, x, w);
        return 1;
      end else begin
        x = line_of(tag_pool[$urandom_range(0, tag_pool.size() - 1)], s);
        if (system.find_way(p, 1, x) >= 0 || system.buffer_valid[p] && system.buffer_line[p] == x)
          continue;
        if (system.cache_state[p][1][s][w] == LINE_MODIFIED) begin
          if (!castout_free(p) || no_retry && risky_set[s]) begin
            w = w ^ 1;
            if (system.cache_state[p][1][s][w] == LINE_MODIFIED)
              continue;
          end
        end
        if (system.cache_state[p][1][s][w] == LINE_MODIFIED)
          t = make(p, roll < 72 ? TT_READ_CO : TT_RWITM_CO, x, w);
        else
          t = make(p, roll < 72 ? TT_READ : TT_RWITM, x, w);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit noncaching_tenure(int m, output tenure_t t);
    logic [26:0] x;
    logic [7:0] s;
    int roll;
    roll = $urandom_range(0, 99);
    if (allow_faults && roll < 4) begin
      x = {8'hFF, 11'($urandom), 8'($urandom)};
      t = make(m, 5'($urandom_range(1, 7)), x, 1'($urandom));
      t.global_n = 1;
      if (roll < 2) begin
        t.global_n = 0;
        t.tt = (roll == 0) ? 5'b00000 : 5'($urandom_range(8, 31));
      end
      return 1;
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      x = pool_line();
      s = set_of(x);
      if (quiet_set[s] || single_set[s] && busy_any[s] != 0)
        continue;
      if (guarded())
        t = make(m, TT_READ, x, 0);
      else
        t = make(m, 5'($urandom_range(1, 7)), x, 1'($urandom));
      return 1;
    end
    return 0;
  endfunction

  // issue only non-caching reads while the core may open, so that no tenure near the opening changes the directory
  function automatic bit guarded();
    return closed && $realtime >= guard_at;
  endfunction

  function automatic bit make_tenure(output tenure_t t);
    int first;
    int m;
    bit made;
    made = 0;
    if (set_pool.size() == 0 || tag_pool.size() == 0)
      return 0;
    first = $urandom_range(0, 7);
    for (int k = 0; k < 8 && !made; k++) begin
      m = (first + k) % 8;
      if (m < 4 && !guarded())
        made = processor_tenure(m, t);
      else if (m >= 4)
        made = noncaching_tenure(m, t);
    end
    if (made && allow_faults && !guarded() && $urandom_range(0, 99) < 2 && !t.global_n)
      t.parity = t.parity ^ (4'b1 << $urandom_range(0, 3));
    return made;
  endfunction

  function automatic void local_writes();
    logic [7:0] s;
    int w;
    if (!traffic_on || write_rate == 0 || set_pool.size() == 0)
      return;
    for (int p = 0; p < 4; p++) begin
      if ($urandom_range(0, 99) >= write_rate)
        continue;
      s = set_pool[$urandom_range(0, set_pool.size() - 1)];
      w = $urandom_range(0, 1);
      if (busy_set[p][s] == 0 &&
          (system.cache_state[p][1][s][w] == LINE_EXCLUSIVE || system.cache_state[p][1][s][w] == LINE_MODIFIED))
        system.local_write(p, s, w);
    end
  endfunction

  // directed tenures

  task automatic send(tenure_t t, output int id);
    request_t r;
    r.idle = 0;
    r.tenure = t;
    r.id = next_id;
    id = next_id;
    next_id++;
    directed.push_back(r);
  endtask

  task automatic send_gap(int n);
    request_t r;
    r.idle = 1;
    repeat (n)
      directed.push_back(r);
  endtask

  task automatic settle();
    int guard;
    guard = 0;
    while ((directed.size() > 0 || flight.size() > 0 || driven_valid) && guard < 20000) begin
      @(posedge bus_clk);
      guard++;
    end
    repeat (2) @(posedge bus_clk);
  endtask

  task automatic run_tenure(tenure_t t, output answer_t a);
    int id;
    send(t, id);
    settle();
    a = result[id];
  endtask

  task automatic drain();
    traffic_on = 0;
    settle();
  endtask

  function automatic void expect_that(bit condition, string what);
    if (!condition)
      report($sformatf("directed check failed: %s", what));
  endfunction

  // spi host; bit n of spi_miso is read just before rising edge n

  realtime spi_half = 25.0;
  realtime last_bit40;

  function automatic void disturb(int kind);
    closed = 1;
    guard_at = 1.0e12;
    disturb_time = $realtime;
    disturb_kind = kind;
    filter_mode = 0;
    if (kind == DISTURB_BIST)
      registers.filter_enable = 0;
    else begin
      registers.reset();
      scrub_possible = 0;
    end
  endfunction

  task automatic spi_frame(input bit write, input logic [6:0] address, input logic [31:0] data_in,
                           output logic [7:0] status, output logic [31:0] data_out,
                           input int length = 48, input int event_kind = 0);
    logic [47:0] out_bits;
    logic [47:0] in_bits;
    out_bits = {write, address, write ? data_in : 32'h0, 8'h00};
    in_bits = '0;
    spi_cs_n = 0;
    spi_mosi = out_bits[47];
    for (int i = 1; i <= length; i++) begin
      #(spi_half - 1.0);
      in_bits[48 - i] = spi_miso;
      #(1.0);
      spi_sck = 1;
      if (i == 40) begin
        last_bit40 = $realtime;
        if (write && address == REG_TEST && rst_n)
          scan_bit = data_in[1];
        if (write && event_kind != 0)
          disturb(event_kind);
      end
      #(spi_half);
      spi_sck = 0;
      if (i < 48)
        spi_mosi = out_bits[47 - i];
    end
    #(spi_half);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(2 * spi_half);
    status = write ? in_bits[7:0] : in_bits[39:32];
    data_out = write ? 32'h0 : in_bits[31:0];
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data, output logic [7:0] status);
    spi_frame(0, address, 32'h0, status, data);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data, output logic [7:0] status,
                           input int event_kind = 0);
    logic [31:0] unused;
    spi_frame(1, address, data, status, unused, 48, event_kind);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
    logic [7:0] status;
    spi_read(address, data, status);
    if (status !== STATUS_OK)
      report($sformatf("SPI read of %02h: status %02h, expected %02h", address, status, STATUS_OK));
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] data, input int event_kind = 0);
    logic [7:0] status;
    spi_write(address, data, status, event_kind);
    if (status !== STATUS_OK)
      report($sformatf("SPI write of %08h to %02h: status %02h, expected %02h", data, address, status,
                       STATUS_OK));
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      report($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data,
                       value, mask));
  endtask

  // tenures sampled while the write crosses may see either setting

  task automatic set_control(input logic [31:0] value);
    filter_mode = 2;
    if (value & SCRUB_ENABLE)
      scrub_possible = 1;
    reg_write(REG_CONTROL, value);
    registers.control_write(value);
    repeat (3) @(posedge bus_clk);
    filter_mode = registers.filter_enable;
  endtask

  // reset, clear and reopen

  function automatic void mark_release(realtime release_time);
    if (release_time + 1.5us < guard_at)
      guard_at = release_time + 1.5us;
  endfunction

  function automatic void reopen();
    guard_at = 1.0e12;
    directory.clear();
    directory_epoch++;
    closed = 0;
    filter_mode = 0;
    for (int s = 0; s < 256; s++) begin
      held_until[s] = -1;
      held_limit[s] = -1;
    end
    for (int p = 0; p < 4; p++)
      castout_uncertain_until[p] = -1;
  endfunction

  task automatic wait_ready(input realtime release_time);
    realtime limit;
    mark_release(release_time);
    limit = release_time + 12us;
    while (!rdy && $realtime < limit)
      @(posedge bus_clk);
    if (!rdy)
      report("rdy did not rise within 12 us of the reset release");
    else if ($realtime - release_time < 3.0us)
      report($sformatf("rdy rose %0t after the release, before a 256-slot clear could end",
                       $realtime - release_time));
    repeat (6) @(posedge bus_clk);
    reopen();
  endtask

  // move the traffic to new tags, because the directory keeps stale ones after the invalidation
  task automatic invalidate_and_enable(input logic [31:0] value, input bit resume);
    int tags;
    drain();
    system.invalidate_all();
    tags = tag_pool.size();
    tag_base = tag_base + 19'h00111;
    tag_pool.delete();
    for (int k = 0; k < tags; k++)
      tag_pool.push_back(tag_base + 19'(k * 19'h2345));
    traffic_on = resume;
    set_control(value);
  endtask

  task automatic chip_reset(input realtime length);
    disturb(DISTURB_CHIP);
    rst_n = 0;
    #(length);
    rst_n = 1;
    mark_release($realtime);
    #(5.0);
  endtask

  task automatic check_log_clean(input string where);
    logic [31:0] data;
    reg_read(REG_LOG_STATUS, data);
    if (data !== 32'h0)
      report($sformatf("%s: LOG_STATUS %08h, the log should be empty (no late response)", where, data));
  endtask

  // log against expected errors

  task automatic check_log(input string where);
    logic [31:0] data;
    logic [31:0] entry;
    bit used [$];
    reg_read(REG_LOG_STATUS, data);
    if (data !== registers.log_status())
      report($sformatf("%s: LOG_STATUS %08h, expected %0d entries and %0d lost", where, data,
                       registers.log_count(), registers.log_lost()));
    foreach (registers.log_source[i])
      used.push_back(0);
    for (int k = 0; k < 8 && k < data[3:0]; k++) begin
      bit found;
      reg_read(REG_LOG0 + 7'(k), entry);
      found = 0;
      foreach (registers.log_source[i])
        if (!found && !used[i] && entry[31:28] == registers.log_source[i] &&
            entry[27:24] == registers.log_macro[i] && entry[23:16] == registers.log_set[i]) begin
          used[i] = 1;
          found = 1;
        end
      if (!found)
        report($sformatf("%s: log entry %0d reads %08h, which no expected error explains", where, k, entry));
    end

    // software clears with the value that it read
    reg_write(REG_LOG_STATUS, data);
    void'(registers.log_status_write(data));
    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(),
                    $sformatf("%s: clear with the value read", where));
  endtask

  task automatic clear_counters();
    reg_write(REG_CONTROL, registers.control_read() | COUNTER_CLEAR);
    registers.control_write(registers.control_read() | COUNTER_CLEAR);
    tally_tenures = 0;
    for (int p = 0; p < 4; p++)
      tally_snoops[p] = 0;
    tally_retries = 0;
    tally_parity = 0;
    tally_bank_errors = 0;
    tally_backup_errors = 0;
    tally_repairs = 0;
  endtask

  task automatic check_counters(input string where, input bit traffic_counts);
    int expected [11];
    logic [31:0] data;
    expected[0] = tally_tenures;
    for (int p = 0; p < 4; p++)
      expected[1 + p] = tally_snoops[p];
    expected[5] = tally_retries;
    expected[6] = tally_parity;
    expected[7] = tally_bank_errors;
    expected[8] = tally_backup_errors;
    expected[9] = tally_repairs;
    for (int k = traffic_counts ? 0 : 6; k < 10; k++) begin
      reg_read(REG_COUNTER0 + 7'(k), data);
      if (data != expected[k])
        report($sformatf("%s: counter %02h reads %0d, expected %0d", where, 8'h20 + k, data, expected[k]));
    end
  endtask

  task automatic bring_up();
    logic [31:0] data;
    logic [7:0] status;
    realtime released;
    disturb(DISTURB_CHIP);
    rst_n = 0;
    #(100.0);
    rst_n = 1;
    released = $realtime;
    #(5.0);

    // first frame after rst_n
    spi_read(REG_ID, data, status);
    if (status !== STATUS_OK || data !== CHIP_ID)
      report($sformatf("first SPI read after rst_n: status %02h ID %08h", status, data));

    wait_ready(released);
    expect_register(REG_STATUS, 32'h70F, 32'h003, "after the first clear");
  endtask

  // error planting

  task automatic plant(input int macro, input int bit_index, input logic [7:0] s, input bit with_backup = 0);
    int guard;
    quiet_set[s] = 1;
    guard = 0;
    while ((busy_any[s] != 0 || driven_valid && set_of(driven.line) == s ||
            directed.size() > 0) && guard < 1000) begin
      @(posedge bus_clk);
      guard++;
    end
    repeat (2) @(posedge bus_clk);
    reg_write(REG_INJECT, {1'b1, with_backup, 6'h0, s, 4'h0, 4'(macro), 2'b0, 6'(bit_index)});
    directory.arm(macro, bit_index, s, with_backup);
    single_set[s] = 1;
    quiet_set[s] = 0;
  endtask

  task automatic wait_planted(input logic [7:0] s);
    int guard;
    guard = 0;
    while (directory.inject_armed && guard < 4000) begin
      @(posedge bus_clk);
      guard++;
    end
    if (directory.inject_armed)
      report($sformatf("no tenure wrote set %02h after INJECT was armed", s));
    single_set[s] = 0;
  endtask

  // pools

  task automatic use_pools(input int sets, input int tags, input int first_set);
    set_pool.delete();
    tag_pool.delete();
    for (int k = 0; k < sets; k++)
      set_pool.push_back(8'(first_set + 37 * k));
    for (int k = 0; k < tags; k++)
      tag_pool.push_back(tag_base + 19'(k * 19'h2345));
  endtask

  // peak workload

  task automatic test_workload();
    logic [31:0] data;
    logic [7:0] planted [$];
    logic [7:0] s;
    real figure;
    bring_up();
    use_pools(24, 6, 3);
    traffic_profile = PROFILE_WORKLOAD;
    traffic_load = 100;
    allow_faults = 0;
    write_rate = 10;
    set_control(FILTER_ENABLE | FILTER_SET | SCRUB_ENABLE);
    clear_counters();
    traffic_on = 1;
    repeat (100) @(posedge bus_clk);

    window_start = bus_cycle + 1;
    window_end = window_start + 2000;

    // one repair at a time through the window
    for (int k = 0; k < 3; k++) begin
      s = set_pool[5 + 7 * k];
      planted.push_back(s);
      risky_set[s] = 1;
      plant(2 * k + 1, 24 * (k % 2) + 5 + k, s);
      wait_planted(s);
      repeat (200) @(posedge bus_clk);
      risky_set[s] = 0;
    end
    while (bus_cycle < window_end + 10)
      @(posedge bus_clk);

    figure = real'(window_answered) / real'(window_end - window_start);
    $display("workload: %0d tenures in %0d bus clocks, %0d answered without retry", window_tenures,
             window_end - window_start, window_answered);
    $display("FIGURE snoops_per_bus_clock %0.3f", figure);
    if (figure < 1.0)
      report($sformatf("throughput %0.3f tenures per bus clock, below one", figure));

    drain();
    foreach (planted[i]) begin
      answer_t a;
      run_tenure(make(4, TT_READ, line_of(tag_pool[0], planted[i]), 0), a);
    end
    reg_read(REG_PENDING, data);
    $display("pending table: most entries %0d of %0d, now %0d", data[13:8], data[21:16], data[5:0]);
    if (data[5:0] != 0)
      report($sformatf("pending table holds %0d entries after the traffic", data[5:0]));
    reg_read(REG_COUNTER0 + 7'h5, data);
    $display("retries given by the core: %0d", data);
    reg_read(REG_COUNTER0 + 7'hA, data);
    $display("scrub passes: %0d", data);
    if (data == 0)
      report("the scrubber completed no pass at scrub_rate 0");
    check_counters("workload", 1);
    check_log("workload");
    expect_register(REG_STATUS, 32'h70F, 32'h007, "after the workload");
  endtask

  // protocol mix

  task automatic test_protocol();
    bring_up();
    use_pools(8, 5, 11);
    traffic_profile = PROFILE_MIX;
    traffic_load = 85;
    allow_faults = 1;
    write_rate = 15;
    traffic_on = 1;
    set_control(FILTER_ENABLE | FILTER_SET);
    repeat (1500) @(posedge bus_clk);
    set_control(32'h0);
    repeat (400) @(posedge bus_clk);
    set_control(FILTER_ENABLE | FILTER_SET);
    use_pools(3, 4, 90);
    repeat (800) @(posedge bus_clk);
    drain();
    check_log("protocol");
    if (irq_n !== 1'b1)
      report("irq_n is low with every interrupt disabled");
    expect_register(REG_STATUS, 32'h70F, 32'h007, "after the protocol mix");

    // scrub interval at rate 15
    // the scrubber has not run since the reset, so set 2 is its third read, due 2 to 3 intervals
    // of 65,536 cycles after scrub_enable is set
    begin
      logic [31:0] repairs;
      logic [31:0] data;
      realtime started;
      int sources [$];
      int macros [$];
      recovery_carrier(1, 3, 8'h02, make(2, TT_READ, line_of(19'h0E00, 8'h02), 0));
      reg_read(REG_COUNTER0 + 7'h9, repairs);
      started = $realtime;
      set_control(FILTER_ENABLE | FILTER_SET | SCRUB_ENABLE | 32'hF0);
      #(started + 850us - $realtime);
      reg_read(REG_COUNTER0 + 7'h9, data);
      if (data != repairs)
        report($sformatf("scrubber repaired set 02 %0t after scrub_enable at scrub_rate 15", $realtime - started));
      #(started + 1500us - $realtime);
      reg_read(REG_COUNTER0 + 7'h9, data);
      if (data != repairs + 1)
        report("scrubber did not repair set 02 within three intervals at scrub_rate 15");
      set_control(FILTER_ENABLE | FILTER_SET);
      directory.repair(8'h02, sources, macros);
      foreach (sources[i])
        expect_log(sources[i], macros[i], 8'h02);
      check_log("scrub interval");
    end
  endtask

  // parity errors and repairs

  task automatic recovery_carrier(input int macro, input int bit_index, input logic [7:0] s,
                                  input tenure_t carrier, input bit with_backup = 0);
    answer_t a;
    plant(macro, bit_index, s, with_backup);
    run_tenure(carrier, a);
    wait_planted(s);
  endtask

  // four held sets
  // Five sets with planted errors are looked up in consecutive bus cycles. The first set's repair
  // write carries a second error, so its first replay fails and it is still held when the fifth
  // lookup finds a bank way and its backup entry failing. With no held-set register free, that
  // lookup is retried and leaves both errors for P2's second READ.
  task automatic four_held_sets(input int pass);
    answer_t a;
    int id [5];
    logic [7:0] sets [5];
    logic [31:0] data;
    for (int k = 0; k < 5; k++)
      sets[k] = 8'h10 + 8'(8 * pass + k);
    clear_counters();

    // planted errors
    run_tenure(make(1, TT_IFETCH, line_of(19'h600, sets[4]), 0), a);
    for (int k = 0; k < 4; k++)
      recovery_carrier(2 * k + 1, 4, sets[k], make(k, TT_READ, line_of(19'h610 + 19'(k), sets[k]), 0));
    recovery_carrier(2, 5, sets[4], make(0, TT_READ, line_of(19'h601, sets[4]), 0), 1);
    plant(0, 24 + 6, sets[0]);

    // five lookups
    bus_shift = 1.7;
    @(posedge bus_clk);
    send_gap(pass);
    for (int k = 0; k < 5; k++)
      send(make((k + 2) % 4, TT_READ, line_of(19'h620 + 19'(k), sets[k]), 1), id[k]);
    settle();
    wait_planted(sets[0]);
    for (int k = 0; k < 4; k++)
      expect_that(result[id[k]] == ANSWER_UNFILTERED, $sformatf("lookup %0d of the four held sets", k));
    $display("four held sets, pass %0d: the fifth lookup is answered %s", pass, show_answer(result[id[4]]));

    // repair of the fifth set
    repeat (40) @(posedge bus_clk);
    run_tenure(make(2, TT_READ, line_of(19'h624, sets[4]), 1), a);
    repeat (40) @(posedge bus_clk);
    run_tenure(make(3, TT_READ, line_of(19'h630, sets[4]), 0), a);
    expect_that(a.snoop[1] && !a.modified_n,
                $sformatf("both of P1's instruction ways lost-owned after the repair (pass %0d)", pass));
    reg_read(REG_COUNTER0 + 7'h9, data);
    if (data != tally_repairs)
      report($sformatf("four held sets, pass %0d: %0d repairs written, expected %0d", pass, data, tally_repairs));
    check_log($sformatf("four held sets, pass %0d", pass));
  endtask

  // release behind a failed check
  // P1's READ_CO is retried on its occupied castout register, yet its lookup finds the error
  // in set S and holds S with nothing deferred. P2's READ finds an error in another set in the
  // next read slot, and P0's READ of S, answered from the held set, follows in the one after.
  // Only some phases of the two clocks put the three in consecutive read slots.
  task automatic release_behind_failed_check(input int pass);
    answer_t a;
    int id [3];
    logic [7:0] s;
    logic [7:0] other;
    s = 8'hF0 + 8'(pass);
    other = 8'hF8 + 8'(pass);
    recovery_carrier(0, 24 + 3, s, make(1, TT_RWITM, line_of(19'h710, s), 0));
    system.local_write(1, s, 0);
    recovery_carrier(6, 4, other, make(3, TT_READ, line_of(19'h720, other), 0));

    // three tenures
    bus_shift = 1.3;
    @(posedge bus_clk);
    send_gap(pass % 3);
    send(make(1, TT_READ_CO, line_of(19'h711, s), 0), id[0]);
    send(make(2, TT_READ, line_of(19'h721, other), 0), id[1]);
    send(make(0, TT_READ, line_of(19'h712, s), 1), id[2]);
    settle();
    expect_that(result[id[0]] == ANSWER_RETRY, "READ_CO with an occupied castout register is retried");
    expect_that(result[id[1]] == ANSWER_UNFILTERED, "P2's READ finds the error in the other set");
    repeat (40) @(posedge bus_clk);
    run_tenure(make(4, TT_READ, line_of(19'h712, s), 0), a);
    expect_that(a.snoop == 4'b0001, $sformatf("P0's fill from the held set was replayed (pass %0d)", pass));
    check_log($sformatf("release behind a failed check, pass %0d", pass));
  endtask

  task automatic test_recovery();
    answer_t a;
    int id [6];
    logic [7:0] s;
    logic [31:0] data;
    logic [31:0] passes;
    bring_up();
    set_control(FILTER_ENABLE | FILTER_SET);

    // the first pass also queues three entries behind the first table word after the reset
    for (int k = 0; k < 3; k++)
      four_held_sets(k);
    expect_that(full_register_retries > 0, "a lookup found a bank error with every held-set register in use");
    clear_counters();

    // bank tag error
    // the finding tenure takes the first table entry, and lookups of other sets delay its replay
    // until the next tenure to the set has been queued behind it
    s = 8'h31;
    run_tenure(make(0, TT_READ, line_of(19'h111, s), 0), a);
    run_tenure(make(1, TT_IFETCH, line_of(19'h222, s), 1), a);
    recovery_carrier(1, 3, s, make(2, TT_READ, line_of(19'h333, s), 0));
    send(make(3, TT_READ, line_of(19'h111, s), 1), id[0]);
    send(make(2, TT_IFETCH, line_of(19'h555, s), 0), id[1]);
    send(make(4, TT_READ, line_of(19'h123, 8'h32), 0), id[2]);
    send(make(5, TT_READ, line_of(19'h124, 8'h33), 0), id[3]);
    send(make(6, TT_READ, line_of(19'h125, 8'h34), 0), id[4]);
    settle();
    expect_that(result[id[0]] == ANSWER_UNFILTERED, "tenure that finds a bank tag error gets the conservative answer");
    repeat (40) @(posedge bus_clk);
    run_tenure(make(1, TT_RWITM, line_of(19'h444, s), 0), a);
    expect_that(a.snoop == 4'b0001 && !a.modified_n, "lost-owned way of P0 answers any line of its set");
    run_tenure(make(6, TT_READ, line_of(19'h111, s), 0), a);
    expect_that(a.snoop == 4'b1001, "the replay of the first table entry filled P3's way");
    check_log("bank tag error");

    // backup errors
    s = 8'h52;
    run_tenure(make(1, TT_IFETCH, line_of(19'h555, s), 1), a);
    recovery_carrier(8, 16, s, make(0, TT_READ, line_of(19'h666, s), 0));
    run_tenure(make(2, TT_READ, line_of(19'h555, s), 1), a);
    repeat (40) @(posedge bus_clk);
    run_tenure(make(3, TT_RWITM, line_of(19'h555, s), 1), a);
    expect_that(a.snoop == 4'b0110 && a.modified_n, "backup repair leaves the bank ways as they were");
    s = 8'h53;
    run_tenure(make(2, TT_READ, line_of(19'h777, s), 0), a);
    recovery_carrier(9, 8, s, make(3, TT_IFETCH, line_of(19'h778, s), 0));
    run_tenure(make(1, TT_READ, line_of(19'h779, s), 1), a);
    repeat (40) @(posedge bus_clk);
    run_tenure(make(0, TT_READ, line_of(19'h777, s), 1), a);
    expect_that(a.snoop == 4'b0100 && !a.modified_n, "backup 1 repair keeps P2's owned way");
    check_log("backup errors");

    // bank way and backup entry failing together
    s = 8'h3C;
    clear_counters();
    run_tenure(make(0, TT_IFETCH, line_of(19'hC10, s), 0), a);
    run_tenure(make(0, TT_IFETCH, line_of(19'hC11, s), 1), a);
    recovery_carrier(0, 5, s, make(2, TT_READ, line_of(19'hC12, s), 0), 1);
    run_tenure(make(3, TT_READ, line_of(19'hC13, s), 0), a);
    expect_that(a == ANSWER_UNFILTERED, "tenure that finds both copies failing gets the conservative answer");
    repeat (40) @(posedge bus_clk);
    run_tenure(make(2, TT_READ, line_of(19'hC11, s), 1), a);
    expect_that(a.snoop == 4'b0001 && !a.modified_n, "both copies failing leave P0's shared way lost-owned");
    run_tenure(make(0, TT_IFETCH, line_of(19'hC14, s), 0), a);
    run_tenure(make(1, TT_READ, line_of(19'hC15, s), 0), a);
    expect_that(a.snoop == 4'b0001 && !a.modified_n, "both copies failing leave P0's other way lost-owned");
    check_counters("bank and backup failing together", 0);
    check_log("bank and backup failing together");

    // error found by a replay
    s = 8'h3E;
    clear_counters();
    run_tenure(make(0, TT_READ, line_of(19'hD10, s), 0), a);
    run_tenure(make(1, TT_READ, line_of(19'hD11, s), 1), a);
    recovery_carrier(1, 4, s, make(2, TT_READ, line_of(19'hD12, s), 0));
    plant(3, 24 + 6, s);
    run_tenure(make(3, TT_READ, line_of(19'hD13, s), 0), a);
    expect_that(a == ANSWER_UNFILTERED, "tenure that finds the first error gets the conservative answer");
    wait_planted(s);
    repeat (40) @(posedge bus_clk);
    run_tenure(make(6, TT_READ, line_of(19'hD11, s), 0), a);
    expect_that(a.snoop == 4'b0011 && !a.modified_n, "the replay found the error that the repair wrote");
    run_tenure(make(4, TT_READ, line_of(19'hD13, s), 0), a);
    expect_that(a.snoop == 4'b1011, "the failed replay ran again after the second repair");
    check_counters("error found by a replay", 0);
    check_log("error found by a replay");

    // lost-shared upgrade
    s = 8'h73;
    run_tenure(make(1, TT_READ, line_of(19'h888, s), 0), a);
    run_tenure(make(0, TT_READ, line_of(19'h888, s), 1), a);
    recovery_carrier(1, 24 + 5, s, make(2, TT_IFETCH, line_of(19'h889, s), 0));
    run_tenure(make(3, TT_READ, line_of(19'h88A, s), 0), a);
    expect_that(a == ANSWER_UNFILTERED, "tenure that finds the error gets the conservative answer");
    repeat (40) @(posedge bus_clk);
    run_tenure(make(0, TT_INVAL, line_of(19'h888, s), 1), a);
    expect_that(a.retry_n && a.snoop[1], "upgrade from a lost-shared way kills P1's copy");
    system.local_write(0, s, 1);
    run_tenure(make(2, TT_READ, line_of(19'h888, s), 1), a);
    expect_that(a.snoop[0] && !a.modified_n, "lost-shared way became lost-owned after the upgrade");
    check_log("lost-shared upgrade");

    // every tenure to the held set
    s = 8'h94;
    recovery_carrier(3, 30, s, make(1, TT_READ, line_of(19'h999, s), 1));
    clear_counters();
    set_pool.delete();
    set_pool.push_back(s);
    tag_pool.delete();
    for (int k = 0; k < 6; k++)
      tag_pool.push_back(19'h09A0 + 19'(k));
    traffic_profile = PROFILE_MIX;
    traffic_load = 100;
    allow_faults = 0;
    write_rate = 10;
    traffic_on = 1;
    repeat (160) @(posedge bus_clk);
    drain();
    repeat (40) @(posedge bus_clk);
    foreach (tag_pool[k])
      run_tenure(make(4, TT_READ, line_of(tag_pool[k], s), 0), a);
    reg_read(REG_PENDING, data);
    $display("held-set stream: pending table most entries %0d of %0d, now %0d", data[13:8], data[21:16],
             data[5:0]);
    if (data[13:8] == 0)
      report("no tenure of the held-set stream waited in the pending table");
    if (data[5:0] != 0 || data[21:16] < 16 || data[21:16] > 48)
      report($sformatf("PENDING reads %08h after the stream", data));
    expect_register(REG_STATUS, 32'h700, 32'h000, "held sets released after the stream");
    check_counters("held-set stream", 1);
    check_log("held-set stream");

    // replay order after the repair
    for (int d = 1; d <= 4; d++) begin
      s = 8'hB0 + 8'(d);
      recovery_carrier(6, 10, s, make(3, TT_READ, line_of(19'hA00, s), 1));
      send(make(3, TT_IFETCH, line_of(19'hA01, s), 0), id[0]);
      send(make(0, TT_READ, line_of(19'hA02, s), 0), id[1]);
      send_gap(d - 1);
      send(make(1, TT_RWITM, line_of(19'hA02, s), 0), id[2]);
      send_gap(30);
      send(make(2, TT_READ, line_of(19'hA02, s), 0), id[3]);
      settle();
      expect_that(result[id[0]] == ANSWER_UNFILTERED, "tenure that finds the error is answered conservatively");
      expect_that(result[id[2]].snoop[0], $sformatf("RWITM %0d clocks after P0's queued fill snoops P0", d));
      expect_that(result[id[3]].snoop == 4'b0010 && !result[id[3]].modified_n,
                  $sformatf("replays kept bus order (gap %0d)", d));
      check_log($sformatf("replay order, gap %0d", d));
    end

    // release with a tenure in flight
    // each pass moves the bus clock by 1.3 ns and starts on another cycle of three, because the RWITM
    // shares its read slot with the replay of the READ only at some phases of the two clocks
    for (int k = 0; k < 8; k++) begin
      logic [26:0] x;
      s = 8'hC0 + 8'(k);
      x = line_of(19'hE00, s);
      recovery_carrier(4, 5, s, make(3, TT_IFETCH, line_of(19'hE01, s), 0));
      bus_shift = 1.3;
      @(posedge bus_clk);
      send_gap(k % 3);
      send(make(0, TT_READ, x, 0), id[0]);
      send(make(1, TT_RWITM, x, 0), id[1]);
      send(make(2, TT_READ, x, 0), id[2]);
      settle();
      expect_that(result[id[0]] == ANSWER_UNFILTERED, "P0's READ finds the error");
      repeat (40) @(posedge bus_clk);
      run_tenure(make(3, TT_RWITM, x, 0), a);
      expect_that(a.snoop[2], $sformatf("P3's RWITM snoops P2 after the release (pass %0d)", k));
      check_log($sformatf("release with a tenure in flight, pass %0d", k));
    end

    // replay behind a second error
    for (int k = 0; k < 3; k++) begin
      logic [26:0] x;
      s = 8'hE0 + 8'(k);
      x = line_of(19'hF00, s);
      recovery_carrier(1, 4, s, make(3, TT_IFETCH, line_of(19'hF01, s), 0));
      plant(0, 24 + 6, s);
      bus_shift = 1.7;
      @(posedge bus_clk);
      send_gap(k);
      send(make(1, TT_RWITM, x, 0), id[0]);
      send(make(2, TT_READ, x, 0), id[1]);
      settle();
      wait_planted(s);
      expect_that(result[id[0]] == ANSWER_UNFILTERED, "P1's RWITM finds the first error");
      repeat (40) @(posedge bus_clk);
      run_tenure(make(0, TT_RWITM, x, 0), a);
      expect_that(a.snoop[1] && a.snoop[2], $sformatf("P0's RWITM snoops P1 and P2 (pass %0d)", k));
      check_log($sformatf("replay behind a second error, pass %0d", k));
    end

    // castout register of P1 occupied throughout
    fill_modified(1, line_of(19'h700, 8'hEF), 0);
    run_tenure(make(1, TT_READ_CO, line_of(19'h701, 8'hEF), 0), a);
    for (int k = 0; k < 8; k++)
      release_behind_failed_check(k);
    run_tenure(make(1, TT_CASTOUT, line_of(19'h700, 8'hEF), 0), a);

    // repair by the scrubber
    s = 8'hD6;
    run_tenure(make(0, TT_READ, line_of(19'hB00, s), 1), a);
    set_control(FILTER_ENABLE | FILTER_SET | SCRUB_ENABLE);
    reg_read(REG_COUNTER0 + 7'hA, passes);
    recovery_carrier(1, 24 + 7, s, make(2, TT_IFETCH, line_of(19'hB01, s), 0));
    repeat (600) @(posedge bus_clk);
    reg_read(REG_COUNTER0 + 7'hA, data);
    if (data < passes + 2)
      report($sformatf("scrub passes went from %0d to %0d in 12 us at scrub_rate 0", passes, data));
    set_control(FILTER_ENABLE | FILTER_SET);
    begin
      int sources [$];
      int macros [$];
      directory.repair(s, sources, macros);
      foreach (sources[i])
        expect_log(sources[i], macros[i], s);
    end
    check_log("scrubber repair");
    run_tenure(make(1, TT_READ, line_of(19'hB02, s), 0), a);
    expect_that(a.snoop == 4'b0001 && !a.modified_n, "scrubber's repair left P0's way lost-owned");
    expect_register(REG_STATUS, 32'h70F, 32'h007, "after recovery");
  endtask

  // resets

  task automatic reset_cycle_end(input realtime released);
    wait_ready(released);
    invalidate_and_enable(FILTER_ENABLE | FILTER_SET, 1);
    repeat (60 + $urandom_range(0, 60)) @(posedge bus_clk);
  endtask

  task automatic first_access_after(input string what);
    logic [31:0] data;
    logic [7:0] status;
    spi_read(REG_ID, data, status);
    if (status !== STATUS_OK || data !== CHIP_ID)
      report($sformatf("SPI read right after %s: status %02h data %08h", what, status, data));
  endtask

  task automatic filter_reset();
    logic [7:0] status;
    spi_write(REG_TEST, 32'h1, status, DISTURB_FILTER);
    if (status !== STATUS_OK)
      report($sformatf("TEST write status %02h", status));
    spi_write(REG_TEST, 32'h0, status);
    mark_release(last_bit40);
    if (status !== STATUS_OK)
      report($sformatf("TEST write status %02h", status));
  endtask

  task automatic test_resets();
    realtime released;
    logic [31:0] data;
    logic [7:0] status;
    bring_up();
    use_pools(8, 6, 21);
    traffic_profile = PROFILE_MIX;
    traffic_load = 100;
    allow_faults = 0;
    write_rate = 10;
    traffic_on = 1;
    set_control(FILTER_ENABLE | FILTER_SET);
    repeat (150) @(posedge bus_clk);

    // chip resets across clock phases
    for (int k = 0; k < 8; k++) begin
      check_log_clean($sformatf("before chip reset %0d", k));
      @(posedge bus_clk);
      #(k * 2.5 + 0.35 * k);
      chip_reset(40.0);
      released = $realtime;
      first_access_after("a chip reset");
      reset_cycle_end(released);
    end

    // filter resets at minimum length
    for (int k = 0; k < 4; k++) begin
      check_log_clean($sformatf("before filter reset %0d", k));
      @(posedge bus_clk);
      #(k * 4.7 + 1.1);
      filter_reset();
      released = last_bit40;
      first_access_after("a filter reset");
      reset_cycle_end(released);
    end

    // access during a filter reset
    spi_write(REG_TEST, 32'h1, status, DISTURB_FILTER);
    spi_read(REG_CONTROL, data, status);
    if (status !== STATUS_RESET || data !== 32'h0)
      report($sformatf("CONTROL read in a filter reset: status %02h data %08h", status, data));
    spi_read(REG_TEST, data, status);
    if (status !== STATUS_OK || data !== 32'h1)
      report($sformatf("TEST read in a filter reset: status %02h data %08h", status, data));
    spi_write(REG_TEST, 32'h0, status);
    released = last_bit40;
    mark_release(released);
    first_access_after("a longer filter reset");
    reset_cycle_end(released);

    // frame reset alone
    spi_frame(1, REG_CONTROL, 32'h0000_0F33, status, data, 30);
    spi_frame(0, REG_ID, 32'h0, status, data, 12);
    first_access_after("an aborted frame");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, FILTER_ENABLE, "after an aborted write frame");

    // all three together
    spi_write(REG_TEST, 32'h1, status, DISTURB_FILTER);
    spi_frame(0, REG_STATUS, 32'h0, status, data, 20);
    chip_reset(40.0);
    released = $realtime;
    first_access_after("resets together");
    spi_read(REG_TEST, data, status);
    if (data !== 32'h0)
      report($sformatf("TEST reads %08h after the chip reset", data));
    reset_cycle_end(released);

    // kill, chip reset, then an upgrade of the killed line
    drain();
    begin
      answer_t a;
      int id [2];
      logic [26:0] x;
      x = line_of(tag_base + 19'h00077, 8'hE5);
      run_tenure(make(1, TT_READ, x, 0), a);
      run_tenure(make(2, TT_READ, x, 1), a);
      @(posedge bus_clk);
      send(make(6, TT_RWITM, x, 0), id[0]);
      send_gap(1);
      send(make(2, TT_INVAL, x, 1), id[1]);
      repeat (2) @(posedge bus_clk);
      #(3.0);
      chip_reset(40.0);
      released = $realtime;
      traffic_on = 1;
      first_access_after("a chip reset after a kill");
      reset_cycle_end(released);
    end

    // chip reset during a frame
    fork
      spi_frame(1, REG_CONTROL, 32'h0000_0003, status, data);
      begin
        #(20 * 2 * spi_half);
        disturb(DISTURB_CHIP);
        rst_n = 0;
      end
    join
    rst_n = 1;
    released = $realtime;
    mark_release(released);
    #(5.0);
    first_access_after("a chip reset during a frame");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "a write frame cut by the chip reset");
    reset_cycle_end(released);
    check_log_clean("after the resets");
  endtask

  // registers

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0] status;
    logic [6:0] unused [$] = '{7'h06, 7'h07, 7'h09, 7'h0F, 7'h18, 7'h1F, 7'h2B, 7'h3F};
    int id;
    bring_up();

    // reset values
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reset value");
    expect_register(REG_BIST, 32'hFFFF_FFFF, 32'h0, "BIST reset value");
    expect_register(REG_PENDING, 32'hFFC0_FFFF, 32'h0, "PENDING reset value");
    expect_register(REG_INJECT, 32'hFFFF_FFFF, 32'h0, "INJECT reset value");
    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, 32'h0, "LOG_STATUS reset value");
    for (int k = 0; k < 8; k++)
      expect_register(REG_LOG0 + 7'(k), 32'hFFFF_FFFF, 32'h0, "log entry reset value");
    for (int k = 0; k < 11; k++)
      expect_register(REG_COUNTER0 + 7'(k), 32'hFFFF_FFFF, 32'h0, "counter reset value");
    expect_register(REG_TEST, 32'hFFFF_FFFF, 32'h0, "TEST reset value");
    reg_read(REG_PENDING, data);
    if (data[21:16] < 16 || data[21:16] > 48)
      report($sformatf("PENDING_DEPTH reads %0d", data[21:16]));

    // unused addresses
    foreach (unused[i]) begin
      spi_write(unused[i], 32'hFFFF_FFFF, status);
      if (status !== STATUS_UNUSED)
        report($sformatf("write to unused %02h: status %02h", unused[i], status));
      spi_read(unused[i], data, status);
      if (status !== STATUS_UNUSED || data !== 32'h0)
        report($sformatf("read of unused %02h: status %02h data %08h", unused[i], status, data));
    end
    for (int a = 7'h41; a <= 7'h7F; a += 31) begin
      spi_read(7'(a), data, status);
      if (!status[1] || data !== 32'h0)
        report($sformatf("read of unused %02h: status %02h data %08h", a, status, data));
    end

    // read-only registers
    spi_write(REG_ID, 32'h0, status);
    spi_write(REG_STATUS, 32'hFFFF_FFFF, status);
    spi_write(REG_BIST, 32'hFFFF_FFFF, status);
    spi_write(REG_PENDING, 32'hFFFF_FFFF, status);
    spi_write(REG_LOG0, 32'hFFFF_FFFF, status);

    // a LOG_STATUS write of another value is taken and only sets clear_refused
    spi_write(REG_LOG_STATUS, 32'hFFFF_FFFF, status);
    if (status !== STATUS_OK)
      report($sformatf("LOG_STATUS write of a stale value: status %02h, expected %02h", status, STATUS_OK));
    void'(registers.log_status_write(32'hFFFF_FFFF));
    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after a write");
    expect_register(REG_STATUS, 32'h70F, 32'h003, "STATUS after a write");
    expect_register(REG_BIST, 32'hFFFF_FFFF, 32'h0, "BIST after a write");
    expect_register(REG_PENDING, 32'h3F3F, 32'h0, "PENDING after a write");
    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(), "LOG_STATUS after a write");
    expect_register(REG_LOG0, 32'hFFFF_FFFF, 32'h0, "LOG0 after a write");

    // control fields
    set_control(32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_7FF2, "CONTROL after writing ones");
    set_control(32'h5A5A_5A5B);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_5A53, "CONTROL pattern");
    expect_register(REG_STATUS, 32'h70F, 32'h007, "STATUS shows filter_enable");
    set_control(32'h0);

    // inject fields
    reg_write(REG_INJECT, 32'h7F12_F92A);
    expect_register(REG_INJECT, 32'hFFFF_FFFF, 32'h4012_092A, "INJECT fields");
    reg_write(REG_INJECT, 32'h0);

    // test fields
    reg_write(REG_TEST, 32'hFFFF_FFFA);
    expect_register(REG_TEST, 32'hFFFF_FFFF, 32'h2, "TEST scan_mode with test_mode low");
    reg_write(REG_TEST, 32'h0);

    // frames back to back
    for (int k = 0; k < 12; k++)
      expect_register(k % 2 ? REG_ID : REG_STATUS, k % 2 ? 32'hFFFF_FFFF : 32'h3, k % 2 ? CHIP_ID : 32'h3,
                      "back-to-back frames");

    // counter writes
    for (int k = 0; k < 11; k++)
      reg_write(REG_COUNTER0 + 7'(k), 32'h1234_5600 + k);
    for (int k = 0; k < 11; k++)
      expect_register(REG_COUNTER0 + 7'(k), 32'hFFFF_FFFF, 32'h1234_5600 + k, "counter write");

    // counters against the model
    set_control(FILTER_ENABLE | FILTER_SET);
    clear_counters();
    use_pools(6, 5, 40);
    traffic_profile = PROFILE_MIX;
    traffic_load = 90;
    allow_faults = 1;
    write_rate = 15;
    traffic_on = 1;
    repeat (600) @(posedge bus_clk);
    drain();
    check_counters("mixed traffic", 1);
    expect_register(REG_COUNTER0 + 7'hA, 32'hFFFF_FFFF, 32'h0, "no scrub pass with the scrubber off");
    check_log("mixed traffic");
    clear_counters();
    expect_register(REG_PENDING, 32'h3F3F, 32'h0, "PENDING after counter_clear");

    // log overflow and irq_n
    set_control(FILTER_ENABLE | FILTER_SET | 32'h0000_0800);
    if (irq_n !== 1'b1)
      report("irq_n low with an empty log");
    for (int k = 0; k < 10; k++) begin
      tenure_t t;
      t = make(4 + k % 4, TT_READ, line_of(19'h0C00 + 19'(k), 8'(16 * k + 3)), 0);
      t.parity = ~t.parity;
      send(t, id);
      send_gap(2);
    end
    settle();
    if (irq_n !== 1'b0)
      report("irq_n is high while an enabled source is logged");
    check_log("parity errors");
    if (irq_n !== 1'b1)
      report("irq_n stays low after the log was cleared");
    set_control(FILTER_ENABLE | FILTER_SET);
    begin
      tenure_t t;
      t = make(5, TT_RWITM, line_of(19'h0C77, 8'h77), 0);
      t.parity = ~t.parity;
      send(t, id);
      settle();
    end
    if (irq_n !== 1'b1)
      report("irq_n low for a source whose irq_enable is clear");
    check_log("disabled interrupt");
    expect_register(REG_COUNTER0 + 7'h6, 32'hFFFF_FFFF, 32'd11, "address parity error counter");

    // lost count up to saturation
    for (int chunk = 0; chunk < 17; chunk++) begin
      for (int k = 0; k < 4096 && chunk * 4096 + k < 65545; k++) begin
        tenure_t t;
        t = make(4 + k % 4, TT_READ, line_of(19'h0D00 + 19'(k % 64), 8'(k)), 0);
        t.parity = ~t.parity;
        send(t, id);
      end
      settle();
    end
    check_log("log overflow");

    // frame longer than 48 bits
    spi_frame(0, REG_ID, 32'h0, status, data, 52);
    if (status !== STATUS_OK || data !== CHIP_ID)
      report($sformatf("52-bit ID read: status %02h data %08h", status, data));
    first_access_after("a 52-bit frame");

    // scan mode from the pins
    test_mode = 1;
    reg_write(REG_TEST, 32'h3);
    expect_register(REG_TEST, 32'h7, 32'h2, "soft_reset held off in scan mode");
    repeat (4) @(posedge bus_clk);
    reg_write(REG_TEST, 32'h0);
    test_mode = 0;
  endtask

  // memory bist

  task automatic test_bist();
    logic [31:0] data;
    realtime released;
    int polls;
    bring_up();
    use_pools(8, 6, 50);
    traffic_profile = PROFILE_MIX;
    traffic_load = 70;
    allow_faults = 0;
    write_rate = 10;
    traffic_on = 1;
    set_control(FILTER_ENABLE | FILTER_SET);
    repeat (200) @(posedge bus_clk);

    // March C- aborted by clearing bist_run
    reg_write(REG_TEST, 32'h4, DISTURB_BIST);
    expect_register(REG_STATUS, 32'h00F, 32'h008, "STATUS during BIST");
    reg_write(REG_TEST, 32'h0);
    released = last_bit40;
    mark_release(released);
    wait_ready(released);
    expect_register(REG_BIST, 32'h1, 32'h0, "bist_done after an aborted March C-");
    invalidate_and_enable(FILTER_ENABLE | FILTER_SET, 1);
    repeat (200) @(posedge bus_clk);

    reg_write(REG_INJECT, 32'h80F1_0203);

    reg_write(REG_TEST, 32'h4, DISTURB_BIST);
    expect_register(REG_STATUS, 32'h00F, 32'h008, "STATUS during BIST");
    if (rdy !== 1'b0)
      report("rdy is high during BIST");
    polls = 0;
    data = 0;
    while (!data[0] && polls < 60) begin
      reg_read(REG_BIST, data);
      polls++;
    end
    if ((data & 32'h00FF_0FFF) !== 32'h3)
      report($sformatf("BIST reads %08h, expected done and pass with no failing macro", data));
    else
      $display("March C- passed on all ten macros after %0d polls", polls);

    reg_write(REG_TEST, 32'h0);
    released = last_bit40;
    mark_release(released);
    wait_ready(released);
    expect_register(REG_INJECT, 32'h8000_0000, 32'h0, "INJECT disarmed by the clear after BIST");
    expect_register(REG_STATUS, 32'h00F, 32'h003, "STATUS after BIST");
    invalidate_and_enable(FILTER_ENABLE | FILTER_SET, 1);
    repeat (600) @(posedge bus_clk);
    drain();
    check_log_clean("after BIST");
    expect_register(REG_STATUS, 32'h70F, 32'h007, "after BIST");
  endtask

  // clock phases

  task automatic test_phases();
    bring_up();
    use_pools(12, 6, 7);
    traffic_profile = PROFILE_MIX;
    traffic_load = 100;
    allow_faults = 1;
    write_rate = 10;
    traffic_on = 1;
    set_control(FILTER_ENABLE | FILTER_SET);

    // 20 steps of 0.125 ns cover the 2.5 ns after which the phases of the two clocks repeat
    for (int k = 0; k < 20; k++) begin
      repeat (100) @(posedge bus_clk);
      bus_shift = 0.125;
    end
    drain();
    check_log("phases");
    expect_register(REG_STATUS, 32'h70F, 32'h007, "no late response across the phases");
  endtask

  // directed cases

  task automatic fill_modified(input int p, input logic [26:0] x, input bit w);
    answer_t a;
    run_tenure(make(p, TT_RWITM, x, w), a);
    system.local_write(p, set_of(x), w);
  endtask

  task automatic test_directed();
    answer_t a;
    int id [8];
    logic [7:0] s;
    logic [26:0] x;
    logic [26:0] y;
    realtime released;
    logic [7:0] status;
    bring_up();
    set_control(FILTER_ENABLE | FILTER_SET);

    // fills of both caches
    s = 8'h40;
    for (int p = 0; p < 4; p++) begin
      run_tenure(make(p, TT_IFETCH, line_of(19'h100 + 19'(p), s), p % 2), a);
      run_tenure(make(p, TT_READ, line_of(19'h200 + 19'(p), s), p % 2), a);
    end
    for (int p = 0; p < 4; p++) begin
      run_tenure(make(4, TT_READ, line_of(19'h100 + 19'(p), s), 0), a);
      expect_that(a.snoop == 4'(1 << p) && a.modified_n, $sformatf("instruction fill of P%0d is found", p));
      run_tenure(make(5, TT_READ, line_of(19'h200 + 19'(p), s), 0), a);
      expect_that(a.snoop == 4'(1 << p) && !a.modified_n, $sformatf("data fill of P%0d is found", p));
      run_tenure(make(6, TT_RWITM, line_of(19'h200 + 19'(p), s), 0), a);
      expect_that(a.snoop == 4'(1 << p), $sformatf("write finds P%0d's data line", p));
    end

    // updates through the bypass
    send(make(0, TT_READ, line_of(19'h1A1, 8'h2A), 0), id[0]);
    send(make(2, TT_READ, line_of(19'h1B1, 8'h17), 0), id[1]);
    send(make(1, TT_RWITM, line_of(19'h1A1, 8'h2A), 0), id[2]);
    send(make(0, TT_READ, line_of(19'h1A2, 8'h2B), 0), id[3]);
    send_gap(1);
    send(make(1, TT_RWITM, line_of(19'h1A2, 8'h2B), 0), id[4]);
    send(make(0, TT_READ, line_of(19'h1A4, 8'h2D), 0), id[5]);
    send(make(1, TT_RWITM, line_of(19'h1A4, 8'h2D), 0), id[6]);
    settle();
    expect_that(result[id[2]].snoop == 4'b0001 && !result[id[2]].modified_n, "A-s, B-t, A-s finds P0's fill");
    expect_that(result[id[4]].snoop == 4'b0001 && !result[id[4]].modified_n, "A-s, idle, A-s finds P0's fill");
    expect_that(result[id[6]].snoop == 4'b0001 && !result[id[6]].modified_n, "A-s, A-s finds P0's fill");
    set_control(FILTER_ENABLE | FILTER_SET | SCRUB_ENABLE);
    send(make(0, TT_READ, line_of(19'h1A3, 8'h2C), 0), id[0]);
    send_gap(1);
    send(make(1, TT_RWITM, line_of(19'h1A3, 8'h2C), 0), id[1]);
    send_gap(1);
    send(make(2, TT_RWITM, line_of(19'h1A3, 8'h2C), 0), id[2]);
    settle();
    set_control(FILTER_ENABLE | FILTER_SET);
    expect_that(result[id[1]].snoop == 4'b0001, "A-s, scrub, A-s finds P0's fill");
    expect_that(result[id[2]].snoop == 4'b0010, "P0's entry was killed and P1's written");
    for (int k = 0; k < 4; k++) begin
      run_tenure(make(3, TT_READ, line_of(19'h1A1 + 19'(k), 8'h2A + 8'(k)), 1), a);
      expect_that(a.snoop == (k == 2 ? 4'b0100 : 4'b0010), "the last writer of each line alone is snooped");
    end

    // castout after the fill, in each data bank
    for (int p = 0; p < 4; p++) begin
      int q;
      int r;
      q = (p + 1) % 4;
      r = (p + 2) % 4;
      s = (p == 0) ? 8'h61 : 8'h71 + 8'(p);
      fill_modified(p, line_of(19'h2A0, s), 0);
      run_tenure(make(p, TT_READ_CO, line_of(19'h2B0, s), 0), a);
      expect_that(a == ANSWER_NONE, "fill of an unshared line");
      run_tenure(make(q, TT_READ, line_of(19'h2A0, s), 1), a);
      expect_that(a.snoop == 4'(1 << p) && !a.modified_n,
                  $sformatf("read of the victim is forwarded to P%0d's castout register", p));
      run_tenure(make(p, TT_CASTOUT, line_of(19'h2A0, s), 0), a);
      expect_that(a == ANSWER_NONE, "castout is answered with every output inactive");
      run_tenure(make(q, TT_READ, line_of(19'h2B0, s), 0), a);
      expect_that(a.snoop == 4'(1 << p) && !a.modified_n, "castout did not erase the new line");
      run_tenure(make(r, TT_READ, line_of(19'h2A0, s), 0), a);
      expect_that(a.snoop == 4'(1 << q), $sformatf("castout released P%0d's castout register", p));
    end

    // clean victims
    s = 8'h63;
    run_tenure(make(0, TT_READ, line_of(19'h2C0, s), 1), a);
    run_tenure(make(0, TT_READ, line_of(19'h2D0, s), 1), a);
    expect_that(a.retry_n, "fill over a clean exclusive victim");
    for (int k = 0; k < 3; k++) begin
      s = 8'h64 + 8'(k);
      fill_modified(0, line_of(19'h2E0, s), 0);
      run_tenure(make(0, TT_READ_CO, line_of(19'h2F0, s), 0), a);
      expect_that(a.retry_n, $sformatf("_CO fill %0d after clean victims is accepted", k));
      run_tenure(make(0, TT_CASTOUT, line_of(19'h2E0, s), 0), a);
    end

    // stale owned entries
    filter_reset();
    released = last_bit40;
    wait_ready(released);
    s = 8'h68;
    run_tenure(make(0, TT_RWITM, line_of(19'h300, s), 0), a);
    run_tenure(make(0, TT_RWITM, line_of(19'h301, s), 1), a);
    system.invalidate_all();
    set_control(FILTER_ENABLE | FILTER_SET);
    run_tenure(make(1, TT_READ, line_of(19'h300, s), 0), a);
    expect_that(a.snoop == 4'b0001, "a stale owned entry answers conservatively");
    run_tenure(make(0, TT_READ, line_of(19'h310, s), 0), a);
    run_tenure(make(0, TT_READ, line_of(19'h311, s), 1), a);
    expect_that(a.retry_n, "fill over a stale owned entry");
    fill_modified(0, line_of(19'h320, 8'h69), 0);
    run_tenure(make(0, TT_READ_CO, line_of(19'h321, 8'h69), 0), a);
    expect_that(a.retry_n, "_CO fill after fills over stale entries is accepted");
    run_tenure(make(0, TT_CASTOUT, line_of(19'h320, 8'h69), 0), a);
    run_tenure(make(2, TT_READ, line_of(19'h301, s), 0), a);
    expect_that(a.snoop == 4'b0000, "fills rewrote both stale ways");

    // two invals of one line
    s = 8'h6B;
    run_tenure(make(0, TT_READ, line_of(19'h330, s), 0), a);
    run_tenure(make(1, TT_READ, line_of(19'h330, s), 1), a);
    send(make(0, TT_INVAL, line_of(19'h330, s), 0), id[0]);
    send(make(1, TT_INVAL, line_of(19'h330, s), 1), id[1]);
    settle();
    expect_that(result[id[0]].retry_n && result[id[0]].snoop == 4'b0010, "first INVAL of the pair passes");
    expect_that(result[id[1]] == ANSWER_RETRY, "second INVAL of the pair is retried");
    system.local_write(0, s, 0);
    run_tenure(make(1, TT_RWITM, line_of(19'h330, s), 1), a);
    expect_that(a.snoop == 4'b0001 && !a.modified_n, "P1 fetches the line from P0 with RWITM");

    // lost-owned victim
    s = 8'h6C;
    fill_modified(0, line_of(19'h340, s), 0);
    recovery_carrier(1, 2, s, make(2, TT_READ, line_of(19'h341, s), 0));
    run_tenure(make(3, TT_IFETCH, line_of(19'h342, s), 0), a);
    expect_that(a == ANSWER_UNFILTERED, "tenure that finds the error");
    repeat (40) @(posedge bus_clk);
    run_tenure(make(0, TT_READ_CO, line_of(19'h343, s), 0), a);
    expect_that(a.retry_n, "_CO fill over a lost-owned way");
    run_tenure(make(1, TT_READ, line_of(19'h340, s), 1), a);
    expect_that(a.snoop[0] && !a.modified_n, "read of the lost line is forwarded to P0");
    run_tenure(make(0, TT_CASTOUT, line_of(19'h340, s), 0), a);
    run_tenure(make(1, TT_READ, line_of(19'h344, s), 0), a);
    expect_that(!a.snoop[0], "castout released the lost castout register");
    check_log("lost-owned victim");

    // castout from a lost way
    s = 8'h6D;
    fill_modified(0, line_of(19'h350, s), 1);
    recovery_carrier(1, 24 + 4, s, make(2, TT_READ, line_of(19'h351, s), 0));
    run_tenure(make(3, TT_IFETCH, line_of(19'h352, s), 0), a);
    repeat (40) @(posedge bus_clk);
    run_tenure(make(0, TT_CASTOUT, line_of(19'h350, s), 1), a);
    run_tenure(make(1, TT_READ, line_of(19'h353, s), 0), a);
    expect_that(!a.snoop[0], "castout from the lost way cleared it");
    check_log("castout from a lost way");

    // deferred _CO fill
    s = 8'h6E;
    fill_modified(0, line_of(19'h360, s), 0);
    fill_modified(0, line_of(19'h361, 8'h6F), 0);
    recovery_carrier(5, 9, s, make(2, TT_READ, line_of(19'h362, s), 1));
    send(make(3, TT_IFETCH, line_of(19'h363, s), 0), id[0]);
    send(make(0, TT_READ_CO, line_of(19'h364, s), 0), id[1]);
    settle();
    expect_that(result[id[0]] == ANSWER_UNFILTERED, "tenure that finds the error");
    expect_that(result[id[1]] == ANSWER_UNFILTERED, "_CO fill to the held set is deferred");
    repeat (40) @(posedge bus_clk);
    run_tenure(make(0, TT_READ_CO, line_of(19'h365, 8'h6F), 0), a);
    expect_that(a == ANSWER_RETRY, "second _CO fill is retried while the register is reserved");
    run_tenure(make(0, TT_CASTOUT, line_of(19'h360, s), 0), a);
    run_tenure(make(0, TT_READ_CO, line_of(19'h365, 8'h6F), 0), a);
    expect_that(a.retry_n, "_CO fill is accepted after the castout");
    run_tenure(make(0, TT_CASTOUT, line_of(19'h361, 8'h6F), 0), a);
    check_log("deferred _CO fill");

    // duplicate tag upgrade
    s = 8'h80;
    x = line_of(19'h400, s);
    run_tenure(make(1, TT_READ, x, 0), a);
    system.drop_clean(1, 1, s, 0);
    run_tenure(make(0, TT_READ, x, 0), a);
    run_tenure(make(1, TT_READ, x, 1), a);
    run_tenure(make(1, TT_INVAL, x, 1), a);
    system.local_write(1, s, 1);
    run_tenure(make(1, TT_READ, line_of(19'h401, s), 0), a);
    run_tenure(make(0, TT_READ, x, 0), a);
    expect_that(a.snoop[1] && !a.modified_n, "P1's refill cleared its stale way, so the upgrade owns way 1");

    // refill over a stale way
    s = 8'h83;
    x = line_of(19'h408, s);
    run_tenure(make(1, TT_READ, x, 0), a);
    system.drop_clean(1, 1, s, 0);
    run_tenure(make(0, TT_READ, x, 0), a);
    run_tenure(make(1, TT_READ, x, 1), a);
    run_tenure(make(1, TT_RWITM, line_of(19'h409, s), 1), a);
    run_tenure(make(2, TT_RWITM, x, 0), a);
    expect_that(a.snoop == 4'b0001, "no stale way of P1 is left with the tag after its refill");

    // castout against a reservation
    s = 8'h81;
    x = line_of(19'h410, s);
    y = line_of(19'h411, s);
    fill_modified(1, x, 0);
    plant(5, 9, s);
    fill_modified(1, y, 1);
    wait_planted(s);
    send(make(1, TT_CASTOUT, x, 0), id[0]);
    send(make(1, TT_READ_CO, line_of(19'h412, s), 1), id[1]);
    settle();
    expect_that(result[id[1]] == ANSWER_UNFILTERED,
                "READ_CO behind the CASTOUT is deferred and reserves the register");
    repeat (40) @(posedge bus_clk);
    run_tenure(make(0, TT_READ, x, 0), a);
    expect_that(!a.snoop[1] && a.modified_n, "the replayed CASTOUT cleared P1's owned way");
    run_tenure(make(0, TT_READ, y, 1), a);
    expect_that(a.snoop[1] && !a.modified_n,
                "the replayed READ_CO loaded P1's castout register with its victim");
    run_tenure(make(1, TT_CASTOUT, y, 1), a);
    check_log("castout against a reservation");

    // castout after a kill
    s = 8'h82;
    x = line_of(19'h420, s);
    fill_modified(1, x, 0);
    send(make(1, TT_READ_CO, line_of(19'h421, s), 0), id[0]);
    send(make(4, TT_RWITM, x, 0), id[1]);
    settle();
    expect_that(result[id[1]].snoop[1], "the write of the victim snoops P1's castout register");
    run_tenure(make(1, TT_CASTOUT, x, 0), a);
    expect_that(a == ANSWER_NONE, "the announced CASTOUT gets the inactive answer");
    run_tenure(make(2, TT_READ, x, 0), a);
    expect_that(!a.snoop[1], "the CASTOUT cleared P1's castout register");
    expect_register(REG_STATUS, 32'h70F, 32'h007, "after the directed cases");
  endtask

  // error log clear and filter enable
  // A late response needs a core that answers after E7, which the specified clocks never give, so
  // the bench stops core_clk while a tenure is in flight. The clock restarts on its own grid of
  // edges, which keeps its phase to bus_clk, and every timed case puts E0 in a bus cycle of the
  // same phase, so that a write and an event meet the same way in every pass.

  function automatic realtime core_edge_after(input realtime moment);
    return CORE_FIRST_EDGE + core_period * $ceil((moment - CORE_FIRST_EDGE) / core_period);
  endfunction

  function automatic tenure_t bad_parity(input tenure_t t);
    t.parity = ~t.parity;
    return t;
  endfunction

  // E0 at least 105 bus cycles ahead, room for the first 40 bits of a frame
  function automatic int cycle_ahead();
    int cycle;
    cycle = bus_cycle + 105;
    return cycle + (3 - cycle % 3) % 3;
  endfunction

  function automatic realtime edge_of(input int cycle);
    return edge_time[bus_cycle % 64] + bus_period * (cycle - bus_cycle);
  endfunction

  // core_clk stops after edges rising edges past E0 and restarts after E7
  task automatic stop_core(input realtime e0, input int edges);
    #(core_edge_after(e0) + (edges - 0.5) * core_period - $realtime);
    core_stopped = 1;
    #(core_edge_after(e0 + 8 * bus_period) - $realtime);
    core_stopped = 0;
  endtask

  task automatic late_tenure(input tenure_t t);
    int id;
    realtime e0;
    e0 = edge_of(bus_cycle + 2);
    @(posedge bus_clk);
    send(t, id);
    stop_core(e0, 1);
    settle();
    registers.late_response();
  endtask

  // a write whose bit 40 rises offset core cycles after a reference edge, less half a cycle: the
  // first edge after E0, or the restart when edges is not negative
  task automatic timed_write(input logic [6:0] address, input logic [31:0] data, input tenure_t t,
                             input int edges, input int offset);
    logic [7:0] status;
    realtime e0;
    realtime reference;
    int cycle;
    int id;
    cycle = cycle_ahead();
    e0 = edge_of(cycle);
    reference = edges >= 0 ? core_edge_after(e0 + 8 * bus_period) : core_edge_after(e0);
    fork
      begin
        #(reference + (offset - 0.5) * core_period - 79 * spi_half - $realtime);
        spi_write(address, data, status);
        if (status !== STATUS_OK)
          report($sformatf("timed write of %08h to %02h: status %02h", data, address, status));
      end
      begin
        while (bus_cycle < cycle - 1)
          @(posedge bus_clk);
        send(t, id);
        if (edges >= 0)
          stop_core(e0, edges);
      end
    join
    settle();
  endtask

  task automatic clean_log();
    logic [31:0] value;
    value = registers.log_status();
    if (value != 0) begin
      reg_write(REG_LOG_STATUS, value);
      void'(registers.log_status_write(value));
    end
  endtask

  task automatic seed_log(input int entries);
    int id;
    for (int k = 0; k < entries; k++) begin
      send(bad_parity(make(4 + k % 4, TT_READ, line_of(19'h0E40 + 19'(k), 8'(8'hC4 + k)), 0)), id);
      send_gap(1);
    end
    settle();
  endtask

  // LOG_STATUS and every entry against the outcomes, and the match becomes the model's log
  task automatic check_outcome(input string what, input register_model outcomes [$], output int which);
    logic [31:0] status;
    logic [31:0] entry [8];
    string list;
    reg_read(REG_LOG_STATUS, status);
    for (int k = 0; k < 8 && k < status[3:0]; k++)
      reg_read(REG_LOG0 + 7'(k), entry[k]);
    which = -1;
    list = "";
    foreach (outcomes[i]) begin
      bit same;
      same = status === outcomes[i].log_status();
      for (int k = 0; same && k < outcomes[i].log_count(); k++)
        same = entry[k][31:16] === outcomes[i].log_entry(k);
      if (same && which < 0)
        which = i;
      list = {list, (i > 0) ? " or " : "", outcomes[i].show_log()};
    end
    if (which < 0) begin
      string seen;
      seen = $sformatf("LOG_STATUS %08h, entries", status);
      for (int k = 0; k < 8 && k < status[3:0]; k++)
        seen = {seen, $sformatf(" %08h", entry[k])};
      report($sformatf("%s: %s, expected %s", what, seen, list));
    end else begin
      registers.log_source = outcomes[which].log_source;
      registers.log_macro = outcomes[which].log_macro;
      registers.log_set = outcomes[which].log_set;
      registers.clear_refused = outcomes[which].clear_refused;
    end
  endtask

  // LOG_STATUS written with the value read against the errors of one tenure, which may be late
  task automatic clear_meets(input string what, input tenure_t t, input int edges, input int offset,
                             input bit late, output bit cleared);
    logic [31:0] value;
    register_model previous;
    register_model outcomes [$];
    log_event_t events [$];
    log_event_t late_event;
    int which;
    reg_read(REG_LOG_STATUS, value);
    if (value !== registers.log_status())
      report($sformatf("%s: LOG_STATUS %08h before the clear, expected %s", what, value, registers.show_log()));
    previous = registers.copy();
    timed_write(REG_LOG_STATUS, value, t, edges, offset);
    for (int i = previous.log_source.size(); i < registers.log_source.size(); i++)
      events.push_back('{registers.log_source[i], registers.log_macro[i], registers.log_set[i]});
    clear_outcomes(previous, value, events, outcomes);
    if (late) begin
      registers.late_response();
      late_event = '{5, 0, 0};
      outcomes.delete();
      // the late entry goes in after the lookup's own error or, once its flag is free, before it
      events.push_back(late_event);
      clear_outcomes(previous, value, events, outcomes);
      if (events.size() > 1) begin
        events.pop_back();
        events.push_front(late_event);
        clear_outcomes(previous, value, events, outcomes);
      end
    end
    check_outcome($sformatf("%s, offset %0d", what, offset), outcomes, which);
    cleared = which >= 0 && outcomes[which].log_source.size() < previous.log_source.size() + events.size();
  endtask

  // an error between the read of LOG_STATUS and the clearing write
  task automatic refused_clear(input string what, input int source, input logic [7:0] s);
    logic [31:0] value;
    register_model expected [$];
    answer_t a;
    int which;
    case (source)
      1: recovery_carrier(1, 4, s, make(0, TT_READ, line_of(19'h0F40, s), 0));
      2: begin
        run_tenure(make(1, TT_IFETCH, line_of(19'h0F41, s), 1), a);
        recovery_carrier(8, 16, s, make(0, TT_READ, line_of(19'h0F42, s), 0));
      end
      3: recovery_carrier(0, 5, s, make(2, TT_READ, line_of(19'h0F43, s), 0), 1);
      default: ;
    endcase
    reg_read(REG_LOG_STATUS, value);
    if (value !== registers.log_status())
      report($sformatf("%s: LOG_STATUS %08h before the clear, expected %s", what, value, registers.show_log()));
    case (source)
      4: run_tenure(bad_parity(make(5, TT_READ, line_of(19'h0F44, s), 0)), a);
      5: late_tenure(make(6, TT_READ, line_of(19'h0F45, s), 0));
      default: run_tenure(make(4, TT_READ, line_of(19'h0F46, s), 0), a);
    endcase
    reg_write(REG_LOG_STATUS, value);
    if (registers.log_status_write(value))
      report($sformatf("%s: no error was logged between the read and the clear", what));
    expected.push_back(registers.copy());
    check_outcome(what, expected, which);
  endtask

  // a clear that matches empties the log
  task automatic clear_again(input string what);
    logic [31:0] value;
    reg_read(REG_LOG_STATUS, value);
    reg_write(REG_LOG_STATUS, value);
    if (!registers.log_status_write(value))
      report($sformatf("%s: LOG_STATUS %08h, expected %s", what, value, registers.show_log()));
    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(), what);
  endtask

  // a clear refused by an address parity error after the read
  task automatic refused_write(input string what);
    logic [31:0] value;
    register_model expected [$];
    int which;
    clean_log();
    seed_log(1);
    reg_read(REG_LOG_STATUS, value);
    seed_log(1);
    reg_write(REG_LOG_STATUS, value);
    if (registers.log_status_write(value))
      report($sformatf("%s: no error was logged between the read and the clear", what));
    expected.push_back(registers.copy());
    check_outcome(what, expected, which);
    if (!registers.clear_refused)
      report($sformatf("%s: clear_refused expected", what));
  endtask

  // a LOG_STATUS write of a given value, then the register and the log against the model
  task automatic write_log_status(input string what, input logic [31:0] value);
    register_model expected [$];
    int which;
    reg_write(REG_LOG_STATUS, value);
    void'(registers.log_status_write(value));
    expected.push_back(registers.copy());
    check_outcome(what, expected, which);
  endtask

  // accesses that fail with the error status, and accepted ones to other registers
  task automatic failed_accesses(input string what);
    logic [31:0] data;
    logic [7:0] status;
    logic [6:0] read_only [$] = '{REG_ID, REG_STATUS, REG_BIST, REG_PENDING, REG_LOG0};
    foreach (read_only[i]) begin
      spi_write(read_only[i], registers.log_status() ^ 32'h10, status);
      if (status !== STATUS_UNUSED)
        report($sformatf("%s: write of read-only %02h: status %02h", what, read_only[i], status));
    end
    spi_write(7'h09, registers.log_status() ^ 32'h10, status);
    if (status !== STATUS_UNUSED)
      report($sformatf("%s: write of unused 09: status %02h", what, status));
    spi_read(7'h0A, data, status);
    if (status !== STATUS_UNUSED)
      report($sformatf("%s: read of unused 0A: status %02h", what, status));
    spi_write(7'h48, registers.log_status() ^ 32'h10, status);
    if (status !== 8'h03)
      report($sformatf("%s: write of 48: status %02h", what, status));
    set_control(registers.control_read());
    reg_write(REG_INJECT, 32'h0);
    reg_read(REG_LOG0, data);
    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(), what);
  endtask

  // address parity errors back to back
  task automatic flood(input int errors);
    int id;
    for (int k = 0; k < errors; k++) begin
      send(bad_parity(make(4 + k % 4, TT_READ, line_of(19'h0D00 + 19'(k % 64), 8'(k)), 0)), id);
      if (k % 4096 == 4095)
        settle();
    end
    settle();
  endtask

  // a window that saw both outcomes holds the cycle of the event
  function automatic void sweep_done(input string what, input string outcome, input int cleared, input int passes);
    $display("%s:%s", what, outcome);
    if (cleared == 0 || cleared == passes)
      report($sformatf("%s: every pass gave the same outcome, so the window missed the event", what));
  endfunction

  task automatic expect_control(input string what);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, registers.control_read(), what);
    expect_register(REG_STATUS, 32'h4, {29'd0, registers.filter_enable, 2'd0}, what);
  endtask

  task automatic test_errorlog();
    logic [31:0] value;
    logic [31:0] data;
    register_model expected [$];
    answer_t a;
    bit cleared;
    int which;
    int count;
    string outcome;
    logic [7:0] status;
    realtime released;
    bring_up();

    // an error of each kind after the read (no pin can plant a BIST failure)
    seed_log(2);
    refused_clear("tag parity error after the read", 1, 8'h91);
    refused_clear("backup parity error after the read", 2, 8'h92);
    refused_clear("tag and backup parity error after the read", 3, 8'h93);
    refused_clear("address parity error after the read", 4, 8'h94);
    refused_clear("late response after the read", 5, 8'h95);
    clear_again("read again and cleared");

    // full log, lost count one behind
    seed_log(11);
    reg_read(REG_LOG_STATUS, value);
    seed_log(1);
    reg_write(REG_LOG_STATUS, value);
    if (registers.log_status_write(value))
      report("full log: no error was logged between the read and the clear");
    expected.delete();
    expected.push_back(registers.copy());
    check_outcome("full log, clear stale in the lost count", expected, which);
    clear_again("full log cleared");

    // lost count saturating between the read and the clear
    flood(65542);
    reg_read(REG_LOG_STATUS, value);
    if (value !== 32'hFFFE_0008)
      report($sformatf("LOG_STATUS %08h after 65,542 errors", value));
    flood(1);
    reg_write(REG_LOG_STATUS, value);
    if (registers.log_status_write(value))
      report("saturation: no error was logged between the read and the clear");
    expected.delete();
    expected.push_back(registers.copy());
    check_outcome("clear stale as the lost count saturates", expected, which);
    reg_read(REG_LOG_STATUS, value);
    if (value !== 32'hFFFF_0018)
      report($sformatf("LOG_STATUS %08h after a refused clear of a saturated log", value));
    flood(1);
    reg_write(REG_LOG_STATUS, value);
    if (!registers.log_status_write(value))
      report($sformatf("LOG_STATUS %08h, expected a saturated log", value));
    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(),
                    "a saturated log cleared with an error in between");

    // clear_refused read back, compared and kept by other accesses
    refused_write("refused clear before a write-back");
    clear_again("LOG_STATUS written back after a refused clear");
    refused_write("refused clear before a write without bit 4");
    write_log_status("written back without bit 4", registers.log_status() & ~32'h10);
    clear_again("written back with bit 4");
    write_log_status("a clear with bit 4 set while it reads 0", registers.log_status() | 32'h10);
    failed_accesses("failed accesses with clear_refused set");
    clear_again("cleared after failed accesses");
    failed_accesses("failed accesses with clear_refused clear");

    // clears against an address parity error
    outcome = "";
    count = 0;
    for (int offset = 1; offset <= 7; offset++) begin
      clean_log();
      seed_log(2);
      clear_meets("clear against an address parity error", bad_parity(make(4, TT_READ, line_of(19'h0E50, 8'hD0), 0)),
                  -1, offset, 0, cleared);
      outcome = {outcome, cleared ? " cleared" : " refused"};
      count += cleared;
    end
    sweep_done("clear against an address parity error, offsets 1 to 7", outcome, count, 7);

    // clears against a tag parity error
    outcome = "";
    count = 0;
    for (int offset = 2; offset <= 8; offset++) begin
      logic [7:0] s;
      s = 8'hA0 + 8'(offset);
      recovery_carrier(1, 3, s, make(2, TT_READ, line_of(19'h0E60, s), 0));
      clean_log();
      seed_log(2);
      clear_meets("clear against a tag parity error", make(4, TT_READ, line_of(19'h0E61, s), 0), -1, offset, 0, cleared);
      outcome = {outcome, cleared ? " cleared" : " refused"};
      count += cleared;
    end
    sweep_done("clear against a tag parity error, offsets 2 to 8", outcome, count, 7);

    // clears against a late response
    outcome = "";
    count = 0;
    for (int offset = -1; offset <= 3; offset++) begin
      clean_log();
      seed_log(2);
      clear_meets("clear against a late response", make(6, TT_READ, line_of(19'h0E70, 8'hD1), 0), 1, offset, 1, cleared);
      outcome = {outcome, cleared ? " cleared" : " refused"};
      count += cleared;
    end
    sweep_done("clear against a late response, offsets -1 to 3", outcome, count, 5);

    // a late response waiting while the lookup logs
    outcome = "";
    count = 0;
    for (int edges = 1; edges <= 6; edges++) begin
      clean_log();
      seed_log(2);
      clear_meets("clear against an address parity error with a late response waiting",
                  bad_parity(make(5, TT_READ, line_of(19'h0E80, 8'hD2), 0)), edges, 1, 1, cleared);
      outcome = {outcome, cleared ? " cleared" : " refused"};
      count += cleared;
    end
    sweep_done("clear against an address parity error with a late response waiting, edges 1 to 6", outcome, count, 6);
    outcome = "";
    count = 0;
    for (int edges = 2; edges <= 8; edges++) begin
      logic [7:0] s;
      s = 8'hB0 + 8'(edges);
      recovery_carrier(1, 3, s, make(2, TT_READ, line_of(19'h0E90, s), 0));
      clean_log();
      seed_log(2);
      clear_meets("clear against a tag parity error with a late response waiting",
                  make(4, TT_READ, line_of(19'h0E91, s), 0), edges, 1, 1, cleared);
      outcome = {outcome, cleared ? " cleared" : " refused"};
      count += cleared;
    end
    sweep_done("clear against a tag parity error with a late response waiting, edges 2 to 8", outcome, count, 7);

    // late response inside a read-modify-write of CONTROL
    set_control(FILTER_ENABLE | FILTER_SET);
    reg_read(REG_CONTROL, data);
    filter_mode = 2;
    late_tenure(make(6, TT_READ, line_of(19'h0EA0, 8'hD3), 0));
    data = data | 32'h30;
    reg_write(REG_CONTROL, data);
    registers.control_write(data);
    repeat (3) @(posedge bus_clk);
    filter_mode = registers.filter_enable;
    expect_control("late response between the read and the write of CONTROL");
    run_tenure(make(5, TT_READ, line_of(19'h0EA1, 8'hD3), 0), a);
    expect_that(a == ANSWER_UNFILTERED, "answers stay unfiltered after the read-modify-write");

    // filter_set
    set_control(FILTER_ENABLE | FILTER_SET);
    expect_control("filter_set with bit 0 sets filter_enable, bit 3 reads 0");
    run_tenure(make(5, TT_READ, line_of(19'h0EA2, 8'hD3), 0), a);
    expect_that(a == ANSWER_NONE, "filtered answer after filter_set");
    set_control(FILTER_ENABLE);
    expect_control("bit 0 without filter_set keeps filter_enable set");
    set_control(FILTER_SET);
    expect_control("bit 0 written as 0 clears filter_enable");
    set_control(FILTER_ENABLE);
    expect_control("bit 0 without filter_set keeps filter_enable clear");

    // log_clear is reserved
    clean_log();
    seed_log(2);
    set_control(registers.control_read() | LOG_CLEAR);
    expect_control("log_clear reads 0");
    expected.delete();
    expected.push_back(registers.copy());
    check_outcome("CONTROL write with log_clear", expected, which);

    // CONTROL write with filter_set against a late response
    outcome = "";
    count = 0;
    for (int offset = -1; offset <= 2; offset++) begin
      set_control(FILTER_ENABLE | FILTER_SET);
      filter_mode = 2;
      timed_write(REG_CONTROL, FILTER_ENABLE | FILTER_SET, make(6, TT_READ, line_of(19'h0EB0, 8'hD4), 0), 1, offset);
      registers.late_response();
      reg_read(REG_CONTROL, data);
      registers.filter_enable = data[0];
      filter_mode = data[0];
      expect_control("CONTROL write with filter_set against a late response");
      outcome = {outcome, data[0] ? " set" : " clear"};
      count += data[0];
    end
    sweep_done("CONTROL write with filter_set against a late response, offsets -1 to 2", outcome, count, 4);
    set_control(32'h0);

    // clear_refused across a chip reset cut into a stale LOG_STATUS write
    refused_write("refused clear before a chip reset");
    fork
      spi_frame(1, REG_LOG_STATUS, registers.log_status() ^ 32'h1, status, data);
      begin
        #(42 * 2 * spi_half);
        disturb(DISTURB_CHIP);
        rst_n = 0;
      end
    join
    rst_n = 1;
    released = $realtime;
    mark_release(released);
    #(5.0);
    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(), "LOG_STATUS right after a chip reset");
    wait_ready(released);

    // clear_refused across a filter reset, with a stale LOG_STATUS write inside it
    refused_write("refused clear before a filter reset");
    spi_write(REG_TEST, 32'h1, status, DISTURB_FILTER);
    spi_write(REG_LOG_STATUS, 32'h1, status);
    if (status !== STATUS_RESET)
      report($sformatf("LOG_STATUS write in a filter reset: status %02h, expected %02h", status, STATUS_RESET));
    spi_write(REG_TEST, 32'h0, status);
    released = last_bit40;
    mark_release(released);
    expect_register(REG_LOG_STATUS, 32'hFFFF_FFFF, registers.log_status(), "LOG_STATUS right after a filter reset");
    wait_ready(released);
    check_log("error log cases");
  endtask

  // filter resets across the bus clock phases

  function automatic logic [26:0] shared_line(input int j);
    return line_of(tag_base + 19'h05000, 8'hC0 + 8'(j));
  endfunction

  // P(j mod 4) and then P(j + 2 mod 4) read line j, and the second READ snoops the first reader alone
  task automatic share_lines(input string what);
    int first [10];
    int second [10];
    for (int j = 0; j < 10; j++) begin
      send(make(j % 4, TT_READ, shared_line(j), 0), first[j]);
      send(make((j + 2) % 4, TT_READ, shared_line(j), 1), second[j]);
    end
    repeat (40) @(posedge bus_clk);
    for (int j = 0; j < 10; j++)
      expect_that(result.exists(second[j]) && result[second[j]].retry_n &&
                  result[second[j]].snoop == 4'(1 << (j % 4)),
                  $sformatf("%s: the second READ of line %0d snoops P%0d alone", what, j, j % 4));
  endtask

  // Ten tenures to the shared lines have their answers loaded on the edges around the rise of
  // soft_reset, which comes phase ns after a bus_clk edge. Each one's filtered answer differs from
  // the answer given alone, so an answer made of both would show.
  task automatic filter_reset_at(input realtime phase, inout int visible, inout int filtered,
                                 inout int alone);
    tenure_t t [10];
    answer_t predicted [10];
    answer_t given_alone [$];
    bit differs [10];
    realtime e7 [10];
    int id [10];
    int cycle;
    int seen;
    int filtered_after;
    int alone_after;
    realtime rise;
    realtime released;
    logic [7:0] status;

    share_lines($sformatf("before the filter reset at %0.1f ns", phase));

    // INVALs from a sharer, READs from the third processor and from a non-caching master
    for (int j = 0; j < 10; j++) begin
      case (j % 4)
        0, 2:    t[j] = make(j % 4, TT_INVAL, shared_line(j), 0);
        1:       t[j] = make((j + 1) % 4, TT_READ, shared_line(j), 1);
        default: t[j] = make(5, TT_READ, shared_line(j), 0);
      endcase
      predicted[j] = directory.filtered(t[j]);
      given_alone.delete();
      add_closed(t[j], 0, given_alone);
      differs[j] = 1;
      foreach (given_alone[i])
        if (given_alone[i] == predicted[j])
          differs[j] = 0;
    end

    cycle = bus_cycle + 120;
    rise = edge_of(cycle + 11) + phase;
    seen = 0;
    for (int j = 0; j < 10; j++) begin
      e7[j] = edge_of(cycle + j + 7);
      if (differs[j] && e7[j] > rise - 0.5 && e7[j] <= rise + 3 * bus_period + 0.5)
        seen++;
    end
    if (seen < 3)
      report($sformatf("filter reset at %0.1f ns: only %0d answers due on the edges after the rise %s", phase, seen,
                       "differ from the answer given alone"));
    visible += seen;

    fork
      begin
        #(rise - 79 * spi_half - $realtime);
        spi_write(REG_TEST, 32'h1, status, DISTURB_FILTER);
        if (status !== STATUS_OK)
          report($sformatf("TEST write status %02h", status));
        if (disturb_time < rise - 0.01 || disturb_time > rise + 0.01)
          report($sformatf("soft_reset rose at %0t, %0t away from its aim", disturb_time, disturb_time - rise));
        spi_write(REG_TEST, 32'h0, status);
        if (status !== STATUS_OK)
          report($sformatf("TEST write status %02h", status));
      end
      begin
        while (bus_cycle < cycle - 1)
          @(posedge bus_clk);
        for (int j = 0; j < 10; j++)
          send(t[j], id[j]);
      end
    join
    released = last_bit40;
    mark_release(released);
    first_access_after("a filter reset");

    // the scoreboard has judged every answer, and this only counts which kind each one was
    filtered_after = 0;
    alone_after = 0;
    for (int j = 0; j < 10; j++)
      if (e7[j] > rise && result.exists(id[j])) begin
        if (differs[j] && result[id[j]] == predicted[j])
          filtered_after++;
        else
          alone_after++;
      end
    $display("filter reset at %4.1f ns after a bus_clk edge: answers loaded after the rise %0d filtered, %0d alone",
             phase, filtered_after, alone_after);
    filtered += filtered_after;
    alone += alone_after;

    wait_ready(released);
    invalidate_and_enable(FILTER_ENABLE | FILTER_SET, 1);
  endtask

  task automatic test_filterreset();
    int visible;
    int filtered;
    int alone;
    bring_up();
    use_pools(8, 6, 25);
    traffic_profile = PROFILE_MIX;
    traffic_load = 100;
    allow_faults = 0;
    write_rate = 10;
    traffic_on = 1;
    set_control(FILTER_ENABLE | FILTER_SET);
    repeat (100) @(posedge bus_clk);

    // 40 steps of 0.5 ns, 0.2 ns off the edges, cover the 20 ns bus period twice
    visible = 0;
    filtered = 0;
    alone = 0;
    for (int k = 0; k < 40; k++)
      filter_reset_at(0.5 * k + 0.2, visible, filtered, alone);
    $display("filter resets: 40 rises of soft_reset from 0.2 to 19.7 ns after a bus_clk edge");
    $display("filter resets: %0d answers due near them differ from the answer given alone", visible);
    $display("filter resets: answers loaded after the rise, %0d filtered and %0d alone", filtered, alone);

    share_lines("after the last filter reset");
    drain();
    check_log_clean("after the filter resets");
    expect_register(REG_STATUS, 32'h70F, 32'h007, "after the filter resets");
  endtask

  // set every bench variable here, because gate runs fill the others with random values
  function automatic void clear_bench();
    error_count = 0;
    trace_dumped = 0;
    core_stopped = 0;
    judging = 0;
    rise_seen = 0;
    rise_edge = 0;
    driven_valid = 0;
    driven_id = 0;
    next_id = 1;
    closed = 1;
    directory_epoch = 0;
    disturb_time = 0.0;
    disturb_kind = 0;
    filter_mode = 0;
    scrub_possible = 0;
    last_bit40 = 0.0;
    scan_bit = 0;
    guard_at = 1.0e12;
    window_start = -1;
    window_end = -1;
    window_answered = 0;
    window_tenures = 0;
    traffic_on = 0;
    traffic_profile = PROFILE_MIX;
    traffic_load = 100;
    allow_faults = 0;
    write_rate = 10;
    tag_base = 19'h01000;
    for (int s = 0; s < 256; s++) begin
      held_until[s] = -1;
      held_limit[s] = -1;
      quiet_set[s] = 0;
      single_set[s] = 0;
      risky_set[s] = 0;
      busy_any[s] = 0;
      for (int p = 0; p < 4; p++)
        busy_set[p][s] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      castout_uncertain_until[p] = -1;
      castout_fill_busy[p] = 0;
      castout_block_until[p] = 0;
    end
    tally_tenures = 0;
    for (int p = 0; p < 4; p++)
      tally_snoops[p] = 0;
    tally_retries = 0;
    tally_parity = 0;
    tally_bank_errors = 0;
    tally_backup_errors = 0;
    tally_repairs = 0;
    full_register_retries = 0;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 12);
    clear_bench();
    directory = new();
    system = new();
    registers = new();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload":  test_workload();
      "protocol":  test_protocol();
      "recovery":  test_recovery();
      "resets":    test_resets();
      "registers": test_registers();
      "bist":      test_bist();
      "phases":    test_phases();
      "directed":  test_directed();
      "errorlog":  test_errorlog();
      "filterreset": test_filterreset();
      default:     report($sformatf("unknown test %s", test_name));
    endcase

    drain();
    $display("test %s: %0d bus clocks, %0d errors", test_name, bus_cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
