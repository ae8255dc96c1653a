// GF(16) arithmetic

package ezhou_gf16_pkg;

  // Multiply modulo x^4 + x + 1
  function automatic logic [3:0] gf16_multiply(input logic [3:0] left, input logic [3:0] right);
    logic [3:0] product;
    logic [3:0] shifted;
    product = 4'd0;
    shifted = left;
    for (int position = 0; position < 4; position++) begin
      if (right[position]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'b0011 : 4'b0000);
    end
    return product;
  endfunction

  // Invert a nonzero element
  function automatic logic [3:0] gf16_inverse(input logic [3:0] value);
    logic [3:0] inverse;
    inverse = 4'd0;
    for (int candidate = 1; candidate < 16; candidate++) begin
      if (gf16_multiply(value, 4'(candidate)) == 4'd1) begin
        inverse = 4'(candidate);
      end
    end
    return inverse;
  endfunction

  // Add one to a message cost, saturating at 31
  function automatic logic [4:0] message_increment(input logic [4:0] cost);
    logic [4:0] result;
    if (cost == 5'd31) begin
      result = 5'd31;
    end else begin
      result = cost + 5'd1;
    end
    return result;
  endfunction

endpackage
