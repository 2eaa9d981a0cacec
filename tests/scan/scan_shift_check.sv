// Scan shift checker

`timescale 1ns/1ps

module scan_shift_check #(
  parameter int    CHAINS = 4,
  parameter string LEVEL = "apus_probe"
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 10.0;
  localparam int  WINDOW = 64;

  bit   stream [CHAINS][$];
  logic seen [CHAINS][$];
  bit [31:0] state [CHAINS];
  int   length [CHAINS];
  bit   locked [CHAINS];
  bit   inverted [CHAINS];
  int   expected_flops;
  int   seed = 1;

  // Step a chain's xorshift source
  function automatic bit next_bit(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // Compare the last outputs of a chain with a stream at a delay
  // Returns 0 for a true copy, 1 for an inverted one and -1 for neither.
  function automatic int match_at(int chain, int source, int delay);
    int count = seen[chain].size();
    bit same = 1'b1;
    bit opposite = 1'b1;
    for (int index = count - WINDOW; index < count && (same || opposite); index++) begin
      bit sent = stream[source][index - delay];
      if (seen[chain][index] !== sent) same = 1'b0;
      if (seen[chain][index] !== !sent) opposite = 1'b0;
    end
    return same ? 0 : opposite ? 1 : -1;
  endfunction

  // Find the delay at which a chain's output repeats a stream
  function automatic int find_delay(int chain, int source, output bit flipped);
    int count = seen[chain].size();
    for (int index = count - WINDOW; index < count; index++) begin
      if ($isunknown(seen[chain][index])) return -1;
    end
    for (int delay = 0; delay <= count - WINDOW; delay++) begin
      int polarity = match_at(chain, source, delay);
      if (polarity >= 0) begin
        flipped = polarity;
        return delay;
      end
    end
    return -1;
  endfunction

  // Describe a chain whose output follows no delay of its own input
  task automatic diagnose(int chain);
    int count = seen[chain].size();
    int ones = 0;
    int unknown = 0;
    bit flipped;
    for (int index = count - WINDOW; index < count; index++) begin
      if ($isunknown(seen[chain][index])) unknown++;
      else if (seen[chain][index]) ones++;
    end
    if (unknown > 0) begin
      $display("scan: chain %0d: %0d of the last %0d outputs unknown", chain, unknown, WINDOW);
      return;
    end
    if (ones == 0 || ones == WINDOW) begin
      $display("scan: chain %0d: output stuck at %0d", chain, ones > 0);
      return;
    end
    for (int source = 0; source < CHAINS; source++) begin
      int delay;
      if (source == chain) continue;
      delay = find_delay(chain, source, flipped);
      if (delay >= 0) begin
        $display("scan: chain %0d: output carries the input of chain %0d after %0d cycles", chain, source, delay);
        return;
      end
    end
    $display("scan: chain %0d: output follows no chain input", chain);
  endtask

  initial begin
    automatic int cycle = 0;
    automatic int longest = 0;
    automatic int locked_count = 0;
    automatic int limit;
    automatic int total_length = 0;
    automatic int total_checked = 0;
    automatic int failures = 0;
    automatic bit flipped;

    // Read the run settings
    if (!$value$plusargs("scan_flops=%d", expected_flops) || expected_flops <= 0) begin
      $error("scan: no +scan_flops count given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    limit = expected_flops + 4 * WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (seed + 1) ^ 32'h85ebca6b * (chain + 1);
      if (state[chain] == 0) state[chain] = 32'h1;
      locked[chain] = 1'b0;
    end
    $display("scan: %s, %0d chains, %0d scan flops in the netlist, seed %0d", LEVEL, CHAINS, expected_flops, seed);

    // Shift with the scan enable held from the start
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    forever begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain].push_back(next_bit(chain));
        scan_in[chain] = stream[chain][cycle];
      end
      // Sample just ahead of the rising edge, because the lockup latch that closes chain 0
      // of the top passes its data only while the clock is low
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      #1.0 clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      cycle++;

      // Lock each chain onto the delay of its own input
      // A window of known outputs is matched, not the first known bit, so that a run from a
      // two-state start locks too. A chain still unlocked at three times the longest locked
      // one, or at the flop count, is taken as broken.
      if (cycle % 8 == 0 && cycle >= WINDOW) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int delay;
          if (locked[chain]) continue;
          delay = find_delay(chain, chain, flipped);
          if (delay >= 0) begin
            locked[chain] = 1'b1;
            length[chain] = delay;
            inverted[chain] = flipped;
            locked_count++;
            longest = delay > longest ? delay : longest;
            $display("scan: chain %0d: output follows its input after %0d cycles%s (cycle %0d)",
                     chain, delay, flipped ? ", inverted" : "", cycle);
            limit = 3 * longest + 4 * WINDOW < limit ? 3 * longest + 4 * WINDOW : limit;
          end
        end
        if (cycle % 1000 == 0) begin
          $display("scan: cycle %0d, %0d of %0d chains locked", cycle, locked_count, CHAINS);
        end
      end

      // Stop once every chain has been flushed twice, or at the limit
      if (locked_count == CHAINS && cycle >= 2 * longest + WINDOW) break;
      if (cycle >= limit) break;
    end

    // Check every output after its chain is flushed
    $display("scan: %0d cycles shifted", cycle);
    $display("scan: chain  length  inverts  checked  mismatches  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int unknown = 0;
      automatic int checked = 0;
      automatic bit invert;
      if (!locked[chain]) begin
        $display("scan: %5d  no lock within %0d cycles", chain, cycle);
        diagnose(chain);
        failures++;
        continue;
      end
      invert = length[chain] % 2;
      for (int index = length[chain]; index < cycle; index++) begin
        automatic bit expected = stream[chain][index - length[chain]] ^ invert;
        checked++;
        if ($isunknown(seen[chain][index])) unknown++;
        else if (seen[chain][index] !== expected) mismatches++;
        else continue;
        if (mismatches + unknown <= 3) begin
          $display("scan: chain %0d: cycle %0d gave %b for %b", chain, index, seen[chain][index], expected);
        end
      end
      $display("scan: %5d  %6d  %7s  %7d  %10d  %7d", chain, length[chain], invert ? "yes" : "no",
               checked, mismatches, unknown);
      if (inverted[chain] != invert) begin
        $display("scan: chain %0d: output is %0s, against the parity of its %0d stages", chain,
                 inverted[chain] ? "inverted" : "true", length[chain]);
      end
      if (mismatches > 0 || unknown > 0 || checked < length[chain] + WINDOW) failures++;
      total_length += length[chain];
      total_checked += checked;
    end

    // Require the chains to hold every scan flop
    if (failures == 0 && total_length != expected_flops) begin
      $error("FAIL scan %s: the chains hold %0d flops, the netlist has %0d scan flops", LEVEL, total_length,
             expected_flops);
    end else if (failures > 0) begin
      $error("FAIL scan %s: %0d of %0d chains failed", LEVEL, failures, CHAINS);
    end else begin
      $display("PASS scan %s: %0d chains hold %0d flops, %0d bits checked", LEVEL, CHAINS, total_length,
               total_checked);
    end
    $finish;
  end

endmodule
