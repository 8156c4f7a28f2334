// Token path

module ssm_token_path
  import ssm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             tok_in_valid,
  output logic             tok_in_ready,
  input  logic [127:0]     tok_in_data,
  input  logic             tok_in_last,
  output logic             tok_out_valid,
  input  logic             tok_out_ready,
  output logic [127:0]     tok_out_data,
  output logic             tok_out_last,
  input  logic             enable,
  output logic             error_framing,
  output logic             next_valid,
  output logic [15:0]      next_ctx,
  output logic             load_free,
  input  logic             hist_wr_valid,
  output logic             hist_wr_ready,
  input  logic [6:0]       hist_wr_index,
  input  logic             param_wr_valid,
  output logic             param_wr_ready,
  input  logic [6:0]       param_wr_index,
  input  logic             load_capture,
  input  logic [255:0]     load_data,
  input  logic             load_done,
  output logic             hist_dirty,
  input  logic             hist_rd_valid,
  output logic             hist_rd_ready,
  input  logic [6:0]       hist_rd_index,
  output logic             hist_rd_data_valid,
  output logic [255:0]     hist_rd_data,
  input  logic             hist_out_done,
  output logic             pass_ready,
  input  logic             pass_start,
  output logic [3:0][31:0] decay,
  output logic             stepx_valid,
  input  logic             stepx_ready,
  output logic [3:0]       stepx_slot,
  output logic [3:0][31:0] stepx,
  input  logic             bc_read,
  input  logic [5:0]       bc_n,
  output logic [15:0]      b_value,
  output logic [15:0]      c_value,
  input  logic             res_valid,
  input  logic [5:0]       res_row,
  input  logic [3:0][31:0] res_y,
  output logic             gate_free,
  output logic             pass_done,
  input  logic             mbist_mode,
  input  bist_op_t         bist,
  output logic [4:0]       bist_fail
);

  logic                  header_push;
  logic [15:0]           header_ctx;
  logic                  front_set;
  logic [1:0]            set_free;
  logic                  alloc;
  logic                  a_valid;
  logic [1:0]            a_head;
  logic [31:0]           a_value;
  logic                  run_set;
  logic [1:0]            stream_ready;
  logic                  stream_done;
  logic                  stream_set;
  logic                  param_read;
  logic [7:0]            param_read_addr;
  logic                  param_grant;
  logic                  param_landing;
  logic [127:0]          param_rdata;
  logic [3:0][15:0]      step;
  logic [3:0][31:0]      d;
  logic                  gate_done;
  logic                  gate_set;
  logic [1:0]            gate_pass;
  logic [7:0]            gate_index;
  logic                  gate_read;
  logic [7:0]            gate_addr;
  logic                  disc_read;
  logic [7:0]            disc_addr;
  logic                  disc_grant;
  logic [31:0]           xz_rdata;
  logic                  xz_alloc;
  logic [5:0]            xz_alloc_base;
  logic [63:0]           xz_alloc_z;
  logic                  xz_room;
  logic [1:0]            write_pass;
  logic [5:0]            write_count;
  logic                  bc_out_valid;
  logic                  bc_out_set;
  logic [6:0]            bc_out_index;
  logic                  x_out_valid;
  logic [15:0]           conv_out;
  logic                  bc_written;
  logic                  bc_written_set;
  logic                  front_silu_valid;
  logic [31:0]           front_silu_value;
  logic                  front_silu_grant;
  logic                  gate_silu_request;
  logic [15:0]           gate_silu_z;
  logic [31:0]           gate_silu_total;
  logic [15:0]           silu_result;
  logic                  front_silu_result_valid;

  ssm_front u_front (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .tok_in_valid(tok_in_valid),
    .tok_in_ready(tok_in_ready),
    .tok_in_data(tok_in_data),
    .tok_in_last(tok_in_last),
    .enable(enable),
    .mbist_mode(mbist_mode),
    .error_framing(error_framing),
    .header_push(header_push),
    .header_ctx(header_ctx),
    .front_set(front_set),
    .set_free(set_free),
    .alloc(alloc),
    .a_valid(a_valid),
    .a_head(a_head),
    .a_value(a_value),
    .load_free(load_free),
    .hist_wr_valid(hist_wr_valid),
    .hist_wr_ready(hist_wr_ready),
    .hist_wr_index(hist_wr_index),
    .param_wr_valid(param_wr_valid),
    .param_wr_ready(param_wr_ready),
    .param_wr_index(param_wr_index),
    .load_capture(load_capture),
    .load_data(load_data),
    .load_done(load_done),
    .hist_dirty(hist_dirty),
    .hist_rd_valid(hist_rd_valid),
    .hist_rd_ready(hist_rd_ready),
    .hist_rd_index(hist_rd_index),
    .hist_rd_data_valid(hist_rd_data_valid),
    .hist_rd_data(hist_rd_data),
    .hist_out_done(hist_out_done),
    .param_read(param_read),
    .param_read_addr(param_read_addr),
    .param_grant(param_grant),
    .param_landing(param_landing),
    .param_rdata(param_rdata),
    .gate_pass(gate_pass),
    .gate_index(gate_index),
    .xz_alloc(xz_alloc),
    .xz_alloc_base(xz_alloc_base),
    .xz_alloc_z(xz_alloc_z),
    .xz_room(xz_room),
    .bc_out_valid(bc_out_valid),
    .bc_out_set(bc_out_set),
    .bc_out_index(bc_out_index),
    .x_out_valid(x_out_valid),
    .conv_out(conv_out),
    .silu_valid(front_silu_valid),
    .silu_value(front_silu_value),
    .silu_grant(front_silu_grant),
    .silu_result(silu_result),
    .silu_result_valid(front_silu_result_valid),
    .bist(bist),
    .bist_fail(bist_fail[2:0])
  );

  ssm_front_silu u_silu (
    .clk(clk),
    .rst(rst),
    .gate_valid(gate_silu_request),
    .gate_z(gate_silu_z),
    .gate_total(gate_silu_total),
    .front_valid(front_silu_valid),
    .front_value(front_silu_value),
    .front_grant(front_silu_grant),
    .result(silu_result),
    .front_result_valid(front_silu_result_valid)
  );

  ssm_params u_params (
    .clk(clk),
    .rst(rst),
    .header_push(header_push),
    .header_ctx(header_ctx),
    .next_valid(next_valid),
    .next_ctx(next_ctx),
    .front_set(front_set),
    .set_free(set_free),
    .alloc(alloc),
    .a_valid(a_valid),
    .a_head(a_head),
    .a_value(a_value),
    .param_read(param_read),
    .param_read_addr(param_read_addr),
    .param_grant(param_grant),
    .param_landing(param_landing),
    .param_rdata(param_rdata),
    .bc_written(bc_written),
    .bc_set(bc_written_set),
    .pass_ready(pass_ready),
    .pass_start(pass_start),
    .decay(decay),
    .run_set(run_set),
    .stream_ready(stream_ready),
    .stream_done(stream_done),
    .stream_set(stream_set),
    .step(step),
    .d(d),
    .gate_done(gate_done),
    .gate_set(gate_set),
    .res_valid(res_valid)
  );

  ssm_front_bc u_bc (
    .clk(clk),
    .rst(rst),
    .out_valid(bc_out_valid),
    .out_set(bc_out_set),
    .out_index(bc_out_index),
    .out_value(conv_out),
    .written(bc_written),
    .written_set(bc_written_set),
    .run_set(run_set),
    .bc_read(bc_read),
    .bc_n(bc_n),
    .b_value(b_value),
    .c_value(c_value),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail[4])
  );

  ssm_xz_buffer u_xz (
    .clk(clk),
    .rst(rst),
    .alloc(xz_alloc),
    .alloc_base(xz_alloc_base),
    .alloc_z(xz_alloc_z),
    .room(xz_room),
    .x_valid(x_out_valid),
    .x_value(conv_out),
    .write_pass(write_pass),
    .write_count(write_count),
    .gate_read(gate_read),
    .gate_addr(gate_addr),
    .disc_read(disc_read),
    .disc_addr(disc_addr),
    .disc_grant(disc_grant),
    .rdata(xz_rdata),
    .mbist_mode(mbist_mode),
    .bist(bist),
    .bist_fail(bist_fail[3])
  );

  // The stream and the gate each see their own pass's set on both set inputs
  ssm_disc u_disc (
    .clk(clk),
    .rst(rst),
    .stream_ready(stream_ready),
    .stream_done(stream_done),
    .stream_set(stream_set),
    .step({step, step}),
    .write_pass(write_pass),
    .write_count(write_count),
    .read_request(disc_read),
    .read_addr(disc_addr),
    .read_grant(disc_grant),
    .rdata(xz_rdata),
    .stepx_valid(stepx_valid),
    .stepx_ready(stepx_ready),
    .stepx_slot(stepx_slot),
    .stepx(stepx)
  );

  ssm_gate u_gate (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .res_valid(res_valid),
    .res_row(res_row),
    .res_y(res_y),
    .read_request(gate_read),
    .read_addr(gate_addr),
    .rdata(xz_rdata),
    .read_pass(gate_pass),
    .read_index(gate_index),
    .d({d, d}),
    .silu_request(gate_silu_request),
    .silu_z(gate_silu_z),
    .silu_total(gate_silu_total),
    .silu_result(silu_result),
    .gate_done(gate_done),
    .gate_set(gate_set),
    .tok_out_valid(tok_out_valid),
    .tok_out_ready(tok_out_ready),
    .tok_out_data(tok_out_data),
    .tok_out_last(tok_out_last),
    .gate_free(gate_free),
    .pass_done(pass_done)
  );

endmodule
