module rmi_config_cdc
  import rmi_pkg::*;
(
  // apb side
  input  logic             pclk,
  input  logic             prst_n,
  input  logic             core_running,
  input  logic             commit_write,
  output logic             commit_busy,
  input  logic [E_W-1:0]   apb_e,
  input  logic [3:0]       apb_qm,
  input  logic [POS_W-1:0] apb_k0,
  input  logic [POS_W:0]   apb_ncb,
  input  logic [POS_W-1:0] apb_fstart,
  input  logic [POS_W:0]   apb_flen,
  input  logic [LLR_W-1:0] apb_fvalue,

  // core side
  input  logic             clk,
  input  logic             rst_n,
  output logic             cfg_load,
  output logic [E_W-1:0]   cfg_e,
  output logic [3:0]       cfg_qm,
  output logic [POS_W-1:0] cfg_k0,
  output logic [POS_W:0]   cfg_ncb,
  output logic [POS_W-1:0] cfg_fstart,
  output logic [POS_W:0]   cfg_flen,
  output logic [LLR_W-1:0] cfg_fvalue,
  input  logic             cfg_done
);

  localparam int SET_W = E_W + 4 + POS_W + (POS_W + 1) + POS_W + (POS_W + 1) + LLR_W;

  logic [SET_W-1:0] held_set;
  logic [SET_W-1:0] core_set;
  logic             commit_pending;
  logic             resend;
  logic             has_set;
  logic             prepare;
  logic             request;
  logic             acknowledge_sync;
  logic             launch;
  logic             request_sync;
  logic             taking;
  logic             withdrawn;
  logic             acknowledge;
  logic             capture;

  // apb side: a commit or a resend waits for the previous acknowledge to
  // fall and for the core to run, loads the held set, and raises the request
  // one pclk later
  assign launch = (commit_pending || resend) && !prepare && !request && !acknowledge_sync && core_running;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      commit_pending <= 1'b0;
      resend         <= 1'b0;
      has_set        <= 1'b0;
      prepare        <= 1'b0;
      request        <= 1'b0;
    end else begin
`ifdef RMI_REVISION_E0
      // a write of CTRL.COMMIT = 1 while COMMIT reads 1 has no effect
      commit_pending <= (commit_write && !commit_busy) || (commit_pending && !launch);
`else
      commit_pending <= commit_write || (commit_pending && !launch);
`endif
      resend         <= (has_set && !core_running) || (resend && !launch);
      has_set        <= has_set || (launch && commit_pending);
      prepare        <= launch;
      request        <= prepare || (request && !acknowledge_sync);
    end
  end

  // the held set has no reset: an apb reset must not change it under a
  // capture that is already under way
  always_ff @(posedge pclk) begin
    if (launch && commit_pending) begin
      held_set <= {apb_e, apb_qm, apb_k0, apb_ncb, apb_fstart, apb_flen, apb_fvalue};
    end
  end

  assign commit_busy = commit_pending || resend || prepare || request;

  rmi_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // core side
  rmi_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = request_sync && !taking && !acknowledge;

  // a request that falls while the front end is taking the set was
  // withdrawn by an apb reset and gets no acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_load    <= 1'b0;
      taking      <= 1'b0;
      withdrawn   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      cfg_load <= capture;
      if (capture) begin
        taking    <= 1'b1;
        withdrawn <= 1'b0;
      end else if (taking) begin
        withdrawn <= withdrawn || !request_sync;
        if (cfg_done) begin
          taking      <= 1'b0;
          acknowledge <= request_sync && !withdrawn;
        end
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      core_set <= held_set;
    end
  end

  assign {cfg_e, cfg_qm, cfg_k0, cfg_ncb, cfg_fstart, cfg_flen, cfg_fvalue} = core_set;

endmodule
