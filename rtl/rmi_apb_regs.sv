module rmi_apb_regs
  import rmi_pkg::*;
(
  input  logic             pclk,
  input  logic             ready_rst_n,
  input  logic             rst_n,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  input  logic [3:0]       pstrb,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // configuration set
  output logic [E_W-1:0]   cfg_e,
  output logic [3:0]       cfg_qm,
  output logic [POS_W-1:0] cfg_k0,
  output logic [POS_W:0]   cfg_ncb,
  output logic [POS_W-1:0] cfg_fstart,
  output logic [POS_W:0]   cfg_flen,
  output logic [LLR_W-1:0] cfg_fvalue,
  output logic             commit_write,
  input  logic             commit_busy,

  // status snapshot
  input  logic             status_busy,
  input  logic             status_err_cmd,
  input  logic             status_err_cfg,
  input  logic             status_core_reset,
  input  logic [31:0]      status_llrs,
  input  logic [31:0]      status_beats,
  input  logic [31:0]      status_stalls,
  input  logic [31:0]      status_conflicts,
  input  logic [31:0]      status_sat_events
);

  // register map
  localparam logic [11:0] CTRL             = 12'h000;
  localparam logic [11:0] CFG_E            = 12'h004;
  localparam logic [11:0] CFG_QM           = 12'h008;
  localparam logic [11:0] CFG_K0           = 12'h00C;
  localparam logic [11:0] CFG_NCB          = 12'h010;
  localparam logic [11:0] CFG_FILLER_START = 12'h014;
  localparam logic [11:0] CFG_FILLER_LEN   = 12'h018;
  localparam logic [11:0] CFG_FILLER_VALUE = 12'h01C;
  localparam logic [11:0] STATUS           = 12'h020;
  localparam logic [11:0] LLR_COUNT        = 12'h024;
  localparam logic [11:0] BEAT_COUNT       = 12'h028;
  localparam logic [11:0] STALL_CYCLES     = 12'h02C;
  localparam logic [11:0] CONFLICT_CYCLES  = 12'h030;
  localparam logic [11:0] SAT_EVENTS       = 12'h034;
  localparam logic [11:0] ID               = 12'h038;

  localparam logic [31:0]      ID_VALUE          = 32'h524D_4901;
`ifdef RMI_REVISION_E0
  localparam logic [7:0]       REVISION_VALUE    = 8'h03;
`else
`ifdef RMI_REVISION_D1
  localparam logic [7:0]       REVISION_VALUE    = 8'h02;
`else
  localparam logic [7:0]       REVISION_VALUE    = 8'h01;
`endif
`endif
  localparam logic [LLR_W-1:0] FILLER_VALUE_INIT = 8'h7F;

  function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
    return merged;
  endfunction

  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        config_register;
  logic        error;
  logic        sample;
  logic        access;
  logic        write_enable;
  logic [31:0] write_value;

  // revision field of ID: from D0 on each bit comes from a cell that metal alone can turn
  logic [7:0] revision;
`ifdef RMI_REVISION_CELLS
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    rmi_revision_cell #(.VALUE(REVISION_VALUE[bit_index])) u_cell (.value(revision[bit_index]));
  end
`else
  assign revision = REVISION_VALUE;
`endif

  // decode
  always_comb begin
    read_value      = '0;
    mapped          = 1'b1;
    writable        = 1'b0;
    config_register = 1'b0;
    case (paddr)
      CTRL: begin
        read_value = 32'(commit_busy);
        writable   = 1'b1;
      end
      CFG_E: begin
        read_value      = 32'(cfg_e);
        writable        = 1'b1;
        config_register = 1'b1;
      end
      CFG_QM: begin
        read_value      = 32'(cfg_qm);
        writable        = 1'b1;
        config_register = 1'b1;
      end
      CFG_K0: begin
        read_value      = 32'(cfg_k0);
        writable        = 1'b1;
        config_register = 1'b1;
      end
      CFG_NCB: begin
        read_value      = 32'(cfg_ncb);
        writable        = 1'b1;
        config_register = 1'b1;
      end
      CFG_FILLER_START: begin
        read_value      = 32'(cfg_fstart);
        writable        = 1'b1;
        config_register = 1'b1;
      end
      CFG_FILLER_LEN: begin
        read_value      = 32'(cfg_flen);
        writable        = 1'b1;
        config_register = 1'b1;
      end
      CFG_FILLER_VALUE: begin
        read_value      = 32'(cfg_fvalue);
        writable        = 1'b1;
        config_register = 1'b1;
      end
      STATUS: begin
        read_value = {28'd0, status_core_reset, status_err_cfg, status_err_cmd, status_busy};
      end
      LLR_COUNT: begin
        read_value = status_llrs;
      end
      BEAT_COUNT: begin
        read_value = status_beats;
      end
      STALL_CYCLES: begin
        read_value = status_stalls;
      end
      CONFLICT_CYCLES: begin
        read_value = status_conflicts;
      end
      SAT_EVENTS: begin
        read_value = status_sat_events;
      end
      ID: begin
        read_value = {ID_VALUE[31:8], revision};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign error = !mapped || (pwrite && !writable) || (pwrite && config_register && commit_busy);

  // response registers are loaded in the setup phase and refreshed while the
  // access phase waits, so a transfer that started during reset still gets
  // a response from live registers
  assign sample       = psel && !(penable && pready);
  assign access       = psel && penable && pready;
  assign write_enable = access && pwrite && !pslverr;
  assign write_value  = merge_bytes(read_value, pwdata, pstrb);
  assign commit_write = write_enable && (paddr == CTRL) && pstrb[0] && pwdata[0];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end else if (sample) begin
      prdata  <= (pwrite || error) ? 32'd0 : read_value;
      pslverr <= error;
    end else if (access) begin
      pslverr <= 1'b0;
    end
  end

  // ready falls one cycle before the logic enters reset and rises one cycle
  // after it leaves
  always_ff @(posedge pclk) begin
    pready <= ready_rst_n && rst_n;
  end

  // configuration registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cfg_e      <= '0;
      cfg_qm     <= '0;
      cfg_k0     <= '0;
      cfg_ncb    <= '0;
      cfg_fstart <= '0;
      cfg_flen   <= '0;
      cfg_fvalue <= FILLER_VALUE_INIT;
    end else if (write_enable) begin
      case (paddr)
        CFG_E: begin
          cfg_e <= write_value[E_W-1:0];
        end
        CFG_QM: begin
          cfg_qm <= write_value[3:0];
        end
        CFG_K0: begin
          cfg_k0 <= write_value[POS_W-1:0];
        end
        CFG_NCB: begin
          cfg_ncb <= write_value[POS_W:0];
        end
        CFG_FILLER_START: begin
          cfg_fstart <= write_value[POS_W-1:0];
        end
        CFG_FILLER_LEN: begin
          cfg_flen <= write_value[POS_W:0];
        end
        CFG_FILLER_VALUE: begin
          cfg_fvalue <= write_value[LLR_W-1:0];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
