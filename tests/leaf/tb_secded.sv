// Testbench for secded24_encode and secded24_decode
`timescale 1ns/1ps

module tb_secded;

  logic [23:0] data;
  logic [7:0]  check;
  logic [31:0] word;
  logic [23:0] data_corrected;
  logic        single_error;
  logic        double_error;
  logic [7:0]  syndrome;

  int          words = 3000;
  int          errors = 0;
  bit          break_check;
  logic [31:0] random_state = 32'h1234_5679;
  logic [7:0]  columns [0:31];

  secded24_encode u_encode (
    .data  (data),
    .check (check)
  );

  secded24_decode u_decode (
    .word           (word),
    .data_corrected (data_corrected),
    .single_error   (single_error),
    .double_error   (double_error),
    .syndrome       (syndrome)
  );

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  // Reference H matrix, built from the column rule rather than copied
  task automatic build_columns();
    logic [7:0] bases [0:2];
    bases[0] = 8'b0000_0111;
    bases[1] = 8'b0000_1011;
    bases[2] = 8'b0001_0101;
    for (int k = 0; k < 3; k++) begin
      for (int r = 0; r < 8; r++) begin
        columns[8 * k + r] = rotate_left(bases[k], r);
      end
    end
    for (int r = 0; r < 8; r++) begin
      columns[24 + r] = 8'd1 << r;
    end
  endtask

  function automatic logic [7:0] reference_check(input logic [23:0] value);
    logic [7:0] result;
    result = '0;
    for (int j = 0; j < 24; j++) begin
      if (value[j]) begin
        result = result ^ columns[j];
      end
    end
    return result;
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: %s", message);
    end
  endtask

  task automatic check_word(input logic [23:0] value);
    logic [31:0] codeword;
    logic [31:0] received;
    data = value;
    #1;
    if (check !== reference_check(value)) begin
      report_error($sformatf("check bits of %h: %h, expected %h", value, check, reference_check(value)));
    end
    codeword = {check, value};

    // Clean word
    word = codeword;
    #1;
    if (syndrome !== 8'd0 || single_error !== 1'b0 || double_error !== 1'b0 || data_corrected !== value) begin
      report_error($sformatf("clean word %h decoded as %h s%b d%b", codeword, data_corrected, single_error, double_error));
    end

    // Every single-bit error
    for (int i = 0; i < 32; i++) begin
      received = codeword ^ (32'd1 << i);
      word = received;
      #1;
      if (data_corrected !== value || single_error !== 1'b1 || double_error !== 1'b0 || syndrome !== columns[i]) begin
        report_error($sformatf("word %h bit %0d: data %h s%b d%b syndrome %b", codeword, i, data_corrected, single_error, double_error, syndrome));
      end
    end

    // Every double-bit error
    for (int i = 0; i < 32; i++) begin
      for (int k = i + 1; k < 32; k++) begin
        received = codeword ^ (32'd1 << i) ^ (32'd1 << k);
        word = received;
        #1;
        if (single_error !== 1'b0 || double_error !== 1'b1) begin
          report_error($sformatf("word %h bits %0d,%0d: s%b d%b", codeword, i, k, single_error, double_error));
        end
      end
    end
  endtask

  logic expected_single;
  logic expected_double;
  logic [23:0] expected_data;

  initial begin
    break_check = $test$plusargs("break");
    void'($value$plusargs("words=%d", words));
    build_columns();

    // The all-zero word is a codeword
    data = '0;
    #1;
    if (check !== 8'd0) report_error("all-zero data has nonzero check bits");

    // Every syndrome, with zero data and the syndrome as check bits
    for (int s = 0; s < 256; s++) begin
      word = {s[7:0], 24'd0};
      #1;
      expected_single = 1'b0;
      expected_data = '0;
      for (int j = 0; j < 32; j++) begin
        if (columns[j] == s[7:0]) begin
          expected_single = 1'b1;
          if (j < 24) begin
            expected_data[j] = 1'b1;
          end
        end
      end
      expected_double = (s != 0) & ~expected_single;
      if (break_check && s == 7) begin
        expected_single = ~expected_single;
      end
      if (syndrome !== s[7:0] || single_error !== expected_single || double_error !== expected_double || data_corrected !== expected_data) begin
        report_error($sformatf("syndrome %b: s%b d%b data %h", s[7:0], single_error, double_error, data_corrected));
      end
    end

    check_word(24'h00_0000);
    check_word(24'hff_ffff);
    for (int j = 0; j < 24; j++) begin
      check_word(24'd1 << j);
    end
    for (int n = 0; n < words; n++) begin
      check_word(next_random());
    end

    if (errors == 0) begin
      $display("PASS tb_secded: %0d words, every single and double error", words + 26);
      $finish;
    end else begin
      $display("FAIL tb_secded: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
