// Register ring slave

module dpe_ring_slave (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,

  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,
  input  logic [1:0]  ack_status,
  input  logic [31:0] ack_rdata,

  input  logic        core_reset_raw,
  output logic        ring_reset_out
);

  typedef enum logic [1:0] {
    RECEIVE,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  localparam logic [7:0] STATUS_ERROR = 8'h01;

  logic        ring_rst;
  logic        core_reset;
  logic        link_reset;
  logic        ack_seen;
  state_t      state;
  logic [2:0]  byte_count;
  logic        frame_write_length;
  logic        command_error;
  logic        frame_error;
  logic        byte_in;
  logic        frame_end;
  logic [39:0] response;
  logic [2:0]  response_count;
  logic        byte_out;

  // Synchronize both resets
  dpe_reset_sync u_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  dpe_sync u_core_reset_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_reset_raw),
    .q   (core_reset)
  );

  // Report this side's reset, and the core reset once it has arrived here, to the core side.
  // The handshake below is cleared one edge after this flop rises, so the core side always
  // sees the reset before it can see the request toggle move.
  always_ff @(posedge ring_clk) begin
    ring_reset_out <= ring_rst | core_reset;
  end

  assign link_reset = ring_reset_out;

  // Synchronize the acknowledge
  dpe_sync u_ack_sync (
    .clk (ring_clk),
    .rst (link_reset),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // Ring handshakes
  assign ring_in_ready = (state == RECEIVE) && !ring_rst && !core_reset && !link_reset;
  assign ring_out_valid = (state == RESPOND) && !ring_rst;
  assign ring_out_data = response[7:0];
  assign byte_in = ring_in_valid && ring_in_ready;
  assign byte_out = ring_out_valid && ring_out_ready;
  assign frame_end = frame_write_length ? (byte_count == 3'd5) : (byte_count == 3'd1);

  // Frame and response sequencing
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= RECEIVE;
      byte_count <= '0;
      frame_write_length <= 1'b0;
      command_error <= 1'b0;
      frame_error <= 1'b0;
      response_count <= '0;
    end else begin
      case (state)
        RECEIVE: begin
          // Mark a frame that a core reset cut into, so it ends with an error
          if ((core_reset || link_reset) && byte_count != 3'd0)
            frame_error <= 1'b1;

          if (byte_in) begin
            if (byte_count == 3'd0) begin
              frame_write_length <= ring_in_data[0];
              command_error <= ring_in_data[7:1] != 7'd0;
            end

            if (frame_end) begin
              byte_count <= '0;
              response_count <= frame_write_length ? 3'd0 : 3'd4;
              if (command_error || frame_error)
                state <= RESPOND;
              else
                state <= ISSUE;
            end else begin
              byte_count <= byte_count + 3'd1;
            end
          end
        end

        // A core reset arriving here is caught in WAIT
        ISSUE: begin
          state <= WAIT;
        end

        WAIT: begin
          if (core_reset || link_reset)
            state <= RESPOND;
          else if (ack_seen == request_toggle)
            state <= RESPOND;
        end

        RESPOND: begin
          if (byte_out) begin
            if (response_count == 3'd0) begin
              state <= RECEIVE;
              frame_error <= 1'b0;
            end else begin
              response_count <= response_count - 3'd1;
            end
          end
        end

        default: state <= RECEIVE;
      endcase
    end
  end

  // Flip the request only while neither reset is on its way to the core side
  always_ff @(posedge ring_clk) begin
    if (link_reset)
      request_toggle <= 1'b0;
    else if (state == ISSUE && !ring_rst && !core_reset)
      request_toggle <= !request_toggle;
  end

  // Collect the request
  always_ff @(posedge ring_clk) begin
    if (link_reset) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (byte_in) begin
      if (byte_count == 3'd0)
        request_write <= ring_in_data[0];
      if (byte_count == 3'd1)
        request_addr <= ring_in_data;
      if (byte_count >= 3'd2)
        request_wdata <= {ring_in_data, request_wdata[31:8]};
    end
  end

  // Build and shift out the response
  always_ff @(posedge ring_clk) begin
    if (state == RECEIVE && byte_in && frame_end) begin
      response <= {32'd0, STATUS_ERROR};
    end else if (state == WAIT && (core_reset || link_reset)) begin
      response <= {32'd0, STATUS_ERROR};
    end else if (state == WAIT && ack_seen == request_toggle) begin
      if (ack_status == 2'd0)
        response <= {ack_rdata, 8'h00};
      else
        response <= {32'd0, 6'd0, ack_status};
    end else if (byte_out) begin
      response <= {8'd0, response[39:8]};
    end
  end

endmodule
