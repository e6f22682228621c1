// DRAIN_DEPTH 32 for the testbench's slice
module wpq_tb_drain_depth_32;
  defparam wpq_tb.dut.DRAIN_DEPTH = 32;
endmodule
