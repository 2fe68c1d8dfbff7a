# class 3 reads back bit 0 of every word inverted
s/^  assign cl3_rsp_rdata = rsp_rdata\[3\];$/  assign cl3_rsp_rdata = rsp_rdata[3] ^ 256'd1;/
