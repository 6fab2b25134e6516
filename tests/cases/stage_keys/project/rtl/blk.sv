module blk(input a, output y); assign y = a; endmodule
