// Memory BIST, March C-

module dpe_bist (
  input  logic                clk,
  input  logic                rst,

  input  logic                start,
  input  logic [9:0]          select,
  output logic                busy,
  output logic                done,
  output logic [9:0]          fail,

  output logic [9:0]          bist_enable,

  output logic [4:0]          bist_64x256_ce,
  output logic [4:0]          bist_64x256_we,
  output logic [5:0]          bist_64x256_addr,
  output logic [255:0]        bist_64x256_wdata,
  input  logic [4:0][255:0]   rdata_64x256,

  output logic [1:0]          bist_256x128_ce,
  output logic [1:0]          bist_256x128_we,
  output logic [7:0]          bist_256x128_addr,
  output logic [127:0]        bist_256x128_wdata,
  input  logic [1:0][127:0]   rdata_256x128,

  output logic                bist_256x64_ce,
  output logic                bist_256x64_we,
  output logic [7:0]          bist_256x64_addr,
  output logic [63:0]         bist_256x64_wdata,
  input  logic [63:0]         rdata_256x64,

  output logic [1:0]          bist_rf_read,
  output logic [5:0]          bist_rf_read_addr,
  output logic [1:0]          bist_rf_write,
  output logic [5:0]          bist_rf_write_addr,
  output logic [63:0]         bist_rf_write_data,
  input  logic [1:0][63:0]    rdata_rf
);

  localparam int MACROS = 10;
  localparam int LAST_MACRO = MACROS - 1;
  localparam int DRAIN_CYCLES = 4;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                running;
  logic [2:0]          drain_count;
  logic [9:0]          selected;
  logic [3:0]          macro;
  logic [2:0]          element;
  logic [7:0]          address;
  logic                phase;

  logic                element_has_read;
  logic                do_read;
  logic                last_op;
  logic                read_value;
  logic                write_value;
  logic                descending;
  logic                next_descending;
  logic [7:0]          last_address;
  logic                address_end;
  logic                macro_end;

  logic [9:0]          issue_read;
  logic [9:0]          issue_write;
  logic [7:0]          issue_address;
  logic                issue_value;
  logic                issue_expect;

  logic [9:0]          check_read;
  logic [9:0]          check_compare;
  logic [9:0]          check_result;
  logic                expect_read;
  logic                expect_compare;
  logic [255:0]        read_mux;
  logic [255:0]        read_data;
  logic [255:0]        expected_data;
  logic                mismatch;

  // Decode the current step
  always_comb begin
    element_has_read = element != FIRST_ELEMENT;
    do_read = element_has_read && !phase;
    last_op = !element_has_read || element == LAST_ELEMENT || phase;
    read_value = element == 3'd2 || element == 3'd4;
    write_value = element == 3'd1 || element == 3'd3;
    descending = element == 3'd3 || element == 3'd4;
    next_descending = element == 3'd2 || element == 3'd3;

    if (macro >= 4'd5 && macro <= 4'd7)
      last_address = 8'd255;
    else
      last_address = 8'd63;

    if (descending)
      address_end = address == 8'd0;
    else
      address_end = address == last_address;

    macro_end = !selected[macro] || (last_op && address_end && element == LAST_ELEMENT);
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      drain_count <= '0;
      bist_enable <= '0;
      issue_read <= '0;
      issue_write <= '0;
      check_read <= '0;
      check_compare <= '0;
      check_result <= '0;
    end else begin
      issue_read <= '0;
      issue_write <= '0;

      if (start && !busy) begin
        busy <= 1'b1;
        running <= 1'b1;
        done <= 1'b0;
        bist_enable <= select;
      end else if (running) begin
        if (selected[macro]) begin
          issue_read[macro] <= do_read;
          issue_write[macro] <= !do_read;
        end
        if (macro_end && macro == 4'(LAST_MACRO)) begin
          running <= 1'b0;
          drain_count <= 3'(DRAIN_CYCLES);
        end
      end else if (busy) begin
        if (drain_count == 3'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
          bist_enable <= '0;
        end else begin
          drain_count <= drain_count - 3'd1;
        end
      end

      // Follow each read through the macro, the capture register and the compare
      check_read <= issue_read;
      check_compare <= check_read;
      check_result <= check_compare;

      if (start && !busy)
        fail <= '0;
      else
        fail <= fail | (check_result & {MACROS{mismatch}});
    end
  end

  // Address sequencing
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      selected <= select;
      macro <= '0;
      element <= FIRST_ELEMENT;
      address <= '0;
      phase <= 1'b0;
    end else if (running) begin
      if (macro_end) begin
        macro <= macro + 4'd1;
        element <= FIRST_ELEMENT;
        address <= '0;
        phase <= 1'b0;
      end else if (!last_op) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!address_end) begin
          if (descending)
            address <= address - 8'd1;
          else
            address <= address + 8'd1;
        end else begin
          element <= element + 3'd1;
          if (next_descending)
            address <= last_address;
          else
            address <= '0;
        end
      end
    end
  end

  // Issue registers
  always_ff @(posedge clk) begin
    issue_address <= address;
    issue_value <= write_value;
    issue_expect <= read_value;
    expect_read <= issue_expect;
    expect_compare <= expect_read;
  end

  // Macro ports
  assign bist_64x256_ce = issue_read[4:0] | issue_write[4:0];
  assign bist_64x256_we = issue_write[4:0];
  assign bist_64x256_addr = issue_address[5:0];
  assign bist_64x256_wdata = {256{issue_value}};

  assign bist_256x128_ce = issue_read[6:5] | issue_write[6:5];
  assign bist_256x128_we = issue_write[6:5];
  assign bist_256x128_addr = issue_address;
  assign bist_256x128_wdata = {128{issue_value}};

  assign bist_256x64_ce = issue_read[7] | issue_write[7];
  assign bist_256x64_we = issue_write[7];
  assign bist_256x64_addr = issue_address;
  assign bist_256x64_wdata = {64{issue_value}};

  assign bist_rf_read = issue_read[9:8];
  assign bist_rf_read_addr = issue_address[5:0];
  assign bist_rf_write = issue_write[9:8];
  assign bist_rf_write_addr = issue_address[5:0];
  assign bist_rf_write_data = {64{issue_value}};

  // Select the macro being read, narrow words padded with zeros
  always_comb begin
    read_mux = '0;
    for (int k = 0; k < 5; k++) begin
      if (check_read[k])
        read_mux = read_mux | rdata_64x256[k];
    end
    for (int k = 0; k < 2; k++) begin
      if (check_read[5 + k])
        read_mux = read_mux | {128'd0, rdata_256x128[k]};
    end
    if (check_read[7])
      read_mux = read_mux | {192'd0, rdata_256x64};
    for (int k = 0; k < 2; k++) begin
      if (check_read[8 + k])
        read_mux = read_mux | {192'd0, rdata_rf[k]};
    end
  end

  // Expected word, as wide as the macro under test
  always_comb begin
    expected_data = '0;
    if (expect_compare) begin
      expected_data[63:0] = '1;
      if (|check_compare[6:0])
        expected_data[127:64] = '1;
      if (|check_compare[4:0])
        expected_data[255:128] = '1;
    end
  end

  // Register the read data, then compare
  always_ff @(posedge clk) begin
    read_data <= read_mux;
    mismatch <= |(read_data ^ expected_data);
  end

endmodule
