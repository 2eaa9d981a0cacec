// Apus-EDM reference model

package apus_model_pkg;

  localparam int BUCKETS = 1024;
  localparam int SLOTS = 2;
  localparam int STASH_ENTRIES = 8;
  localparam int MAX_KICKS = 16;
  localparam int FLOWS = 512;
  localparam int ROW_SLOTS = 4;

  localparam bit [1:0] RESULT_INVALID = 2'd0;
  localparam bit [1:0] RESULT_MISS = 2'd1;
  localparam bit [1:0] RESULT_HIT = 2'd2;

  typedef enum int {
    INSERT_STORED,
    INSERT_REPLACED,
    INSERT_STASHED,
    INSERT_REFUSED_FULL,
    INSERT_REFUSED_INVALID
  } insert_outcome_e;

  typedef struct {
    bit valid;
    bit [2:0] fidx;
    bit [19:0] rec;
    bit [39:0] fp;
  } entry_s;

  typedef struct {
    bit valid;
    bit [4:0] len;
    bit [127:0] norm;
  } normal_s;

  typedef struct {
    bit valid;
    bit [39:0] fp;
    bit [9:0] b1;
    bit [9:0] b2;
  } key_s;

  typedef struct {
    bit [1:0] status;
    bit [19:0] rec;
    bit [2:0] fidx;
    bit match;
    bit [7:0] fmap;
  } result_s;

  // Helpers
  function automatic bit [31:0] rotl(bit [31:0] x, int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  function automatic bit is_digit(bit [7:0] c);
    return c >= 8'h30 && c <= 8'h39;
  endfunction

  function automatic bit is_upper(bit [7:0] c);
    return c >= 8'h41 && c <= 8'h5a;
  endfunction

  function automatic bit is_lower(bit [7:0] c);
    return c >= 8'h61 && c <= 8'h7a;
  endfunction

  function automatic bit in_charset(bit [7:0] c, bit [1:0] charset);
    case (charset)
      2'd0: return c >= 8'h20 && c <= 8'h7e;
      2'd1: return is_digit(c);
      2'd2: return is_digit(c) || is_upper(c) || is_lower(c);
      default: return is_digit(c) || is_upper(c);
    endcase
  endfunction

  function automatic bit [9:0] alt(bit [39:0] fp);
    bit [1:0] bank;
    bank = fp[39:38];
    if (bank == 2'b00) bank = 2'b01;
    return {bank, fp[37:30]};
  endfunction

  function automatic int popcount8(bit [7:0] x);
    int n;
    n = 0;
    for (int i = 0; i < 8; i++) n += int'(x[i]);
    return n;
  endfunction

  // Normalization and field checks
  function automatic normal_s normalize(bit [127:0] data, bit [31:0] policy);
    normal_s result;
    bit [7:0] kept [16];
    int count;
    bit ok;
    int sum;
    int value;

    count = 0;
    for (int j = 0; j < 16; j++) begin
      bit [7:0] c;
      c = data[8*j +: 8];
      if (c == 8'h00) continue;
      if (policy[2] && c == 8'h20) continue;
      if (policy[3] && c == 8'h2d) continue;
      if (policy[4] && c == 8'h2e) continue;
      if (policy[5] && c == 8'h2f) continue;
      if (policy[1] && is_lower(c)) c = c - 8'h20;
      kept[count] = c;
      count++;
    end

    result.len = 5'(count);
    result.norm = '0;
    for (int j = 0; j < count; j++) begin
      result.norm[8*(16-count+j) +: 8] = kept[j];
    end

    ok = policy[0];
    if (count < int'(policy[12:8]) || count > int'(policy[17:13])) ok = 0;
    for (int j = 0; j < count; j++) begin
      if (!in_charset(kept[j], policy[7:6])) ok = 0;
    end

    // Digit i counts from the right, so digit i is kept[count-1-i]
    case (policy[19:18])
      2'd1: begin
        sum = 0;
        for (int i = 0; i < count; i++) begin
          bit [7:0] c;
          c = kept[count-1-i];
          if (!is_digit(c)) ok = 0;
          value = int'(c) - 48;
          if (i % 2 == 1) begin
            value = 2 * value;
            if (value > 9) value -= 9;
          end
          sum += value;
        end
        if (sum % 10 != 0) ok = 0;
      end
      2'd2: begin
        sum = 0;
        for (int i = 0; i < count; i++) begin
          bit [7:0] c;
          c = kept[count-1-i];
          if (i == 0 && c == 8'h58) value = 10;
          else if (is_digit(c)) value = int'(c) - 48;
          else begin
            ok = 0;
            value = 0;
          end
          sum += (i + 1) * value;
        end
        if (sum % 11 != 0) ok = 0;
      end
      2'd3: begin
        sum = 0;
        for (int j = 0; j < count; j++) begin
          if (!is_digit(kept[j])) ok = 0;
          sum = (sum * 10 + (int'(kept[j]) - 48)) % 97;
        end
        if (sum != 1) ok = 0;
      end
      default: ;
    endcase

    result.valid = ok;
    return result;
  endfunction

  // Keyed hash
  function automatic void hash(input bit [127:0] norm, input bit [3:0] ftype, input bit [4:0] len,
                               input bit [31:0] key [4], output bit [39:0] fp, output bit [9:0] b1);
    bit [31:0] v0, v1, v2, v3, x0, x1, t;
    t = {ftype, 7'd0, len, 16'd0};
    v0 = norm[31:0] ^ key[0];
    v1 = norm[63:32] ^ key[1];
    v2 = norm[95:64] ^ key[2];
    v3 = norm[127:96] ^ key[3] ^ t;
    for (int r = 0; r < 8; r++) begin
      v0 = v0 + v1;
      v1 = rotl(v1, 5) ^ v0;
      v0 = rotl(v0, 16);
      v2 = v2 + v3;
      v3 = rotl(v3, 8) ^ v2;
      v0 = v0 + v3;
      v3 = rotl(v3, 7) ^ v0;
      v2 = v2 + v1;
      v1 = rotl(v1, 13) ^ v2;
      v2 = rotl(v2, 16);
    end
    x0 = v0 ^ v1;
    x1 = v2 ^ v3;
    fp = {x1[7:0], x0};
    b1 = x1[17:8];
  endfunction

  function automatic key_s classify(bit [127:0] data, bit [3:0] ftype, bit [31:0] policy, bit [31:0] key [4]);
    key_s result;
    normal_s normal;
    normal = normalize(data, policy);
    hash(normal.norm, ftype, normal.len, key, result.fp, result.b1);
    result.b2 = result.b1 ^ alt(result.fp);
    result.valid = normal.valid;
    return result;
  endfunction

  // Table, flow rows and registers
  class apus_model;
    bit [31:0] key [4];
    bit [31:0] policy [16];
    bit [3:0] threshold;

    entry_s table_entry [BUCKETS][SLOTS];
    entry_s stash [STASH_ENTRIES];

    bit [19:0] row_rec [FLOWS][ROW_SLOTS];
    bit [7:0] row_map [FLOWS][ROW_SLOTS];
    bit [3:0] row_age [FLOWS][ROW_SLOTS];

    bit [31:0] count_lookups;
    bit [31:0] count_hits;
    bit [31:0] count_matches;
    bit [31:0] count_invalid;
    bit [31:0] count_ins_done;
    bit [31:0] count_ins_refused;
    bit status_refused_full;
    bit status_refused_invalid;


    function new();
      reset_all();
    endfunction

    function void reset_all();
      for (int i = 0; i < 4; i++) key[i] = '0;
      for (int i = 0; i < 16; i++) policy[i] = '0;
      threshold = '0;
      count_lookups = '0;
      count_hits = '0;
      count_matches = '0;
      count_invalid = '0;
      count_ins_done = '0;
      count_ins_refused = '0;
      status_refused_full = 0;
      status_refused_invalid = 0;
      clear_tables();
    endfunction

    function void clear_tables();
      for (int b = 0; b < BUCKETS; b++) begin
        for (int s = 0; s < SLOTS; s++) table_entry[b][s] = '{default: '0};
      end
      for (int i = 0; i < STASH_ENTRIES; i++) stash[i] = '{default: '0};
      for (int f = 0; f < FLOWS; f++) flow_clear(f);
    endfunction

    function void flow_clear(int flow);
      for (int s = 0; s < ROW_SLOTS; s++) begin
        row_rec[flow][s] = '0;
        row_map[flow][s] = '0;
        row_age[flow][s] = '0;
      end
    endfunction

    function key_s key_of(bit [127:0] data, bit [3:0] ftype);
      return classify(data, ftype, policy[ftype], key);
    endfunction

    function int stash_used();
      int n;
      n = 0;
      for (int i = 0; i < STASH_ENTRIES; i++) n += int'(stash[i].valid);
      return n;
    endfunction

    function int entries_used();
      int n;
      n = stash_used();
      for (int b = 0; b < BUCKETS; b++) begin
        for (int s = 0; s < SLOTS; s++) n += int'(table_entry[b][s].valid);
      end
      return n;
    endfunction

    // Find a fingerprint: bucket*2+slot, 4096+stash index, or -1
    function int find(key_s k);
      for (int s = 0; s < SLOTS; s++) begin
        if (table_entry[k.b1][s].valid && table_entry[k.b1][s].fp == k.fp) return 2 * int'(k.b1) + s;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (table_entry[k.b2][s].valid && table_entry[k.b2][s].fp == k.fp) return 2 * int'(k.b2) + s;
      end
      for (int i = 0; i < STASH_ENTRIES; i++) begin
        if (stash[i].valid && stash[i].fp == k.fp) return 4096 + i;
      end
      return -1;
    endfunction

    function entry_s entry_at(int where);
      if (where >= 4096) return stash[where - 4096];
      return table_entry[where / 2][where % 2];
    endfunction

    function int free_slot(bit [9:0] bucket);
      for (int s = 0; s < SLOTS; s++) begin
        if (!table_entry[bucket][s].valid) return s;
      end
      return -1;
    endfunction

    // Lookup without side effects
    function result_s lookup(bit [127:0] data, bit [3:0] ftype);
      result_s result;
      key_s k;
      int where;
      entry_s e;
      result = '{default: '0};
      k = key_of(data, ftype);
      if (!k.valid) begin
        result.status = RESULT_INVALID;
        return result;
      end
      where = find(k);
      if (where < 0) begin
        result.status = RESULT_MISS;
        return result;
      end
      e = entry_at(where);
      result.status = RESULT_HIT;
      result.rec = e.rec;
      result.fidx = e.fidx;
      return result;
    endfunction

    // Exact insert algorithm
    function insert_outcome_e insert(bit [127:0] data, bit [3:0] ftype, bit [2:0] fidx, bit [19:0] rec);
      key_s k;
      int where;
      int slot;
      entry_s carried;
      entry_s victim;
      bit [9:0] bucket;
      int kicks;

      k = key_of(data, ftype);
      if (!k.valid) begin
        count_ins_refused++;
        status_refused_invalid = 1;
        return INSERT_REFUSED_INVALID;
      end

      where = find(k);
      if (where >= 4096) begin
        stash[where - 4096].rec = rec;
        stash[where - 4096].fidx = fidx;
        count_ins_done++;
        return INSERT_REPLACED;
      end
      if (where >= 0) begin
        table_entry[where / 2][where % 2].rec = rec;
        table_entry[where / 2][where % 2].fidx = fidx;
        count_ins_done++;
        return INSERT_REPLACED;
      end

      carried = '{valid: 1'b1, fidx: fidx, rec: rec, fp: k.fp};
      slot = free_slot(k.b1);
      if (slot >= 0) begin
        table_entry[k.b1][slot] = carried;
        count_ins_done++;
        return INSERT_STORED;
      end
      slot = free_slot(k.b2);
      if (slot >= 0) begin
        table_entry[k.b2][slot] = carried;
        count_ins_done++;
        return INSERT_STORED;
      end
      if (stash_used() == STASH_ENTRIES) begin
        count_ins_refused++;
        status_refused_full = 1;
        return INSERT_REFUSED_FULL;
      end

      bucket = k.b1;
      kicks = 0;
      count_ins_done++;
      forever begin
        slot = int'(carried.fp[0]);
        victim = table_entry[bucket][slot];
        table_entry[bucket][slot] = carried;
        carried = victim;
        kicks++;
        bucket = bucket ^ alt(victim.fp);
        slot = free_slot(bucket);
        if (slot >= 0) begin
          table_entry[bucket][slot] = carried;
          return INSERT_STORED;
        end
        if (kicks == MAX_KICKS) begin
          for (int i = 0; i < STASH_ENTRIES; i++) begin
            if (!stash[i].valid) begin
              stash[i] = carried;
              break;
            end
          end
          return INSERT_STASHED;
        end
      end
    endfunction

    // Kicks of an insert, without changing the table. An invalid field gives -2
    // and a refusal on a full stash -1.
    function int insert_kicks(bit [127:0] data, bit [3:0] ftype);
      key_s k;
      entry_s moved [int];
      entry_s carried;
      entry_s victim;
      bit [9:0] bucket;
      int where;
      int kicks;
      bit free;

      k = key_of(data, ftype);
      if (!k.valid) return -2;
      if (find(k) >= 0) return 0;
      if (free_slot(k.b1) >= 0 || free_slot(k.b2) >= 0) return 0;
      if (stash_used() == STASH_ENTRIES) return -1;

      carried = '{valid: 1'b1, fidx: 3'd0, rec: 20'd0, fp: k.fp};
      bucket = k.b1;
      for (kicks = 1; kicks < MAX_KICKS; kicks++) begin
        where = 2 * int'(bucket) + int'(carried.fp[0]);
        victim = moved.exists(where) ? moved[where] : table_entry[bucket][carried.fp[0]];
        moved[where] = carried;
        carried = victim;
        bucket = bucket ^ alt(victim.fp);
        free = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          where = 2 * int'(bucket) + s;
          if (!(moved.exists(where) ? moved[where].valid : table_entry[bucket][s].valid)) free = 1'b1;
        end
        if (free) return kicks;
      end
      return MAX_KICKS;
    endfunction

    // Co-occurrence row update, one hit at a time
    function bit [7:0] cooc_apply(int flow, bit [19:0] rec, bit [2:0] fidx, bit commit);
      int chosen;
      int oldest;
      bit [7:0] map;
      chosen = -1;
      for (int s = 0; s < ROW_SLOTS; s++) begin
        if (chosen < 0 && row_map[flow][s] != 0 && row_rec[flow][s] == rec) chosen = s;
      end
      if (chosen < 0) begin
        for (int s = 0; s < ROW_SLOTS; s++) begin
          if (chosen < 0 && row_map[flow][s] == 0) chosen = s;
        end
      end
      if (chosen < 0) begin
        oldest = -1;
        for (int s = 0; s < ROW_SLOTS; s++) begin
          if (int'(row_age[flow][s]) > oldest) begin
            oldest = int'(row_age[flow][s]);
            chosen = s;
          end
        end
      end

      map = (row_map[flow][chosen] != 0 && row_rec[flow][chosen] == rec) ? row_map[flow][chosen] : 8'h00;
      map[fidx] = 1'b1;
      if (!commit) return map;

      for (int s = 0; s < ROW_SLOTS; s++) begin
        if (s != chosen && row_map[flow][s] != 0 && row_age[flow][s] != 4'd15) row_age[flow][s]++;
      end
      row_rec[flow][chosen] = rec;
      row_map[flow][chosen] = map;
      row_age[flow][chosen] = '0;
      return map;
    endfunction

    function bit is_match(bit [7:0] map, bit [3:0] limit);
      return limit != 0 && popcount8(map) >= int'(limit);
    endfunction

    // Full result of one candidate; commit applies the flow row update
    function result_s evaluate(bit [127:0] data, bit [3:0] ftype, int flow, bit [3:0] limit, bit commit);
      result_s result;
      result = lookup(data, ftype);
      if (result.status == RESULT_HIT) begin
        result.fmap = cooc_apply(flow, result.rec, result.fidx, commit);
        result.match = is_match(result.fmap, limit);
      end
      return result;
    endfunction

    function void count_result(result_s result);
      count_lookups++;
      if (result.status == RESULT_HIT) count_hits++;
      if (result.status == RESULT_INVALID) count_invalid++;
      if (result.match) count_matches++;
    endfunction

    function bit [31:0] status_word();
      return {24'd0, 4'(stash_used()), status_refused_invalid, status_refused_full, 2'b00};
    endfunction
  endclass

endpackage
