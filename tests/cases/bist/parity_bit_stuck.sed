# Bad macro: bit 4 of word 255 of every 256x32 parity macro reads 0. Blocks in the bench never reach
# that word, so only March C- can find the fault.
/module fakeram7_256x32/,/endmodule/s/rd_out <= mem\[addr_in\];/rd_out <= (addr_in == 8'hFF) ? (mem[addr_in] \& ~32'h10) : mem[addr_in];/
