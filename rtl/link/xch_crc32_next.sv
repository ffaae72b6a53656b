// Next CRC-32 state after one 128-bit word, bit 0 of the word first.
module xch_crc32_next (
  input  logic [31:0]  crc,
  input  logic [127:0] data,
  output logic [31:0]  crc_next
);

  // The reflected IEEE 802.3 polynomial is unrolled over the word at elaboration, so each
  // output bit is one XOR tree over the state and data bits that reach it.
  localparam logic [31:0] POLY_REFLECTED = 32'hEDB88320;

  typedef logic [159:0] term_t;

  function automatic term_t [31:0] crc_terms();
    term_t [31:0] state;
    term_t        feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = term_t'(1) << j;
    end
    for (int i = 0; i < 128; i++) begin
      feedback = state[0] ^ (term_t'(1) << (32 + i));
      for (int j = 0; j < 31; j++) begin
        state[j] = state[j + 1] ^ (POLY_REFLECTED[j] ? feedback : term_t'(0));
      end
      state[31] = POLY_REFLECTED[31] ? feedback : term_t'(0);
    end
    return state;
  endfunction

  localparam term_t [31:0] TERMS = crc_terms();

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_next[j] = ^({data, crc} & TERMS[j]);
    end
  end

endmodule
