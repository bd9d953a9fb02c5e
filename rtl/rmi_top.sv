module rmi_top
  import rmi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  // operand
  input  logic                  opd_valid,
  output logic                  opd_ready,
  input  logic [BEAT_W-1:0]     opd_data,

  // command
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [1:0]            cmd_op,
  input  logic [15:0]           cmd_arg,
  input  logic [TAG_W-1:0]      cmd_tag,

  // result
  output logic                  res_valid,
  output logic [TAG_W-1:0]      res_tag,
  output logic [BEAT_W-1:0]     res_data,

  // apb
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  input  logic [2:0]            apb_pprot,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // resets
  logic              frontend_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              core_rst_n;
  logic              control_rst_n;
  logic              apb_ready_rst_n;
  logic              apb_rst_n;
  logic              core_running;

  // front end to write crossbar
  logic [WRITE_LANES-1:0]                 wr_valid;
  logic [WRITE_LANES*WADDR_W-1:0]         wr_addr;
  logic [WRITE_LANES*WORD_W-1:0]          wr_data;
  logic [WRITE_LANES*WORD_LLRS-1:0]       wr_mask;
  logic                                   wr_clear;
  logic [POS_W-1:0]                       fill_start;
  logic [POS_W:0]                         fill_end;
  logic [LLR_W-1:0]                       fill_value;

  // write crossbar to slices
  logic [SLICES-1:0][WRITE_LANES-1:0]     lane_valid;
  logic [WRITE_LANES*(WADDR_W-2)-1:0]     lane_addr;
  logic [WRITE_LANES*WORD_W-1:0]          lane_data;
  logic [WRITE_LANES*WORD_LLRS-1:0]       lane_mask;
  logic                                   lane_clear;
  logic [POS_W-1:0]                       slice_fill_start;
  logic [POS_W:0]                         slice_fill_end;
  logic [LLR_W-1:0]                       slice_fill_value;

  // read path
  logic                                   rd_valid;
  logic [WADDR_W-1:0]                     rd_addr;
  logic [TAG_W-1:0]                       rd_tag;
  logic                                   slice_rd_valid;
  logic [WADDR_W-1:0]                     slice_rd_addr;
  logic [SLICES-1:0]                      rdo_valid;
  logic [SLICES-1:0][2*WORD_W-1:0]        rdo_data;
  logic                                   rdx_valid;
  logic [TAG_W-1:0]                       rdx_tag;
  logic [BEAT_W-1:0]                      rdx_data;
  logic [SLICES-1:0][6:0]                 sat_count;

  // configuration
  logic                                   cfg_load;
  logic [E_W-1:0]                         cfg_e;
  logic [3:0]                             cfg_qm;
  logic [POS_W-1:0]                       cfg_k0;
  logic [POS_W:0]                         cfg_ncb;
  logic [POS_W-1:0]                       cfg_fstart;
  logic [POS_W:0]                         cfg_flen;
  logic [LLR_W-1:0]                       cfg_fvalue;
  logic                                   cfg_done;
  logic [E_W-1:0]                         apb_e;
  logic [3:0]                             apb_qm;
  logic [POS_W-1:0]                       apb_k0;
  logic [POS_W:0]                         apb_ncb;
  logic [POS_W-1:0]                       apb_fstart;
  logic [POS_W:0]                         apb_flen;
  logic [LLR_W-1:0]                       apb_fvalue;
  logic                                   commit_write;
  logic                                   commit_busy;

  // status
  logic                                   st_busy;
  logic                                   st_err_cmd;
  logic                                   st_err_cfg;
  logic                                   st_start;
  logic [31:0]                            st_llrs;
  logic [31:0]                            st_beats;
  logic [31:0]                            st_stalls;
  logic [31:0]                            st_conflicts;
  logic [31:0]                            sat_events;
  logic                                   status_busy;
  logic                                   status_err_cmd;
  logic                                   status_err_cfg;
  logic                                   status_core_reset;
  logic [31:0]                            status_llrs;
  logic [31:0]                            status_beats;
  logic [31:0]                            status_stalls;
  logic [31:0]                            status_conflicts;
  logic [31:0]                            status_sat_events;

  // scan
  logic [PART_CHAINS-1:0]                 frontend_scan_out;
  logic [SLICES-1:0][PART_CHAINS-1:0]     slice_scan_out;

  rmi_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .frontend_rst_n  (frontend_rst_n),
    .slice_rst_n     (slice_rst_n),
    .core_rst_n      (core_rst_n),
    .control_rst_n   (control_rst_n),
    .apb_ready_rst_n (apb_ready_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_running    (core_running)
  );

  // partitions
  rmi_frontend u_frontend (
    .clk          (clk),
    .rst_n        (frontend_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[PART_CHAINS-1:0]),
    .scan_out     (frontend_scan_out),
    .opd_valid    (opd_valid),
    .opd_ready    (opd_ready),
    .opd_data     (opd_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_arg      (cmd_arg),
    .cmd_tag      (cmd_tag),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_data     (res_data),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .wr_clear     (wr_clear),
    .fill_start   (fill_start),
    .fill_end     (fill_end),
    .fill_value   (fill_value),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_tag       (rd_tag),
    .rdx_valid    (rdx_valid),
    .rdx_tag      (rdx_tag),
    .rdx_data     (rdx_data),
    .cfg_load     (cfg_load),
    .cfg_e        (cfg_e),
    .cfg_qm       (cfg_qm),
    .cfg_k0       (cfg_k0),
    .cfg_ncb      (cfg_ncb),
    .cfg_fstart   (cfg_fstart),
    .cfg_flen     (cfg_flen),
    .cfg_fvalue   (cfg_fvalue),
    .cfg_done     (cfg_done),
    .st_busy      (st_busy),
    .st_err_cmd   (st_err_cmd),
    .st_err_cfg   (st_err_cfg),
    .st_start     (st_start),
    .st_llrs      (st_llrs),
    .st_beats     (st_beats),
    .st_stalls    (st_stalls),
    .st_conflicts (st_conflicts)
  );

  rmi_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[PART_CHAINS+3:PART_CHAINS]),
    .scan_out   (slice_scan_out[0]),
    .slice_id   (2'd0),
    .lane_valid (lane_valid[0]),
    .lane_addr  (lane_addr),
    .lane_data  (lane_data),
    .lane_mask  (lane_mask),
    .clear      (lane_clear),
    .fill_start (slice_fill_start),
    .fill_end   (slice_fill_end),
    .fill_value (slice_fill_value),
    .rd_valid   (slice_rd_valid),
    .rd_addr    (slice_rd_addr),
    .rdo_valid  (rdo_valid[0]),
    .rdo_data   (rdo_data[0]),
    .sat_count  (sat_count[0])
  );

  rmi_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*PART_CHAINS+3:2*PART_CHAINS]),
    .scan_out   (slice_scan_out[1]),
    .slice_id   (2'd1),
    .lane_valid (lane_valid[1]),
    .lane_addr  (lane_addr),
    .lane_data  (lane_data),
    .lane_mask  (lane_mask),
    .clear      (lane_clear),
    .fill_start (slice_fill_start),
    .fill_end   (slice_fill_end),
    .fill_value (slice_fill_value),
    .rd_valid   (slice_rd_valid),
    .rd_addr    (slice_rd_addr),
    .rdo_valid  (rdo_valid[1]),
    .rdo_data   (rdo_data[1]),
    .sat_count  (sat_count[1])
  );

  rmi_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*PART_CHAINS+3:3*PART_CHAINS]),
    .scan_out   (slice_scan_out[2]),
    .slice_id   (2'd2),
    .lane_valid (lane_valid[2]),
    .lane_addr  (lane_addr),
    .lane_data  (lane_data),
    .lane_mask  (lane_mask),
    .clear      (lane_clear),
    .fill_start (slice_fill_start),
    .fill_end   (slice_fill_end),
    .fill_value (slice_fill_value),
    .rd_valid   (slice_rd_valid),
    .rd_addr    (slice_rd_addr),
    .rdo_valid  (rdo_valid[2]),
    .rdo_data   (rdo_data[2]),
    .sat_count  (sat_count[2])
  );

  rmi_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[4*PART_CHAINS+3:4*PART_CHAINS]),
    .scan_out   (slice_scan_out[3]),
    .slice_id   (2'd3),
    .lane_valid (lane_valid[3]),
    .lane_addr  (lane_addr),
    .lane_data  (lane_data),
    .lane_mask  (lane_mask),
    .clear      (lane_clear),
    .fill_start (slice_fill_start),
    .fill_end   (slice_fill_end),
    .fill_value (slice_fill_value),
    .rd_valid   (slice_rd_valid),
    .rd_addr    (slice_rd_addr),
    .rdo_valid  (rdo_valid[3]),
    .rdo_data   (rdo_data[3]),
    .sat_count  (sat_count[3])
  );

  // central region
  rmi_write_xbar u_write_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .wr_clear         (wr_clear),
    .fill_start       (fill_start),
    .fill_end         (fill_end),
    .fill_value       (fill_value),
    .lane_valid       (lane_valid),
    .lane_addr        (lane_addr),
    .lane_data        (lane_data),
    .lane_mask        (lane_mask),
    .clear            (lane_clear),
    .slice_fill_start (slice_fill_start),
    .slice_fill_end   (slice_fill_end),
    .slice_fill_value (slice_fill_value)
  );

  rmi_read_xbar u_read_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .rd_tag         (rd_tag),
    .slice_rd_valid (slice_rd_valid),
    .slice_rd_addr  (slice_rd_addr),
    .rdo_valid      (rdo_valid),
    .rdo_data       (rdo_data),
    .rdx_valid      (rdx_valid),
    .rdx_tag        (rdx_tag),
    .rdx_data       (rdx_data)
  );

  // west end
  rmi_sat_counter u_sat_counter (
    .clk       (clk),
    .rst_n     (control_rst_n),
    .sat_count (sat_count),
    .start     (st_start),
    .events    (sat_events)
  );

  rmi_apb_regs u_apb_regs (
    .pclk              (pclk),
    .ready_rst_n       (apb_ready_rst_n),
    .rst_n             (apb_rst_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .pstrb             (apb_pstrb),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .cfg_e             (apb_e),
    .cfg_qm            (apb_qm),
    .cfg_k0            (apb_k0),
    .cfg_ncb           (apb_ncb),
    .cfg_fstart        (apb_fstart),
    .cfg_flen          (apb_flen),
    .cfg_fvalue        (apb_fvalue),
    .commit_write      (commit_write),
    .commit_busy       (commit_busy),
    .status_busy       (status_busy),
    .status_err_cmd    (status_err_cmd),
    .status_err_cfg    (status_err_cfg),
    .status_core_reset (status_core_reset),
    .status_llrs       (status_llrs),
    .status_beats      (status_beats),
    .status_stalls     (status_stalls),
    .status_conflicts  (status_conflicts),
    .status_sat_events (status_sat_events)
  );

  rmi_config_cdc u_config_cdc (
    .pclk         (pclk),
    .prst_n       (apb_rst_n),
    .core_running (core_running),
    .commit_write (commit_write),
    .commit_busy  (commit_busy),
    .apb_e        (apb_e),
    .apb_qm       (apb_qm),
    .apb_k0       (apb_k0),
    .apb_ncb      (apb_ncb),
    .apb_fstart   (apb_fstart),
    .apb_flen     (apb_flen),
    .apb_fvalue   (apb_fvalue),
    .clk          (clk),
    .rst_n        (control_rst_n),
    .cfg_load     (cfg_load),
    .cfg_e        (cfg_e),
    .cfg_qm       (cfg_qm),
    .cfg_k0       (cfg_k0),
    .cfg_ncb      (cfg_ncb),
    .cfg_fstart   (cfg_fstart),
    .cfg_flen     (cfg_flen),
    .cfg_fvalue   (cfg_fvalue),
    .cfg_done     (cfg_done)
  );

  rmi_status_cdc u_status_cdc (
    .pclk              (pclk),
    .prst_n            (apb_rst_n),
    .core_running      (core_running),
    .status_busy       (status_busy),
    .status_err_cmd    (status_err_cmd),
    .status_err_cfg    (status_err_cfg),
    .status_core_reset (status_core_reset),
    .status_llrs       (status_llrs),
    .status_beats      (status_beats),
    .status_stalls     (status_stalls),
    .status_conflicts  (status_conflicts),
    .status_sat_events (status_sat_events),
    .clk               (clk),
    .rst_n             (control_rst_n),
    .st_busy           (st_busy),
    .st_err_cmd        (st_err_cmd),
    .st_err_cfg        (st_err_cfg),
    .st_llrs           (st_llrs),
    .st_beats          (st_beats),
    .st_stalls         (st_stalls),
    .st_conflicts      (st_conflicts),
    .sat_events        (sat_events)
  );

  // scan: the top's own chains are stitched after placement
  assign scan_out[PART_CHAINS-1:0]                      = frontend_scan_out;
  assign scan_out[(SLICES+1)*PART_CHAINS-1:PART_CHAINS] = slice_scan_out;
  assign scan_out[TOP_CHAINS-1:(SLICES+1)*PART_CHAINS]  = '0;

endmodule
