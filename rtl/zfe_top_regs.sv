// APB3 register file.
// Read data and the error response are registered in the setup phase and presented in the access
// phase, in which writes take effect; pready is low only while the APB domain is in reset. Reading
// a TOTALn_LO word freezes the matching TOTALn_HI bit from the same status copy. While a load
// command is pending, writes to LOAD_Z, LOAD_V and LOAD_CMD are refused with PSLVERR, so the core
// always loads the values that were in place when the command was written.
module zfe_top_regs #(
  parameter int NUM_SLICES = 8
) (
  input  logic             apb_clk,
  input  logic             apb_rst,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [7:0]       apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  // Configuration
  output logic             reg_enable,
  output logic             reg_surface,
  output logic [18:0]      reg_threshold,
  output logic [15:0]      reg_plane_step,
  output logic [16:0]      reg_kz,
  output logic [16:0]      reg_kv,
  output logic [31:0]      reg_min_contrast,
  output logic [31:0]      reg_load_z,
  output logic [31:0]      reg_load_v,
  output logic             reg_load_toggle,
  output logic             reg_load_surface,
  output logic             reg_load_z_enable,
  output logic             reg_load_v_enable,
  input  logic             transfer_start,
  // Status copy
  input  logic [2:0][32:0] status_total,
  input  logic [31:0]      status_setpoint,
  input  logic [17:0]      status_peak,
  input  logic [1:0][31:0] status_z,
  input  logic [1:0][31:0] status_v,
  input  logic [31:0]      status_line_count,
  input  logic [6:0]       status_events
);

  // Word addresses
  localparam logic [5:0] ADDR_CTRL         = 6'h00;
  localparam logic [5:0] ADDR_THRESHOLD    = 6'h01;
  localparam logic [5:0] ADDR_PLANE_STEP   = 6'h02;
  localparam logic [5:0] ADDR_KZ           = 6'h03;
  localparam logic [5:0] ADDR_KV           = 6'h04;
  localparam logic [5:0] ADDR_MIN_CONTRAST = 6'h05;
  localparam logic [5:0] ADDR_LOAD_Z       = 6'h06;
  localparam logic [5:0] ADDR_LOAD_V       = 6'h07;
  localparam logic [5:0] ADDR_LOAD_CMD     = 6'h08;
  localparam logic [5:0] ADDR_STATUS       = 6'h09;
  localparam logic [5:0] ADDR_LINE_COUNT   = 6'h0A;
  localparam logic [5:0] ADDR_SETPOINT     = 6'h0B;
  localparam logic [5:0] ADDR_TOTAL0_LO    = 6'h0C;
  localparam logic [5:0] ADDR_TOTAL0_HI    = 6'h0D;
  localparam logic [5:0] ADDR_TOTAL1_LO    = 6'h0E;
  localparam logic [5:0] ADDR_TOTAL1_HI    = 6'h0F;
  localparam logic [5:0] ADDR_TOTAL2_LO    = 6'h10;
  localparam logic [5:0] ADDR_TOTAL2_HI    = 6'h11;
  localparam logic [5:0] ADDR_PEAK         = 6'h12;
  localparam logic [5:0] ADDR_Z0           = 6'h13;
  localparam logic [5:0] ADDR_V0           = 6'h14;
  localparam logic [5:0] ADDR_Z1           = 6'h15;
  localparam logic [5:0] ADDR_V1           = 6'h16;
  localparam logic [5:0] ADDR_INFO         = 6'h17;

  logic [5:0]  word;
  logic        aligned;
  logic        setup;
  logic        access;
  logic        load_pending;
  logic        load_carried;
  logic [6:0]  sticky;
  logic [2:0]  total_high;
  logic [31:0] read_value;
  logic        refused;

  assign word    = apb_paddr[7:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign setup   = apb_psel & ~(apb_penable & apb_pready);
  assign access  = apb_psel & apb_penable & apb_pready;

  // Read multiplexer
  always_comb begin
    read_value = 32'd0;
    case (word)
      ADDR_CTRL:         read_value = {30'd0, reg_surface, reg_enable};
      ADDR_THRESHOLD:    read_value = {13'd0, reg_threshold};
      ADDR_PLANE_STEP:   read_value = {16'd0, reg_plane_step};
      ADDR_KZ:           read_value = {15'd0, reg_kz};
      ADDR_KV:           read_value = {15'd0, reg_kv};
      ADDR_MIN_CONTRAST: read_value = reg_min_contrast;
      ADDR_LOAD_Z:       read_value = reg_load_z;
      ADDR_LOAD_V:       read_value = reg_load_v;
      ADDR_LOAD_CMD:     read_value = {31'd0, load_pending};
      ADDR_STATUS:       read_value = {25'd0, sticky};
      ADDR_LINE_COUNT:   read_value = status_line_count;
      ADDR_SETPOINT:     read_value = status_setpoint;
      ADDR_TOTAL0_LO:    read_value = status_total[0][31:0];
      ADDR_TOTAL0_HI:    read_value = {31'd0, total_high[0]};
      ADDR_TOTAL1_LO:    read_value = status_total[1][31:0];
      ADDR_TOTAL1_HI:    read_value = {31'd0, total_high[1]};
      ADDR_TOTAL2_LO:    read_value = status_total[2][31:0];
      ADDR_TOTAL2_HI:    read_value = {31'd0, total_high[2]};
      ADDR_PEAK:         read_value = 32'($signed(status_peak));
      ADDR_Z0:           read_value = status_z[0];
      ADDR_V0:           read_value = status_v[0];
      ADDR_Z1:           read_value = status_z[1];
      ADDR_V1:           read_value = status_v[1];
      ADDR_INFO:         read_value = 32'(NUM_SLICES);
      default: ;
    endcase
  end

  assign refused = apb_pwrite & load_pending & ((word == ADDR_LOAD_Z) | (word == ADDR_LOAD_V) | (word == ADDR_LOAD_CMD));

  // Setup phase: response
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready <= 1'b1;
      // The map decode stays in this register. As a separate combinational variable it was
      // not re-evaluated on an address change in the bench (Verilator 5.046), so PSLVERR stuck at 0.
      if (setup) begin
        apb_pslverr <= ~aligned | (word > ADDR_INFO) | refused;
        apb_prdata  <= aligned ? read_value : 32'd0;
      end
    end
  end

  // Reading a low total word freezes its high bit
  for (genvar p = 0; p < 3; p++) begin : g_freeze
    always_ff @(posedge apb_clk) begin
      if (apb_rst) begin
        total_high[p] <= 1'b0;
      end else if (setup && !apb_pwrite && aligned && word == ADDR_TOTAL0_LO + 6'(2 * p)) begin
        total_high[p] <= status_total[p][32];
      end
    end
  end

  // Access phase: writes
  logic write;

  assign write = access & apb_pwrite & ~apb_pslverr;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      reg_enable        <= 1'b0;
      reg_surface       <= 1'b0;
      reg_threshold     <= 19'd0;
      reg_plane_step    <= 16'd0;
      reg_kz            <= 17'd0;
      reg_kv            <= 17'd0;
      reg_min_contrast  <= 32'd0;
      reg_load_z        <= 32'd0;
      reg_load_v        <= 32'd0;
      reg_load_surface  <= 1'b0;
      reg_load_z_enable <= 1'b0;
      reg_load_v_enable <= 1'b0;
    end else if (write) begin
      case (word)
        ADDR_CTRL: begin
          reg_enable  <= apb_pwdata[0];
          reg_surface <= apb_pwdata[1];
        end
        ADDR_THRESHOLD:    reg_threshold <= apb_pwdata[18:0];
        ADDR_PLANE_STEP:   reg_plane_step <= apb_pwdata[15:0];
        ADDR_KZ:           reg_kz <= apb_pwdata[16:0];
        ADDR_KV:           reg_kv <= apb_pwdata[16:0];
        ADDR_MIN_CONTRAST: reg_min_contrast <= apb_pwdata;
        ADDR_LOAD_Z:       reg_load_z <= apb_pwdata;
        ADDR_LOAD_V:       reg_load_v <= apb_pwdata;
        ADDR_LOAD_CMD: begin
          reg_load_z_enable <= apb_pwdata[0];
          reg_load_v_enable <= apb_pwdata[1];
          reg_load_surface  <= apb_pwdata[2];
        end
        default: ;
      endcase
    end
  end

  // Load command: pending until the transfer that carried its toggle has been acknowledged
  logic command;

  assign command = write & (word == ADDR_LOAD_CMD);

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      reg_load_toggle <= 1'b0;
      load_pending    <= 1'b0;
      load_carried    <= 1'b0;
    end else if (command) begin
      reg_load_toggle <= ~reg_load_toggle;
      load_pending    <= 1'b1;
      load_carried    <= 1'b0;
    end else if (transfer_start) begin
      load_pending    <= load_pending & ~load_carried;
      load_carried    <= load_pending & ~load_carried;
    end
  end

  // Sticky status; an event in the cycle of a clearing write stays set
  logic [6:0] clear;

  assign clear = (write && word == ADDR_STATUS) ? apb_pwdata[6:0] : 7'd0;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      sticky <= 7'd0;
    end else begin
      sticky <= (sticky & ~clear) | status_events;
    end
  end

endmodule
