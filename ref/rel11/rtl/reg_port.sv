// Register port: global registers and the links to the four partitions.
module reg_port
  import deq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // HOST PORT
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  // Global fields end at bit 20 and port fields at bit 8, so the upper bits are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // PARTITION LINKS
  output logic [3:0]             cfg_req,
  output logic                   cfg_we,
  output logic [7:0]             cfg_addr,
  output logic [8:0]             cfg_wdata,    // no port register field lies above bit 8
  input  logic [3:0]             cfg_ack,
  input  logic [3:0][31:0]       cfg_rdata,

  // CONTROLS
  output logic [3:0]             port_en,
  output logic                   manual,
  output logic [TIME_W-1:0]      guard,
  output logic [TIME_W-1:0]      target_manual,
  output logic [TIME_W-1:0]      tolerance,

  // STATUS
  input  logic [TIME_W-1:0]      target,
  input  logic                   target_held,
  input  logic [3:0]             qualified,
  input  logic [3:0]             out_of_reach,
  input  logic [3:0]             ready,
  input  logic [7:0]             hub_hf,
  input  logic [11:0]            hub_bfn,
  input  logic [31:0]            bus_count,
  input  logic [3:0][TIME_W-1:0] chain_avg,
  input  logic                   hub_locked,
  input  logic                   hub_valid,
  input  logic [2:0]             hub_stage,
  input  logic                   sync_lost,
  input  logic                   realigned,
  input  logic [21:0]            hub_error,
  input  logic [18:0]            hub_freq
);

  localparam logic [31:0] ID_VALUE = 32'h4445_5131;

  localparam logic [4:0] ADDR_ID            = 5'h00;
  localparam logic [4:0] ADDR_CTRL          = 5'h01;
  localparam logic [4:0] ADDR_GUARD         = 5'h02;
  localparam logic [4:0] ADDR_TARGET_MANUAL = 5'h03;
  localparam logic [4:0] ADDR_TARGET        = 5'h04;
  localparam logic [4:0] ADDR_CMP_STATUS    = 5'h05;
  localparam logic [4:0] ADDR_TOLERANCE     = 5'h06;
  localparam logic [4:0] ADDR_HUB_TIME      = 5'h07;
  localparam logic [4:0] ADDR_BUS_COUNT     = 5'h08;
  localparam logic [4:0] ADDR_ERROR         = 5'h09;
  localparam logic [4:0] ADDR_HUB_STATUS    = 5'h0A;
  localparam logic [4:0] ADDR_HUB_STICKY    = 5'h0B;
  localparam logic [4:0] ADDR_HUB_ERROR     = 5'h0C;
  localparam logic [4:0] ADDR_HUB_FREQ      = 5'h0D;
  localparam logic [4:0] ADDR_CHAIN_AVG     = 5'h10;   // 0x10 to 0x13

  // PIN REGISTERS
  logic        request;
  logic        write;
  logic [15:0] address;
  logic [TIME_W-1:0] write_data;   // no writable field lies above bit 20

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      request <= reg_req;
      write <= reg_we;
      address <= reg_addr;
      write_data <= reg_wdata[TIME_W-1:0];
    end
  end

  // ADDRESS DECODE
  logic       global_hit;
  logic       port_hit;
  logic [4:0] global_index;
  logic [1:0] port_index;

  assign global_index = address[4:0];
  assign global_hit = address[15:8] == 8'h00 && (address[7:0] <= 8'h0D || address[7:2] == 6'b000100);
  assign port_hit = address[15:10] == 6'b000100 && (address[7:0] <= 8'h0C || address[7:3] == 5'b00010);
  assign port_index = address[9:8];

  // TRANSFER TRACKING
  // Only one transfer is outstanding, so its decode is held until reg_ack and a shift
  // register of its stage gives the fixed latency.
  logic [4:1] stage;
  logic       busy;
  logic       accept;
  logic       held_port_read;
  logic       held_global_read;
  logic [4:0] held_index;
  logic [1:0] held_port;

  assign busy = |stage || reg_ack;
  assign accept = request && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      held_port_read <= 1'b0;
      held_global_read <= 1'b0;
      held_index <= '0;
      held_port <= '0;
    end else begin
      stage <= {stage[3:1], accept};
      if (accept) begin
        held_port_read <= port_hit && !write;
        held_global_read <= global_hit && !write;
        held_index <= global_index;
        held_port <= port_index;
      end
    end
  end

  // PARTITION REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= '0;
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        cfg_req[p] <= accept && port_hit && port_index == 2'(p);
      end
      if (accept && port_hit) begin
        cfg_we <= write;
        cfg_addr <= address[7:0];
        cfg_wdata <= write_data[8:0];
      end
    end
  end

  // PARTITION RESPONSE
  logic [31:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else if (stage[3] && held_port_read && cfg_ack[held_port]) begin
      port_data <= cfg_rdata[held_port];
    end else begin
      port_data <= '0;
    end
  end

  // GLOBAL REGISTERS
  logic       global_write;
  logic [1:0] error;
  logic [1:0] error_set;
  logic [1:0] error_clear;
  logic [1:0] hub_sticky;
  logic [1:0] hub_sticky_clear;

  assign global_write = accept && global_hit && write;
  assign error_set = {request && busy, accept && !global_hit && !port_hit};
  assign error_clear = global_write && global_index == ADDR_ERROR ? write_data[1:0] : 2'b00;
  assign hub_sticky_clear = global_write && global_index == ADDR_HUB_STICKY ? write_data[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 4'hF;
      manual <= 1'b0;
      guard <= '0;
      target_manual <= '0;
      tolerance <= TIME_W'(64);
      error <= '0;
      hub_sticky <= '0;
    end else begin
      if (global_write) begin
        case (global_index)
          ADDR_CTRL: begin
            port_en <= write_data[3:0];
            manual <= write_data[8];
          end
          ADDR_GUARD:         guard <= write_data[TIME_W-1:0];
          ADDR_TARGET_MANUAL: target_manual <= write_data[TIME_W-1:0];
          ADDR_TOLERANCE:     tolerance <= write_data[TIME_W-1:0];
          default: ;
        endcase
      end

      // a new error and its clear in one cycle leave the bit set
      error <= (error & ~error_clear) | error_set;
      hub_sticky <= (hub_sticky & ~hub_sticky_clear) | {realigned, sync_lost};
    end
  end

  // READ MUX
  logic [31:0] global_data;

  always_comb begin
    global_data = '0;
    case (held_index)
      ADDR_ID:            global_data = ID_VALUE;
      ADDR_CTRL:          global_data = {23'd0, manual, 4'd0, port_en};
      ADDR_GUARD:         global_data = 32'(guard);
      ADDR_TARGET_MANUAL: global_data = 32'(target_manual);
      ADDR_TARGET:        global_data = {target_held, 10'd0, target};
      ADDR_CMP_STATUS:    global_data = {20'd0, ready, out_of_reach, qualified};
      ADDR_TOLERANCE:     global_data = 32'(tolerance);
      ADDR_HUB_TIME:      global_data = {8'd0, hub_hf, 4'd0, hub_bfn};
      ADDR_BUS_COUNT:     global_data = bus_count;
      ADDR_ERROR:         global_data = {30'd0, error};
      ADDR_HUB_STATUS:    global_data = {25'd0, hub_stage, 2'd0, hub_valid, hub_locked};
      ADDR_HUB_STICKY:    global_data = {30'd0, hub_sticky};
      ADDR_HUB_ERROR:     global_data = 32'(signed'(hub_error));
      ADDR_HUB_FREQ:      global_data = 32'(signed'(hub_freq));
      ADDR_CHAIN_AVG,
      ADDR_CHAIN_AVG + 5'd1,
      ADDR_CHAIN_AVG + 5'd2,
      ADDR_CHAIN_AVG + 5'd3: global_data = 32'(chain_avg[held_index[1:0]]);
      default: ;
    endcase
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= stage[4];
      if (stage[4] && held_global_read) begin
        reg_rdata <= port_data | global_data;
      end else begin
        reg_rdata <= port_data;
      end
    end
  end

endmodule
