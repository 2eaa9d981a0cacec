// Apus-EDM top level

module apus_edm
  import apus_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_rp,
  input  logic         rst_rp_n,

  // Extractor
  input  logic [3:0]   ex_valid,
  output logic [3:0]   ex_ready,
  input  logic [511:0] ex_data,
  input  logic [15:0]  ex_type,
  input  logic [35:0]  ex_flow,
  input  logic [63:0]  ex_seq,

  // Policy engine
  output logic [3:0]   pe_valid,
  input  logic         pe_ready,
  output logic [35:0]  pe_flow,
  output logic [63:0]  pe_seq,
  output logic [15:0]  pe_type,
  output logic [7:0]   pe_status,
  output logic [79:0]  pe_rec,
  output logic [11:0]  pe_fidx,
  output logic [3:0]   pe_match,
  output logic [31:0]  pe_fmap,

  // Register port
  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [11:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,

  // Test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                                core_rst_n;
  logic                                rst_sync_n;
  logic                                block_open;

  logic                                group_valid;
  logic [3:0]                          group_lanes;
  logic [511:0]                        group_data;
  logic [15:0]                         group_type;
  logic [35:0]                         group_flow;
  logic [63:0]                         group_seq;
  logic                                group_take;

  logic                                cmd_valid;
  logic [2:0]                          cmd_kind;
  logic [127:0]                        cmd_data;
  logic [TYPE_BITS-1:0]                cmd_type;
  logic [FLOW_BITS-1:0]                cmd_flow;
  logic                                cmd_take;

  logic                                pass_valid;
  logic [127:0]                        pass_data;
  logic [TYPE_BITS-1:0]                pass_type;
  logic [REC_BITS-1:0]                 pass_rec;
  logic [FIDX_BITS-1:0]                pass_fidx;
  logic                                pass_take;
  logic                                pass_refused;
  logic                                insert_busy;
  logic                                ins_full;
  logic [FP_BITS-1:0]                  ins_fp;
  logic [BUCKET_BITS-1:0]              ins_b1;
  logic                                ins_take;

  logic [PARTS-1:0]                    dn_valid;
  logic [PARTS-1:0]                    dn_mark;
  logic [PARTS-1:0][2:0]               dn_kind;
  logic [PARTS-1:0][127:0]             dn_data;
  logic [PARTS-1:0][TYPE_BITS-1:0]     dn_type;
  logic [PARTS-1:0][FLOW_BITS-1:0]     dn_flow;
  logic [PARTS-1:0][SEQ_BITS-1:0]      dn_seq;
  logic [PARTS-1:0]                    dn_res_credit;
  logic                                ins_sent;
  logic [PARTS-1:0]                    dn_ins_valid;
  logic [PARTS-1:0][FP_BITS-1:0]       dn_ins_fp;
  logic [PARTS-1:0][BUCKET_BITS-1:0]   dn_ins_b1;
  logic [PARTS-1:0][REC_BITS-1:0]      dn_ins_rec;
  logic [PARTS-1:0][FIDX_BITS-1:0]     dn_ins_fidx;

  logic [PARTS-1:0]                    up_cmd_credit;
  logic [PARTS-1:0]                    up_valid;
  logic [PARTS-1:0]                    up_pass;
  logic [PARTS-1:0]                    up_flow_clear;
  logic [PARTS-1:0][1:0]               up_status;
  logic [PARTS-1:0][REC_BITS-1:0]      up_rec;
  logic [PARTS-1:0][FIDX_BITS-1:0]     up_fidx;
  logic [PARTS-1:0][FLOW_BITS-1:0]     up_flow;
  logic [PARTS-1:0][SEQ_BITS-1:0]      up_seq;
  logic [PARTS-1:0][TYPE_BITS-1:0]     up_type;
  logic [PARTS-1:0]                    up_idle;
  logic [PARTS-1:0]                    up_ins_done;
  logic [PARTS-1:0]                    up_ins_refused;
  logic [PARTS-1:0][3:0]               up_stash_used;
  logic [PARTS-1:0]                    up_bist_busy;
  logic [PARTS-1:0][3:0]               up_bist_fail;
  logic [PARTS-1:0]                    up_clear_busy;

  logic [LANES-1:0]                    head_valid;
  result_t [LANES-1:0]                 head;
  logic [2:0]                          retire_take;
  logic                                out_space;
  logic [LANES-1:0]                    out_valid;
  logic [LANES-1:0][62:0]              out_lane;

  logic                                test_select;
  logic                                test_ce;
  logic                                test_we;
  logic [7:0]                          test_addr;
  logic [127:0]                        test_wdata;
  logic [1:0][127:0]                   flow_rdata;
  logic                                top_busy;
  logic [1:0]                          top_fail;

  logic [3:0]                          threshold;
  logic                                bist_request;
  logic                                clear_request;
  logic                                bist_done;
  logic                                part_bist_start;
  logic                                part_clear_start;
  logic                                top_bist_start;
  logic                                top_clear_start;
  logic [2:0]                          count_results;
  logic [2:0]                          count_hits;
  logic [2:0]                          count_matches;
  logic [2:0]                          count_invalid;

  logic                                ingress_idle;
  logic                                dispatch_idle;
  logic                                reorder_idle;
  logic                                cooc_idle;
  logic                                egress_idle;

  // Every partition reports the same stash use, so only u_probe0's is read
  logic copies_unused;

  assign copies_unused = ^up_stash_used[3:1];

  // Register port and resets
  regport u_regport (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_rp        (clk_rp),
    .rst_rp_n      (rst_rp_n),
    .scan_en       (scan_en),
    .rp_req        (rp_req),
    .rp_we         (rp_we),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .rst_sync_n    (rst_sync_n),
    .core_rst_n    (core_rst_n),
    .block_open    (block_open),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_data      (cmd_data),
    .cmd_type      (cmd_type),
    .cmd_flow      (cmd_flow),
    .cmd_take      (cmd_take),
    .pass_valid    (pass_valid),
    .pass_data     (pass_data),
    .pass_type     (pass_type),
    .pass_rec      (pass_rec),
    .pass_fidx     (pass_fidx),
    .pass_take     (pass_take),
    .ins_sent      (ins_sent),
    .pass_refused  (pass_refused),
    .insert_busy   (insert_busy),
    .threshold     (threshold),
    .bist_request  (bist_request),
    .clear_request (clear_request),
    .bist_done     (bist_done),
    .bist_fail     ({top_fail, up_bist_fail}),
    .count_results (count_results),
    .count_hits    (count_hits),
    .count_matches (count_matches),
    .count_invalid (count_invalid),
    .ins_done      (up_ins_done[0]),
    .ins_refused   (up_ins_refused[0]),
    .stash_used    (up_stash_used[0])
  );

  // Clear and BIST sequencer
  mem_clear u_mem_clear (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_request     (bist_request),
    .clear_request    (clear_request),
    .datapath_idle    (!insert_busy && ingress_idle && dispatch_idle && reorder_idle && cooc_idle && egress_idle),
    .part_idle        (up_idle),
    .part_bist_busy   (up_bist_busy),
    .part_clear_busy  (up_clear_busy),
    .top_busy         (top_busy),
    .part_bist_start  (part_bist_start),
    .part_clear_start (part_clear_start),
    .top_bist_start   (top_bist_start),
    .top_clear_start  (top_clear_start),
    .block_open       (block_open),
    .bist_done        (bist_done)
  );

  mbist_top u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_start  (top_bist_start),
    .clear_start (top_clear_start),
    .rdata       (flow_rdata),
    .test_select (test_select),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .busy        (top_busy),
    .fail        (top_fail)
  );

  // Extractor side, closed while a register command waits
  ex_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .open        (block_open && rst_sync_n && !cmd_valid),
    .ex_valid    (ex_valid),
    .ex_ready    (ex_ready),
    .ex_data     (ex_data),
    .ex_type     (ex_type),
    .ex_flow     (ex_flow),
    .ex_seq      (ex_seq),
    .group_valid (group_valid),
    .group_lanes (group_lanes),
    .group_data  (group_data),
    .group_type  (group_type),
    .group_flow  (group_flow),
    .group_seq   (group_seq),
    .group_take  (group_take),
    .idle        (ingress_idle)
  );

  dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .group_valid    (group_valid),
    .group_lanes    (group_lanes),
    .group_data     (group_data),
    .group_type     (group_type),
    .group_flow     (group_flow),
    .group_seq      (group_seq),
    .group_take     (group_take),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_data       (cmd_data),
    .cmd_type       (cmd_type),
    .cmd_flow       (cmd_flow),
    .cmd_take       (cmd_take),
    .pass_valid     (pass_valid),
    .pass_data      (pass_data),
    .pass_type      (pass_type),
    .pass_take      (pass_take),
    .ins_full       (ins_full),
    .ins_fp         (ins_fp),
    .ins_b1         (ins_b1),
    .ins_rec        (pass_rec),
    .ins_fidx       (pass_fidx),
    .ins_take       (ins_take),
    .dn_valid       (dn_valid),
    .dn_mark        (dn_mark),
    .dn_kind        (dn_kind),
    .dn_data        (dn_data),
    .dn_type        (dn_type),
    .dn_flow        (dn_flow),
    .dn_seq         (dn_seq),
    .ins_sent       (ins_sent),
    .dn_ins_valid   (dn_ins_valid),
    .dn_ins_fp      (dn_ins_fp),
    .dn_ins_b1      (dn_ins_b1),
    .dn_ins_rec     (dn_ins_rec),
    .dn_ins_fidx    (dn_ins_fidx),
    .up_cmd_credit  (up_cmd_credit),
    .up_ins_done    (up_ins_done),
    .up_ins_refused (up_ins_refused),
    .idle           (dispatch_idle)
  );

  // Partitions
  apus_probe u_probe0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .dn_valid       (dn_valid[0]),
    .dn_mark        (dn_mark[0]),
    .dn_kind        (dn_kind[0]),
    .dn_data        (dn_data[0]),
    .dn_type        (dn_type[0]),
    .dn_flow        (dn_flow[0]),
    .dn_seq         (dn_seq[0]),
    .dn_res_credit  (dn_res_credit[0]),
    .dn_ins_valid   (dn_ins_valid[0]),
    .dn_ins_fp      (dn_ins_fp[0]),
    .dn_ins_b1      (dn_ins_b1[0]),
    .dn_ins_rec     (dn_ins_rec[0]),
    .dn_ins_fidx    (dn_ins_fidx[0]),
    .dn_bist_start  (part_bist_start),
    .dn_clear_start (part_clear_start),
    .up_cmd_credit  (up_cmd_credit[0]),
    .up_valid       (up_valid[0]),
    .up_pass        (up_pass[0]),
    .up_flow_clear  (up_flow_clear[0]),
    .up_status      (up_status[0]),
    .up_rec         (up_rec[0]),
    .up_fidx        (up_fidx[0]),
    .up_flow        (up_flow[0]),
    .up_seq         (up_seq[0]),
    .up_type        (up_type[0]),
    .up_idle        (up_idle[0]),
    .up_ins_done    (up_ins_done[0]),
    .up_ins_refused (up_ins_refused[0]),
    .up_stash_used  (up_stash_used[0]),
    .up_bist_busy   (up_bist_busy[0]),
    .up_bist_fail   (up_bist_fail[0]),
    .up_clear_busy  (up_clear_busy[0])
  );

  apus_probe u_probe1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .dn_valid       (dn_valid[1]),
    .dn_mark        (dn_mark[1]),
    .dn_kind        (dn_kind[1]),
    .dn_data        (dn_data[1]),
    .dn_type        (dn_type[1]),
    .dn_flow        (dn_flow[1]),
    .dn_seq         (dn_seq[1]),
    .dn_res_credit  (dn_res_credit[1]),
    .dn_ins_valid   (dn_ins_valid[1]),
    .dn_ins_fp      (dn_ins_fp[1]),
    .dn_ins_b1      (dn_ins_b1[1]),
    .dn_ins_rec     (dn_ins_rec[1]),
    .dn_ins_fidx    (dn_ins_fidx[1]),
    .dn_bist_start  (part_bist_start),
    .dn_clear_start (part_clear_start),
    .up_cmd_credit  (up_cmd_credit[1]),
    .up_valid       (up_valid[1]),
    .up_pass        (up_pass[1]),
    .up_flow_clear  (up_flow_clear[1]),
    .up_status      (up_status[1]),
    .up_rec         (up_rec[1]),
    .up_fidx        (up_fidx[1]),
    .up_flow        (up_flow[1]),
    .up_seq         (up_seq[1]),
    .up_type        (up_type[1]),
    .up_idle        (up_idle[1]),
    .up_ins_done    (up_ins_done[1]),
    .up_ins_refused (up_ins_refused[1]),
    .up_stash_used  (up_stash_used[1]),
    .up_bist_busy   (up_bist_busy[1]),
    .up_bist_fail   (up_bist_fail[1]),
    .up_clear_busy  (up_clear_busy[1])
  );

  apus_probe u_probe2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .dn_valid       (dn_valid[2]),
    .dn_mark        (dn_mark[2]),
    .dn_kind        (dn_kind[2]),
    .dn_data        (dn_data[2]),
    .dn_type        (dn_type[2]),
    .dn_flow        (dn_flow[2]),
    .dn_seq         (dn_seq[2]),
    .dn_res_credit  (dn_res_credit[2]),
    .dn_ins_valid   (dn_ins_valid[2]),
    .dn_ins_fp      (dn_ins_fp[2]),
    .dn_ins_b1      (dn_ins_b1[2]),
    .dn_ins_rec     (dn_ins_rec[2]),
    .dn_ins_fidx    (dn_ins_fidx[2]),
    .dn_bist_start  (part_bist_start),
    .dn_clear_start (part_clear_start),
    .up_cmd_credit  (up_cmd_credit[2]),
    .up_valid       (up_valid[2]),
    .up_pass        (up_pass[2]),
    .up_flow_clear  (up_flow_clear[2]),
    .up_status      (up_status[2]),
    .up_rec         (up_rec[2]),
    .up_fidx        (up_fidx[2]),
    .up_flow        (up_flow[2]),
    .up_seq         (up_seq[2]),
    .up_type        (up_type[2]),
    .up_idle        (up_idle[2]),
    .up_ins_done    (up_ins_done[2]),
    .up_ins_refused (up_ins_refused[2]),
    .up_stash_used  (up_stash_used[2]),
    .up_bist_busy   (up_bist_busy[2]),
    .up_bist_fail   (up_bist_fail[2]),
    .up_clear_busy  (up_clear_busy[2])
  );

  apus_probe u_probe3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .dn_valid       (dn_valid[3]),
    .dn_mark        (dn_mark[3]),
    .dn_kind        (dn_kind[3]),
    .dn_data        (dn_data[3]),
    .dn_type        (dn_type[3]),
    .dn_flow        (dn_flow[3]),
    .dn_seq         (dn_seq[3]),
    .dn_res_credit  (dn_res_credit[3]),
    .dn_ins_valid   (dn_ins_valid[3]),
    .dn_ins_fp      (dn_ins_fp[3]),
    .dn_ins_b1      (dn_ins_b1[3]),
    .dn_ins_rec     (dn_ins_rec[3]),
    .dn_ins_fidx    (dn_ins_fidx[3]),
    .dn_bist_start  (part_bist_start),
    .dn_clear_start (part_clear_start),
    .up_cmd_credit  (up_cmd_credit[3]),
    .up_valid       (up_valid[3]),
    .up_pass        (up_pass[3]),
    .up_flow_clear  (up_flow_clear[3]),
    .up_status      (up_status[3]),
    .up_rec         (up_rec[3]),
    .up_fidx        (up_fidx[3]),
    .up_flow        (up_flow[3]),
    .up_seq         (up_seq[3]),
    .up_type        (up_type[3]),
    .up_idle        (up_idle[3]),
    .up_ins_done    (up_ins_done[3]),
    .up_ins_refused (up_ins_refused[3]),
    .up_stash_used  (up_stash_used[3]),
    .up_bist_busy   (up_bist_busy[3]),
    .up_bist_fail   (up_bist_fail[3]),
    .up_clear_busy  (up_clear_busy[3])
  );

  // Results
  reorder u_reorder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .up_valid      (up_valid),
    .up_pass       (up_pass),
    .up_flow_clear (up_flow_clear),
    .up_status     (up_status),
    .up_rec        (up_rec),
    .up_fidx       (up_fidx),
    .up_flow       (up_flow),
    .up_seq        (up_seq),
    .up_type       (up_type),
    .dn_res_credit (dn_res_credit),
    .head_valid    (head_valid),
    .head          (head),
    .take          (retire_take),
    .ins_full      (ins_full),
    .ins_fp        (ins_fp),
    .ins_b1        (ins_b1),
    .pass_refused  (pass_refused),
    .ins_take      (ins_take),
    .idle          (reorder_idle)
  );

  cooc u_cooc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .threshold   (threshold),
    .head_valid  (head_valid),
    .head        (head),
    .take        (retire_take),
    .out_space   (out_space),
    .out_valid   (out_valid),
    .out_lane    (out_lane),
    .test_select (test_select),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_wdata  (test_wdata),
    .flow_rdata  (flow_rdata),
    .idle        (cooc_idle)
  );

  pe_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (out_valid),
    .in_lane       (out_lane),
    .in_space      (out_space),
    .pe_valid      (pe_valid),
    .pe_ready      (pe_ready),
    .pe_flow       (pe_flow),
    .pe_seq        (pe_seq),
    .pe_type       (pe_type),
    .pe_status     (pe_status),
    .pe_rec        (pe_rec),
    .pe_fidx       (pe_fidx),
    .pe_match      (pe_match),
    .pe_fmap       (pe_fmap),
    .count_results (count_results),
    .count_hits    (count_hits),
    .count_matches (count_matches),
    .count_invalid (count_invalid),
    .idle          (egress_idle)
  );

endmodule
