// Second top of the testbench that builds the design at W = 32.
module btag_tb_w32;

    defparam btag_tb.dut.W = 32;

endmodule
