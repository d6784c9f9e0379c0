`timescale 1ns / 1ps

package sf_reference;

  localparam logic [4:0] TT_IFETCH   = 5'b00001;
  localparam logic [4:0] TT_READ     = 5'b00010;
  localparam logic [4:0] TT_READ_CO  = 5'b00011;
  localparam logic [4:0] TT_RWITM    = 5'b00100;
  localparam logic [4:0] TT_RWITM_CO = 5'b00101;
  localparam logic [4:0] TT_INVAL    = 5'b00110;
  localparam logic [4:0] TT_CASTOUT  = 5'b00111;

  typedef enum logic [2:0] {
    WAY_INVALID     = 3'b000,
    WAY_SHARED      = 3'b001,
    WAY_OWNED       = 3'b010,
    WAY_LOST_SHARED = 3'b101,
    WAY_LOST_OWNED  = 3'b110
  } way_state_e;

  typedef enum logic [1:0] {
    LINE_INVALID,
    LINE_SHARED,
    LINE_EXCLUSIVE,
    LINE_MODIFIED
  } line_state_e;

  typedef struct packed {
    logic [26:0] line;
    logic [3:0]  parity;
    logic [4:0]  tt;
    logic [2:0]  master;
    logic        way;
    logic        global_n;
  } tenure_t;

  typedef struct packed {
    logic [3:0] snoop;
    logic       shared_n;
    logic       modified_n;
    logic       retry_n;
  } answer_t;

  localparam answer_t ANSWER_NONE       = '{snoop: 4'b0000, shared_n: 1'b1, modified_n: 1'b1, retry_n: 1'b1};
  localparam answer_t ANSWER_UNFILTERED = '{snoop: 4'b1111, shared_n: 1'b0, modified_n: 1'b0, retry_n: 1'b1};
  localparam answer_t ANSWER_RETRY      = '{snoop: 4'b0000, shared_n: 1'b1, modified_n: 1'b1, retry_n: 1'b0};

  function automatic logic [7:0] set_of(logic [26:0] line);
    return line[7:0];
  endfunction

  function automatic logic [18:0] tag_of(logic [26:0] line);
    return line[26:8];
  endfunction

  function automatic logic [26:0] line_of(logic [18:0] tag, logic [7:0] set);
    return {tag, set};
  endfunction

  // line bit k is bus_a[k+5], so bus_a[j] with j mod 4 = i is line bit k with (k+1) mod 4 = i
  function automatic logic [3:0] address_parity(logic [26:0] line);
    logic [3:0] parity;
    parity = '0;
    for (int k = 0; k < 27; k++)
      parity[(k + 5) % 4] ^= line[k];
    return parity;
  endfunction

  function automatic bit is_coherent(tenure_t t);
    return !t.global_n && t.tt >= TT_IFETCH && t.tt <= TT_CASTOUT;
  endfunction

  function automatic bit from_processor(tenure_t t);
    return t.master < 4;
  endfunction

  function automatic bit is_read(tenure_t t);
    return t.tt == TT_IFETCH || t.tt == TT_READ || t.tt == TT_READ_CO;
  endfunction

  function automatic bit is_kill(tenure_t t);
    if (!is_coherent(t))
      return 0;
    if (t.tt == TT_RWITM || t.tt == TT_RWITM_CO || t.tt == TT_INVAL)
      return 1;
    return !from_processor(t) && !is_read(t);
  endfunction

  function automatic bit parity_good(tenure_t t);
    return t.parity == address_parity(t.line);
  endfunction

  function automatic bit is_co_fill(tenure_t t);
    return from_processor(t) && (t.tt == TT_READ_CO || t.tt == TT_RWITM_CO);
  endfunction

  function automatic bit is_processor_castout(tenure_t t);
    return from_processor(t) && t.tt == TT_CASTOUT;
  endfunction

  function automatic string tt_name(logic [4:0] tt);
    case (tt)
      TT_IFETCH:   return "IFETCH";
      TT_READ:     return "READ";
      TT_READ_CO:  return "READ_CO";
      TT_RWITM:    return "RWITM";
      TT_RWITM_CO: return "RWITM_CO";
      TT_INVAL:    return "INVAL";
      TT_CASTOUT:  return "CASTOUT";
      default:     return $sformatf("TT%02h", tt);
    endcase
  endfunction

  function automatic string show_tenure(tenure_t t);
    return $sformatf("%s m%0d line %07h set %02h way %0d%s%s", tt_name(t.tt), t.master, t.line,
                     set_of(t.line), t.way, t.global_n ? " local" : "",
                     parity_good(t) ? "" : " bad-parity");
  endfunction

  function automatic string show_answer(answer_t a);
    return $sformatf("snp_en %b shd %0d mod %0d rty %0d", a.snoop, !a.shared_n, !a.modified_n,
                     !a.retry_n);
  endfunction

  class directory_model;

    way_state_e  state [8][256][2];
    logic [18:0] tag [8][256][2];

    bit          bank_error [8][256][2];
    bit          backup_error [8][256][2];

    bit          castout_valid [4];
    bit          castout_lost [4];
    logic [7:0]  castout_set [4];
    logic [18:0] castout_tag [4];

    bit          inject_armed;
    bit          inject_with_backup;
    int          inject_macro;
    int          inject_bit;
    logic [7:0]  inject_set;

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 8; b++)
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 2; w++) begin
            state[b][s][w] = WAY_INVALID;
            tag[b][s][w] = '0;
            bank_error[b][s][w] = 0;
            backup_error[b][s][w] = 0;
          end
      for (int p = 0; p < 4; p++)
        castout_valid[p] = 0;
      inject_armed = 0;
    endfunction

    function bit is_lost(way_state_e s);
      return s == WAY_LOST_SHARED || s == WAY_LOST_OWNED;
    endfunction

    function bit holds_tag(int b, logic [7:0] s, int w, logic [18:0] t);
      return (state[b][s][w] == WAY_SHARED || state[b][s][w] == WAY_OWNED) && tag[b][s][w] == t;
    endfunction

    function bit castout_covers(int p, logic [26:0] line);
      return castout_valid[p] && castout_set[p] == set_of(line) &&
             (castout_lost[p] || castout_tag[p] == tag_of(line));
    endfunction

    function bit set_has_error(logic [7:0] s);
      for (int b = 0; b < 8; b++)
        for (int w = 0; w < 2; w++)
          if (bank_error[b][s][w] || backup_error[b][s][w])
            return 1;
      return 0;
    endfunction

    function bit set_has_bank_error(logic [7:0] s);
      for (int b = 0; b < 8; b++)
        for (int w = 0; w < 2; w++)
          if (bank_error[b][s][w])
            return 1;
      return 0;
    endfunction

    function int first_bank_error(logic [7:0] s);
      for (int b = 0; b < 8; b++)
        for (int w = 0; w < 2; w++)
          if (bank_error[b][s][w])
            return b;
      return -1;
    endfunction

    function answer_t filtered(tenure_t t);
      answer_t a;
      logic [7:0] s;
      logic [18:0] tg;
      bit modified;
      s = set_of(t.line);
      tg = tag_of(t.line);
      a = ANSWER_NONE;
      modified = 0;
      for (int p = 0; p < 4; p++) begin
        if (from_processor(t) && t.master == p)
          continue;
        for (int b = 2 * p; b <= 2 * p + 1; b++)
          for (int w = 0; w < 2; w++) begin
            if (holds_tag(b, s, w, tg)) begin
              a.snoop[p] = 1;
              if (state[b][s][w] == WAY_OWNED)
                modified = 1;
            end
            if (is_lost(state[b][s][w])) begin
              a.snoop[p] = 1;
              if (state[b][s][w] == WAY_LOST_OWNED)
                modified = 1;
            end
          end
        if (castout_covers(p, t.line)) begin
          a.snoop[p] = 1;
          modified = 1;
        end
      end
      a.shared_n = !(|a.snoop);
      a.modified_n = !modified;
      return a;
    endfunction

    function void write_way(int b, logic [7:0] s, int w, way_state_e st, logic [18:0] tg);
      state[b][s][w] = st;
      tag[b][s][w] = (st == WAY_SHARED || st == WAY_OWNED) ? tg : '0;
    endfunction

    function void others_share(tenure_t t);
      logic [7:0] s;
      s = set_of(t.line);
      for (int b = 0; b < 8; b++) begin
        if (from_processor(t) && b / 2 == t.master)
          continue;
        for (int w = 0; w < 2; w++)
          if (state[b][s][w] == WAY_OWNED && tag[b][s][w] == tag_of(t.line))
            state[b][s][w] = WAY_SHARED;
      end
    endfunction

    function void others_invalidate(tenure_t t);
      logic [7:0] s;
      s = set_of(t.line);
      for (int b = 0; b < 8; b++) begin
        if (from_processor(t) && b / 2 == t.master)
          continue;
        for (int w = 0; w < 2; w++)
          if (holds_tag(b, s, w, tag_of(t.line)))
            write_way(b, s, w, WAY_INVALID, '0);
      end
    endfunction

    // a silently dropped line can leave its tag in the other way, and the fill clears it there
    function void fill_way(int b, logic [7:0] s, int w, way_state_e st, logic [18:0] tg);
      if (holds_tag(b, s, w ^ 1, tg))
        write_way(b, s, w ^ 1, WAY_INVALID, '0);
      write_way(b, s, w, st, tg);
    endfunction

    function void load_castout(int m, logic [7:0] s, int w);
      int b;
      b = 2 * m + 1;
      castout_valid[m] = 1;
      castout_set[m] = s;
      castout_lost[m] = state[b][s][w] != WAY_OWNED;
      castout_tag[m] = tag[b][s][w];
    endfunction

    // directory update
    function bit update(tenure_t t, answer_t a);
      way_state_e before_state [8][2];
      logic [18:0] before_tag [8][2];
      logic [7:0] s;
      logic [18:0] tg;
      int m;
      int db;
      int found;
      bit changed;
      s = set_of(t.line);
      tg = tag_of(t.line);
      m = t.master;
      db = 2 * m + 1;
      for (int b = 0; b < 8; b++)
        for (int w = 0; w < 2; w++) begin
          before_state[b][w] = state[b][s][w];
          before_tag[b][w] = tag[b][s][w];
        end

      if (!from_processor(t)) begin
        if (is_read(t))
          others_share(t);
        else
          others_invalidate(t);
      end else begin
        case (t.tt)
          TT_IFETCH: begin
            others_share(t);
            fill_way(2 * m, s, t.way, WAY_SHARED, tg);
          end
          TT_READ, TT_READ_CO: begin
            if (t.tt == TT_READ_CO)
              load_castout(m, s, t.way);
            others_share(t);
            fill_way(db, s, t.way, a.shared_n ? WAY_OWNED : WAY_SHARED, tg);
          end
          TT_RWITM, TT_RWITM_CO: begin
            if (t.tt == TT_RWITM_CO)
              load_castout(m, s, t.way);
            others_invalidate(t);
            fill_way(db, s, t.way, WAY_OWNED, tg);
          end
          TT_INVAL: begin
            others_invalidate(t);
            found = 0;
            for (int w = 0; w < 2; w++)
              if (holds_tag(db, s, w, tg)) begin
                state[db][s][w] = WAY_OWNED;
                found = 1;
              end
            if (!found)
              for (int w = 0; w < 2; w++)
                if (state[db][s][w] == WAY_LOST_SHARED) begin
                  state[db][s][w] = WAY_LOST_OWNED;
                  found = 1;
                end
            if (!found)
              write_way(db, s, t.way, WAY_OWNED, tg);
          end
          TT_CASTOUT: begin
            found = 0;
            if (castout_covers(m, t.line)) begin
              castout_valid[m] = 0;
              found = 1;
            end
            for (int w = 0; w < 2 && !found; w++)
              if (state[db][s][w] == WAY_OWNED && tag[db][s][w] == tg) begin
                write_way(db, s, w, WAY_INVALID, '0);
                found = 1;
              end
            if (!found && is_lost(state[db][s][t.way]))
              write_way(db, s, t.way, WAY_INVALID, '0);
          end
          default: ;
        endcase
      end

      changed = 0;
      for (int b = 0; b < 8; b++)
        for (int w = 0; w < 2; w++)
          if (before_state[b][w] != state[b][s][w] || before_tag[b][w] != tag[b][s][w])
            changed = 1;
      return changed;
    endfunction

    function void arm(int macro, int bit_index, logic [7:0] s, bit with_backup);
      inject_armed = 1;
      inject_with_backup = with_backup;
      inject_macro = macro;
      inject_bit = bit_index;
      inject_set = s;
    endfunction

    // planted error
    function bit plant_on_write(logic [7:0] s);
      int entry;
      if (!inject_armed || inject_set != s)
        return 0;
      inject_armed = 0;
      if (inject_macro < 8) begin
        if (inject_bit < 48) begin
          bank_error[inject_macro][s][inject_bit / 24] = 1;
          if (inject_with_backup)
            backup_error[inject_macro][s][inject_bit / 24] = 1;
        end
      end else if (inject_bit < 24) begin
        entry = inject_bit / 3;
        backup_error[4 * (inject_macro - 8) + entry / 2][s][entry % 2] = 1;
      end
      return 1;
    endfunction

    // repair
    function void repair(logic [7:0] s, ref int sources[$], ref int macros[$]);
      for (int b = 0; b < 8; b++) begin
        bit both;
        both = 0;
        for (int w = 0; w < 2; w++)
          if (bank_error[b][s][w] && backup_error[b][s][w])
            both = 1;
        if (both) begin
          for (int w = 0; w < 2; w++)
            write_way(b, s, w, WAY_LOST_OWNED, '0);
          sources.push_back(3);
          macros.push_back(b);
        end else
          for (int w = 0; w < 2; w++) begin
            if (bank_error[b][s][w]) begin
              case (state[b][s][w])
                WAY_SHARED, WAY_LOST_SHARED: write_way(b, s, w, WAY_LOST_SHARED, '0);
                WAY_OWNED, WAY_LOST_OWNED:   write_way(b, s, w, WAY_LOST_OWNED, '0);
                default:                     write_way(b, s, w, WAY_INVALID, '0);
              endcase
              sources.push_back(1);
              macros.push_back(b);
            end
            if (backup_error[b][s][w]) begin
              sources.push_back(2);
              macros.push_back(8 + b / 4);
            end
          end
        for (int w = 0; w < 2; w++) begin
          bank_error[b][s][w] = 0;
          backup_error[b][s][w] = 0;
        end
      end
    endfunction

  endclass

  // register block: CONTROL fields and the error log
  class register_model;

    bit          filter_enable;
    bit          scrub_enable;
    logic [3:0]  scrub_rate;
    logic [6:0]  irq_enable;
    bit          clear_refused;

    // every error since the last clear in arrival order, of which the log keeps the first eight
    int          log_source [$];
    int          log_macro [$];
    int          log_set [$];

    function new();
      reset();
    endfunction

    function void reset();
      filter_enable = 0;
      scrub_enable = 0;
      scrub_rate = '0;
      irq_enable = '0;
      clear_refused = 0;
      log_empty();
    endfunction

    function register_model copy();
      register_model m;
      m = new();
      m.filter_enable = filter_enable;
      m.scrub_enable = scrub_enable;
      m.scrub_rate = scrub_rate;
      m.irq_enable = irq_enable;
      m.clear_refused = clear_refused;
      m.log_source = log_source;
      m.log_macro = log_macro;
      m.log_set = log_set;
      return m;
    endfunction

    // a written 1 sets filter_enable only together with filter_set
    function void control_write(logic [31:0] value);
      if (!value[0])
        filter_enable = 0;
      else if (value[3])
        filter_enable = 1;
      scrub_enable = value[1];
      scrub_rate = value[7:4];
      irq_enable = value[14:8];
    endfunction

    function logic [31:0] control_read();
      return {17'd0, irq_enable, scrub_rate, 2'b00, scrub_enable, filter_enable};
    endfunction

    function void late_response();
      filter_enable = 0;
      log_add(5, 0, 0);
    endfunction

    function void log_empty();
      log_source.delete();
      log_macro.delete();
      log_set.delete();
    endfunction

    function void log_add(int source, int macro, int s);
      log_source.push_back(source);
      log_macro.push_back(macro);
      log_set.push_back(s);
    endfunction

    function int log_count();
      return log_source.size() > 8 ? 8 : log_source.size();
    endfunction

    function int log_lost();
      int lost;
      lost = log_source.size() - 8;
      if (lost < 0)
        return 0;
      return lost > 16'hFFFF ? 16'hFFFF : lost;
    endfunction

    function logic [31:0] log_status();
      return {16'(log_lost()), 11'd0, clear_refused, 4'(log_count())};
    endfunction

    // a LOG_STATUS write empties the log only if it carries the register's value, bit 4 included,
    // and clear_refused keeps which of the two it was
    function bit log_status_write(logic [31:0] value);
      if (value != log_status()) begin
        clear_refused = 1;
        return 0;
      end
      log_empty();
      clear_refused = 0;
      return 1;
    endfunction

    // source, macro and set of entry k, as the register shows them
    function logic [15:0] log_entry(int k);
      if (k >= log_count())
        return '0;
      return {4'(log_source[k]), 4'(log_macro[k]), 8'(log_set[k])};
    endfunction

    function string show_log();
      string text;
      text = $sformatf("%0d entries, %0d lost, clear_refused %0d:", log_count(), log_lost(), clear_refused);
      for (int k = 0; k < log_count(); k++)
        text = {text, $sformatf(" %04h", log_entry(k))};
      return text;
    endfunction

  endclass

  typedef struct {
    int source;
    int macro;
    int s;
  } log_event_t;

  // outcomes of a LOG_STATUS write of value against a run of events, with the clear before any one
  // of them or after all. An event of the clearing cycle enters the emptied log.
  function automatic void clear_outcomes(register_model previous, logic [31:0] value, log_event_t events [$],
                                         ref register_model outcomes [$]);
    for (int k = 0; k <= events.size(); k++) begin
      register_model m;
      m = previous.copy();
      for (int e = 0; e < events.size(); e++) begin
        if (e == k)
          void'(m.log_status_write(value));
        m.log_add(events[e].source, events[e].macro, events[e].s);
      end
      if (k == events.size())
        void'(m.log_status_write(value));
      outcomes.push_back(m);
    end
  endfunction

  // caches, castout buffers and memory
  class system_model;

    line_state_e cache_state [4][2][256][2];
    logic [18:0] cache_tag [4][2][256][2];
    int          cache_version [4][2][256][2];

    bit          buffer_valid [4];
    bit          buffer_data [4];
    bit          buffer_issued [4];
    logic [26:0] buffer_line [4];
    int          buffer_version [4];
    bit          buffer_way [4];

    int          memory [logic [26:0]];
    int          latest [logic [26:0]];
    int          version_count;

    string       errors [$];

    function new();
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 2; c++)
          for (int s = 0; s < 256; s++)
            for (int w = 0; w < 2; w++) begin
              cache_state[p][c][s][w] = LINE_INVALID;
              cache_tag[p][c][s][w] = '0;
              cache_version[p][c][s][w] = 0;
            end
        buffer_valid[p] = 0;
        buffer_data[p] = 0;
        buffer_issued[p] = 0;
      end
      version_count = 0;
    endfunction

    function int memory_version(logic [26:0] line);
      return memory.exists(line) ? memory[line] : 0;
    endfunction

    function int latest_version(logic [26:0] line);
      return latest.exists(line) ? latest[line] : 0;
    endfunction

    function int find_way(int p, int c, logic [26:0] line);
      for (int w = 0; w < 2; w++)
        if (cache_state[p][c][set_of(line)][w] != LINE_INVALID &&
            cache_tag[p][c][set_of(line)][w] == tag_of(line))
          return w;
      return -1;
    endfunction

    function bit buffer_holds(int p, logic [26:0] line);
      return buffer_valid[p] && buffer_data[p] && buffer_line[p] == line;
    endfunction

    function bit holds(int p, logic [26:0] line);
      return find_way(p, 0, line) >= 0 || find_way(p, 1, line) >= 0 || buffer_holds(p, line);
    endfunction

    function bit owns(int p, logic [26:0] line);
      int w;
      w = find_way(p, 1, line);
      if (w >= 0 && (cache_state[p][1][set_of(line)][w] == LINE_EXCLUSIVE ||
                     cache_state[p][1][set_of(line)][w] == LINE_MODIFIED))
        return 1;
      return buffer_holds(p, line);
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function void local_write(int p, int s, int w);
      version_count++;
      cache_state[p][1][s][w] = LINE_MODIFIED;
      cache_version[p][1][s][w] = version_count;
      latest[line_of(cache_tag[p][1][s][w], s)] = version_count;
    endfunction

    function void drop_clean(int p, int c, int s, int w);
      if (cache_state[p][c][s][w] == LINE_MODIFIED)
        error($sformatf("P%0d cannot drop modified line %07h without a castout", p,
                        line_of(cache_tag[p][c][s][w], 8'(s))));
      cache_state[p][c][s][w] = LINE_INVALID;
    endfunction

    function void invalidate_all();
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 2; c++)
          for (int s = 0; s < 256; s++)
            for (int w = 0; w < 2; w++)
              if (cache_state[p][c][s][w] != LINE_INVALID) begin
                if (cache_state[p][c][s][w] == LINE_MODIFIED)
                  latest[line_of(cache_tag[p][c][s][w], s)] =
                    memory_version(line_of(cache_tag[p][c][s][w], s));
                cache_state[p][c][s][w] = LINE_INVALID;
              end
      end
    endfunction

    // safety
    function void check_safety(tenure_t t, answer_t a);
      bit modified_needed;
      if (!is_coherent(t) || !a.retry_n || is_processor_castout(t))
        return;
      modified_needed = 0;
      for (int p = 0; p < 4; p++) begin
        if (from_processor(t) && t.master == p)
          continue;
        if (holds(p, t.line) && !a.snoop[p])
          error($sformatf("P%0d holds line %07h but snp_en[%0d] is low", p, t.line, p));
        if (owns(p, t.line))
          modified_needed = 1;
      end
      if (modified_needed && a.modified_n)
        error($sformatf("an owner of line %07h got no rsp_mod_n", t.line));
    endfunction

    // data of a read
    function int supplied_version(tenure_t t, answer_t a, output bit from_owner);
      from_owner = 0;
      for (int p = 0; p < 4; p++) begin
        int w;
        if (from_processor(t) && t.master == p || !a.snoop[p])
          continue;
        w = find_way(p, 1, t.line);
        if (w >= 0 && cache_state[p][1][set_of(t.line)][w] == LINE_MODIFIED) begin
          from_owner = 1;
          return cache_version[p][1][set_of(t.line)][w];
        end
        if (buffer_holds(p, t.line) && buffer_version[p] != memory_version(t.line)) begin
          from_owner = 1;
          return buffer_version[p];
        end
      end
      return memory_version(t.line);
    endfunction

    function void snoop_effects(tenure_t t, answer_t a);
      logic [7:0] s;
      s = set_of(t.line);
      for (int p = 0; p < 4; p++) begin
        if (from_processor(t) && t.master == p || !a.snoop[p])
          continue;
        for (int c = 0; c < 2; c++) begin
          int w;
          w = find_way(p, c, t.line);
          if (w < 0)
            continue;
          if (is_kill(t))
            cache_state[p][c][s][w] = LINE_INVALID;
          else if (cache_state[p][c][s][w] != LINE_SHARED) begin
            if (cache_state[p][c][s][w] == LINE_MODIFIED)
              memory[t.line] = cache_version[p][c][s][w];
            cache_state[p][c][s][w] = LINE_SHARED;
          end
        end
        if (buffer_holds(p, t.line)) begin
          if (is_kill(t))
            buffer_data[p] = 0;
          else
            memory[t.line] = buffer_version[p];
        end
      end
    endfunction

    function void fill(int p, int c, int w, logic [26:0] line, line_state_e st, int version);
      logic [7:0] s;
      s = set_of(line);
      cache_state[p][c][s][w] = st;
      cache_tag[p][c][s][w] = tag_of(line);
      cache_version[p][c][s][w] = version;
    endfunction

    // effects at E8
    function void complete(tenure_t t, answer_t a);
      logic [7:0] s;
      int m;
      int w;
      int data;
      bit from_owner;
      s = set_of(t.line);
      m = t.master;
      if (!is_coherent(t) || !a.retry_n)
        return;

      if (is_read(t) || (from_processor(t) && (t.tt == TT_RWITM || t.tt == TT_RWITM_CO))) begin
        data = supplied_version(t, a, from_owner);
        if (data != latest_version(t.line))
          error($sformatf("%s by m%0d of line %07h received version %0d, latest is %0d",
                          tt_name(t.tt), m, t.line, data, latest_version(t.line)));
      end
      snoop_effects(t, a);

      if (!from_processor(t)) begin
        if (!is_read(t)) begin
          version_count++;
          memory[t.line] = version_count;
          latest[t.line] = version_count;
        end
        return;
      end

      case (t.tt)
        TT_IFETCH:
          fill(m, 0, t.way, t.line, LINE_SHARED, data);
        TT_READ, TT_READ_CO, TT_RWITM, TT_RWITM_CO: begin
          if (t.tt == TT_READ_CO || t.tt == TT_RWITM_CO) begin
            buffer_valid[m] = 1;
            buffer_issued[m] = 0;
            buffer_way[m] = t.way;
            buffer_line[m] = line_of(cache_tag[m][1][s][t.way], s);
            buffer_data[m] = cache_state[m][1][s][t.way] != LINE_INVALID;
            buffer_version[m] = cache_version[m][1][s][t.way];
          end
          if (t.tt == TT_READ || t.tt == TT_READ_CO)
            fill(m, 1, t.way, t.line, a.shared_n ? LINE_EXCLUSIVE : LINE_SHARED, data);
          else
            fill(m, 1, t.way, t.line, data != memory_version(t.line) ? LINE_MODIFIED : LINE_EXCLUSIVE,
                 data);
        end
        TT_INVAL: begin
          w = find_way(m, 1, t.line);
          if (w < 0)
            error($sformatf("INVAL of line %07h by P%0d completed after its copy was killed", t.line, m));
          else
            cache_state[m][1][s][w] = LINE_EXCLUSIVE;
        end
        TT_CASTOUT: begin
          if (buffer_valid[m] && buffer_line[m] == t.line) begin
            if (buffer_data[m])
              memory[t.line] = buffer_version[m];
            buffer_valid[m] = 0;
            buffer_data[m] = 0;
          end else begin
            w = find_way(m, 1, t.line);
            if (w >= 0) begin
              if (cache_state[m][1][s][w] == LINE_MODIFIED)
                memory[t.line] = cache_version[m][1][s][w];
              cache_state[m][1][s][w] = LINE_INVALID;
            end
          end
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
