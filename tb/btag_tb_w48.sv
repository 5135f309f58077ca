// Second top of the testbench that builds the design at W = 48.
module btag_tb_w48;

    defparam btag_tb.dut.W = 48;

endmodule
