// Flop FIFO
module dpe_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1),
  parameter bit ONE_HOT_READ = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  input  logic                  pop_second,
  output logic [WIDTH-1:0]      head,
  output logic [WIDTH-1:0]      second,
  output logic                  empty,
  output logic                  full,
  output logic [COUNT_BITS-1:0] count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]        slot_words [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        slot_clock;

  // Write each slot on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    dpe_icg u_icg (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge slot_clock[i]) begin
      word <= push_data;
    end

    assign slot_words[i] = word;
  end

  // Pop one entry, or two with pop_second
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] after_second;
  logic [1:0]              pops;
  logic [COUNT_BITS-1:0]   count_up;
  logic [COUNT_BITS-1:0]   count_down;
  logic [COUNT_BITS-1:0]   count_down_two;

  assign second_pointer = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign after_second = (second_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : second_pointer + 1'b1;
  assign pops = pop ? (pop_second ? 2'd2 : 2'd1) : 2'd0;

  // Read through registered one-hot selects for a wide FIFO on a critical path, else through the pointers
  if (ONE_HOT_READ) begin : g_one_hot
    logic [DEPTH-1:0] head_select;
    logic [DEPTH-1:0] second_select;

    always_ff @(posedge clk) begin
      if (rst) begin
        head_select <= DEPTH'(1);
      end else if (pops == 2'd2) begin
        head_select <= {head_select[DEPTH-3:0], head_select[DEPTH-1 -: 2]};
      end else if (pops == 2'd1) begin
        head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
      end
    end

    assign second_select = {head_select[DEPTH-2:0], head_select[DEPTH-1]};

    always_comb begin
      head = '0;
      second = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head = head | (slot_words[i] & {WIDTH{head_select[i]}});
        second = second | (slot_words[i] & {WIDTH{second_select[i]}});
      end
    end
  end else begin : g_pointer
    assign head = slot_words[read_pointer];
    assign second = slot_words[second_pointer];
  end

  assign empty = (count == '0);
  assign full = (count == COUNT_BITS'(DEPTH));
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign count_down_two = count - COUNT_BITS'(2);

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pops == 2'd2) begin
        read_pointer <= after_second;
      end else if (pops == 2'd1) begin
        read_pointer <= second_pointer;
      end
      // Select among precomputed counts, because the push and pop strobes come late
      case ({push, pops})
        3'b100: count <= count_up;
        3'b001: count <= count_down;
        3'b010: count <= count_down_two;
        3'b110: count <= count_down;
        default: count <= count;
      endcase
    end
  end

endmodule
