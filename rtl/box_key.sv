// BF16 to ordered key

module box_key (
  input  logic [15:0] value,
  output logic [15:0] key
);

  logic zero;

  // Map both zeros to one key so that -0 equals +0
  assign zero = value[14:0] == 15'd0;
  assign key = zero ? 16'h8000 : (value[15] ? ~value : {1'b1, value[14:0]});

endmodule
