// Second top of the testbench that builds the design at W = 16.
module btag_tb_w16;

    defparam btag_tb.dut.W = 16;

endmodule
