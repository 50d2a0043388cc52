// AHB-Lite registers and crossings
module rta_ahb_regs
  import rta_pkg::*;
(
  // AHB-Lite slave
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,

  // core clock and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  early_rst_n,
  input  logic                  fabric_rst_n,
  output logic                  power_up,

  // applied configuration
  output logic                  config_update,
  output logic                  track_enable,
  output logic                  window_enable,
  output logic [7:0]            target_early,
  output logic [7:0]            threshold,
  output logic [9:0]            cp_length,
  output logic [7:0]            half_spacing,
  output logic [5:0]            max_spacing,
  output logic [3:0]            kp_delay,
  output logic [3:0]            ki_delay,
  output logic [3:0]            kp_doppler,
  output logic [3:0]            ki_doppler,
  output logic [NUM_TRP-1:0]    trp_enable,
  output logic [NUM_TRP*2-1:0]  trp_comb,
  output logic [NUM_TRP*2-1:0]  trp_period,
  output logic [NUM_TRP*8-1:0]  trp_slot_offset,
  output logic [NUM_TRP*14-1:0] trp_symbol_mask,
  output logic [NUM_TRP*10-1:0] trp_band_first,
  output logic [NUM_TRP*10-1:0] trp_band_last,
  output logic [NUM_TRP*10-1:0] trp_nid,
  output logic [NUM_TRP*16-1:0] trp_preset_delay,
  output logic [NUM_TRP-1:0]    trp_preset,
  output logic [NUM_TRP-1:0]    trp_restart,

  // core status
  input  logic [15:0]           symbols_accepted,
  input  logic [15:0]           offsets_issued,
  input  logic [15:0]           discards,
  input  logic                  spread,
  input  logic                  misaligned,
  input  logic                  window_pending,
  input  logic [NUM_TRP*16-1:0] trp_delay,
  input  logic [NUM_TRP*16-1:0] trp_doppler,
  input  logic [NUM_TRP*16-1:0] trp_phase,
  input  logic [NUM_TRP*3-1:0]  trp_main_bin,
  input  logic [NUM_TRP-1:0]    trp_main_valid
);

  typedef struct packed {
    logic        track_enable;
    logic        window_enable;
    logic [7:0]  target_early;
    logic [7:0]  threshold;
    logic [9:0]  cp_length;
    logic [7:0]  half_spacing;
    logic [5:0]  max_spacing;
    logic [3:0]  kp_delay;
    logic [3:0]  ki_delay;
    logic [3:0]  kp_doppler;
    logic [3:0]  ki_doppler;
  } global_config_t;

  typedef struct packed {
    logic        enable;
    logic [1:0]  comb;
    logic [1:0]  period;
    logic [7:0]  slot_offset;
    logic [13:0] symbol_mask;
    logic [9:0]  band_first;
    logic [9:0]  band_last;
    logic [9:0]  nid;
  } pilot_config_t;

  typedef struct packed {
    pilot_config_t pilot;
    logic [15:0]   delay;
  } trp_config_t;

  typedef struct packed {
    logic [15:0] symbols;
    logic [15:0] offsets;
    logic [15:0] discards;
    logic        spread;
    logic        misaligned;
    logic        window_outstanding;
  } global_status_t;

  typedef struct packed {
    logic [15:0] delay;
    logic [15:0] doppler;
    logic [15:0] phase;
    logic [2:0]  main_bin;
    logic        main_valid;
  } trp_status_t;

  localparam global_config_t GLOBAL_DEFAULT = '{
    track_enable:  1'b0,
    window_enable: 1'b0,
    target_early:  8'd8,
    threshold:     8'd2,
    cp_length:     10'd288,
    half_spacing:  8'd8,
    max_spacing:   6'd14,
    kp_delay:      4'd2,
    ki_delay:      4'd6,
    kp_doppler:    4'd2,
    ki_doppler:    4'd6
  };

  localparam trp_config_t TRP_DEFAULT = '{
    pilot: '{
      enable:      1'b0,
      comb:        2'd0,
      period:      2'd0,
      slot_offset: 8'd0,
      symbol_mask: 14'h0110,
      band_first:  10'd0,
      band_last:   10'd818,
      nid:         10'd0
    },
    delay: 16'd0
  };

  // word addresses
  localparam logic [5:0] REG_ID       = 6'h00;
  localparam logic [5:0] REG_CONTROL  = 6'h01;
  localparam logic [5:0] REG_APPLY    = 6'h02;
  localparam logic [5:0] REG_STATUS   = 6'h03;
  localparam logic [5:0] REG_WINDOW   = 6'h04;
  localparam logic [5:0] REG_BINS     = 6'h05;
  localparam logic [5:0] REG_GAINS    = 6'h06;
  localparam logic [5:0] REG_SNAPSHOT = 6'h07;
  localparam logic [5:0] REG_SYMBOLS  = 6'h08;
  localparam logic [5:0] REG_DISCARDS = 6'h09;

  localparam logic [2:0] TRP_CONTROL = 3'd0;
  localparam logic [2:0] TRP_PATTERN = 3'd1;
  localparam logic [2:0] TRP_BAND    = 3'd2;
  localparam logic [2:0] TRP_PRESET  = 3'd3;
  localparam logic [2:0] TRP_DELAY   = 3'd4;
  localparam logic [2:0] TRP_DOPPLER = 3'd5;
  localparam logic [2:0] TRP_PHASE   = 3'd6;
  localparam logic [2:0] TRP_PATH    = 3'd7;

  localparam logic [31:0] ID_VALUE = 32'h5254_4101;

  // bus side
  logic                          data_phase;
  logic                          data_write;
  logic [9:0]                    data_address;
  logic                          global_space;
  logic                          trp_space;
  logic [5:0]                    global_register;
  logic [2:0]                    trp_index;
  logic [2:0]                    trp_register;
  logic                          config_access;
  logic                          apply_access;
  logic                          write_done;
  logic                          apply_start;
  logic                          snapshot_start;

  global_config_t                shadow_global;
  trp_config_t [NUM_TRP-1:0]     shadow_trp;
  logic [NUM_TRP-1:0]            shadow_preset;
  global_config_t                transfer_global;
  trp_config_t [NUM_TRP-1:0]     transfer_trp;
  logic [NUM_TRP-1:0]            transfer_preset;
  global_status_t                status_global;
  trp_status_t [NUM_TRP-1:0]     status_trp;

  logic                          apply_request;
  logic                          apply_ack_bus;
  logic                          snapshot_pending;
  logic                          snapshot_request;
  logic                          snapshot_ack_bus;
  logic                          snapshot_done;

  // core side
  logic                          apply_request_core;
  logic                          apply_ack;
  logic                          apply_load;
  logic                          snapshot_request_core;
  logic                          snapshot_ack;
  logic                          snapshot_capture;
  logic                          misaligned_seen;
  logic [NUM_TRP-1:0]            pilot_changed;

  global_config_t                copy_global;
  trp_config_t [NUM_TRP-1:0]     copy_trp;
  global_status_t                hold_global;
  trp_status_t [NUM_TRP-1:0]     hold_trp;

  // capture the address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase   <= 1'b0;
      data_write   <= 1'b0;
      data_address <= '0;
    end else if (hready) begin
      data_phase   <= hsel & htrans[1];
      data_write   <= hwrite;
      data_address <= haddr[11:2];
    end
  end

  // decode the address
  assign global_space    = data_address[9:6] == 4'h0;
  assign trp_space       = data_address[9:6] == 4'h1;
  assign global_register = data_address[5:0];
  assign trp_index       = data_address[5:3];
  assign trp_register    = data_address[2:0];

  always_comb begin
    config_access = 1'b0;
    if (global_space) begin
      config_access = global_register == REG_CONTROL
                   || global_register == REG_WINDOW
                   || global_register == REG_BINS
                   || global_register == REG_GAINS;
    end else if (trp_space) begin
      config_access = {1'b0, trp_index} < 4'(NUM_TRP) && !trp_register[2];
    end
  end

  assign apply_access = global_space && global_register == REG_APPLY;

  // Configuration writes wait while an apply is in flight, and an apply
  // also waits out the tail of the previous acknowledge.
  assign hreadyout = !(data_phase && data_write
                       && ((config_access && apply_request)
                        || (apply_access && (apply_request || apply_ack_bus))));
  assign hresp     = 1'b0;

  assign write_done     = data_phase && data_write && hreadyout;
  assign apply_start    = write_done && apply_access && hwdata[0];
  assign snapshot_start = write_done && global_space && global_register == REG_SNAPSHOT
                          && hwdata[0];

  // write the shadow copy
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      shadow_global <= GLOBAL_DEFAULT;
      shadow_trp    <= {NUM_TRP{TRP_DEFAULT}};
      shadow_preset <= '0;
    end else begin
      if (apply_request && apply_ack_bus) begin
        shadow_preset <= '0;
      end
      if (write_done && global_space) begin
        case (global_register)
          REG_CONTROL: begin
            shadow_global.track_enable  <= hwdata[0];
            shadow_global.window_enable <= hwdata[1];
          end
          REG_WINDOW: begin
            shadow_global.target_early <= hwdata[7:0];
            shadow_global.threshold    <= hwdata[15:8];
            shadow_global.cp_length    <= hwdata[25:16];
          end
          REG_BINS: begin
            shadow_global.half_spacing <= hwdata[7:0];
            shadow_global.max_spacing  <= hwdata[13:8];
          end
          REG_GAINS: begin
            shadow_global.kp_delay   <= hwdata[3:0];
            shadow_global.ki_delay   <= hwdata[7:4];
            shadow_global.kp_doppler <= hwdata[11:8];
            shadow_global.ki_doppler <= hwdata[15:12];
          end
          default: begin
          end
        endcase
      end
      for (int t = 0; t < NUM_TRP; t++) begin
        if (write_done && trp_space && trp_index == 3'(t)) begin
          case (trp_register)
            TRP_CONTROL: begin
              shadow_trp[t].pilot.enable <= hwdata[0];
              shadow_trp[t].pilot.comb   <= hwdata[2:1];
              shadow_preset[t]           <= hwdata[3];
            end
            TRP_PATTERN: begin
              shadow_trp[t].pilot.period      <= hwdata[1:0];
              shadow_trp[t].pilot.slot_offset <= hwdata[9:2];
              shadow_trp[t].pilot.symbol_mask <= hwdata[23:10];
            end
            TRP_BAND: begin
              shadow_trp[t].pilot.band_first <= hwdata[9:0];
              shadow_trp[t].pilot.band_last  <= hwdata[19:10];
              shadow_trp[t].pilot.nid        <= hwdata[29:20];
            end
            TRP_PRESET: begin
              shadow_trp[t].delay <= hwdata[15:0];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // The transfer copy has no fabric reset: the core finishes its load
  // within four clk cycles of the request, well before the first transfer
  // after a fabric reset could rewrite it.
  always_ff @(posedge hclk) begin
    if (apply_start) begin
      transfer_global <= shadow_global;
      transfer_trp    <= shadow_trp;
      transfer_preset <= shadow_preset;
    end
  end

  // raise and drop the apply request
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      apply_request <= 1'b0;
    end else if (apply_start) begin
      apply_request <= 1'b1;
    end else if (apply_ack_bus) begin
      apply_request <= 1'b0;
    end
  end

  rta_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_apply_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (apply_ack),
    .data_out (apply_ack_bus)
  );

  // request a snapshot
  assign snapshot_done = snapshot_request && snapshot_ack_bus;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_pending <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (snapshot_done) begin
        snapshot_pending <= 1'b0;
        snapshot_request <= 1'b0;
      end else if (snapshot_pending && !snapshot_ack_bus) begin
        snapshot_request <= 1'b1;
      end
      if (snapshot_start && !snapshot_pending) begin
        snapshot_pending <= 1'b1;
      end
    end
  end

  rta_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_snapshot_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_bus)
  );

  // load the status registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_global <= '0;
      status_trp    <= '0;
    end else if (snapshot_done) begin
      status_global <= hold_global;
      status_trp    <= hold_trp;
    end
  end

  // select the read data
  always_comb begin
    hrdata = '0;
    if (global_space) begin
      case (global_register)
        REG_ID: begin
          hrdata = ID_VALUE;
        end
        REG_CONTROL: begin
          hrdata[0] = shadow_global.track_enable;
          hrdata[1] = shadow_global.window_enable;
        end
        REG_STATUS: begin
          hrdata[0] = apply_request;
          hrdata[1] = snapshot_pending;
          hrdata[2] = status_global.spread;
          hrdata[3] = status_global.misaligned;
          hrdata[4] = status_global.window_outstanding;
        end
        REG_WINDOW: begin
          hrdata[7:0]   = shadow_global.target_early;
          hrdata[15:8]  = shadow_global.threshold;
          hrdata[25:16] = shadow_global.cp_length;
        end
        REG_BINS: begin
          hrdata[7:0]  = shadow_global.half_spacing;
          hrdata[13:8] = shadow_global.max_spacing;
        end
        REG_GAINS: begin
          hrdata[3:0]   = shadow_global.kp_delay;
          hrdata[7:4]   = shadow_global.ki_delay;
          hrdata[11:8]  = shadow_global.kp_doppler;
          hrdata[15:12] = shadow_global.ki_doppler;
        end
        REG_SYMBOLS: begin
          hrdata[15:0]  = status_global.symbols;
          hrdata[31:16] = status_global.offsets;
        end
        REG_DISCARDS: begin
          hrdata[15:0] = status_global.discards;
        end
        default: begin
        end
      endcase
    end
    for (int t = 0; t < NUM_TRP; t++) begin
      if (trp_space && trp_index == 3'(t)) begin
        case (trp_register)
          TRP_CONTROL: begin
            hrdata[0]   = shadow_trp[t].pilot.enable;
            hrdata[2:1] = shadow_trp[t].pilot.comb;
            hrdata[3]   = shadow_preset[t];
          end
          TRP_PATTERN: begin
            hrdata[1:0]   = shadow_trp[t].pilot.period;
            hrdata[9:2]   = shadow_trp[t].pilot.slot_offset;
            hrdata[23:10] = shadow_trp[t].pilot.symbol_mask;
          end
          TRP_BAND: begin
            hrdata[9:0]   = shadow_trp[t].pilot.band_first;
            hrdata[19:10] = shadow_trp[t].pilot.band_last;
            hrdata[29:20] = shadow_trp[t].pilot.nid;
          end
          TRP_PRESET: begin
            hrdata[15:0] = shadow_trp[t].delay;
          end
          TRP_DELAY: begin
            hrdata[15:0] = status_trp[t].delay;
          end
          TRP_DOPPLER: begin
            hrdata[15:0] = status_trp[t].doppler;
          end
          TRP_PHASE: begin
            hrdata[15:0] = status_trp[t].phase;
          end
          TRP_PATH: begin
            hrdata[2:0] = status_trp[t].main_bin;
            hrdata[8]   = status_trp[t].main_valid;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // detect power-up
  always_ff @(posedge clk) begin
    power_up <= !rst_n && !fabric_rst_n;
  end

  // synchronize the apply request
  rta_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_apply_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (apply_request),
    .data_out (apply_request_core)
  );

  // Load an apply held over a core reset two cycles before the top and the
  // partitions leave reset, so that the copy and a preset's bin centre reach
  // the partitions' input registers by the edge that takes the first beat.
  assign apply_load = apply_request_core && !apply_ack && early_rst_n;

  // The acknowledge falls with the request even in reset but rises only out
  // of reset, so a core reset never repeats a load that was acknowledged.
  always_ff @(posedge clk) begin
    apply_ack <= apply_request_core && (apply_ack || early_rst_n);
  end

  // load the core copy
  always_ff @(posedge clk) begin
    if (power_up) begin
      copy_global <= GLOBAL_DEFAULT;
      copy_trp    <= {NUM_TRP{TRP_DEFAULT}};
    end else if (apply_load) begin
      copy_global <= transfer_global;
      copy_trp    <= transfer_trp;
    end
  end

  // compare the pilot settings
  for (genvar t = 0; t < NUM_TRP; t++) begin : g_changed
    assign pilot_changed[t] = transfer_trp[t].pilot != copy_trp[t].pilot;
  end

  // pulse restart and preset
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      trp_restart <= '0;
      trp_preset  <= '0;
    end else begin
      trp_restart <= {NUM_TRP{apply_load}} & (pilot_changed | transfer_preset);
      trp_preset  <= {NUM_TRP{apply_load}} & transfer_preset;
    end
  end

  // mark a new copy for the channels
  always_ff @(posedge clk) begin
    config_update <= apply_load || power_up;
  end

  // drive the configuration
  assign track_enable  = copy_global.track_enable;
  assign window_enable = copy_global.window_enable;
  assign target_early  = copy_global.target_early;
  assign threshold     = copy_global.threshold;
  assign cp_length     = copy_global.cp_length;
  assign half_spacing  = copy_global.half_spacing;
  assign max_spacing   = copy_global.max_spacing;
  assign kp_delay      = copy_global.kp_delay;
  assign ki_delay      = copy_global.ki_delay;
  assign kp_doppler    = copy_global.kp_doppler;
  assign ki_doppler    = copy_global.ki_doppler;

  for (genvar t = 0; t < NUM_TRP; t++) begin : g_config
    assign trp_enable[t]                = copy_trp[t].pilot.enable;
    assign trp_comb[2*t +: 2]           = copy_trp[t].pilot.comb;
    assign trp_period[2*t +: 2]         = copy_trp[t].pilot.period;
    assign trp_slot_offset[8*t +: 8]    = copy_trp[t].pilot.slot_offset;
    assign trp_symbol_mask[14*t +: 14]  = copy_trp[t].pilot.symbol_mask;
    assign trp_band_first[10*t +: 10]   = copy_trp[t].pilot.band_first;
    assign trp_band_last[10*t +: 10]    = copy_trp[t].pilot.band_last;
    assign trp_nid[10*t +: 10]          = copy_trp[t].pilot.nid;
    assign trp_preset_delay[16*t +: 16] = copy_trp[t].delay;
  end

  // synchronize the snapshot request
  rta_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_snapshot_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_core)
  );

  assign snapshot_capture = snapshot_request_core && !snapshot_ack && rst_n;

  always_ff @(posedge clk) begin
    snapshot_ack <= snapshot_request_core && (snapshot_ack || rst_n);
  end

  // remember misaligned symbols
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misaligned_seen <= 1'b0;
    end else if (snapshot_capture) begin
      misaligned_seen <= 1'b0;
    end else if (misaligned) begin
      misaligned_seen <= 1'b1;
    end
  end

  // capture the status
  always_ff @(posedge clk) begin
    if (snapshot_capture) begin
      hold_global.symbols            <= symbols_accepted;
      hold_global.offsets            <= offsets_issued;
      hold_global.discards           <= discards;
      hold_global.spread             <= spread;
      hold_global.misaligned         <= misaligned_seen || misaligned;
      hold_global.window_outstanding <= window_pending;
      for (int t = 0; t < NUM_TRP; t++) begin
        hold_trp[t].delay      <= trp_delay[16*t +: 16];
        hold_trp[t].doppler    <= trp_doppler[16*t +: 16];
        hold_trp[t].phase      <= trp_phase[16*t +: 16];
        hold_trp[t].main_bin   <= trp_main_bin[3*t +: 3];
        hold_trp[t].main_valid <= trp_main_valid[t];
      end
    end
  end

endmodule
