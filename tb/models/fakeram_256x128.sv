// Behavioural model of the 256x128 memory macro

package macro_activity_pkg;

  localparam int PARTS = 4;
  localparam int BANK_MACROS = 16;
  localparam int MACROS = 18;
  localparam int MAX_KICKS = 16;
  localparam int STEP_CYCLES = 7;

  // Activity window
  bit counting = 1'b0;
  longint macro_cycles [MACROS] = '{default: 0};
  longint macro_accesses [MACROS] = '{default: 0};
  longint kicks [PARTS] = '{default: 0};
  longint displacing_inserts [PARTS] = '{default: 0};

  // Bank and flow-table use in each core cycle, closed by the testbench
  int bank_reads [PARTS] = '{default: 0};
  bit flow_access [2] = '{default: 1'b0};
  int last_reads [PARTS] = '{default: 0};
  longint closed_cycles = 0;
  longint probe_idle = 0;
  longint engine_holds = 0;
  longint flow_idle [2] = '{default: 0};

  // Displacement chains seen at the bank pins of each partition
  bit engine_watch = 1'b0;
  bit chain_open [PARTS] = '{default: 1'b0};
  int chain_kicks [PARTS] = '{default: 0};
  longint chain_cycle [PARTS] = '{default: 0};
  longint part_cycle [PARTS] = '{default: 0};
  longint chains_seen [PARTS] = '{default: 0};
  int longest_step [PARTS] = '{default: 0};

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
      last_reads[p] = bank_reads[p];
      bank_reads[p] = 0;
    end
    flow_access = '{default: 1'b0};
  endfunction

  function automatic void clear_chains();
    for (int p = 0; p < PARTS; p++) begin
      chain_open[p] = 1'b0;
      chain_kicks[p] = 0;
      chains_seen[p] = 0;
      longest_step[p] = 0;
    end
  endfunction

  // Stop the step check across a core reset, which abandons a running insert
  function automatic void watch_engine(bit on);
    for (int p = 0; p < PARTS; p++) chain_open[p] = 1'b0;
    engine_watch = on;
  endfunction

endpackage

// Accesses of one memory macro, and the displacement chains of a bank's partition.
// The testbench opens the counting window and turns the step check on.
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

  // Note this cycle's bank reads and flow-table accesses
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (part >= 0 && we_in === 1'b0) bank_reads[part]++;
      if (number >= BANK_MACROS) flow_access[number - BANK_MACROS] = 1'b1;
    end
  end

  // Follow the engine's writes. A kick writes a valid entry over a valid entry of
  // another fingerprint, and every kick but the sixteenth is followed by another
  // write of the same insert.
  always @(posedge clk) begin
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    bit kick;
    if (part >= 0 && ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      kick = 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        old_entry = shadow[addr_in][64*slot +: 64];
        new_entry = wd_in[64*slot +: 64];
        if (old_entry[63] === 1'b1 && new_entry[63] === 1'b1 && old_entry[39:0] !== new_entry[39:0]) kick = 1'b1;
      end
      shadow[addr_in] = wd_in;

      if (engine_watch) begin
        if (chain_open[part]) begin
          if (int'(part_cycle[part] - chain_cycle[part]) > longest_step[part]) begin
            longest_step[part] = int'(part_cycle[part] - chain_cycle[part]);
          end
        end
        if (kick) begin
          if (!chain_open[part]) begin
            chain_open[part] = 1'b1;
            chain_kicks[part] = 0;
            chains_seen[part]++;
            if (counting) displacing_inserts[part]++;
          end
          chain_kicks[part]++;
          if (counting) kicks[part]++;
          chain_cycle[part] = part_cycle[part];
          if (chain_kicks[part] == MAX_KICKS) chain_open[part] = 1'b0;
        end else begin
          chain_open[part] = 1'b0;
        end
      end
    end
  end

  // Count the partition's cycles between edges, and hold each step of an open chain to its bound
  always @(negedge clk) begin
    if (part >= 0 && number % 4 == 0) begin
      part_cycle[part]++;
      if (engine_watch && chain_open[part] && part_cycle[part] - chain_cycle[part] > longint'(STEP_CYCLES)) begin
        $error("partition %0d: kick %0d of an insert was not followed by a write within the step bound of %0d cycles",
               part, chain_kicks[part], STEP_CYCLES);
        chain_open[part] = 1'b0;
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
