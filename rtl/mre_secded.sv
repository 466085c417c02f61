// SEC-DED code of the 39-bit node word: check bits for a write, correction for a read
module mre_secded (
  // Encoder
  input  logic [31:0] encode_data,
  output logic [6:0]  encode_check,

  // Decoder
  input  logic [38:0] decode_word,
  output logic [31:0] decode_data,
  output logic        single_error,
  output logic        double_error
);

  // Codeword position of each data bit, every position that is not a power of two
  localparam int POSITION [32] = '{
     3,  5,  6,  7,  9, 10, 11, 12, 13, 14, 15, 17, 18, 19, 20, 21,
    22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 33, 34, 35, 36, 37, 38
  };

  function automatic logic [5:0] hamming(input logic [31:0] data);
    logic [5:0] check;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 6; k++) begin
        if (POSITION[i][k]) begin
          check[k] ^= data[i];
        end
      end
    end
    return check;
  endfunction

  // Encoder
  logic [5:0] write_hamming;

  assign write_hamming = hamming(encode_data);
  assign encode_check = {^{encode_data, write_hamming}, write_hamming};

  // Decoder
  logic [31:0] stored_data;
  logic [5:0]  stored_hamming;
  logic [5:0]  syndrome;
  logic        parity_error;

  assign stored_data = decode_word[31:0];
  assign stored_hamming = decode_word[37:32];
  assign syndrome = stored_hamming ^ hamming(stored_data);
  assign parity_error = ^decode_word;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      decode_data[i] = stored_data[i] ^ (parity_error & (syndrome == 6'(POSITION[i])));
    end
  end

  // A syndrome beyond the last position names no bit: three or more are wrong
  logic beyond;

  assign beyond = syndrome > 6'd38;
  assign single_error = parity_error & ~beyond;
  assign double_error = (~parity_error & (syndrome != 6'd0)) | (parity_error & beyond);

endmodule
