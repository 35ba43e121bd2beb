// bond pad cell of the pad ring, a metal stack with no function
module bondpad_70x70 (pad);
  input pad;
endmodule
