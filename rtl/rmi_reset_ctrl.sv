module rmi_reset_ctrl
  import rmi_pkg::*;
(
  input  logic              clk,
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              presetn,
  input  logic              test_mode,
  output logic              frontend_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              core_rst_n,
  output logic              control_rst_n,
  output logic              apb_ready_rst_n,
  output logic              apb_rst_n,
  output logic              core_running
);

  logic core_sync_n;

  // core domain
  rmi_reset_sync u_core_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  // one register per partition, each placed beside the partition's pins,
  // because a single driver could not reach all of them within the cycle
  always_ff @(posedge clk) begin
    frontend_rst_n <= core_sync_n;
    slice_rst_n    <= {SLICES{core_sync_n}};
    core_rst_n     <= core_sync_n;
  end

  // the handshake logic follows one cycle behind, so that the front end is out
  // of reset well before the first cfg_load after a core reset reaches it
  always_ff @(posedge clk) begin
    control_rst_n <= core_rst_n;
  end

  // apb domain
  rmi_reset_sync u_apb_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_ready_rst_n)
  );

  always_ff @(posedge pclk) begin
    apb_rst_n <= apb_ready_rst_n;
  end

  // core reset as seen from pclk
  rmi_reset_sync u_core_seen_sync (
    .clk         (pclk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_running)
  );

endmodule
