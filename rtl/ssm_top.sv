// Stitchbird-SSM top

module ssm_top
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // token input
  input  logic         tok_in_valid,
  output logic         tok_in_ready,
  input  logic [127:0] tok_in_data,
  input  logic         tok_in_last,
  // token output
  output logic         tok_out_valid,
  input  logic         tok_out_ready,
  output logic [127:0] tok_out_data,
  output logic         tok_out_last,
  output logic         tok_reset,
  // L2 read
  output logic         l2_rd_req_valid,
  input  logic         l2_rd_req_ready,
  output logic [31:0]  l2_rd_req_addr,
  output logic [7:0]   l2_rd_req_tag,
  input  logic         l2_rd_rsp_valid,
  output logic         l2_rd_rsp_ready,
  input  logic [255:0] l2_rd_rsp_data,
  input  logic [7:0]   l2_rd_rsp_tag,
  // L2 write
  output logic         l2_wr_req_valid,
  input  logic         l2_wr_req_ready,
  output logic [31:0]  l2_wr_req_addr,
  output logic [255:0] l2_wr_req_data,
  output logic [7:0]   l2_wr_req_tag,
  input  logic         l2_wr_rsp_valid,
  output logic         l2_wr_rsp_ready,
  input  logic [7:0]   l2_wr_rsp_tag,
  // ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [31:0]  ring_out_data,
  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // B and C lookup, from the bc_read flop to the values
  localparam int BC_LOOKUP_LAT = RAM_RD_LAT + 2;

  // resets
  logic        port_active;
  logic        port_rst;
  logic        core_rst;
  logic        l2_init;
  logic [3:0]  generation;

  // registers
  logic        ctrl_enable;
  logic        ctrl_resident;
  logic        cmd_flush;
  logic [31:0] ctx_base;
  logic [31:0] ctx_stride;
  logic        mbist_start;
  logic        status_busy;
  logic        status_dirty;
  logic        status_l2_idle;
  logic [7:0]  status_resident_ctx;
  logic [31:0] passes;
  logic [31:0] l2_stale_count;
  logic [6:0]  l2_rd_outstanding;
  logic [6:0]  l2_wr_outstanding;
  logic        mbist_done;
  logic        mbist_done_ctrl;
  logic        mbist_running;
  logic [20:0] mbist_fail;

  // token path
  logic             token_in_ready;
  logic             token_out_valid;
  logic             error_framing;
  logic             next_valid;
  logic [15:0]      next_ctx;
  logic             load_free;
  logic             hist_wr_valid;
  logic             hist_wr_ready;
  logic             param_wr_valid;
  logic             param_wr_ready;
  logic [6:0]       load_wr_index;
  logic             load_capture;
  logic [255:0]     load_data;
  logic             load_done;
  logic             hist_dirty;
  logic             hist_rd_valid;
  logic             hist_rd_ready;
  logic [6:0]       hist_rd_index;
  logic             hist_rd_data_valid;
  logic [255:0]     hist_rd_data;
  logic             hist_out_done;
  logic             pass_ready;
  logic             pass_start;
  logic [3:0][31:0] decay;
  logic             stepx_valid;
  logic             stepx_ready;
  logic [3:0]       stepx_slot;
  logic [3:0][31:0] stepx;
  logic             bc_read;
  logic [5:0]       bc_n;
  logic [15:0]      b_value;
  logic [15:0]      c_value;
  logic             gate_free;
  logic             pass_done;
  logic [4:0]       token_bist_fail;

  // sequencer and DMA
  logic        state_start;
  logic [31:0] state_addr;
  logic        state_done;
  logic        load_start;
  logic        load_hist;
  logic [31:0] load_addr;
  logic        stream_push;
  logic [31:0] stream_addr;
  logic        stream_full;
  logic        stream_busy;
  logic        hist_start;
  logic [31:0] hist_addr;
  logic        hist_done;
  logic [31:0] check_addr [3];
  logic [2:0]  pending;
  logic        l2_hold;
  logic        rd_stale;
  logic        issue_valid_in;
  logic [2:0]  issue_cmd_in;
  logic [7:0]  issue_arg_in;
  logic        issue_stepx_in;
  logic [3:0][31:0] issue_value_in;

  // band
  logic             issue_valid;
  logic [24:0]      issue_common;
  logic [3:0][31:0] issue_value;
  logic [3:0]       bc_valid;
  logic [24:0]      bc_common [4];
  logic [3:0][31:0] bc_value;
  logic [3:0]       part_rst_n;
  logic [13:0]      top_bist;
  logic [13:0]      mbist_op;
  bist_op_t         mbist_op_struct;

  logic [3:0]       pg_in_valid;
  logic [63:0]      pg_in_data [4];
  logic [3:0]       pg_in_credit;
  logic [3:0]       pg_out_valid;
  logic [63:0]      pg_out_data [4];
  logic [3:0]       pg_out_credit;
  logic             result_valid;
  logic [5:0]       result_row;
  logic [3:0][31:0] res_y;
  logic [3:0][3:0]  part_bist_fail;
  logic [3:0]       part_bist_done;

  logic [3:0]       part_pg_in_valid;
  logic [63:0]      part_pg_in_data [4];
  logic [3:0]       part_pg_in_credit;
  logic [3:0]       part_pg_out_valid;
  logic [63:0]      part_pg_out_data [4];
  logic [3:0]       part_pg_out_credit;
  logic [3:0]       part_res_valid;
  logic [5:0]       part_res_row [4];
  logic [31:0]      part_res_y [4];
  logic [3:0]       part_fail [4];
  logic [3:0]       part_done;

  // reset tree
  ssm_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .port_active (port_active),
    .port_rst    (port_rst),
    .core_rst    (core_rst),
    .l2_init     (l2_init),
    .generation  (generation)
  );

  assign tok_reset = port_rst;

  // ring node and registers
  ssm_ring_regs u_ring (
    .clk                 (clk),
    .rst                 (core_rst),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .test_mode           (test_mode),
    .mbist_mode          (mbist_mode),
    .ring_in_valid       (ring_in_valid),
    .ring_in_first       (ring_in_first),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_first      (ring_out_first),
    .ring_out_data       (ring_out_data),
    .ctrl_enable         (ctrl_enable),
    .ctrl_resident       (ctrl_resident),
    .cmd_flush           (cmd_flush),
    .cmd_clear_errors    (),
    .ctx_base            (ctx_base),
    .ctx_stride          (ctx_stride),
    .mbist_start         (mbist_start),
    .status_busy         (status_busy),
    .status_dirty        (status_dirty),
    .status_l2_idle      (status_l2_idle),
    .status_resident_ctx (status_resident_ctx),
    .passes              (passes),
    .error_framing       (error_framing),
    .l2_stale_count      (l2_stale_count),
    .l2_rd_outstanding   (l2_rd_outstanding),
    .l2_wr_outstanding   (l2_wr_outstanding),
    .mbist_done          (mbist_done),
    .mbist_running       (mbist_running),
    .mbist_fail          (mbist_fail)
  );

  assign status_l2_idle = (l2_rd_outstanding == 7'd0) && (l2_wr_outstanding == 7'd0);

  // memory BIST controller
  ssm_mbist_ctrl u_mbist (
    .clk     (clk),
    .rst     (core_rst),
    .start   (mbist_start),
    .bist    (mbist_op_struct),
    .done    (mbist_done_ctrl),
    .running (mbist_running)
  );

  assign mbist_op = mbist_mode ? mbist_op_struct : 14'd0;
  assign mbist_done = mbist_done_ctrl && (part_done == 4'hF);
  assign mbist_fail = {token_bist_fail, part_fail[3], part_fail[2], part_fail[1], part_fail[0]};

  // token path
  ssm_token_path u_token (
    .clk                (clk),
    .rst                (core_rst),
    .port_rst           (port_rst),
    .tok_in_valid       (tok_in_valid),
    .tok_in_ready       (token_in_ready),
    .tok_in_data        (tok_in_data),
    .tok_in_last        (tok_in_last),
    .tok_out_valid      (token_out_valid),
    .tok_out_ready      (tok_out_ready),
    .tok_out_data       (tok_out_data),
    .tok_out_last       (tok_out_last),
    .enable             (ctrl_enable && !mbist_mode),
    .error_framing      (error_framing),
    .next_valid         (next_valid),
    .next_ctx           (next_ctx),
    .load_free          (load_free),
    .hist_wr_valid      (hist_wr_valid),
    .hist_wr_ready      (hist_wr_ready),
    .hist_wr_index      (load_wr_index),
    .param_wr_valid     (param_wr_valid),
    .param_wr_ready     (param_wr_ready),
    .param_wr_index     (load_wr_index),
    .load_capture       (load_capture),
    .load_data          (load_data),
    .load_done          (load_done),
    .hist_dirty         (hist_dirty),
    .hist_rd_valid      (hist_rd_valid),
    .hist_rd_ready      (hist_rd_ready),
    .hist_rd_index      (hist_rd_index),
    .hist_rd_data_valid (hist_rd_data_valid),
    .hist_rd_data       (hist_rd_data),
    .hist_out_done      (hist_out_done),
    .pass_ready         (pass_ready),
    .pass_start         (pass_start),
    .decay              (decay),
    .stepx_valid        (stepx_valid),
    .stepx_ready        (stepx_ready),
    .stepx_slot         (stepx_slot),
    .stepx              (stepx),
    .bc_read            (bc_read),
    .bc_n               (bc_n),
    .b_value            (b_value),
    .c_value            (c_value),
    .res_valid          (result_valid),
    .res_row            (result_row),
    .res_y              (res_y),
    .gate_free          (gate_free),
    .pass_done          (pass_done),
    .mbist_mode         (mbist_mode),
    .bist               (bist_op_t'(top_bist)),
    .bist_fail          (token_bist_fail)
  );

  // close the token handshakes with the L2 ports
  assign tok_in_ready = token_in_ready && port_active;
  assign tok_out_valid = token_out_valid && port_active;

  // pass sequencer
  ssm_seq #(
    .LOOKUP_LAT (BC_LOOKUP_LAT)
  ) u_seq (
    .clk                 (clk),
    .rst                 (core_rst),
    .mbist_mode          (mbist_mode),
    .ctrl_resident       (ctrl_resident),
    .ctx_base            (ctx_base),
    .ctx_stride          (ctx_stride),
    .cmd_flush           (cmd_flush),
    .status_busy         (status_busy),
    .status_dirty        (status_dirty),
    .status_resident_ctx (status_resident_ctx),
    .passes              (passes),
    .beat_taken          (tok_in_valid && tok_in_ready),
    .next_valid          (next_valid),
    .next_ctx            (next_ctx),
    .load_free           (load_free),
    .hist_dirty          (hist_dirty),
    .hist_out_done       (hist_out_done),
    .pass_ready          (pass_ready),
    .pass_start          (pass_start),
    .stepx_valid         (stepx_valid),
    .stepx_ready         (stepx_ready),
    .bc_read             (bc_read),
    .bc_n                (bc_n),
    .gate_free           (gate_free),
    .pass_done           (pass_done),
    .res_valid           (result_valid),
    .pgout_seen          (pg_out_valid),
    .state_start         (state_start),
    .state_addr          (state_addr),
    .state_done          (state_done),
    .load_start          (load_start),
    .load_hist           (load_hist),
    .load_addr           (load_addr),
    .stream_push         (stream_push),
    .stream_addr         (stream_addr),
    .stream_full         (stream_full),
    .stream_busy         (stream_busy),
    .hist_start          (hist_start),
    .hist_addr           (hist_addr),
    .hist_done           (hist_done),
    .drain_check_addr    (check_addr[2]),
    .drain_pending       (pending[2]),
    .dma_busy            (stream_busy || !status_l2_idle),
    .issue_valid         (issue_valid_in),
    .issue_cmd           (issue_cmd_in),
    .issue_arg           (issue_arg_in),
    .issue_stepx         (issue_stepx_in)
  );

  // DMA read side
  ssm_dma_rd #(
    .PGIN_DEPTH (PGIN_DEPTH)
  ) u_dma_rd (
    .clk              (clk),
    .rst              (core_rst),
    .l2_init          (l2_init),
    .port_active      (port_active),
    .generation       (generation),
    .wr_outstanding   (l2_wr_outstanding),
    .mbist_mode       (mbist_mode),
    .hold             (l2_hold),
    .state_start      (state_start),
    .state_addr       (state_addr),
    .state_done       (state_done),
    .load_start       (load_start),
    .load_hist        (load_hist),
    .load_addr        (load_addr),
    .load_done        (load_done),
    .state_check_addr (check_addr[0]),
    .state_pending    (pending[0]),
    .load_check_addr  (check_addr[1]),
    .load_pending     (pending[1]),
    .l2_rd_req_valid  (l2_rd_req_valid),
    .l2_rd_req_ready  (l2_rd_req_ready),
    .l2_rd_req_addr   (l2_rd_req_addr),
    .l2_rd_req_tag    (l2_rd_req_tag),
    .l2_rd_rsp_valid  (l2_rd_rsp_valid),
    .l2_rd_rsp_ready  (l2_rd_rsp_ready),
    .l2_rd_rsp_data   (l2_rd_rsp_data),
    .l2_rd_rsp_tag    (l2_rd_rsp_tag),
    .pg_valid         (pg_in_valid),
    .pg_data          (pg_in_data),
    .pg_credit        (pg_in_credit),
    .hist_wr_valid    (hist_wr_valid),
    .hist_wr_ready    (hist_wr_ready),
    .param_wr_valid   (param_wr_valid),
    .param_wr_ready   (param_wr_ready),
    .load_wr_index    (load_wr_index),
    .load_capture     (load_capture),
    .load_data        (load_data),
    .rd_outstanding   (l2_rd_outstanding),
    .stale            (rd_stale)
  );

  // DMA write side
  ssm_dma_wr #(
    .PGOUT_FLITS (TOP_PGOUT_FLITS)
  ) u_dma_wr (
    .clk                (clk),
    .rst                (core_rst),
    .l2_init            (l2_init),
    .port_active        (port_active),
    .generation         (generation),
    .hold               (l2_hold),
    .stream_push        (stream_push),
    .stream_addr        (stream_addr),
    .stream_full        (stream_full),
    .stream_busy        (stream_busy),
    .hist_start         (hist_start),
    .hist_addr          (hist_addr),
    .hist_done          (hist_done),
    .hist_rd_valid      (hist_rd_valid),
    .hist_rd_ready      (hist_rd_ready),
    .hist_rd_index      (hist_rd_index),
    .hist_rd_data_valid (hist_rd_data_valid),
    .hist_rd_data       (hist_rd_data),
    .check_addr         (check_addr),
    .pending            (pending),
    .pg_valid           (pg_out_valid),
    .pg_data            (pg_out_data),
    .pg_credit          (pg_out_credit),
    .l2_wr_req_valid    (l2_wr_req_valid),
    .l2_wr_req_ready    (l2_wr_req_ready),
    .l2_wr_req_addr     (l2_wr_req_addr),
    .l2_wr_req_data     (l2_wr_req_data),
    .l2_wr_req_tag      (l2_wr_req_tag),
    .l2_wr_rsp_valid    (l2_wr_rsp_valid),
    .l2_wr_rsp_ready    (l2_wr_rsp_ready),
    .l2_wr_rsp_tag      (l2_wr_rsp_tag),
    .rd_stale           (rd_stale),
    .stale_count        (l2_stale_count),
    .wr_outstanding     (l2_wr_outstanding)
  );

  // B and C share the per-head value field, because no command uses both
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      if (issue_stepx_in) begin
        issue_value_in[h] = stepx[h];
      end else if (issue_cmd_in == BC_STEP) begin
        issue_value_in[h] = {b_value, c_value};
      end else begin
        issue_value_in[h] = decay[h];
      end
    end
  end

  ssm_band_bc #(
    .DEPTH (BC_DEPTH)
  ) u_band_bc (
    .clk          (clk),
    .rst          (core_rst),
    .valid        (issue_valid_in),
    .cmd          (issue_cmd_in),
    .arg          (issue_cmd_in == BC_STEPX ? {4'd0, stepx_slot} : issue_arg_in),
    .value        (issue_value_in),
    .bist         (mbist_op),
    .issue_valid  (issue_valid),
    .issue_common (issue_common),
    .issue_value  (issue_value),
    .part_valid   (bc_valid),
    .part_common  (bc_common),
    .part_value   (bc_value),
    .part_rst_n   (part_rst_n),
    .top_bist     (top_bist)
  );

  // link band, with page stages for the partitions two tiles out
  for (genvar p = 0; p < 4; p++) begin : g_link
    ssm_band_link #(
      .BAND_STAGE (p == 0 || p == 3)
    ) u_link (
      .clk                (clk),
      .rst                (core_rst),
      .pg_in_valid        (pg_in_valid[p]),
      .pg_in_data         (pg_in_data[p]),
      .pg_in_credit       (pg_in_credit[p]),
      .part_pg_in_valid   (part_pg_in_valid[p]),
      .part_pg_in_data    (part_pg_in_data[p]),
      .part_pg_in_credit  (part_pg_in_credit[p]),
      .pg_out_valid       (pg_out_valid[p]),
      .pg_out_data        (pg_out_data[p]),
      .pg_out_credit      (pg_out_credit[p]),
      .part_pg_out_valid  (part_pg_out_valid[p]),
      .part_pg_out_data   (part_pg_out_data[p]),
      .part_pg_out_credit (part_pg_out_credit[p]),
      .res_y              (res_y[p]),
      .bist_fail          (part_fail[p]),
      .bist_done          (part_done[p]),
      .part_res_valid     (part_res_valid[p]),
      .part_res_y         (part_res_y[p]),
      .part_bist_fail     (part_bist_fail[p]),
      .part_bist_done     (part_bist_done[p])
    );
  end

  // The partitions send results in the same cycles, so partition 0 alone
  // gives the valid and row of each result.
  ssm_band_stage #(
    .WIDTH (6)
  ) u_result_row (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (part_res_valid[0]),
    .data_in   (part_res_row[0]),
    .valid_out (result_valid),
    .data_out  (result_row)
  );

  // partitions, west to east
  ssm_part u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .bc_valid      (bc_valid[0]),
    .bc_cmd        (bc_common[0][24:22]),
    .bc_arg        (bc_common[0][21:14]),
    .bc_b          (bc_value[0][31:16]),
    .bc_c          (bc_value[0][15:0]),
    .bc_stepx      (bc_value[0]),
    .bc_decay      (bc_value[0]),
    .bc_bist       (bc_common[0][13:0]),
    .pg_in_valid   (part_pg_in_valid[0]),
    .pg_in_data    (part_pg_in_data[0]),
    .pg_in_credit  (part_pg_in_credit[0]),
    .pg_out_valid  (part_pg_out_valid[0]),
    .pg_out_data   (part_pg_out_data[0]),
    .pg_out_credit (part_pg_out_credit[0]),
    .res_valid     (part_res_valid[0]),
    .res_row       (part_res_row[0]),
    .res_y         (part_res_y[0]),
    .bist_fail     (part_bist_fail[0]),
    .bist_done     (part_bist_done[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_mode    (mbist_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  ssm_part u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .bc_valid      (bc_valid[1]),
    .bc_cmd        (bc_common[1][24:22]),
    .bc_arg        (bc_common[1][21:14]),
    .bc_b          (bc_value[1][31:16]),
    .bc_c          (bc_value[1][15:0]),
    .bc_stepx      (bc_value[1]),
    .bc_decay      (bc_value[1]),
    .bc_bist       (bc_common[1][13:0]),
    .pg_in_valid   (part_pg_in_valid[1]),
    .pg_in_data    (part_pg_in_data[1]),
    .pg_in_credit  (part_pg_in_credit[1]),
    .pg_out_valid  (part_pg_out_valid[1]),
    .pg_out_data   (part_pg_out_data[1]),
    .pg_out_credit (part_pg_out_credit[1]),
    .res_valid     (part_res_valid[1]),
    .res_row       (part_res_row[1]),
    .res_y         (part_res_y[1]),
    .bist_fail     (part_bist_fail[1]),
    .bist_done     (part_bist_done[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_mode    (mbist_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  ssm_part u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .bc_valid      (bc_valid[2]),
    .bc_cmd        (bc_common[2][24:22]),
    .bc_arg        (bc_common[2][21:14]),
    .bc_b          (bc_value[2][31:16]),
    .bc_c          (bc_value[2][15:0]),
    .bc_stepx      (bc_value[2]),
    .bc_decay      (bc_value[2]),
    .bc_bist       (bc_common[2][13:0]),
    .pg_in_valid   (part_pg_in_valid[2]),
    .pg_in_data    (part_pg_in_data[2]),
    .pg_in_credit  (part_pg_in_credit[2]),
    .pg_out_valid  (part_pg_out_valid[2]),
    .pg_out_data   (part_pg_out_data[2]),
    .pg_out_credit (part_pg_out_credit[2]),
    .res_valid     (part_res_valid[2]),
    .res_row       (part_res_row[2]),
    .res_y         (part_res_y[2]),
    .bist_fail     (part_bist_fail[2]),
    .bist_done     (part_bist_done[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_mode    (mbist_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  ssm_part u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .bc_valid      (bc_valid[3]),
    .bc_cmd        (bc_common[3][24:22]),
    .bc_arg        (bc_common[3][21:14]),
    .bc_b          (bc_value[3][31:16]),
    .bc_c          (bc_value[3][15:0]),
    .bc_stepx      (bc_value[3]),
    .bc_decay      (bc_value[3]),
    .bc_bist       (bc_common[3][13:0]),
    .pg_in_valid   (part_pg_in_valid[3]),
    .pg_in_data    (part_pg_in_data[3]),
    .pg_in_credit  (part_pg_in_credit[3]),
    .pg_out_valid  (part_pg_out_valid[3]),
    .pg_out_data   (part_pg_out_data[3]),
    .pg_out_credit (part_pg_out_credit[3]),
    .res_valid     (part_res_valid[3]),
    .res_row       (part_res_row[3]),
    .res_y         (part_res_y[3]),
    .bist_fail     (part_bist_fail[3]),
    .bist_done     (part_bist_done[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_mode    (mbist_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // The flow stitches the top chains.
  assign scan_out[39:32] = 8'd0;

  // Every partition input flop must load the same broadcast in the same
  // cycle, BC_DEPTH cycles after the issue flop. Check only once the band
  // has filled after a reset, because $past reaches back into the reset.
  always_ff @(posedge clk) begin
    if (!core_rst && !$past(core_rst, 1) && !$past(core_rst, 2) && !$past(core_rst, 3) && !$past(core_rst, 4)) begin
      assert (BC_DEPTH <= 4);
      assert (bc_valid == {4{$past(issue_valid, BC_DEPTH - 1)}});
      if (bc_valid[0] || mbist_mode) begin
        assert (bc_common[0] == $past(issue_common, BC_DEPTH - 1));
        assert (bc_common[1] == bc_common[0]);
        assert (bc_common[2] == bc_common[0]);
        assert (bc_common[3] == bc_common[0]);
      end
      if (bc_valid[0]) begin
        assert (bc_value == $past(issue_value, BC_DEPTH - 1));
      end
    end
  end

  // the gate takes the row of partition 0 for all four heads
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (part_res_valid == {4{part_res_valid[0]}});
      if (part_res_valid[0]) begin
        assert (part_res_row[1] == part_res_row[0] && part_res_row[2] == part_res_row[0] && part_res_row[3] == part_res_row[0]);
      end
    end
  end

  // partitions 1 and 2 change y only with a result, since the gate reads it unstaged
  always_ff @(posedge clk) begin
    if (!core_rst && !$past(core_rst)) begin
      assert (part_res_valid[1] || part_res_y[1] == $past(part_res_y[1]));
      assert (part_res_valid[2] || part_res_y[2] == $past(part_res_y[2]));
    end
  end

endmodule
