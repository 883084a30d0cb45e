// Register ring bridge

module dpe_ring_bridge (
  input  logic        clk,
  input  logic        rst,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  input  logic        ring_reset_in,
  output logic        ack_toggle,
  output logic [1:0]  ack_status,
  output logic [31:0] ack_rdata,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [1:0]  reg_status,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    REPLY
  } state_t;

  localparam logic [1:0] STATUS_ERROR = 2'd1;

  logic   ring_reset;
  logic   ring_reset_wait;
  logic   link_reset;
  logic   request_seen;
  logic   request_value;
  logic   access_dropped;
  state_t state;

  // Synchronize the ring side reset
  dpe_sync u_ring_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_reset_in),
    .q   (ring_reset)
  );

  // After a core reset, hold the handshake cleared until the ring side reports that it has
  // seen the reset. Until then its request toggle may still carry the value from before.
  always_ff @(posedge clk) begin
    if (rst)
      ring_reset_wait <= 1'b1;
    else if (ring_reset)
      ring_reset_wait <= 1'b0;
  end

  assign link_reset = rst | ring_reset | ring_reset_wait;

  // Synchronize the request
  dpe_sync u_request_sync (
    .clk (clk),
    .rst (link_reset),
    .d   (request_toggle),
    .q   (request_seen)
  );

  // Access sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      reg_valid <= 1'b0;
      access_dropped <= 1'b0;
    end else begin
      reg_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (request_seen != ack_toggle && !link_reset) begin
            reg_valid <= 1'b1;
            access_dropped <= 1'b0;
            state <= ACCESS;
          end
        end

        // Wait for the register port even when the ring side resets, so a late reg_done
        // cannot be taken for the next access
        ACCESS: begin
          if (link_reset)
            access_dropped <= 1'b1;
          if (reg_done) begin
            if (access_dropped || link_reset)
              state <= IDLE;
            else
              state <= REPLY;
          end
        end

        REPLY: begin
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Sample the held request
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen != ack_toggle && !link_reset) begin
      reg_write <= request_write;
      reg_addr <= request_addr;
      reg_wdata <= request_wdata;
      request_value <= request_seen;
    end
  end

  // Hold the result, then acknowledge. A core reset leaves an error status here, so a ring
  // side that samples during the reset reports an error.
  always_ff @(posedge clk) begin
    if (link_reset) begin
      ack_status <= STATUS_ERROR;
      ack_rdata <= '0;
    end else if (state == ACCESS && reg_done && !access_dropped) begin
      ack_status <= reg_status;
      ack_rdata <= reg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset)
      ack_toggle <= 1'b0;
    else if (state == REPLY)
      ack_toggle <= request_value;
  end

endmodule
