# Place the I word above the Q word and read them back the same way
s/assign ram_wdata = {8'b0, wdata_q\[23:0\], wdata_i};/assign ram_wdata = {wdata_i, 8'b0, wdata_q[23:0]};/
s/assign rdata_i = ram_rdata\[31:0\];/assign rdata_i = ram_rdata[63:32];/
s/assign rdata_q = ram_rdata\[63:32\];/assign rdata_q = ram_rdata[31:0];/
