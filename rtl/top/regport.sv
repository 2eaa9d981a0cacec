// Register port, command FIFO and core-side registers

module regport
  import apus_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clk_rp,
  input  logic                 rst_rp_n,
  input  logic                 scan_en,
  input  logic                 rp_req,
  input  logic                 rp_we,
  input  logic [11:0]          rp_addr,
  input  logic [31:0]          rp_wdata,
  output logic                 rp_ack,
  output logic [31:0]          rp_rdata,
  output logic                 rst_sync_n,
  output logic                 core_rst_n,
  input  logic                 block_open,
  output logic                 cmd_valid,
  output logic [2:0]           cmd_kind,
  output logic [127:0]         cmd_data,
  output logic [TYPE_BITS-1:0] cmd_type,
  output logic [FLOW_BITS-1:0] cmd_flow,
  input  logic                 cmd_take,
  output logic                 pass_valid,
  output logic [127:0]         pass_data,
  output logic [TYPE_BITS-1:0] pass_type,
  output logic [REC_BITS-1:0]  pass_rec,
  output logic [FIDX_BITS-1:0] pass_fidx,
  input  logic                 pass_take,
  input  logic                 ins_sent,
  input  logic                 pass_refused,
  output logic                 insert_busy,
  output logic [3:0]           threshold,
  output logic                 bist_request,
  output logic                 clear_request,
  input  logic                 bist_done,
  input  logic [17:0]          bist_fail,
  input  logic [2:0]           count_results,
  input  logic [2:0]           count_hits,
  input  logic [2:0]           count_matches,
  input  logic [2:0]           count_invalid,
  input  logic                 ins_done,
  input  logic                 ins_refused,
  input  logic [3:0]           stash_used
);

  localparam int COUNTERS = 6;

  logic                           port_closed;
  logic                           flush_request;
  logic [3:0]                     write_gray;
  logic [RP_FIFO_DEPTH-1:0][44:0] fifo_entry;
  logic [3:0]                     read_gray;
  logic                           flush_ack;
  logic                           core_ready;
  logic                           read_toggle;
  logic [31:0]                    read_data;

  logic                           rst_rp_sync_n;
  logic                           closed_seen;
  logic                           flush_seen;
  logic [3:0]                     write_gray_seen;

  logic                           port_synced;
  logic                           hold;
  logic                           read_flip;
  logic                           fifo_empty;
  logic                           pop;
  logic [3:0]                     read_count;
  logic [3:0]                     read_next;

  logic                           exec_valid;
  logic                           exec_we;
  logic [11:0]                    exec_addr;
  logic [31:0]                    exec_wdata;
  logic                           exec_clk;
  logic                           exec_write;
  logic                           exec_read;

  logic                           is_control;
  logic                           is_key;
  logic                           is_threshold;
  logic                           is_policy;
  logic                           is_ins_data;
  logic                           is_ins_go;
  logic                           is_flow_clear;
  logic                           is_counter;
  logic                           makes_command;

  logic [15:0][31:0]              policy;
  logic [3:0][31:0]               ins_data;
  logic [31:0]                    cmd_value;
  logic                           cmd_clk;
  logic                           pass_clk;

  logic [3:0]                     status;
  logic [17:0]                    fail_map;
  logic                           fail_clk;
  logic [3:0]                     stash_used_q;
  logic                           ins_refused_q;
  logic                           pass_refused_q;
  logic [COUNTERS-1:0][2:0]       count_q;
  logic [COUNTERS-1:0][31:0]      counter;

  logic [31:0]                    read_value;
  logic                           read_clk;

  // clk_rp side
  regport_rp u_rp (
    .clk_rp        (clk_rp),
    .rst_n         (rst_n),
    .rst_rp_n      (rst_rp_n),
    .scan_en       (scan_en),
    .rp_req        (rp_req),
    .rp_we         (rp_we),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .port_closed   (port_closed),
    .flush_request (flush_request),
    .write_gray    (write_gray),
    .fifo_entry    (fifo_entry),
    .read_gray     (read_gray),
    .flush_ack     (flush_ack),
    .core_rst_n    (core_rst_n),
    .core_ready    (core_ready),
    .read_toggle   (read_toggle),
    .read_data     (read_data)
  );

  // Synchronize pins and port state
  sync_2ff u_sync_rst (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  sync_2ff u_sync_rst_rp (
    .clk (clk),
    .d   (rst_rp_n),
    .q   (rst_rp_sync_n)
  );

  sync_2ff u_sync_closed (
    .clk (clk),
    .d   (port_closed),
    .q   (closed_seen)
  );

  sync_2ff u_sync_flush (
    .clk (clk),
    .d   (flush_request),
    .q   (flush_seen)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_write_gray (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // Generate the internal reset
  // This flop is the reset source, so it has none of its own. It enters reset
  // only once the port is closed and leaves it as soon as rst_n is seen high.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      core_rst_n <= 1'b1;
    end else if (closed_seen) begin
      core_rst_n <= 1'b0;
    end
  end

  // Track readiness after reset
  // The read side waits until the port has answered the reset with a flush,
  // so a write pointer that has not yet been cleared is never read. The port
  // opens only after its closed flag is seen low here, so a stale flag can
  // never start a reset while the port is open.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_synced <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (flush_seen) begin
        port_synced <= 1'b1;
      end
      if (block_open && port_synced && !closed_seen) begin
        core_ready <= 1'b1;
      end
    end
  end

  // Acknowledge flushes
  always_ff @(posedge clk) begin
    flush_ack <= flush_seen;
  end

  // Pop one command at a time
  assign fifo_empty = write_gray_seen == read_gray;
  assign read_next = read_count + 4'd1;
  assign pop = !fifo_empty && block_open && port_synced && !flush_seen && rst_sync_n && rst_rp_sync_n
            && !hold && !exec_valid && !read_flip && !cmd_valid && !insert_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush_seen) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Load the execute stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      exec_valid <= 1'b0;
    end else begin
      exec_valid <= pop;
    end
  end

  clock_gate u_exec_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (exec_clk)
  );

  always_ff @(posedge exec_clk) begin
    {exec_we, exec_addr, exec_wdata} <= fifo_entry[read_count[2:0]];
  end

  // Decode the address
  assign is_control = exec_addr == REG_CONTROL;
  assign is_key = exec_addr[11:2] == REG_KEY0[11:2];
  assign is_threshold = exec_addr == REG_THRESHOLD;
  assign is_policy = exec_addr[11:4] == REG_POLICY0[11:4];
  assign is_ins_data = exec_addr[11:2] == REG_INS_DATA0[11:2];
  assign is_ins_go = exec_addr == REG_INS_GO;
  assign is_flow_clear = exec_addr == REG_FLOW_CLEAR;
  assign is_counter = (exec_addr[11:3] == REG_CNT_LOOKUPS[11:3]) && (exec_addr[2:0] < 3'(COUNTERS));
  assign makes_command = is_key || is_policy || is_flow_clear;

  assign exec_write = exec_valid && exec_we;
  assign exec_read = exec_valid && !exec_we;

  // Issue BIST and clear
  // Commands stay held after a start until block_open is seen low, because
  // the sequencer closes the block one cycle after the request.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_request <= 1'b0;
      clear_request <= 1'b0;
      hold <= 1'b0;
    end else begin
      bist_request <= exec_write && is_control && exec_wdata[0];
      clear_request <= exec_write && is_control && !exec_wdata[0] && exec_wdata[1];
      if (exec_write && is_control && (exec_wdata[0] || exec_wdata[1])) begin
        hold <= 1'b1;
      end else if (!block_open) begin
        hold <= 1'b0;
      end
    end
  end

  // Threshold
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      threshold <= 4'd0;
    end else if (exec_write && is_threshold) begin
      threshold <= exec_wdata[3:0];
    end
  end

  // Policy copies
  for (genvar word = 0; word < 16; word++) begin : g_policy
    logic        policy_clk;
    logic [31:0] policy_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!core_rst_n || (exec_write && is_policy && (exec_addr[3:0] == word))),
      .test_enable (scan_en),
      .gated_clk   (policy_clk)
    );

    always_ff @(posedge policy_clk) begin
      if (!core_rst_n) begin
        policy_word <= 32'd0;
      end else begin
        policy_word <= exec_wdata;
      end
    end

    assign policy[word] = policy_word;
  end

  // Insert staging
  for (genvar word = 0; word < 4; word++) begin : g_ins_data
    logic        ins_clk;
    logic [31:0] ins_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!core_rst_n || (exec_write && is_ins_data && (exec_addr[1:0] == word))),
      .test_enable (scan_en),
      .gated_clk   (ins_clk)
    );

    always_ff @(posedge ins_clk) begin
      if (!core_rst_n) begin
        ins_word <= 32'd0;
      end else begin
        ins_word <= exec_wdata;
      end
    end

    assign ins_data[word] = ins_word;
  end

  // Build commands
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
    end else if (exec_write && makes_command) begin
      cmd_valid <= 1'b1;
    end else if (cmd_take) begin
      cmd_valid <= 1'b0;
    end
  end

  clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (exec_write && makes_command),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_value <= exec_wdata;
    cmd_flow <= exec_wdata[FLOW_BITS-1:0];
    if (is_key) begin
      cmd_kind <= CMD_KEY;
      cmd_type <= {2'b00, exec_addr[1:0]};
    end else if (is_policy) begin
      cmd_kind <= CMD_POLICY;
      cmd_type <= exec_addr[3:0];
    end else begin
      cmd_kind <= CMD_FLOW_CLEAR;
      cmd_type <= 4'd0;
    end
  end

  assign cmd_data = {96'd0, cmd_value};

  // Build the hash pass of an insert
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_valid <= 1'b0;
    end else if (exec_write && is_ins_go) begin
      pass_valid <= 1'b1;
    end else if (pass_take) begin
      pass_valid <= 1'b0;
    end
  end

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (exec_write && is_ins_go),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_type <= exec_wdata[3:0];
    pass_rec <= exec_wdata[27:8];
    pass_fidx <= exec_wdata[6:4];
  end

  // Insert data and the record ID stay put until the broadcast, as nothing executes then
  assign pass_data = ins_data;

  // Hold every later command behind an insert
  // From its command until its broadcast reaches dn_ins_valid, or until its pass is refused,
  // no register command executes, so none can take its place in the candidate order ahead of
  // the insert's mark. The FIFO and the port's acknowledgement absorb the wait.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      insert_busy <= 1'b0;
    end else if (exec_write && is_ins_go) begin
      insert_busy <= 1'b1;
    end else if (ins_sent || pass_refused) begin
      insert_busy <= 1'b0;
    end
  end

  // Register status inputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stash_used_q <= 4'd0;
      ins_refused_q <= 1'b0;
      pass_refused_q <= 1'b0;
      count_q <= '0;
    end else begin
      stash_used_q <= stash_used;
      ins_refused_q <= ins_refused;
      pass_refused_q <= pass_refused;
      count_q[0] <= count_results;
      count_q[1] <= count_hits;
      count_q[2] <= count_matches;
      count_q[3] <= count_invalid;
      count_q[4] <= {2'b00, ins_done};
      count_q[5] <= {1'b0, ins_refused && pass_refused, ins_refused ^ pass_refused};
    end
  end

  // Count
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        counter[index] <= 32'd0;
      end else begin
        counter[index] <= counter[index] + 32'(count_q[index]);
      end
    end
  end

  // Status bits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status <= 4'd0;
    end else begin
      if (bist_done) begin
        status[0] <= 1'b1;
        status[1] <= |bist_fail;
      end else if (bist_request) begin
        status[0] <= 1'b0;
      end
      if (ins_refused_q) begin
        status[2] <= 1'b1;
      end else if (exec_write && is_control && exec_wdata[2]) begin
        status[2] <= 1'b0;
      end
      if (pass_refused_q) begin
        status[3] <= 1'b1;
      end else if (exec_write && is_control && exec_wdata[2]) begin
        status[3] <= 1'b0;
      end
    end
  end

  // Fail map
  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (!core_rst_n || bist_done),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!core_rst_n) begin
      fail_map <= 18'd0;
    end else begin
      fail_map <= bist_fail;
    end
  end

  // Select read data
  always_comb begin
    read_value = 32'd0;
    if (exec_addr == REG_ID) begin
      read_value = ID_VALUE;
    end
    if (exec_addr == REG_STATUS) begin
      read_value = {24'd0, stash_used_q, status};
    end
    if (exec_addr == REG_BIST_FAIL) begin
      read_value = {14'd0, fail_map};
    end
    if (is_threshold) begin
      read_value = {28'd0, threshold};
    end
    if (is_policy) begin
      read_value = policy[exec_addr[3:0]];
    end
    if (is_ins_data) begin
      read_value = ins_data[exec_addr[1:0]];
    end
    if (is_counter) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (exec_addr[2:0] == 3'(index)) begin
          read_value = counter[index];
        end
      end
    end
  end

  // Return read data
  // The toggle flips one cycle after the data loads, so the data is settled
  // when the clk_rp side sees the toggle change.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (exec_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_flip <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      read_flip <= exec_read;
      if (read_flip) begin
        read_toggle <= !read_toggle;
      end
    end
  end

endmodule
