// Result word SEC-DED testbench

module secded_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import lpm_pkg::*;

  localparam int RANDOM_WORDS = 400;
  localparam int ERROR_LIMIT = 20;

  logic [NEXT_HOP_W-1:0] data;
  logic [6:0]            check;
  logic [RESULT_W-1:0]   word;
  logic [NEXT_HOP_W-1:0] decoded;
  logic                  corrected;
  logic                  uncorrectable;

  logic [NEXT_HOP_W-1:0] words[$];
  int errors = 0;
  int clean_count = 0;
  int single_count = 0;
  int double_count = 0;

  lpm_secded_encode u_encode (
    .data  (data),
    .check (check)
  );

  lpm_secded_decode u_decode (
    .word          (word),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // Check bits as the interface states them, independent of the encoder
  function automatic logic [6:0] reference_check(input logic [NEXT_HOP_W-1:0] value);
    logic [5:0] hamming;
    int         data_bit;
    hamming = '0;
    data_bit = 0;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (value[data_bit]) begin
          hamming = hamming ^ 6'(position);
        end
        data_bit++;
      end
    end
    return {^{hamming, value}, hamming};
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("%s", message);
    end
  endtask

  // Apply one word to the decoder and compare
  task automatic expect_word(input logic [RESULT_W-1:0] stored, input logic [NEXT_HOP_W-1:0] original,
                             input int wrong_bits, input string label);
    word = stored;
    #1;
    case (wrong_bits)
      0: begin
        clean_count++;
        if (decoded !== original || corrected !== 1'b0 || uncorrectable !== 1'b0) begin
          report($sformatf("%s: word %h gives data %h corrected %b uncorrectable %b, expected data %h and no flag",
                           label, stored, decoded, corrected, uncorrectable, original));
        end
      end
      1: begin
        single_count++;
        if (decoded !== original || corrected !== 1'b1 || uncorrectable !== 1'b0) begin
          report($sformatf("%s: word %h gives data %h corrected %b uncorrectable %b, expected data %h corrected",
                           label, stored, decoded, corrected, uncorrectable, original));
        end
      end
      default: begin
        double_count++;
        if (corrected !== 1'b0 || uncorrectable !== 1'b1) begin
          report($sformatf("%s: word %h gives corrected %b uncorrectable %b, expected uncorrectable",
                           label, stored, corrected, uncorrectable));
        end
      end
    endcase
  endtask

  initial begin
    logic [RESULT_W-1:0] encoded;

    // Collect corner and random data words
    words.push_back('0);
    words.push_back('1);
    words.push_back(32'h5555_5555);
    words.push_back(32'hAAAA_AAAA);
    for (int i = 0; i < NEXT_HOP_W; i++) begin
      words.push_back(NEXT_HOP_W'(1) << i);
      words.push_back(~(NEXT_HOP_W'(1) << i));
    end
    for (int i = 0; i < RANDOM_WORDS; i++) begin
      words.push_back(NEXT_HOP_W'($urandom));
    end
    $display("secded: %0d data words, every single and double error of each", words.size());

    foreach (words[w]) begin
      // Encode and compare with the interface's rule
      data = words[w];
      #1;
      if (check !== reference_check(data)) begin
        report($sformatf("encode: data %h gives check bits %h, expected %h", data, check, reference_check(data)));
      end
      encoded = {check, data};

      // Decode without error
      expect_word(encoded, data, 0, "clean");

      // Invert every bit alone
      for (int first = 0; first < RESULT_W; first++) begin
        expect_word(encoded ^ (RESULT_W'(1) << first), data, 1, $sformatf("bit %0d", first));
      end

      // Invert every pair of bits
      for (int first = 0; first < RESULT_W; first++) begin
        for (int second = first + 1; second < RESULT_W; second++) begin
          expect_word(encoded ^ (RESULT_W'(1) << first) ^ (RESULT_W'(1) << second), data, 2,
                      $sformatf("bits %0d and %0d", first, second));
        end
      end

      if ((w + 1) % 100 == 0) begin
        $display("secded: %0d words done, %0d errors", w + 1, errors);
      end
    end

    $display("secded: %0d clean, %0d single-error and %0d double-error words decoded",
             clean_count, single_count, double_count);
    if (errors == 0) begin
      $display("SECDED PASS");
    end else begin
      $error("SECDED FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
