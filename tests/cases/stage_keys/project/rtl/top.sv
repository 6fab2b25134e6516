module top(input a, output y); blk u_blk(.a(a), .y(y)); endmodule
