// Control and status registers
module dpe_regs (
  input  logic         clk,
  input  logic         rst,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic [1:0]   reg_status,
  output logic [31:0]  reg_rdata,

  input  logic [127:0] if_state_flat,
  input  logic [383:0] if_slot_flat,
  input  logic [511:0] if_epoch_flat,
  input  logic [63:0]  if_draining,
  input  logic [63:0]  slot_valid,
  input  logic [511:0] slot_generation_flat,
  input  logic         idle,
  input  logic         sweep_busy,
  input  logic         keyload_busy,

  output logic         if_write,
  output logic [5:0]   if_write_index,
  output logic [1:0]   if_write_state,
  output logic [5:0]   if_write_slot,
  output logic         op_request,
  output logic [1:0]   op_kind,
  output logic [5:0]   op_iface,
  output logic [23:0]  op_data,
  input  logic         op_taken,

  output logic         bist_start,
  output logic [9:0]   bist_select,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [9:0]   bist_fail,
  output logic         bist_clear,
  output logic         sweep_start,
  output logic         bist_ending
);

  localparam logic [31:0] ID_VALUE = 32'h44504531;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_NONE = 2'd2;

  localparam logic [1:0] OP_CLEAR = 2'd0;
  localparam logic [1:0] OP_QUOTA = 2'd1;
  localparam logic [1:0] OP_TAGS = 2'd2;

  // Field views by interface and slot
  logic [1:0] state_of [64];
  logic [5:0] slot_of [64];
  logic [7:0] epoch_of [64];
  logic [7:0] generation_of [64];
  logic       any_run;

  for (genvar i = 0; i < 64; i++) begin : g_unflat
    assign state_of[i] = if_state_flat[2*i +: 2];
    assign slot_of[i] = if_slot_flat[6*i +: 6];
    assign epoch_of[i] = if_epoch_flat[8*i +: 8];
    assign generation_of[i] = slot_generation_flat[8*i +: 8];
  end

  always_comb begin
    any_run = 1'b0;
    for (int i = 0; i < 64; i++) begin
      any_run = any_run || (state_of[i] == 2'd2);
    end
  end

  // Decode the access
  logic [5:0] index;
  logic       is_state;
  logic       is_quota;
  logic       is_tags;
  logic [1:0] current_state;
  logic [1:0] requested_state;
  logic       transition_ok;
  logic       bist_allowed;

  assign index = reg_addr[5:0];
  assign is_state = (reg_addr[7:6] == 2'b01);
  assign is_quota = (reg_addr[7:6] == 2'b10);
  assign is_tags = (reg_addr[7:6] == 2'b11);
  assign current_state = state_of[index];
  assign requested_state = reg_wdata[1:0];
  assign bist_allowed = idle && !any_run && !keyload_busy && !sweep_busy && !bist_busy;

  always_comb begin
    case ({current_state, requested_state})
      4'b00_01: transition_ok = 1'b1;
      4'b01_10: transition_ok = !if_draining[index];
      4'b01_00: transition_ok = 1'b1;
      4'b10_00: transition_ok = 1'b1;
      4'b10_11: transition_ok = 1'b1;
      4'b01_11: transition_ok = 1'b1;
      4'b11_00: transition_ok = 1'b1;
      default: transition_ok = (current_state == requested_state);
    endcase
  end

  // Read data
  logic [31:0] read_value;
  logic [1:0]  read_status;
  logic [5:0]  slot_select;
  logic        bist_done_seen;

  always_comb begin
    read_value = '0;
    read_status = STATUS_DONE;
    if (is_state) begin
      read_value = {epoch_of[index], 7'b0, if_draining[index], 2'b00, slot_of[index], 6'b0, current_state};
    end else if (is_quota || is_tags) begin
      read_value = '0;
    end else begin
      case (reg_addr)
        8'h00: read_value = ID_VALUE;
        8'h01: read_value = {27'b0, any_run, idle, keyload_busy, bist_busy, sweep_busy};
        8'h02: read_value = {14'b0, bist_busy, bist_done_seen, 6'b0, bist_fail};
        8'h10: read_value = slot_valid[31:0];
        8'h11: read_value = slot_valid[63:32];
        8'h12: read_value = {26'b0, slot_select};
        8'h13: read_value = {24'b0, generation_of[slot_select]};
        default: read_status = STATUS_NONE;
      endcase
    end
  end

  // Access sequencer
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_OPERATION,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t access_state;
  logic          write_leaves_run;

  assign write_leaves_run = (current_state == 2'd2) && (requested_state != 2'd2) && transition_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      reg_done <= 1'b0;
      reg_status <= STATUS_DONE;
      reg_rdata <= '0;
      if_write <= 1'b0;
      op_request <= 1'b0;
      bist_start <= 1'b0;
      bist_clear <= 1'b0;
      bist_select <= '0;
      slot_select <= '0;
    end else begin
      reg_done <= 1'b0;
      if_write <= 1'b0;
      bist_start <= 1'b0;
      bist_clear <= 1'b0;

      case (access_state)
        ACCESS_IDLE: begin
          if (reg_valid && !reg_write) begin
            reg_rdata <= read_value;
            reg_status <= read_status;
            reg_done <= 1'b1;
          end else if (reg_valid) begin
            reg_rdata <= '0;
            reg_status <= STATUS_DONE;
            reg_done <= 1'b1;
            if (is_state) begin
              if (!transition_ok) begin
                reg_status <= STATUS_ERROR;
              end else if (requested_state != current_state) begin
                if_write <= 1'b1;
                if (write_leaves_run) begin
                  reg_done <= 1'b0;
                  op_request <= 1'b1;
                  op_kind <= OP_CLEAR;
                  op_iface <= index;
                  op_data <= '0;
                  access_state <= ACCESS_OPERATION;
                end
              end
            end else if (is_quota || is_tags) begin
              if (current_state == 2'd2) begin
                reg_status <= STATUS_ERROR;
              end else begin
                reg_done <= 1'b0;
                op_request <= 1'b1;
                op_kind <= is_quota ? OP_QUOTA : OP_TAGS;
                op_iface <= index;
                op_data <= is_quota ? reg_wdata[23:0] : {16'h0, reg_wdata[7:0]};
                access_state <= ACCESS_OPERATION;
              end
            end else begin
              case (reg_addr)
                8'h02: begin
                  if (reg_wdata[31]) begin
                    if (bist_allowed) begin
                      bist_start <= 1'b1;
                      bist_clear <= 1'b1;
                      bist_select <= reg_wdata[9:0];
                    end else begin
                      reg_status <= STATUS_ERROR;
                    end
                  end
                end
                8'h12: slot_select <= reg_wdata[5:0];
                8'h00, 8'h01, 8'h10, 8'h11, 8'h13: reg_status <= STATUS_ERROR;
                default: reg_status <= STATUS_NONE;
              endcase
            end
          end
        end

        ACCESS_OPERATION: begin
          if (op_taken) begin
            op_request <= 1'b0;
            access_state <= ACCESS_RESPOND;
          end
        end

        default: begin
          reg_done <= 1'b1;
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  assign if_write_index = index;
  assign if_write_state = requested_state;
  assign if_write_slot = reg_wdata[13:8];

  // BIST done flag and the sweep that follows it
  logic bist_busy_delayed;

  // Cover the two cycles between the end of BIST and the start of the sweep
  assign bist_ending = bist_busy_delayed || sweep_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_busy_delayed <= 1'b0;
      bist_done_seen <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      bist_busy_delayed <= bist_busy;
      sweep_start <= bist_busy_delayed && !bist_busy;
      if (bist_start) begin
        bist_done_seen <= 1'b0;
      end else if (bist_done) begin
        bist_done_seen <= 1'b1;
      end
    end
  end

endmodule
