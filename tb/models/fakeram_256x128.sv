// Behavioural model of the 256x128 memory macro

package macro_activity_pkg;

  localparam int PARTS = 4;
  localparam int BANK_MACROS = 16;
  localparam int MACROS = 18;
  localparam int MAX_KICKS = 16;

  // Denied cycles after which an engine access wins its bank
  localparam int STARVE_LIMIT = 24;

  // Activity window
  bit counting = 1'b0;
  longint macro_cycles [MACROS] = '{default: 0};
  longint macro_accesses [MACROS] = '{default: 0};
  longint kicks [PARTS] = '{default: 0};
  longint displacing_inserts [PARTS] = '{default: 0};

  // Bank and flow-table use of the cycle
  int bank_reads [PARTS] = '{default: 0};
  bit flow_access [2] = '{default: 1'b0};
  int last_reads [PARTS] = '{default: 0};
  longint closed_cycles = 0;
  longint probe_idle = 0;
  longint engine_holds = 0;
  longint flow_idle [2] = '{default: 0};

  // Engine activity at the bank pins of each partition. An entry counts as new
  // until its fingerprint is first written to a bank, and leaves when a clear
  // writes its row empty.
  bit engine_watch = 1'b0;
  bit written [PARTS][bit [39:0]];
  longint displacing_total [PARTS] = '{default: 0};
  longint holds_total [PARTS] = '{default: 0};
  longint starved_holds [PARTS] = '{default: 0};
  int lookup_run [PARTS] = '{default: 0};

  // Monitors in the design
  int macro_monitors = 0;
  bit [MACROS-1:0] macro_found = '0;
  string unplaced [$];

  // Digit that follows a pattern in an instance path, or -1
  function automatic int digit_after(string path, string pattern);
    byte character;
    for (int i = 0; i + pattern.len() < path.len(); i++) begin
      if (path.substr(i, i + pattern.len() - 1) == pattern) begin
        character = path[i + pattern.len()];
        if (character >= "0" && character <= "9") return int'(character - "0");
      end
    end
    return -1;
  endfunction

  // Macro number as in BIST_FAIL: 4p+b for bank b of partition p, 16 and 17 for the flow table
  function automatic int macro_number(string path);
    int flow;
    int part;
    int bank;
    flow = digit_after(path, "flow_ram");
    if (flow >= 0) return BANK_MACROS + flow;
    part = digit_after(path, "probe");
    bank = digit_after(path, "bank[");
    if (part >= 0 && part < PARTS && bank >= 0 && bank < 4) return 4 * part + bank;
    return -1;
  endfunction

  function automatic void clear_window();
    for (int m = 0; m < MACROS; m++) begin
      macro_cycles[m] = 0;
      macro_accesses[m] = 0;
    end
    for (int p = 0; p < PARTS; p++) begin
      kicks[p] = 0;
      displacing_inserts[p] = 0;
    end
    closed_cycles = 0;
    probe_idle = 0;
    engine_holds = 0;
    flow_idle = '{default: 0};
  endfunction

  // Forget the table across a core reset, whose clear the bench does not watch
  function automatic void watch_engine(bit on);
    for (int p = 0; p < PARTS; p++) written[p].delete();
    engine_watch = on;
  endfunction

  // Judge the core cycle whose edge the monitors have just counted. A lookup or a
  // hash pass reads both its banks in one cycle and an engine step at most one, so
  // a partition with fewer than two reads took neither, and one with a single read
  // served only the engine.
  function automatic void close_cycle();
    if (counting) begin
      closed_cycles++;
      for (int p = 0; p < PARTS; p++) begin
        if (bank_reads[p] < 2) probe_idle++;
        if (bank_reads[p] == 1) engine_holds++;
      end
      for (int m = 0; m < 2; m++) if (!flow_access[m]) flow_idle[m]++;
    end
    for (int p = 0; p < PARTS; p++) begin
      // Holds, and those of the starvation rule
      if (engine_watch && bank_reads[p] == 1) begin
        holds_total[p]++;
        if (lookup_run[p] >= STARVE_LIMIT) starved_holds[p]++;
      end
      lookup_run[p] = (bank_reads[p] >= 2) ? lookup_run[p] + 1 : 0;
      last_reads[p] = bank_reads[p];
      bank_reads[p] = 0;
    end
    flow_access = '{default: 1'b0};
  endfunction

endpackage

// Accesses of one memory macro, and the displacing inserts of a bank's partition.
// The testbench opens the counting window and closes each core cycle.
module macro_monitor (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in
);
  import macro_activity_pkg::*;

  int number = -1;
  int part = -1;
  logic [127:0] shadow [256];

  initial begin
    for (int row = 0; row < 256; row++) shadow[row] = '0;
    number = macro_number($sformatf("%m"));
    if (number < 0) begin
      unplaced.push_back($sformatf("%m"));
    end else begin
      macro_found[number] = 1'b1;
      macro_monitors++;
      if (number < BANK_MACROS) part = number / 4;
    end
  end

  // Count accesses in the window
  always @(posedge clk) begin
    if (number >= 0 && counting) begin
      macro_cycles[number]++;
      if (ce_in === 1'b1) macro_accesses[number]++;
    end
  end

  // Count reads and accesses
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (part >= 0 && we_in === 1'b0) bank_reads[part]++;
      if (number >= BANK_MACROS) flow_access[number - BANK_MACROS] = 1'b1;
    end
  end

  // Follow the engine's writes. A kick writes a valid entry over a valid entry of
  // another fingerprint, and an insert displaces when its own entry, new to the
  // bank pins, is such a kick. The write buffer can hold a row back and write the
  // rows of one insert in another order, so no step time is judged here.
  always @(posedge clk) begin
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    bit displacing;
    if (part >= 0 && ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      displacing = 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        old_entry = shadow[addr_in][64*slot +: 64];
        new_entry = wd_in[64*slot +: 64];
        if (old_entry[63] === 1'b1 && new_entry[63] !== 1'b1) written[part].delete(old_entry[39:0]);
        if (new_entry[63] === 1'b1 && old_entry[63] === 1'b1 && old_entry[39:0] !== new_entry[39:0]) begin
          if (engine_watch && counting) kicks[part]++;
          if (!written[part].exists(new_entry[39:0])) displacing = 1'b1;
        end
        if (new_entry[63] === 1'b1 && !$isunknown(new_entry[39:0])) written[part][new_entry[39:0]] = 1'b1;
      end
      shadow[addr_in] = wd_in;
      if (engine_watch && displacing) begin
        displacing_total[part]++;
        if (counting) displacing_inserts[part]++;
      end
    end
  end
endmodule


module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  logic [127:0] stuck;

  macro_monitor u_monitor (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in)
  );

  // Give every macro a stuck-at-one bit when the run asks for it, to test BIST
  initial begin
    stuck = '0;
    if ($test$plusargs("ram_fault")) begin
      stuck[3] = 1'b1;
    end
  end

  // Read the old word on a write, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      if (addr_in == 8'h5a) begin
        rd_out <= mem[addr_in] | stuck;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
