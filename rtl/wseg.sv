// Wainwright-SEG top
module wseg
  import wseg_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         wr_valid,
  input  logic         wr_last,
  input  logic [511:0] wr_data,
  output logic         wr_ready,

  input  logic         rr_valid,
  input  logic [255:0] rr_data,
  output logic         rr_ready,

  output logic         desc0_valid,
  output logic [511:0] desc0_data,
  input  logic         desc0_ready,

  output logic         desc1_valid,
  output logic [511:0] desc1_data,
  input  logic         desc1_ready,

  output logic         cpl_valid,
  output logic [63:0]  cpl_data,
  input  logic         cpl_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  // The scan chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  assign scan_out = '0;

  // Core reset, registered at the pin and then once more for each unit.
  // The port enables have pin registers of their own, one for each edge,
  // to keep the reset tree off the port paths. The east one also stops the
  // descriptor and completion ports from moving on after the reset. The
  // port data registers also take the raw pin, so that none of them loads
  // on the reset's first edge while valid is low.
  logic             core_rst_n_q;
  logic             west_enable_q;
  logic             east_enable_q;
  logic             intake_rst_n_q;
  logic             cpl_rst_n_q;
  logic             wqe_rst_n_q;
  logic             rrq_rst_n_q;
  logic             xbar_rst_n_q;
  logic             dispatch_rst_n_q;
  logic             arbiter_rst_n_q;
  logic [LANES-1:0] lane_rst_n_q;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
    west_enable_q <= core_rst_n;
    east_enable_q <= core_rst_n;
    intake_rst_n_q <= core_rst_n_q;
    cpl_rst_n_q <= core_rst_n_q;
    wqe_rst_n_q <= core_rst_n_q;
    rrq_rst_n_q <= core_rst_n_q;
    xbar_rst_n_q <= core_rst_n_q;
    dispatch_rst_n_q <= core_rst_n_q;
    arbiter_rst_n_q <= core_rst_n_q;
    lane_rst_n_q <= {LANES{core_rst_n_q}};
  end

  // Intake to stores and dispatcher
  logic                  intake_wr_ready;
  logic                  intake_rr_ready;
  logic                  wqe_free_valid;
  logic [7:0]            wqe_free_slot;
  logic                  wqe_alloc;
  logic                  wqe_write;
  logic [7:0]            wqe_write_slot;
  logic [511:0]          wqe_write_data;
  logic [7:0]            sgl_write;
  logic [7:0][7:0]       sgl_write_row;
  logic [7:0][127:0]     sgl_write_data;
  logic                  rrq_free_valid;
  logic [6:0]            rrq_free_slot;
  logic                  rrq_alloc;
  logic                  rrq_write;
  logic [6:0]            rrq_write_slot;
  logic [255:0]          rrq_write_data;
  logic                  msg_valid;
  logic                  msg_is_read;
  logic [7:0]            msg_slot;
  logic [9:0]            msg_qp;
  logic                  msg_port;

  // Completions
  logic                  err_valid;
  logic [63:0]           err_data;
  logic                  err_ready;
  logic                  done_valid;
  logic [63:0]           done_data;
  logic                  done_ready;

  // Ring to intake
  logic                  core_ready;
  logic                  ctx_req;
  logic                  ctx_write;
  logic [9:0]            ctx_qp;
  logic [1:0]            ctx_word;
  logic [31:0]           ctx_wdata;
  logic                  ctx_ack;
  logic [1:0]            ctx_status;
  logic [31:0]           ctx_rdata;

  // Lanes
  logic [LANES-1:0]      lane_wake;
  logic [LANES-1:0]      lane_start;
  handle_t [LANES-1:0]   lane_next;
  logic [LANES-1:0]      lane_take_ready;
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0][9:0] lane_active_qp;
  logic [LANES-1:0]      lane_active_port;
  logic [LANES-1:0]      lane_wqe_req;
  logic [LANES-1:0][7:0] lane_wqe_slot;
  logic [LANES-1:0]      lane_wqe_gnt;
  logic [LANES-1:0]      lane_wqe_valid;
  wqe_info_t             wqe_info;
  logic [LANES-1:0]      lane_wqe_release;
  logic [LANES-1:0][7:0] lane_wqe_release_slot;
  logic [LANES-1:0]      lane_rrq_req;
  logic [LANES-1:0][6:0] lane_rrq_slot;
  logic [LANES-1:0]      lane_rrq_gnt;
  logic [LANES-1:0]      lane_rrq_valid;
  rrq_info_t             rrq_info;
  logic [LANES-1:0][7:0] lane_sgl_req;
  logic [LANES-1:0][7:0] lane_sgl_row;
  logic [LANES-1:0][7:0] lane_sgl_gnt;
  logic [LANES-1:0][3:0] lane_fill_valid;
  sge_t [LANES-1:0][3:0] lane_fill_data;
  logic [LANES-1:0]      lane_desc_valid;
  logic [LANES-1:0]      lane_desc_port;
  segment_t [LANES-1:0]  lane_desc_segment;
  logic [LANES-1:0][9:0] lane_desc_qp;
  logic [LANES-1:0]      lane_desc_pop;

  // Scatter-list banks
  logic [7:0]            bank_ce;
  logic [7:0]            bank_we;
  logic [7:0][7:0]       bank_addr;
  sge_t [7:0]            bank_q;

  wseg_intake u_intake (
    .clk            (core_clk),
    .rst_n          (intake_rst_n_q),
    .wr_valid       (wr_valid),
    .wr_last        (wr_last),
    .wr_data        (wr_data),
    .wr_ready       (intake_wr_ready),
    .rr_valid       (rr_valid),
    .rr_data        (rr_data),
    .rr_ready       (intake_rr_ready),
    .wqe_free_valid (wqe_free_valid),
    .wqe_free_slot  (wqe_free_slot),
    .wqe_alloc      (wqe_alloc),
    .wqe_write      (wqe_write),
    .wqe_write_slot (wqe_write_slot),
    .wqe_write_data (wqe_write_data),
    .sgl_write      (sgl_write),
    .sgl_write_row  (sgl_write_row),
    .sgl_write_data (sgl_write_data),
    .rrq_free_valid (rrq_free_valid),
    .rrq_free_slot  (rrq_free_slot),
    .rrq_alloc      (rrq_alloc),
    .rrq_write      (rrq_write),
    .rrq_write_slot (rrq_write_slot),
    .rrq_write_data (rrq_write_data),
    .msg_valid      (msg_valid),
    .msg_is_read    (msg_is_read),
    .msg_slot       (msg_slot),
    .msg_qp         (msg_qp),
    .msg_port       (msg_port),
    .err_valid      (err_valid),
    .err_data       (err_data),
    .err_ready      (err_ready),
    .core_ready     (core_ready),
    .ctx_req        (ctx_req),
    .ctx_write      (ctx_write),
    .ctx_qp         (ctx_qp),
    .ctx_word       (ctx_word),
    .ctx_wdata      (ctx_wdata),
    .ctx_ack        (ctx_ack),
    .ctx_status     (ctx_status),
    .ctx_rdata      (ctx_rdata)
  );

  wseg_wqe_store #(
    .LANES (LANES)
  ) u_wqe_store (
    .clk            (core_clk),
    .rst_n          (wqe_rst_n_q),
    .wqe_free_valid (wqe_free_valid),
    .wqe_free_slot  (wqe_free_slot),
    .wqe_alloc      (wqe_alloc),
    .wqe_write      (wqe_write),
    .wqe_write_slot (wqe_write_slot),
    .wqe_write_data (wqe_write_data),
    .read_req       (lane_wqe_req),
    .read_slot      (lane_wqe_slot),
    .read_gnt       (lane_wqe_gnt),
    .read_valid     (lane_wqe_valid),
    .read_info      (wqe_info),
    .release_valid  (lane_wqe_release),
    .release_slot   (lane_wqe_release_slot)
  );

  wseg_sgl_store u_sgl_store (
    .clk        (core_clk),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (sgl_write_data),
    .bank_q     (bank_q)
  );

  wseg_rrq #(
    .LANES (LANES)
  ) u_rrq (
    .clk            (core_clk),
    .rst_n          (rrq_rst_n_q),
    .rrq_free_valid (rrq_free_valid),
    .rrq_free_slot  (rrq_free_slot),
    .rrq_alloc      (rrq_alloc),
    .rrq_write      (rrq_write),
    .rrq_write_slot (rrq_write_slot),
    .rrq_write_data (rrq_write_data),
    .read_req       (lane_rrq_req),
    .read_slot      (lane_rrq_slot),
    .read_gnt       (lane_rrq_gnt),
    .read_valid     (lane_rrq_valid),
    .read_info      (rrq_info)
  );

  wseg_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk              (core_clk),
    .rst_n            (dispatch_rst_n_q),
    .scan_en          (scan_en),
    .msg_valid        (msg_valid),
    .msg_is_read      (msg_is_read),
    .msg_slot         (msg_slot),
    .msg_qp           (msg_qp),
    .msg_port         (msg_port),
    .lane_active      (lane_active),
    .lane_active_qp   (lane_active_qp),
    .lane_active_port (lane_active_port),
    .lane_desc_valid  (lane_desc_valid),
    .lane_desc_qp     (lane_desc_qp),
    .lane_desc_port   (lane_desc_port),
    .lane_take_ready  (lane_take_ready),
    .lane_wake        (lane_wake),
    .lane_start       (lane_start),
    .lane_next        (lane_next)
  );

  wseg_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk           (core_clk),
    .rst_n         (xbar_rst_n_q),
    .sgl_write     (sgl_write),
    .sgl_write_row (sgl_write_row),
    .read_req      (lane_sgl_req),
    .read_row      (lane_sgl_row),
    .read_gnt      (lane_sgl_gnt),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_q        (bank_q),
    .fill_valid    (lane_fill_valid),
    .fill_data     (lane_fill_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wseg_lane u_lane (
      .clk              (core_clk),
      .rst_n            (lane_rst_n_q[lane]),
      .scan_en          (scan_en),
      .wake             (lane_wake[lane]),
      .start            (lane_start[lane]),
      .next_handle      (lane_next[lane]),
      .take_ready       (lane_take_ready[lane]),
      .active           (lane_active[lane]),
      .active_qp        (lane_active_qp[lane]),
      .active_port      (lane_active_port[lane]),
      .wqe_req          (lane_wqe_req[lane]),
      .wqe_slot         (lane_wqe_slot[lane]),
      .wqe_gnt          (lane_wqe_gnt[lane]),
      .wqe_valid        (lane_wqe_valid[lane]),
      .wqe_info         (wqe_info),
      .wqe_release      (lane_wqe_release[lane]),
      .wqe_release_slot (lane_wqe_release_slot[lane]),
      .rrq_req          (lane_rrq_req[lane]),
      .rrq_slot         (lane_rrq_slot[lane]),
      .rrq_gnt          (lane_rrq_gnt[lane]),
      .rrq_valid        (lane_rrq_valid[lane]),
      .rrq_info         (rrq_info),
      .sgl_req          (lane_sgl_req[lane]),
      .sgl_row          (lane_sgl_row[lane]),
      .sgl_gnt          (lane_sgl_gnt[lane]),
      .fill_valid       (lane_fill_valid[lane]),
      .fill_data        (lane_fill_data[lane]),
      .desc_valid       (lane_desc_valid[lane]),
      .desc_port        (lane_desc_port[lane]),
      .desc_segment     (lane_desc_segment[lane]),
      .desc_pop         (lane_desc_pop[lane])
    );

    assign lane_desc_qp[lane] = lane_desc_segment[lane].qp;
  end

  wseg_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk               (core_clk),
    .rst_n             (arbiter_rst_n_q),
    .core_rst_n        (core_rst_n),
    .port_enable       (east_enable_q),
    .scan_en           (scan_en),
    .lane_desc_valid   (lane_desc_valid),
    .lane_desc_port    (lane_desc_port),
    .lane_desc_segment (lane_desc_segment),
    .lane_desc_pop     (lane_desc_pop),
    .desc0_valid       (desc0_valid),
    .desc0_data        (desc0_data),
    .desc0_ready       (desc0_ready),
    .desc1_valid       (desc1_valid),
    .desc1_data        (desc1_data),
    .desc1_ready       (desc1_ready),
    .done_valid        (done_valid),
    .done_data         (done_data),
    .done_ready        (done_ready)
  );

  wseg_cpl u_cpl (
    .clk         (core_clk),
    .rst_n       (cpl_rst_n_q),
    .core_rst_n  (core_rst_n),
    .port_enable (east_enable_q),
    .err_valid   (err_valid),
    .err_data    (err_data),
    .err_ready   (err_ready),
    .done_valid  (done_valid),
    .done_data   (done_data),
    .done_ready  (done_ready),
    .cpl_valid   (cpl_valid),
    .cpl_data    (cpl_data),
    .cpl_ready   (cpl_ready)
  );

  wseg_ring #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n_q   (core_rst_n_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_ready     (core_ready),
    .ctx_req        (ctx_req),
    .ctx_write      (ctx_write),
    .ctx_qp         (ctx_qp),
    .ctx_word       (ctx_word),
    .ctx_wdata      (ctx_wdata),
    .ctx_ack        (ctx_ack),
    .ctx_status     (ctx_status),
    .ctx_rdata      (ctx_rdata)
  );

  // Hold the input ports from the first edge that samples the reset
  assign wr_ready = intake_wr_ready && west_enable_q;
  assign rr_ready = intake_rr_ready && west_enable_q;

endmodule
