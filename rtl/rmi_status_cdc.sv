module rmi_status_cdc (
  // apb side
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        core_running,
  output logic        status_busy,
  output logic        status_err_cmd,
  output logic        status_err_cfg,
  output logic        status_core_reset,
  output logic [31:0] status_llrs,
  output logic [31:0] status_beats,
  output logic [31:0] status_stalls,
  output logic [31:0] status_conflicts,
  output logic [31:0] status_sat_events,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        st_busy,
  input  logic        st_err_cmd,
  input  logic        st_err_cfg,
  input  logic [31:0] st_llrs,
  input  logic [31:0] st_beats,
  input  logic [31:0] st_stalls,
  input  logic [31:0] st_conflicts,
  input  logic [31:0] sat_events
);

  localparam int SNAPSHOT_W = 3 + 5 * 32;

  logic [SNAPSHOT_W-1:0] snapshot;
  logic                  request;
  logic                  request_sync;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  logic                  capture;
  logic                  take;
  logic                  live_request;

  // core side
  rmi_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

`ifdef RMI_REVISION_E0
  assign capture = rst_n && request_sync && !acknowledge;
`else
  assign capture = request_sync && !acknowledge;
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // the snapshot has no reset: a core reset must not change it while the
  // apb side may still be copying it
  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot <= {st_busy, st_err_cmd, st_err_cfg, st_llrs, st_beats, st_stalls, st_conflicts, sat_events};
    end
  end

  // apb side
  rmi_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign take = request && acknowledge_sync;

  // core_reset clears only with a snapshot that was requested after the core
  // left reset and while it kept running
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      request           <= 1'b0;
      live_request      <= 1'b0;
      status_core_reset <= 1'b0;
    end else begin
      request           <= !acknowledge_sync;
      live_request      <= core_running && (live_request || !request);
      status_core_reset <= !core_running || (status_core_reset && !(take && live_request));
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      status_busy       <= 1'b0;
      status_err_cmd    <= 1'b0;
      status_err_cfg    <= 1'b0;
      status_llrs       <= '0;
      status_beats      <= '0;
      status_stalls     <= '0;
      status_conflicts  <= '0;
      status_sat_events <= '0;
    end else if (take) begin
      {status_busy, status_err_cmd, status_err_cfg, status_llrs, status_beats, status_stalls, status_conflicts, status_sat_events} <= snapshot;
    end
  end

endmodule
