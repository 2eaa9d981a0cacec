// Extractor lane registers and skid buffer

module ex_ingress
  import apus_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,
  input  logic [3:0]   ex_valid,
  output logic [3:0]   ex_ready,
  input  logic [511:0] ex_data,
  input  logic [15:0]  ex_type,
  input  logic [35:0]  ex_flow,
  input  logic [63:0]  ex_seq,
  output logic         group_valid,
  output logic [3:0]   group_lanes,
  output logic [511:0] group_data,
  output logic [15:0]  group_type,
  output logic [35:0]  group_flow,
  output logic [63:0]  group_seq,
  input  logic         group_take,
  output logic         idle
);

  localparam int GROUP_BITS = 4 + 512 + 16 + 36 + 64;

  logic                  ready_q;
  logic                  lane_valid_q;
  logic                  skid_valid_q;
  logic                  skid_load;
  logic                  lane_valid_next;
  logic                  skid_valid_next;
  logic                  lane_clk;
  logic                  skid_clk;
  logic [GROUP_BITS-1:0] pin_group;
  logic [GROUP_BITS-1:0] lane_q;
  logic [GROUP_BITS-1:0] skid_q;
  logic [GROUP_BITS-1:0] head_group;

  assign ex_ready = {4{ready_q}};

  // Copy the held group whenever it stays and the skid buffer is free
  // The skid buffer's clock gate thus never waits on ex_valid, which arrives late at the pin
  // against a gate early in the clock tree.
  assign skid_load = lane_valid_q && !skid_valid_q && !group_take;

  // Work out occupancy after this edge
  // A held group that stays at a ready edge moves to the skid buffer, because the lane register
  // reloads there. The skid buffer can then be valid while the lane register is empty.
  always_comb begin
    lane_valid_next = lane_valid_q;
    skid_valid_next = skid_valid_q;
    if (skid_valid_q) begin
      if (group_take) begin
        skid_valid_next = 1'b0;
      end
    end else if (ready_q) begin
      skid_valid_next = skid_load;
    end else if (group_take) begin
      lane_valid_next = 1'b0;
    end
    if (ready_q) begin
      lane_valid_next = ex_valid != 4'b0000;
    end
  end

  // Update control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      lane_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= open && !skid_valid_next;
      lane_valid_q <= lane_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  assign pin_group = {ex_valid, ex_data, ex_type, ex_flow, ex_seq};

  // Lane registers
  // Load at every ready edge, lanes or not, because ex_valid comes from a pin at the far edge
  // of the block with no cell under its wire, so it may reach only the valid flops.
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_q <= pin_group;
  end

  // Skid buffer
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= lane_q;
  end

  // Present the oldest group
  assign head_group = skid_valid_q ? skid_q : lane_q;
  assign group_valid = lane_valid_q || skid_valid_q;
  assign {group_lanes, group_data, group_type, group_flow, group_seq} = head_group;

  assign idle = !lane_valid_q && !skid_valid_q;

endmodule
