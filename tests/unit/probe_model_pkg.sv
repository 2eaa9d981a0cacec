// Reference fingerprint table

package probe_model_pkg;
  import apus_pkg::*;
  import front_ref_pkg::*;

  // Field and its hashed entry
  typedef struct {
    logic [127:0] data;
    logic [3:0] ftype;
    logic [FP_BITS-1:0] fp;
    logic [BUCKET_BITS-1:0] b1;
  } plain_field_t;

  // Plain printable policy
  // Sixteen bytes of 0x21 to 0x7e pass it unchanged, so such a field is its own normal form.
  function automatic logic [31:0] plain_policy();
    return policy_word(1, 0, 4'b0000, CHARSET_PRINTABLE, 0, 16, CHECK_NONE);
  endfunction

  // Draw and hash a field
  function automatic plain_field_t draw_plain(input logic [3:0] ftype, input logic [127:0] key);
    plain_field_t field;
    digest_t d;
    field.ftype = ftype;
    for (int j = 0; j < 16; j++) begin
      field.data[8*j +: 8] = 8'($urandom_range(8'h21, 8'h7e));
    end
    d = digest(field.data, ftype, 16, key);
    field.fp = d.fp;
    field.b1 = d.b1;
    return field;
  endfunction

  // Draw a field in the first rows
  // Rows must be a power of two. The search takes about (256 / rows)^2 digests a field.
  function automatic plain_field_t plain_field(input logic [3:0] ftype, input logic [127:0] key, input int rows);
    plain_field_t field;
    logic [BUCKET_BITS-1:0] b2;
    forever begin
      field = draw_plain(ftype, key);
      b2 = field.b1 ^ alt_of(field.fp);
      if (int'(field.b1[7:0]) < rows && int'(b2[7:0]) < rows) return field;
    end
  endfunction

  // Draw a field in a bank
  function automatic plain_field_t field_in_bank(input logic [3:0] ftype, input logic [127:0] key,
                                                 input logic [1:0] bank);
    plain_field_t field;
    logic [BUCKET_BITS-1:0] b2;
    forever begin
      field = draw_plain(ftype, key);
      b2 = field.b1 ^ alt_of(field.fp);
      if (field.b1[9:8] == bank || b2[9:8] == bank) return field;
    end
  endfunction

  // Draw a field at a bucket
  function automatic plain_field_t field_at(input logic [3:0] ftype, input logic [127:0] key,
                                            input logic [BUCKET_BITS-1:0] b1);
    plain_field_t field;
    forever begin
      field = draw_plain(ftype, key);
      if (field.b1 == b1) return field;
    end
  endfunction

  // Table with the insert steps run one after another
  class table_model;
    entry_t bucket [1024][2];
    entry_t stash [STASH_ENTRIES];
    logic [FP_BITS-1:0] moved [$];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 1024; b++) begin
        bucket[b][0] = '0;
        bucket[b][1] = '0;
      end
      for (int k = 0; k < STASH_ENTRIES; k++) begin
        stash[k] = '0;
      end
    endfunction

    function automatic logic [BUCKET_BITS-1:0] other(input logic [BUCKET_BITS-1:0] b, input logic [FP_BITS-1:0] fp);
      return b ^ alt_of(fp);
    endfunction

    function automatic entry_t find(input logic [FP_BITS-1:0] fp, input logic [BUCKET_BITS-1:0] b1);
      logic [BUCKET_BITS-1:0] b2;
      b2 = other(b1, fp);
      for (int s = 0; s < 2; s++) begin
        if (bucket[b1][s].valid && bucket[b1][s].fp == fp) return bucket[b1][s];
      end
      for (int s = 0; s < 2; s++) begin
        if (bucket[b2][s].valid && bucket[b2][s].fp == fp) return bucket[b2][s];
      end
      for (int k = 0; k < STASH_ENTRIES; k++) begin
        if (stash[k].valid && stash[k].fp == fp) return stash[k];
      end
      return '0;
    endfunction

    function automatic int stash_count();
      int n = 0;
      for (int k = 0; k < STASH_ENTRIES; k++) begin
        n += int'(stash[k].valid);
      end
      return n;
    endfunction

    function automatic int bucket_count(input logic [BUCKET_BITS-1:0] b);
      return int'(bucket[b][0].valid) + int'(bucket[b][1].valid);
    endfunction

    function automatic int free_slot(input logic [BUCKET_BITS-1:0] b);
      if (!bucket[b][0].valid) return 0;
      if (!bucket[b][1].valid) return 1;
      return -1;
    endfunction

    // Return 1 when the insert is refused
    function automatic int insert(input entry_t e, input logic [BUCKET_BITS-1:0] b1);
      logic [BUCKET_BITS-1:0] b2;
      logic [BUCKET_BITS-1:0] x;
      entry_t carried;
      entry_t victim;
      int kicks;
      int s;
      b2 = other(b1, e.fp);
      moved.delete();

      // Replace in place
      foreach (bucket[0][i]) begin
        if (bucket[b1][i].valid && bucket[b1][i].fp == e.fp) begin bucket[b1][i] = e; return 0; end
      end
      foreach (bucket[0][i]) begin
        if (bucket[b2][i].valid && bucket[b2][i].fp == e.fp) begin bucket[b2][i] = e; return 0; end
      end
      for (int k = 0; k < STASH_ENTRIES; k++) begin
        if (stash[k].valid && stash[k].fp == e.fp) begin stash[k] = e; return 0; end
      end

      // Free slot in either bucket
      s = free_slot(b1);
      if (s >= 0) begin bucket[b1][s] = e; return 0; end
      s = free_slot(b2);
      if (s >= 0) begin bucket[b2][s] = e; return 0; end
      if (stash_count() == STASH_ENTRIES) return 1;

      // Kick until a slot is free or the stash takes the carried entry
      carried = e;
      x = b1;
      kicks = 0;
      forever begin
        s = int'(carried.fp[0]);
        victim = bucket[x][s];
        bucket[x][s] = carried;
        carried = victim;
        moved.push_back(victim.fp);
        kicks++;
        x = other(x, carried.fp);
        s = free_slot(x);
        if (s >= 0) begin bucket[x][s] = carried; return 0; end
        if (kicks == MAX_KICKS) begin
          for (int k = 0; k < STASH_ENTRIES; k++) begin
            if (!stash[k].valid) begin stash[k] = carried; return 0; end
          end
        end
      end
    endfunction
  endclass

endpackage
