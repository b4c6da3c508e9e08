// Cuckoo way hash

module nat_hash #(
  parameter int WAY = 0
) (
  input  logic [104:0] key_in,
  output logic [8:0]   index
);

  logic [107:0] padded;

  assign padded = {3'b000, key_in};

  function automatic logic [8:0] rotate_left(input logic [8:0] value, input int amount);
    return 9'((value << amount) | (value >> (9 - amount)));
  endfunction

  always_comb begin
    index = 9'd0;
    for (int i = 0; i < 12; i++) begin
      index = index ^ rotate_left(padded[9*i +: 9], (WAY * i + WAY) % 9);
    end
  end

endmodule
