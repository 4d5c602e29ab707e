// Deliberate test bug: bit 13 of the read data of branch 2, macro 1 stuck at one.
module stuck_read_bit;

  initial
    force mbist_tb.dut.\u_core.u_deskew_2.u_sram_1.u_macro .B_DOUT[13] = 1'b1;

endmodule
