module register_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_REQUEST,
    CFG_ACKNOWLEDGE
  } cfg_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_ACKNOWLEDGE
  } core_state_t;

  cfg_state_t  cfg_state;
  core_state_t core_state;

  logic        request_flag;
  logic        request_seen;
  logic        acknowledge_flag;
  logic        acknowledge_seen;
  logic        core_running;

  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;

  // crossings
  cdc_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request_flag),
    .data_out (request_seen)
  );

  cdc_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge_flag),
    .data_out (acknowledge_seen)
  );

  cdc_sync u_core_reset_sync (
    .clk      (cfg_clk),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  // cfg side
  // A request is raised only once the core side has lowered its acknowledge
  // from the previous transfer, which also covers a cfg reset in mid-transfer.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state <= CFG_IDLE;
      request_flag <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'h0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (reg_req && core_running && !acknowledge_seen) begin
            request_flag <= 1'b1;
            cfg_state <= CFG_REQUEST;
          end
        end
        CFG_REQUEST: begin
          if (!core_running) begin
            request_flag <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= 32'h0;
            cfg_state <= CFG_ACKNOWLEDGE;
          end else if (acknowledge_seen) begin
            request_flag <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= read_hold;
            cfg_state <= CFG_ACKNOWLEDGE;
          end
        end
        CFG_ACKNOWLEDGE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'h0;
            cfg_state <= CFG_IDLE;
          end
        end
        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  // held while request_flag is up, so the core side samples stable data
  always_ff @(posedge cfg_clk) begin
    if (cfg_state == CFG_IDLE && reg_req) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // core side
  // After a core reset the request must be seen low before another is taken,
  // so a transfer that started before the reset is never executed after it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_WAIT_LOW;
      access_valid <= 1'b0;
      acknowledge_flag <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_WAIT_LOW: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_seen) begin
            access_valid <= 1'b1;
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (access_done) begin
            acknowledge_flag <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_seen) begin
            acknowledge_flag <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_WAIT_LOW;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // read data stays put while acknowledge_flag is up, and is not reset
  always_ff @(posedge core_clk) begin
    if (access_done) begin
      read_hold <= access_rdata;
    end
  end

endmodule
