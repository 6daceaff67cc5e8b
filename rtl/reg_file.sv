module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_level,
  input  logic             cap_we,
  input  logic [7:0]       cap_addr,
  input  logic [31:0]      cap_wdata,
  output logic             done_level,
  output logic [31:0]      samp_rdata,
  output logic             irq_level,
  input  logic             rate,
  input  logic             dir,
  input  logic             tpl_bank,
  input  logic             swap_pending,
  input  logic             rx_frame,
  input  logic             tx_frame,
  input  logic             det_ready,
  input  logic             dir_pending,
  input  logic             loading,
  input  logic [31:0]      frame_time,
  input  logic [15:0]      sfo,
  input  logic [15:0]      sfo_index,
  input  logic [23:0]      half_len,
  input  logic [2:0]       eighth,
  input  logic             frame_det,
  input  logic             rx_overflow,
  input  logic             guard_late,
  input  logic             tx_underrun,
  input  logic             rx_end,
  input  logic             tx_end,
  output logic             dir_req,
  output logic             det_enable,
  output logic             swap_req,
  output logic             abort,
  output logic             pay_write,
  output logic             lag_write,
  output logic [3:0]       acq_shift,
  output logic [7:0]       energy_min,
  output logic [15:0]      arm_time,
  output logic [18:0]      mf_thresh,
  output logic [10:0]      agc_low,
  output logic [10:0]      agc_high,
  output logic [3:0]       agc_shift,
  output logic [7:0]       agc_holdoff,
  output logic [5:0]       agc_init_gain,
  output logic             agc_freeze,
  output logic [11:0]      sym_len,
  output logic [11:0]      tx_pay_prefix,
  output logic [8:0]       tx_overlap,
  output logic [11:0]      tx_hdr_prefix,
  output logic [3:0]       tx_hdr_count,
  output logic [11:0]      tx_lead_prefix,
  output logic [3:0]       tx_lead_count,
  output logic [15:0]      win_step,
  output logic [11:0]      hdr_guard,
  output logic [3:0]       hdr_count,
  output logic [11:0]      lead_guard,
  output logic [3:0]       lead_count,
  output logic [11:0]      pay_guard,
  output logic [11:0]      pay_count,
  output logic [10:0]      lag,
  output logic [9:0]       window,
  output logic [7:0][11:0] fir_coef,
  output logic             tpl_en0,
  output logic             tpl_we0,
  output logic [8:0]       tpl_addr0,
  output logic [31:0]      tpl_wdata0,
  input  logic [31:0]      tpl_rdata0
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_FRAME_TIME = 8'h05;
  localparam logic [7:0] ADDR_SFO = 8'h06;
  localparam logic [7:0] ADDR_MAINS = 8'h07;
  localparam logic [7:0] ADDR_DET_CFG = 8'h08;
  localparam logic [7:0] ADDR_MF_THRESH = 8'h09;
  localparam logic [7:0] ADDR_TPL_ADDR = 8'h0A;
  localparam logic [7:0] ADDR_TPL_DATA = 8'h0B;
  localparam logic [7:0] ADDR_AGC_LEVEL = 8'h0C;
  localparam logic [7:0] ADDR_AGC_CTRL = 8'h0D;
  localparam logic [3:0] OFFSET_RX_PAYLOAD = 4'h5;
  localparam logic [3:0] OFFSET_DET_LAG = 4'h6;
  localparam logic [31:0] ID_VALUE = 32'h4C44_4645;

  typedef struct packed {
    logic [11:0]      sym_len;
    logic [11:0]      tx_pay_prefix;
    logic [8:0]       overlap;
    logic [15:0]      win_step;
    logic [11:0]      hdr_guard;
    logic [3:0]       hdr_count;
    logic [11:0]      lead_guard;
    logic [3:0]       lead_count;
    logic [11:0]      pay_guard;
    logic [11:0]      pay_count;
    logic [10:0]      lag;
    logic [9:0]       window;
    logic [7:0][11:0] fir;
    logic [11:0]      tx_hdr_prefix;
    logic [3:0]       tx_hdr_count;
    logic [11:0]      tx_lead_prefix;
    logic [3:0]       tx_lead_count;
  } rate_settings_t;

  // fields in the order of rate_settings_t
  localparam rate_settings_t AV_RESET = {
    12'd3072, 12'd789, 9'd372, 16'd176, 12'd1374, 4'd1, 12'd567, 4'd2, 12'd417, 12'd0, 11'd384, 10'd384,
    12'd1024, 84'd0, 12'd1746, 4'd1, 12'd939, 4'd2
  };

  localparam rate_settings_t GHN_RESET = {
    12'd2048, 12'd384, 9'd64, 16'd1024, 12'd448, 4'd1, 12'd320, 4'd2, 12'd320, 12'd0, 11'd256, 10'd256,
    12'd1024, 84'd0, 12'd512, 4'd1, 12'd384, 4'd2
  };

  typedef enum logic [1:0] {
    IDLE,
    TEMPLATE,
    DONE
  } access_state_t;

  function automatic logic [31:0] rate_word(rate_settings_t settings, logic [3:0] offset);
    logic [31:0] word;
    word = '0;
    case (offset)
      4'h0: word[11:0] = settings.sym_len;
      4'h1: word = {7'd0, settings.overlap, 4'd0, settings.tx_pay_prefix};
      4'h2: word[15:0] = settings.win_step;
      4'h3: word = {12'd0, settings.hdr_count, 4'd0, settings.hdr_guard};
      4'h4: word = {12'd0, settings.lead_count, 4'd0, settings.lead_guard};
      4'h5: word = {4'd0, settings.pay_count, 4'd0, settings.pay_guard};
      4'h6: word = {6'd0, settings.window, 5'd0, settings.lag};
      4'h7: word = {4'd0, settings.fir[1], 4'd0, settings.fir[0]};
      4'h8: word = {4'd0, settings.fir[3], 4'd0, settings.fir[2]};
      4'h9: word = {4'd0, settings.fir[5], 4'd0, settings.fir[4]};
      4'hA: word = {4'd0, settings.fir[7], 4'd0, settings.fir[6]};
      4'hB: word = {12'd0, settings.tx_hdr_count, 4'd0, settings.tx_hdr_prefix};
      4'hC: word = {12'd0, settings.tx_lead_count, 4'd0, settings.tx_lead_prefix};
      default: word = '0;
    endcase
    return word;
  endfunction

  access_state_t  state;
  logic           req_synced;
  logic [1:0]     template_wait;
  logic           start;
  logic           template_target;
  logic           template_discard;
  logic           template_start;
  logic           plain_access;
  logic           write;
  logic           rate_target;
  logic [31:0]    read_value;
  logic [6:0]     irq_status;
  logic [6:0]     irq_enable;
  logic [6:0]     irq_events;
  logic [6:0]     irq_clear;
  logic [8:0]     tpl_addr;
  logic           tpl_advance;
  rate_settings_t [1:0] settings;
  rate_settings_t selected;

  sync_bit u_sync_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_level),
    .q    (req_synced)
  );

  // access decode
  assign start = (state == IDLE) && req_synced;
  assign template_target = cap_addr == ADDR_TPL_DATA;

  // A pending swap will put the other bank in use at the next load, which can
  // start at any cycle, so writes to either bank are discarded until it has.
  assign template_discard = cap_we && ((tpl_addr[8] == tpl_bank) || swap_pending);
  assign template_start = start && template_target && !template_discard;
  assign plain_access = start && !template_start;
  assign write = plain_access && cap_we;
  assign rate_target = (cap_addr[7:4] == 4'h1) || (cap_addr[7:4] == 4'h2);

  // handshake and template port 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done_level <= 1'b0;
      template_wait <= 2'd0;
      tpl_en0 <= 1'b0;
    end else begin
      tpl_en0 <= 1'b0;
      case (state)
        IDLE: begin
          if (template_start) begin
            state <= TEMPLATE;
            template_wait <= 2'd0;
            tpl_en0 <= 1'b1;
          end else if (plain_access) begin
            state <= DONE;
            done_level <= 1'b1;
          end
        end
        TEMPLATE: begin
          template_wait <= template_wait + 2'd1;
          if (template_wait == 2'd3) begin
            done_level <= req_synced;
            if (req_synced) begin
              state <= DONE;
            end else begin
              state <= IDLE;
            end
          end
        end
        DONE: begin
          if (!req_synced) begin
            done_level <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data has no reset, because the host port may still take it while a
  // sample reset cuts the access short. A template read is taken from the
  // wrapper's register three edges after the request, and the wrapper holds it
  // until its next read.
  always_ff @(posedge clk) begin
    if (plain_access) begin
      samp_rdata <= read_value;
    end else if (state == TEMPLATE && template_wait == 2'd3 && !cap_we) begin
      samp_rdata <= tpl_rdata0;
    end
  end

  assign tpl_we0 = cap_we;
  assign tpl_addr0 = tpl_addr;
  assign tpl_wdata0 = cap_wdata;

  // template address, advanced by every TPL_DATA access
  assign tpl_advance = ((state == TEMPLATE) && (template_wait == 2'd3)) || (plain_access && template_target && cap_we);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_addr <= '0;
    end else if (write && (cap_addr == ADDR_TPL_ADDR)) begin
      tpl_addr <= cap_wdata[8:0];
    end else if (tpl_advance) begin
      tpl_addr <= tpl_addr + 9'd1;
    end
  end

  // control and shared settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_req <= 1'b0;
      det_enable <= 1'b0;
      irq_enable <= '0;
      acq_shift <= 4'd2;
      energy_min <= 8'd4;
      arm_time <= 16'd16;
      mf_thresh <= 19'h02000;
      agc_low <= 11'h100;
      agc_high <= 11'h300;
      agc_shift <= 4'd4;
      agc_holdoff <= 8'h10;
      agc_init_gain <= 6'h20;
      agc_freeze <= 1'b0;
    end else if (write) begin
      case (cap_addr)
        ADDR_CTRL: begin
          dir_req <= cap_wdata[0];
          det_enable <= cap_wdata[3];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= cap_wdata[6:0];
        end
        ADDR_DET_CFG: begin
          acq_shift <= cap_wdata[3:0];
          energy_min <= cap_wdata[15:8];
          arm_time <= cap_wdata[31:16];
        end
        ADDR_MF_THRESH: begin
          mf_thresh <= cap_wdata[18:0];
        end
        ADDR_AGC_LEVEL: begin
          agc_low <= cap_wdata[10:0];
          agc_high <= cap_wdata[26:16];
        end
        ADDR_AGC_CTRL: begin
          agc_shift <= cap_wdata[3:0];
          agc_holdoff <= cap_wdata[15:8];
          agc_init_gain <= cap_wdata[21:16];
          agc_freeze <= cap_wdata[24];
        end
        default: begin
        end
      endcase
    end
  end

  // rate copies, AV at 0x10 and G.hn at 0x20
  for (genvar copy = 0; copy < 2; copy++) begin : g_rate
    logic copy_write;

    assign copy_write = write && (cap_addr[7:4] == 4'(copy + 1));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        settings[copy] <= (copy == 0) ? AV_RESET : GHN_RESET;
      end else if (copy_write) begin
        case (cap_addr[3:0])
          4'h0: begin
            settings[copy].sym_len <= cap_wdata[11:0];
          end
          4'h1: begin
            settings[copy].tx_pay_prefix <= cap_wdata[11:0];
            settings[copy].overlap <= cap_wdata[24:16];
          end
          4'h2: begin
            settings[copy].win_step <= cap_wdata[15:0];
          end
          4'h3: begin
            settings[copy].hdr_guard <= cap_wdata[11:0];
            settings[copy].hdr_count <= cap_wdata[19:16];
          end
          4'h4: begin
            settings[copy].lead_guard <= cap_wdata[11:0];
            settings[copy].lead_count <= cap_wdata[19:16];
          end
          4'h5: begin
            settings[copy].pay_guard <= cap_wdata[11:0];
            settings[copy].pay_count <= cap_wdata[27:16];
          end
          4'h6: begin
            settings[copy].lag <= cap_wdata[10:0];
            settings[copy].window <= cap_wdata[25:16];
          end
          4'h7: begin
            settings[copy].fir[0] <= cap_wdata[11:0];
            settings[copy].fir[1] <= cap_wdata[27:16];
          end
          4'h8: begin
            settings[copy].fir[2] <= cap_wdata[11:0];
            settings[copy].fir[3] <= cap_wdata[27:16];
          end
          4'h9: begin
            settings[copy].fir[4] <= cap_wdata[11:0];
            settings[copy].fir[5] <= cap_wdata[27:16];
          end
          4'hA: begin
            settings[copy].fir[6] <= cap_wdata[11:0];
            settings[copy].fir[7] <= cap_wdata[27:16];
          end
          4'hB: begin
            settings[copy].tx_hdr_prefix <= cap_wdata[11:0];
            settings[copy].tx_hdr_count <= cap_wdata[19:16];
          end
          4'hC: begin
            settings[copy].tx_lead_prefix <= cap_wdata[11:0];
            settings[copy].tx_lead_count <= cap_wdata[19:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // copy of the rate in effect
  assign selected = rate ? settings[1] : settings[0];
  assign sym_len = selected.sym_len;
  assign tx_pay_prefix = selected.tx_pay_prefix;
  assign tx_overlap = selected.overlap;
  assign tx_hdr_prefix = selected.tx_hdr_prefix;
  assign tx_hdr_count = selected.tx_hdr_count;
  assign tx_lead_prefix = selected.tx_lead_prefix;
  assign tx_lead_count = selected.tx_lead_count;
  assign win_step = selected.win_step;
  assign hdr_guard = selected.hdr_guard;
  assign hdr_count = selected.hdr_count;
  assign lead_guard = selected.lead_guard;
  assign lead_count = selected.lead_count;
  assign pay_guard = selected.pay_guard;
  assign pay_count = selected.pay_count;
  assign lag = selected.lag;
  assign window = selected.window;
  assign fir_coef = selected.fir;

  // command and write pulses, high in the cycle the new value is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_req <= 1'b0;
      abort <= 1'b0;
      pay_write <= 1'b0;
      lag_write <= 1'b0;
    end else begin
      swap_req <= write && (cap_addr == ADDR_CTRL) && cap_wdata[1];
      abort <= write && (cap_addr == ADDR_CTRL) && cap_wdata[2];
      pay_write <= write && (cap_addr == {2'b00, rate, !rate, OFFSET_RX_PAYLOAD});
      lag_write <= write && (cap_addr == {2'b00, rate, !rate, OFFSET_DET_LAG});
    end
  end

  // interrupt status
  assign irq_events = {tx_end, rx_end, tx_underrun, guard_late, plain_access && template_target && cap_we, rx_overflow, frame_det};
  assign irq_clear = (write && (cap_addr == ADDR_IRQ_STATUS)) ? cap_wdata[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (cap_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {28'd0, det_enable, 2'd0, dir_req};
      ADDR_STATUS: read_value = {23'd0, loading, dir_pending, det_ready, tx_frame, rx_frame, swap_pending, tpl_bank, rate, dir};
      ADDR_IRQ_STATUS: read_value = {25'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {25'd0, irq_enable};
      ADDR_FRAME_TIME: read_value = frame_time;
      ADDR_SFO: read_value = {sfo_index, sfo};
      ADDR_MAINS: read_value = {5'd0, eighth, half_len};
      ADDR_DET_CFG: read_value = {arm_time, energy_min, 4'd0, acq_shift};
      ADDR_MF_THRESH: read_value = {13'd0, mf_thresh};
      ADDR_TPL_ADDR: read_value = {23'd0, tpl_addr};
      ADDR_AGC_LEVEL: read_value = {5'd0, agc_high, 5'd0, agc_low};
      ADDR_AGC_CTRL: read_value = {7'd0, agc_freeze, 2'd0, agc_init_gain, agc_holdoff, 4'd0, agc_shift};
      default: begin
        if (rate_target) begin
          read_value = rate_word(settings[cap_addr[5]], cap_addr[3:0]);
        end
      end
    endcase
  end

endmodule
